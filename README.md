# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

The design is not signed off. The latest routed block (run full-2) fails sign-off on
clock skew, hold (judged before its timing ECO, whose route failed) and slew, and the open
items stand in `signoff/pending`.

![Routed block of run full-2: partial unit (purple) along the north row of partial SRAMs, MAC array (red) in the centre, loader (blue) and front end (green, yellow) by the south SRAMs, control (orange), kernel-map SRAMs at the east edge](doc/layout.png)

Cells and macros of the routed block of run full-2 before its ECO (wires not drawn), by
`flow/scripts/layout_picture.py`.

## Targets and measured results

The RTL was frozen at commit 85c1781. One change followed, for a reason from a failing
test: the bench run close_tokens lost a tile event, and commit 7a407bc makes the scanner
space its tokens by a credit (runs/bench-2.rst). Later RTL changes need a reason from a
report, a review or a failing test.

Run full-2 ran `make signoff` from a fresh clone of commit c8eeba0 on twelve threads. It
built the block to GDS in 1 h 25 min, and then its timing ECO failed in the route, so the
command stopped before sign-off. Sign-off and our checks were then run by hand on the
routed block before the ECO (runs/full-2.rst). That block has the RTL before the token
credit. The SRAM views are typical only, so every figure that rests on them is an
estimate.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock setup, every mode and corner | >= 0 | met, +3.3 ps at func SS | full-2, c8eeba0 |
| hold, every mode and corner | >= 0 | -23.9 ps func SS, -12.1 ps func FF, -59.2 ps shift FF (before the ECO; the ECO's route failed) | full-2, c8eeba0 |
| slew and capacitance | Liberty limits | 56 scan-enable pins of cloned leaf gates over slew; 5 scan ports without a buffer | full-2, c8eeba0 |
| tile pass overhead (`pass_overhead_cycles`) | <= 64 cycles | 37 | full-2, c8eeba0; bench at 7a407bc |
| synthesised cells | about 50,000 planned; own check 75,000 logic cells | 78,186 (72,273 logic); 78,318 (72,403) at 7a407bc | full-2, c8eeba0; synthesis of 7a407bc |
| outline, 1.5:1 at 53% starting utilization | fixed at RTL freeze | core 280.26 x 186.84 um, die 284.58 x 191.16 um | full-2, c8eeba0 (same at 7a407bc) |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 19 of 20 | sign-off function checks, 7a407bc |
| line and branch coverage | 90% | 98.48% lines, 97.36% branches | sign-off function checks, 7a407bc |
| core clock insertion delay | <= 350 ps | 280.1 to 383.8 ps at SS (missed, one register at the maximum); 176.2 to 257.7 ps at FF | full-2, own script |
| core clock skew | <= 80 ps | 103.7 ps SS, 88.8 ps TT, 81.5 ps FF (missed); sign-off reads 96.6 ps | full-2, own script |
| SLVT share | <= 28% of cells | 20.1% | full-2 |
| core flops behind clock gates | >= 90% | 99.8% | full-2 |
| idle standard-cell power against full load | <= 15% | 8.2% (1.154 mW against 14.010 mW) | full-2 |
| scan shift through the 8 chains | every bit | every chain passes, 9,073 flops | full-2 |
| global route overflow, routing DRC | 0 | 0 overflow; 0 violations after detailed route | full-2 |
| LVS, equivalence with synthesis and RTL, gate-level simulation | clean | all pass | full-2, c8eeba0 |
| static IR drop | <= 3% | 0.54% (3.77 mV) | full-2 |
| manufacturability rules on wires | 0 | trunk 1 (3.5 um on M4), padding 0, reserved tracks 0 | full-2 |

Sign-off on full-2's routed block: SIGNOFF FAIL, with every check passing except goals
(clock skew), slack (hold) and electrical (slew, port buffers). Eight of the failures it
printed were only pending rows left from full-1 that nothing failed under any more.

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
