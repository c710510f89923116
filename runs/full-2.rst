full-2: make signoff from a clean checkout, stopped by the ECO
=============================================================

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` on a fresh clone of commit c8eeba0,
from an empty build folder, with twelve threads. The one command built the block to GDS,
and ran the timing ECO on the routed database, which failed in its route. Sign-off on the
ECO's block (``-D variant=eco``) and our own checks therefore did not run from the command.
It started at 09:02 and stopped at 12:09, when the ECO failed (see below).

The RTL is that of the freeze (85c1781). The scanner's token credit (7a407bc), which
fixes a lost tile event that a later bench run found (runs/bench-2.rst), is not in this
block. The run's first attempt was stopped by hand during the clock tree's hold repair,
which looked stalled at one endpoint for 3,000 iterations. Rerun unchanged, the repair
converged 1,800 iterations later (7,280 buffers), so the stop was a mistake and cost 25
minutes.

Changes since full-1
--------------------

- Register arrays are mapped to flops entry by entry in synthesis, so that the loader's
  population-order flops keep the RTL's names (rtl check of full-1).
- The flow times mode flow (func with scan_en free), so placement buffers the scan-enable
  net and the tree's hold repair sees the scan paths.
- Timing repair clones no gates (full-1's unclocked register), and the leaf gates'
  enables are rebuffered after cloning.
- The ECO repairs hold in shift mode in a pass of its own, with a 15 ps margin.
- ``make signoff`` runs the ECO and judges its block.

Stage times
-----------

=========================== ============
stage                       time
=========================== ============
synthesis                   2 min 48 s
floorplan and grid          2 min 2 s
placement                   10 min 53 s
clock tree and repair       13 min 25 s
global route                4 min 24 s
detailed route              35 min 6 s
fill and final report       8 min 29 s
timing ECO (failed)         1 h 43 min
sign-off (by hand)          17 min, 11 jobs
own checks (by hand)        about 25 min, beside sign-off
=========================== ============

Synthesis gave 78,186 cells (72,273 logic cells) and 27,461.5 um2 with the SRAMs, so the
die grew to 284.58 x 191.16 um (core 280.26 x 186.84 um). Global route ended with no
overflow (M2 32.7%, M3 27.3%, M7 0.3% used). Detailed routing went from 22,913
violations after the first pass to 0 after the seventh, and the flow's antenna check
found none.

Clock tree
----------

205 inferred gates became 591 leaf gates, and 170 leaf buffers took the ungated
registers. Nine delay buffers went in front of early branches, and the last round
overshot the latest branch by 9 ps::

    [INFO FLW-0990] balance round 1, mean register arrival: u_gate_loader 311.1, u_gate_front 309.9, u_gate_array 353.3, u_gate_partial 378.2, side 319.6 ps
    [INFO FLW-0990] balance round 4, mean register arrival: u_gate_loader 388.2, u_gate_front 387.0, u_gate_array 379.4, u_gate_partial 374.7, side 372.6 ps

The final report of the routed block (flow extraction) reads::

    CLOCK core_clk slow registers 8928 insertion min 263.6 mean 316.3 max 360.2 spread 96.6
    CLOCK core_clk fast registers 8928 insertion min 166.1 mean 202.9 max 242.0 spread 76.0

The spread grew from full-1's 53 ps (at the tree step) to 106 ps, with the new placement
of the same RTL. A look at the tree step's database by leaf driver (a scratch script, not
committed) put the latest registers under the array gate's west leaves (array cells
g_input[0] at x = 20 to 40 um), about 100 ps after its east leaves near the die centre,
and one register on the side branch behind a long-wire buffer that repair put on the
clock net. The tree builder did not balance the array gate's own subtree.

Timing ECO
----------

::

    ECO before
    TIMING slow setup worst 3.3 total 0.0
    TIMING slow hold worst -25.3 total -40.9
    TIMING fast hold worst -12.1 total -97.0
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 920 hold buffers.
    [WARNING FLW-0988] functional hold repair stopped: RSZ-0060
    ECO shift mode, before its hold pass
    TIMING slow hold worst -35.3 total -135.2
    TIMING fast hold worst -48.4 total -191.4
    [INFO RSZ-0032] Inserted 9 hold buffers.
    ECO flow mode, after the shift pass
    TIMING slow setup worst 2.6 total 0.0
    TIMING slow hold worst 22.4 total 0.0
    TIMING fast hold worst 4.2 total 0.0
    [INFO RSZ-0032] Inserted 13 hold buffers.

The functional pass reached the 1% buffer cap with 3,874 endpoints under the 15 ps
margin, but every hold check was met when it stopped. The repairs added 3,818 cells
and left 7,545 nets to reroute (full-1: 920).

The ECO's route then failed. The first detailed route named three pins without an access
point (DRT-1231), all on scan inputs of untouched flops next to new cells::

    [ERROR DRT-1231] Pin u_array/g_input\[0\].g_output\[2\].u_cell/product_q\[8\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_loader/u_order/order\[61\]$_DFFE_PP_/SI does not have access point
    [ERROR DRT-1231] Pin u_loader/base_table\[1\]\[276\]$_DFFE_PP_/SI does not have access point

The retry of that commit rerouted one pin's net per attempt, so it took three more
attempts of 10 to 22 minutes each. The last one got through, but its iterations 3 to 20
took no time and left the count at 1,157 (748 shorts, 208 metal spacing, 150 end-of-line
keep-outs, mostly between new hold-buffer nets and untouched nets on M2)::

    [INFO DRT-0199]   Number of violations = 1157.
    [ERROR FLW-0997] ECO route left 1157 violations, see eco_route_drc.rpt

So ``make signoff`` stopped after the ECO, at 12:09, without sign-off. We take it that the
failed attempts left wiring in the database that the next attempt treated as fixed, but
this was not examined. Commit 7bd9fdc now reroutes the nets of every named pin in one
retry. A trial of it on the same routed block (``make eco ECO_DB=...`` on seven threads)
met the same three pins after the first pass and rerouted all three nets in one retry::

    [WARNING FLW-0996] rerouting net8865 after DRT-1231 at u_array/g_input\[0\].g_output\[2\].u_cell/product_q\[8\]$_DFFE_PP_/SE
    [WARNING FLW-0996] rerouting net14074 after DRT-1231 at u_loader/base_table\[1\]\[276\]$_DFFE_PP_/SI
    [WARNING FLW-0996] rerouting net14136 after DRT-1231 at u_loader/u_order/order\[61\]$_DFFE_PP_/SI

The retry had not finished when the session stopped, so whether it routes clean is open. Sign-off (``signoff run ... -D variant=base -j 11 --record``) and
our checks (``make -k checks``) were then run by hand in the same build folder on the
routed block before the ECO, so that every check has a figure. The Makefile now does the
same by itself when the ECO fails.

Sign-off on the routed block before the ECO
-------------------------------------------

``signoff run signoff/croaker_wge.toml -D variant=base -j 11 --record``::

    PASS  placement    4 of 4 items passed, 46 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  bench        15 of 15 items passed, 108 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  grid         7 of 7 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 298 s
    OPEN  electrical   6 of 13 items passed, 418 s
            fail slew/func/SS: 56 pins over; worst u_partial/u_drain/_2402__leaf29/SE 0.4416 ns (at most 0.32)
            fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3], scan_in[4], scan_in[5], scan_out[0]
    PASS  parasitics   3 of 3 items passed, 421 s
    OPEN  slack        30 of 36 items passed, 423 s
            fail hold/func/SS: -0.023906 ns (at least 0), scan_in[6] to u_gather/op_gradient[19]$_DFFE_PP_/SI; 3 of 20395 endpoints miss
            fail hold/func/FF: -0.012112 ns (at least 0), u_loader/kmap_we$_SDFF_PP0_/QN to u_buffers/u_kmap_0/u_macro/we_in; 30 of 20395 endpoints miss
            fail hold/shift/FF: -0.059225 ns (at least 0), fabric_rst_n to u_control/tail_valid$_SDFF_PP0_/D; 34 of 20395 endpoints miss
    PASS  corners      11 of 11 items passed, 423 s
    PASS  macros       15 of 15 items passed, 685 s
    PASS  clocks       16 of 16 items passed, 821 s
    PASS  exceptions   3 of 3 items passed, 821 s
    PASS  sdc          21 of 21 items passed, 821 s
    PASS  routing      6 of 6 items passed, 910 s
    PASS  drc          3 of 3 items passed, 976 s
    PASS  mutants      2 of 2 items passed, 1011 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail clock_skew_ns: 0.096595 (at most 0.08)
    SIGNOFF FAIL croaker_wge (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir, constrained, goals; open: slack, electrical

structure, equiv, rtl, crossings, power, ir, gatesim and constrained failed only on their
pending rows from full-1, which nothing failed under any more::

    FAIL  rtl          ...
            fail pending/*: nothing fails under the pending row croaker_wge:rtl: remove the row
            note: not a full proof: 328 of 29760 compare points rest on 20000 random cycles

Their rows are now removed. Since the synthesis change the rtl check pairs every register
with the RTL, and it found no difference; 328 of its 29,760 compare points rest on random
cycles rather than a proof. The
workload's power is 70.59 mW at TT, and static IR drop 0.54% (3.77 mV) on VSS and 0.48%
on VDD. The DRC deck ran on 116 of the 580 windows. runs/signoff.csv holds the run's
figures.

Hold is judged here before any ECO. The ECO's three passes had met every hold check in
its own timing before its route failed, with the flow's extraction.

Own checks
----------

``make -k checks`` on the same database and SPEF:

============================ =========================================================
check                        result
============================ =========================================================
scan shift                   PASS, 8 chains, 9,073 flops
four-state after reset       PASS, no control output unknown
clock tree, slow             FAIL, insertion 280.1 to 383.8 ps, skew 103.7 ps
clock tree, typical          FAIL, insertion 213.1 to 301.9 ps, skew 88.8 ps
clock tree, fast             FAIL, insertion 176.2 to 257.7 ps, skew 81.5 ps
SLVT share                   PASS, 20.1% of 83,631 cells
flops behind clock gates     PASS, 8,906 of 8,928 (99.8%)
idle ratio                   PASS, 8.2% (1.154 mW idle, 14.010 mW workload)
rules on the routed block    FAIL, trunk 1 (3.456 um on M4 of clknet_1_1_0_core_clk_side), padding 0, reserved 0
checks on damaged inputs     PASS, every check fails on its damaged input
============================ =========================================================

The latest register at every corner is u_buffers.kmap_rhalf_q, alone behind a side-branch
leaf buffer near the kernel-map macros, which a long-wire buffer of the tree step drives.
Without it the slow corner's latest arrivals are the array gate's west leaves.

Still open
----------

- The ECO's route (eco_route in the pending list), then sign-off on the ECO's block.
- A rebuild with the token credit (7a407bc).
- Clock skew and insertion: balance the array gate's subtree and give the far side-branch
  register a closer leaf.
- The slew on the drain's cloned leaf gates' scan enables and the five unbuffered scan
  ports.
