full-3: make signoff end to end from a clean checkout
=====================================================

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` ran on a fresh clone of commit 2d4a3f3
with an empty build folder, on eleven threads. It built the block, ran the timing ECO and
sign-off on the ECO's block, and then ran our own checks. This is the first run in which
the one command went through every step. The block has the RTL with the scanner's token
credit (7a407bc).

Synthesis, the floorplan and placement ran first as ``make place`` in the same clone,
from 13:50 to 14:13. Synthesis and the floorplan ran at 2168deb, whose inputs for those
two stages are the same files as 2d4a3f3's, so their stage keys did not change when the
clone was moved on. Placement ran at 2d4a3f3, after a first attempt stopped on an error
in the new stitch code (a name that the flow's hook procedure could not see). ``make
signoff`` then ran from 14:14 to 16:33. It exited non-zero, because sign-off did not pass
and our clock-tree check failed. The Makefile ran the checks without -k, so that failure
kept the checks after it from running. They were run by hand afterwards (see below), and
``make signoff`` now uses -k.

Changes since full-2
--------------------

- The scan stitch puts a buffer on each scan port that has none (f25cef0, 2d4a3f3).
- The repair after the leaf-gate cloning works to 60% of the slew limit (f25cef0).
- The ECO repairs hold to a 10 ps margin, and it routes the whole block again from its
  guides if its incremental route stops or leaves violations (f25cef0).

Stage times
-----------

=========================== ============
stage                       time
=========================== ============
synthesis                   2 min 39 s
floorplan and grid          about 2 min
placement                   about 10 min
clock tree and repair       13 min 32 s
global route                4 min 42 s
detailed route              37 min 34 s
fill and final report       about 8 min
timing ECO                  45 min
ECO's final report and GDS  about 7 min
sign-off                    15 min, 11 jobs
own checks                  about 7 min up to the clock tree's failure
=========================== ============

Global route ended with no overflow (M2 32.7%, M3 27.3%, M7 0.3% used). The detailed route
went from 23,391 violations after the first pass to 0 after the eighth.

Clock tree
----------

205 inferred gates became 559 leaf gates, and 167 leaf buffers took the ungated
registers. The repair after the cloning, now to 60% of the slew limit, added 147 buffers
in 66 nets. The branch balance put eight delay buffers in front of early branches::

    [INFO FLW-0990] balance round 1, mean register arrival: u_gate_loader 308.8, u_gate_front 313.1, u_gate_array 350.9, u_gate_partial 376.4, side 316.7 ps
    [INFO FLW-0990] balance round 4, mean register arrival: u_gate_loader 386.1, u_gate_front 364.8, u_gate_array 377.1, u_gate_partial 373.0, side 369.6 ps

The tree step read a register spread of 106.7 ps at the slow corner, and the final report
of the ECO's block reads::

    CLOCK core_clk slow registers 8935 insertion min 261.8 mean 308.1 max 350.5 spread 88.7
    CLOCK core_clk fast registers 8935 insertion min 165.2 mean 198.6 max 233.1 spread 67.9

The tree of this run is that of full-2, with the SRAM clocks hung on the tree after it
was built. The leaf balance and the SRAM clock buffers on the tree came later (5554300),
see runs/full-4.rst.

Timing ECO
----------

::

    ECO before
    TIMING slow setup worst 5.0 total 0.0
    TIMING slow hold worst 11.6 total 0.0
    TIMING fast hold worst -8.5 total -261.2
    ECO shift mode, before its hold pass
    TIMING slow hold worst -45.8 total -170.1
    TIMING fast hold worst -52.7 total -204.1
    ECO flow mode, after the shift pass
    TIMING slow setup worst 5.0 total 0.0
    TIMING slow hold worst 20.3 total 0.0
    TIMING fast hold worst 10.0 total 0.0
    [INFO FLW-0992] 1077 cells added, 0 resized
    [INFO FLW-0994] 2146 nets to reroute
    [ERROR DRT-1231] Pin u_partial/g_lane\[6\].u_lane/partial_now\[8\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0996] incremental route stopped at 1 pins without access point: {u_partial/g_lane\[6\].u_lane/partial_now\[8\]$_DFFE_PP_/SE}
    [INFO FLW-0986] 84535 wires destroyed, whole block routed again from its guides

The functional pass found 1,036 endpoints under the 10 ps margin. Its closing line
(``Inserted 51 hold buffers``) counts only the last of its rounds: the two passes added
1,077 cells in all, every one a hold buffer. The repair of slew and load on the routed
parasitics changed nothing. It works on estimated parasitics, found none loaded
(EST-0027) and fell back to wire-load models, so it did not see the routed wires.

The incremental route stopped in its first pass on one scan-enable pin of an untouched
flop next to a new buffer, as in full-2. The fallback then destroyed every signal wire
and routed the block again from its guides: 23,249 violations after the first pass and 0
after the seventh. The flow's report on the result reads setup +2.6 ps at SS and hold
+1.0 ps at FF, 9 ps less hold than the ECO read before the reroute. Since the fallback
worked and the incremental attempt failed in both runs, the ECO now routes the whole block
at once (337ebc9).

Sign-off
--------

SIGNOFF FAIL, 24 passed; failed: slack, electrical; open: goals. Slack and electrical
failed only on their pending rows, under which nothing failed any more::

    FAIL  electrical   13 of 14 items passed, 279 s
            fail pending/*: nothing fails under the pending row croaker_wge:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 280 s
            fail pending/*: nothing fails under the pending row croaker_wge:slack: remove the row
            fail clock_skew_ns: 0.08873 (at most 0.08) [open: ...]

======================== ============================== ======================================
check                    full-2 (before its ECO)        full-3 (ECO's block)
======================== ============================== ======================================
setup, worst             +3.3 ps func SS                +2.6 ps func SS
hold, worst              -59.2 ps shift FF              +1.0 ps func and shift FF
slew                     56 pins over, 441.6 ps         0 over, worst 274.1 ps at SS (320)
port buffers             5 ports without                0
clock skew (goals)       96.6 ps                        88.7 ps (80)
clock latency (goals)    316.3 ps                       308.1 ps (350)
power                    70.59 mW                       70.57 mW
IR drop                  0.54%                          0.54% (3.77 mV)
DRC                      0 on 116 of 580 windows        0 on 116 of 580 windows
======================== ============================== ======================================

Both hold figures are of the same endpoint pair (u_gather/op_feature[12] into
u_loader/u_order/count[4][6]/SI). runs/signoff.csv is from this run.

Own checks
----------

``make signoff`` ran scan shift (PASS, 8 chains, 9,080 flops), four-state (PASS) and the
clock tree, which failed at the slow corner::

    corner slow: 8935 registers on core_clk
    insertion min 278.4 ps (u_partial/in_data[474]$_DFFE_PP_/CLK), max 373.7 ps (u_buffers/kmap_rhalf_q$_DFFE_PP_/CLK), mean 330.2 ps
    skew 95.3 ps
    FAIL: skew 95.3 ps is above 80 ps
    FAIL: insertion 373.7 ps is above 350 ps

The typical corner read 80.0 ps of skew and the fast corner 76.0 ps, both passing. The
latest register is again kmap_rhalf_q, on a side-branch leaf whose net carries the long
clock wire of a kernel-map SRAM. The remaining checks were run by hand afterwards with
``make -k checks`` on the ECO's block (full-3's clone, four threads):

=============================== ==============================================================
check                           result
=============================== ==============================================================
SLVT share                      PASS, 20.1% of 84,822 cells (28%)
core flops behind clock gates   PASS, 8,913 of 8,935 (99.8%)
idle ratio                      PASS, 8.4% (1.175 mW idle against 14.030 mW, standard cells)
rule report                     FAIL, trunk 1, padding 0, reserved tracks 0
damaged inputs                  PASS, every check fails on its damaged input
=============================== ==============================================================

The one trunk run is on the same side-branch net as in full-2::

    rule 1: clknet_1_1_0_core_clk_side runs 2.088 um on M3
    RULES trunk_layer 1
