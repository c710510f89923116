full-9: the release run, SIGNOFF PASS, rule report 0 on all three rules
=====================================================================

Release 1.0 is the block of this run. It replaces full-8's block, which missed rule 1 by
two trunk runs that the ECO's route had made.

The change, commit aa9d5d6
--------------------------

full-8's ECO kept the clock nets' wires and routed the signal nets again around them,
but the detailed router rips up the wires of any net near a violation, kept ones too: it
rerouted a piece of clknet_2_1_0_core_clk_side on M5 and of fabric_clk on M3 next to the
new cells (runs/full-8.rst). A net whose wire is of type FIXED is one that the router
takes as it stands and never rips up. aa9d5d6 writes the 17 clock trunk nets' wires
(the nets that the rule script counts, from the clock ports down to the clock gates'
clock pins) again as FIXED before the ECO's route, entry for entry, and sets them back
to ROUTED after it. The stage fails if a held wire changed in the route, and the
re-encoding fails unless the wire's raw entries read back the same.
``tests/cases/eco/wire_type.tcl`` runs those procedures on a routed database; on full-8's
``6_final.odb`` (before its ECO) it wrote all 17 trunk wires as FIXED and back with the raw
entries unchanged, and a wire written with one point left out failed the check
(FLW-0956), as it must.

The same commit gives three log messages that were reused by mistake numbers of their
own (the chain fault in scan_restitch.tcl is FLW-0958, the leaf balance's FLW-0959 and
FLW-0964), and empties the pending list (the rules_trunk row).

Before the release run, the changed ECO ran alone on full-8's routed block (``make eco``
with ``ECO_DB`` set, THREADS=11, its own build folder): the same 421 cells, the route
converged to 0 violations in its eighth pass, the 17 held wires were unchanged, and the
rule script on its database read ``RULES trunk_layer 0``, ``padding 0``,
``reserved_track 0``. That trial decided the release commit.

The run
-------

``make signoff THREADS=11 SIGNOFF_ARGS="--record --release"`` on a fresh clone of
aa9d5d6 with an empty build folder, from 08:31. Synthesis, floorplan, placement, clock
tree, global and detailed route, the final report and the ECO all ran in that folder
(done marks: synthesis 08:34, floorplan 08:37, placement 08:48, clock tree 08:58, route
09:36, final report 09:45, ECO with its report and GDS 10:32). The sign-off step then
stopped at once, without a verdict::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The sign-off command takes ``--record`` and ``--release`` only in separate runs; the
make run was stopped in its own checks. ``make signoff THREADS=11
SIGNOFF_ARGS=--record`` then ran at 10:35 in the same clone and folder, at the same
commit. Every stage key was unchanged, so make rebuilt nothing; that run is sign-off
with ``--record``, our own checks, the rule report and the views, on the block built
from the empty folder. It ended with exit 0 at 11:43, after 67 min 41 s. Sign-off with
``--release`` ran after it on the same block (below).

Where compared, the stages up to the ECO's route gave full-8's figures, as the flow is
deterministic at a fixed thread count: 3,727 hold buffers at the tree step, the same
trunk guides (``FLW-0981 trunk guides by layer: M5 63 M6 107 M7 40 M4 61 M3 61 M2 62 M1
62``), and the same ECO repairs (slew 53 to 0, 387 and 12 hold buffers, 21 port
buffers). The ECO's route differs, as intended; the trial on full-8's block and this
run's ECO gave the same route figures pass for pass.

The ECO, from its log::

    [INFO FLW-0978] before the design repair: slew 53, load 0
    [INFO FLW-0978] after the design repair: slew 0, load 0
    [INFO RSZ-0032] Inserted 387 hold buffers.
    [INFO RSZ-0032] Inserted 12 hold buffers.                    (shift mode)
    [INFO FLW-0976] 21 buffers on input hold paths under 25 ps: ...
    [INFO FLW-0992] 421 cells added, 2 resized
    [INFO FLW-0986] 80853 signal wires destroyed and routed again from their guides, clock wires kept
    [INFO FLW-0957] 17 clock trunk wires set FIXED for the route
    [INFO DRT-0199]   Number of violations = 23167.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0957] 17 clock trunk wires unchanged by the route, set back to ROUTED
    [INFO FLW-0999] ECO done in 39 min

