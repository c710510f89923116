route-2: the trunk route in a session of its own
================================================

In full-13 the trunk was routed under its blockages in the detailed route's own
session, and the main route that followed still saw the blockages after they had left
the database (runs/full-13.rst). This trial ran the trunk route as a session of its own
between the global and the detailed route, as flow/flow.mk now does, on full-13's
global route (``5_1_grt.odb`` of 035086b, copied into a scratch folder), and then the
main detailed route from the database that it wrote, in another session. Both ran at 11
threads with ``openroad -exit -no_init``, the environment that the flow sets by hand
(results, logs and reports folders, the trunk settings of flow/config.mk, M2 to M7,
20 passes at most). The main route ran with the flow's detailed-route arguments, not
through ORFS's detail_route.tcl, and nothing after it (fill, final report, ECO,
sign-off) was run. Its database is not kept.

The trunk session, 15:39 to 15:48 (the trial routes' sessions inside it)::

    [INFO FLW-1010] 18 trunk nets routed alone, guides of 79784 nets set aside
    [INFO FLW-1011] trunk trial 1 under 0 blockages: 1 runs below M6 ({clknet_2_1_0_core_clk_side M4 4761})
    [INFO FLW-1011] trunk trial 2 under 4 blockages: 0 runs below M6 ()
    [INFO FLW-1014] 18 trunk nets routed under 4 blockages after 2 trials (FIXED), guides of the other nets read back

Read back from the written database: 1,112 obstructions, as many as the global route's
(the reserved M7 tracks; the four blockages were gone), 18 trunk nets with every path
FIXED and no run below M6, guides on 79,802 nets and no multi-pin net without one, and
wire on the 18 trunk nets alone.

The main route, 15:59 to 16:33 (32 min 20 s, 31.6 GB at its peak): violations by pass
23,747, 2,084, 1,200, 31, 1, 1, 0, and wire length 485,849 um. The trial's own lines
after the route::

    TRIAL violations 0
    TRIAL trunk wires changed by the main route: 0
    TRIAL trunk runs below M6:

In full-13 the same route had stopped after 20 passes with 29 violations and a trunk
run of 4.86 um on M4. Here the trunk's wire came through the main route unchanged, in
its raw form read before and after.
