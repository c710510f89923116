full-15: release 1.2's closing run
==================================

One ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` invocation on a fresh clone of
d59b7dc with an empty build folder, started at 19:58:59. Until 20:24 it ran beside the
views of full-14 (runs/full-14.rst), and nothing else ran beside it after that, except
the release run below from 21:49. Sign-off passed on the ECO's block with --record (27
checks passed), and then with --release in a run of its own (29 passed, the lock and the
record among them). The invocation ended with exit 0 at 22:45:17, after 2 h 46 min, with
every own check and its bad case, the views, the pin comparison with release 1.1 and the
chip trial passing. This is release 1.2.

d59b7dc adds one change to full-14's 879b3af, in the tree step: the leaf balance slows
no leaf driver past a 70 ps register clock edge at the slow corner (runs/clock-4.rst),
since full-14 had failed sign-off's clocks check by one leaf gate's 67.9 ps edge at the
typical corner. The tree step of this run gave the same lines as clock-4.

The run
-------

Stage ends, from the stamps: synthesis 20:01, floorplan 20:03, placement 20:12, tree step
20:22, route 21:01, final report 21:07, ECO 21:33, then sign-off, our own checks and the
views.

Placement::

    [INFO FLW-1032] 369 signal pins placed as release 1.1's abstract has them
    [INFO FLW-1003] 2080 spare cells in 80 clusters cover 75187 logic cells and 3760 SRAM pins within 26 um

The tree step::

    [INFO FLW-0990] balance round 3, mean register arrival: u_gate_loader 323.0, u_gate_front 331.1, u_gate_array 338.5, u_gate_partial 343.6, side 343.7 ps
    [INFO FLW-0991] 7 delay buffers put in front of early branches
    [INFO FLW-0964] leaf balance: 578 leaf drivers on a slower master, 173 delay buffers in front of leaf drivers, 16 steps taken back
    [INFO FLW-1033] leaf balance: 12 steps taken back for a register clock edge over 70 ps at the slow corner; slowest edge now 71.2 ps
    [INFO RSZ-0032] Inserted 275 hold buffers.
    TIMING slow setup worst -0.1 total -0.1
    TIMING fast hold worst 10.0 total 0.0
    CLOCK core_clk slow registers 8935 insertion min 295.2 mean 319.3 max 341.8 spread 46.5

Rule 1 at its cause: the trunk's own session, between the global and the detailed route,
routed the 18 trunk nets alone and found no run below M6 at its first trial, so it set
no blockage; the trunk was then FIXED, and the main route ended with 0 violations
(23,910, 2,317, 1,310, ... 5, 0 by pass)::

    [INFO FLW-1010] 18 trunk nets routed alone, guides of 80088 nets set aside
    [INFO FLW-1011] trunk trial 1 under 0 blockages: 0 runs below M6 ()
    [INFO FLW-1014] 18 trunk nets routed under 0 blockages after 1 trials (FIXED), guides of the other nets read back

The ECO
-------

::

    TIMING slow setup worst -1.2 total -3.1             (on the route's SPEF)
    TIMING fast hold worst -13.8 total -13.8
    [INFO FLW-0947] func 1: 114 hold-repair cells
    [INFO FLW-0947] shift: 2 hold-repair cells
    [INFO FLW-0947] port: 16 hold-repair cells
    TIMING slow setup worst 10.1 total 0.0
    TIMING fast hold worst 10.0 total 0.0
    [INFO FLW-0947] func 2: 0 hold-repair cells
    [INFO FLW-0946] threshold-voltage recovery left out (ECO_POWER_RECOVERY 0): cells by threshold voltage SL 16742 L 70687
    [INFO FLW-0992] 134 cells added, 2 resized, 3 changed threshold voltage alone
    [INFO FLW-0994] 273 nets to reroute
    [INFO FLW-0957] 18 clock trunk wires set FIXED for the route
    [INFO FLW-0945] ECO route: incremental
    [INFO FLW-0957] 18 clock trunk wires unchanged by the route
    [INFO FLW-0959] rule 1: no trunk run below M6 after 1 rounds
    [INFO FLW-0999] ECO done in 20 min

The ECO's trunk round found nothing to do: it prints an FLW-0958 line for each round that
routes a run again, and there is none. The raw wire handling (flow/scripts/wires.tcl) is
still needed and stays: the trunk's own session and the ECO set the trunk's wires FIXED
with it, and the ECO compares them with it after its route (the second FLW-0957 line).

Sign-off with --record
----------------------

The tool's own lines (notes left out)::

    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 65 s
    PASS  bench        16 of 16 items passed, 102 s
    PASS  coverage     3 of 3 items passed, 153 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  crossings    7 of 7 items passed, 178 s
    PASS  lvs          7 of 7 items passed, 200 s
    PASS  power        4 of 4 items passed, 444 s
    PASS  macros       15 of 15 items passed, 446 s
    PASS  parasitics   3 of 3 items passed, 453 s
    PASS  electrical   13 of 13 items passed, 453 s
    PASS  slack        36 of 36 items passed, 454 s
    PASS  corners      11 of 11 items passed, 456 s
    PASS  ir           2 of 2 items passed, 566 s
    PASS  gatesim      24 of 24 items passed, 634 s
    PASS  routing      6 of 6 items passed, 691 s
    PASS  rtl          7 of 7 items passed, 700 s
    PASS  constrained  19 of 19 items passed, 754 s
    PASS  clocks       16 of 16 items passed, 754 s
    PASS  exceptions   3 of 3 items passed, 754 s
    PASS  sdc          21 of 21 items passed, 754 s
    PASS  drc          3 of 3 items passed, 756 s
    PASS  mutants      2 of 2 items passed, 800 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_pass_overhead_cycles=37 synth_cells=78318 die_area_um2=54400 core_area_um2=52364 cell_area_um2=10664 wire_length_um=4.8425e+05 power_mw=70.323 period_ns=1.25 setup_slack_ns=0.010116 hold_slack_ns=0.009744 timed_endpoints=41152 exceptions=15 excepted_endpoints=300 max_delays_ns=42.2
    SIGNOFF PASS croaker_wge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Items of note from build/signoff/croaker_wge/report.json: the register clock edge at the
typical corner is at most 51.895 ps (``u_partial/in_data[397]``, limit 60, 0 of 9,080
pins over); the port registers' skew at SS is 14.8 ps (core_clk, limit 62.5 ps) and
5.2 ps (fabric_clk); the static drop is 0.588% on VSS and 0.564% on VDD, at
``sram_clock_buffer_7``. The spares needed no [[allow]] or [[inserted]] entry.

Sign-off with --release
-----------------------

``signoff run signoff/croaker_wge.toml -D variant=eco -j 6 --release --out
build/signoff/release``, from the main checkout at d59b7dc with this run's
runs/signoff.csv copied in and ``build`` linked to this run's build folder, 21:49:08 to
22:12:21, beside this run's own checks::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement 4/4, size 2/2, structure 7/7, design 14/14, grid 7/7, lvs 7/7,
          equiv 6/6, crossings 7/7, parasitics 3/3, electrical 13/13, slack 36/36,
          corners 11/11, macros 15/15, power 4/4, bench 16/16, coverage 3/3,
          constrained 19/19, clocks 16/16, sdc 21/21, exceptions 3/3, routing 6/6,
          ir 2/2, gatesim 24/24, rtl 7/7, drc 3/3, mutants 2/2, goals 9/9
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS croaker_wge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

(The tool prints one line per check; the passing ones are set in rows here.) Its figures
are the same as the --record run's.

Worst paths
-----------

The five worst paths from sign-off's timing reports (``timing/MODE/CORNER/setup.rpt``
and ``hold.rpt`` of the --record run, sorted by slack; ``u_array/`` left out of the MAC
cells' names)::

    func SS setup   +10.1 ps g_input[1].g_output[0].u_cell/u_add/total_q[14] -> .../u_add/sum[3]
                    +10.2 ps the same start -> .../u_add/sum[2]
                    +10.6 ps the same start -> .../u_add/sum[0]
                    +11.2 ps the same start -> .../u_add/sum[6]
                    +11.3 ps the same start -> .../u_add/sum[1]
    func FF hold    +9.7 ps u_partial/g_lane[5].u_lane/sum_now[23] -> g_input[3].g_output[0].u_cell/x_hold_q
                    +9.8 ps u_loader/u_order/order[10] -> u_loader/order_table[1][10]
                    +9.9 ps u_loader/ready_presented -> u_scanner/row_offset[3]
                    +9.9 ps u_scanner/issue_offset[4] -> u_gather/index_first
                    +10.0 ps u_buffers/feature_rhalf_q -> u_loader/u_order/order[99]
    shift SS setup  +4313.4 ps core_rst_n -> u_gate_partial/u_icg (and four more from core_rst_n
                    to u_partial/touched[1][*], up to +4316.6 ps; shift runs at 10 ns)
    shift FF hold   the same five paths and figures as func

The setup paths are the FP32 add loop of one MAC cell, as in every release; the ECO's
sizing aimed for 10 ps in its session (ECO_SETUP_MARGIN_PS) and sign-off read 10.1 ps.

Own checks
----------

From the invocation's ``make -k checks`` on the ECO's block (and rules-route on the route
before it)::

    PASS: scan shift, 8 chains, 9080 flops
    PASS: no control output unknown after reset
    insertion min 289.2 ps (u_loader/u_order/count[2][8]$_DFFE_PP_/CLK), max 335.0 ps (u_loader/base_table[1][244]$_DFFE_PP_/CLK), mean 309.9 ps
    skew 45.8 ps
    PASS: clock tree of core_clk at the slow corner
    insertion min 218.7 ps, max 258.9 ps, mean 237.2 ps, skew 40.2 ps        (typical corner: PASS)
    insertion min 179.5 ps, max 220.8 ps, mean 197.6 ps, skew 41.3 ps        (fast corner: PASS)
    PASS: SLVT is 21.4% of 78057 cells, limit 28%
    PASS: 8913 of 8935 core_clk flops (99.8%) sit behind a clock gate, limit 90%
    idle ratio 6.8% (limit 15%)
    LEAKAGE TT standard cells 0.22907 mW without the spares, spares 0.00273 mW (2080 cells), SRAMs 1.8046 mW
    LEAKAGE SS standard cells 1.64788 mW without the spares, spares 0.02489 mW (2080 cells), SRAMs 1.8046 mW
    RULES trunk_layer 0 / padding 0 / reserved_track 0      (ECO's block, rule-report)
    RULES trunk_layer 0 / padding 0 / reserved_track 0      (route before the ECO, rules-route)
    PASS: rule report
    PASS: 1,208 hold-repair cells, at most 2,000
    PASS: spare cells

Every bad case failed as it must, each with every line it expects.

The spare report (``make spares`` on the ECO's block)::

    SPARES 2080 cells in 80 clusters
    kind                        cells   area um2
    AOI21x1_ASAP7_75t_L           160      18.66
    AOI22x1_ASAP7_75t_L            80      11.66
    BUFx6f_ASAP7_75t_L            160      23.33
    ICGx2_ASAP7_75t_L              80      22.16
    INVx2_ASAP7_75t_L             160       9.33
    NAND2x1_ASAP7_75t_L           240      21.00
    NOR2x1_ASAP7_75t_L            240      21.00
    OAI21x1_ASAP7_75t_L           160      18.66
    OAI22x1_ASAP7_75t_L            80      11.66
    SDFHx1_ASAP7_75t_L            240      87.48
    TIELOx1_ASAP7_75t_L           320      14.00
    XOR2x1_ASAP7_75t_L            160      27.99
    SPARES area 286.93 um2, 2.77% of the other standard cells' 10377.4 um2 (10664.3 um2 in all)
    kind                        farthest um  cell
    AOI21x1_ASAP7_75t_L                24.5  u_array/g_input\[2\].g_output\[3\].u_cell/_431_
    AOI22x1_ASAP7_75t_L                25.5  u_array/g_input\[1\].g_output\[0\].u_cell/_372_
    BUFx6f_ASAP7_75t_L                 23.6  u_array/g_input\[2\].g_output\[0\].u_cell/u_multiply/_304_
    ICGx2_ASAP7_75t_L                  25.0  u_array/g_input\[3\].g_output\[2\].u_cell/u_add/_1643_
    INVx2_ASAP7_75t_L                  23.7  u_scanner/_1513_
    NAND2x1_ASAP7_75t_L                23.9  u_array/g_input\[1\].g_output\[0\].u_cell/u_multiply/_347_
    NOR2x1_ASAP7_75t_L                 24.5  u_array/g_input\[3\].g_output\[2\].u_cell/u_add/_1663_
    OAI21x1_ASAP7_75t_L                25.1  u_array/g_input\[1\].g_output\[0\].u_cell/product_q\[30\]$_DFFE_PP_
    OAI22x1_ASAP7_75t_L                25.1  u_array/g_input\[3\].g_output\[2\].u_cell/_365_
    SDFHx1_ASAP7_75t_L                 23.8  u_array/g_input\[1\].g_output\[0\].u_cell/_452_
    XOR2x1_ASAP7_75t_L                 24.5  u_array/g_input\[3\].g_output\[2\].u_cell/u_add/hold10229
    PASS: spare cells

The per-cluster counts are in the report's log and are not copied here. The scan check
left the 240 spare flops out (``9080 of 9080 flops on the chains, 240 unused spare flops
(clock tied) left out``), and the SLVT count left the 2,080 spares out (all LVT).

The rule report before and after the ECO
----------------------------------------

Before the ECO, on the route's block (``base/6_final.odb``, rules-route), and after it, on
the ECO's block (doc/rules-report.rst, rule-report), the three rules read 0::

    RULES trunk_layer 0      RULES trunk_layer 0
    RULES padding 0          RULES padding 0
    RULES reserved_track 0   RULES reserved_track 0

In full-11 the route before the ECO read ``trunk_layer 1`` (3.7 um on M5) and in full-13
``trunk_layer 1`` (4.86 um on M4); both were mended by the ECO's trunk round, which here
found nothing.

Hold-repair cells by class
--------------------------

``make hold-table`` counted 1,208 hold-repair cells, 1,076 from the tree step and 132
from the ECO (114 func, 2 shift, 16 at the ports), against 1,140 in full-11. By the
nearest register, SRAM or port past logic gates: 363 on scan inputs, 18 on SRAM inputs,
826 on register data, 1 on a clock gate enable. The largest register groups are
``u_partial/in_data`` (368) and ``u_loader/fill_data_q`` (256). 926 scan links cross leaf
drivers in the tree step's block.

The views, the pins and the chip trial
--------------------------------------

``make views`` built the LEF, the Liberty models per corner (each in a session of its
own), the netlist, SPEF and SDC::

    lef_tracks: MACRO croaker_wge, 1112 reserved M7 tracks (pitch 0.064, offset 0.032, every 4), 1112 OBS and 0 PIN rectangles on M7
    PASS: every reserved M7 track is free from edge to edge
    PASS: the abstract reads cleanly, has routing and cut layers alone, blocks all 5194680 shapes of the block, and keeps the reserved tracks and the pins' ways in as clear as the rules ask
    PASS: 767 rows (371 pins and the size) equal to the table
    PASS: every compared arc within 5 ps at fast, slow, typical        (108 arcs, at most 2.6 ps apart)
    PASS: routed with 0 violations, every net connected, nothing on the block's obstructions or below M7 inside it, every feed-through across on a reserved M7 track

The pin comparison (``make pins``, tests/scripts/pin_table.py) reads every PIN shape of
the LEF (name, direction, layer and rectangle) and its SIZE, and compares them row for
row with flow/pins_1.1.txt, the table written from full-11's LEF: all 767 rows are
equal. The LEF is also byte for byte the same as the one in full-11's build folder
(``cmp``, 116,767 bytes), so the 1.2 abstract that the chip team gets is the 1.1
abstract. The chip trial placed and routed this LEF in the small chip top (tests/chip):
0 violations after 192, 7 and 2 by iteration, 8 feed-throughs on reserved M7 tracks 79,
215, 353, 489, 624 and three more. The bad cases of the LEF check, the abstract check,
the pin comparison, the model comparison and the chip trial failed as they must, each
with every expected line.

The layout
----------

doc/layout.png is this run's ECO block, drawn by ``flow/scripts/layout_picture.py``
(``dump`` on ``eco/6_final.odb``, then ``draw``): units in colour, macros grey, the 80
spare clusters as yellow squares, the clock trunk's wires in black on M6 and M7, and
its pieces below M6 in red, which are only the stubs at its pins.

Release 1.2 against full-11 (release 1.1)
-----------------------------------------

==================================== ======================== ========================
figure                               full-11 (1.1, 84e6457)   full-15 (1.2, d59b7dc)
==================================== ======================== ========================
sign-off, --record / --release       PASS 27 / PASS 29        PASS 27 / PASS 29
setup at SS, every mode              +5.8 ps                  +10.1 ps
hold at FF, func and shift           +9.6 ps                  +9.7 ps
cell area (sign-off)                 10,347.8 um2             10,664.3 um2
of it spares                         none                     286.9 um2 (2.77%)
cell area without the spares         10,347.8 um2             10,377.4 um2 (+0.29%)
power (sign-off, TT workload)        70.258 mW                70.323 mW (+0.09%)
leakage TT / SS, without the spares  0.23134 / 1.66160 mW     0.22907 / 1.64788 mW
leakage of the spares, TT / SS       none                     0.00273 / 0.02489 mW
hold-repair cells (tree + ECO)       1,140 (967 + 173)        1,208 (1,076 + 132)
insertion at SS, min to max          283.1 to 332.2 ps        289.2 to 335.0 ps
skew SS / TT / FF (own script)       49.1 / 38.2 / 38.9 ps    45.8 / 40.2 / 41.3 ps
register clock edge at TT            under 60 ps              51.9 ps
SLVT share                           21.6%                    21.4% (spares left out)
gated flops                          99.8%                    99.8%
idle ratio                           6.8%                     6.8%
static IR drop                       0.70%                    0.59%
trunk runs below M6 before the ECO   1 (3.7 um on M5)         0
rules on the ECO's block             0 / 0 / 0                0 / 0 / 0
main route violations at its end     not in its record        0
LEF abstract                         116,767 bytes            the same file
views: arcs within                   3.7 ps                   2.6 ps
==================================== ======================== ========================

full-11's figures are from runs/full-11.rst and the README of release 1.1, except the
register clock edge, which sign-off's clocks check passed there without this record
reading its figure.
