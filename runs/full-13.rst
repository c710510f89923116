full-13: release 1.2's closing run, failed on three of its own targets
=======================================================================

This run was made as release 1.2's closing run: one ``make signoff THREADS=11
SIGNOFF_ARGS=--record`` invocation on a fresh clone of 035086b with an empty build
folder, started at 13:32. Sign-off passed on the ECO's block (27 checks passed), but the
invocation ended with a failure, because three of the release's own targets were missed:

- the latest core clock arrival at SS, 352.3 ps, is over the specification's insertion
  limit of 350 ps (our clock-tree script; sign-off's clocks check passed);
- rule 1 on the route before the ECO: the main route left one trunk run below M6,
  clknet_2_1_0_core_clk_side for 4.86 um on M4, which the ECO's guard then routed again;
- the pins: 322 of the 369 signal pins of the LEF abstract are not where release 1.1's
  abstract has them (``make pins``).

Release 1.2 is therefore not closed by this run, and release 1.1 (full-11) stays the
signed-off block. ``signoff run --release`` was not run on this block, and runs/signoff.csv
keeps release 1.1's figures: this run's --record wrote its figures in the clone only.

Before the run: ECO trial eco-3
-------------------------------

full-12 missed setup behind a hold buffer that the ECO's first hold pass had put on an
add loop's net (runs/full-12.rst). 7d2fe27 gave the ECO's hold repair a setup margin
(``ECO_HOLD_SETUP_MARGIN_PS``, 15 ps). The trial eco-3 ran ``make eco THREADS=4
ECO_DB=...`` at 7d2fe27 in a clone of its own, on full-12's routed block (base
``6_final.odb`` and its SPEF), then ``signoff run --only slack -D variant=eco -j 4`` on
the result. No other check was run on it, and its database is not kept.

The hold passes placed as many cells as in full-12 (146 func, 2 shift, 12 at the
ports, 0 in the second func pass), but the session's setup after them stayed at the
sizing's +3.3 ps, where full-12 had read +0.7 ps. The ECO routed 330 nets again; its
rule-1 guard found full-12's one trunk run (that block has the older trunk route) and
cleared it. Sign-off's slack check read::

    FAIL  slack        35 of 36 items passed, 495 s
            fail setup/func/SS: -2.6e-05 ns (at least 0), u_array/g_input[0].g_output[1].u_cell/u_add/sum[24]$_SDFF_PP1_/QN to u_array/g_input[0].g_output[1].u_cell/u_add/total_q[27]$_DFF_P_/D; 1 of 20389 endpoints miss, by 2.6e-05 ns in all
    figures: period_ns=1.25 setup_slack_ns=-2.6e-05 hold_slack_ns=0.008653

The worst path no longer ran through a hold cell of the ECO (where the ECO's hold passes
put their cells was not traced). The path that missed is the one that the
ECO's sizing had repaired last (2 cells resized, 1 cloned, 1 pin swap, ending at +3.3 ps
on that endpoint in the session). Those cells' nets were routed again, and sign-off read
3.3 ps less. The path also runs through ``u_add/hold10429`` (HB4xp67, 82 ps), a hold
cell that the tree step's hold repair had put on the loop's branch of ``sum[24]``. That
is the ``u_partial/in_data`` hold class again, placed before the ECO.

035086b therefore has the ECO's sizing passes aim for ``ECO_SETUP_MARGIN_PS`` (10 ps) in
the session in place of 0. The tree step's hold repair was left as it is: its setup
repair ends at about +0.3 ps, so a setup margin there was not tried. A first invocation
of the closing run at 7d2fe27 ran beside this trial; it was paused (SIGSTOP) in its
route stage for 26 minutes, so that the trial's detailed route had the memory, then
stopped for good once the trial's slack was read, and the run below is a new clone.

The run
-------

Stage ends, from the stamps: synthesis 13:36, floorplan 13:40, placement 13:54, tree step
14:07, route 15:03, final report 15:12, ECO 15:43, then sign-off and our own checks.

