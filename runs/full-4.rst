full-4: the tree with balanced leaves
=====================================

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` on a clone of commit d033dbf, from
16:35. Its build folder started as a copy of full-3's, taken after full-3's placement, so
synthesis, the floorplan and placement were not run again: their stage keys, the
checksums of their inputs, are the same at d033dbf as at 2d4a3f3. The flow ran again
from the clock tree. The block differs from full-3 in the tree step (5554300) and in the
ECO's route, which now routes the whole block from its guides at once (337ebc9).

Changes since full-3
--------------------

- Each SRAM's clock buffer stands beside its pin before the tree is built, so the tree
  builder balances it with the leaf drivers. In full-3 the buffers were hung on the
  tree afterwards, and a kernel-map SRAM drew a long wire on the side branch.
- After the branch balance, leaf drivers more than 20 ps ahead of the 90th percentile of
  their clock's leaves are slowed a step a round, by a slower master or a delay buffer.

Clock tree
----------

::

    [INFO FLW-0963] 14 SRAM clock pins behind buffers of their own on the tree
    [INFO FLW-0983] leaf round 1, leaf driver means: core_clk 331.0 to 408.3, target 390.4; fabric_clk 85.3 to 91.3, target 90.9 ps
    [INFO FLW-0983] leaf round 7, leaf driver means: core_clk 368.9 to 407.0, target 390.4; fabric_clk 85.3 to 91.3, target 90.9 ps
    [INFO FLW-0984] leaf balance: 490 leaf drivers on a slower master, 134 delay buffers in front of leaf drivers, 3 steps taken back

============================== ======================== ========================
register clock arrivals, SS    full-3                   full-4
============================== ======================== ========================
tree step (placement RC)       305.8 to 412.5 ps, 106.7 346.1 to 382.3 ps, 36.2
routed, before the ECO         261.7 to 349.6 ps, 87.9  295.4 to 352.5 ps, 57.1
============================== ======================== ========================

The tree's hold repair needed 6,577 buffers, against 7,141 in full-3. Routed, the spread
grew from 36.2 to 57.1 ps. The upper tree nets are routed on whatever layers the router
chose, and the tree step's estimate takes M5 for all of them.

Route and ECO
-------------

Global route ended with no overflow (M2 32.6%, M3 27.1%, M7 0.3%), and the detailed
route went from 23,132 violations after the first pass to 0 after the seventh (35 min 51
s). Before the ECO the flow read setup +5.3 ps at SS and hold -11.9 ps at FF.

The ECO's functional hold pass reached the 1% buffer cap with the worst endpoint at
+8.7 ps (1,265 endpoints under the 10 ps margin at the start). The shift pass started at
-91.8 ps (SS) and -79.1 ps (FF) and ended above 10 ps. The passes added 1,297 cells, and
the whole block was then routed again from its guides::

    [INFO FLW-0992] 1297 cells added, 0 resized
    [INFO FLW-0994] 2578 nets to reroute
    [INFO FLW-0986] 83899 wires destroyed, whole block routed again from its guides

The route went from 23,486 violations after the first pass to 0, and the ECO took 38
minutes in all. The flow's report on the result reads setup +4.2 ps at SS and hold
+3.9 ps at FF, with a register spread of 57.6 ps at SS. The ECO's repair of slew on the
routed parasitics, removed since (61981e4), changed nothing here either.

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed, 256 s
    PASS  slack        36 of 36 items passed, 260 s
    PASS  drc          3 of 3 items passed, 885 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS croaker_wge: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

======================== ============================== ==============================
figure                   full-3                         full-4
======================== ============================== ==============================
setup, worst             +2.6 ps func SS                +4.2 ps func SS
hold, worst              +1.0 ps func and shift FF      +1.6 ps shift FF
slew, worst at SS        274.1 ps (320)                 300.9 ps (320)
clock skew (goals)       88.7 ps                        57.9 ps (80)
clock latency (goals)    308.1 ps                       312.9 ps (350)
port skew                46.2 ps                        30.2 ps
power                    70.57 mW                       70.60 mW
IR drop                  0.54% (3.77 mV)                0.70% (4.93 mV)
DRC                      0 on 116 of 580 windows        0 on 116 of 580 windows
======================== ============================== ==============================

The worst hold path runs from fabric_rst_n to u_control/u_sync_acknowledge/q in shift
mode at FF (+1.6 ps). In func at FF it runs from a partial-unit register into an SRAM
write-data pin (+3.9 ps). runs/signoff.csv is from this run. The bench of d033dbf
already has the two new runs of runs/bench-3.rst, and gatesim passed 24 of 24 with them
on this block's netlists.

Own checks
----------

``make signoff`` ran our checks with -k on the ECO's block. It ended at 19:03 and exited
non-zero, because the clock-tree check and the rule report failed.

=============================== ==============================================================
check                           result
=============================== ==============================================================
scan shift                      PASS, 8 chains, 9,080 flops
four-state                      PASS, no control output unknown after reset
clock tree                      FAIL at SS on insertion only (see below); TT and FF pass
SLVT share                      PASS, 19.8% of 84,619 cells (28%)
core flops behind clock gates   PASS, 8,913 of 8,935 (99.8%)
idle ratio                      PASS, 8.7% (1.230 mW idle against 14.140 mW, standard cells)
rule report                     FAIL, trunk 6, padding 0, reserved tracks 0
damaged inputs                  PASS, every check fails on its damaged input
=============================== ==============================================================

::

    corner slow: 8935 registers on core_clk
    insertion min 315.8 ps (u_control/u_sync_enable/first$_SDFF_PP0_/CLK), max 377.6 ps (u_partial/event_pass_cycles[2]$_DFFE_PP_/CLK), mean 335.3 ps
    skew 61.8 ps
    FAIL: insertion 377.6 ps is above 350 ps
    rule 1: clknet_2_1_0_core_clk_side runs 7.989 um on M4
    RULES trunk_layer 6

Skew now passes at every corner (61.8, 59.0 and 61.5 ps at SS, TT and FF, against
95.3, 80.0 and 76.0 in full-3). The leaf balance lifts the early leaves and leaves the
latest where they were, so the insertion delay's maximum did not fall (377.6 ps against
373.7). All six trunk runs are on the side branch's upper net, which now also feeds the
SRAM clock buffers; full-3 had one run of 2.1 um on the same branch. The routes were not
read further.
