chip-1: release 1.1's abstract placed and routed in a small chip top
====================================================================

Until this run only OpenROAD's LEF reader had read the block's abstract. To see whether a
chip's placer and router can use it, we built a small top around it in one OpenROAD
session (``make chip-trial``, ``tests/chip/chip_trial.tcl``) on the abstract of run
full-11's block, byte for byte the LEF of release 1.1 (116,767 bytes), and checked the
result with ``tests/chip/check_trial.py``. We ran both targets at four threads from
c559f9e, which adds the trial, with the build folder's views replaced by full-11's LEF
(``make -o`` on the LEF, so that nothing of the block was built).

The top
-------

The die is 374.544 x 277.56 um with the block fixed at (44.928, 43.2) um in R0, which
leaves about 45 um of standard-cell rows round it and puts the top's rows and M2 to M6
tracks on the block's own grid. ``tests/chip/make_top.py`` writes the netlist from the
abstract's pins: each of the 369 signal pins goes through one BUFx2_ASAP7_75t_L to a top
port, and eight feed-through nets run from a south port to a north port through a fixed
buffer south and north of the block, so that they must cross it. The top routes on M2 to
M7, and its vertical M7 tracks are laid at the block's reserved lines only, so the
feed-throughs can cross on M7 alone. There are 386 instances, 385 ports and 762 nets.
Supplies, a power grid and timing are left out.

Results
-------

================================================ ===========================================
figure                                           chip-1
================================================ ===========================================
global placement, detailed placement             legal, 0.7 um largest displacement
global route overflow                            0 (after 32 extra iterations), 22,677 um
detailed route violations by iteration           192, 7, 2, 0
routed wire                                      20,648 um, of which 1,697 um on M7
open nets                                        0 of 762
shapes of the top on the block's obstructions    0
feed-throughs across the block on M7             8, on reserved tracks 79, 215, 353, 489,
                                                 624, 762, 898 and 1036
markers within 1 um of the block                 none after iterations 1 to 3
run time, router's peak memory                   4 min 39 s, 2.0 GB
================================================ ===========================================

The check's own lines::

    detailed route violations by iteration: 192, 7, 2, 0
    LEF58_EOLKEEPOUT read on: M1 0.018, M2 0.025, M3 0.025, M4 0.025, M5 0.025, M6 0.050, M7 0.050
    iteration 0: 192 violations, CutSpcTbl V3 3, Metal Spacing M2 5, Recheck M2 132, Recheck M3 33, Short M3 4, eolKeepOut M2 15
    markers within 1.0 um of the block after the last iteration: none
    global route: 0 of 8 feed-throughs over the block on M7 before their guides were laid again
    762 nets, 0 open, 8 feed-throughs
    PASS: routed with 0 violations, every net connected, nothing on the block's obstructions or below M7 inside it, every feed-through across on a reserved M7 track

The detailed router read the technology LEF's end-of-line keep-out on M1 to M7 and
reported it under its own rule name. Its 15 markers at iteration 0 (M2) and 3 at
iteration 1 (M4) all lay on top nets 30 to 40 um from the block, and no marker of any
rule came within 1 um of the block or its pins. The router writes no report of iteration
0, so its markers were placed by a separate scratch run that stops after it. The block's
pin cut-outs (0.024 um on M4 and M5, with DESIGNRULEWIDTH on the cover) therefore passed
the router's own rules at the pins, for these 369 approaches.

What the global router does with the block
------------------------------------------

The global router took none of the eight feed-throughs over the block: it sent all of
them round it on M2 and M3. OpenROAD's global router merges a hard block's obstructions
on each layer into their bounding box, so the M7 bands between the reserved tracks read
as one cover over the whole block. Deleting the M7 bands from a copy of the abstract did
not open M7 while the M6 cover was there; only with both the M6 and M7 obstructions
deleted did the router count M7 capacity over the block (2.84 M against 1.34 M). Both of
its algorithms, the default one and ``-use_cugr``, behaved the same. These probes were
scratch runs and are not kept.

The trial therefore lays the feed-throughs' guides again before detailed routing, three
gcells wide, from each buffer to the block's edge on M1 to M6 and from buffer to buffer on
M7. So the global routing of nets over the block is not exercised here, and a chip that
routes with OpenROAD must do the same for its own nets over the block. The Integration
notes ("Reserved M7 tracks") say so.

The damaged abstract
--------------------

``make chip-trial-bad`` runs the trial on a copy of the abstract
(``tests/cases/chip_trial_bad/damage.awk``) with the M7 bands widened over every reserved
track within 10 um of a feed-through, and the M4 cover closed over the way in to
``fill_data[0]``. It must fail for those reasons, and it did::

    detailed route violations by iteration: 8388, 171, 14
    FAIL: detailed route ends with 14 violations
    FAIL: net feed_cross[0] has M3 at 65.196 38.754 65.214 238.197 um on the block's obstruction 44.928 43.200 329.508 234.360 um
    FAIL: net fill_data_block[0] has M4 at 21.777 120.480 44.940 120.504 um on the block's obstruction 44.928 120.432 45.036 120.528 um
    FAIL: feed-through feed_cross[0] does not cross the block on M7

with the same line for the other seven feed-throughs, and 10 lines of wires inside the
block below M7. The bad case stops the router after three iterations, so its final count
(14) reflects that limit. It took 6 min 6 s.

Note that the detailed router reached ``fill_data[0]`` through the closed M4 cover and
reported no marker for it. Only the check's own test of the top's shapes against the
block's obstructions caught it, so a clean detailed route alone does not show that a pin
is reachable.

Not checked
-----------

- Global routing over the block, for the reason above. The global route is also lightly
  loaded (under 1% on M2 to M5), so its zero overflow says little about a real chip.
- Supplies, the chip grid's connection to the M9 pins, timing with the block's Liberty
  models, and any tool other than OpenROAD.
- That each port lands on the nearest die edge. The 1 um window for markers near the
  block is our choice.
- Memory: with long feed-through guides the router's later iterations grew to 6 to 10 GB
  in scratch runs. The trial lays M7 tracks only at the reserved lines and the bad case
  stops after three iterations, but nothing else bounds it.
