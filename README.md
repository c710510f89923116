# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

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

## Targets and measured results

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

## Open items and known weaknesses

Nothing that the requirements set is open on release 1.0. The last item, rule 1 on the
block after its ECO, was closed by aa9d5d6: the ECO's route now holds the clock trunk's
wires as FIXED, where full-8's route had moved two short pieces of them below M6.

What is thin, not run, or known weak:

- Margins: hold is met by +0.3 ps at FF (u_loader/kmap_waddr[5] into a MAC cell's scan
  input) and setup by +6.1 ps at SS, on typical-only SRAM views. The chip's own hold check
  on the models should keep the 4 to 6 ps that flat timing is known to lose against a
  block timed alone.
- Release run: full-9's build, the ECO and the first checks ran under the first
  `make signoff` from the empty folder; sign-off, the own checks, the rule report and
  the views ran under the second, at the same commit on that folder, which rebuilt
  nothing. No single `make signoff` invocation carried the run from the empty folder to
  its exit code.
- Weaknesses: mutants 22 and 108 (first-row gate enables held at 1) change no port, so the
  sign-off bench cannot catch them, while tests/unit/top/gates_tb.sv does. Mutant 6
  (rtl/tile_loader.sv, bit 1 of `kmap_hold_words - 1` inverted) survives, and by reading
  the RTL it is equivalent: the counter then runs 2, 3, 0 in place of 2, 1, 0, and only
  `!= 0` and `== 2` are ever read, so no test can tell the two apart; this was reasoned,
  not proved. The bench run queue_full stops fabric_clk to fill the event queue, which
  never fills at 400 MHz, and its ceilings on the held tiles are loose (runs/bench-4.rst).
- Log message numbers: FLW-0976, FLW-0983 and FLW-0984 were each used by two scripts
  from 58996e1 and 06b139d on; aa9d5d6 renumbers the tree step's and scan_restitch.tcl's
  (FLW-0958, FLW-0959, FLW-0964). Records of full-8 and earlier quote the old numbers.
- tests/cases/eco/wire_type.tcl, the test of the ECO's wire type procedures, needs a
  routed database, so CI does not run it; it ran by hand on full-8's routed block (good
  case passed on 17 trunk nets, bad case failed as it must).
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
| `croaker_wge.lef` | abstract: size, pins with layers, M9 supply pins, obstructions from the real shapes, reserved M7 tracks free from edge to edge (checked by `tests/scripts/check_lef_tracks.py`) |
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
