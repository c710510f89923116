# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

The design is not signed off. Open items stand in `signoff/pending`.

## Targets and measured results

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup WNS at SS (placed, func) | >= -62 ps after placement | not run yet | |
| pass overhead (bench `pass_overhead_cycles`) | <= 64 cycles | not run yet | |
| synthesised cells | about 50,000 | not run yet | |

## Layout

No layout has been made yet.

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
