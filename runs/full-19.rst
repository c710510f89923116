full-19: release 1.4's closing run, SIGNOFF PASS
================================================

One ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` invocation on a fresh clone of
d6a8234, started at 03:43. Its build folder was a copy of full-17's. d6a8234 differs from
fe08719, full-17's commit, only in documents, the timing ECO's scripts (eco.tcl,
eco_route.tcl, eco_route_attempt.tcl, eco.mk) and the hold table's script, so every
stage key from synthesis to the final report (the thread count, 11, and the checksums
of each stage's inputs) equalled full-17's. Those stages were taken as full-17 built
them from an empty folder (runs/full-17.rst: synthesis 18:17 to final report 20:00),
and the ECO, sign-off, our own checks, the rule report, the hold table and the views ran
at d6a8234. The ECO's block is release 1.4.

Timing ECO
----------

The repair printed full-18's lines up to its last pass, which is new in d6a8234::

    [INFO FLW-0947] func 1: 239 hold-repair cells
    [INFO FLW-0947] shift: 3 hold-repair cells
    [INFO FLW-0947] port: 9 hold-repair cells
    [INFO FLW-0947] func 2: 0 hold-repair cells
    [INFO FLW-1065] 5 buffers on hold endpoints under 10 ps after the repair passes:
      u_loader/fill_data_q[63]$_DFFE_PP_/SI (-20.2 ps), u_array/g_input[0].g_output[0].u_cell/u_add/sum[0]$_SDFF_PP0_/SI (-8.7 ps),
      u_control/tail_pass_cycles[1]$_DFFE_PP_/D (1.7 ps), u_loader/fill_data_q[63]$_DFFE_PP_/SI (-8.4 ps),
      u_loader/fill_data_q[63]$_DFFE_PP_/SI (1.1 ps)
    [INFO FLW-0947] endpoint: 5 hold-repair cells
    TIMING slow setup worst 10.0 total 0.0
    TIMING fast hold worst 10.0 total 0.0
    [INFO FLW-0992] 256 cells added, 4 resized, 12 changed threshold voltage alone
    [INFO FLW-0994] 523 nets to reroute
    [INFO FLW-0999] ECO repair done in 7 min

fill_data_q[63]/SI took three buffers, one a round. The route (6_0_eco_route.log) went as
in full-18: attempt 1 stopped on the same scan-enable pin after two passes, and attempt
2, a new session with net9299 routed again, ended clean::

    [INFO FLW-1062] attempt 1: pins {u_array/g_input\[1\].g_output\[1\].u_cell/u_add/total_q\[15\]$_DFF_P_/SE}, 19 min
    [INFO FLW-1062] attempt 2: incremental route, nets of 1 pins routed again, log 6_0_eco_route_2.log
      [INFO DRT-0199]   Number of violations = 607.
      [INFO DRT-0199]   Number of violations = 57.
      [INFO DRT-0199]   Number of violations = 42.
      [INFO DRT-0199]   Number of violations = 0.
      [INFO FLW-0957] 17 clock trunk wires unchanged by the route
      [INFO FLW-0959] rule 1: no trunk run below M6 after 1 rounds
    [INFO FLW-1062] attempt 2: clean, 20 min

The flow's final report on the ECO block::

    TIMING slow setup worst 9.5 total 0.0
    TIMING slow hold worst 21.7 total 0.0
    TIMING fast hold worst 6.9 total 0.0

Sign-off
--------

``signoff run signoff/croaker_wge.toml -D variant=eco -j 11 --record``, from 04:38 to
about 04:58::

    PASS  placement, size, structure, design, bench, equiv, coverage, crossings, grid, lvs,
          parasitics, electrical, slack (36 of 36), corners, power, rtl, macros, clocks,
          constrained, exceptions, sdc, gatesim, ir, mutants, drc, routing, goals (9 of 9)
    figures: bench_pass_overhead_cycles=37 synth_cells=78501 die_area_um2=54400 core_area_um2=52364 cell_area_um2=10697 wire_length_um=4.8767e+05 power_mw=70.211 period_ns=1.25 setup_slack_ns=0.009529 hold_slack_ns=0.006945 timed_endpoints=41132 exceptions=15 excepted_endpoints=300 max_delays_ns=42.2
    SIGNOFF PASS croaker_wge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable in a clone outside the project's folder. Setup is +9.5 ps at
func SS and hold +6.9 ps at FF in both modes. From report.json: lines 98.92% and
branches 98.33% covered, mutants 93.3% caught (control 95.0%), static IR drop 0.58%
(4.09 mV), register clock edge 52.5 ps at TT, sign-off's register clock skew 42.5 ps,
0 router and 0 DRC violations.

Sign-off with --release ran from the main checkout at 87c971d (this run's
runs/signoff.csv committed), with ``build`` linked to this run's build folder and an
--out folder of its own, from 05:05 to 05:36, beside our own checks::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS croaker_wge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks
--------------

``make -k checks`` on the ECO block and its SPEF, from 04:58, then the rule report and the
hold table. The sequential part of ``make signoff`` was stopped at 05:49, once the views
had been started by hand beside the checks (below), so the checks, the rule report and
the hold table finished as their own make invocations. The lines::

    PASS: scan shift, 8 chains, 9081 flops
    PASS: no control output unknown after reset
    PASS: clock tree of core_clk at the slow corner (and at the typical and fast corners)
    PASS: SLVT is 22.2% of 78627 cells, limit 28%
    PASS: 8913 of 8935 core_clk flops (99.8%) sit behind a clock gate, limit 90%
    idle ratio 7.0% (limit 15%)
    LEAKAGE TT standard cells 0.23727 mW without the spares, spares 0.00256 mW (1950 cells), SRAMs 1.8046 mW
    FAIL: standard-cell leakage at TT is 0.23727 mW, not below 0.23585 mW
    LEAKAGE SS standard cells 1.69768 mW without the spares, spares 0.02334 mW (1950 cells), SRAMs 1.8046 mW
    FAIL: standard-cell leakage at SS is 1.69768 mW, not below 1.69762 mW
    RULES trunk_layer 0, padding 0, reserved_track 0 (on the ECO block and on the block before it)
    SPARES 1950 cells in 75 clusters, area 269.00 um2, 2.58% of the other standard cells' 10427.5 um2
    PASS: spare cells
    every check fails on its damaged input, as it must
    PASS: 1,650 hold-repair cells, at most 2,000
    hold table refuses every damaged ECO log and pass list and a count over its bound, as it must
    rule report refuses the damaged idle run, as it must

The leakage check fails, by 0.6% at TT and 0.004% at SS, against its bound of release
1.0's leakage (full-9). Release 1.2's block read 0.22907 and 1.64788 mW (full-15). This
block has 17,460 SLVT cells (22.2%) against release 1.3's 21.4%, and 1,650 hold-repair
cells (1,394 from the tree step, 256 from the ECO) against 1,208. The check stays in, and
the miss is listed in doc/open-items.rst and the README. The hold table's ECO columns:
func 1 239, shift 3, port 9, endpoint 5. doc/rules-report.rst is this run's.

Clock tree over every core_clk sink (tests/scripts/clock_tree.tcl on sign-off's SPEF):

======== ================================ ========================= ===============
corner   registers min, mean, max (ps)    SRAM clock pins min, max  skew, all sinks
======== ================================ ========================= ===============
slow     285.1, 303.0, 332.3              281.3, 312.3              51.0 ps
typical  216.7, 231.7, 258.6              217.3, 243.1              41.9 ps
fast     178.0, 193.0, 217.5              182.1, 206.5              39.5 ps
======== ================================ ========================= ===============

At SS the earliest sink is u_gradient_1's clock pin (281.3 ps) and the latest a
register, u_partial/hold_row[224] (332.3 ps), 17.7 ps under the 350 ps limit. At TT and
FF the SRAM pins lie inside the registers' spread. The per-SRAM arrivals at SS, from
u_buffers/u_feature_0_0 to u_partial/u_partial_b_lo in the script's order: 310.0, 283.7,
312.3, 282.4, 281.5, 281.3, 294.2, 292.4, 299.1, 297.2, 287.4, 291.7, 287.5, 295.1 ps.

Views
-----

``make -k views`` on the ECO block, started by hand in the run's clone at 05:48 and
ended at 06:19 with exit 0::

    lef_pins: 371 pins; signal pins by side and layer: S M5 108, W M4 261
    PASS: every reserved M7 track is free from edge to edge
    PASS: the abstract reads cleanly, has routing and cut layers alone, blocks all 5213806 shapes of the block, ...
    PASS: 767 rows (371 pins and the size) equal to the table
    PASS: every compared arc within 5 ps at fast, slow, typical
    PASS: routed with 0 violations, every net connected, nothing on the block's obstructions or below M7 inside it, every feed-through across on a reserved M7 track
    (each bad case: "... fails on the damaged ..., as it must")

The 108 compared arcs lie within 2.1 ps of the block's own timing. The LEF has 116,767
bytes and its pins and size equal release 1.1's table (flow/pins_1.1.txt). The layout
picture doc/layout.png is this run's ECO block, drawn by ``flow/scripts/layout_picture.py``.

Not run
-------

The leakage check failed, as above. No capture or ATPG pattern beyond the shift
simulation, no dynamic IR drop and no timing with a neighbouring engine were run. CI's
``.ci/run`` was not run on this commit before landing; it runs on the landing itself.
