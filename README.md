# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

**Release 1.2** is the block built by run full-15 from an empty build folder at commit
d59b7dc, and it is signed off. One `make signoff THREADS=11 SIGNOFF_ARGS=--record`
invocation on a fresh clone of d59b7dc built it, ran its timing ECO, ended SIGNOFF PASS
(27 checks passed) and exit 0 after 2 h 46 min, with every own check, the views, the pin
comparison with release 1.1 and the chip trial passing; `signoff run --release` then
passed on the same block in a run of its own (29 checks passed, the lock among them),
from the main checkout at d59b7dc with that run's runs/signoff.csv copied in (and this
release's records not yet committed).
Against release 1.1 it adds 80 clusters of spare cells in the base layers for
metal-only changes (2,080 cells with their ties, 286.9 um2, 2.77% of the other standard
cells' area, every standard cell within 25.5 um of a spare of each kind, all LVT), and
routes the clock trunk alone ahead of the signal nets, so that rule 1 holds on the route
itself: the route before the ECO has no trunk run below M6, and the ECO's trunk round
found none. Pins, outline, RTL, testbench and constraints stay as release 1.1 has them;
the LEF's 371 pins and size equal release 1.1's table, and the LEF is byte for byte release
1.1's. Records: runs/full-15.rst (the
closing run), runs/full-14.rst and runs/clock-4.rst (the run that failed on one clock
edge, and the change it led to), runs/full-13.rst, runs/route-2.rst and
runs/clock-3.rst (the earlier closing run and its trials), runs/index.rst.

