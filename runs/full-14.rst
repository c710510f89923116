full-14: release 1.2's closing run, failed on one clock edge
============================================================

This run was made as release 1.2's closing run: one ``make signoff THREADS=11
SIGNOFF_ARGS=--record`` invocation on a fresh clone of 879b3af with an empty build
folder, 17:40 to 20:24 (2 h 44 min), with nothing else running beside it until 19:48.
Every target of the release that our own scripts measure was met, and so were the
ones that sign-off measures, but sign-off itself failed on one item of its clocks check::

    FAIL  clocks       14 of 16 items passed, 704 s
            fail slew/func/TT: 67.905 ps (at most 60), u_loader/base_table[0][27]$_DFFE_PP_/CLK; 13 of 9080 pins over
            fail slew/shift/TT: 67.905 ps (at most 60), u_loader/base_table[0][27]$_DFFE_PP_/CLK; 13 of 9080 pins over
    SIGNOFF FAIL croaker_wge (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The invocation ended with make's ``Error 1`` from ``signoff`` (exit status 2). Release
1.2 is therefore not closed by this run. ``signoff run --release`` was not run on it, and
runs/signoff.csv keeps release 1.1's figures.

The cause, and its change
-------------------------

The 13 registers are ``u_loader/base_table[0][26]`` to ``[38]``, all behind one leaf
clock gate, ``u_loader/_6828_`` at (187.1, 58.6) um, whose registers lie over 19 by 10
um. The leaf balance had slowed that gate twice, from ICGx3_ASAP7_75t_SL to
ICGx2_ASAP7_75t_L, the end of the gates' ladder, since its registers were early. The
leaf balance read mean arrivals only. An OpenSTA session for each corner on sign-off's
netlist and SPEF (not part of the flow) read the edge at every register clock pin: the
13 registers are the only ones over 60 ps at the typical corner, the next leaf gives
57.1 ps, and all of the leaves over 55 ps are ICGx2_ASAP7_75t_L. The edges at the slow
corner were 1.30 to 1.49 times those at the typical one.

d59b7dc makes the leaf balance take a step back where the slowest edge at the leaf's
registers passes 70 ps at the slow corner (``CROAKER_LEAF_SLEW_PS``). runs/clock-4.rst
gives the reason for the figure and the tree step rerun with it on this run's placement.

The run
-------

Stage ends, from the stamps: synthesis 17:43, floorplan 17:45, placement 17:54, tree step
18:03, route 18:42, final report 18:48, ECO 19:15, then sign-off, our own checks and the
views.

Placement, with the pins at release 1.1's places::

    [INFO FLW-1032] 369 signal pins placed as release 1.1's abstract has them
    [INFO FLW-1003] 2080 spare cells in 80 clusters cover 75187 logic cells and 3760 SRAM pins within 26 um

The tree step (CROAKER_BALANCE_PS = 0)::

    [INFO FLW-0990] balance round 3, mean register arrival: u_gate_loader 323.0, u_gate_front 331.1, u_gate_array 338.5, u_gate_partial 343.6, side 343.7 ps
    [INFO FLW-0991] 7 delay buffers put in front of early branches
    [INFO FLW-0964] leaf balance: 590 leaf drivers on a slower master, 178 delay buffers in front of leaf drivers, 4 steps taken back
    [INFO RSZ-0032] Inserted 261 hold buffers.
    TIMING slow setup worst -0.1 total -0.1
    TIMING fast hold worst 10.0 total 0.0
    CLOCK core_clk slow registers 8935 insertion min 305.2 mean 319.5 max 341.8 spread 36.6

The trunk's own session found no run below M6 at its first trial, so it set no blockage,
and the main route ended with 0 violations::

    [INFO FLW-1010] 18 trunk nets routed alone, guides of 80076 nets set aside
    [INFO FLW-1011] trunk trial 1 under 0 blockages: 0 runs below M6 ()
    [INFO FLW-1014] 18 trunk nets routed under 0 blockages after 1 trials (FIXED), guides of the other nets read back

The ECO::

    TIMING slow setup worst -0.4 total -0.7            (on the route's SPEF)
    [INFO FLW-0947] func 1: 113 hold-repair cells
    [INFO FLW-0947] shift: 2 hold-repair cells
    [INFO FLW-0947] port: 12 hold-repair cells
    [INFO FLW-0947] func 2: 0 hold-repair cells
    [INFO FLW-0992] 128 cells added, 2 resized, 4 changed threshold voltage alone
    [INFO FLW-0994] 263 nets to reroute
    [INFO FLW-0957] 18 clock trunk wires unchanged by the route
    [INFO FLW-0959] rule 1: no trunk run below M6 after 1 rounds
    [INFO FLW-0999] ECO done in 20 min

The ECO's trunk round found nothing: no FLW-0958 line, which names each run it routes
again.

Sign-off with --record
----------------------

All other checks passed::

    PASS  placement 4/4, size 2/2, structure 7/7, design 14/14, equiv 6/6, bench 16/16,
          coverage 3/3, crossings 7/7, lvs 7/7, grid 7/7, electrical 13/13, parasitics 3/3,
          slack 36/36, corners 11/11, power 4/4, rtl 7/7, macros 15/15, gatesim 24/24,
          ir 2/2, routing 6/6, constrained 19/19, sdc 21/21, exceptions 3/3, drc 3/3,
          mutants 2/2, goals 9/9
    figures: bench_pass_overhead_cycles=37 synth_cells=78318 die_area_um2=54400 core_area_um2=52364 cell_area_um2=10662 wire_length_um=4.8407e+05 power_mw=70.32 period_ns=1.25 setup_slack_ns=0.01038 hold_slack_ns=0.005082 timed_endpoints=41152 exceptions=15 excepted_endpoints=300 max_delays_ns=42.2

(The tool prints one line per check; they are set in rows here.)

Own checks
----------

Every own check passed, the bad cases among them::

    PASS: scan shift, 8 chains, 9080 flops
    insertion min 290.6 ps, max 333.7 ps (u_partial/hold_row[192]$_DFFE_PP_/CLK), skew 43.1 ps   (SS)
    insertion min 222.6 ps, max 259.2 ps, skew 36.6 ps                                          (TT)
    insertion min 182.6 ps, max 221.1 ps, skew 38.5 ps                                          (FF)
    PASS: SLVT is 21.5% of 78039 cells, limit 28%
    PASS: 8913 of 8935 core_clk flops (99.8%) sit behind a clock gate, limit 90%
    idle ratio 6.8% (limit 15%)
    LEAKAGE TT standard cells 0.22906 mW without the spares, spares 0.00273 mW (2080 cells), SRAMs 1.8046 mW
    LEAKAGE SS standard cells 1.64770 mW without the spares, spares 0.02489 mW (2080 cells), SRAMs 1.8046 mW
    RULES trunk_layer 0 / padding 0 / reserved_track 0      (ECO's block)
    RULES trunk_layer 0 / padding 0 / reserved_track 0      (route before the ECO)
    SPARES 2080 cells in 80 clusters
    SPARES area 286.93 um2, 2.77% of the other standard cells' 10375.1 um2 (10662.1 um2 in all)
    PASS: 1,186 hold-repair cells, at most 2,000        (1,059 tree step, 127 ECO)
    PASS: 767 rows (371 pins and the size) equal to the table
    PASS: every compared arc within 5 ps at fast, slow, typical
    PASS: routed with 0 violations, every net connected, nothing on the block's obstructions or below M7 inside it, every feed-through across on a reserved M7 track

The three bad cases that missed a line in full-13 (pins-bad, chip-trial-bad and
abstract-bad, whose damage now drops every M7 band but one) each found every line they
expect. Setup was +10.4 ps and hold +5.1 ps at sign-off. The block of this run is not the
release's, so its figures stand here only; release 1.2's are full-15's.
