full-17: release 1.4's closing run, stopped in the timing ECO's route
=====================================================================

One ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` invocation on a fresh clone of
fe08719 with an empty build folder, started at 18:13:17: the RTL with ECO 1's register
change and the core reset mend, and the SRAM clock rule of runs/clock-5.rst. A scratch
trial of the tree step (t5, 4 threads) and a run of CI's function checks ran beside it
until 19:00. The run reached the timing ECO and was still routing when the work had to
land, so it was stopped there. Release 1.4 has no sign-off yet.

Stages
------

Stage ends, from the stamps: synthesis 18:17, floorplan 18:21, placement 18:36, tree step
18:52, route 19:50 (detailed route 46 min, 0 violations), final report 20:00, then the
timing ECO.

The tree step gave what trial t5 gave on the same placement, line for line::

    [INFO FLW-1040] SRAM branches, mean register arrival: clknet_0_partial_gclk 340.8 ps, clknet_0_core_clk_side 283.7 ps
    [INFO FLW-0968] 10 SRAM clock buffers moved up the tree: ...
    [INFO RSZ-0032] Inserted 1394 hold buffers.
    CLOCK core_clk slow registers 8935 insertion min 296.5 mean 314.9 max 339.1 spread 42.6
    TIMING slow setup worst -0.2 total -0.2
    TIMING fast hold worst 9.9 total 0.0

The SRAM clock pins arrived at 301.4 to 335.4 ps at SS, inside the registers' spread, so
the skew over all sinks at the tree step is the registers' 42.6 ps (placement
parasitics). Scan chain 0 has 146 flops with read_only_flag, and the block 9,081.

The routed block before the ECO, from the flow's final report::

    TIMING slow setup worst -8.7 total -8.7
    TIMING slow hold worst -9.7 total -9.7
    TIMING fast hold worst -15.7 total -29.5

Timing ECO
----------

The ECO's repair left setup at +10.0 ps and added 251 cells (func 239 hold cells, shift 3,
port 9), and resized 4. One flow-mode hold miss stayed, at a scan input::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ... -20.157 | -28.849 | u_loader/fill_data_q[63]$_DFFE_PP_/SI

The ECO's shift-mode pass ended at +15.6 ps, so that miss is of the flow's combined mode,
which sign-off does not time; sign-off's own shift mode was not reached to confirm it.

The route of the 515 changed nets then failed three ways::

    [WARNING FLW-0944] incremental route stopped at 1 pins without access point: {u_array/g_input\[1\].g_output\[1\].u_cell/u_add/total_q\[15\]$_DFF_P_/SE}
    [INFO FLW-0986] 79195 signal wires destroyed and routed again from their guides, clock wires kept
    [WARNING FLW-0985] route with the clock wires kept failed (44 violations), routing every net again
    [INFO FLW-0986] 80779 wires destroyed, whole block routed again from its guides

This is the fallback that runs/full-15.rst and doc/open-items.rst describe: the
incremental route met a pin without access point, which full-2 and full-3 met before, and
the route of the signal nets with the clock wires kept ended with 44 violations. The
whole-block route was at its first passes when the run was stopped. Why a hold cell's
placement left total_q[15]'s scan enable without an access point was not looked into.

Not run
-------

Sign-off, our own checks, the rule report, the hold table and the views did not run on
this block. The next session resumes from this stage, or gives the ECO's legalization
a fix for the pin access and runs ``make signoff`` again.
