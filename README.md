# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

**Release 1.4** is the delivered block. It holds ECO 1's register change in the RTL (a
write to a read-only register sets ERROR bit 1, and ID reads revision 0x02), and
fill_ready and drain_valid fall with the synchronized core reset, so that neither port
takes a transfer at the core_clk edge that resets the logic behind it (doc/interface.rst,
"Resets"). The block is laid out anew. The flow holds the 14 SRAM clock pins within the
core clock's skew and insertion limits, and our clock-tree check measures them with the
registers, over every core_clk sink. The closing run full-19, at commit d6a8234, ended
SIGNOFF PASS with `--record`, and a run of its own with `--release` passed as well
(runs/full-19.rst). full-19 is one `make signoff THREADS=11 SIGNOFF_ARGS=--record` on a fresh clone. Its stages from
synthesis to the final report were full-17's: the build folder was a copy of full-17's,
and every one of those stage keys (the thread count and the checksums of each stage's
inputs) was unchanged. The timing ECO, sign-off, our own checks and the views ran at d6a8234.

![Routed block of release 1.4: partial unit (purple) along the north row of partial SRAMs, MAC array (red) in the centre and west, loader (blue) and front end (green, yellow) by the south SRAMs, control (orange), kernel-map SRAMs at the east edge, spare-cell clusters as yellow squares, clock trunk on M6 and M7 in black](doc/layout.png)

The routed block of release 1.4 (full-19), drawn by `flow/scripts/layout_picture.py`.

Earlier releases:
- Release 1.3: full-16 at 643ea17, release 1.2's block with ECO 1 made in the metal layers
  alone; SIGNOFF PASS, setup +10.1 ps, hold +9.7 ps, 70.324 mW (runs/full-16.rst).
- Release 1.2: full-15 at d59b7dc, release 1.1's block with 80 spare clusters and the
  trunk routed in its own session; SIGNOFF PASS, setup +10.1 ps, hold +9.7 ps, 70.323 mW
  (runs/full-15.rst).
- Release 1.1: full-11 at 84e6457; SIGNOFF PASS, setup +5.8 ps, hold +9.6 ps, 70.258 mW
  (runs/full-11.rst).
- Release 1.0: full-9 at aa9d5d6; SIGNOFF PASS, setup +6.1 ps, hold +0.3 ps, 70.313 mW
  (runs/full-9.rst).

## Targets and measured results

The table is release 1.4's, from its closing run full-19 (runs/full-19.rst): sign-off's
figures from its run with `--record`, the rest from our own checks and the views in the
same run. The release 1.3 column is full-16's. The SRAM views are typical only, so every
figure that rests on them is an estimate.

| target | limit | release 1.4 (full-19) | release 1.3 (full-16) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS with --record (27 checks passed) and with --release (29, the lock and the record among them) | PASS (28 and 30, with the [frozen] comparison) |
| core clock setup, every mode and corner | >= 0 | +9.5 ps at func SS | +10.1 ps |
| hold, every mode and corner | >= +2 ps at FF | +6.9 ps at FF in both modes | +9.7 ps |
| register clock edge at the typical corner | <= 60 ps | 52.5 ps | 51.9 ps |
| core clock skew, insertion | <= 80 ps, <= 350 ps over every core_clk sink | over all 8,935 register and 14 SRAM clock pins: skew 51.0 / 41.9 / 39.5 ps at SS / TT / FF, insertion 281.3 to 332.3 ps at SS; SRAM pins 281.3 to 312.3 ps at SS | registers only: 45.8 / 40.2 / 41.3 ps, 289.2 to 335.0 ps; SRAM pins not measured |
| fill_ready, drain_valid in a core reset | no transfer from the third core_clk edge after core_rst_n falls | none in 11 of 11 phases per port (unit bench reset_ports_tb, make unit) | a transfer at the third edge |
| power | 1% above release 1.2 (71.03 mW) | 70.211 mW | 70.324 mW |
| static IR drop | <= 3% | 0.58% | 0.59% |
| SLVT share | <= 28% | 22.2% | 21.4% |
| standard-cell leakage (our own target) | below release 1.0's, 0.23585 mW at TT and 1.69762 mW at SS | **missed**: 0.23727 mW at TT, 1.69768 mW at SS | 0.22907 mW, 1.64788 mW (full-15, the same block) |
| core flops behind clock gates | >= 90% | 99.8% | 99.8% |
| idle standard-cell power against full load | <= 15% | 7.0% | 6.8% |
| scan shift through the 8 chains | every bit | 9,081 flops | 9,081 flops |
| bench on RTL and gates | pass | patched bench 16 of 16 runs, gates 24 of 24 | 16 of 16, 24 of 24 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| line and branch coverage | 90% | 98.92%, 98.33% | 98.92%, 98.33% |
| manufacturability rules | 0 | trunk 0, padding 0, reserved tracks 0 | 0, 0, 0 |
| spare report | passes | passes: 1,950 spares in 75 clusters, 2.58% of the other cells' area, every standard cell within 23.5 to 26.1 um of a spare of each kind | 2,065 free spares, 2.77%, within 29.3 um |
| hold-repair cells | <= 2,000 | 1,650 (1,394 tree step, 256 ECO) | 1,208 |
| views | built, models within 5 ps | built; 108 arcs within 2.1 ps; chip trial 0 violations | built; 108 arcs within 2.6 ps; chip trial 0 violations |
| outline, pins, cell area | fixed | 284.58 x 191.16 um, 371 pins as release 1.1's table, 10,696.5 um2 with the spares | 284.58 x 191.16 um, 10,664.3 um2 |

## Open items

signoff/pending is empty: sign-off passed release 1.4 with nothing pending. Known misses
and weaknesses, each with its figures in doc/open-items.rst:

- **Missed, our own target:** standard-cell leakage is 0.23727 mW at TT and 1.69768 mW
  at SS, above release 1.0's 0.23585 and 1.69762 mW, which `make checks` takes as its
  bound, so that check fails. The block has more SLVT cells (22.2% against 21.4%) and
  more hold-repair cells (1,650 against 1,208) than release 1.3, most of them from the
  tree step's SRAM clock rule. Leakage recovery is off.
- The core reset test of the fill and drain ports is a unit bench
  (tests/unit/top/reset_ports_tb.sv), since the locked top-level bench has the twelve
  runs that sign-off allows, so sign-off's bench and mutants do not see it. The locked
  bench's register changes are a patch applied to a copy (tests/bench).
- Margins are thin: setup +9.5 ps and hold +6.9 ps, on typical-only SRAM views.
- The timing ECO's route is clean only at its second attempt, after a pin without
  access point stops the first (DRT-1231); the cause in the routed database was not
  found.
- Hold cells are not fixed at their causes (scan steps across clock branches, SRAM
  inputs), and leakage recovery is off.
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
where `make signoff` builds release 1.3. Release 1.4 holds ECO 1's change in its RTL and
needs none of them.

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
