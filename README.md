# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

The block is not signed off yet, and release 1.0 is not made. The closing run full-6
(commit 88cbbd1, runs/full-6.rst) built the block with the shallower clock tree and ran
sign-off on its ECO's block: equivalence, LVS, DRC, gate-level simulation and power pass,
but two items fail. One hold path from scan_in[4] into the second stage of the
fabric-reset synchronizer misses by 6.9 ps at the fast corner, and 35 scan-enable pins
in one MAC cell reach a slew of 347 ps against 320. Our own checks pass, the clock tree
with 325.8 ps of insertion delay and 42.2 ps of skew at the slow corner, except the rule
report, which finds short runs of one clock trunk net on M4. The open items stand below
and in `signoff/pending`.

![Routed block of run full-6 after its ECO: partial unit (purple) along the north row of partial SRAMs, MAC array (red) in the centre and west, loader (blue) and front end (green, yellow) by the south SRAMs, control (orange), kernel-map SRAMs at the east edge, clock trunk in black (red where it leaves M6 and M7)](doc/layout.png)

Cells, macros and the clock trunk's wires of the routed block of run full-6 after its
ECO, drawn by `flow/scripts/layout_picture.py`.

## Targets and measured results

The RTL was frozen at commit 85c1781. One change followed, for a reason from a failing
test: the bench run close_tokens lost a tile event, and commit 7a407bc makes the scanner
space its tokens by a credit (runs/bench-2.rst). The SRAM views are typical only, so every
figure that rests on them is an estimate.

The closing run full-6 started from a copy of full-5's synthesis, floorplan and
placement, which full-5 built from an empty build folder at 4c2a369 with the same stage
keys. full-5 itself failed sign-off on a fault of the scan restitch, fixed in 88cbbd1
(runs/full-5.rst).

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup, every mode and corner | >= 0 | met, +10.1 ps at func SS | full-6, 88cbbd1 |
| hold, every mode and corner | >= 0 | missed, -6.9 ps at FF in both modes on scan_in[4]; the next worst +4.5 ps | full-6, 88cbbd1 |
| slew and capacitance | Liberty limits | missed, 35 scan-enable pins at up to 347.1 ps against 320 at SS | full-6, 88cbbd1 |
| core clock skew | <= 80 ps | 42.2 ps SS, 40.0 ps TT, 41.7 ps FF (own script) | full-6, 88cbbd1 |
| core clock insertion delay | <= 350 ps | 283.6 to 325.8 ps at SS, 175.2 to 216.9 ps at FF (own script) | full-6, 88cbbd1 |
| tile pass overhead (`pass_overhead_cycles`) | <= 64 cycles | 37 | full-6, 88cbbd1 |
| synthesised cells | 100,000 (sign-off); own check 75,000 logic cells | 78,318 (72,403 logic) | full-5 |
| outline, 1.5:1 at 53% starting utilization | die 54,400.3 um2, fixed at RTL freeze | core 280.26 x 186.84 um, die 284.58 x 191.16 um | full-5 and full-6 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 | full-6, 88cbbd1 |
| line and branch coverage | 90% | 98.91% lines, 98.32% branches | full-6, 88cbbd1 |
| SLVT share | <= 28% of cells | 20.9% of 80,754 | full-6, 88cbbd1 |
| core flops behind clock gates | >= 90% | 99.8% | full-6, 88cbbd1 |
| scan shift through the 8 chains | every bit | every chain passes, 9,080 flops | full-6, 88cbbd1 |
| global route overflow, routing DRC | 0 | 0 overflow; 0 violations after the ECO's route | full-6, 88cbbd1 |
| LVS, equivalence with synthesis and RTL, DRC, gate-level simulation | clean | pass (gate-level 24 of 24) | full-6, 88cbbd1 |
| static IR drop, power | <= 3% | 0.54% (3.80 mV), 70.31 mW | full-6, 88cbbd1 |
| hand-off views | built, models within 5 ps of the block | built; 108 arcs within 3.9 ps; reserved M7 tracks free in the LEF | full-6, 88cbbd1 |
| manufacturability rules on wires | 0 | trunk 7 (2.0 to 5.1 um on M4, one side-branch net), padding 0, reserved tracks 0 | full-6, 88cbbd1 |
| idle standard-cell power against full load | <= 15% | 8.3% (1.150 mW against 13.860 mW) | full-6, 88cbbd1 |

Sign-off's function checks on the bench of 3b867b8 (runs/bench-4.rst) and the closing run's own
checks are in the records.

## Open items and known weaknesses

- Hold: scan_in[4] into u_control/u_sync_fabric_reset/q misses by 6.9 ps at FF. The
  ECO's hold passes time scan_in with the flow's constraints, not sign-off's port budget.
- Slew: the scan-enable net of one MAC cell's product register, 347.1 ps against 320 at
  SS. Slew is repaired only at the tree step, on placement estimates.
- Rule 1: the detailed router steps one side-branch trunk net down to M4 for 2.0 to
  5.1 um in seven places, though its guides hold only M6 and M7 (runs/clock-2.rst).
- Release: sign-off with --release was not run, and the views of full-6 were built by
  hand beside its sign-off run.
- Weaknesses: mutants 22 and 108 (first-row gate enables held at 1) change no port, so the
  sign-off bench cannot catch them, while tests/unit/top/gates_tb.sv does. The bench run
  queue_full stops fabric_clk to fill the event queue, which never fills at 400 MHz, and
  its ceilings on the held tiles are loose (runs/bench-4.rst).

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
