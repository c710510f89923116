# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

**Release 1.2** is in progress and not yet signed off. It adds 76 clusters of spare cells
in the base layers for metal-only changes (1,976 cells with their ties, 2.64% of the
other standard cells' area, every standard cell within 26.6 um of a spare of each kind)
and routes the clock trunk alone before the signal nets, so that rule 1 holds on the
route itself and not by the ECO's repair. Pins, outline, RTL, testbench and constraints
stay as release 1.1 has them. Its closing run full-13 (runs/full-13.rst), one `make
signoff THREADS=11 SIGNOFF_ARGS=--record` on a fresh clone of 035086b with an empty
build folder, ended SIGNOFF PASS (27 checks passed, the spares with no entry): setup
+14.2 ps, hold +9.7 ps, cell area 10,340.6 um2 without the spares (272.6 um2 of spares
beside it, 10,613 in sign-off's figure), 70.213 mW. The invocation still failed,
because three of the release's own targets were missed: the latest core register's
clock arrived at 352.3 ps at SS (our script), over the 350 ps insertion limit; the main
route left one trunk run below M6 (4.86 um on M4), which the ECO's guard then mended;
and 322 of the 369 signal pins of its LEF are not where release 1.1's abstract has them.
The causes were found, and their changes came after the run. The first two were tried
on full-13's own databases (runs/clock-3.rst, runs/route-2.rst), and the pins' change
ran only in CI's placement; none has run in a whole build. The picture of full-13's
block, spare clusters in yellow, is doc/layout-full-13.png. Release 1.1 below is the
block to use until a closing run of release 1.2 passes.

**Release 1.1** is the block built by run full-11 from an empty build folder at commit
84e6457, and it is signed off. One `make signoff THREADS=11 SIGNOFF_ARGS=--record`
invocation on a fresh clone of 84e6457 built it, ran its timing ECO, ended SIGNOFF PASS
(27 checks passed) and exit 0 after 3 h 13 min, with every own check and the views
passing; `signoff run --release` then passed on the same block in a run of its own (29
checks passed, the lock among them), from the main checkout at ce47a42, which adds to
84e6457 only that run's runs/signoff.csv and release 1.0's picture under a new name.
Against release 1.0 it keeps the RTL, the testbench and every target, and takes back what
the hold repair and the cell mix spent: 1,140 hold-repair cells against 4,147, cell area
10,347.8 um2 against 10,531.5, power 70.258 mW against 70.313, and standard-cell leakage
0.23134 mW against 0.23585 at TT. Its LEF abstract is 116 kB against 121 MB. Records:
runs/full-11.rst (the closing run), runs/full-10.rst and runs/hold-1.rst (the work that
chose the changes), runs/index.rst.

**Release 1.0** is the block built by run full-9 from an empty build folder at commit
aa9d5d6, and it is signed off. `signoff run` ended SIGNOFF PASS on it with `--record`
(27 checks passed) and again with `--release` (29 passed, the lock among them; run from
the main checkout at b8d40b2, which adds only the record and a test script to aa9d5d6).
Every own check passes, and the rule report reads 0 on all three manufacturability
rules. `make signoff THREADS=11 SIGNOFF_ARGS=--record` at aa9d5d6 ended with exit 0.
The run was first started with `--record --release` together, which the sign-off
command refuses ("write it in a run of your own") once the build is done; `make signoff`
with `--record` then ran in the same folder at the same commit and rebuilt nothing, since
every stage key was unchanged (runs/full-9.rst). Records: runs/full-9.rst and
runs/index.rst.

![Routed block of release 1.1 (run full-11, after its ECO): partial unit (purple) along the north row of partial SRAMs, MAC array (red) in the centre and west, loader (blue) and front end (green, yellow) by the south SRAMs, control (orange), kernel-map SRAMs at the east edge, clock trunk on M6 and M7 in black](doc/layout.png)

Cells, macros and the clock trunk's wires of the routed block of release 1.1 (run
full-11, after its ECO), drawn by `flow/scripts/layout_picture.py`; a trunk wire below M6
would be a long red line; the short red marks are its pieces below M6 at its pins, the
stubs that rule 1 allows. Release 1.0's picture, drawn the same way from full-9's block,
is doc/layout-1.0.png.

## Targets and measured results

The RTL was frozen at commit 85c1781. One change followed, for a reason from a failing
test: the bench run close_tokens lost a tile event, and commit 7a407bc makes the scanner
space its tokens by a credit (runs/bench-2.rst). The SRAM views are typical only, so every
figure that rests on them is an estimate.

Release 1.1's figures are from its closing run full-11, built from an empty build folder
at 84e6457, with sign-off's figures from its run with `--record`; release 1.0's are from
full-9, built the same way at aa9d5d6.

| target | limit | release 1.1 (full-11, 84e6457) | release 1.0 (full-9, aa9d5d6) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS with --record (27 checks passed) and with --release (29 passed, the lock among them), none open | PASS with --record (27 passed) and with --release (29 passed), none open |
| core clock setup, every mode and corner | >= 0 | met, +5.8 ps at func SS (an FP32 add loop) | met, +6.1 ps at func SS |
| hold, every mode and corner | >= 0 | met, +9.6 ps at FF in both modes (MAC sums into the partial unit's input register) | met, +0.3 ps at FF in both modes |
| slew and capacitance | Liberty and SDC limits | met, none over 320 ps at SS | met |
| core clock skew | <= 80 ps | 49.1 ps SS, 38.2 ps TT, 38.9 ps FF (own script) | 42.3, 40.1, 41.4 ps |
| core clock insertion delay | <= 350 ps | 283.1 to 332.2 ps at SS, 176.7 to 215.6 ps at FF (own script) | 283.5 to 325.8 ps at SS, 175.2 to 216.6 ps at FF |
| tile pass overhead (`pass_overhead_cycles`) | <= 64 cycles | 37 | 37 |
| synthesised cells | 100,000 (sign-off); own check 75,000 logic cells | 78,318 (72,403 logic) | the same |
| outline, 1.5:1 at 53% starting utilization | die 54,400.3 um2, fixed at RTL freeze | core 280.26 x 186.84 um, die 284.58 x 191.16 um | the same |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 | the same |
| line and branch coverage | 90% | 98.91% lines, 98.32% branches | the same |
| SLVT share | <= 28% of cells | 21.6% of 77,822 | 20.9% of 80,796 |
| core flops behind clock gates | >= 90% | 99.8% | 99.8% |
| scan shift through the 8 chains | every bit | every chain passes, 9,080 flops | the same |
| global route overflow, routing DRC | 0 | 0 overflow; 0 violations after the ECO's route | the same |
| LVS, equivalence with synthesis and RTL, DRC, gate-level simulation | clean | pass (gate-level 24 of 24; DRC on 116 of 580 windows) | the same |
| static IR drop, power | <= 3% | 0.70% (4.91 mV), 70.26 mW | 0.54% (3.80 mV), 70.31 mW |
| hand-off views | built, models within 5 ps of the block | built by the closing run's `make views`; 108 arcs within 3.7 ps; LEF of 116,767 bytes with 371 pins, supplies on M9 and all 1,112 reserved M7 tracks free | built; 108 arcs within 3.9 ps |
| manufacturability rules on wires | 0 | met: trunk 0, padding 0, reserved tracks 0 (doc/rules-report.rst) | met: 0, 0, 0 |
| idle standard-cell power against full load | <= 15% | 6.8% (0.948 mW against 13.840 mW) | 8.2% (1.139 against 13.860 mW) |

Sign-off's function checks on the bench of 3b867b8 (runs/bench-4.rst) and the closing runs'
own checks are in the records.

## Release 1.1 against release 1.0

Release 1.1's own targets, measured on its closing run full-11 against release 1.0's
full-9 (sign-off's figures, except where a row names our own script):

| figure | release 1.0 (full-9) | release 1.1 (full-11) | target |
|---|---|---|---|
| hold-repair cells, tree step and ECO (`make hold-table`) | 4,147 (3,727 + 420) | 1,140 (967 + 173) | at most 2,000 |
| worst hold at FF, func and shift | +0.3 ps | +9.6 ps | at least +2 ps |
| worst setup at SS, every mode | +6.1 ps | +5.8 ps | at least 0 |
| cell area | 10,531.5 um2 | 10,347.8 um2 | below release 1.0 |
| power | 70.313 mW | 70.258 mW | below release 1.0 |
| standard-cell leakage, TT / SS (`make leakage`) | 0.23585 / 1.69762 mW | 0.23134 / 1.66160 mW | below release 1.0 |
| SLVT share (own script) | 20.9% | 21.6% | at most 28% |
| ECO route | every signal net, 39 min ECO | 341 changed nets and 81 for rule 1, 27 min ECO | only the changed nets |
| LEF abstract | 121,336,227 bytes | 116,767 bytes | a few obstructions per layer |

The hold cells fell because the SRAM clock buffers now hang higher on the register tree,
as far as their inputs need for hold, and the repair may use the kit's HB4xp67 hold
cells; no hold cell is left on an SRAM input. No trial made either change alone, so
their shares are not known. The leakage and area fell with the hold cells. The
ECO's threshold-voltage recovery, which took leakage at TT to 0.21310 mW in full-10, is
left out by default, because sign-off then read setup 11.9 ps short (runs/full-10.rst).

## Open items and known weaknesses

Nothing that the requirements or release 1.1's targets set is open for release 1.1, and
signoff/pending is empty. Release 1.2's targets are not yet met by a closing run.

What is thin, not run, or known weak:

- Release 1.2 is not closed. Its closing run full-13 (runs/full-13.rst, 035086b)
  passed sign-off and missed three of its own targets:
  - Insertion at SS: the latest register arrived at 352.3 ps against the 350 ps limit
    (skew 61.5 ps). The branch balance delayed the loader's branch by a third buffer,
    allowed by 0.1 ps at CROAKER_BALANCE_PS = 3, to 3 ps after the latest branch
    (full-11 kept two and reached 332.2 ps). The balance now stops at the latest branch
    (CROAKER_BALANCE_PS = 0). On full-13's placement the tree step then gave 340.8 ps in
    place of 345.5 ps, and 355 hold cells in place of 940 (runs/clock-3.rst). With
    full-13's growth from the tree step to sign-off (6.8 ps) that leaves 2.4 ps of
    margin, a thin one, and it has not been measured after a route.
  - Rule 1 on the route before the ECO: the trunk was routed under its blockages in the
    detailed route's own session. The router kept the blockages for the main route after
    they had left the database, met 29 shorts against them, and routed the trunk net
    beside them again with 4.86 um on M4, although its wire was FIXED. The ECO's guard
    mended it, and the delivered block reads 0 on all three rules. The trunk route now
    runs in a session of its own between the global and the detailed route
    (flow/flow.mk). runs/route-2.rst ran that session and the main route after it on
    full-13's global route: the main route ended with 0 violations, and the trunk's
    wire came through it unchanged, with no run below M6.
  - Pins: ORFS's pin placer put the pins on release 1.1's sides but at other offsets,
    since it follows the cells' first placement, which release 1.2 changed; 322 of 369
    signal pins moved (`make pins` failed). Every signal pin is now moved to its place
    in release 1.1's table (flow/pins_1.1.txt, flow/scripts/pins_fixed.tcl) after the
    pin placer and before the global placement with pins. The pin placer cannot be left
    out: the place stage forgets the floorplan's FOOTPRINT_TCL, and the placer crashes
    when every pin is placed already (CI at eeeaabd failed on it). In CI's placement
    at 413f335 the moved pins passed the pins' own check, and the spare cover grew to
    80 clusters and 2.87% of the other cells' area, close to the 3% limit.
  None of these changes has run in a whole build, and the pins' change moves the
  placement that the first two were tried on. The ECO's setup margins (15 ps for its hold
  buffers, 10 ps for its sizing; runs/full-13.rst, trial eco-3) did run in full-13,
  which met setup by +14.2 ps.
- Bad cases that hang on the layout: in full-13 the abstract check's bad case missed
  its uncovered-M7 line, because the M7 band that its damage drops lies over no M7 wire
  of that block, and the chip trial's and the pin comparison's bad cases missed lines
  that name release 1.1's pin positions. Each still failed as a whole, but a damage
  chosen from the block itself (an M7 band over a wire, a pin that the LEF has) was not
  written.
- Spares: no metal-only change has been made with them. The spare report fails on any
  used spare, so a metal-only change needs its own list of used spares; the scan checks
  already count a used spare flop again. The rule report's padding count reads pairs of
  standard cells only, so a spare beside a tap or tie cell is not counted. Inserting the
  spares after the placer's own passes cost about 2% of wire length.

- Margins: release 1.1 meets setup by +5.8 ps and hold by +9.6 ps (release 1.0: +6.1 and
  +0.3 ps), on typical-only SRAM views. full-13 met them by +14.2 and +9.7 ps. The chip's own hold check on the models should
  keep the 4 to 6 ps that flat timing is known to lose against a block timed alone.
  Power is 0.055 mW under release 1.0's, a thin margin. The static drop rose from 0.54%
  to 0.70% because the side branch's first clock buffer now also drives the kernel-map
  SRAMs' clock buffers, and it stands at a rail end 2.6 um from the nearest M5 strap
  (runs/ir-1.rst); no remedy was tried, since the limit is 3%.
- Leakage recovery: the ECO's threshold-voltage recovery (`ECO_POWER_RECOVERY=1`) took
  leakage at TT 9.6% under release 1.0's in full-10, but it asked for 10 ps of setup in
  its session and left 3.0 ps there, sign-off read setup 11.9 ps short, and its
  downsizing cost 435 buffers of design repair. It is off by default, so release 1.1's
  leakage is 1.9% under release 1.0's at TT, from the hold cells saved alone. A
  recovery that times every path through a cell before it changes the cell again was not
  written. Leakage is our own script's figure; sign-off does not report it.
- Hold cells left at their causes: the tree step still spends 677 cells on register data
  and 289 on scan links (runs/full-10.rst; full-11 counts the same). The fill port's
  register (`u_loader/fill_data_q`) hangs on the side branch after the mean arrival, the
  partial unit's input register (`u_partial/in_data`) is on the latest branch, and 915
  scan links cross leaf drivers; none of these causes was changed in this release. The in_data class also costs setup:
  in trial eco-3 a hold cell of the tree step sat on the add loop's branch of a sum
  register and lay on the worst setup path (runs/full-13.rst). The
  kernel-map SRAMs' inputs stay 2 to 8 ps short of hold before repair at the highest
  tree level allowed to them (runs/hold-1.rst).
- Rule 1 is met by a repair in the ECO, not by the first route: the route before the
  ECO still steps one trunk net down to M5 for 3.7 um where its M7 column crosses a strap
  row beside the array clock's double-spaced root nets (runs/full-11.rst). The ECO's
  round routes those two clock nets again near the run as well, so there the clock wires
  signed off are not the ones that the tree step measured; sign-off's clocks check and our
  clock-tree script passed on the result. Runs that outlast the ECO's three rounds would
  only raise a warning (FLW-0959) in the ECO, and the rule report would then fail.
- The incremental ECO route met no pin without access point on full-9's, full-10's and
  full-11's blocks. Why full-2 and full-3 did was not found; the full route stays as the
  fallback.
- The LEF abstract was placed and routed in a small chip top by OpenROAD (`make
  chip-trial`, runs/chip-1.rst): every one of the 369 signal pins was reached with 0
  router violations and no marker near the block, end-of-line keep-out in force, and
  eight feed-throughs crossed on reserved M7 tracks. OpenROAD's global router merges a
  hard block's obstructions on each layer into their bounding box, so it sees no free M7
  over the block; the trial lays the feed-throughs' guides itself, and a chip that routes
  with OpenROAD must do the same. The detailed router reached a pin through a cover
  closed on purpose without a marker, which only the trial's own check caught. No other
  chip tool, and no supplies or timing at the chip level, were tried.
- Weaknesses: mutants 22 and 108 (first-row gate enables held at 1) change no port, so the
  sign-off bench cannot catch them, while tests/unit/top/gates_tb.sv does. Mutant 6
  (rtl/tile_loader.sv, bit 1 of `kmap_hold_words - 1` inverted) survives. The counter
  then runs 2, 3, 0 in place of 2, 1, 0, and only `!= 0` and `== 2` are ever read.
  `make formal` (tests/formal/kmap_hold, in CI) proves by k-induction that the mutated
  counter reads the same as the loader's own one in rtl/tile_loader.sv, driven by the
  loader's gated clock, reset and kernel-map beats, and that a hand copy of the pair
  does so for any gating of the clock. With bit 0 inverted the copy's proof fails with a
  trace, and the loader's fails its induction step (a base case of 120 cycles from reset
  reaches no kernel-map word). That those two reads are the only uses of the counter was
  read from the RTL, not proved: a proof of the whole loader against its mutated copy
  (a miter from one shared all-zero state, by PDR) was tried in scratch and did not end
  within 25 minutes. The bench run queue_full stops fabric_clk to fill the
  event queue, which never fills at 400 MHz, and its ceilings on the held tiles are loose
  (runs/bench-4.rst).
- tests/cases/eco/wire_type.tcl, the test of the wire type procedures that the trunk
  route and the ECO share, needs a routed database, so CI does not run it; it ran by hand
  on full-11's routed block (good case passed on 16 trunk nets, bad case failed as it
  must). The hold table's, the
  leakage check's and the abstract check's bad cases need a built block too and run in
  `make signoff`, not in CI.
