full-16: release 1.3's closing run
==================================

One ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` invocation on a fresh clone of
643ea17 with an empty build folder, started at 01:15:48. It rebuilt release 1.2's block
and its timing ECO, made ECO 1 on that block, and signed off and checked both. Until
01:35 a run of CI's function checks (runs/index.rst) and the last own checks of trial
eco1-1 ran beside it in other folders, and nothing else ran beside it after that, except
the base block's release run below from 04:18. Both blocks ended
SIGNOFF PASS with --record, and the invocation ended with exit 0 at 04:25:22, after
3 h 10 min, with every own check and its bad case, the views of both blocks, the pin
comparison and both chip trials passing. The ECO 1 block is release 1.3.

Release 1.2 rebuilt
-------------------

The rebuilt block is release 1.2's. Every stage key of the flow equals full-15's (the
thread count and the checksums of the flow's inputs), the tree step printed the same
lines, and the ORFS stage table gave the same database checksums from the floorplan to the
final report (synthesis differs only in the source paths that Yosys writes into its
netlist). The timing ECO printed full-15's lines (134 cells added, 2 resized, an
incremental route, rule 1 with no trunk run). Sign-off passed with --record and wrote the
same 14 figures to runs/signoff.csv as full-15 had::

    SIGNOFF PASS croaker_wge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +10.1 ps, hold +9.7 ps, 70.323 mW and 10,664.3 um2 are full-15's figures, and our own
checks read as full-15's: 9,080 flops on the chains, insertion 289.2 to 335.0 ps at SS,
SLVT 21.4%, gated flops 99.8%, idle ratio 6.8%, rules 0/0/0, 1,208 hold-repair cells. Its
views compared 108 arcs within 2.6 ps, the pins equal release 1.1's table (767 rows), the
chip trial routed with 0 violations, and its LEF (116,767 bytes) is full-15's byte for
byte.

ECO 1
-----

The ECO 1 stage started from the timing ECO's block once that was done, with the route on
4 threads, beside the base block's sign-off::

    [INFO FLW-1129] ECO 1: 52 connections on 15 spares, 15 new nets, 38 nets touched
    [INFO FLW-1118] edit checked against the signed-off block: 38 nets changed, every cell as signed off
    [INFO FLW-1107] held wires: 1201 within 10.0 um of the touched nets' guides held FIXED, 79016 set aside for the route
    [INFO DRT-0199]   Number of violations = 85.
    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1112] 38 touched nets, 38 rerouted, 0 had wire above M5 (), 0 with antenna violations, 0 router violations
    [INFO FLW-1113] 80254 held nets, 0 changed, 234096 instances unchanged, special nets unchanged
    [INFO FLW-1114] ECO route done in 529 s, peak memory 10.02 GB

The 38 rerouted nets are the 15 new ``eco1_*`` nets, the six tie nets of clusters c69 and
c19 (``spare_c69_low_0`` to ``_2``, ``spare_c19_low_0`` to ``_2``), and 17 existing nets:
``fabric_clk_leaf1`` (the one clock net, in the fabric domain), ``net9289`` (scan_en),
the input buffer nets ``net689``, ``net690``, ``net691``, ``net704`` and ``net708``, and
``u_control/_0061_``, ``_0171_``, ``_0344_``, ``_0357_``, ``_0406_``, ``_0425_``,
``_0432_``, ``_0592_``, ``_0768_`` and ``_0802_``. None is a core_clk net. The spares used
are listed with each pin in ``eco/1/connections.tsv`` (eight in c69, seven in c19).

Sign-off with --record, after the base block's (the tool's own lines, notes left out)::

    PASS  placement    4 of 4 items passed, 45 s
    PASS  size         2 of 2 items passed, 60 s
    PASS  structure    7 of 7 items passed, 66 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  frozen       14 of 14 items passed, 178 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  bench        16 of 16 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  grid         7 of 7 items passed, 206 s
    PASS  parasitics   3 of 3 items passed, 217 s
    PASS  electrical   13 of 13 items passed, 219 s
    PASS  slack        36 of 36 items passed, 223 s
    PASS  corners      11 of 11 items passed, 226 s
    PASS  crossings    7 of 7 items passed, 230 s
    PASS  lvs          7 of 7 items passed, 294 s
    PASS  macros       15 of 15 items passed, 342 s
    PASS  clocks       16 of 16 items passed, 469 s
    PASS  constrained  19 of 19 items passed, 469 s
    PASS  exceptions   3 of 3 items passed, 469 s
    PASS  sdc          21 of 21 items passed, 469 s
    PASS  power        4 of 4 items passed, 571 s
    PASS  gatesim      24 of 24 items passed, 676 s
    PASS  routing      6 of 6 items passed, 686 s
    PASS  ir           2 of 2 items passed, 757 s
    PASS  mutants      2 of 2 items passed, 854 s
    PASS  drc          3 of 3 items passed, 901 s
    PASS  rtl          7 of 7 items passed, 910 s
    PASS  goals        13 of 13 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS croaker_wge_eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The [frozen] items and goals from build/signoff/croaker_wge_eco1/report.json: base_layers,
pins, pin_order and outline 0 changes, and V5, M6, V6, M7, V7, M8, V8, M9, V9 and Pad 0
changes each; cells_added, cells_removed, cells_moved and cells_resized 0; nets_rerouted
38 (at most 38); setup 0.010116 ns, hold 0.009744 ns (at least 0.002), power 70.324 mW
(at most 71.03). Equivalence with the resynthesised patched RTL (78,551 cells) paired the
spare flop with read_only_flag, and the rtl check passed on the patched copies. The
patched bench passed its 16 runs on the RTL and 24 on the gates, coverage read 98.92% of
lines and 98.33% of branches, and the mutants caught 28 of 30 and 19 of 20 in control
logic. The survivors are release 1.2's (6, 22 and 108), none in the control unit.

Worst paths through the new logic, read by OpenSTA from the ECO 1 block's SPEF with the
flow's constraints in func mode (the fabric clock's period is 2.5 ns):

======================================= ================= ===============================
endpoint                                setup at SS (ps)  hold at FF (ps)
======================================= ================= ===============================
the flag's D (spare_c69_SDFHx1_0)       +779.8 from       +32.6 from ahb_hwdata[1]
                                        fabric_rst_n
the flag's scan input                   +2,306.8          +24.7 from tiles_done[7]
read_data[30] scan input, from the flag +2,320.7          +15.0
read_data[1] D                          +767.3            +32.0
read_data[0] D                          +757.1            +44.1
======================================= ================= ===============================

Sign-off's worst paths of the whole block are release 1.2's: setup +10.1 ps on an FP32 add
loop, hold +9.7 ps at FF in both modes.

Our own checks of the ECO 1 block::

    PASS: scan shift, 8 chains, 9081 flops
    PASS: SLVT is 21.4% of 78057 cells, limit 28%
    PASS: 8913 of 8935 core_clk flops (99.8%) sit behind a clock gate, limit 90%
    idle ratio 6.8% (limit 15%)
    insertion min 289.2 ps (...), max 335.0 ps (...), mean 309.9 ps
    skew 45.8 ps
    RULES trunk_layer 0
    RULES padding 0
    RULES reserved_track 0
    SPARES 15 used by eco/1/connections.tsv, 2065 left
    SPARES area 286.93 um2, 2.77% of the other standard cells' 10377.4 um2 (10664.3 um2 in all)
    PASS: spare cells
    the spare report fails on the short table and on the tied pin, as it must
    MASK_DIFF 9 of 42 layers differ, 228.0 s, peak memory 1873 MB
    PASS: only the allowed layers differ
    the mask difference fails on the added M6 shape, as it must

The skew at TT and FF is 40.2 and 41.3 ps, as release 1.2's. The farthest standard cell
from a free spare of each kind lies 23.6 to 29.3 um away, the NAND2 at 29.3 um
(scan_out_buffer_2), since ECO 1 took all three NAND2s of cluster c69. The layers that
differ are M1 (54 shapes), V1 (191), M2 (1,674), V2 (656), M3 (1,357), V3 (139), M4
(217), V4 (8) and M5 (13). The views of the ECO 1 block compared 108 arcs within 2.6 ps,
its pins equal the table, its chip trial routed with 0 violations, and its LEF is release
1.2's byte for byte.

Before and after
----------------

================================ ====================== ======================
figure                           full-15 (release 1.2)  full-16, ECO 1 block
================================ ====================== ======================
setup at func SS                 +10.1 ps               +10.1 ps
hold at FF, func and shift       +9.7 ps                +9.7 ps
power                            70.323 mW              70.324 mW
static IR drop                   0.59%                  0.59%
register clock edge at TT        51.9 ps                51.9 ps
core skew at SS / TT / FF        45.8 / 40.2 / 41.3 ps  45.8 / 40.2 / 41.3 ps
insertion at SS                  289.2 to 335.0 ps      289.2 to 335.0 ps
gated core flops                 99.8%                  99.8%
idle ratio                       6.8%                   6.8%
flops on the scan chains         9,080                  9,081
synthesised cells                78,318                 78,551 (patched RTL)
free spares                      2,080                  2,065
wire length                      484,253 um             484,553 um
================================ ====================== ======================

Sign-off with --release
-----------------------

Each configuration then ran with --release in a run of its own, from the main checkout
with ``build`` linked to this run's build folder and the run's runs/signoff.csv copied
in, so that the lock was compared. The two runs went side by side, croaker_wge from 04:18
to 04:43 and croaker_wge_eco1 from 04:29 to about 04:55::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS croaker_wge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       14 of 14 items passed, 186 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS croaker_wge_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Not run or weak
---------------

The route's 0 violations were counted with 79,016 wires taken out, and sign-off's DRC
reads a sample of windows, so the region around the new wires was not checked in full
by a deck. The kit has no antenna rules. The paths above are OpenSTA's with the flow's
constraints; sign-off's own worst paths did not pass through the new logic. doc/open-items.rst
lists the rest.
