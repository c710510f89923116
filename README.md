# Croaker-WGE

Croaker-WGE is a sparse 3D convolution weight-gradient engine, one of 48 in a lidar-perception
training accelerator. It takes tiles of 256 output voxels on a 128-bit fill port, finds every
valid pair of input and output voxel for the 27 kernel offsets, multiplies four FP8 E4M3 input
features by four FP8 E5M2 output gradients in a 4 x 4 MAC array, accumulates in FP32 and drains
the 27 x 4 x 4 weight gradients of each accumulation group on a 128-bit drain port. A 32-bit
AHB-Lite slave on the fabric clock holds configuration and status. The block is one flat level
on ASAP7, with 14 SRAM macros, at 800 MHz at the slow corner (SS, 0.63 V, 100 C).

**Release 1.5** is the delivered block. It is release 1.4's block up to the timing ECO
(RTL, netlist, placement, clock tree and route), with an ECO that also moves the SLVT
data cells whose setup slack allows it to LVT. Its standard-cell leakage is 0.17985 mW
at TT and 1.36835 mW at SS, 24% and 19% below release 1.4's, and under the leakage
check's bound, which release 1.4 missed. Its outline and pins are release 1.4's; its
timing and other figures are in the table. The closing run full-20 built the block from
an empty folder up to the final report at 4ec24ea and the ECO at cd8b866, and one plain
`make signoff SIGNOFF_ARGS=--record` at cd8b866 then ended SIGNOFF PASS with every own
check passing and no failed make target, that is exit 0 (the status itself was not
captured, only make's output); a run of its own with `--release` passed as well (runs/full-20.rst). `make
signoff` runs at 11 threads unless THREADS is given, the count of every closing run,
since runs repeat exactly only at one count.

Release 1.4 holds ECO 1's register change in the RTL (a write to a read-only register
sets ERROR bit 1, and ID reads revision 0x02), and fill_ready and drain_valid fall with
the synchronized core reset, so that neither port takes a transfer at the core_clk edge
that resets the logic behind it (doc/interface.rst, "Resets"). The flow holds the 14 SRAM
clock pins within the core clock's skew and insertion limits, and our clock-tree check
measures them with the registers, over every core_clk sink.

![Routed block of release 1.5: partial unit (purple) along the north row of partial SRAMs, MAC array (red) in the centre and west, loader (blue) and front end (green, yellow) by the south SRAMs, control (orange), kernel-map SRAMs at the east edge, spare-cell clusters as yellow squares, clock trunk on M6 and M7 in black](doc/layout.png)

The routed block of release 1.5 (full-20), drawn by `flow/scripts/layout_picture.py`.

Earlier releases:
- Release 1.4: full-19 at d6a8234; SIGNOFF PASS, setup +9.5 ps, hold +6.9 ps, 70.211 mW,
  but our leakage check failed, so `make signoff` exited with 2 (runs/full-19.rst).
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

The table is release 1.5's, from its closing run full-20 (runs/full-20.rst): sign-off's
figures from its run with `--record`, the rest from our own checks and the views in the
same run. The release 1.4 column is full-19's. The SRAM views are typical only, so every
figure that rests on them is an estimate.

| target | limit | release 1.5 (full-20) | release 1.4 (full-19) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS with --record (27 checks passed) and with --release (29, the lock and the record among them) | PASS, 27 and 29 |
| core clock setup, every mode and corner | >= 0 | +9.7 ps at func SS | +9.5 ps |
| hold, every mode and corner | >= +2 ps at FF | +7.5 ps at FF in both modes | +6.9 ps |
| register clock edge at the typical corner | <= 60 ps | 52.6 ps | 52.5 ps |
| core clock skew, insertion | <= 80 ps, <= 350 ps over every core_clk sink | over all 8,935 register and 14 SRAM clock pins: skew 50.9 / 42.1 / 39.7 ps at SS / TT / FF, insertion 281.4 to 332.3 ps at SS; SRAM pins 281.4 to 312.0 ps at SS | over all 8,935 register and 14 SRAM clock pins: skew 51.0 / 41.9 / 39.5 ps at SS / TT / FF, insertion 281.3 to 332.3 ps at SS; SRAM pins 281.3 to 312.3 ps at SS |
| fill_ready, drain_valid in a core reset | no transfer from the third core_clk edge after core_rst_n falls | none in 11 of 11 phases per port (unit bench reset_ports_tb, make unit; the RTL is release 1.4's) | the same |
| power | 1% above release 1.2 (71.03 mW) | 70.002 mW | 70.211 mW |
| static IR drop | <= 3% | 0.58% | 0.58% |
| SLVT share | <= 28% | 13.1% | 22.2% |
| standard-cell leakage (our own target) | below release 1.0's, 0.23585 mW at TT and 1.69762 mW at SS | 0.17985 mW at TT, 1.36835 mW at SS | **missed**: 0.23727 mW, 1.69768 mW |
| core flops behind clock gates | >= 90% | 99.8% | 99.8% |
| idle standard-cell power against full load | <= 15% | 6.4% | 7.0% |
| scan shift through the 8 chains | every bit | 9,081 flops | 9,081 flops |
| bench on RTL and gates | pass | patched bench 16 of 16 runs, gates 24 of 24 | 16 of 16, 24 of 24 |
| mutants caught | 26 of 30, 14 of 20 in control logic | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| line and branch coverage | 90% | 98.92%, 98.33% | 98.92%, 98.33% |
| manufacturability rules | 0 | trunk 0, padding 0, reserved tracks 0 | 0, 0, 0 |
| spare report | passes | passes: 1,950 spares in 75 clusters, 2.58% of the other cells' area, every standard cell within 23.5 to 26.1 um of a spare of each kind | passes: 1,950 spares in 75 clusters, 2.58% |
| hold-repair cells | <= 2,000 | 1,645 (1,394 tree step, 251 ECO) | 1,650 (1,394 tree step, 256 ECO) |
| views | built, models within 5 ps | built; 108 arcs within 2.2 ps; chip trial 0 violations | built; 108 arcs within 2.1 ps; chip trial 0 violations |
| outline, pins, cell area | fixed | 284.58 x 191.16 um, 371 pins as release 1.1's table, 10,696.0 um2 with the spares | 284.58 x 191.16 um, 371 pins, 10,696.5 um2 |

## Open items

signoff/pending is empty: sign-off passed release 1.5 with nothing pending. Known
weaknesses, each with its figures in doc/open-items.rst:

- The threshold-voltage recovery keeps 30 ps of setup in the ECO's session, a margin
  tried at no other value; after the route, only sign-off's worst setup (+9.7 ps) was
  read, not the moved cells' own paths. It puts back every moved cell of a path that
  falls under the margin, so leakage could go lower.
- The ECO route starts from about 18,400 violations since the recovery, against 607
  before, and its first attempt still stops on pins without access point (DRT-1231); it
  was clean at its second attempt, 66 minutes in all. Neither cause was found.
- A build at a thread count other than 11 gives another block, which no record
  describes; `make signoff` at 8 threads, the default before release 1.5, was not run.
- The core reset test of the fill and drain ports is a unit bench
  (tests/unit/top/reset_ports_tb.sv), since the locked top-level bench has the twelve
  runs that sign-off allows, so sign-off's bench and mutants do not see it. The locked
  bench's register changes are a patch applied to a copy (tests/bench).
- Margins are thin: setup +9.7 ps and hold +7.5 ps, on typical-only SRAM views.
- Hold cells are not fixed at their causes (scan steps across clock branches, SRAM
  inputs).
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
| `make signoff` | the block from an empty folder with its timing ECO, then sign-off, our own checks and the views, at 11 threads unless THREADS is given |
| `make bench-src` | the copy of the locked top-level bench with its register patch (tests/bench), which design.json names |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, the pin comparison and the chip trial |
| `make rule-report`, `make hold-table` | doc/rules-report.rst, and the hold-repair cells by class |

ECO 1's patches, scripts and sign-off configuration (eco/1, flow/scripts/eco1_route.tcl,
signoff/croaker_wge_eco1.toml) are outside the build and CI. They run at commit 643ea17,
where `make signoff` builds release 1.3. Releases 1.4 and 1.5 hold ECO 1's change in their
RTL and need none of them.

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
