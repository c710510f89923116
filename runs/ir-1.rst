ir-1: why the static IR drop rose from 0.54% to 0.70% in release 1.1
=====================================================================

Sign-off's IR check read a worst static drop of 3.80 mV (0.54%) on release 1.0's block
(full-9) and 4.91 mV (0.70%) on release 1.1's (full-11), with 0.05 mW less power in all.
The rise comes from one clock buffer. In both blocks the worst node is the supply pin of
``clkbuf_0_core_clk_side``, the buffer that drives the first net of core_clk's side branch.
In release 1.1 the tree step of d1b5896 hangs the two kmap SRAMs' clock buffers on that net,
so the buffer's power rose from 10.0 to 18.6 uW. The buffer sits at the open end of a
supply rail that the grid feeds from one side only, and there 12 uA more current gives
about 1.1 mV more drop. The grid, the SRAMs, their assumed power and the cells around the
spot are the same in both blocks.

Neither run was signed off again for this record. We read the two sign-off folders
(``ir``, ``power``, ``parasitics/TT.spef``, ``report.json``) and the two ECO blocks, and we
ran the IR solver scripts from those folders by hand in a scratch folder, as described
below.

Where the drop is
-----------------

VSS is the worse rail in both blocks. Sign-off's items, from ``report.json``::

    full-9   drop/VSS 0.54257 % (at most 3), 3.8 mV at clkbuf_0_core_clk_side (140.238, 96.12)
             drop/VDD 0.50486 % (at most 3), 3.53 mV at clkbuf_0_core_clk_side (140.238, 95.85)
    full-11  drop/VSS 0.70129 % (at most 3), 4.91 mV at clkbuf_0_core_clk_side (140.238, 96.12)
             drop/VDD 0.639 % (at most 3), 4.47 mV at clkbuf_0_core_clk_side (140.238, 95.85)

Both nodes are on M1, the only layer in the voltage maps. The average drop is 0.307 mV on
VDD and 0.308 mV on VSS in both runs (``ir/VDD.log``, ``ir/VSS.log``). On a 10 um grid,
``python3 tests/scripts/ir_compare.py maps <full-9> <full-11>`` (each argument a build's
``signoff/croaker_wge`` folder) gives the regions whose worst drop rose most::

    x (um)  y (um)     VDD max (mV) VSS max (mV)  current (mA)          instances
                       before after before after  before  after change  before after
    140-150  90-100   3.53  4.47   3.80  4.91   0.274  0.286 +0.013    439   439
    130-140  90-100   3.52  4.45   3.78  4.88   0.006  0.003 -0.003      2     1
    100-110  90-100   2.31  3.12   2.38  3.16   0.064  0.071 +0.007    148   145
    250-260 180-190   2.72  3.01   2.91  3.22   0.024  0.026 +0.003      1     1

The current is the power handed to the solver, divided by 0.7 V, of the instances whose
supply pins fall in the region, and the instances are those of the solver's power list
(fillers and taps left out). The second row holds the row-end cells beside the buffer, at
x = 139.75 um, so both rows show the same spot. The other two are the same story on a smaller scale:
``clkbuf_1_0_0_core_clk_side`` (10.99 to 16.30 uW, its net took four SRAM clock buffers) and
``sram_clock_buffer_6`` (16.53 to 18.42 uW). Over the 455 regions the worst drop rose in
93, fell in 174, and its median did not change.

What changed at the spot
------------------------

``ir_compare.py spot`` lists the 69 powered instances within 3 um of the worst node. They
drew 73.7 uW in full-9 and 80.6 uW in full-11. ``clkbuf_0_core_clk_side`` alone rose by
8.56 uW, the largest change of any instance in the block. The next largest is 5.3 uW,
36 um away. The only other change above 0.3 uW nearby is ``core_clk_side_buffer_delay6``
(2.19 uW, 1 um away), which full-11 no longer has::

    instance                     cell                  uW before  uW after  change
    clkbuf_0_core_clk_side       BUFx12_ASAP7_75t_SL      10.011    18.566  +8.555
    core_clk_root_buffer         BUFx12_ASAP7_75t_SL      11.216    11.135  -0.081
    core_clk_side_buffer         BUFx12_ASAP7_75t_SL       7.373     7.373  +0.000
    u_gate_array/u_icg           ICGx4_ASAP7_75t_SL        3.981     3.791  -0.190
    core_clk_side_buffer_delay6  BUFx4_ASAP7_75t_L         2.191         -  -2.191

The buffer's switching power went from 4.00 to 13.23 uW. Its net
``clknet_0_core_clk_side`` had two sinks and 70.7 um of wire in full-9. In full-11 it has four
sinks and 247.6 um, because the tree step moved ``sram_clock_buffer_6`` and ``_7``, which sit
at the top edge beside the kmap SRAMs (x = 259 and 223 um, y = 187 um), three levels up
onto it (``FLW-0968 ... u_kmap_0/u_macro/clk 3 up to clknet_0_core_clk_side``). Sign-off's TT
SPEF gives the net 7.60 fF and then 28.55 fF. With four instead of two BUFx12 inputs (1.30 fF each at TT) and
core_clk's 1.6e9 transitions per second at 0.7 V, that works out at 4.00 and 13.23 uW,
the power report's own figures.

