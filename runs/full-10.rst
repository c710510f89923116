full-10: release 1.1's block, SIGNOFF FAIL after the ECO's leakage recovery
===========================================================================

This run built release 1.1's block, and sign-off failed on it. Its changes against
release 1.0 (full-9, aa9d5d6) are in the flow only; the RTL, the testbench and the constraints are those of release 1.0.

================ ==================================================================
commit           change
================ ==================================================================
d0e3d36          abstract LEF with a few obstructions per layer, and its check
5e7ac40, 13e6ec3 hold-repair cells by endpoint class and pass (``make hold-table``,
                 at most 2,000), run by ``make signoff``
efdd779          standard-cell leakage at TT and SS below release 1.0's (``make
                 leakage``, in ``make checks``)
d1b5896, 59d3017 tree step: SRAM clock buffers higher on the register tree, as far
                 as their inputs need; HB4xp67 hold cells for the hold repair alone
5af55cc          ECO: incremental route with the full route as fallback; HB cells
                 for its hold passes; threshold-voltage recovery on paths with slack
a5f856d          sign-off goals of release 1.1 (hold, setup, cell area, power)
bb9c0b7          ECO: design repair, sizing and a hold pass after the recovery
================ ==================================================================

runs/hold-1.rst gives the count of release 1.0's hold cells by class and the trials on
full-9's databases that chose these changes.

The run
-------

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` started at 17:24 on a fresh clone of
a5f856d with an empty build folder. Synthesis, floorplan, placement, the tree step, route,
the final report and the ECO ran in that folder. The tree step reproduced the trial t3 of
runs/hold-1.rst figure for figure::

    [INFO FLW-0968] 13 SRAM clock buffers moved up the tree: ...
    CLOCK core_clk slow registers 8935 insertion min 298.8 mean 315.4 max 334.3 spread 35.5

The ECO routed only the nets that it changed, to 0 violations, but its threshold-voltage
recovery had downsized drivers with many loads (an INVx8 with 43 loads in the drain unit
became an INVx1), and the flow's final report on its block read::

    max slew violation count 8514
    max cap violation count 6
    wns max -1.30

The first invocation was stopped during sign-off, which had then passed placement, size,
structure, design and equivalence. bb9c0b7 adds a design repair after the recovery, then a sizing pass for
setup and a last hold pass. ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` then ran at
19:22 in the same clone and folder at bb9c0b7. Every stage key up to the final report was
unchanged, so it ran the ECO again and everything after it. So, as for release 1.0, no
single ``make signoff`` invocation carried this block from the empty folder to its exit
code.

The second invocation's ECO, from its log::

    [INFO FLW-0947] func 1: 157 hold-repair cells
    [INFO FLW-0947] shift: 3 hold-repair cells
    [INFO FLW-0947] port: 13 hold-repair cells
    [INFO FLW-0947] func 2: 0 hold-repair cells
    [INFO FLW-0946] before the power recovery: cells by threshold voltage SL 16796 L 69314
    [INFO FLW-0946] after the power recovery: cells by threshold voltage L 71959 SL 14151
    TIMING slow setup worst 3.0 total 0.0
    [INFO FLW-0978] after the power recovery: slew 8365, load 11
    [INFO RSZ-0038] Inserted 435 buffers in 244 nets.
    [INFO FLW-0978] after the second design repair: slew 0, load 0
    [INFO FLW-0947] func 3: 0 hold-repair cells
    [INFO FLW-0992] 609 cells added, 1022 resized, 2398 changed threshold voltage alone
    [INFO FLW-0994] 2655 nets to reroute
    [INFO DRT-0199]   Number of violations = 16695.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0945] ECO route: incremental
    [INFO FLW-0957] 16 clock trunk wires unchanged by the route, set back to ROUTED
    [INFO FLW-0999] ECO done in 36 min

Sign-off with --record
----------------------