Placement put the spares as in CI's trial (runs/place-4.rst)::

    [INFO FLW-1003] 1976 spare cells in 76 clusters cover 75143 logic cells and 3760 SRAM pins within 26 um

The tree step::

    [INFO FLW-0990] balance round 1, mean register arrival: u_gate_loader 270.8, u_gate_front 268.2, u_gate_array 313.5, u_gate_partial 345.9, side 312.0 ps
    [INFO FLW-0990] balance round 4, mean register arrival: u_gate_loader 348.9, u_gate_front 346.2, u_gate_array 340.5, u_gate_partial 342.4, side 335.9 ps
    [INFO FLW-0991] 8 delay buffers put in front of early branches
    [INFO FLW-0964] leaf balance: 358 leaf drivers on a slower master, 86 delay buffers in front of leaf drivers, 1 steps taken back
    [INFO RSZ-0032] Inserted 940 hold buffers.
    TIMING slow setup worst 0.3 total 0.0
    TIMING fast hold worst 9.7 total 0.0
    CLOCK core_clk slow registers 8935 insertion min 311.7 mean 323.1 max 345.5 spread 33.8

The trunk route found the one run of full-12, put blockages on M2 to M5 beside it, and
routed the trunk with no run below M6::

    [INFO FLW-1010] 18 trunk nets routed alone, guides of 79784 nets set aside
    [INFO FLW-1011] trunk trial 1 under 0 blockages: 1 runs below M6 ({clknet_2_1_0_core_clk_side M4 4761})
    [INFO FLW-1011] trunk trial 2 under 4 blockages: 0 runs below M6 ()
    [INFO FLW-1014] 18 trunk nets routed under 4 blockages after 2 trials (FIXED), guides of the other nets read back