- Not run: DRC beyond sign-off's 116 of 580 windows, capture or ATPG patterns beyond the
  shift simulation, dynamic IR drop, and timing with a neighbouring engine or the chip's
  clock tree.

## Hand-off views

`make views` writes them from the block that sign-off judges (the ECO's, in
`build/flow/results/asap7/croaker_wge/eco`) into `build/views`, and `make signoff` ends
with it. Nothing of it is committed.

| file | content |
|---|---|
| `croaker_wge.gds` | the block's layout |
| `croaker_wge.lef` | abstract: size, pins with layers, M9 supply pins, one cover obstruction per layer on M1 to M6 with the pins cut out, M7 obstructed only between the reserved tracks, the M8 straps, no implant layers (checked by `tests/scripts/check_lef_tracks.py` and `tests/scripts/check_abstract.py`) |
| `croaker_wge.v`, `croaker_wge.pg.v` | the scan-inserted netlist that LVS and gate-level simulation read, without and with supplies |
| `croaker_wge_slow.lib`, `_typical.lib`, `_fast.lib` | timing models, each written with one corner loaded, from the func constraints without driving cells or loads |
| `croaker_wge.spef` | parasitics of the final block (the kit has one RC corner) |
| `croaker_wge_func.sdc`, `croaker_wge_shift.sdc` | the constraints by mode, as sign-off reads them |

