route-1: the clock trunk routed alone
=====================================

These trials decided how rule 1 is met by the route itself. Each read full-11's
global-routed database (``5_1_grt.odb``, 84e6457), routed the 16 clock trunk nets in
detail with every other net left out, and counted trunk runs below M6 with the rule
report's own procedure (stubs up to 2 um allowed). They ran in scratch folders on 4 or 8
threads, and none of their databases is kept.

================================ ======= ========================================================
way of leaving the other nets out threads result
================================ ======= ========================================================
nets made special, guides kept   8       stopped on DRT-0218: the router reads a special net's guides
nets made special, guides        8       trunk routed (819 um, 0 violations after two passes),
cleared                                  then a crash as the router wrote pin access points back
                                         to special nets' pins (signal 11 in updateDbAccessPoints)
as above, ``-no_pin_access``     4       trunk routed in 365 s, one run below M6
guides cleared, nets unchanged   4       trunk routed in 486 s, one run below M6; no message
                                         about the other nets, which the router left alone
guides cleared, layers M6-M7     4       stopped on DRT-0255: no path from the M1 pins without
                                         the lower layers
================================ ======= ========================================================

With the other nets out of the way the trunk crossed every strap row on M7, beside the
via pads, and full-11's 3.7 um step to M5 at y = 89 um did not come back. The one run
left was on clknet_2_0_0_core_clk_side: 2.59 um of M3 at x = 125.4 um, y = 19.6 to
22.2 um, joining two of its pins, the delay buffers in front of two leaf drivers, which stand
2.6 um apart. Alone on the layers, the router found that cheaper than two via stacks to
M6 and back.

The way kept is the fourth, with a blockage round for such runs, as
``flow/scripts/trunk_route.tcl``. Run on the same database (4 threads) it wrote::

    [INFO FLW-0970] 16 trunk nets routed alone, guides of 79492 nets set aside
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0971] trunk round 1: 1 runs below M6 ({clknet_2_0_0_core_clk_side M3 2592}), 1 nets routed again under 4 blockages
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0974] 16 trunk nets routed after 1 rounds (FIXED), guides of the other nets read back

and the rule report's search then found no run below M6. The trunk took 428 um of M6,
368 um of M7 and 20 um below M6 in stubs. A trial of the main route on top of the held
trunk (guides read back, 8 threads) was stopped in its first pass to free the cores for
run full-12, so the main route with the held trunk was first seen there.

In full-12 (3e5e000) the trunk route met a run that its blockage round did not move:
4.76 um of M4 on clknet_2_1_0_core_clk_side at y = 70.8 um, x = 14.5 to 19.3 um,
between two of the loader's leaf clock gates. The second round routed the net again under
its blockages and laid the same run. Two trials on full-12's global-routed database (3
threads, scratch folders) found why:

- the same route with the four blockages laid before the router's first call in the
  session left no run below M6;
- so the router reads blockages only when it first reads the design in a session, and
  blockages added between two calls in one session change nothing. route-1's first
  round had removed its M3 run by routing the net again, not because of the blockages.

The trunk route now finds its runs by trial routes in sessions of their own, each under
the blockages found so far, and routes the trunk once under all of them (94f35cb). On
the same database it wrote::

    [INFO FLW-1011] trunk trial 1 under 0 blockages: 1 runs below M6 ({clknet_2_1_0_core_clk_side M4 4761})
    [INFO FLW-1011] trunk trial 2 under 4 blockages: 0 runs below M6 ()
    [INFO FLW-1014] 18 trunk nets routed under 4 blockages after 2 trials (FIXED), guides of the other nets read back

with no run below M6 after it and only the 1,112 reserved-track blockages left. Each trial
took about 9 minutes at 3 threads, most of it the router's pin access. This version has
not yet run inside a whole build.
