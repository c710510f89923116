# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

**Release 1.0** is the block built by run full-8 from an empty build folder at commit
06b139d. At commit 0b31cfa, `signoff run` with `--release` on that block ended SIGNOFF
PASS (29 checks passed, nothing open to the sign-off command). Release 1.0 is not signed
off as a whole, though: one project rule is missed. Our rule report finds two clock trunk runs below M6
on the block after its ECO (2.9 um on M5 and 2.9 um on M3, rule 1), where the routed
block before the ECO had none; the ECO's detailed route keeps the clock wires but rerouted
pieces of them next to its new cells. That row stands in `signoff/pending`, and every
other own check passes. full-8's own `make signoff` at 06b139d stopped at a stale pending
list (sign-off refused two rows written for full-6 under which nothing failed any more),
so the rows were removed in 0b31cfa and `make signoff` ran again there on full-8's build
folder, where every stage key was unchanged and nothing was rebuilt. A `make signoff`
from an empty folder at 0b31cfa itself has not been run. Records: runs/full-8.rst and
runs/index.rst.

![Routed block of release 1.0 (run full-8, after its ECO): partial unit (purple) along the north row of partial SRAMs, MAC array (red) in the centre and west, loader (blue) and front end (green, yellow) by the south SRAMs, control (orange), kernel-map SRAMs at the east edge, clock trunk on M6 and M7 in black](doc/layout.png)

Cells, macros and the clock trunk's wires of the routed block of release 1.0 (run full-8,
after its ECO), drawn by `flow/scripts/layout_picture.py`; a trunk wire below M6 would be
red.

## Targets and measured results

The RTL was frozen at commit 85c1781. One change followed, for a reason from a failing
test: the bench run close_tokens lost a tile event, and commit 7a407bc makes the scanner
space its tokens by a credit (runs/bench-2.rst). The SRAM views are typical only, so every
figure that rests on them is an estimate.

The release run full-8 built every stage from an empty build folder at 06b139d; its
sign-off with --release and its own checks ran at 0b31cfa on that folder (above).

| target | limit | measured | run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS with --release, 29 checks passed, none open | full-8, 06b139d; sign-off at 0b31cfa |
| core clock setup, every mode and corner | >= 0 | met, +6.1 ps at func SS | full-8, 06b139d; sign-off at 0b31cfa |
| hold, every mode and corner | >= 0 | met, +0.3 ps at FF in both modes (a scan link into a MAC cell); the next worst +8.2 ps | full-8, 06b139d; sign-off at 0b31cfa |
| slew and capacitance | Liberty and SDC limits | met, none over 320 ps at SS | full-8, 06b139d; sign-off at 0b31cfa |
| core clock skew | <= 80 ps | 42.3 ps SS, 40.1 ps TT, 41.4 ps FF (own script) | full-8, 06b139d; sign-off at 0b31cfa |
| core clock insertion delay | <= 350 ps | 283.5 to 325.8 ps at SS, 175.2 to 216.6 ps at FF (own script) | full-8, 06b139d; sign-off at 0b31cfa |
| tile pass overhead (`pass_overhead_cycles`) | <= 64 cycles | 37 | full-8, 06b139d; sign-off at 0b31cfa |
| synthesised cells | 100,000 (sign-off); own check 75,000 logic cells | 78,318 (72,403 logic) | full-8, 06b139d; sign-off at 0b31cfa |
| outline, 1.5:1 at 53% starting utilization | die 54,400.3 um2, fixed at RTL freeze | core 280.26 x 186.84 um, die 284.58 x 191.16 um | full-8, 06b139d; sign-off at 0b31cfa |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 | full-8, 06b139d; sign-off at 0b31cfa |
| line and branch coverage | 90% | 98.91% lines, 98.32% branches | full-8, 06b139d; sign-off at 0b31cfa |
| SLVT share | <= 28% of cells | 20.9% of 80,796 | full-8, 06b139d; sign-off at 0b31cfa |
| core flops behind clock gates | >= 90% | 99.8% | full-8, 06b139d; sign-off at 0b31cfa |
| scan shift through the 8 chains | every bit | every chain passes, 9,080 flops | full-8, 06b139d; sign-off at 0b31cfa |
| global route overflow, routing DRC | 0 | 0 overflow; 0 violations after the ECO's route | full-8, 06b139d; sign-off at 0b31cfa |
| LVS, equivalence with synthesis and RTL, DRC, gate-level simulation | clean | pass (gate-level 24 of 24) | full-8, 06b139d; sign-off at 0b31cfa |
| static IR drop, power | <= 3% | 0.54% (3.80 mV), 70.31 mW | full-8, 06b139d; sign-off at 0b31cfa |
| hand-off views | built, models within 5 ps of the block | built (`make views`, exit 0); 108 arcs within 3.9 ps; LEF with 371 pins, supplies on M9 and all 1,112 reserved M7 tracks free | full-8, 06b139d; sign-off at 0b31cfa |
| manufacturability rules on wires | 0 | missed: trunk 2 (2.9 um on M5 and 2.9 um on M3, made by the ECO's route; 0 before the ECO), padding 0, reserved tracks 0 | full-8, 06b139d; sign-off at 0b31cfa |
| idle standard-cell power against full load | <= 15% | 8.2% (1.140 mW against 13.860 mW) | full-8, 06b139d; sign-off at 0b31cfa |

Sign-off's function checks on the bench of 3b867b8 (runs/bench-4.rst) and the closing run's own
checks are in the records.

## Open items and known weaknesses

- Rule 1 (trunks on M6 and M7 only): two runs of 2.9 um below M6 on the release block,
  clknet_2_1_0_core_clk_side on M5 and fabric_clk on M3, both made by the ECO's detailed
  route; the block before the ECO reads 0 (runs/full-8.rst, signoff/pending). Not mended
  in this release. A likely fix is to hold the clock wires fixed in the ECO's route, or to
  reroute the trunk nets by a scripted step after it; neither was tried.

What is thin, not run, or known weak:

- Margins: hold is met by +0.3 ps at FF (u_loader/kmap_waddr[5] into a MAC cell's scan
  input) and setup by +6.1 ps at SS, on typical-only SRAM views. The chip's own hold check
  on the models should keep the 4 to 6 ps that flat timing is known to lose against a
  block timed alone.
- Release run: full-8 was built from an empty folder at 06b139d; sign-off with --release,
  the own checks, the rule report and the views ran at 0b31cfa on that folder, which
  differs from 06b139d only in the pending list, runs/signoff.csv and records. No
  `make signoff` from an empty folder at 0b31cfa itself was run.
- Weaknesses: mutants 22 and 108 (first-row gate enables held at 1) change no port, so the
  sign-off bench cannot catch them, while tests/unit/top/gates_tb.sv does. Mutant 6
  (rtl/tile_loader.sv, bit 1 of `kmap_hold_words - 1` inverted) survives, and by reading
  the RTL it is equivalent: the counter then runs 2, 3, 0 in place of 2, 1, 0, and only
  `!= 0` and `== 2` are ever read, so no test can tell the two apart; this was reasoned,
  not proved. The bench run queue_full stops fabric_clk to fill the event queue, which
  never fills at 400 MHz, and its ceilings on the held tiles are loose (runs/bench-4.rst).
- Log message numbers: FLW-0983 and FLW-0984 mean the leaf balance in the tree step's
  log and the strap rows in the global route's, and FLW-0976 a chain fault in
  scan_restitch.tcl and the input hold pass in eco.tcl. The numbers were reused by
  mistake in 58996e1 and 06b139d and are left as they are in this release, since a change
  would move the route and ECO stage keys of the release block.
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