::

    FAIL  electrical   11 of 13 items passed, 189 s
            fail slew/func/SS: 5 pins over; worst u_buffers/place8590/A 0.354 ns (at most 0.32), ...
            fail slew/shift/SS: 5 pins over; worst u_buffers/place8590/A 0.354 ns (at most 0.32), ...
    FAIL  slack        35 of 36 items passed, 191 s
            fail setup/func/SS: -0.011931 ns (at least 0), u_array/g_input[2].g_output[2].u_cell/u_add/sum[23]$_SDFF_PP1_/QN
            to u_array/g_input[2].g_output[2].u_cell/u_add/total_q[25]$_DFF_P_/D; 11 of 20385 endpoints miss, by 0.04038 ns in all
    FAIL  goals        8 of 9 items passed, 0 s
            fail setup_slack_ns: -0.011931 (at least 0)
    SIGNOFF FAIL croaker_wge (not signed off): 24 passed; failed: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: equivalence, LVS, DRC (116 of 580 windows), gate-level
simulation (24 of 24), bench, coverage, mutants, clocks, power, IR drop, routing and the
rest. The goals read hold +9.6 ps (at least +2), cell area 10,414.3 um2 (below
10,531.5), power 70.18 mW (below 70.31), clock skew 44.0 ps and mean latency 283.8 ps.
runs/signoff.csv was not renewed from this run: it stays full-9's record.

The failing setup paths are the FP32 add loop of one MAC cell, which full-9 closed at
+6.1 ps. The ECO's session read 6.0 ps there before the recovery and 3.0 ps after it,
although the recovery was asked to keep 10 ps: it changes a cell on a path with slack
without timing the worse paths through the same cell. Sign-off then read 15 ps less than
the session on those paths. The five worst paths::

    func SS setup   -11.9 ps u_array/g_input[2].g_output[2].u_cell/u_add/sum[23] -> .../u_add/total_q[25]
                     -9.7 ps  ... -> .../u_add/total_q[27]
                     -7.6 ps  ... -> .../u_add/total_q[18]
                     -3.5 ps  ... -> .../u_add/total_q[10]
                     -3.4 ps  ... -> .../u_add/total_q[26]
    func FF hold     +9.6 ps u_array/g_input[0].g_output[3].u_cell/u_add/sum[18] -> u_partial/in_data[114]
                     +9.6 ps u_array/g_input[1].g_output[1].u_cell/u_add/sum[27] -> u_partial/in_data[187]
                     +9.6 ps u_array/g_input[1].g_output[1].u_cell/u_add/sum[4] -> u_partial/in_data[164]
                     +9.7 ps u_gather/index_second -> u_loader/stream_count[7]
                     +9.8 ps u_loader/base_table[0][128] -> u_loader/base_table[1][120]
    shift FF hold   the same five paths and figures as func

The five slew misses (354 ps at most, against 320, on u_buffers/place8590/A and
u_loader/u_popcount/_1166_/B among others) were not traced further. The design repair
after the recovery had read none on the session's parasitics.

Own checks and reports
----------------------

