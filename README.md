# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

**Release 1.1** is in progress and not signed off. Its flow changes take back the area
and power that release 1.0's hold repair and cell mix spent, and give a usable LEF
abstract; the RTL, the testbench and the targets are unchanged. Run full-10 built it from
an empty folder at a5f856d and ended SIGNOFF FAIL at bb9c0b7 on setup (-11.9 ps at func
SS) and slew (5 pins over 320 ps), both after the ECO's threshold-voltage recovery, while
every other check and goal passed: hold +9.6 ps, 1,140 hold-repair cells against 4,147,
cell area 10,414.3 um2, power 70.18 mW. The recovery is left out by default from 32db777;
that ECO, run on full-10's routed block (trial eco-1), passed sign-off's slack, electrical
and power checks with setup +5.9 ps and hold +10.0 ps. Our rule report reads one clock
trunk run of 3.7 um on M5 in full-10's routed block, which rule 1 forbids. Release 1.1's
closing run, one `make signoff` from an empty folder, is still to do (runs/full-10.rst,
runs/hold-1.rst).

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

![Routed block of release 1.0 (run full-9, after its ECO): partial unit (purple) along the north row of partial SRAMs, MAC array (red) in the centre and west, loader (blue) and front end (green, yellow) by the south SRAMs, control (orange), kernel-map SRAMs at the east edge, clock trunk on M6 and M7 in black](doc/layout.png)

Cells, macros and the clock trunk's wires of the routed block of release 1.0 (run full-9,
after its ECO), drawn by `flow/scripts/layout_picture.py`; a trunk wire below M6 would be
red.

## Targets and measured results (release 1.0)

The RTL was frozen at commit 85c1781. One change followed, for a reason from a failing
test: the bench run close_tokens lost a tile event, and commit 7a407bc makes the scanner
space its tokens by a credit (runs/bench-2.rst). The SRAM views are typical only, so every
figure that rests on them is an estimate.

Every figure below is from the release run full-9, built from an empty build folder at
aa9d5d6 (above); the sign-off figures are those of its run with `--record`, which the
run with `--release` repeated.

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS with --record (27 checks passed) and with --release (29 passed), none open | full-9, aa9d5d6 |
| core clock setup, every mode and corner | >= 0 | met, +6.1 ps at func SS | full-9, aa9d5d6 |
| hold, every mode and corner | >= 0 | met, +0.3 ps at FF in both modes (a scan link into a MAC cell); the next worst +8.2 ps | full-9, aa9d5d6 |
| slew and capacitance | Liberty and SDC limits | met, none over 320 ps at SS | full-9, aa9d5d6 |
| core clock skew | <= 80 ps | 42.3 ps SS, 40.1 ps TT, 41.4 ps FF (own script) | full-9, aa9d5d6 |
| core clock insertion delay | <= 350 ps | 283.5 to 325.8 ps at SS, 175.2 to 216.6 ps at FF (own script) | full-9, aa9d5d6 |
| tile pass overhead (`pass_overhead_cycles`) | <= 64 cycles | 37 | full-9, aa9d5d6 |
| synthesised cells | 100,000 (sign-off); own check 75,000 logic cells | 78,318 (72,403 logic) | full-9, aa9d5d6 |
| outline, 1.5:1 at 53% starting utilization | die 54,400.3 um2, fixed at RTL freeze | core 280.26 x 186.84 um, die 284.58 x 191.16 um | full-9, aa9d5d6 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 | full-9, aa9d5d6 |
| line and branch coverage | 90% | 98.91% lines, 98.32% branches | full-9, aa9d5d6 |
| SLVT share | <= 28% of cells | 20.9% of 80,796 | full-9, aa9d5d6 |
| core flops behind clock gates | >= 90% | 99.8% | full-9, aa9d5d6 |
| scan shift through the 8 chains | every bit | every chain passes, 9,080 flops | full-9, aa9d5d6 |
| global route overflow, routing DRC | 0 | 0 overflow; 0 violations after the ECO's route | full-9, aa9d5d6 |
| LVS, equivalence with synthesis and RTL, DRC, gate-level simulation | clean | pass (gate-level 24 of 24) | full-9, aa9d5d6 |
| static IR drop, power | <= 3% | 0.54% (3.80 mV), 70.31 mW | full-9, aa9d5d6 |
| hand-off views | built, models within 5 ps of the block | built (`make views`, exit 0); 108 arcs within 3.9 ps; LEF with 371 pins, supplies on M9 and all 1,112 reserved M7 tracks free | full-9, aa9d5d6 |
| manufacturability rules on wires | 0 | met: trunk 0, padding 0, reserved tracks 0 (doc/rules-report.rst) | full-9, aa9d5d6 |
| idle standard-cell power against full load | <= 15% | 8.2% (1.139 mW against 13.860 mW) | full-9, aa9d5d6 |

Sign-off's function checks on the bench of 3b867b8 (runs/bench-4.rst) and the closing run's own
checks are in the records.

## Release 1.1, in progress

