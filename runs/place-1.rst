place-1: first placement at 1.25 ns, from a clean checkout
===========================================================

The CI command (``.ci/run``) on a fresh clone of commit a551f89, with an empty HOME, on
8 threads. It ran the model tests, the unit benches, the sign-off function checks,
synthesis, floorplan and placement, the size and floorplan checks and the early sign-off
run in 21 minutes 24 seconds, and ended with exit status 0.

Synthesis and floorplan::

    cells 77808, logic cells 71872, macros 14, limit 75000
    SIZE PASS
    [INFO FLW-0900] core 279.450 x 186.300 um from 9419 um2 of cells and 18217 um2 of macros at 53%
    Design area 28276 um^2 54% utilization.

Placement and timing (func, slow corner, placement parasitics, 5% derates, scan flops
swapped and chains stitched)::

    [INFO GPL-1005] Routability final weighted congestion: 0.9972
    [INFO FLW-0931] CI checks at global placement passed
    detailed place report_worst_slack
    worst slack max 19.96

The worst core_clk path runs inside a partial-unit lane, from the lane's operand flop
(fanout 17, buffered twice on the way) through the FP32 adder's first stage. The
placement picture (then doc/layout.png, which each release has since redrawn from its own block; drawn by flow/scripts/layout_picture.py from this
run's database) shows the MAC array in the centre between the two mask macros, the
partial unit along the north row of partial macros, and the loader and front end next
to the south feature and gradient macros.

Early sign-off on the placed database::

    PASS  placement    2 of 2 items passed, 15 s
    PASS  constrained  19 of 19 items passed, 81 s
    PASS  exceptions   3 of 3 items passed, 81 s
    PASS  sdc          21 of 21 items passed, 81 s

What changed on the way here
----------------------------

An earlier placement of the same netlist read -238 ps with derates. Two faults caused it.
The scan swap rebuilds every flop, which emptied the ``-to`` lists of every
``set_max_delay`` and hold false path in the constraints, so they widened to whole
clocks. The swap now reads the constraints again after it. Then the path from
fabric_rst_n to ahb_hreadyout and ahb_hresp missed by 37 ps against the AHB budgets,
which leave it 75 ps. Its release can't move those outputs (the error flops are clear by
then, which an assertion in the control unit holds), so it is bounded as an asynchronous
path of one fabric period. The assertion was seen to fail on a copy of the control unit
whose first error flop has no reset.

Not checked in this run: hold, the shift mode's timing, and routing congestion beyond
the placer's own estimate.