Sign-off with --record
----------------------

::

    signoff 1.6d: croaker_wge (block, asap7)
    PASS  equiv        6 of 6 items passed, 106 s
    PASS  electrical   13 of 13 items passed, 221 s
    PASS  slack        36 of 36 items passed, 223 s
    PASS  lvs          7 of 7 items passed, 269 s
    PASS  power        4 of 4 items passed, 535 s
    PASS  clocks       16 of 16 items passed, 574 s
    PASS  gatesim      24 of 24 items passed, 708 s
    PASS  ir           2 of 2 items passed, 738 s
    PASS  rtl          7 of 7 items passed, 796 s
    PASS  drc          3 of 3 items passed, 946 s
    PASS  mutants      2 of 2 items passed, 969 s
    PASS  routing      6 of 6 items passed, 985 s
    SIGNOFF PASS croaker_wge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(27 items passed; the excerpt leaves out placement, size, structure, design, bench,
coverage, parasitics, corners, grid, crossings, macros, constrained, exceptions, sdc and
goals, which passed too. The lock is not applicable in the clone, which has no locked
limits beside it; the run with --release below compared it.) The notes stand as printed:
the SRAM views are typical only, so paths through the SRAMs, their power and the IR drop
are estimates; DRC ran on 116 of the 580 windows; 298 of 29,745 compare points of the
RTL check rest on 20,000 random cycles; the mutants' survivors are 6, 22 and 108.
runs/signoff.csv is this run's record: against full-8's it differs only in the rounding
of hold (0.00028 ns), power (70.313 mW) and wire length (490,977 um).

Sign-off with --release
-----------------------

``signoff run signoff/croaker_wge.toml -D variant=eco -j 11 --release --out
build/signoff/release`` ran at 11:43 in the main checkout at b8d40b2, with ``build/``
linked to this run's folder. b8d40b2 differs from aa9d5d6 only in runs/signoff.csv (this
run's record) and tests/cases/eco/wire_type.tcl; there the locked limits stand beside
the repository, so the lock is compared::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  clocks       16 of 16 items passed, 551 s
    PASS  ir           2 of 2 items passed, 912 s
    PASS  drc          3 of 3 items passed, 985 s
    PASS  mutants      2 of 2 items passed, 1024 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS croaker_wge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 17 min 12 s and printed the same figures and notes as the run with --record;
every other check passed too (excerpt shortened).


Figures
-------

======================================= =============================== ===============================
figure                                  full-8 (06b139d)                full-9 (aa9d5d6)
======================================= =============================== ===============================
sign-off verdict                        PASS with --release (0b31cfa)   PASS, --record and --release
setup, worst                            +6.1 ps func SS                 +6.1 ps func SS
hold, worst                             +0.3 ps FF, both modes          +0.3 ps FF, both modes
slew at SS                              none over 320 ps                none over 320 ps
sign-off mean latency, skew             280.8 ps, 37.6 ps               280.8 ps, 37.6 ps
trunk runs below M6 (rule 1)            2 (ECO block; 0 before it)      0 (ECO block)
padding, reserved tracks                0, 0                            0, 0
tree step hold buffers, ECO cells       3,727, 421                      3,727, 421
ECO route                               0 violations, trunk ripped      0 violations, trunk held
power, IR drop                          70.31 mW, 0.54% (3.80 mV)       70.31 mW, 0.54% (3.80 mV)
area (cells and SRAMs)                  28,749 um2 (80,796 cells)       28,749 um2 (80,796 cells)
`make signoff` exit                     2 (rule 1, at 0b31cfa)          0 (at aa9d5d6)
======================================= =============================== ===============================

