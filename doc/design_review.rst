Design review
=============

The plan was reviewed against the requirements before design work. Each finding below
is a case that fails on the plan as first written, with its fix and the test or run
that covers it. The second table holds later cases on the plan as fixed.

Findings on the first plan
--------------------------

== ============================================== ======== ================================================= ===================================================
#  failing case                                   severity fix                                               covered by
== ============================================== ======== ================================================= ===================================================
1  The idle slot after an offset's last pair      serious  Ranks 0 and 1 load their product (a -0 product     bench run review (back-to-back offsets of one and
   reaches S5 before A is final, so the merge              loads +0), and the merge takes the adder in the    two pairs, last product +0 and -0), compared bit for
   reads a stale sum or steals the next rank 0.            next offset's rank-0 slot. One idle slot stays.    bit with the reference model
2  A registered drain_ready can't tell at the     serious  drain_ready drives the hold enable of the drain    bench run review (drain_ready toggling every cycle)
   edge whether the beat was taken, so a beat is           output register directly.                          and random stalls; port budget in sign-off timing
   skipped or sent twice.
3  Three one-pair offsets merge at m, m+2, m+4,   serious  Two-entry write buffer that writes in read-free    bench run review (runs of one-pair offsets); RTL
   and the single-port partial SRAM sees a read            cycles, and reads compare with every write in      assertion that no partial macro reads and writes in
   and a write in one cycle.                               flight.                                            one cycle
4  Forwarding only at a tile switch reads a       serious  Set tag on every offset from issue, and the newest bench run review (same offset across a tile
   stale word when offset k is the second offset           match of set and offset among all writes in        boundary, as second offset after a one-pair first
   of the next tile, and adds across groups.               flight, never across sets.                         offset, and across a group boundary)
5  An empty group-end tile writes nothing, so     serious  Every tile sends an end-of-tile token, and the     bench run review (empty group-end tile) and sparse
   the group never drains.                                 group switch follows the token.                    (empty tile mid-group)
6  fabric_rst_n through a synchronizer drops a    serious  fabric_rst_n is released on a fabric_clk edge and  bench run fabric_reset (write then read in the first
   write in the first cycle after release while            used directly, and hreadyout is forced high while  cycle after release, alone and with a core reset)
   hreadyout answers OKAY.                                 it is low.
7  A core reset while idle leaves state behind    serious  The synchronized core reset opens every clock      bench run core_reset (reset while idle with a group
   closed clock gates, and the next group drains           gate, and its minimum length covers the gate       open, then a group-end tile, at the minimum length)
   old sums.                                               latches and the longest pipeline.
8  With the partial row as [A lo][A hi][B lo]     serious  Row [A lo MY][lanes 0-3][B lo R0][A hi MY]         placement run: congestion map and layout picture;
   [B hi], each lane group sits a macro away from          [lanes 4-7][B hi R0], channels of at least 20 um,  floorplan check in CI holds the orientations
   one of its macros.                                      scanner between mask A (MY) and mask B (R0).
9  M6 and M8 both run horizontally, so the M9     serious  M8 straps over the M6 straps, joined by V6/V7      sign-off grid and ir; rule report finds no M7 shape
   pins reach nothing below M8.                            stacks with M7 pads on free tracks only.           on a reserved track
10 At three columns one sum is split over cells   serious  The RTL accepts four columns only until the        first synthesis record (cell count and choice)
   and the fixed order A, B, S can't be formed.   if 3     three-column order is specified and modelled.
11 An ICGx1 in the first row takes 73 ps into     minor    ICGx4 or stronger in the first row.                clock latency script on the routed tree
   11.5 fF at SS against 24 ps for an ICGx8.
12 The kernel-map channel must hold the outer     minor    Channel of at least 14 um, both macros flush with  sign-off placement (taps)
   macro's pins, and rows under 14 um get no               one core edge.
   taps.
== ============================================== ======== ================================================= ===================================================

Later cases on the fixed plan
-----------------------------

== ============================================== ======== ================================================= ===================================================
#  failing case                                   severity fix                                               covered by
== ============================================== ======== ================================================= ===================================================
13 A second group end stalled only when its       serious  The scanner decides the stall at the tile switch   bench run group_stall (back-to-back group ends with
   token reached the partial unit, so a later              and issues nothing for a set that is waiting to    drain_ready low for longer than a tile pass)
   tile could add into the set still draining.             drain or draining.
14 The release of fabric_rst_n had no budget,     serious  fabric_rst_n is timed to fabric_clk with the       sign-off timing (constrained, slack) in func
   so a late release at some fabric flops loses            AHB-Lite input delays, so its release meets setup
   the first write.                                        and hold at every fabric flop.
15 The reserved M7 tracks would appear as         serious  The abstract is written without the reservation    hand-off check of the LEF: every reserved track free
   obstructions in the LEF abstract and block              blockages, with M7 obstructions from real shapes   across the block (with the first full pass)
   the chip's own routing.                                 only.
16 Counters kept in the core domain disagree      serious  Tile and group counts live in fabric_clk           bench runs core_reset and fabric_reset (counts after
   with the stated effect of each reset alone.             registers, fed by one handshaked event per tile.   each reset alone)
== ============================================== ======== ================================================= ===================================================