Nothing else moved. ``openroad -python -exit tests/scripts/ir_compare.py grid
<full-9 6_final.odb> <full-11 6_final.odb> --at 140.238 96.12 --radius 5`` finds every
supply wire and via on M1 to M9 of both nets at the same coordinates in both blocks
(per net: 1,674 M1 and M2 rails, 11,299 or 11,275 M3 pieces, 130 M5, 35 M6, 19,180 M7,
35 M8 and 13 M9 shapes, and the vias between them, none only in one block). The power grid
scripts (``pdn.tcl``, ``pdn_stacks.tcl``, ``strap_rows.tcl``, ``floorplan.py``,
``macro_place.tcl``, ``config.mk``) are unchanged from aa9d5d6 to 84e6457. Within 5 um of
the spot, 244 and 243 cells stand, with no HB cell, no hold cell and no SRAM clock buffer
in either block. Apart from the removed delay buffer, one BUFx4 delay buffer of the loader's
tree was renamed in the same place. The tree buffers and the SRAM clock buffers keep their
coordinates, and the 14 SRAMs keep their places and orientations.

The IR script hands each SRAM its reported power plus the fixed power of the sign-off
limits (1.2, 3.0 or 4.0 mW, 33.2 mW in all). The 14 values agree between the runs within
0.1 uW.

Why the spot is weak
--------------------

The buffer stands at the west end of its row, beside the north-east corner of the mask
SRAM ``u_buffers/u_mask_1`` (x = 105.41 to 138.66 um, y = 62.16 to 108.96 um, 1 um halo).
The M1 and M2 rails there start at x = 139.698 um. The first core M5 straps that reach them
are at x = 142.80 um (VSS) and 142.99 um (VDD). The SRAM grid's M5 straps at 138.05 and
138.24 um stop on the SRAM's own pins, so the current of the cells at the row end flows 2.6
to 2.8 um along the 18 nm rails before it reaches a strap. The observed sensitivity is 1.11 mV for
12.2 uA on VSS (91 ohm) and 0.94 mV on VDD (77 ohm). The rail resistances of the IR script
(1.268 and 0.832 ohm per square on M1 and M2) give about 73 ohm over 2.6 um, before the
vias, which is the right size. This rail end was already the worst node of release 1.0.

Solver trials
-------------

To separate the buffer from everything else, we ran the IR solver scripts that sign-off
had written into its two folders (``ir/VDD.tcl``, ``ir/VSS.tcl``) by hand with OpenROAD,
in a scratch folder, with one instance's power in their power list edited. These edited
copies were scratch files only; the repository keeps none. Run unedited on full-11, the
VSS script wrote the same voltage and current maps, byte for byte, as sign-off's::

    full-11, clkbuf_0_core_clk_side at 10.011 uW   Worstcase IR drop: 3.51e-03 V (VDD), 3.78e-03 V (VSS)
    full-9,  clkbuf_0_core_clk_side at 18.566 uW   Worstcase IR drop: 4.50e-03 V (VDD), 4.93e-03 V (VSS)

In all four trial maps the worst node stays at the buffer. With full-9's power for the
one buffer, full-11 reads within 0.03 mV of full-9, so the rise is explained.

Figures
-------

======================================= ==================== ====================
figure                                  full-9 (release 1.0) full-11 (release 1.1)
======================================= ==================== ====================
worst static drop, VSS                  3.80 mV (0.54%)      4.91 mV (0.70%)
worst static drop, VDD                  3.53 mV (0.50%)      4.47 mV (0.64%)
worst node, VSS (M1)                    140.238, 96.12 um    140.238, 96.12 um
average drop, VDD and VSS               0.307, 0.308 mV      0.307, 0.308 mV
power handed to the solver              70.313 mW            70.258 mW
  of which SRAM power of the limits     33.2 mW              33.2 mW
clkbuf_0_core_clk_side, total           10.011 uW            18.566 uW
  switching                             4.001 uW             13.230 uW
clknet_0_core_clk_side                  2 sinks, 70.7 um     4 sinks, 247.6 um
  wire capacitance (TT SPEF)            7.60 fF              28.55 fF
drop with the other run's buffer power  4.93 mV (VSS)        3.78 mV (VSS)
supply shapes only in this block        0                    0
cells within 5 um                       244                  243, none moved
======================================= ==================== ====================

Not checked
-----------

We did not try a remedy, such as a strap or via stack at the row ends beside the SRAM
halos, or the root buffers placed a few microns east. The drop stays far below the 3%
limit. The drop is static only, at the workload's typical-corner power, and the maps give
M1 nodes alone. The 77 and 91 ohm are read from two solver runs each, and the rail
estimate is by hand. The other rising spots (``clkbuf_1_0_0_core_clk_side``,
``sram_clock_buffer_6``) were not given trials of their own. Why full-11's tree has no
``core_clk_side_buffer_delay6`` was not traced. EM figures were not compared beyond the
log lines, which read the same maximum current in both runs.

The Integration notes ("Power") said that the SRAMs are counted at the limits' powers for
IR. The IR script counts each at its reported power plus that figure, and sign-off's
power figure (70.258 mW) includes the 33.2 mW. The notes now say so, and name the worst
node and its cause.