The main route did not end clean. Violations by pass: 23,813, 2,123, 1,242, 67, 32, then
29 to 32 up to the 20th pass, where it stopped with 29 (the ECO's route later ended
with 0). All 29 lie in one window, x = 15.9 to 18.3 um, y = 70.3 to 70.9 um, on M2 to M5,
27 shorts and 2 spacing faults, most of them against an obstruction: the blockage
of the trunk route. The script had taken the blockages out of the database after the
trunk's route, but that route was the router's first call in the session, and the router
reads obstructions only then, so the main route still saw them (the same behaviour
that made full-12's in-session blockage round change nothing). The trunk net beside the window,
clknet_2_1_0_core_clk_side, was routed again in the main route with 4.86 um on M4,
although its wire was FIXED. The rule report on the route before the ECO (``make checks``,
rules-route) therefore fails::

    rule 1: clknet_2_1_0_core_clk_side runs 4.86 um on M4
    RULES trunk_layer 1
    RULES padding 0
    RULES reserved_track 0
    [ERROR FLW-0942] manufacturability rules broken: trunk_layer 1 padding 0 reserved_track 0

The trunk route now runs in a session of its own before the detailed route's session
(runs/route-2.rst); that change came after this run.

The ECO
-------

::

    TIMING slow setup worst -7.3 total -12.8            (ECO before, on the route's SPEF)
        final | 0 | 4 | 0 | 1 | 1 | +0.0% | 14.097 | ...  (sizing to the 10 ps margin)
    [INFO FLW-0947] func 1: 113 hold-repair cells
    [INFO FLW-0947] shift: 3 hold-repair cells
    [INFO FLW-0947] port: 12 hold-repair cells
    [INFO FLW-0947] func 2: 0 hold-repair cells
    [INFO FLW-0992] 130 cells added, 3 resized, 1 changed threshold voltage alone
    [INFO FLW-0994] 270 nets to reroute
    [INFO FLW-0958] rule 1, round 1: 1 trunk runs below M6 (clknet_2_1_0_core_clk_side 4.860 um on M4); their nets and 12 nets with wire on M5 to M7 within 1.0 um routed again: net818 u_loader/_3961__leaf1 u_loader/_0253_ u_loader/_0254_ u_loader/_0255_ u_loader/_0268_ u_loader/_0475_ net9710 net9106 net9827 u_loader/net8946 net10133
    [INFO FLW-0957] 17 clock trunk wires unchanged by the route
    [INFO FLW-0959] rule 1: no trunk run below M6 after 1 rounds
    [INFO FLW-0999] ECO done in 23 min

The ECO's route went 260, 39, 34, 0 violations. The neighbours that its rule-1 round
routed again include the nets named in the main route's 29 violations. The session read +14.1 ps
of setup after the ECO's repairs, and sign-off read +14.2 ps after the ECO's route.

Sign-off with --record
----------------------

The tool's own lines (notes left out)::

    PASS  placement    4 of 4 items passed, 42 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  coverage     3 of 3 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 159 s
    PASS  grid         7 of 7 items passed, 201 s
    PASS  bench        16 of 16 items passed, 223 s
    PASS  crossings    7 of 7 items passed, 332 s
    PASS  lvs          7 of 7 items passed, 338 s
    PASS  parasitics   3 of 3 items passed, 412 s
    PASS  electrical   13 of 13 items passed, 412 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  corners      11 of 11 items passed, 414 s
    PASS  power        4 of 4 items passed, 511 s
    PASS  macros       15 of 15 items passed, 557 s
    PASS  ir           2 of 2 items passed, 676 s
    PASS  constrained  19 of 19 items passed, 676 s
    PASS  clocks       16 of 16 items passed, 676 s
    PASS  exceptions   3 of 3 items passed, 676 s
    PASS  sdc          21 of 21 items passed, 677 s
    PASS  gatesim      24 of 24 items passed, 756 s
    PASS  rtl          7 of 7 items passed, 762 s
    PASS  routing      6 of 6 items passed, 836 s
    PASS  drc          3 of 3 items passed, 941 s
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pass_overhead_cycles=37 synth_cells=78318 die_area_um2=54400 core_area_um2=52364 cell_area_um2=10613 wire_length_um=4.8596e+05 power_mw=70.213 period_ns=1.25 setup_slack_ns=0.014222 hold_slack_ns=0.00971 timed_endpoints=41122 exceptions=15 excepted_endpoints=300 max_delays_ns=42.2
    SIGNOFF PASS croaker_wge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The spares needed no [[allow]] or [[inserted]] entry.

Worst paths
-----------

The five worst paths from sign-off's timing reports (``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt``, sorted by slack; ``u_array/`` left out of the MAC cells' names)::

    func SS setup   +14.2 ps g_input[1].g_output[1].u_cell/u_add/total_q[19] -> .../u_add/sum[14]
                    +16.1 ps u_partial/g_lane[3].u_lane/near_q -> u_partial/g_lane[3].u_lane/u_add/total_q[26]
                    +16.6 ps g_input[1].g_output[1].u_cell/u_add/total_q[19] -> .../u_add/sum[8]
                    +16.7 ps g_input[1].g_output[3].u_cell/u_add/total_q[16] -> .../u_add/sum[12]
                    +17.1 ps g_input[1].g_output[1].u_cell/u_add/total_q[19] -> .../u_add/sum[0]
    func FF hold    +9.7 ps g_input[1].g_output[3].u_cell/u_add/sum[28] -> u_partial/in_data[252]
                    +10.0 ps g_input[1].g_output[0].u_cell/u_add/sum[9] -> u_partial/in_data[137]
                    +10.0 ps u_loader/mask_low[88] -> u_loader/kmap_hold[76]
                    +10.0 ps u_loader/u_order/order[95] -> u_loader/order_table[1][95]
                    +10.1 ps u_loader/order_table[0][60] -> u_loader/order_table[1][93]
    shift SS setup  +4334.3 ps core_rst_n -> u_gate_partial/u_icg (and four more from core_rst_n,
                    up to +4381.6 ps; shift runs at 10 ns)
    shift FF hold   the same five paths and figures as func

Own checks
----------

From the invocation's ``make -k checks`` on the ECO's block (and rules-route on the route
before it)::

    PASS: scan shift, 8 chains, 9080 flops        (228 unused spare flops, clock tied, left out)
    PASS: no control output unknown after reset
    insertion min 290.9 ps (u_control/u_sync_fabric_reset/first$_SDFF_PP0_/CLK), max 352.3 ps (u_loader/base_table[1][235]$_DFFE_PP_/CLK), mean 312.6 ps
    skew 61.5 ps
    FAIL: insertion 352.3 ps is above 350 ps
    PASS: clock tree of core_clk at the typical corner   (222.4 to 270.8 ps, skew 48.4 ps)
    PASS: clock tree of core_clk at the fast corner      (185.1 to 227.1 ps, skew 42.0 ps)
    PASS: SLVT is 21.7% of 77765 cells, limit 28%
    PASS: 8913 of 8935 core_clk flops (99.8%) sit behind a clock gate, limit 90%
    idle ratio 6.9% (limit 15%)   (0.949 mW against 13.770 mW)
    LEAKAGE TT standard cells 0.23388 mW without the spares, spares 0.00259 mW (1976 cells), SRAMs 1.8046 mW
    LEAKAGE SS standard cells 1.67655 mW without the spares, spares 0.02365 mW (1976 cells), SRAMs 1.8046 mW
    RULES trunk_layer 0 / padding 0 / reserved_track 0      (ECO's block)
    RULES trunk_layer 1 / padding 0 / reserved_track 0      (route before the ECO: fails)
    SPARES 1976 cells in 76 clusters
    SPARES area 272.59 um2, 2.64% of the other standard cells' 10340.6 um2 (10613.2 um2 in all)
    farthest standard cell from a spare of each kind: 24.1 to 26.6 um
    PASS: spare cells

The latest register, ``u_loader/base_table[1][235]``, is clocked by the loader's clock
gate ``u_loader/_6785_`` at (187.5, 58.1) um, far from the route's violations. Its
branch is late because of the branch balance: at CROAKER_BALANCE_PS = 3 the loader's
branch took a third delay buffer by 0.1 ps (323.3 + 25.5 ps against the latest branch's
345.9 + 3 ps) and ended at 348.9 ps, 3 ps after the partial unit's branch. In full-11 the
latest branch was 2.7 ps earlier, the loader kept two buffers (323.7 ps), and the latest
register arrived at 332.2 ps. full-12 had the same third buffer and 345.6 ps. The
balance now stops at the latest branch (CROAKER_BALANCE_PS = 0, runs/clock-3.rst); that
change came after this run.

Hold-repair cells by class
--------------------------

``make hold-table`` counted 1,068 hold-repair cells, 940 from the tree step and 128 from
the ECO (113 func, 3 shift, 12 at the ports), against 1,140 in full-11::

    PASS: 1,068 hold-repair cells, at most 2,000

The largest register groups are ``u_loader/fill_data_q`` (255) and ``u_partial/in_data``
(254); 368 sit on scan links, 361 of them across leaf drivers; none is on an SRAM input.
Its bad cases failed as they must.

The layout
----------

doc/layout-full-13.png is this run's ECO block, drawn by ``flow/scripts/layout_picture.py``
(units in colour, macros grey, spare clusters as yellow squares, the clock trunk's wires
in black on M6 and M7, pieces below M6 in red).

The views
---------

``make views`` built the LEF, the Liberty models per corner, the netlist, SPEF and SDC.
Its lines::

    PASS: every reserved M7 track is free from edge to edge
    PASS: the abstract reads cleanly, has routing and cut layers alone, blocks all 5187495 shapes of the block, and keeps the reserved tracks and the pins' ways in as clear as the rules ask
    PASS: every compared arc within 5 ps at fast, slow, typical
    FAIL: not in the abstract: PIN ahb_haddr[0] M5 105.8880 0.0000 105.9120 0.0840
    ...
    FAIL: not in the table: PIN ahb_hrdata[16] M5 86.2080 0.0000 86.2320 0.0840
    FAIL: 322 rows of the table missing, 322 rows added

The pin comparison reads the LEF's pin shapes and the die size against release 1.1's
table (written by tests/scripts/pin_table.py from full-11's LEF). The die size and 47
pins matched; 322 pins lie on their 1.1 edge and layer at other offsets. The flow placed
the pins with ORFS's pin placer (``place_pins``) on the sides that pins.tcl constrains,
and that placer follows the cells' first global placement, which release 1.2 changed
(the rows are cut 2 um beside each macro, in place of 1 um). The pins-bad case also failed,
since its damage targets a 1.1 pin position that this LEF does not have. Every
signal pin is now moved to its place in release 1.1's table after ORFS's pin placer and
before the global placement with pins (413f335, flow/scripts/pins_fixed.tcl, sourced by
flow/scripts/before_global_place.tcl). Placing them in the floorplan and leaving the
pin placer out (eeeaabd) failed in CI: the place stage forgets FOOTPRINT_TCL, so the
placer ran and crashed with every pin placed. On this run's pin-placed database the
script put all 369 pins where the table has them, and a table without one pin stops it
(FLW-1030; both tried by hand on this run's databases). That change came after this
run, and it has run only in CI's placement.

The chip trial placed and routed the 1.2 abstract in the small chip top (tests/chip)::

    detailed route violations by iteration: 6, 2, 2, 0
    markers within 1.0 um of the block after the last iteration: none
    762 nets, 0 open, 8 feed-throughs
    PASS: routed with 0 violations, every net connected, nothing on the block's obstructions or below M7 inside it, every feed-through across on a reserved M7 track

Its bad case failed as a whole (status 1, and all 8 feed-throughs reported off M7), but
one of its expected lines was missing: the damage closes the cover at fill_data[0]'s
release 1.1 position, where this LEF has no pin, so no net was reported on the block's
obstruction, and ``chip-trial-bad`` failed. That is the pins' miss again, not the
trial's.

The abstract check's bad case (``abstract-bad``) failed too: three of its four expected
lines came, but the line for an M7 wire left uncovered did not. Its damage drops the
500th M7 obstruction rectangle of the LEF, a band at x = 127.824 to 127.984 um on this
block, and this block's 3,715 um of M7 wire has nothing under that band, so the check
had nothing to find there. The damage depends on where the block's M7 wires lie; a
damage that picks a band over an M7 wire read from the block was not written.

The invocation ended at 17:02:13 with make's ``Error 1`` from ``signoff`` (exit status
2): sign-off passed, and the failing targets were clock-tree (insertion),
rules-route, abstract-bad, pins, pins-bad and chip-trial-bad. The whole invocation took 3 h 30 min.

Release 1.2's targets on this run
---------------------------------

==================================== ================== ==================================
target                               full-11 (1.1)      full-13
==================================== ================== ==================================
SIGNOFF PASS, exit 0                 pass, exit 0       SIGNOFF PASS; exit 1 (own checks)
setup at SS, every mode              +5.8 ps            +14.2 ps
hold at FF, func and shift (>= +2)   +9.6 ps            +9.7 ps
hold-repair cells (<= 2,000)         1,140              1,068 (940 tree step, 128 ECO)
skew (<= 80 ps), own script          49.1 / 38.2 / 38.9 61.5 / 48.4 / 42.0 ps (SS/TT/FF)
insertion (<= 350 ps), own script    332.2 ps at SS     352.3 ps at SS: missed
SLVT (<= 28%)                        21.6%              21.7%
gated flops (>= 90%)                 99.8%              99.8%
idle ratio (<= 15%)                  6.8%               6.9%
static IR drop (<= 3%)               0.70%              0.58% (4.06 mV)
skew, latency (sign-off's figures)   43.5, 283.8 ps     54.2, 291.8 ps
cell area without spares (<= 1.01x)  10,347.8 um2       10,340.6 um2 (spares 272.6 beside it)
power (<= 70.96 mW)                  70.258 mW          70.213 mW, spares included
spares 1 to 3%, reach <= 30 um, LVT  none              2.64%, 26.6 um, all LVT
rule 1 on the route before the ECO   1 run (3.7 um)     1 run (4.86 um): missed
rules on the delivered block         0, 0, 0            0, 0, 0
views within 5 ps                    passed             passed
pins as release 1.1's                passed             322 of 369 moved: missed
chip trial on the abstract           passed             passed (its bad case missed a line)
==================================== ================== ==================================
