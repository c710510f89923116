full-17: release 1.4's closing run, failed in the timing ECO's route
====================================================================

One ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` invocation on a fresh clone of
fe08719 with an empty build folder, started at 18:13:17: the RTL with ECO 1's register
change and the core reset mend, and the SRAM clock rule of runs/clock-5.rst. A scratch
trial of the tree step (t5, 4 threads) and a run of CI's function checks ran beside it
until 19:00. The timing ECO failed in its route with 44 violations, so ``make signoff``
judged the routed block before the ECO, which fails sign-off on slack as expected. The
run was stopped during that sign-off, when the work had to land. Release 1.4 has no
signed-off block.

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

The route of the 515 changed nets then failed three times::

    [WARNING FLW-0944] incremental route stopped at 1 pins without access point: {u_array/g_input\[1\].g_output\[1\].u_cell/u_add/total_q\[15\]$_DFF_P_/SE}
    [INFO FLW-0986] 79195 signal wires destroyed and routed again from their guides, clock wires kept
    [WARNING FLW-0985] route with the clock wires kept failed (44 violations), routing every net again
    [INFO FLW-0986] 80779 wires destroyed, whole block routed again from its guides
    [INFO FLW-0945] ECO route: full
    [ERROR FLW-0997] ECO route left 44 violations, see eco_route_drc.rpt

The incremental route met a pin without access point (DRT-1231), which full-2 and full-3
met before. The route of the signal nets with the clock wires kept, and then the route
of every net, each ended with the same 44 violations (eco_route_drc.rpt: 34 metal
spacing, 6 end-of-line keep-out, 3 shorts, 1 end-of-line spacing). Most lie between the
clock tree's upper nets and the supply rails, such as ``clknet_0_front_gclk`` against
VDD on M1 and M2 at (146.4, 57.5), beside the first-row gates, and
``clknet_1_1_0_partial_gclk`` and ``clknet_0_partial_gclk`` against VSS. That the
violations do not move between a route that keeps the clock wires and one that does
not points at the placement that the ECO legalized, not at the router; the cells
around those spots were not read before the work had to land. The sign-off help's
advice for DRT-1231, to destroy only the wires of the nets on the blocked pin and route
incrementally again, is not what the ECO's fallback does.

Sign-off on the routed block before the ECO
-------------------------------------------

With the ECO failed, ``make signoff`` judged ``base/6_final.odb`` (the tool's lines,
notes left out)::

    PASS  size, placement, structure, design, equiv, bench, coverage, grid, crossings,
          lvs, electrical, parasitics, corners, constrained, exceptions, clocks, sdc
    FAIL  slack        29 of 36 items passed
        fail setup/func/SS: -0.008725 ns, u_partial/g_lane[3].u_lane/u_add/total_q[23]$_DFF_P_/QN to u_partial/g_lane[3].u_lane/u_add/sum[1]$_SDFF_PP0_/D
        fail hold/func/FF: -0.017909 ns, scan_in[3] to u_control/head_group_end$_DFFE_PP_/SI; 9 of 20388 endpoints miss
        fail hold/shift/SS: -0.086101 ns, fabric_rst_n to u_control/head_valid$_SDFF_PP0_/D; 5 of 20388 endpoints miss

The slack misses are what the timing ECO exists to mend. The clocks check passed on this
block, with the reset synchronizer's output flop now on the fill_ready and drain_valid
port paths, and so did crossings, equivalence, LVS and the bench.

Not run
-------

The rest of sign-off (power, gate-level simulation, routing, IR, mutants, DRC, the rtl
check, goals), our own checks, the rule report, the hold table and the views did not
run. The ECO's violations need their cause found at the cells around them before the
next closing run.
