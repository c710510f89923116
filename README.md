# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

The design is not signed off. Run full-3, `make signoff` end to end from a clean checkout,
fails sign-off only on clock skew (88.7 ps against 80), once its two pending rows for
slack and electrical, under which nothing failed any more, are removed. The open items
stand in `signoff/pending`.

![Routed block of run full-3 after its ECO: partial unit (purple) along the north row of partial SRAMs, MAC array (red) in the centre and west, loader (blue) and front end (green, yellow) by the south SRAMs, control (orange), kernel-map SRAMs at the east edge](doc/layout.png)

Cells and macros of the routed block of run full-3 after its ECO (wires not drawn), by
`flow/scripts/layout_picture.py`.

## Targets and measured results

The RTL was frozen at commit 85c1781. One change followed, for a reason from a failing
test: the bench run close_tokens lost a tile event, and commit 7a407bc makes the scanner
space its tokens by a credit (runs/bench-2.rst). Later RTL changes need a reason from a
report, a review or a failing test.

Run full-3 ran `make signoff` from a fresh clone of commit 2d4a3f3 on eleven threads, with
the RTL of 7a407bc. It built the block, ran the timing ECO, sign-off on the ECO's block and
our checks (runs/full-3.rst). The SRAM views are typical only, so every figure that rests
on them is an estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup, every mode and corner | >= 0 | met, +2.6 ps at func SS | full-3, 2d4a3f3 |
| hold, every mode and corner | >= 0 | met, +1.0 ps at FF (func and shift) | full-3, 2d4a3f3 |
| slew and capacitance | Liberty limits | met, worst slew 274.1 ps against 320 at SS; every port buffered | full-3, 2d4a3f3 |
| tile pass overhead (`pass_overhead_cycles`) | <= 64 cycles | 37 | full-3, 2d4a3f3 |
| synthesised cells | about 50,000 planned; own check 75,000 logic cells | 78,318 (72,403 logic) | full-3, 2d4a3f3 |
| outline, 1.5:1 at 53% starting utilization | fixed at RTL freeze | core 280.26 x 186.84 um, die 284.58 x 191.16 um | full-3, 2d4a3f3 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 | sign-off function checks, 0679b74 (runs/bench-3.rst) |
| line and branch coverage | 90% | 98.91% lines, 98.32% branches | sign-off function checks, 0679b74 |
| core clock insertion delay | <= 350 ps | 278.4 to 373.7 ps at SS (missed, one register at the maximum); 175.5 to 251.5 ps at FF | full-3, own script |
| core clock skew | <= 80 ps | 95.3 ps SS, 80.0 ps TT, 76.0 ps FF (missed at SS); sign-off reads 88.7 ps | full-3, own script |
| SLVT share | <= 28% of cells | 20.1% | full-3 |
| core flops behind clock gates | >= 90% | 99.8% | full-3 |
| idle standard-cell power against full load | <= 15% | 8.4% (1.175 mW against 14.030 mW) | full-3 |
| scan shift through the 8 chains | every bit | every chain passes, 9,080 flops | full-3 |
| global route overflow, routing DRC | 0 | 0 overflow; 0 violations after the ECO's route | full-3 |
| LVS, equivalence with synthesis and RTL, gate-level simulation | clean | all pass | full-3, 2d4a3f3 |
| static IR drop | <= 3% | 0.54% (3.77 mV) | full-3 |
| manufacturability rules on wires | 0 | trunk 1 (2.1 um on M3), padding 0, reserved tracks 0 | full-3 |

Sign-off on full-3's ECO block: SIGNOFF FAIL, 24 passed; failed: slack and electrical, each
only on its pending row; open: goals (clock skew).

## Using the repository

The tools are those installed on the build machine: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy and pytest, and the sign-off command `signoff`. The sign-off
command is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, unit benches, the mutant proof, top-level bench with mutants, synthesis and placement, size and floorplan checks, early sign-off |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make signoff` | full build to GDS, the timing ECO, then the whole sign-off run and our own checks (`make checks`) on the ECO's block |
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
- `runs/`: run table and records
