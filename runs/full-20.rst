full-20: release 1.5's closing run, SIGNOFF PASS
================================================

A fresh clone of 4ec24ea (release 1.4's landing) with an empty build folder, built by
``make final THREADS=11`` from 01:08 to 02:38. Its final report's three lines that
runs/full-17.rst quotes are equal (setup -8.7 ps at SS, hold -9.7 ps at SS and -15.7 ps
at FF, before the ECO), so the block up to the final report is taken as release 1.4's,
rebuilt; the databases themselves were not compared, since full-17's build is gone. The
clone was then brought to cd8b866, whose changes (the timing ECO's threshold-voltage
recovery in eco.tcl and eco.mk, and the Makefile's default thread count) reach no stage
before the ECO, so those stage keys stayed as they were. The ECO stage ran from 02:46 to
04:09 with cd8b866's scripts, in the same build folder, started from the main checkout
at the same content. One plain ``make signoff SIGNOFF_ARGS=--record`` in the clone, at
11 threads by the new default, then found the ECO's key unchanged and ran sign-off, our
own checks, the rule report, the hold table and the views, from 04:10 to 06:07. Its
output ends with no failed target and no FAIL line outside the bad cases, so it exited
with 0; the status itself was not captured. The ECO's block is release 1.5.

Timing ECO
----------

The repair, with the new threshold-voltage recovery after the first setup sizing and
before the hold passes::

    TIMING slow setup worst -8.7 total -8.7                  (before the ECO)
    TIMING fast hold worst -17.6 total -31.4
    [INFO FLW-0946] before the threshold-voltage recovery: cells by threshold voltage SL 17460 L 70153; slew 0, load 0
    [INFO FLW-1067] threshold-voltage round 1: 9182 cells back to SLVT
    [INFO FLW-0946] threshold-voltage recovery: 7197 cells to LVT of 16379 tried, 9182 put back; cells by threshold voltage L 77350 SL 10263
    [INFO FLW-0946] after the threshold-voltage recovery: slew 0, load 0
    TIMING slow setup worst 10.7 total 0.0
    [INFO FLW-0947] func 1: 235 hold-repair cells
    [INFO FLW-0947] shift: 3 hold-repair cells
    [INFO FLW-0947] port: 8 hold-repair cells
    [INFO FLW-0947] func 2: 0 hold-repair cells
    [INFO FLW-0947] endpoint: 5 hold-repair cells
    TIMING slow setup worst 10.7 total 0.0
    TIMING fast hold worst 10.0 total 0.0
    [INFO FLW-0992] 251 cells added, 4 resized, 7209 changed threshold voltage alone
    [INFO FLW-0994] 513 nets to reroute
    [INFO FLW-0999] ECO repair done in 8 min

The session's report_power at the slow corner read the standard cells' leakage (all
but the macros) fall from 1.72 to 1.39 mW. The 12 cells changed in threshold voltage
beyond the recovery's 7,197 are the setup sizing's, as in full-19. The last hold pass
buffered the same five endpoints as in full-19. The route (6_0_eco_route.log)::

    [INFO FLW-1062] attempt 1: pins {u_array/g_input\[1\].g_output\[1\].u_cell/u_add/total_q\[15\]$_DFF_P_/SE} {u_loader/u_order/count\[14\]\[5\]$_DFFE_PP_/SE}, 32 min
    [INFO FLW-1062] attempt 2: incremental route, nets of 2 pins routed again, log 6_0_eco_route_2.log
      [INFO FLW-1061] net net9299 of u_array/g_input\[1\].g_output\[1\].u_cell/u_add/total_q\[15\]$_DFF_P_/SE routed again
      [INFO FLW-1061] net net9670 of u_loader/u_order/count\[14\]\[5\]$_DFFE_PP_/SE routed again
      [INFO DRT-0199]   Number of violations = 18377.
      [INFO DRT-0199]   Number of violations = 1467.
      [INFO DRT-0199]   Number of violations = 921.
      [INFO DRT-0199]   Number of violations = 42.
      [INFO DRT-0199]   Number of violations = 1.
      [INFO DRT-0199]   Number of violations = 1.
      [INFO DRT-0199]   Number of violations = 0.
      [INFO FLW-0957] 17 clock trunk wires unchanged by the route
      [INFO FLW-0959] rule 1: no trunk run below M6 after 1 rounds
    [INFO FLW-1062] attempt 2: clean, 34 min

Attempt 1 started from 18,375 violations. full-19's second attempt started from 607;
why this route starts from so many more was not found (doc/open-items.rst). The flow's
final report on the ECO block::

    TIMING slow setup worst 9.7 total 0.0
    TIMING slow hold worst 21.2 total 0.0
    TIMING fast hold worst 7.5 total 0.0

Sign-off
--------

``signoff run signoff/croaker_wge.toml -D variant=eco -j 11 --record``, from 04:10 to
04:28::

    PASS  placement, structure, size, design, equiv, bench, coverage, parasitics,
          electrical, slack (36 of 36), corners, grid, lvs, crossings, power, macros,
          clocks, constrained, exceptions, sdc, ir, gatesim, drc, routing, mutants, rtl,
          goals (9 of 9)
    figures: bench_pass_overhead_cycles=37 synth_cells=78501 die_area_um2=54400 core_area_um2=52364 cell_area_um2=10696 wire_length_um=4.8764e+05 power_mw=70.002 period_ns=1.25 setup_slack_ns=0.009747 hold_slack_ns=0.007485 timed_endpoints=41132 exceptions=15 excepted_endpoints=300 max_delays_ns=42.2
    SIGNOFF PASS croaker_wge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock is not applicable in a clone outside the project's folder. Setup is +9.7 ps at
func SS and hold +7.5 ps at FF in both modes. From report.json: leakage 2.005 mW of the
70.002 mW (SRAMs included, at sign-off's power corner), lines 98.92% and branches
98.33% covered, mutants 93.3% caught (control 95.0%), static IR drop 0.58% (4.09 mV),
register clock edge 52.6 ps at TT, sign-off's register clock skew 43.3 ps, 0 router and
0 DRC violations.

Sign-off with --release ran from the main checkout at f2875ba (this run's
runs/signoff.csv committed), with ``build`` linked to this run's build folder and an
--out folder of its own, at 4 threads beside our own checks, from about 04:31 to
05:15::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS croaker_wge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Our own checks
--------------

``make -k checks`` on the ECO block and its SPEF, from 04:28, then the rule report and the
hold table, all within the one ``make signoff``. The lines::

    PASS: scan shift, 8 chains, 9081 flops
    PASS: no control output unknown after reset
    PASS: clock tree of core_clk at the slow corner (and at the typical and fast corners)
    PASS: SLVT is 13.1% of 78622 cells, limit 28%
    PASS: 8913 of 8935 core_clk flops (99.8%) sit behind a clock gate, limit 90%
    idle ratio 6.4% (limit 15%)
    LEAKAGE TT standard cells 0.17985 mW without the spares, spares 0.00256 mW (1950 cells), SRAMs 1.8046 mW
    PASS: standard-cell leakage at TT is below 0.23585 mW
    LEAKAGE SS standard cells 1.36835 mW without the spares, spares 0.02334 mW (1950 cells), SRAMs 1.8046 mW
    PASS: standard-cell leakage at SS is below 1.69762 mW
    RULES trunk_layer 0, padding 0, reserved_track 0 (on the ECO block and on the block before it)
    SPARES 1950 cells in 75 clusters, area 269.00 um2, 2.58% of the other standard cells' 10427.0 um2
    PASS: spare cells
    every check fails on its damaged input, as it must
    PASS: rule report
    rule report refuses the damaged idle run, as it must
    PASS: 1,645 hold-repair cells, at most 2,000
    hold table refuses every damaged ECO log and pass list and a count over its bound, as it must

The leakage check passes, 24% under its bound at TT and 19% at SS; release 1.4's block
read 0.23727 and 1.69768 mW (full-19). The hold table counts 1,645 hold-repair cells, 1,394 from the tree step and 251 from the
ECO (func 1 235, shift 3, port 8, endpoint 5). doc/rules-report.rst is this run's.

Clock tree over every core_clk sink (tests/scripts/clock_tree.tcl on sign-off's SPEF):

======== ================================ ========================= ===============
corner   registers min, mean, max (ps)    SRAM clock pins min, max  skew, all sinks
======== ================================ ========================= ===============
slow     284.4, 302.8, 332.3              281.4, 312.0              50.9 ps
typical  216.6, 231.5, 258.7              217.3, 243.2              42.1 ps
fast     177.9, 192.8, 217.6              182.2, 206.6              39.7 ps
======== ================================ ========================= ===============

At SS the earliest sink is u_gradient_1's clock pin (281.4 ps) and the latest a
register, u_control/u_sync_fabric_reset/q (332.3 ps), 17.7 ps under the 350 ps limit.
The ECO changed no clock net's connections (eco.tcl stops on one, FLW-0993); the
figures differ from full-19's by up to 0.7 ps, on sign-off's extraction of the new
route.

Views
-----

``make -k views`` on the ECO block, the last step of the same ``make signoff``::

    lef_pins: 371 pins; signal pins by side and layer: S M5 108, W M4 261
    PASS: every reserved M7 track is free from edge to edge
    PASS: the abstract reads cleanly, has routing and cut layers alone, blocks all 5212849 shapes of the block, ...
    PASS: 767 rows (371 pins and the size) equal to the table
    PASS: every compared arc within 5 ps at fast, slow, typical
    PASS: routed with 0 violations, every net connected, nothing on the block's obstructions or below M7 inside it, every feed-through across on a reserved M7 track
    (each bad case: "... fails on the damaged ..., as it must")

The 108 compared arcs lie within 2.2 ps of the block's own timing. The LEF has 116,767
bytes, as in full-19, and its pins and size equal release 1.1's table
(flow/pins_1.1.txt). The layout picture doc/layout.png is this run's ECO block, drawn by
``flow/scripts/layout_picture.py``.

Not run
-------

No build at a thread count other than 11 was run, so the failing ``make signoff`` at 8
threads that the default gave before cd8b866 was not rebuilt here. No capture or ATPG
pattern beyond the shift simulation, no dynamic IR drop and no timing with a neighbouring
engine were run.
