# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

**Release 1.3** is release 1.2's block with ECO 1, a functional change made in the metal
layers alone on its spare cells: a write to a read-only register sets ERROR bit 1, and ID
reads revision 0x02 (doc/interface.rst, "Error flags"). Its closing run full-16, one
`make signoff THREADS=11 SIGNOFF_ARGS=--record` on a fresh clone of commit 643ea17 with an
empty build folder, rebuilt release 1.2's block exactly, made ECO 1 on it and ended SIGNOFF
PASS on both blocks and exit 0 after 3 h 10 min (runs/full-16.rst). The change adds,
removes, moves and resizes no cell, reroutes 38 nets on M1 to M5 only, and leaves the LEF
byte for byte release 1.2's, so only the M1 to M5 and V1 to V4 masks change
(doc/integration.rst, "ECO 1").

![Routed block of release 1.3 (ECO 1 on release 1.2): partial unit (purple) along the north row of partial SRAMs, MAC array (red) in the centre and west, loader (blue) and front end (green, yellow) by the south SRAMs, control (orange), kernel-map SRAMs at the east edge, spare-cell clusters as yellow squares, the two clusters that ECO 1 uses in magenta with its spares and new wires in cyan, clock trunk on M6 and M7 in black](doc/layout.png)

The routed block of release 1.3, drawn by `flow/scripts/layout_picture.py`: the two
clusters that ECO 1 uses are magenta, its 15 spares and new wires cyan, beside the control
unit (orange) at the south edge.

**Release 1.4 is in progress and not signed off.** Main's RTL holds ECO 1's register
change itself and gates fill_ready and drain_valid with the synchronized core reset, so
that neither port takes a transfer at the core_clk edge that resets the logic behind it
(doc/interface.rst, "Resets"). The flow now holds the SRAM clock pins within the core
clock's skew and insertion limits, which our clock-tree check measures over every
core_clk sink. The block is laid out anew, not changed in the metal layers. Its closing
run full-17 (fe08719) failed in the timing ECO's route with 44 violations, and the
routed block before the ECO fails sign-off on slack alone among the checks that ran
(runs/full-17.rst). At its tree step the SRAM clock pins arrived at 301.4 to 335.4 ps at
SS against the registers' 296.5 to 339.1 ps. No sign-off, own check or view of release
1.4 exists yet, so release 1.3 stays the delivered block.

Earlier releases:
- Release 1.2: full-15 at d59b7dc, release 1.1's block with 80 spare clusters and the
  trunk routed in its own session; SIGNOFF PASS, setup +10.1 ps, hold +9.7 ps, 70.323 mW
  (runs/full-15.rst).
- Release 1.1: full-11 at 84e6457; SIGNOFF PASS, setup +5.8 ps, hold +9.6 ps, 70.258 mW
  (runs/full-11.rst).
- Release 1.0: full-9 at aa9d5d6; SIGNOFF PASS, setup +6.1 ps, hold +0.3 ps, 70.313 mW
  (runs/full-9.rst).

## Targets and measured results

The table is release 1.3's. Its figures are those of the ECO 1 block in its closing run, full-16 (built
from an empty folder at 643ea17, sign-off figures from its run with `--record`). Release
1.2's block, rebuilt in the same run, gave full-15's figures again; its column shows where
ECO 1 moved one. The SRAM views are typical only, so every figure that rests on them is
an estimate. runs/full-16.rst has the record, and runs/full-15.rst release 1.2's.

