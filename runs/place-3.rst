place-3: CI with the clock-tree stages in the flow
==================================================

``.ci/run`` on a fresh clone of commit 60fd3fd, with an empty HOME, on 8 threads. It
passed in 25 minutes 47 seconds with exit status 0. This commit adds the slow and fast
corners to every stage, so placement repair now sees both.

::

    cells 77619, logic cells 71568, macros 14, limit 75000
    detailed place report_worst_slack
    worst slack max 26.51
    PASS  mutants      2 of 2 items passed, 189 s
    PASS  placement    2 of 2 items passed, 10 s
    PASS  constrained  19 of 19 items passed, 72 s
    PASS  exceptions   3 of 3 items passed, 72 s
    PASS  sdc          21 of 21 items passed, 72 s

Against place-2 the placed slack moved from +25.9 to +26.5 ps, and the run took three
minutes longer. The figures in the README still name place-2, whose RTL is the same.
