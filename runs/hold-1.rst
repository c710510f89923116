hold-1: where release 1.0's hold cells went, and trials of the fixes
===================================================================

Release 1.0 (run full-9) spends 4,147 cells on hold: 3,727 at the clock tree step and 420
in the timing ECO. This record counts them by what they protect, on full-9's own
databases, and gives the trials that decided release 1.1's changes. Every trial ran the
flow's tree step on full-9's placed database (a copy of its build folder up to placement,
11 threads), or the ECO on full-9's routed block, so the figures compare with full-9's
directly.

Release 1.0 by endpoint class
-----------------------------

``make hold-table HOLD_BUILD=<full-9's build>`` (tests/scripts/hold_cells.py, commit
13e6ec3) takes every cell named hold<N> or port_hold<N> that is new since the stage before
and follows it forward through buffers to the pins that it protects. Where those pins are
logic gates (the resizer often buffers a gate input in front of the endpoint), it goes on
through the logic to the nearest register, SRAM or port pins. The ECO's passes are split by
the counts in its log. Counts on full-9:

=================  =========  ==========  =========  ========  =====
endpoint           tree step  ECO func 1  ECO shift  ECO port  total
=================  =========  ==========  =========  ========  =====
scan input               381         106          0         5    492
SRAM input             1,968          90          0         0  2,058
register data          1,377         190         12        16  1,595
clock gate enable          1           1          0         0      2
total                  3,727         387         12        21  4,147
=================  =========  ==========  =========  ========  =====

The second functional pass of the ECO added none. Within the classes:

- SRAM inputs: 1,999 on ``wd_in`` and 59 on ``addr_in``, 1,480 of them on the partial
  unit's four SRAMs (a_lo 662, a_hi 604, b_hi 145, b_lo 69) and 445 on the mask SRAMs.
  The kit's SRAM views ask 50 ps of hold at every corner, and each SRAM's clock pin was a
  sink level with the leaf drivers, so it arrived as late as the registers that write it.
  Those inputs had 408 to 716 ps of setup to spare at SS (sign-off's reports of full-9).
- Register data: ``u_loader/fill_data_q`` 822, the fill port's input register, whose leaf
  gates hang on the side branch 22 ps after the mean arrival at FF; ``u_partial/in_data``
  416, written from the MAC array's branch into the partial unit's, the latest branch; 357
  in 45 other groups.
- Scan inputs: every one of the 470 that a flop launches stands on a link between flops
  under different leaf drivers (915 of the 9,080 links cross drivers).

Every hold cell of full-9 was a BUFx2 (about 9.5 ps at FF), because the platform's
don't-use list bars the kit's hold cells with every fractional-drive cell (``*xp*``). An
HB4xp67 gives about 29 ps at FF for 1.4 times the area of a BUFx2.

Tree-step trials
----------------

All four read the same placement. The hold figures are the tree step's own, before and
after its repair (both corners loaded, MODE flow); insertion is at the slow corner after
the repair, from placement parasitics.

========= ================ ============ ========== =========================
trial     hold before,     endpoints    hold cells insertion min / mean /
          FF worst, total  under 10 ps             max (ps)
========= ================ ============ ========== =========================
full-9    -45.7, -15,418   1,831        3,727      297.6 / 312.0 / 334.3
t1        -41.3, -6,484    964          1,095      311.6 / 323.3 / 340.5
t3        -39.6, -5,768    848          967        298.8 / 315.4 / 334.3
t4        -44.5, -8,606    1,588        1,750      297.4 / 312.3 / 334.3
========= ================ ============ ========== =========================

full-9 used BUFx2 cells alone. t1, t3 and t4 free the HB cells for the hold repair. t1 hangs
each SRAM clock buffer at the level where its clock arrives earliest, t3 (d1b5896) only as
high as the SRAM's inputs need, and t4 does as t3 but places each moved buffer beside its
new driver.

Every moved SRAM buffer drives a long wire from a higher tree net, which loads that net:
in t1 the side branch's registers came 34 ps later before balancing (283.1 to 317.0 ps
mean) and the latest register 6 ps later. t3 moves a buffer only as far as its SRAM's
inputs need to meet hold with the flow's 10 ps margin before repair, which moved 13 of the
14 SRAMs one to three levels (the feature, gradient and mask SRAMs one, the partial SRAMs
two, the kernel-map SRAMs three, which still fall 2 to 8 ps short), and kept the latest register
where full-9 had it. t4 kept the tree's load by placing each moved buffer beside its new
driver, but the buffer then drives the whole wire to its SRAM and gains too little.
t3 was taken. Its 967 hold cells by class (the ECO columns are full-9's, for the split)::

    scan input               289
    SRAM input                 0
    register data            677   (u_partial/in_data 306, u_loader/fill_data_q 256)
    clock gate enable          1

Global route of t1 (the heavier of the SRAM settings) had no overflow, and its estimate
read setup -60.05 ps worst and -5,433 ps total at SS against full-9's -60.55 and -5,612 at
the same stage (the global-route estimate reads about 60 ps worse than the routed block).
t3 was not routed. The scan shift (tests/scripts/scan_shift.py) passed on t3's tree-step
database, with HB4 cells on 289 chain links.

ECO trials
----------

Both ran ``make eco`` on full-9's routed block before its ECO, at 11 threads.

t2 (the ECO of 5af55cc without its fix) freed the HB cells for every repair of the session
and then recovered leakage with ``repair_timing -recover_power``. The route of the changed
nets alone converged::

    [INFO FLW-0992] 375 cells added, 3281 resized, 2437 changed threshold voltage alone
    [INFO FLW-0994] 6390 nets to reroute
    [INFO DRT-0199]   Number of violations = 18148.
    [INFO DRT-0199]   Number of violations = 1058.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0945] ECO route: incremental
    [INFO FLW-0957] 17 clock trunk wires unchanged by the route, set back to ROUTED
    [INFO FLW-0999] ECO done in 42 min

No pin lost its access point, where full-2 and full-3 stopped on DRT-1231 beside new cells;
this trial does not show why those did. Sign-off's slack check on the result (``--only
slack,clocks``) read hold +5.4 ps at FF against full-9's +0.3, so the incremental route
takes much less of the ECO's 10 ps margin than the full route did. It also read setup
-96.4 ps at func SS on 37 endpoints::

    fail setup/func/SS: -0.096428 ns (at least 0), u_loader/fill_data_q[21]$_DFFE_PP_/QN
    to u_loader/u_popcount/part_count_q[8]$_DFFE_PP_/D; 37 of 20385 endpoints miss

The power recovery had taken the freed hold cells for small buffers: 2,813 buffers and
hold buffers became HB1 to HB4 cells, among them placement buffers with 20 to 30 fF of
load, whose slews reached 414 ps. Its sign-off runs of LVS and equivalence passed with the
HB cells in the netlist. 5af55cc frees the HB cells for the hold passes alone and holds
the placed ones during the recovery.

t5, 5af55cc's ECO on the same block, was stopped in its route to leave the memory to the
closing run. Its passes wrote 351, 3 and 20 hold-repair cells, and its recovery changed
2,427 cells to another threshold voltage and resized 1,015; runs/full-10.rst gives the same
ECO on full-10's block.