Five worst paths, from sign-off's reports (``timing/func/SS/setup.rpt``,
``timing/func/FF/hold.rpt``, ``timing/shift/FF/hold.rpt``)::

    func SS setup   +6.1 ps u_array/g_input[0].g_output[3].u_cell/u_add/total_q[19] -> .../u_add/sum[6]
                    +6.4 ps u_array/g_input[0].g_output[1].u_cell/u_add/total_q[19] -> .../u_add/sum[14]
                    +6.8 ps  ... g_output[1] ... -> .../u_add/sum[5]
                    +6.9 ps  ... g_output[1] ... -> .../u_add/sum[3]
                    +7.0 ps  ... g_output[3] ... -> .../u_add/sum[3]
    func FF hold    +0.3 ps u_loader/kmap_waddr[5] -> u_array/g_input[2].g_output[2].u_cell/product_q[20] (SI)
                    +8.2 ps u_partial/g_lane[2].u_lane/u_add/sum[30] -> u_partial/u_partial_a_lo/u_macro
                    +8.9 ps u_partial/g_lane[0].u_lane/u_add/sum[0] -> u_partial/u_partial_a_lo/u_macro
                    +9.0 ps u_scanner/issue_voxel[3] -> u_loader/row_offset[1]
                    +9.3 ps u_partial/g_lane[0].u_lane/u_add/sum[9] -> u_partial/u_partial_a_lo/u_macro
    shift FF hold   the same five paths and figures as func

The setup report's first entries are the reset and synchronizer paths with their own
budgets (+871.6 ps and more); the five above are the worst register paths, as in
full-8's record. The worst hold path, +0.3 ps, is a scan link between two units; it
passes with nothing to spare.

Own checks, rule report and views
---------------------------------

From the run (``make -k checks`` on the ECO's block)::

    PASS: scan shift, 8 chains, 9080 flops
    PASS: no control output unknown after reset
    corner slow: insertion min 283.5 ps, max 325.8 ps, mean 301.0 ps; skew 42.3 ps
    corner typical: insertion min 214.1 ps, max 254.2 ps, mean 229.3 ps; skew 40.1 ps
    corner fast: insertion min 175.2 ps, max 216.6 ps, mean 190.4 ps; skew 41.4 ps
    PASS: clock tree of core_clk at the slow, typical and fast corners
    PASS: SLVT is 20.9% of 80796 cells, limit 28%
    PASS: 8913 of 8935 core_clk flops (99.8%) sit behind a clock gate, limit 90%
    idle: standard cells 1.139 mW (sequential 0.135, combinational 0.582, clock 0.422), macros 23.300 mW, 100.0% of pins annotated
    workload: standard cells 13.860 mW (sequential 3.340, combinational 8.370, clock 2.150), macros 23.900 mW, 100.0% of pins annotated
    idle ratio 8.2% (limit 15%)
    PASS: idle ratio
    RULES trunk_layer 0
    RULES padding 0
    RULES reserved_track 0

(The clock lines are shortened from the script's output: one line each for insertion
and skew per corner.) Every check also failed on its damaged input as it must.

``make views`` at the end of the run built every view afresh from the ECO's block and
ended with exit 0::

    lef_pins: 371 pins; signal pins by side and layer: S M5 108, W M4 261
    lef_pins: supplies on M9: VDD 13 rectangles, VSS 13 rectangles
    lef_tracks: MACRO croaker_wge, 1112 reserved M7 tracks (pitch 0.064, offset 0.032, every 4), 39544 OBS and 0 PIN rectangles on M7
    PASS: every reserved M7 track is free from edge to edge
    PASS: every compared arc within 5 ps at fast, slow, typical

The 108 compared arcs differ from the block's own timing by 3.9 ps at most (the
clock-to-output of drain_data[0] at the slow corner, 392.6 ps in the model against 396.4
ps on the block). The LEF check and the model comparison failed on their damaged cases,
and the comparison on the swapped models, for the planted reasons.

``make rule-report`` inside the run wrote doc/rules-report.rst with trunk 0, padding 0,
reserved tracks 0, idle 8.2% and gated flops 99.8%. It named aa9d5d6 with one changed
file (runs/signoff.csv, just written by --record); the committed report was made again by
``make rule-report`` in the main checkout, with ``build/`` linked to this run's folder,
after the records were committed, so that it names a commit without local changes.