Release 1.1's figures so far, from run full-10 (bb9c0b7, with the ECO's threshold-voltage
recovery) and from trial eco-1 (the ECO of 32db777, without it, on full-10's routed block,
judged by part of sign-off's checks). signoff/pending lists what full-10 missed.

Release 1.1's own targets, against release 1.0:

| figure | release 1.0 (full-9) | full-10 | eco-1 | target |
|---|---|---|---|---|
| hold-repair cells, tree step and ECO | 4,147 (3,727 + 420) | 1,140 (967 + 173) | 1,140 (967 + 173) | at most 2,000 |
| worst hold at FF, func and shift | +0.3 ps | +9.6 ps | +10.0 ps | at least +2 ps |
| worst setup at SS | +6.1 ps | -11.9 ps (missed) | +5.9 ps | at least 0 |
| cell area (sign-off) | 10,531.5 um2 | 10,414.3 um2 | 10,347.8 um2 | below release 1.0 |
| power (sign-off) | 70.31 mW | 70.18 mW | 70.26 mW | below release 1.0 |
| standard-cell leakage, TT / SS (own script) | 0.23585 / 1.69762 mW | 0.21310 / 1.56356 mW | 0.23134 / 1.66160 mW | below release 1.0 |
| SLVT share | 20.9% | 18.2% | 21.7% | at most 28% |
| ECO route | every signal net, 39 min ECO | 2,655 nets, 36 min ECO | 341 nets, 21 min ECO | only the changed nets |
| LEF abstract | 121,336,227 bytes | 116,767 bytes | not written | a few obstructions per layer |

## Open items and known weaknesses

Release 1.1 is open: its closing run has not been made, and full-10 missed setup and
slew after the ECO's threshold-voltage recovery and rule 1 by one trunk run (signoff/pending).
Nothing that the requirements set is open on release 1.0.

What is thin, not run, or known weak:

- Closing run: full-10's first `make signoff` built every stage from the empty folder at
  a5f856d, and its ECO left 8,514 pins over the slew limit, so it was stopped in
  sign-off. The second invocation, at bb9c0b7 in the same folder, ran the ECO again and
  everything after it (nothing before the ECO was rebuilt) and ended with exit 2 on
  sign-off and on rule 1; its views passed (108 model arcs within 3.7 ps). No single invocation carried
  release 1.1 from the empty folder to its exit code, which the release asks for.
- Margins: release 1.0 meets hold by +0.3 ps and setup by +6.1 ps; trial eco-1 by +10.0 and
  +5.9 ps; all on typical-only SRAM views. The threshold-voltage recovery asked for 10 ps of
  setup in its session and left 3.0 ps there; it is off by default. The chip's
  own hold check on the models should keep the 4 to 6 ps that flat timing is known to lose
  against a block timed alone.
- Hold cells left at their causes: the tree step of full-10 still spends 677 cells on register
  data and 289 on scan links (runs/full-10.rst). The fill
  port's register (`u_loader/fill_data_q`) hangs on the side branch after the mean
  arrival, the partial unit's input register (`u_partial/in_data`) is on the latest branch,
  and 915 scan links cross leaf drivers; none of these causes was changed in this release.
  The kernel-map SRAMs' inputs stay 2 to 8 ps short of hold before repair at the highest
  tree level allowed to them (runs/hold-1.rst).
- The incremental ECO route met no pin without access point on full-9's block and on
  full-10's. Why full-2 and full-3 did was not found; the full route stays as the
  fallback.
- The recovery's downsizing cost 435 buffers of design repair after it (full-10).
  Leakage is our own script's figure (sign-off does not report it). Without the recovery
  leakage is 1.9% below release 1.0's at TT (eco-1), against 9.6% with it (full-10).
- The LEF abstract was read by OpenROAD's LEF reader and checked against the block; no
  chip-level placer or router has used it, and the LEF58 end-of-line keep-out beside the
  pins (0.025 um against the 0.024 um cut-outs) was not checked.
- Weaknesses: mutants 22 and 108 (first-row gate enables held at 1) change no port, so the
  sign-off bench cannot catch them, while tests/unit/top/gates_tb.sv does. Mutant 6
  (rtl/tile_loader.sv, bit 1 of `kmap_hold_words - 1` inverted) survives, and by reading
  the RTL it is equivalent: the counter then runs 2, 3, 0 in place of 2, 1, 0, and only
  `!= 0` and `== 2` are ever read, so no test can tell the two apart; this was reasoned,
  not proved. The bench run queue_full stops fabric_clk to fill the event queue, which
  never fills at 400 MHz, and its ceilings on the held tiles are loose (runs/bench-4.rst).
- tests/cases/eco/wire_type.tcl, the test of the ECO's wire type procedures, needs a
  routed database, so CI does not run it; it ran by hand on full-8's routed block (good
  case passed on 17 trunk nets, bad case failed as it must). The hold table's, the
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
own timing at every corner and fails beyond 5 ps. `doc/integration.rst` tells the chip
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
| `make ci` | the test command: lock, model tests, unit benches, the mutant proof, top-level bench with mutants, synthesis and placement, size and floorplan checks, early sign-off |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make signoff` | full build to GDS, the timing ECO, then the whole sign-off run, our own checks (`make checks`), the rule report and the views on the ECO's block |
| `make rule-report` | `doc/rules-report.rst` from the judged block and the idle run |
| `make hold-table` | hold-repair cells by endpoint class and repair pass, at most 2,000 |
| `make eco` | timing ECO on the routed block alone, as the flow variant `eco` (sign-off takes `-D variant=eco`) |
| `make views` | hand-off views: GDS, LEF with the reserved M7 tracks free, Liberty per corner, netlist, SPEF, SDC |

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
