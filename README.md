# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

Run full-4 signs the block off: `signoff run` printed SIGNOFF PASS, with 27 checks
passed, on the block that `make signoff` built at commit d033dbf. Our own clock-tree
script still reads an insertion delay over its 350 ps limit at the slow corner, and the
rule report finds six runs of one clock trunk net on M4, where only M6 and M7 may carry
it. These and the other open items stand in `signoff/pending`.

![Routed block of run full-4 after its ECO: partial unit (purple) along the north row of partial SRAMs, MAC array (red) in the centre and west, loader (blue) and front end (green, yellow) by the south SRAMs, control (orange), kernel-map SRAMs at the east edge](doc/layout.png)

Cells and macros of the routed block of run full-4 after its ECO (wires not drawn), by
`flow/scripts/layout_picture.py`.

## Targets and measured results

The RTL was frozen at commit 85c1781. One change followed, for a reason from a failing
test: the bench run close_tokens lost a tile event, and commit 7a407bc makes the scanner
space its tokens by a credit (runs/bench-2.rst). Later RTL changes need a reason from a
report, a review or a failing test.

Run full-3 was the first to run `make signoff` end to end from a fresh clone and an empty
build folder (commit 2d4a3f3, runs/full-3.rst). Beyond two stale pending rows, it failed
sign-off on clock skew alone (88.7 ps). Run full-4 (commit d033dbf, runs/full-4.rst) balances the tree's leaf drivers
and puts the SRAM clock buffers on the tree before it is built. Its build folder started
from a copy of full-3's placement, whose stage keys are the same at both commits, and
the flow ran again from the clock tree. The SRAM views are typical only, so every figure
that rests on them is an estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup, every mode and corner | >= 0 | met, +4.2 ps at func SS | full-4, d033dbf |
| hold, every mode and corner | >= 0 | met, +1.6 ps at shift FF, +3.9 ps at func FF | full-4, d033dbf |
| slew and capacitance | Liberty limits | met, worst slew 300.9 ps against 320 at SS; every port buffered | full-4, d033dbf |
| core clock skew | <= 80 ps | 61.8 ps SS, 59.0 ps TT, 61.5 ps FF (own script); sign-off reads 57.9 ps | full-4, d033dbf |
| core clock insertion delay | <= 350 ps | 315.8 to 377.6 ps at SS (missed); 196.4 to 257.9 ps at FF (own script); sign-off's mean latency 312.9 ps | full-4, d033dbf |
| tile pass overhead (`pass_overhead_cycles`) | <= 64 cycles | 37 | full-4, d033dbf |
| synthesised cells | about 50,000 planned; own check 75,000 logic cells | 78,318 (72,403 logic) | full-3 and full-4 |
| outline, 1.5:1 at 53% starting utilization | fixed at RTL freeze | core 280.26 x 186.84 um, die 284.58 x 191.16 um | full-3 and full-4 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 | full-4; sign-off function checks at 0679b74 (runs/bench-3.rst) |
| line and branch coverage | 90% | 98.91% lines, 98.32% branches | sign-off function checks, 0679b74 |
| SLVT share | <= 28% of cells | 19.8% | full-4 |
| core flops behind clock gates | >= 90% | 99.8% | full-4 |
| idle standard-cell power against full load | <= 15% | 8.7% (1.230 mW against 14.140 mW) | full-4 |
| scan shift through the 8 chains | every bit | every chain passes, 9,080 flops | full-4 |
| global route overflow, routing DRC | 0 | 0 overflow; 0 violations after the ECO's route | full-4 |
| LVS, equivalence with synthesis and RTL, gate-level simulation | clean | all pass | full-4, d033dbf |
| static IR drop | <= 3% | 0.70% (4.93 mV) | full-4 |
| manufacturability rules on wires | 0 | trunk 6 (2.3 to 8.0 um on M4, one side-branch net), padding 0, reserved tracks 0 | full-4 |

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
