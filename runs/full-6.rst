full-6: the restitch fixed, sign-off open on one hold path and one scan-enable net
================================================================================

``make signoff THREADS=11 SIGNOFF_ARGS=--record`` on a fresh clone of commit 88cbbd1,
from 23:13. Its build folder started as a copy of full-5's synthesis, floorplan and
placement, whose stage keys are the same at 4c2a369 and 88cbbd1, so the flow ran again
from the clock tree. full-5 had built those stages from an empty folder. Our own checks
and the hand-off views were started by hand on the ECO's block as soon as it was written,
beside make's sign-off run, so that they ended inside the session.

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 119 s
    PASS  lvs          7 of 7 items passed, 288 s
    FAIL  electrical   7 of 13 items passed, 391 s
            fail slew/func/SS: 35 pins over; worst u_array/g_input[1].g_output[1].u_cell/product_q[25]$_DFFE_PP_/SE 0.3471 ns (at most 0.32)
    FAIL  slack        30 of 36 items passed, 393 s
            fail hold/func/FF: -0.006882 ns (at least 0), scan_in[4] to u_control/u_sync_fabric_reset/q$_SDFF_PP0_/SI; 1 of 20380 endpoints miss
    PASS  power        4 of 4 items passed, 507 s
    PASS  gatesim      24 of 24 items passed, 895 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF FAIL croaker_wge (not signed off): 25 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The restitch fault of full-5 is gone: equivalence with synthesis passes. Two items fail:

- Slew. 35 scan-enable pins in one MAC cell's product register reach 347 ps at the slow
  corner against 320 ps. The tree step repairs slew on placement estimates with a 40%
  margin, and the ECO no longer repairs slew (61981e4), so a net that grows in routing
  is not mended. full-5, with the same tree step, passed.
- Hold. Chain 4 now starts at the second stage of the fabric-reset synchronizer, and its
  path from scan_in[4] misses by 6.9 ps at the fast corner in both modes (full-5: +2.3
  ps). The ECO's hold passes read the port's budget from the flow's constraints, which
  leave scan_in free, and reported +10.0 ps, so they did not see it.

Both want a last scripted ECO round on the routed block: a slew repair on the extracted
parasitics and a hold pass with sign-off's port budget on the scan inputs. Neither was
run in this session, and sign-off with --release was not run on this block either.

Figures
-------

======================================= ================================ ===============================
figure                                  full-5                           full-6
======================================= ================================ ===============================
setup, worst                            +4.3 ps func SS                  +10.1 ps func SS
hold, worst                             +2.3 ps FF                       -6.9 ps FF (scan_in[4])
insertion, own script SS                285.1 to 326.7 ps                283.6 to 325.8 ps
insertion, own script TT / FF (max)     255.1 / 217.5 ps                 254.1 / 216.9 ps
skew, own script SS / TT / FF           41.6 / 39.6 / 41.9 ps            42.2 / 40.0 / 41.7 ps
tree step hold buffers, ECO cells       3,729, 406                       3,727, 379
sign-off mean latency, skew             281.2 ps, 38.0 ps                280.7 ps, 37.6 ps
power, IR drop                          not read                         70.31 mW, 0.54% (3.80 mV)
area (cells and SRAMs)                  28,749 um2                       28,745 um2
======================================= ================================ ===============================

Five worst paths, from sign-off's reports::

    func SS setup  +10.1 ps u_array/g_input[0].g_output[1].u_cell/u_add/total_q[19] -> .../u_add/sum[5]
                   +10.2 ps  ... -> .../u_add/sum[14]
                   +10.2 ps  ... -> .../u_add/sum[3]
                   +10.8 ps  ... -> .../u_add/sum[2]
                   +10.9 ps  ... -> .../u_add/sum[1]
    func FF hold    -6.9 ps scan_in[4] -> u_control/u_sync_fabric_reset/q
                    +4.8 ps u_gather/op_feature[30] -> u_buffers/feature_rbank_q
                    +6.2 ps u_scanner/issue_pair[4] -> u_buffers/u_kmap_1/u_macro
                    +7.6 ps u_loader/stream_count[4] -> u_buffers/u_mask_1/u_macro
                    +7.8 ps u_loader/kmap_wdata[14] -> u_buffers/u_kmap_1/u_macro
    shift FF hold   -6.9 ps scan_in[4] -> u_control/u_sync_fabric_reset/q
                    +4.5 ps u_gather/op_feature[30] -> u_buffers/feature_rbank_q
                    +6.2 ps u_scanner/issue_pair[4] -> u_buffers/u_kmap_1/u_macro
                    +7.6 ps u_loader/stream_count[4] -> u_buffers/u_mask_1/u_macro
                    +7.8 ps u_loader/kmap_wdata[14] -> u_buffers/u_kmap_1/u_macro

Views
-----

``make views`` on the ECO's block, run by hand beside the sign-off run, ended with exit 0::

    lef_pins: 371 pins; signal pins by side and layer: S M5 108, W M4 261
    lef_pins: supplies on M9: VDD 13 rectangles, VSS 13 rectangles
    lef_tracks: MACRO croaker_wge, 1112 reserved M7 tracks (pitch 0.064, offset 0.032, every 4), 39539 OBS and 0 PIN rectangles on M7
    PASS: every reserved M7 track is free from edge to edge
    PASS: every compared arc within 5 ps at fast, slow, typical

The 108 compared arcs differ from the block's own timing by 3.9 ps at most. The LEF
check and the comparison both failed on their damaged cases for the planted reasons.

Own checks
----------

Scan shift through the 8 chains (9,080 flops), four-state, the clock tree at all three
corners, the SLVT share (20.9% of 80,754 cells), the gated flops (99.8%) and the idle
ratio passed on the ECO's block::

    idle: standard cells 1.150 mW (sequential 0.135, combinational 0.594, clock 0.421), macros 23.300 mW, 100.0% of pins annotated
    workload: standard cells 13.860 mW (sequential 3.340, combinational 8.370, clock 2.150), macros 23.900 mW, 100.0% of pins annotated
    idle ratio 8.3% (limit 15%)

The rule report failed on rule 1 alone::

    rule 1: clknet_2_1_0_core_clk_side runs 5.145 um on M4
    RULES trunk_layer 7
    RULES padding 0
    RULES reserved_track 0

All seven runs, 2.0 to 5.1 um on M4, are on the side branch's net again, as in full-4
and full-5 (clock-2).

``make rule-report`` on the same block and idle run wrote doc/rules-report.rst with the
same counts and exited non-zero on rule 1, and its damaged case failed as it must. The
damaged-input run of the idle-ratio check had not ended when this record was written.