From the second invocation (``make -k checks`` and the reports on the ECO's block)::

    PASS: scan shift, 8 chains, 9080 flops
    PASS: no control output unknown after reset
    corner slow: insertion min 282.8 ps, max 332.6 ps, mean 304.3 ps; skew 49.7 ps
    corner typical: insertion min 216.4 ps, max 254.9 ps, mean 231.4 ps; skew 38.4 ps
    corner fast: insertion min 176.4 ps, max 215.7 ps, mean 192.1 ps; skew 39.3 ps
    PASS: clock tree of core_clk at the slow, typical and fast corners
    PASS: SLVT is 18.2% of 78257 cells, limit 28%
    PASS: 8913 of 8935 core_clk flops (99.8%) sit behind a clock gate, limit 90%
    idle: standard cells 0.915 mW (sequential 0.134, combinational 0.353, clock 0.428)
    workload: standard cells 13.760 mW (sequential 3.350, combinational 8.220, clock 2.190)
    PASS: idle ratio
    LEAKAGE TT standard cells 0.21310 mW, SRAMs 1.8046 mW
    PASS: standard-cell leakage at TT is below 0.23585 mW
    LEAKAGE SS standard cells 1.56356 mW, SRAMs 1.8046 mW
    PASS: standard-cell leakage at SS is below 1.69762 mW
    RULES trunk_layer 1
    RULES padding 0
    RULES reserved_track 0
    rule 1: clknet_1_0_0_core_clk_side runs 3.716 um on M5

(The clock lines are shortened from the script's output.) The idle ratio is 6.6%
(0.915 mW against 13.760 mW). Rule 1 fails on one run of 3.7 um on M5 of a side-branch
net. The ECO held the trunk's wires, so the run was made by the detailed route before the
ECO. The net's guides were on M6 and M7 (``FLW-0984`` at global route); since d1b5896 the
feature and mask SRAMs' clock buffers hang on it, one level higher than before, so it has
more pins to step down to. It was not fixed here.

``make hold-table`` on the run's folder::

    tree step: 967 new hold cells, 0 of them on clock nets and left out; its log counts 408
    ECO: 173 new cells, 0 of them on clock nets and left out; by pass ...: func 1 157 + shift 3 + port 13

    =================  =========  ==========  =========  ========  =====
    endpoint           tree step  ECO func 1  ECO shift  ECO port  total
    =================  =========  ==========  =========  ========  =====
    scan input               289          78          0         3    370
    SRAM input                 0           0          0         0      0
    register data            677          78          3        10    768
    clock gate enable          1           1          0         0      2
    total                    967         157          3        13  1,140
    =================  =========  ==========  =========  ========  =====

(Past logic gates, as in runs/hold-1.rst.) The largest groups left are
``u_partial/in_data`` (347) and ``u_loader/fill_data_q`` (256). Every hold cell of the
tree step is an HB4xp67, and no other repair placed one.

The abstract LEF of the ECO's block, written by the LEF rule of ``make views`` alone in a
scratch folder (``make .../views/croaker_wge.lef VIEWS_DB=... VIEWS_STAGE=``, from the main
checkout at 32db777, whose abstract script is d0e3d36's)::

    lef_tracks: MACRO croaker_wge, 1112 reserved M7 tracks (pitch 0.064, offset 0.032, every 4), 1112 OBS and 0 PIN rectangles on M7
    PASS: every reserved M7 track is free from edge to edge
    abstract_read: croaker_wge 371 terminals 1565 obstructions
    abstract: MACRO croaker_wge, M1 1 OBS 0 PIN, V1 1 OBS 0 PIN, M2 1 OBS 0 PIN, V2 1 OBS 0 PIN, M3 1 OBS 0 PIN,
      V3 1 OBS 0 PIN, M4 263 OBS 261 PIN, V4 1 OBS 0 PIN, M5 110 OBS 108 PIN, V5 1 OBS 0 PIN, M6 1 OBS 0 PIN,
      V6 1 OBS 0 PIN, M7 1112 OBS 0 PIN, M8 70 OBS 0 PIN, M9 0 OBS 26 PIN
    PASS: the abstract reads cleanly, has routing and cut layers alone, blocks all 5192705 shapes of the block,
      and keeps the reserved tracks and the pins' ways in as clear as the rules ask

The file is 116,767 bytes, against release 1.0's 121,336,227 (2.0 million obstruction
rectangles on M1, 0.39 million on M2, 0.27 million on M3, and 51,073 on the four implant
layers). ``make views`` inside the second invocation wrote the same LEF, and its
comparison of the Liberty models with the block passed (108 arcs, within 3.7 ps at every
corner); the LEF check, the abstract check and the model comparison failed on their
damaged cases as they must.

The second invocation ended with exit 2 after 1 h 50 min 39 s: sign-off failed, and so
did our ``rules`` check and ``make rule-report`` on the trunk run. Every other own check,
the hold table (``PASS: 1,140 hold-repair cells, at most 2,000``), every bad case and the
views passed. The rule report that it wrote into the clone was not committed;
doc/rules-report.rst stays release 1.0's.

Trial eco-1: the ECO without the recovery
-----------------------------------------

32db777 leaves the recovery out unless ``ECO_POWER_RECOVERY=1``. Its ECO ran alone
(``make eco ECO_DB=...``, 11 threads, a folder of its own) on full-10's routed block
before its ECO::

    [INFO FLW-0947] func 1: 157 hold-repair cells
    [INFO FLW-0947] shift: 3 hold-repair cells
    [INFO FLW-0947] port: 13 hold-repair cells
    [INFO FLW-0946] threshold-voltage recovery left out (ECO_POWER_RECOVERY 0): ...
    [INFO FLW-0992] 174 cells added, 0 resized, 3 changed threshold voltage alone
    [INFO FLW-0994] 341 nets to reroute
    [INFO FLW-0945] ECO route: incremental
    [INFO FLW-0999] ECO done in 21 min

Sign-off on its block, with part of the checks (``--only
placement,power,slack,electrical,clocks,goals``)::

    PASS  placement    4 of 4 items passed, 26 s
    PASS  electrical   13 of 13 items passed, 207 s
    PASS  slack        36 of 36 items passed, 207 s
    PASS  power        4 of 4 items passed, 263 s
    PASS  clocks       16 of 16 items passed, 498 s
    ERROR goals        8 of 9 items passed, 0 s
            error bench_pass_overhead_cycles: this run measured no figure bench_pass_overhead_cycles; ...
    figures: ... cell_area_um2=10348 power_mw=70.258 period_ns=1.25 setup_slack_ns=0.005868 hold_slack_ns=0.010008

The goals check erred only on the bench's figure, which a run without the bench does not
measure; hold, setup, cell area, power, skew and latency met their goals. Power is
0.05 mW under release 1.0's, a thin margin.

Setup is +5.9 ps at func SS (an FP32 add loop, u_array/g_input[1].g_output[0]) and hold
+10.0 ps at FF in both modes (u_partial/in_data[506] into a partial lane). Our leakage
script reads 0.23134 mW at TT and 1.66160 mW at SS for the standard cells, below release
1.0's 0.23585 and 1.69762 mW, with 16,796 SLVT cells of 77,350 (21.7%) and 10,327.1 um2
of cells (our own count, which leaves out taps; sign-off's cell area of full-10 was
10,414.3 um2). The rest of sign-off, the own checks and the views were not run on this
block, and its rule report would show full-10's trunk run, which it kept.

Figures
-------

======================================= ==================== ==================== ====================
figure                                  full-9 (release 1.0) full-10 (bb9c0b7)    eco-1 (32db777)
======================================= ==================== ==================== ====================
sign-off verdict                        PASS                 FAIL (slack,         part of the checks,
                                                             electrical, goals)   all passed
hold-repair cells, tree step + ECO      3,727 + 420          967 + 173            967 + 173
setup, worst at SS                      +6.1 ps              -11.9 ps             +5.9 ps
hold, worst at FF (func and shift)      +0.3 ps              +9.6 ps              +10.0 ps
slew at SS                              none over 320 ps     5 pins over          none over 320 ps
cell area (sign-off)                    10,531.5 um2         10,414.3 um2         10,347.8 um2
power (sign-off)                        70.31 mW             70.18 mW             70.26 mW
std-cell leakage TT / SS (own script)   0.23585 / 1.69762 mW 0.21310 / 1.56356 mW 0.23134 / 1.66160 mW
SLVT share (own script)                 20.9%                18.2%                21.7%
mean latency, skew (sign-off)           280.8 ps, 37.6 ps    283.8 ps, 44.0 ps    283.9 ps, 43.5 ps
ECO: nets rerouted, time                every signal net,    2,655, 36 min        341, 21 min
                                        39 min
trunk runs below M6 (rule 1)            0                    1                    1 (kept from the
                                                                                  routed block)
======================================= ==================== ==================== ====================

What is left for release 1.1: the closing run, one ``make signoff`` from an empty folder at
a commit that fixes rule 1 on clknet_1_0_0_core_clk_side, then sign-off with
``--release`` in a run of its own. The leakage recovery needs a way that times every path
through a cell it changes before it is used again.
