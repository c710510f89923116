clock-2: a shallower tree on the upper layers, and where the hold buffers went
=============================================================================

Trials on the placed database of full-4 (synthesis, floorplan and placement of commit
d033dbf), each running the flow's tree step and global route with a later commit's
scripts, four or six threads. Arrivals are at the core_clk registers at the slow corner.
The tree step reads placement parasitics, the global-route figures come from
``estimate_parasitics -global_routing`` after a fresh global route, and full-4's routed
figures from its own SPEF with one corner loaded.

Where full-4's insertion delay came from
----------------------------------------

The latest register of full-4, in the partial unit, reads 376.6 ps on the routed block
before the ECO and 377.6 ps after it, from the SPEF of each. The 352.5 ps in full-4's
record as "before the ECO" was the flow's own report, not the SPEF, so the ECO moved the
latest arrival by 1 ps, not 25. Its path::

    core_clk (port, 155 um on M6 and M7)          arrives  37.3 ps
    clkbuf_0_core_clk, clkbuf_1_0__f_core_clk     out      94.5
    u_gate_partial/u_icg (ICGx4)                  out     117.4
    clkbuf_0 .. clkbuf_3_4_0_partial_gclk         out     254.3
    net clknet_3_4_0_partial_gclk, 83 um M3, 98 um M4      299.2 at the next buffer
    clkbuf_leaf_83_partial_gclk                   out     341.8
    u_partial/_12918_ (leaf ICGx3)                out     376.1

Every net of the tree below the first-row gates ran on M2 to M4, whose resistance is two
to four times M6's, and one of them took 45 ps from its driver to its last sink. Two
buffer levels over the five sinks at the root took 47 ps for under 3 um of wire.

Clock layers at global route (full-4's tree)
--------------------------------------------

================================ ========== ========== ========== ==========
clock nets above the leaves on   min (ps)   mean (ps)  max (ps)   overflow
================================ ========== ========== ========== ==========
M2 to M7                         387.8      406.3      458.2      0
M5 to M7                         363.3      376.6      403.4      0
M6 to M7                         343.8      360.9      385.4      0
================================ ========== ========== ========== ==========

The global-route estimate reads higher than the routed SPEF (full-4: 458.2 ps against
376.6 ps at the latest register), so only the differences count. The flow's own estimate
at global route had been wrong since the trunk reroute: a route restricted to the trunk
nets leaves only those in the router's memory, so every other clock net read no wire.
Commit 063b7d7 gives every clock net above the leaf drivers M6 and M7 in the first
route.

Tree trials
-----------

================================== ================== ================== =============
trial                              tree step (ps)     global route (ps)  hold buffers
================================== ================== ================== =============
full-4's tree (record)             346.1 to 382.3     343.8 to 385.4     6,577
clock wires estimated on M6        leaves to 386.5    346.4 to 384.8     5,963
same, sink clusters of 30          leaves to 379.7    330.0 to 381.2     6,788
e4d2e36, chains restitched         330.4 to 360.3     346.4 to 384.8     3,551
4c2a369, one root buffer, balance  297.6 to 334.3     not read           3,729
================================== ================== ================== =============

Larger sink clusters gave a lower mean but a wider spread and more hold buffers, so they
were not taken. In the e4d2e36 trial the branch balance put one more 25.5 ps buffer in
front of the loader's gate, then 14.1 ps early, and the loader ended 11.4 ps after the
latest branch::

    [INFO FLW-0990] balance round 3, mean register arrival: u_gate_loader 346.1, u_gate_front 350.4, u_gate_array 359.6, u_gate_partial 356.8, side 358.0 ps
    [INFO FLW-0990] balance round 4, mean register arrival: u_gate_loader 371.6, u_gate_front 350.4, u_gate_array 359.6, u_gate_partial 356.8, side 358.0 ps

Since d549209 a branch takes another buffer only while it stays within 3 ps above the
latest, and the leaf balance takes up the rest in finer steps. With the single root
buffer of 4c2a369 the latest branch starts 23 ps earlier::

    [INFO FLW-0990] balance round 1, mean register arrival: u_gate_loader 271.3, u_gate_front 275.7, u_gate_array 310.3, u_gate_partial 337.2, side 283.1 ps
    [INFO FLW-0990] balance round 3, mean register arrival: u_gate_loader 323.7, u_gate_front 328.0, u_gate_array 337.2, u_gate_partial 333.6, side 332.6 ps
    CLOCK core_clk slow registers 8935 insertion min 297.6 mean 312.0 max 334.3 spread 36.7

Global route of that trial had no overflow, with M7 at 1.0% and M6 at 10.5%.

Hold buffers
------------

A hold buffer here is a cell named hold<N>, new since the stage before and not on a clock
net, followed forward to the register or SRAM pin it protects. Counts on full-4:

============================== ============== ============== ======== ==============
endpoint                       tree step      ECO, func 1    ECO,     ECO, func 2
                                                             shift
============================== ============== ============== ======== ==============
scan input (SI)                3,572          732            0        177
SRAM inputs                    1,454          100            0        2
register D                     1,544          226            10       43
other                          7              7              0        0
total                          6,577          1,065          10       222
============================== ============== ============== ======== ==============

Causes, from the same reading:

- Scan links. The chains were stitched by location before the leaf drivers existed, and
  6,045 of 9,080 links joined flops under different leaf drivers. All 4,481 SI buffers
  stand on those links. Across two drivers the common path gives about 17 ps of
  pessimism back on average, under one driver about 27 ps. Since e4d2e36 each chain is
  stitched again by leaf driver at the tree step: 915 links cross drivers, the scan
  shift still passes through every chain, and the tree step's repair added 3,551 buffers
  against 5,963 on the same tree without it.
- SRAM inputs. The kit's SRAM views ask 50 ps of hold at every corner, and the SRAM clock
  pins arrived up to 33 ps after the launching flops. The kit's hold cells (HB*xp67) are
  barred by the platform's don't-use list. Not changed here.
- Loader fill registers. 990 of the D buffers are on u_loader/fill_data_q, whose leaf
  gates on the side branch took 63 ps from clock to gated clock against 15 to 25 ps
  elsewhere. Not changed here.
- Common clock path pessimism removal is on in the flow (sta_crpr_enabled 1) and worth
  9.8 ps of worst hold on the routed block, so there is nothing to gain there.

Worst hold at the fast corner with sign-off's constraints: routed block -11.9 ps (func)
and -79.0 ps (shift, the reset bypass from fabric_rst_n), after the ECO +3.85 ps and
+1.63 ps.

Rule 1 in full-4
----------------

The six runs on M4 that the rule report found after the ECO were already in the routed
block before it, with a seventh of 2.1 um on M2. All stand on clknet_2_1_0_core_clk_side
along y = 73.4 um between x = 13 and 39 um, where the route stepped down from M6 past
signal wires on M6. No power shape stands there. The guides of the net were on M6 and
M7 with pin stacks only, so the detailed router left its guides to make those steps.
Its layer range is one for all nets, and nothing in this flow pins a single net to M6
and M7 in detailed routing. Not fixed here.

Not run
-------

No trial was routed in detail, so the routed figures come from the closing run only. The
trials with sink clusters and the e4d2e36 trial were not timed for setup at global
route.