| target | limit | release 1.3 (ECO 1 block, full-16) | release 1.2 block (full-16) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS with --record (28 checks passed, the [frozen] comparison among them) and with --release (30 passed, the lock, the record and the [frozen] comparison among them) | PASS with --record (27) and with --release (29, the lock and the record among them) |
| metal-only change ([frozen]) | no cell added, removed, moved or resized; at most 38 nets rerouted; V5 and above, base layers, pins and outline unchanged | 0, 0, 0, 0; 38 nets (none on core_clk); 0 changes on every kept layer | n/a |
| equivalence with the resynthesised patched RTL, and the RTL check | pass | pass (the spare flop paired with read_only_flag) | pass with its own synthesis |
| core clock setup, every mode and corner | >= 0 | +10.1 ps at func SS | +10.1 ps |
| hold, every mode and corner | >= +2 ps at FF | +9.7 ps at FF in both modes | +9.7 ps |
| register clock edge at the typical corner | <= 60 ps | 51.9 ps | 51.9 ps |
| core clock skew, insertion | <= 80 ps, <= 350 ps over every core_clk sink; ECO 1 within 2 ps of release 1.2 | registers only: 45.8 / 40.2 / 41.3 ps skew at SS / TT / FF, insertion 289.2 to 335.0 ps at SS; the 14 SRAM clock pins were not measured | the same |
| power | 1% above release 1.2 (71.03 mW) | 70.324 mW | 70.323 mW |
| static IR drop | <= 3% | 0.59% | 0.59% |
| SLVT share | <= 28% | 21.4% | 21.4% |
| core flops behind clock gates | >= 90%, ECO 1 within 0.1 point | 99.8% | 99.8% |
| idle standard-cell power against full load | <= 15% | 6.8% | 6.8% |
| scan shift through the 8 chains | every bit | 9,081 flops, the flag on chain 0 | 9,080 flops |
| bench on RTL and gates | pass | patched bench 16 of 16 runs, gates 24 of 24 | 16 of 16, 24 of 24 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 (patched RTL) | 28 of 30, 19 of 20 |
| line and branch coverage | 90% | 98.92%, 98.33% | 98.91%, 98.32% |
| manufacturability rules | 0 | trunk 0, padding 0, reserved tracks 0 | 0, 0, 0 |
| spare report | passes with the used spares listed | passes: 15 used, 2,065 left, 2.77% of the other cells' area, every standard cell within 23.6 to 29.3 um of a free spare of each kind (NAND2 29.3 um) | 2,080 spares, 2.77%, within 25.5 um |
| masks | metal only | M1 to M5 and V1 to V4 differ, every other layer 0 (doc/integration.rst) | n/a |
| views | built, models within 5 ps; LEF release 1.2's byte for byte | built; 108 arcs within 2.6 ps; LEF release 1.2's byte for byte; chip trial 0 violations | built; 108 arcs within 2.6 ps; LEF full-15's byte for byte; chip trial 0 violations |
| outline, pins, cell area | fixed | 284.58 x 191.16 um, 371 pins as release 1.1's table, 10,664.3 um2 with the spares | the same |

## Open items

Release 1.4 is open: its closing run failed in the timing ECO's route, and it has no
signed-off block. signoff/pending is empty, because no sign-off run of release 1.4 exists for a
row to describe. Known weaknesses, each with its figures in doc/open-items.rst:

- Release 1.4's core reset test is a unit bench (tests/unit/top/reset_ports_tb.sv), since
  the locked top-level bench has the twelve runs that sign-off allows, so sign-off's
  bench and mutants do not see it. The locked bench's register changes are a patch
  applied to a copy (tests/bench).
- Release 1.3's SRAM clock pins were never measured on a routed block; its register
  figures are in the table above.
- Margins stay thin: setup +10.1 ps and hold +9.7 ps, on typical-only SRAM views.
- ECO 1 took all three NAND2 spares of cluster c69, so the farthest cell from a free NAND2
  is 29.3 um, against the 30 um target.
- The ECO route counted its 0 violations with the far wires taken out, sign-off's DRC reads
  a sample of windows, and the kit has no antenna rules.
- Hold cells are not fixed at their causes (u_partial/in_data, u_loader/fill_data_q), and
  leakage recovery is off.
- The Liberty models are read only by our own comparison and OpenROAD's chip trial.
- Mutant 6's two reads are read from the RTL, not proved to be its only uses.

doc/open-items.rst lists what is thin, not run or known to be weak, with its figures.

## Using the repository

The tools are those installed on the build machine: Yosys (with read_slang), OpenROAD and
OpenROAD-flow-scripts with the asap7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy and pytest, patch, and the sign-off command `signoff`. The
sign-off command is the project's sign-off: only its SIGNOFF PASS counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: lock, model tests, unit benches, the mutant proof, the top-level bench with mutants, side by side with synthesis, placement and the early checks |
| `make signoff` | the block from an empty folder with its timing ECO, then sign-off, our own checks and the views |
| `make bench-src` | the copy of the locked top-level bench with its register patch (tests/bench), which design.json names |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, the pin comparison and the chip trial |
| `make rule-report`, `make hold-table` | doc/rules-report.rst, and the hold-repair cells by class |

ECO 1's patches, scripts and sign-off configuration (eco/1, flow/scripts/eco1_route.tcl,
signoff/croaker_wge_eco1.toml) are outside the build and CI. They run at commit 643ea17,
where `make signoff` builds release 1.3.

`build/` may be a link to a cache folder. Every result is rebuilt from the committed files,
and each flow stage is redone when the content of its inputs changes, not their dates.

## Documents

- `doc/interface.rst`: ports, registers, formats and arithmetic
- `doc/plan.rst`: floorplan, clocking, budgets, spare cells and ECO 1
- `doc/microarchitecture.rst`: contracts between the units
- `doc/integration.rst`: integration notes for the chip team
- `doc/design_review.rst`: the review tables
- `doc/open-items.rst`: open items and known weaknesses
- `runs/`: run table and records
