full-8: the release run, SIGNOFF PASS with --release
====================================================

Release 1.0 is the block of this run.

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` on a fresh clone of commit 06b139d
with an empty build folder, from 03:49. Synthesis, floorplan, placement, clock tree,
global and detailed route, the final report and the ECO all ran in that folder. Sign-off
on the ECO's block then failed on one point only, which was in the project's files and
not in the block: the pending rows ``croaker_wge:slack`` and ``croaker_wge:electrical``,
written for full-6, no longer had anything failing under them::

    FAIL  electrical   13 of 14 items passed, 244 s
            fail pending/*: nothing fails under the pending row croaker_wge:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 245 s
            fail pending/*: nothing fails under the pending row croaker_wge:slack: remove the row
    SIGNOFF FAIL croaker_wge (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other item passed, and every slack and electrical item passed too. The run was
stopped there, before its own checks. Commit 0b31cfa removes the three rows (with
rules_trunk, which the rule script read as 0 on the routed block) and takes
runs/signoff.csv from this run's --record. Then, at 0b31cfa, ``make signoff THREADS=11
SIGNOFF_ARGS=--release`` ran in the main checkout with ``build/`` linked to full-8's
folder. No flow file differs between 06b139d and 0b31cfa, so every stage key was the
same and make rebuilt nothing: that run is sign-off with --release, our own checks, the
rule report and the views, on the block that full-8 built from an empty folder.

Sign-off with --release
-----------------------

::

    signoff 1.6d: croaker_wge (block, asap7)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 116 s
    PASS  electrical   13 of 13 items passed, 244 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  lvs          7 of 7 items passed, 247 s
    PASS  power        4 of 4 items passed, 543 s
    PASS  clocks       16 of 16 items passed, 639 s
    PASS  ir           2 of 2 items passed, 695 s
    PASS  gatesim      24 of 24 items passed, 784 s
    PASS  drc          3 of 3 items passed, 907 s
    PASS  rtl          7 of 7 items passed, 926 s
    PASS  mutants      2 of 2 items passed, 945 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS croaker_wge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(29 items passed; the excerpt leaves out placement, size, structure, design, bench,
coverage, grid, parasitics, corners, crossings, constrained, exceptions, sdc, routing,
macros and goals, which passed too.) The notes that the run printed stand as they are:
the SRAM views are typical only, so paths through the SRAMs, their power and the IR drop
are estimates; DRC ran on 116 of the 580 windows; 298 of 29,745 compare points of the
RTL check rest on 20,000 random cycles; and the mutants survivors are 6, 22 and 108
(README, open items).

Figures
-------

======================================= =============================== ===============================
figure                                  full-6 (88cbbd1)                full-8 (06b139d)
======================================= =============================== ===============================
sign-off verdict                        FAIL: slack, electrical         PASS with --release (at 0b31cfa)
setup, worst                            +10.1 ps func SS                +6.1 ps func SS
hold, worst                             -6.9 ps FF (scan_in[4])         +0.3 ps FF, both modes
slew at SS                              35 pins over, 347.1 ps          none over 320 ps
sign-off mean latency, skew             280.7 ps, 37.6 ps               280.8 ps, 37.6 ps
trunk runs below M6 (rule 1)            7                               0 (routed block, see below)
tree step hold buffers, ECO cells       3,727, 379                      3,727, 421
power, IR drop                          70.31 mW, 0.54% (3.80 mV)       70.31 mW, 0.54% (3.80 mV)
area (cells and SRAMs)                  28,745 um2                      28,749 um2 (80,796 cells)
======================================= =============================== ===============================

The ECO, from its log::

    [INFO FLW-0978] before the design repair: slew 53, load 0
    [INFO FLW-0978] after the design repair: slew 0, load 0
    [INFO RSZ-0032] Inserted 387 hold buffers.
    [INFO RSZ-0032] Inserted 12 hold buffers.                    (shift mode)
    [INFO FLW-0976] 21 buffers on input hold paths under 25 ps: ...
    [INFO FLW-0992] 421 cells added, 2 resized
    [INFO FLW-0986] 80853 signal wires destroyed and routed again from their guides, clock wires kept
    [INFO FLW-0999] ECO done in 42 min

The route kept the clock wires (no fallback, FLW-0985 absent) and ended with 0
violations.

Five worst paths, from sign-off's reports::

    func SS setup   +6.1 ps u_array/g_input[0].g_output[3].u_cell/u_add/total_q[19] -> .../u_add/sum[6]
                    +6.4 ps u_array/g_input[0].g_output[1].u_cell/u_add/total_q[19] -> .../u_add/sum[14]
                    +6.8 ps  ... g_output[1] ... -> .../u_add/sum[5]
                    +6.9 ps  ... g_output[1] ... -> .../u_add/sum[3]
                    +7.0 ps  ... g_output[3] ... -> .../u_add/sum[3]
    func FF hold    +0.3 ps u_loader/kmap_waddr[5] -> u_array/g_input[2].g_output[2].u_cell/product_q[20] (SI)
                    +8.2 ps u_partial/g_lane[2].u_lane/u_add/sum[30] -> u_partial/u_partial_a_lo/u_macro
                    +8.9 ps u_partial/g_lane[0].u_lane/u_add/sum[0] -> u_partial/u_partial_a_lo/u_macro
                    +9.0 ps u_scanner/issue_voxel[3] -> u_loader/row_offset[1]
                    +9.3 ps fill_data[18] -> u_loader/fill_data_q[18]
    shift FF hold   the same five paths and figures as func

The worst hold path, +0.3 ps, is a scan link between two units; the ECO's hold margin of
10 ps on its own parasitics left this much at sign-off. It passes, with nothing to spare.

Rule 1 on the routed block
--------------------------

The trunk's global route took every horizontal layer out of the 75 strap rows and
passed its check::

    [INFO FLW-0983] 70 M6 strap wires, capacity on M2 M4 M6 taken from 75 gcell rows of 570 DBU for the trunk route
    [INFO FLW-0984] every trunk guide longer than a gcell is on M6 or M7, and none on M6 in a strap row
    [INFO FLW-0981] trunk guides by layer: M5 63 M6 107 M7 40 M4 61 M3 61 M2 62 M1 62

The rule script on the detailed route's database ``5_route.odb`` (by hand, before the
ECO) read ``RULES trunk_layer 0``, ``padding 0``, ``reserved_track 0``. On the ECO's
block, the one that sign-off judged, it read (by hand, beside the checks)::

    rule 1: clknet_2_1_0_core_clk_side runs 2.928 um on M5
    rule 1: fabric_clk runs 2.943 um on M3
    RULES trunk_layer 2
    RULES padding 0
    RULES reserved_track 0

Neither run is in ``5_route.odb``: the ECO's detailed route made both. The ECO keeps the
clock nets' wires and routes the signal nets again around them, but the router may rip
up and reroute pieces of a kept wire that conflict with the new cells and wires, and
here it took one piece of each net below M6 (clknet_2_1_0_core_clk_side at x = 6.9 um,
y = 76.4 to 79.3 um; fabric_clk at x = 108.2 um, y = 8.7 to 11.7 um). Rule 1 is
therefore missed on the release block; the row ``rules_trunk`` stands in the pending
list. Not tried in this session: holding the clock wires fixed in the ECO's route, or a
scripted reroute of the trunk nets after it.

Own checks, rule report and views
---------------------------------

The run at 0b31cfa ended with exit 2: sign-off passed, and every own check passed and
failed on its damaged input as it must, except the rule counts (``make rules``) and the
rule report, which failed on rule 1 (below). The views step at its end found the view
files already built by the hand-run below and ran the model comparison again, which
passed (every compared arc within 5 ps at fast, slow and typical).

From the run at 0b31cfa (``make -k checks`` on the ECO's block)::

    PASS: scan shift, 8 chains, 9080 flops
    PASS: no control output unknown after reset
    corner slow: insertion min 283.5 ps, max 325.8 ps, mean 301.0 ps; skew 42.3 ps
    corner typical: insertion min 214.1 ps, max 254.2 ps, mean 229.3 ps; skew 40.1 ps
    corner fast: insertion min 175.2 ps, max 216.6 ps, mean 190.4 ps; skew 41.4 ps
    PASS: clock tree of core_clk at the slow, typical and fast corners
    PASS: SLVT is 20.9% of 80796 cells, limit 28%
    PASS: 8913 of 8935 core_clk flops (99.8%) sit behind a clock gate, limit 90%
    idle: standard cells 1.140 mW (sequential 0.135, combinational 0.582, clock 0.423), macros 23.300 mW, 100.0% of pins annotated
    workload: standard cells 13.860 mW (sequential 3.340, combinational 8.370, clock 2.150), macros 23.900 mW, 100.0% of pins annotated
    idle ratio 8.2% (limit 15%)

(The clock lines are shortened from the script's output: one line each for insertion
and skew per corner.) The clock tree is the one of full-6 (3,727 hold buffers at the
tree step, the same arrivals within 0.3 ps): the tree step's inputs did not change.

``make views`` on the ECO's block was started by hand from the same checkout beside the
checks, with the arguments that ``make signoff`` gives it, so that the views were ready
inside the session; it ended with exit 0::

    lef_pins: 371 pins; signal pins by side and layer: S M5 108, W M4 261
    lef_pins: supplies on M9: VDD 13 rectangles, VSS 13 rectangles
    lef_tracks: MACRO croaker_wge, 1112 reserved M7 tracks (pitch 0.064, offset 0.032, every 4), 39542 OBS and 0 PIN rectangles on M7
    PASS: every reserved M7 track is free from edge to edge
    PASS: every compared arc within 5 ps at fast, slow, typical
    model comparison fails on the damaged and the swapped models, as it must

The 108 compared arcs differ from the block's own timing by 3.9 ps at most (the
clock-to-output of drain_data[0] at the slow corner). The LEF check failed on its
damaged case for the planted reasons.

``make rule-report`` on the ECO's block and the idle run wrote doc/rules-report.rst with
trunk 2, padding 0 and reserved tracks 0, idle 8.2% and gated flops 99.8%, and exited
non-zero on rule 1. It was run by hand from the same checkout once the idle run had
ended, and again after the records were committed, so that the report names a commit
without local changes.
