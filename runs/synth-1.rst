synth-1: first synthesis of the full RTL
========================================

The first synthesis of the whole design, with the stock ORFS speed script for ABC
(abc_speed), Yosys leaf clock gates and hierarchy kept. The RTL was the working tree
after commit 6787826 with the partial unit that was committed in 98f0a97.

The count came out at 94,516 cells against the plan's 50,000. The hierarchical report
showed where it went::

     94516 2.92E+04 croaker_wge
      2316  257.439     fp32_add$croaker_wge.u_array.g_input[0].g_output[1].u_cell.u_add
      8130            partial_unit$croaker_wge.u_partial
      4590            tile_loader$croaker_wge.u_loader
      2131            population_order$croaker_wge.u_loader.u_order

The 24 FP32 adders (16 in the MAC cells, 8 in the partial lanes) took 55,600 cells, at
2,158 to 2,316 each. The adder was a near/far dual-path design, which the two-cycle
loop does not need: each add has two full cycles. We rewrote it as a single path
(commit 03598e3), which matched the old adder on 7 million random vectors and took
22% fewer cells.

synth-2 and synth-3
-------------------

With the single-path adder, two mapping scripts were compared on the same RTL:

============ ============ ============ ================ =================
run          ABC script   all cells    logic cells      area (um2)
============ ============ ============ ================ =================
synth-2      abc_area     75,426       71,191           26,851
synth-3      abc_speed    77,741       71,807           27,409
============ ============ ============ ================ =================

Logic cells leave out buffers and tie cells, as the sign-off size count does. The area
includes the 18,218 um2 of the SRAMs. The two scripts give nearly the same count, so
the flow keeps the stock speed script and decides between them on placed timing.

Column count
------------

At four columns the MAC array costs about 8,500 cells a column (four cells of one
adder, one multiplier and the cell's registers at about 2,130 cells). Three columns
would give about 67,000 cells, which is nearer 50,000 than the 75,000 at four, but
the architecture lets the RTL accept three only once the three-column arithmetic order
is specified and modelled, which it is not. COLUMNS stays at 4, and the size miss is
listed in signoff/pending.

The own size check (tests/scripts/check_size.py, limit 75,000 logic cells) failed on
synth-1 with 87,664 logic cells and passes on synth-3 with 71,807.
