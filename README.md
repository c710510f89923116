# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

The design is not signed off. Open items stand in `signoff/pending`.

![Placed block: partial unit (purple) along the north row of partial SRAMs, MAC array (red) in the centre, loader (blue) and front end (green, yellow) by the south SRAMs, control (orange), kernel-map SRAMs at the east edge](doc/layout.png)

Placement from run place-1 (commit a551f89), drawn by `flow/scripts/layout_picture.py`.

## Targets and measured results

Figures after placement are estimates with placement parasitics. The block is not yet
routed, and the first clock tree misses its targets. The SRAM views are typical only, so every figure that rests on them is an estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup, slow corner, func (placed) | WNS >= -62 ps | +26 ps, TNS 0 | place-2, d5f0718 |
| tile pass overhead (`pass_overhead_cycles`) | <= 64 cycles | 37 | place-2 (CI bench), d5f0718 |
| synthesised cells | about 50,000 planned; own check 75,000 logic cells | 77,619 (71,568 logic) | place-2, d5f0718 |
| outline, 1.5:1 at 53% starting utilization | fixed at RTL freeze | core 279.45 x 186.30 um (not frozen) | place-2, d5f0718 |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 | place-2 (CI), d5f0718 |
| line and branch coverage | 90% | 98.5% lines, 97.3% branches | place-2 (CI), d5f0718 |
| SLVT share | <= 28% of cells | 20.0% (placed) | checks-1 on place-1, a551f89 |
| core flops behind clock gates | >= 90% | 98.3% (placed) | checks-1 on place-1, a551f89 |
| idle standard-cell power against full load | <= 15% | 4.0% (placed; 16.3% before the fix in 85c1781) | place-2, d5f0718 |
| scan shift through the 8 chains | every bit | 9,075 flops pass | checks-1 on place-1, a551f89 |
| core clock insertion delay, slow corner | <= 350 ps | 438.5 to 659.7 ps (missed) | route-0, first tree |
| core clock skew | <= 80 ps | 221 ps spread (missed) | route-0, first tree |
| global route overflow | 0 | 0 | route-0 |
| IR drop, rule report on wires, DRC, LVS | see the statement of work | not run yet (no routed block) | |

## Using the repository

The tools are those installed on the build machine: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy and pytest, and the sign-off command `signoff`. The sign-off
command is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, unit benches, top-level bench with mutants, synthesis and placement, size and floorplan checks, early sign-off |
| `make place` | synthesis, floorplan and placement into `build/flow` |
| `make signoff` | full build to GDS and the whole sign-off run |

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files.

## Documents

- `doc/plan.rst`: the specification with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, formats and arithmetic
- `doc/microarchitecture.rst`: contracts between the units
- `doc/design_review.rst`: the review table
- `runs/`: run table and records
