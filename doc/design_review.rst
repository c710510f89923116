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

Review of the spare cells and the rule-1 route (release 1.2)
-------------------------------------------------------------

This review read the plan's sections on the spare cells and on rule 1, the scripts and
checks that carry them out, and the sign-off command's notes on ECOs and spares. We
probed place-4's placed block (spare report, supply pins, padding, density and keep-outs
of the clusters, the leaf-driver and branch-balance procedures, check_setup, leakage) and
full-11's routed block (a clock gate hung on a fabric leaf net, and KM0's clock buffer
against the clusters), and read route-1's trunk trial and its stored database. Sign-off,
the tree step, the routes, the timing ECO and any metal-only change were not run.

== ============================================== ======== ================================================= ===================================================
#  failing case                                   severity fix                                               covered by
== ============================================== ======== ================================================= ===================================================
17 Every spare is made dont_touch before          serious  Connect the spares' supply pins before they are   sign-off grid in the closing build; nothing before
   spares.tcl calls global_connect, which passes           made dont_touch, and let the spare report fail on it, since the CI supply check runs ahead of the
   over dont_touch cells (ODB-0383). On place-4's          a spare supply pin that is not on VDD or VSS.     spares
   block all 3,078 supply pins of the 1,539
   spares are on no net, and every later
   global_connect passes them over again, so
   sign-off's grid check fails.
18 The leaf-driver step takes every clock gate    serious  Both scripts pass over cells whose clock pin is   the tree step of the closing build; CI stops before
   but the first row and stops on the spare                tied, chosen by connection and not by name. The   the spares. The tree builder itself has not yet run
   gates, whose outputs are open (FLW-0951 on              plan's sentence on the leaf-driver cloning is     with dont_touch spare flops.
   spare_c07_ICGx2_0, reproduced on place-4's              corrected.
   block). Past it, the branch balance takes the
   57 spare tie cells for leaf drivers and stops
   on them (invalid command name NULL,
   reproduced). The closing build therefore stops
   at the tree step.
19 Clusters cover the logic as placed, and the    serious  The cover also takes the places where the tree    spare report in make checks on the final block
   kernel-map channel holds none. The tree step            step and the repairs add cells (the SRAM clock
   then puts KM0's clock buffer in that channel,           buffers 3 um off each clock pin, the kernel-map
   60.8 um from the nearest spare of the farthest          channel), for example with a cluster in the
   kind (place-4's clusters against the buffer's           channel.
   place in full-11), so the spare report's 30 um
   fails in make checks and a fix beside KM0 has
   no spare in reach.
20 A new register behind an enable in the         serious  A spare gate takes its clock only below a         rule report on the block of a metal-only change;
   controller takes the spare clock gate on the            first-row gate. In the fabric domain and on the   none run yet
   nearest fabric leaf driver, which is a buffer.          side branch a new enable is a hold mux of spare
   That net then reaches a clock gate, so rule 1           NAND2 and AOI21 cells in front of a spare flop.
   counts it as trunk. On full-11's routed block
   a gate hung on fabric_clk_leaf0 (18 registers)
   gives two runs below M6 (2.0 um on M4 and 2.7
   um on M3). The side branch of core_clk behaves
   the same way.
21 The scan checks leave out every flop named     serious  An unused spare is a flop whose clock pin is on a none yet; no metal-only trial has been made
   spare_c*. After a metal-only fix a used spare           spare tie net, and a used one is checked like
   flop left off the chains passes both, one               every other flop. It is spliced into a chain of
   spliced in correctly fails the scan shift               its own clock, next to flops of the leaf driver
   (spare flop on a chain), and the spare report           that clocks it, and the spare report takes the
   fails on any used spare. The nearest link can           change's list of used spares.
   also put a fabric flop on a core chain, or
   join two leaf drivers, which costs hold cells
   that no cluster holds.
22 Padding is set per master before detailed      minor    spares.tcl sets the padding of its own masters    rule report on the routed block, pairs of standard
   placement, when no ICGx2 exists, so the                 before it legalizes and runs check_placement. The cells only
   legalization in spares.tcl left 37 of the 57            rule report counts taps and tie cells as
   spare clock gates with no free site beside              neighbours.
   them on place-4's block (27 against standard
   cells, 9 against taps, one against a tie
   cell). The tree step pads them later, but
   nothing checks the placed block, and the rule
   report counts only pairs of standard cells.
