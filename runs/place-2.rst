place-2: placement after the idle fix, from a clean checkout
============================================================

``.ci/run`` on a fresh clone of commit d5f0718, with an empty HOME, on 8 threads. It
passed in 22 minutes 45 seconds with exit status 0. This is the commit that the README's
figures after placement come from.

::

    cells 77619, logic cells 71568, macros 14, limit 75000
    SIZE PASS
    [INFO FLW-0900] core 279.450 x 186.300 um from 9396 um2 of cells and 18217 um2 of macros at 53%
    detailed place report_worst_slack
    worst slack max 25.94
    mutants: 28 of 30 caught; control: 19 of 20 caught (2 others proved equivalent)
    coverage: lines 98.468 %, branches 97.343 %

The idle-ratio check on this run's placed database (placement parasitics, no clock
tree)::

    idle: standard cells 0.453 mW (sequential 0.135, combinational 0.315, clock 0.003)
    workload: standard cells 11.366 mW (sequential 2.960, combinational 7.930, clock 0.476)
    idle ratio 4.0% (limit 15%)
    PASS: idle ratio

Against place-1 the fill data register now loads only on a valid beat, which took idle
power from 16.3% to 4.0% of the workload's and moved the placed slack from +20 to +26 ps.
The clock power here is only the first-row and leaf gates, since no tree is built; the
ratio must be measured again on the routed block.
