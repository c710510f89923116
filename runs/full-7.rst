full-7: M6 alone out of the strap rows moved the trunk to M4 and M5
===================================================================

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` on a fresh clone of commit 58996e1
with an empty build folder, from 02:34. The commit carried three changes against
full-6: the trunk's global route without M6 capacity in the gcell rows that an M6
strap crosses, and in the ECO a design repair on the extracted parasitics and a hold
pass on the input ports. The run was stopped at 04:24, inside the ECO's detailed route,
and no sign-off was run on it (below).

Synthesis to detailed route
---------------------------

Synthesis, floorplan, placement and the clock tree ran from an empty folder, and the
detailed route ended with 0 violations at about 03:42. The trunk route took M6 out of
75 gcell rows of 570 DBU over the 70 M6 strap wires, and the route's own check found
no M6 trunk guide in those rows.

The rule script (``flow/scripts/rules_report.tcl``, by hand) on the routed database
``5_route.odb`` read::

    rule 1: clknet_1_0_0_core_clk_side runs 27.648 um on M5
    rule 1: clknet_1_0_0_core_clk_side runs 15.543 um on M4
    rule 1: clknet_2_1_0_core_clk_side runs 35.376 um on M5
    rule 1: clknet_2_1_0_core_clk_side runs 24.039 um on M4
    ...
    RULES trunk_layer 22
    RULES padding 0
    RULES reserved_track 0

22 trunk runs below M6 against 7 in full-6, up to 35.4 um, on four side-branch nets
and one fabric_clk net. Their guides were already on M4 and M5: for
clknet_1_0_0_core_clk_side an M4 guide along gcell row 119 from x = 87.8 to 103.7 um,
where the sink sits in a strap row, and an M5 guide from y = 60.4 to 96.3 um. The
global router plans a net on the sum of its layers and assigns layers afterwards, so
a row without M6 still had room on M2 and M4, and the plan kept its runs along the
strap rows; the layer assignment then put them below the clock range. Counted by
layer, the trunk guides were M6 46 and M7 13 against 102 and 37 in full-6, and M4 82
against 61 (the 61 are pin stacks).

Fix (06b139d): for the trunk's route alone, every horizontal layer (M2, M4 and M6) has
no capacity in the strap rows, and the check also refuses any trunk guide below M6
longer than a gcell. The global route stage of 06b139d on full-7's tree (by hand,
``make do-5_1_grt`` on a copy of ``4_cts.odb``) gave trunk guides of M6 107, M7 40,
M4 61 and M5 63, every guide longer than a gcell on M6 or M7. The check failed on
full-7's own guides (45 guides) and on full-6's (10), as it must.

ECO
---

The ECO's repairs, from its log::

    [INFO FLW-0978] before the design repair: slew 48, load 0
    [INFO RSZ-0034] Found 1 slew violations.
    [INFO FLW-0978] after the design repair: slew 0, load 0
    [INFO RSZ-0046] Found 474 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 531 hold buffers.
    [INFO RSZ-0046] Found 4 endpoints with hold violations.      (shift mode)
    [INFO RSZ-0032] Inserted 13 hold buffers.
    [INFO FLW-0976] 21 buffers on input hold paths under 25 ps: ... {scan_in[4] (23.7 ps at u_control/u_sync_fabric_reset/q$_SDFF_PP0_/SI)}
    TIMING slow setup worst 5.8 total 0.0
    TIMING fast hold worst 10.0 total 0.0
    [INFO FLW-0992] 566 cells added, 2 resized
    [INFO FLW-0994] 1102 nets to reroute

The same script, tried beforehand without its route on full-6's ECO block, took the
slew misses from 35 to 0 with one buffer and the path from scan_in[4] to +28.7 ps
in the session's own timing.

The run was stopped during the ECO's detailed route. A watcher that was to stop it
before sign-off quit at once on a wrong match in the log, so the ECO's route
(35 GB) went on while full-8's detailed route started; full-7 was stopped by hand to
keep full-8 within memory. Nothing of full-7 was signed off.