23 The 10 um trunk clearance is measured from the minor    Clusters keep clear of the die centre, where the  none
   clock gates on the core_clk port's net as               first-row gates and the side buffer go, and of a
   placed (the first-row gates at y = 61 and 126           band along each macro's pin side that holds its
   um, two leaf gates of the controller and one            hold buffers.
   of the loader), but the tree step fixes the
   first-row gates and the side buffer at the die
   centre. The nearest cluster is 16.4 um from
   it, so the clearance holds by chance. Eleven
   clusters also lie within 3 um of an SRAM's pin
   face (c35 at 1.2 um from gradient 0's), where
   the plan keeps them out.
24 The spares are inserted after the detailed     minor    An improvement pass (improve_placement) follows   setup slack of the closing build only
   placer's improvement passes and only                    the insertion.
   legalized. On place-4's block that raised the
   wirelength from 393,605 to 402,158 um (2.2%),
   of which the tie nets are 1,359 um.
25 The metal-only procedure in the integration    minor    The procedure clears dont_touch on the chosen     none yet
   notes moves spare inputs off their tie nets,            spares and their tie nets first, and its [frozen]
   which odb refuses on a dont_touch spare                 table lists the used spares under except, with
   (ODB-0370 and ODB-0369 on                               the reason.
   spare_c22_NAND2x1_0). A spare flop hung on a
   leaf driver also adds a sink, which the
   [frozen] clock_tree check counts as a change.
26 trunk_route.tcl leaves the trunk ROUTED when   minor    The route stage stops on runs or violations that  rule report on the ECO's block only
   its own route ends with violations, and writes          the trunk route leaves, and the ECO's first
   it FIXED with runs left after its two rounds,           search fails when it finds a run.
   with a warning only. The main route can then
   move a ROUTED trunk as in full-10, the ECO's
   search repairs what it finds and warns, and
   the rule report reads only the ECO's block. A
   failed trunk route thus passes every check,
   although the plan calls that search a guard
   that must find nothing.
== ============================================== ======== ================================================= ===================================================

These findings were acted on before run full-12 as follows. Rows 17, 18 and 19 are fixed
in commit 4091441: the spares' supply pins are joined before they become dont_touch and
the spare report fails on a spare supply pin off its net (seen on place-4's block, 3,078
pins); the gate cloning and the leaf balance pass over dont_touch cells; and the cover
takes the SRAMs' signal pins as well, which put five clusters in the kernel-map channel
in place-4's second trial. Row 21 is fixed in the same commit for the scan checks, which now
leave out only flops whose clock comes from a tie cell; the spare report still fails on
a used spare, so a metal-only change needs its own list of used spares. Row 22 is fixed
in part (the padding is set again before the spares are legalized); the rule report still
counts only pairs of standard cells. Row 23 is fixed (cluster outlines 3 um from the
macros, sites 10 um from the core's centre). Row 26 is met by running the rule report on
the route before the ECO in ``make checks``, so a trunk run that the ECO's guard mends
fails the build, while the route stage itself goes on. Rows 20 and 25 changed the plan and
the integration notes, and no metal-only change has been tried. Row 24 is left as it is.

ECO 1
-----

This review tried to break ECO 1 before its route. We read the specification's
"Registers", "Error flags" and "Resets", the RTL patch, the plan's "ECO 1", "Spare cells"
and "Scan and test", the connection table, the edit script, the route script and the
second sign-off configuration. We wrote the edited database and release 1.2's netlist out
and evaluated the control unit's changed cones with the kit's Liberty functions over
every input combination, and timed the changed endpoints at the fast corner with release
1.2's parasitics (new nets have none yet). Sign-off, the edit script, the route and the
benches on the patched RTL were not run.

== ============================================== ======== ================================================= ===================================================
#  case                                           severity what the change or plan must do                   what was run or read
== ============================================== ======== ================================================= ===================================================
27 The route script stops at its first check.     serious  Let the route take fabric_clk_leaf1 by name (the  read flow/scripts/eco1_route.tcl; the net's type
   fabric_clk_leaf1 is a CLOCK net and lies on             one clock net that the plan allows) with the      and driver read from release 1.2's database
   the tree traced from fabric_clk through                 clock layers M2 to M5, and fail on any other
   fabric_clk_leaf_buffer1, so FLW 1102 stops the          clock net.
   route before anything is routed.
28 The [frozen] table holds M1 to M5 and V1 to    serious  Hold the layers that the plan keeps (V5, M6, V6,  read signoff/croaker_wge_eco1.toml against the
   V4, with the reason that the new wires run on           M7 and the supply layers above) and state the     plan; every spare pin is on M1
   M6 and M7. The plan routes on M1 to M5, and             plan's reason.
   every spare pin is on M1, so the check fails
   on the first new wire.
29 The route destroys the whole wire of each      serious  Either keep each existing wire and route only     read the route script; pin counts from the edited
   touched net, so 17 existing nets are routed             the new branch, or time every endpoint of the 17  netlist
   anew, among them net691 (26 pins), net9289              nets at both corners after the route. The hold
   (25), net689 (21), fabric_clk_leaf1 (20) and            estimates in the plan cover the flag only.
   u_control/_0768_ (17). The clock of 19
   existing fabric registers and the loads of
   the ahb_haddr input buffers change with it.
30 The new scan link from the flag to             minor    Put the figures in the plan, and read this link   STA at the fast corner, func mode, edited database
   read_data[30] has +7.5 ps of hold without wire          in both modes after the route. read_data[30] is   against release 1.2 (block worst +9.7 ps in both)
   on eco1_flag_n and becomes the block's worst            clocked from a gated leaf (u_control/_0857_
   hold endpoint. The plan gives +18 and +25 ps.           behind an ICG), which lags fabric_clk_leaf1. In
   Other figures: the flag's D input +23.5 ps              shift mode OpenSTA leaves the gated read_data
   (plan +35), its SI +25.8, read_data[1] D 32.0           flops untimed, so only sign-off times the link
   to 23.5, read_data[0] D 24.9 to 31.2.                   in shift.
31 The equivalence check must pair the new        minor    Run sign-off's equiv on the edited netlist before  read 'signoff help logic' and the configuration
   register spare_c69_SDFHx1_0 with                        the route, so that an unpaired or undecided flag
   read_only_flag by function alone. If it does            shows early, and build eco1-synth ahead of it
   not, the flag and read_data[1] stay undecided,          (no target of eco1.mk depends on it).
   which fails equiv.
32 The route only warns on antennas, and no       minor    Make an antenna violation on a touched net a      read the route script; antenna rules read from the
   metal layer of the database carries an                  failure, and repair only by a hop within M1 to    edited database
   antenna rule, so check_antennas can find                M5, since no diode may be added.
   nothing. The longest new branch runs 24.5 um.
33 The router can move held wires despite         minor    Keep the script's check that fails on a changed   read the route script and 'signoff help closing'
   FIXED, as the sign-off notes on ECOs say.               held wire, and plan the fallback of those notes
                                                           (held nets as special wires in a scratch session
                                                           from the DEF, changed nets spliced back).
34 The [frozen] start names                       minor    Point start at the signed-off database or copy     ls of the build folder
   build/flow/results/asap7/croaker_wge/eco/               it there before sign-off.
   6_final.odb, which this checkout's build
   folder does not hold.
35 nets_rerouted is held to 60 in the             minor    Set it to 38.                                      netlist diff: 52 pin changes on 38 nets, exactly
   configuration and to 38 in the plan.                                                                       connections.tsv
36 The rule that a read directly after a write    minor    Say that the bypass applies to CONTROL and ERROR  read against control.sv
   returns the written value reads as if it held           only. The RTL returns the register's value,
   for the read-only registers too.                        as the base block did.
== ============================================== ======== ================================================= ===================================================

The following held. Every row of the "Error flags" table and each read-only register
agree with the patched RTL, read case by case (not simulated). The flag's next state
(2^25 input combinations), read_data[0] (2^22), read_data[1] (2^21) and every other
read_data bit of the edited netlist equal the patched RTL with no mismatch, which covers
the ID value 0x57474502 and the ERROR read after a write. The same evaluation fails
against the base RTL (4,096 and 3,040 mismatches on bits 0 and 1), on release 1.2's
netlist against the patched RTL, and on two wrong wirings of the flag (66 and
1,834,987 mismatches). No cell is added, moved or resized, and the 23 existing touched
nets run on M1 to M4 only in release 1.2, so no wire above M5 is lost. fabric_clk_leaf1
carries no non-default rule. The six tie nets keep 4 to 15 loads each, and the AOI21 used
as a NAND2 keeps its B input on a TIELO. The flag takes scan_en from net9289 and resets
synchronously through fabric_rst_n in its next-state logic.

The findings were answered before the closing run, and the trial eco1-1 on release 1.2's
block shows each answer at work.

== ===========================================================================================
#  outcome
== ===========================================================================================
27 The route takes fabric_clk nets by name with a warning (FLW-1119) and still refuses any
   core_clk net. In eco1-1 it routed fabric_clk_leaf1 with the other 37 nets.
28 [frozen] layers now holds V5 to V9, M6 to M9 and Pad. In eco1-1 each of them read 0
   changes, and the mask difference found changes on M1 to M5 and V1 to V4 only.
29 The 17 nets are routed again whole. Sign-off's slack check times every endpoint in both
   modes at every corner, and in eco1-1 setup and hold stayed at release 1.2's +10.1 and
   +9.7 ps.
30 The plan gives the figures. After the route, with the new wires extracted, the link from
   the flag to read_data[30] had +15.0 ps of hold in func mode, and sign-off's worst hold
   in shift mode stayed at +9.7 ps.
31 Sign-off's equiv paired the spare flop with read_only_flag unaided, on the edited
   database before the route (47 s) and on the routed block in eco1-1. make signoff builds
   eco1-synth ahead of the ECO 1 sign-off.
32 No change: the kit has no antenna rules, so there is nothing to repair. The open items
   say so.
33 The route script fails on any held wire that changed. With every wire FIXED the router
   went past 30 GB, so only the wires near the touched nets stay FIXED, and the others are
   taken out and written back (plan, "Nets and route"). In eco1-1 no held net changed.
34 make signoff rebuilds release 1.2's block in the same build folder, so the start exists
   when ECO 1 runs. eco1-1 copied full-15's block in.
35 nets_rerouted is held to 38, and eco1-1 read 38.
36 The interface specification now says that the rule holds for CONTROL and ERROR only.
== ===========================================================================================
