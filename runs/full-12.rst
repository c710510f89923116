full-12: release 1.2's development run
======================================

This run built release 1.2's changes from synthesis to sign-off for the first time: the
spare cells, the clock trunk routed alone ahead of the signal nets, and the rows cut 2 um
beside each macro. It ran ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` on a clone of
main in a folder of its own, and it is not a closing run: it was brought forward by
``git pull`` after each stop, so its stages come from several commits, and two changes
found here came after it (c42c167 and 94f35cb below).

Attempts
--------

Each attempt was one ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` in the same clone
and build folder, brought to the next commit with ``git pull``, so that only the stages
whose inputs changed ran again (the stage keys hold the inputs' checksums).

========= ============================ =====================================================
commit    stopped at                   cause and fix
========= ============================ =====================================================
3987aad   tree step, FLW-0951          the gate cloning took the spare clock gates, which
                                       drive nothing, and the leaf balance would have taken
                                       the spare tie cells for leaf drivers; both now pass
                                       over dont_touch cells (4091441, with the other
                                       review fixes)
606c6ca   placement, spares.tcl        ``can't read "x0"``: ORFS sources a hook inside a
                                       procedure, so the script's shared variables were not
                                       global (603ce5e)
603ce5e   global route, FLW-0984       the side buffer, left movable, was legalized 7 um
                                       from the root, and the root net's guide ran 8 um on
                                       M5; the root and side buffers are now fixed beside the
                                       first-row gates (43d7a4b)
43d7a4b   tree step, DPL-0033          fixed at its nominal site, the root buffer lay on a
                                       tap and off its row, whose start the 2 um row halo
                                       had moved; both buffers now take the nearest free
                                       site in a row (3e5e000)
3e5e000   (the run below)
========= ============================ =====================================================

The run
-------

At 3e5e000 the place stage had run at 603ce5e's spare script, whose message numbers
alone differ (d962138), and the later stages ran at 3e5e000. Synthesis and the
floorplan were those of the first attempt (3987aad), unchanged since. Stage ends, from
the stamps: placement 08:29, tree step 08:57, route 09:57, final report 10:06, ECO
10:45, then sign-off.

Placement put 1,782 spare cells in 66 clusters, the cover of the logic and SRAM pins
that 4091441 had::

    [INFO FLW-0962] 1782 spare cells in 66 clusters cover 75143 logic cells and 3760 SRAM pins within 26 um

The tree step passed over the spares and ended as full-11's did::

    CLOCK core_clk slow registers 8935 insertion min 312.0 mean 323.8 max 342.4 spread 30.4
    TIMING slow setup worst 0.3 total 0.0     (tree step, after its repair)
    TIMING fast hold worst 9.9 total 0.0

Global routing had no overflow, and every trunk guide longer than a gcell was on M6 or
M7 (FLW-0984). The trunk then routed alone and met the run that its blockage round could
not move (route-1), so it was held FIXED with that run::

    [INFO FLW-0970] 18 trunk nets routed alone, guides of 79770 nets set aside
    [INFO FLW-0971] trunk round 1: 1 runs below M6 ({clknet_2_1_0_core_clk_side M4 4761}), 1 nets routed again under 4 blockages
    [WARNING FLW-0972] trunk route alone left 1 runs below M6: {clknet_2_1_0_core_clk_side M4 4761}

The main route took the held trunk as it stood and ended clean (violations by pass
23,950, 2,233, 1,156, 18, 2, 2, 0). No trunk net crossed a strap row below M7. The rule
report on this route reads one trunk run (4.761 um on M4) and no padding or
reserved-track fault, so ``make checks``' new rule report on the route before the ECO
fails on this run, as it must. The ECO's guard then found the same run, routed its net
again alone (no neighbour within 1 um on M5 to M7), and its rule report reads 0, 0, 0::

    [INFO FLW-0947] func 1: 146 hold-repair cells
    [INFO FLW-0992] 162 cells added, 2 resized, 0 changed threshold voltage alone
    [INFO FLW-0958] rule 1, round 1: 1 trunk runs below M6 (clknet_2_1_0_core_clk_side 4.761 um on M4); their nets and 0 nets with wire on M5 to M7 within 1.0 um routed again:
    [INFO FLW-0957] 17 clock trunk wires unchanged by the route
    [INFO FLW-0959] rule 1: no trunk run below M6 after 1 rounds
    [INFO FLW-0999] ECO done in 32 min

The trunk trials of 94f35cb, run on this run's global route, remove that run before the
main route (route-1).

Setup
-----

Sign-off failed one check, slack: setup at func/SS is -10.6 ps on two endpoints
(12.2 ps in all), both in the FP32 add loop of one MAC cell::

    FAIL  slack        35 of 36 items passed, 350 s
            fail setup/func/SS: -0.010599 ns (at least 0), u_array/g_input[1].g_output[0].u_cell/u_add/sum[23]$_SDFF_PP1_/QN to u_array/g_input[1].g_output[0].u_cell/u_add/total_q[27]$_DFF_P_/D; 2 of 20389 endpoints miss, by 0.0122 ns in all

The path starts with a hold cell, ``u_add/hold10625`` (HB4xp67, 85.4 ps), which the ECO's
first functional hold pass put on the output of ``sum[23]``, ahead of the array's output
bus bit ``sum_data[151]``. The cell's operand select reads that bit back into the add
loop, and the partial unit's input register reads it too, the hold class
``u_partial/in_data`` that release 1.1 left at its cause (the partial unit's end of the
net was not traced here). The ECO's hold repair runs with no setup margin, so it may
spend a path's setup slack down to 0 at the ECO's own extraction: its session read
+0.7 ps before its route and -10.6 ps after it, the same figure as sign-off. In full-11
the same pass left +6.0 ps. The remedy for the closing run is a setup margin for the ECO's
hold repair that covers its own route (about 11 ps here), or the in_data hold class
fixed at its cause; neither was tried in this session.

Sign-off with --record
----------------------

The tool's own lines (notes left out)::

    PASS  placement    4 of 4 items passed, 57 s
    PASS  size         2 of 2 items passed, 57 s
    PASS  structure    7 of 7 items passed, 69 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  coverage     3 of 3 items passed, 166 s
    PASS  bench        16 of 16 items passed, 214 s
    PASS  lvs          7 of 7 items passed, 339 s
    PASS  electrical   13 of 13 items passed, 343 s
    PASS  parasitics   3 of 3 items passed, 348 s
    PASS  corners      11 of 11 items passed, 349 s
    FAIL  slack        35 of 36 items passed, 350 s
    PASS  crossings    7 of 7 items passed, 362 s
    PASS  grid         7 of 7 items passed, 440 s
    PASS  power        4 of 4 items passed, 826 s
    PASS  constrained  19 of 19 items passed, 871 s
    PASS  clocks       16 of 16 items passed, 871 s
    PASS  exceptions   3 of 3 items passed, 871 s
    PASS  sdc          21 of 21 items passed, 871 s
    PASS  macros       15 of 15 items passed, 955 s
    PASS  gatesim      24 of 24 items passed, 957 s
    PASS  ir           2 of 2 items passed, 1095 s
    PASS  rtl          7 of 7 items passed, 1104 s
    PASS  routing      6 of 6 items passed, 1117 s
    PASS  drc          3 of 3 items passed, 1242 s
    PASS  mutants      2 of 2 items passed, 1252 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail setup_slack_ns: -0.010599 (at least 0)
    figures: bench_pass_overhead_cycles=37 synth_cells=78318 die_area_um2=54400 core_area_um2=52364 cell_area_um2=10608 wire_length_um=4.8552e+05 power_mw=70.239 period_ns=1.25 setup_slack_ns=-0.010599 hold_slack_ns=0.009504 timed_endpoints=41124 exceptions=15 excepted_endpoints=300 max_delays_ns=42.2
    SIGNOFF FAIL croaker_wge (not signed off): 25 passed; failed: slack, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The spares passed sign-off on their own merits, with no [[allow]] or [[inserted]] entry:
structure, equiv, rtl, crossings, constrained, clocks, grid, lvs, placement and drc all
passed on the block that holds them. The record was written in the clone only;
runs/signoff.csv on main is release 1.1's.

Against full-11
---------------

=============================== ================ ===================================
figure                          full-11          full-12
=============================== ================ ===================================
setup, func SS                  +5.8 ps          -10.6 ps (2 endpoints)
hold, FF                        +9.6 ps          +9.5 ps
cell area (sign-off)            10,347.8 um2     10,608 um2, of which spares 260.8
cell area without the spares    10,347.8 um2     10,347.5 um2 (spare report)
power                           70.258 mW        70.239 mW
static IR drop                  0.70%            0.58% (4.06 mV)
clock skew, latency (sign-off)  43.5, 283.8 ps   47.2, 292.1 ps
wire length                     479,840 um       485,524 um
ECO                             27 min           32 min, 162 cells
=============================== ================ ===================================

Own checks run by hand on the ECO's block and the route before it: the rule report reads
0, 0, 0 on the ECO's block and one trunk run (4.761 um on M4) on the route before it;
the spare report reads 1,782 spares in 66 clusters, 260.78 um2 or 2.52% of the other
cells' 10,347.5 um2, every spare tied, unloaded, LVT, dont_touch and on its supplies, and
fails on reach, because the repair's wire buffer ``wire9583`` (BUFx8 at 39.7, 2.7 um,
beside the south ports) lies 33.6 to 36.5 um from the nearest spare of each kind. That
miss led to c42c167, which covers every row.

``make checks`` in the run had passed these when the record was written::

    PASS: scan shift, 8 chains, 9080 flops          (264 unused spare flops left out)
    PASS: no control output unknown after reset
    PASS: clock tree of core_clk at the slow corner (insertion 291.5 to 345.6 ps, skew 54.1 ps)
    PASS: clock tree of core_clk at the typical corner
    PASS: clock tree of core_clk at the fast corner
    PASS: SLVT is 21.7% of 77823 cells, limit 28%   (spares counted apart)
    PASS: 8913 of 8935 core_clk flops (99.8%) sit behind a clock gate, limit 90%

The slow corner's latest register arrival, 345.6 ps, is 4.4 ps under the 350 ps limit
(332.2 ps in full-11), a thinner margin than before.

Not run or not finished before this record: the idle ratio, the leakage check, the rule
reports and the spare report inside ``make checks`` (the hand runs above show the rule
report on the route before the ECO and the spare report failing), the checks' bad cases,
the rule report's document, the hold table and the views, with the pin comparison and
the chip trial. ``signoff run --release`` was not run.
