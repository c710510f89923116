full-5: the shallow tree, from an empty folder, with a broken restitch
======================================================================

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` on a fresh clone of commit 4c2a369 with
an empty build folder, from 20:54 to 23:30. It was the closing run of the tree work
in clock-2: every clock net above the leaf drivers on M6 and M7, clock wires estimated
on M6, the scan chains restitched by leaf driver, one root buffer, the bounded branch
balance, and the ECO keeping the clock wires. Sign-off failed on equivalence, because
the restitch script had rewired one functional buffer. The clock and timing figures
below stand, since the faulty nets carry data only, but the block is not signed off.

What broke
----------

::

    FAIL  equiv        5 of 6 items passed, 408 s
            fail registers: 23 of 9081 registers' next states differ from the synthesised netlist: u_array.g_input[1].g_output[2].u_cell.u_add.sum[10], ...
    FAIL  gatesim      15 of 24 items passed, 620 s
            fail final/test=dense: fails from seed1, seed2, seed3, ones: BENCH FAIL dense: 27 errors, after: ERROR 20119.375 ns core cycle 16096: drain mismatch in group 0 beat 1 (offset 0, quarter 1)
    FAIL  rtl          5 of 6 items passed, 784 s
    SIGNOFF FAIL croaker_wge (not signed off): 22 passed; failed: gatesim, equiv, rtl, power, ir

Power and IR failed with them, since the activity for both comes from the workload run
on the final netlist. On full-4's placement, equivalence passed on the tree step's
database of the trial without the restitch (clock-2, clock wires estimated on M6) and
failed in the same 23 registers on the e4d2e36 trial with it, and on the placed
database with the restitch alone. The restitch moved the scan_out buffer's
input by taking the first pin on the old chain end's net that led to the buffer. Where
repair had put a buffer between the last flop and the scan_out buffer, and that buffer
also drove the last flop's own logic, the script moved that buffer's input, and with it
the flop's functional loads, to the new last flop. Commit 88cbbd1 takes the scan_out
buffer itself off its net and removes only buffers left driving nothing. Equivalence then
passes on the restitched placement (6 of 6 items, 28 link buffers removed).

Clock tree
----------

::

    [INFO FLW-0975] scan links across leaf drivers: 6045 before, 915 after; 2 link buffers removed
    [INFO FLW-0990] balance round 3, mean register arrival: u_gate_loader 323.7, u_gate_front 328.0, u_gate_array 337.2, u_gate_partial 333.6, side 332.6 ps
    [INFO FLW-0991] 7 delay buffers put in front of early branches
    [INFO FLW-0984] leaf balance: 293 leaf drivers on a slower master, 54 delay buffers in front of leaf drivers, 4 steps taken back

============================== ========================= =========================
core_clk register arrivals, SS full-4                    full-5
============================== ========================= =========================
tree step (placement RC)       346.1 to 382.3 ps         297.6 to 334.3 ps
routed, before the ECO (SPEF)  to 376.6 ps               to 326.0 ps
after the ECO, own script      315.8 to 377.6 ps         285.1 to 326.7 ps
skew, own script SS / TT / FF  61.8 / 59.0 / 61.5 ps     41.6 / 39.6 / 41.9 ps
sign-off mean latency, skew    312.9 ps, 57.9 ps         281.2 ps, 38.0 ps
hold buffers, tree step        6,577                     3,729
hold cells, ECO                1,297                     406
============================== ========================= =========================

The latest register is now in the MAC array, under the array gate, with the tree nets
on M6 and M7 (clknet_4_0_0_array_gclk: 57 um on M6, 61 um on M7). Insertion delay at the
slow corner has 23 ps left below 350 ps. The ECO kept the clock wires, and the latest
arrival moved by 0.7 ps.

Route and ECO
-------------

Global route had no overflow (M2 33.1%, M7 1.0%). The detailed route ended clean after
its iterations in 31 minutes. The ECO's route with the clock wires kept ended clean::

    [INFO FLW-0992] 406 cells added, 1 resized
    [INFO FLW-0986] 80878 signal wires destroyed and routed again from their guides, clock wires kept
    [INFO FLW-0999] ECO done in 36 min

Sign-off figures
----------------

=========================== =============================== ===============================
figure                      full-4                          full-5
=========================== =============================== ===============================
setup, worst                +4.2 ps func SS                 +4.3 ps func SS
hold, worst                 +1.6 ps shift FF                +2.3 ps func and shift FF
port skew                   30.2 ps                         20.7 ps
DRC                         0 on 116 of 580 windows         0 on 116 of 580 windows
equivalence, gatesim        pass                            fail (restitch fault above)
power, IR                   70.60 mW, 0.70%                 not read (activity failed)
=========================== =============================== ===============================

Five worst setup paths at SS (func) and hold paths at FF, from sign-off's reports::

    func SS setup  +4.3 ps  u_array/g_input[1].g_output[1].u_cell/u_add/total_q[17] -> .../u_add/sum[3]
                   +6.1 ps  u_array/g_input[0].g_output[1].u_cell/u_add/total_q[19] -> .../u_add/sum[14]
                   +7.0 ps  u_array/g_input[0].g_output[1].u_cell/u_add/total_q[19] -> .../u_add/sum[3]
                   +7.2 ps  u_array/g_input[0].g_output[1].u_cell/u_add/total_q[19] -> .../u_add/sum[5]
                   +7.5 ps  u_array/g_input[0].g_output[1].u_cell/u_add/total_q[19] -> .../u_add/sum[1]
    func FF hold   +2.3 ps  scan_in[4] -> u_control/u_sync_fabric_reset/q
                   +4.5 ps  u_gather/op_feature[30] -> u_buffers/feature_rbank_q
                   +7.5 ps  u_loader/kmap_wdata[14] -> u_buffers/u_kmap_1/u_macro
                   +7.5 ps  u_scanner/issue_pair[2] -> u_buffers/u_kmap_0/u_macro
                   +7.9 ps  u_scanner/issue_pair[9] -> u_buffers/u_kmap_1/u_macro
    shift FF hold  +2.3 ps  scan_in[4] -> u_control/u_sync_fabric_reset/q
                   +4.2 ps  u_gather/op_feature[30] -> u_buffers/feature_rbank_q
                   +7.0 ps  fabric_rst_n -> u_control/u_sync_acknowledge/q
                   +7.5 ps  u_loader/kmap_wdata[14] -> u_buffers/u_kmap_1/u_macro
                   +7.5 ps  u_scanner/issue_pair[2] -> u_buffers/u_kmap_0/u_macro

Own checks
----------

Scan shift (8 chains, 9,080 flops), four-state, the clock tree at all three corners, the
SLVT share (20.8% of 80,794 cells) and the gated flops (99.8%) passed on the ECO's
block. The rule report on the routed block before the ECO counts five trunk runs on M4,
2.8 to 7.5 um, on clknet_2_1_0_core_clk_side along y = 73.4 um, as in full-4 (clock-2),
and nothing for rules 2 and 3. On the ECO's block it counts six: the same five and
2.2 um on clknet_0_core_clk_side, so the ECO's route, which kept the clock wires as its
starting point, still changed one of them. The idle ratio reads the same netlist as the failed
gate-level runs and stopped on their bench errors, and for the same reason its damaged
case failed on the errors rather than on its planted idle figure, so the damaged-input
target failed too.

Not run: the hand-off views and the rule report target, which came after 4c2a369, and
the release sign-off.