**Release 1.1** is the block built by run full-11 from an empty build folder at commit
84e6457: SIGNOFF PASS with --record (27 checks) and with --release (29, from ce47a42,
which adds only that run's runs/signoff.csv and a picture), setup +5.8 ps, hold +9.6 ps,
cell area 10,347.8 um2, 70.258 mW, 1,140 hold-repair cells (runs/full-11.rst).

**Release 1.0** is the block built by run full-9 from an empty build folder at commit
aa9d5d6: SIGNOFF PASS with --record (27 checks) and with --release (29, from b8d40b2),
setup +6.1 ps, hold +0.3 ps, cell area 10,531.5 um2, 70.313 mW (runs/full-9.rst).

![Routed block of release 1.2 (run full-15, after its ECO): partial unit (purple) along the north row of partial SRAMs, MAC array (red) in the centre and west, loader (blue) and front end (green, yellow) by the south SRAMs, control (orange), kernel-map SRAMs at the east edge, spare-cell clusters as yellow squares, clock trunk on M6 and M7 in black](doc/layout.png)

Cells, macros, spare-cell clusters (yellow) and the clock trunk's wires of the routed
block of release 1.2 (run full-15, after its ECO), drawn by
`flow/scripts/layout_picture.py`; a trunk wire below M6 would be a long red line; the
short red marks are its pieces below M6 at its pins, the stubs that rule 1 allows.
Release 1.1's and 1.0's pictures, drawn the same way from full-11's and full-9's blocks,
are doc/layout-1.1.png and doc/layout-1.0.png.

## Targets and measured results

The RTL was frozen at commit 85c1781. One change followed, for a reason from a failing
test: the bench run close_tokens lost a tile event, and commit 7a407bc makes the scanner
space its tokens by a credit (runs/bench-2.rst). The SRAM views are typical only, so every
figure that rests on them is an estimate.

Release 1.2's figures are from its closing run full-15, built from an empty build folder
at d59b7dc, with sign-off's figures from its run with `--record`; release 1.1's are from
full-11, built the same way at 84e6457. Cell figures include the spares where the row
says so.

| target | limit | release 1.2 (full-15, d59b7dc) | release 1.1 (full-11, 84e6457) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS with --record (27 checks passed) and with --release (29 passed, the lock among them), none open | PASS with --record (27) and with --release (29), none open |
| core clock setup, every mode and corner | >= 0 | met, +10.1 ps at func SS (an FP32 add loop) | met, +5.8 ps at func SS |
| hold, every mode and corner | >= 0 | met, +9.7 ps at FF in both modes | met, +9.6 ps at FF in both modes |
| slew and capacitance | Liberty and SDC limits | met, none over 320 ps at SS | met |
| register clock edge at the typical corner | <= 60 ps | 51.9 ps (sign-off's clocks check) | met |
| core clock skew | <= 80 ps | 45.8 ps SS, 40.2 ps TT, 41.3 ps FF (own script) | 49.1, 38.2, 38.9 ps |
| core clock insertion delay | <= 350 ps | 289.2 to 335.0 ps at SS, 179.5 to 220.8 ps at FF (own script) | 283.1 to 332.2 ps at SS, 176.7 to 215.6 ps at FF |
| tile pass overhead (`pass_overhead_cycles`) | <= 64 cycles | 37 | 37 |
| synthesised cells | 100,000 (sign-off); own check 75,000 logic cells | 78,318 (72,403 logic); the spares are added at placement and are not in it | the same |
| outline, 1.5:1 at 53% starting utilization | die 54,400.3 um2, fixed at RTL freeze | core 280.26 x 186.84 um, die 284.58 x 191.16 um | the same |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 | the same |
| line and branch coverage | 90% | 98.91% lines, 98.32% branches | the same |
| SLVT share | <= 28% of cells | 21.4% of 78,057 cells, the spares left out (all 2,080 LVT) | 21.6% of 77,822 |
| core flops behind clock gates | >= 90% | 99.8% (8,913 of 8,935; the 240 unclocked spare flops are not core_clk flops) | 99.8% |
| scan shift through the 8 chains | every bit | every chain passes, 9,080 flops (spare flops on no chain) | the same |
| global route overflow, routing DRC | 0 | 0 overflow; 0 violations after the main route and after the ECO's route | 0; 0 after the ECO's route |
| LVS, equivalence with synthesis and RTL, DRC, gate-level simulation | clean | pass (gate-level 24 of 24; DRC on 116 of 580 windows) | the same |
| static IR drop, power | <= 3% | 0.59% (4.11 mV), 70.32 mW | 0.70% (4.91 mV), 70.26 mW |
| hand-off views | built, models within 5 ps of the block | built by the closing run's `make views`; 108 arcs within 2.6 ps; LEF of 116,767 bytes with 371 pins, byte for byte the LEF in full-11's build folder, supplies on M9 and all 1,112 reserved M7 tracks free | built; 108 arcs within 3.7 ps |
| manufacturability rules on wires | 0 | met on the ECO's block and on the route before it: trunk 0, padding 0, reserved tracks 0 (doc/rules-report.rst) | met after the ECO's repair: 0, 0, 0 |
| idle standard-cell power against full load | <= 15% | 6.8% (0.945 mW against 13.900 mW) | 6.8% (0.948 against 13.840 mW) |

## Release 1.2 against release 1.1

Release 1.2's own targets (signoff/croaker_wge.toml's goals where sign-off measures them,
our own scripts' figures for the rest), measured on full-15 against full-11:

| figure | release 1.1 (full-11) | release 1.2 (full-15) | target |
|---|---|---|---|
| spares: share of the other standard cells' area (`make spares`) | none | 2.77% (286.9 um2, 2,080 cells in 80 clusters) | 1% to 3% |
| spares: farthest standard cell from a spare of each kind | none | 23.6 to 25.5 um | at most 30 um |
| spares in SLVT | none | 0 (all LVT) | none |
| pins and outline against release 1.1's abstract (`make pins`) | the table | 767 rows (371 pins and the size) equal | identical |
| chip trial on the abstract (`make chip-trial`) | passed on its LEF (runs/chip-1.rst) | passed on the 1.2 LEF in the closing run: 0 router violations (192, 7, 2, 0 by iteration), every net connected, 8 feed-throughs on reserved M7 tracks | passes |
| trunk runs below M6 on the route before the ECO (rules-route) | 1 run of 3.7 um, mended by the ECO | 0; the ECO's trunk round found none | 0 |
| cell area without the spares | 10,347.8 um2 | 10,377.4 um2 (+0.29%; 10,664.3 with the spares) | at most 1% above 1.1 |
| power | 70.258 mW | 70.323 mW (+0.09%) | at most 1% above 1.1 |
| standard-cell leakage, TT / SS (`make leakage`), without the spares | 0.23134 / 1.66160 mW | 0.22907 / 1.64788 mW; spares 0.00273 / 0.02489 mW | reported |
| hold-repair cells, tree step and ECO (`make hold-table`) | 1,140 (967 + 173) | 1,208 (1,076 + 132) | at most 2,000 |
| worst hold at FF, func and shift | +9.6 ps | +9.7 ps | at least +2 ps |
| worst setup at SS, every mode | +5.8 ps | +10.1 ps | at least 0 |

The ECO's setup margins (15 ps for its hold buffers, 10 ps for its sizing) raised the
setup margin; the trunk's own session, the pins moved to release 1.1's places before the
global placement, the branch balance that stops at the latest branch and the leaf
balance's 70 ps edge bound are the other changes of this release (runs/full-13.rst,
runs/clock-3.rst, runs/route-2.rst, runs/clock-4.rst).

## Open items and known weaknesses

Nothing that the requirements or release 1.2's targets set is open, and signoff/pending
is empty.

What is thin, not run, or known weak:

- Spares: no metal-only change has been made with them. The spare report fails on any
  used spare, so a metal-only change needs its own list of used spares; the scan checks
  already count a used spare flop again. The rule report's padding count reads pairs of
  standard cells only, so a spare beside a tap or tie cell is not counted. Inserting the
  spares after the placer's own passes cost about 2% of wire length. Their share, 2.77%,
  is close to the 3% limit: with the pins at release 1.1's places the cover took 80
  clusters in place of full-13's 76.
- Rule 1: the trunk's own session found no run below M6 at its first trial in full-14
  and full-15, so its blockage round (a second trial under blockages read from the runs)
  did not run in either. That round ran in route-2, on full-13's global route, where the
  main route after it ended with 0 violations and the trunk came through it unchanged
  (runs/route-2.rst). The ECO's trunk round stays as the guard; runs that outlast its
  three rounds would only raise a warning (FLW-0959) in the ECO, and the rule report
  would then fail.
- Clock tree: the leaf balance now takes back any step that puts a register clock edge
  over 70 ps at the slow corner, a bound from full-14's ratios of the routed edge to the tree step's estimate
  (1.00 to 1.07) and of the slow to the typical corner (1.30 to 1.49); the leaves it
  keeps faster arrive up to 10 ps early, and the skew at SS is 45.8 ps against full-11's
  49.1 ps. One leaf stays at 71.2 ps at the tree step, since the bound only takes steps
  back (runs/clock-4.rst). The latest register arrives at 335.0 ps at SS, 15 ps under the
  limit.
- Margins: setup +10.1 ps and hold +9.7 ps, on typical-only SRAM views. The chip's own
  hold check on the models should keep the 4 to 6 ps that flat timing is known to lose
  against a block timed alone. Power is 0.065 mW above release 1.1's, within its 1%. The
  static drop, 0.59%, peaks at `sram_clock_buffer_7` (sign-off's ir check; release 1.1's
  peak is traced in runs/ir-1.rst); no remedy was tried, since the limit is 3%.
- Leakage recovery: the ECO's threshold-voltage recovery (`ECO_POWER_RECOVERY=1`) took
  leakage at TT 9.6% under release 1.0's in full-10, but it asked for 10 ps of setup in
  its session and left 3.0 ps there, sign-off read setup 11.9 ps short, and its
  downsizing cost 435 buffers of design repair. It is off by default. A recovery that
  times every path through a cell before it changes the cell again was not written.
  Leakage is our own script's figure; sign-off does not report it.
- Hold cells left at their causes: the tree step still spends 764 cells on register
  data past logic gates and 297 on scan links (full-15; 926 scan links cross leaf
  drivers). The largest register groups are `u_partial/in_data` (366) and
  `u_loader/fill_data_q` (256). The fill port's register (`u_loader/fill_data_q`) hangs on the side branch after the mean arrival, the partial
  unit's input register (`u_partial/in_data`) is on the latest branch, and scan links
  cross leaf drivers; none of these causes was changed in this release. The in_data class
  also costs setup: in trial eco-3 a hold cell of the tree step sat on the add loop's
  branch of a sum register and lay on the worst setup path (runs/full-13.rst). The
  kernel-map SRAMs' inputs stay 2 to 8 ps short of hold before repair at the highest
  tree level allowed to them (runs/hold-1.rst).
- The ECO's route stayed incremental (FLW-0945) on full-9's to full-11's and on full-14's
  and full-15's blocks; full-2 and full-3 met a pin without access point there, and why
  was not found. The full route stays as the fallback.
- Bad cases: the pin comparison's and the chip trial's bad cases name fill_data[0]'s
  release 1.1 position, which the pins now keep by construction; the abstract check's
  drops every M7 band but one, so that it uncovers M7 wire wherever the block's lies. In
  full-13 they missed a line each, since the pins had moved and the one M7 band that the
  damage dropped lay over no wire; in full-14 and full-15 each found every line.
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
obstructions or feed-through off the reserved tracks. It runs in `make views`, so the
closing runs full-13 to full-15 ran it on their own LEFs; it was first tried on release
1.1's LEF (runs/chip-1.rst). `doc/integration.rst` tells the chip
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
| `make pins` | the LEF's pin shapes and size against release 1.1's (flow/pins_1.1.txt, the table that the placement also moves the pins to) |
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