`tests/scripts/compare_views.py` compares a handful of each model's arcs with the block's
own timing at every corner and fails beyond 5 ps. The chip trial (`tests/chip`) places
the LEF as a fixed macro in a small top, routes to every signal pin and across the block
on reserved M7 tracks, and fails on any router violation, open net, shape on the block's
obstructions or feed-through off the reserved tracks. It was added after release 1.1's
closing run and ran on that run's LEF (runs/chip-1.rst). `doc/integration.rst` tells the chip
team how to place, route, time and power the block, and `doc/rules-report.rst`
(generated by `make rule-report`) gives the manufacturability rules' counts and the idle
figures.

## Using the repository

The tools are those installed on the build machine: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy and pytest, and the sign-off command `signoff`. The sign-off
command is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, unit benches, the mutant proof and the top-level bench with mutants, side by side with synthesis and placement, the size, floorplan and spare checks and early sign-off; each step's time is printed |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make signoff` | full build to GDS, the timing ECO, then the whole sign-off run, our own checks (`make checks`, the rule report on the route before the ECO and the spare report among them), the rule report and the views on the ECO's block |
| `make rule-report` | `doc/rules-report.rst` from the judged block and the idle run |
| `make hold-table` | hold-repair cells by endpoint class and repair pass, at most 2,000 |
| `make eco` | timing ECO on the routed block alone, as the flow variant `eco` (sign-off takes `-D variant=eco`) |
| `make views` | hand-off views: GDS, LEF with the reserved M7 tracks free, Liberty per corner, netlist, SPEF, SDC, the pin comparison with release 1.1 and the chip trial on the LEF |
| `make spares` | the spare report on a database (`CHECK_DB`): count by kind and cluster, area and share, reach, ties, open outputs and supplies (`make spares-bad`: the same on a damaged copy, which must fail) |
| `make pins` | the LEF's pin shapes and size against release 1.1's (flow/pins_1.1.txt, the table that the floorplan also places the pins from) |
| `make chip-trial` | the LEF abstract placed and routed in a small chip top of port buffers and feed-throughs, and checked (`make chip-trial-bad`: the same on a damaged copy, which must fail) |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.
Each flow stage is redone when the content of its inputs changes, not their dates
(`flow/flow.mk`, keys in `build/flow/stamps`).

## Documents

- `doc/plan.rst`: the specification with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats and arithmetic
- `doc/microarchitecture.rst`: contracts between the units
- `doc/design_review.rst`: the review table
- `doc/integration.rst`: integration notes for the chip team
- `runs/`: run table and records
