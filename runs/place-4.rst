place-4: spare cells on the placed block
========================================

This run placed the block with the spare-cell insertion (``flow/scripts/spares.tcl``) on
4 threads in a scratch folder, from the working tree that became commit 72ebe85, and
decided where the insertion goes and how wide the rows beside the macros are. Its
placement is not the one that full-12 builds, which runs at 11 threads.

The insertion first ran after global placement, as a placement hook. There, some cells
still stood over the macros, and the greedy cover stopped (FLW-0961) on 53 bins of logic
that no legal site within 24 um could serve. Moved to run after detailed placement,
where every cell is legal, it stopped on 3 bins: about 20 buffers in the 4 um gaps
between abutting macros of the partial row (B lo and A hi), as high as y = 188 um and 45
um from any site clear of the macros. ``MACRO_ROWS_HALO_X`` went from 1 to 2 um, so those
gaps hold no row. Two more stops were the script's own: the macro halo is not in the
environment of the detailed placement step, and the sites first kept 10 um from every
cell on the clock ports' nets, which left the cells beside the clock pins unserved; only
the first-row clock gates are kept clear now.

The run that passed wrote::

    [INFO FLW-0962] 1539 spare cells in 57 clusters cover 75143 logic cells within 26 um
    max displacement            2.3 u

and the spare report read::

    SPARES 1539 cells in 57 clusters
    SPARES area 225.22 um2, 2.25% of the other standard cells' 10008.3 um2 (10233.5 um2 in all)
    ICGx2_ASAP7_75t_L                  25.4  u_buffers/_0951_
    PASS: spare cells

(the worst of the eleven kinds shown). The floorplan check passed once it left the spare
flops out of its chain count. On the same database sign-off's structure, equiv,
crossings and rtl checks, run with ``--only``, first stopped in Yosys because a tie cell
and its net had the same name (``spare_c00_tie_0``); the nets are now
``spare_cNN_low_K`` (ca0d336). Renamed in a copy of the database, the four checks passed
with no entry for the spares, and an early run (``--early``) passed placement, sdc,
constrained and exceptions with 40,408 timed endpoints, the same count as before the
spares, since the spare flops are unclocked. The standard-cell leakage at TT was
0.20754 mW without the spares and 0.00209 mW for the spares.

After the design review (doc/design_review.rst, rows 17 to 26) the script was changed
(4091441) and tried once more on a placement of the same netlist at 8 threads, legalized
and then given its spares in a scratch session. The cover now takes the SRAMs' 3,760
signal pins as well, and the outlines keep clear of the macros::

    [INFO FLW-0962] 1782 spare cells in 66 clusters cover 75143 logic cells and 3760 SRAM pins within 26 um
    max displacement            2.1 u
    SPARES area 260.78 um2, 2.61% of the other standard cells' 10008.3 um2 (10269.0 um2 in all)
    BUFx6f_ASAP7_75t_L                 26.6  u_array/g_input\[1\].g_output\[0\].u_cell/_456_
    PASS: spare cells

Five of the 66 clusters stand in the kernel-map channel. The spare report's new supply
check failed on the first trial's database, where all 3,078 spare supply pins were on
no net.
