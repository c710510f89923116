full-18: release 1.4's timing ECO routed in sessions of its own, sign-off failed on one hold path
======================================================================================================

One ``make signoff THREADS=11 SIGNOFF_ARGS=--record`` invocation on a fresh clone of
eddd453, started at 02:32. Its build folder was a copy of full-17's. eddd453 differs from
fe08719, full-17's commit, only in documents and in the timing ECO's scripts, so every
stage key from synthesis to the final report equalled full-17's. The stages up to the
final report were therefore taken as full-17 built them (runs/full-17.rst), and only the
ECO and sign-off ran. The ECO's route was clean. Sign-off then failed on one hold path,
3.8 ps short at FF, and the run was stopped before our own checks and the views.

Timing ECO
----------

The repair printed full-17's lines: 251 cells added (func 1: 239 hold cells, shift 3,
port 9, func 2 0), 4 resized, 12 changed in threshold voltage alone, and 515 nets to
reroute. It took 6 minutes. As in full-17, the functional passes left one flow-mode hold
miss, u_loader/fill_data_q[63]/SI, at -20.2 ps at the fast corner (RSZ-0064).

From eddd453 on, eco.tcl writes the repaired, placed database (6_0_eco_placed.odb), and
eco_route.tcl runs each route attempt as a new session from it (6_0_eco_route.log)::

    [INFO FLW-1062] attempt 1: incremental route, nets of 0 pins routed again, log 6_0_eco_route_1.log
      [INFO DRT-0199]   Number of violations = 585.
      [INFO DRT-0199]   Number of violations = 53.
      [ERROR DRT-1231] Pin u_array/g_input\[1\].g_output\[1\].u_cell/u_add/total_q\[15\]$_DFF_P_/SE does not have access point
    [INFO FLW-1062] attempt 1: pins {u_array/g_input\[1\].g_output\[1\].u_cell/u_add/total_q\[15\]$_DFF_P_/SE}, 18 min
    [INFO FLW-1062] attempt 2: incremental route, nets of 1 pins routed again, log 6_0_eco_route_2.log
      [INFO FLW-1061] net net9299 of u_array/g_input\[1\].g_output\[1\].u_cell/u_add/total_q\[15\]$_DFF_P_/SE routed again
      [INFO DRT-0199]   Number of violations = 592.
      [INFO DRT-0199]   Number of violations = 53.
      [INFO DRT-0199]   Number of violations = 43.
      [INFO DRT-0199]   Number of violations = 0.
      [INFO FLW-0945] ECO route: incremental, clean
      [INFO FLW-0957] 17 clock trunk wires unchanged by the route
      [INFO FLW-0959] rule 1: no trunk run below M6 after 1 rounds
    [INFO FLW-1062] attempt 2: clean, 19 min

Attempt 1 is full-17's first route, step for step: the same counts, and the same stop at
the same pin, a scan-enable input of an untouched flop. Attempt 2 started a new session
from the placed database, with that pin's net (net9299, a scan_en branch) routed again
as well. It ended clean after four passes. In full-17, the routes that followed the stop
ran in the same session as it, and both ended on the same 44 violations. The cells round
those violations, clock buffers beside the supply rails, stand at the same places and
orientations in the placed database as in the routed block before the ECO (read with
openroad on both databases), so those violations did not come from the ECO's placement.

The flow's final report on the ECO block::

    TIMING slow setup worst 9.3 total 0.0
    TIMING slow hold worst 21.7 total 0.0
    TIMING fast hold worst -3.8 total -3.8
    CLOCK core_clk slow registers 8935 insertion min 267.5 mean 282.7 max 310.0 spread 42.5
    CLOCK core_clk fast registers 8935 insertion min 166.6 mean 180.4 max 202.8 spread 36.2

Sign-off
--------

``signoff run signoff/croaker_wge.toml -D variant=eco -j 11 --record``, from 03:23 to
03:42 (the tool's lines, notes left out)::

    PASS  placement, size, structure, design, equiv, bench, coverage, grid, lvs, electrical,
          parasitics, corners, crossings, power, macros, exceptions, clocks, constrained,
          sdc, gatesim, ir, routing, rtl, drc, mutants
    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.003802 ns (at least 0), u_partial/g_lane[0].u_lane/sum_now[9]$_DFFE_PP_/QN to u_loader/fill_data_q[63]$_DFFE_PP_/SI; 1 of 20388 endpoints miss
        fail hold/shift/FF: -0.003802 ns (at least 0), the same path
    FAIL  goals        8 of 9 items passed
        fail hold_slack_ns: -0.003802 (at least 0.002)
    figures: ... cell_area_um2=10696 wire_length_um=4.8766e+05 power_mw=70.211 setup_slack_ns=0.00929 hold_slack_ns=-0.003802 ...
    SIGNOFF FAIL croaker_wge (not signed off): 25 passed; failed: slack, goals

The failing path is the scan step from the partial unit's lane 0 to the loader's fill
register. It leaves the partial unit's gated clock branch at 163.3 ps and is captured on
the loader's branch at 202.6 ps (fast corner, flow report), so 40 ps of skew between the
two branches stands against it. The resizer's functional passes found it at -20.2 ps and
did not improve it in 250 iterations. The ECO's route moved it to -3.8 ps. Every other
check passed, among them the bench, equivalence, the clocks, crossings, DRC and the routing
check.

The run was stopped after sign-off, at 03:42. Our own checks, the rule report, the hold
table and the views did not run on this block.

What changed after it
---------------------

d6a8234 adds a last hold pass to the ECO. After the repair passes, every endpoint still
under ECO_HOLD_MARGIN_PS (10 ps) at the fast corner gets a BUFx2 in front of it, for up
to eight rounds, where its setup slack at the slow corner leaves 50 ps. On this run's
routed block, in a scratch session with its SPEF, the pass found 13 endpoints under 10 ps,
fill_data_q[63]/SI among them, and inserted 14 buffers; fast hold went from -3.8 to +10.0 ps
in that session. The route driver now also moves on to a route of every signal net when
an attempt names no new pin without access point.
