full-11: release 1.1's closing run
==================================

This run is release 1.1's closing run: one ``make signoff`` invocation that built the
block from an empty folder, timed and mended it in the ECO, signed it off and wrote the
views. Its changes against full-10's second invocation (bb9c0b7, runs/full-10.rst):

================ ==================================================================
commit           change
================ ==================================================================
32db777          (already in full-10's record as trial eco-1) the ECO's
                 threshold-voltage recovery left out unless ECO_POWER_RECOVERY=1
ea7de01          ECO: rule 1 mended on the routed block (below)
84e6457          signoff/pending emptied: trial eco-2 showed that nothing failed
                 under full-10's rows any more
================ ==================================================================

Every stage input up to the final report is the same as full-10's but for
``flow/scripts/rules.tcl``, where ea7de01 moved the rule report's search for trunk runs
into a procedure that the ECO shares; the rule report printed the same lines as before on
full-9's and full-10's blocks, and its bad case still failed for the planted reasons.

Rule 1 in the ECO
-----------------

full-10's route before the ECO left one trunk run of 3.7 um on M5, on
clknet_1_0_0_core_clk_side at x = 103.64 um, y = 86.03 to 89.74 um. Read from that block:
the net runs south on M7 in a column that it shares with two nets of the array clock,
``array_gclk`` and ``clknet_0_array_gclk``, which carry the tree builder's double-spaced
rule. M7 is obstructed on every fourth track there (the reserved tracks), and at the M6
strap row at y = 89.0 to 89.5 um the supply's via stacks from M6 to M8 leave M7 pads at
x = 103.057 and 103.569 um. With those pads and the array clock's wider spacing, the column
had no M7 track past the strap row left for the trunk net, and the router stepped down to
M5 (read from the shapes around the run, not from the router's own log). full-9's
route of the same net did the same at the same strap row for 0.96 um, under the 2 um stub
that the rule report allows; in full-10 the array clock's net also took the neighbouring
track below the row, and the step grew to 3.7 um.

ea7de01 mends it in the ECO, which routes the block anyway: each trunk net with a run
below M6 longer than the stub loses its wire, and so do the nets with wire on M5 to M7
within 1 um of the run; they keep their guides, and the ECO's route lays them again
together with the nets that the ECO changed. Should runs remain, up to two more rounds
follow with a wider window and a route each (``ECO_TRUNK_ROUNDS``, 3). On full-10's routed
block (trial eco-2, 11 threads, a folder of its own) the first round took the trunk net
and 80 neighbours, among them both array clock nets, and left no run; the ECO took 22 min
against eco-1's 21. Sign-off's placement, power, slack, electrical and clocks checks and
then its routing, LVS, DRC, grid, IR, macros, corners and parasitics checks all passed on
that block, except for the stale pending rows, which 84e6457 removed.

The run
-------

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` started at 22:33 on a fresh clone of
84e6457 with an empty build folder. Up to the ECO it repeated full-10's first invocation:
its route's violation counts by pass (22,768 in the first, 0 after the seventh), timing
summaries and clock reports are the same, line for line, in the two logs::

    [INFO FLW-0968] 13 SRAM clock buffers moved up the tree: ...
    CLOCK core_clk slow registers 8935 insertion min 297.9 mean 315.1 max 334.2 spread 36.3
    TIMING slow setup worst 0.5 total 0.0     (tree step, after its repair)
    TIMING fast hold worst 9.3 total 0.0

The ECO, from its log::

    [INFO FLW-0947] func 1: 157 hold-repair cells
    [INFO FLW-0947] shift: 3 hold-repair cells
    [INFO FLW-0947] port: 13 hold-repair cells
    [INFO FLW-0947] func 2: 0 hold-repair cells
    [INFO FLW-0946] threshold-voltage recovery left out (ECO_POWER_RECOVERY 0): cells by threshold voltage SL 16796 L 69314
    TIMING slow setup worst 6.0 total 0.0
    TIMING fast hold worst 10.0 total 0.0
    [INFO FLW-0992] 174 cells added, 0 resized, 3 changed threshold voltage alone
    [INFO FLW-0994] 341 nets to reroute
    [INFO FLW-0958] rule 1, round 1: 1 trunk runs below M6 (clknet_1_0_0_core_clk_side 3.716 um on M5); their nets and 80 nets with wire on M5 to M7 within 1.0 um routed again: ...
    [INFO FLW-0957] 15 clock trunk wires set FIXED for the route
    [INFO DRT-0199]   Number of violations = 794.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0945] ECO route: incremental
    [INFO FLW-0957] 15 clock trunk wires unchanged by the route, set back to ROUTED
    [INFO FLW-0959] rule 1: no trunk run below M6 after 1 rounds
    [INFO FLW-0999] ECO done in 27 min

Stage ends, from the stamps: synthesis 22:36, floorplan 22:38, placement 22:48, tree step
22:59, route 23:38, final report 23:47, ECO with its report and GDS 00:23, sign-off's
report 00:40, then our own checks, the rule report, the hold table and the views. The
invocation printed ``exit 0`` at 01:45, 3 h 13 min after its start.

Sign-off with --record
----------------------

The tool's own lines::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         (the clone has no lock beside it, so nothing was compared)
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 149 s
    PASS  bench        16 of 16 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  parasitics   3 of 3 items passed, 223 s
    PASS  electrical   13 of 13 items passed, 224 s
    PASS  slack        36 of 36 items passed, 226 s
    PASS  corners      11 of 11 items passed, 230 s
    PASS  grid         7 of 7 items passed, 238 s
    PASS  crossings    7 of 7 items passed, 259 s
    PASS  lvs          7 of 7 items passed, 274 s
    PASS  macros       15 of 15 items passed, 606 s
    PASS  exceptions   3 of 3 items passed, 653 s
    PASS  constrained  19 of 19 items passed, 654 s
    PASS  clocks       16 of 16 items passed, 654 s
    PASS  sdc          21 of 21 items passed, 654 s
    PASS  power        4 of 4 items passed, 710 s
    PASS  gatesim      24 of 24 items passed, 786 s
    PASS  routing      6 of 6 items passed, 867 s
    PASS  ir           2 of 2 items passed, 920 s
    PASS  rtl          7 of 7 items passed, 978 s
    PASS  mutants      2 of 2 items passed, 983 s
    PASS  drc          3 of 3 items passed, 1015 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pass_overhead_cycles=37 synth_cells=78318 die_area_um2=54400 core_area_um2=52364 cell_area_um2=10348 wire_length_um=4.7984e+05 power_mw=70.258 period_ns=1.25 setup_slack_ns=0.005829 hold_slack_ns=0.00958 timed_endpoints=41116 exceptions=15 excepted_endpoints=300 max_delays_ns=42.2
    SIGNOFF PASS croaker_wge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

(The notes under each check are left out here, and the lock line is given in our words,
since it names a folder outside the repository.) The clone has no lock beside it, so the
lock was compared in the run with --release below. From the run's report: cell area
10,347.8 um2, power 70.258 mW (leakage 2.058 mW with the SRAMs), static IR drop 0.70%
(4.91 mV), 0 DRC violations on 116 of 580 windows, 0 router violations, 3,600 um of M7
wire, clock skew 43.5 ps and mean latency 283.8 ps at SS in sign-off's own reading.

Worst paths
-----------

The five worst setup paths at SS and hold paths at FF in each mode, from sign-off's
timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``; ``u_array/`` left out
of the MAC cells' names)::

    func SS setup   +5.8 ps g_input[1].g_output[0].u_cell/u_add/total_q[14] -> .../u_add/sum[20]
                    +6.1 ps g_input[1].g_output[0].u_cell/u_add/total_q[14] -> .../u_add/sum[17]
                    +6.2 ps g_input[1].g_output[0].u_cell/u_add/total_q[14] -> .../u_add/sum[15]
                    +7.8 ps g_input[0].g_output[3].u_cell/u_add/total_q[19] -> .../u_add/sum[6]
                    +8.0 ps g_input[0].g_output[1].u_cell/u_add/total_q[19] -> .../u_add/sum[14]
    func FF hold    +9.6 ps g_input[0].g_output[3].u_cell/u_add/sum[18] -> u_partial/in_data[114]
                    +9.6 ps g_input[1].g_output[1].u_cell/u_add/sum[4] -> u_partial/in_data[164]
                    +9.8 ps g_input[1].g_output[1].u_cell/u_add/sum[27] -> u_partial/in_data[187]
                    +9.8 ps g_input[1].g_output[1].u_cell/u_add/sum[29] -> u_partial/in_data[189]
                    +10.0 ps g_input[3].g_output[1].u_cell/u_add/sum[30] -> u_partial/in_data[446]
    shift SS setup  +4404.6 ps core_rst_n -> u_loader/section[0] (and four more from core_rst_n,
                    up to +4417.2 ps; shift runs at 10 ns)
    shift FF hold   the same five paths and figures as func

The setup paths are the FP32 add loops, as in release 1.0 (+6.1 ps there). The hold
paths are the MAC cells' sums into the partial unit's input register, which sits on the
latest branch of the tree (runs/hold-1.rst).

Own checks and reports
----------------------

From the invocation's ``make -k checks``, rule report, hold table and views, on the ECO's
block::

    PASS: scan shift, 8 chains, 9080 flops
    PASS: no control output unknown after reset
    slow:    insertion min 283.1 ps, max 332.2 ps, mean 304.2 ps; skew 49.1 ps
    typical: insertion min 216.3 ps, max 254.5 ps, mean 231.3 ps; skew 38.2 ps
    fast:    insertion min 176.7 ps, max 215.6 ps, mean 191.9 ps; skew 38.9 ps
    PASS: clock tree of core_clk at the slow, typical and fast corners
    PASS: SLVT is 21.6% of 77822 cells, limit 28%
    PASS: 8913 of 8935 core_clk flops (99.8%) sit behind a clock gate, limit 90%
    idle: standard cells 0.948 mW (sequential 0.134, combinational 0.386, clock 0.428), macros 23.300 mW, 100.0% of pins annotated
    workload: standard cells 13.840 mW (sequential 3.350, combinational 8.300, clock 2.190), macros 23.900 mW, 100.0% of pins annotated
    idle ratio 6.8% (limit 15%)
    LEAKAGE TT standard cells 0.23134 mW, SRAMs 1.8046 mW
    CELLS 77350 standard cells (SL 16796 L 60554 by threshold voltage), area 10327.1 um2
    PASS: standard-cell leakage at TT is below 0.23585 mW
    LEAKAGE SS standard cells 1.66160 mW, SRAMs 1.8046 mW
    PASS: standard-cell leakage at SS is below 1.69762 mW
    RULES trunk_layer 0
    RULES padding 0
    RULES reserved_track 0
    PASS: rule report
    PASS: 1,140 hold-repair cells, at most 2,000
    PASS: every reserved M7 track is free from edge to edge
    PASS: the abstract reads cleanly, has routing and cut layers alone, blocks all 5179280 shapes of the block, and keeps the reserved tracks and the pins' ways in as clear as the rules ask
    PASS: every compared arc within 5 ps at fast, slow, typical

(The clock lines are shortened from the script's output.) Every bad case failed as it
must: the checks' damaged inputs, the hold table's, the leakage bound's, the LEF track
check's, the abstract check's and the model comparison's (damaged and swapped models).
The 108 compared model arcs lie within 3.7 ps of the block's own timing. The leakage
check counts 77,350 standard cells without the taps, sign-off's placement 77,822 with
them.

Hold-repair cells by class
--------------------------

``make hold-table``, past logic gates to the nearest register, SRAM or port (full-10's
table, figure for figure)::

    tree step: 967 new hold cells, 0 of them on clock nets and left out; its log counts 408
    ECO: 173 new cells, 0 of them on clock nets and left out; by pass: func 1 157 + shift 3 + port 13

    =================  =========  ==========  =========  ========  =====
    endpoint           tree step  ECO func 1  ECO shift  ECO port  total
    =================  =========  ==========  =========  ========  =====
    scan input               289          78          0         3    370
    SRAM input                 0           0          0         0      0
    register data            677          78          3        10    768
    clock gate enable          1           1          0         0      2
    output port                0           0          0         0      0
    total                    967         157          3        13  1,140
    =================  =========  ==========  =========  ========  =====

The largest register groups are ``u_partial/in_data`` (347) and ``u_loader/fill_data_q``
(256); 362 scan links cross leaf drivers. Release 1.0 spent 4,147 (runs/hold-1.rst), of
which 2,058 stood on SRAM inputs.

The abstract
------------

``build/views/croaker_wge.lef`` is 116,767 bytes (4,586 lines). Rectangles by layer, from
the abstract check::

    M1 1 OBS, V1 1, M2 1, V2 1, M3 1, V3 1, M4 263 OBS and 261 PIN, V4 1, M5 110 OBS and 108 PIN,
    V5 1, M6 1, V6 1, M7 1112 OBS, M8 70 OBS, M9 26 PIN (the supplies)

OpenROAD read it with the technology LEF without a warning (371 terminals, 1,565
obstructions), and every one of the block's 5,179,280 routed and cell shapes lies under
an obstruction or a pin of its layer.

Release 1.1 against release 1.0
-------------------------------

======================================= ==================== ====================
figure                                  full-9 (release 1.0) full-11 (release 1.1)
======================================= ==================== ====================
sign-off verdict, --record              PASS (27 checks)     PASS (27 checks)
sign-off verdict, --release             PASS (29 checks)     PASS (29 checks)
``make signoff`` invocations from the   2 (the first refused 1, exit 0
empty folder to exit 0                  --record --release)
hold-repair cells, tree step + ECO      3,727 + 420 = 4,147  967 + 173 = 1,140
  on SRAM inputs                        2,058                0
  on scan inputs                        492                  370
  on register data                      1,595                768
worst hold at FF, func and shift        +0.3 ps              +9.6 ps
worst setup at SS, every mode           +6.1 ps              +5.8 ps
cell area (sign-off)                    10,531.5 um2         10,347.8 um2
cells placed (sign-off)                 80,796               77,822
power (sign-off)                        70.313 mW            70.258 mW
standard-cell leakage TT / SS (own)     0.23585 / 1.69762 mW 0.23134 / 1.66160 mW
SLVT share (own)                        20.9%                21.6%
clock skew SS / TT / FF (own)           42.3 / 40.1 / 41.4   49.1 / 38.2 / 38.9 ps
                                        ps
insertion at SS, min to max (own)       283.5 to 325.8 ps    283.1 to 332.2 ps
gated flops                             99.8%                99.8%
idle ratio                              8.2%                 6.8%
static IR drop                          0.54% (3.80 mV)      0.70% (4.91 mV)
rule report (trunk, padding, tracks)    0 / 0 / 0            0 / 0 / 0
views: model arcs within                3.9 ps (108 arcs)    3.7 ps (108 arcs)
LEF abstract                            121,336,227 bytes    116,767 bytes
ECO: nets routed again, ECO time        every signal net,    341 + 81 for rule 1,
                                        39 min               27 min
======================================= ==================== ====================

The SRAM clock buffers hanging higher on the tree took the SRAM inputs' hold cells to
none, and the other classes fell as well, with the HB4xp67 hold cells freed for the
repair (every hold cell of the tree step is one); no trial ran either change alone, so
their shares are not known (runs/hold-1.rst). The latest register arrives 6.4 ps later at
SS (332.2 against 325.8 ps), and skew rose by 6.8 ps at SS, both inside their limits. The leakage and
area fell with the hold cells. The SLVT share rose by 0.7 points because the cells fell by 2,974 while the
SLVT cells fell by 50 alone (16,796 against 16,846); the hold cells are LVT. The ECO's
threshold-voltage recovery stays off (runs/full-10.rst). IR drop rose from 0.54% to 0.70%, against a
limit of 3%; its cause was not traced.

Sign-off with --release
-----------------------

``signoff run signoff/croaker_wge.toml -D variant=eco -j 11 --release --out
build/signoff/release`` ran at 01:50 as a run of its own, from the main checkout with
``build`` linked to the closing run's folder, at ce47a42. That commit adds to 84e6457
only runs/signoff.csv as the run with --record wrote it, and release 1.0's layout picture
moved to doc/layout-1.0.png. The tool's verdict and the lines that differ from the run
with --record::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_pass_overhead_cycles=37 synth_cells=78318 die_area_um2=54400 core_area_um2=52364 cell_area_um2=10348 wire_length_um=4.7984e+05 power_mw=70.258 period_ns=1.25 setup_slack_ns=0.005829 hold_slack_ns=0.00958 timed_endpoints=41116 exceptions=15 excepted_endpoints=300 max_delays_ns=42.2
    SIGNOFF PASS croaker_wge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as in the run with --record, with the same figures; the run took
18 min and printed ``exit 0``. signoff/pending was empty.
