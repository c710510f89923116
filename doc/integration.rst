Integration notes
=================

Croaker-WGE is delivered as one hard block, ``croaker_wge``, that the chip places 48
times. It is a flat ASAP7 block with 14 SRAM macros inside, its fill and drain ports face
the tile DMA on the west edge, and everything else enters from the south edge. The
current release is 1.5: release 1.4's block, laid out anew from RTL that holds ECO 1's
register change and the core reset rule of the fill and drain ports, with a timing ECO
that moves SLVT data cells with setup slack to LVT (see "Release 1.5" and "Release 1.4"
below). Its closing run full-20, at commit cd8b866, signed it off with --record and, in
a run of its own, with --release. Release 1.5 keeps the outline and pins of releases 1.1
to 1.4. The figures on this page are those of release 1.1, the block of run full-11
after its timing ECO (commit 84e6457), unless a line names a later release or another
run; the clock table below is release 1.5's, and the later releases' own figures are in
runs/full-15.rst (1.2), runs/full-16.rst (1.3), runs/full-19.rst (1.4) and
runs/full-20.rst (1.5).
The sign-off command passed on each, and our rule report reads 0 on all three
manufacturability rules on each (see the last section).

Outline and pins
----------------

The die is 284.58 x 191.16 um, and the core sits 2.16 um inside it on every side. The
block uses M1 to M7 for signals and M8 and M9 for power. Signal pins are 0.024 x 0.084 um
shapes at the die edge, on M4 on the west edge and on M5 on the south edge. The positions
below are pin centres, read from run full-11's block after its ECO (they are release 1.0's
as well), measured from the die's lower left corner.

============== =================================================== ===== ====== ===== ========================
interface      ports                                               pins  edge   layer position (um)
============== =================================================== ===== ====== ===== ========================
fill           fill_valid, fill_ready, fill_data[127:0]            130   west   M4    y 67.21 to 86.51
drain          drain_valid, drain_ready, drain_data[127:0],        131   west   M4    y 134.60 to 173.20
               drain_last
AHB-Lite       ahb_hsel, ahb_haddr[11:0], ahb_htrans[1:0],         86    south  M5    x 6.25 to 106.09
               ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0],
               ahb_hready, ahb_hreadyout, ahb_hresp,
               ahb_hrdata[31:0]
clocks         core_clk, fabric_clk                                2     south  M5    x 83.05 and 100.81
resets         core_rst_n, fabric_rst_n                            2     south  M5    x 100.91 and 100.72
scan and test  scan_en, scan_in[7:0]                               9     south  M5    x 9.23 to 10.00
               scan_out[7:0], test_mode                            9     south  M5    x 92.84 to 100.62
============== =================================================== ===== ====== ===== ========================

Every input is timed as driven by a BUFx4 and every output into 10 fF, and every port
has a buffer of its own beside its pin.

Reserved M7 tracks
------------------

Every fourth M7 track belongs to the chip. Counted from the technology LEF's M7 pitch
(0.064 um) and its default offset of half a pitch, the reserved tracks are the vertical
lines at x = 0.032 + 0.256 k um from the die's west edge, 1,112 of them across the block.
No shape of the block lies on them, so the chip can route over the block on those tracks
from the south edge to the north edge. The block itself carries 3,600 um of M7 wire
(run full-11, after its ECO; release 1.0's block, 4,181 um).

Note that OpenROAD's global router merges a hard block's obstructions on each layer
into their bounding box, so it sees no free M7 over the block and takes every net round
it. A chip that routes with OpenROAD must lay the guides of nets that cross the block on
the reserved tracks itself, as ``tests/chip/chip_trial.tcl`` does for its feed-throughs.
The detailed router keeps to the tracks once the guides are there.

LEF abstract
------------

The abstract gives the chip's placer and router a few obstructions per layer rather than
the block's shapes:

========== ============================================================================
layers     obstructions
========== ============================================================================
M1 to M3,  one rectangle over the whole die on each layer, and one on each cut layer
M6, V1     from V1 to V6
to V6
M4, M5     the same cover with every signal pin cut out, together with the spacing
           that a minimum-width wire needs next to it, so that each pin is reached
           along its own track from outside the die edge
M7         one band between each pair of neighbouring reserved tracks, held clear of
           each track by half a wire width and the layer's spacing
M8         the block's 70 supply straps as they are
M9         none; the 26 supply straps are the VDD and VSS pins
========== ============================================================================

The covers and bands carry DESIGNRULEWIDTH equal to the layer's minimum width. They stand
for minimum-width wires, and the technology LEF (USEMINSPACING OBS OFF) would otherwise
ask a router for wide-metal spacing next to them, 0.072 um where the block keeps 0.024 um
beside a pin and 0.032 um beside a reserved track. V7, V8 and the implant and well layers
carry nothing, so the chip may drop vias onto the free M7 tracks and the M8 gaps.

``make views`` keeps the LEF only when two checks pass on it.
``tests/scripts/check_lef_tracks.py`` fails on any M7 shape within spacing of a reserved
track and on a supply pin off M9. ``tests/scripts/check_abstract.py`` reads the technology
LEF and the abstract in OpenROAD and fails on any warning, on any layer that is not a
routing or cut layer, on any routed shape of the block (signal and supply wires, their
vias' metal, and the pins and obstructions of every cell and SRAM) that no obstruction or
pin of the same layer covers, and on any clearance to a reserved track or a pin's way in
that is narrower than the rule. The abstract of run full-11's block is 116,767 bytes,
against 121 MB for release 1.0's, which wrote every shape of the block as an obstruction
(2.0 million rectangles on M1 alone) and the implant layers too.

``make chip-trial`` places the abstract as a fixed macro in a small chip top of port
buffers and routes it with OpenROAD to M7. On full-11's abstract the detailed router
reached all 369 signal pins with no violation, with the technology LEF's end-of-line
keep-out in force and no marker within 1 um of the block, and eight feed-throughs crossed
the block on reserved M7 tracks (runs/chip-1.rst). The trial's own check also tests the
top's shapes against the block's obstructions, because the detailed router reached a pin
through a cover closed on purpose without raising a marker. No chip tool other than
OpenROAD has read the abstract.

Power
-----

The supply pins are the block's M9 straps, 13 for VDD and 13 for VSS, each 1.6 um wide and
186.86 um long over the core. They are placed on a 21.6 um pitch, with the first VSS
strap centred at x = 7.16 um and the first VDD strap at x = 10.36 um. The chip's grid
must reach every strap.

For power and IR analysis each SRAM is counted at its own reported power plus a fixed
figure from the sign-off limits, 33.2 mW in all:

================== ===== ===================
macro              count added each (mW)
================== ===== ===================
fakeram7_256x32    6     1.2
fakeram7_64x256    6     3.0
fakeram7_2048x39   2     4.0
================== ===== ===================

With these, sign-off reads a total power of 70.26 mW and a worst static drop of 4.91 mV
(0.70%) at 0.7 V, measured from the M9 pins (release 1.0: 70.31 mW, 3.80 mV). The worst
node in both releases is the VSS pin of the clock tree's first side-branch buffer
(``clkbuf_0_core_clk_side``, at x = 140.24 um, y = 96.12 um), at the open end of a row's
rails beside a mask SRAM's halo, 2.6 um from the nearest M5 strap. It rose in release 1.1
because that buffer now also drives the two kernel-map SRAMs' clock buffers
(runs/ir-1.rst). The block's limit is 3% on each rail. The chip grid's drop up to the
pins adds to the block's own, so the block takes 0.70% of a rail's budget, and a chip
that holds the whole path to 3% has about 2.3% left for its own grid.

Idle, with the clock running, the engine enabled and no tile queued, the standard cells
draw 0.948 mW against 13.840 mW in the sustained workload at the typical corner (6.8%),
and 99.8% of the core flops sit behind a clock gate.

Clocks
------

============ ================ ================================================
clock        period           use
============ ================ ================================================
core_clk     1.25 ns          datapath, 800 MHz at the slow corner
fabric_clk   2.5 ns           AHB-Lite slave and registers, asynchronous to core_clk
both, shift  10 ns            scan shift
============ ================ ================================================

The core_clk tree starts at the south pin and runs on M6 and M7 to four clock gates at
the die centre, and every net of the tree above the leaf clock drivers is routed on M6 and
M7 as well. Insertion delay and skew over every core_clk sink of the delivered block
(release 1.5), the 8,935 register clock pins and the 14 SRAM clock pins, from our
clock-tree script on sign-off's SPEF in run full-20, are:

======== ============================= ======================== =========
corner   all sinks: arrival min,       SRAM clock pins only:    skew over
         mean, max (ps)                min, max (ps)            all (ps)
======== ============================= ======================== =========
slow     281.4, 302.8, 332.3           281.4, 312.0             50.9
typical  216.6, 231.5, 258.7           217.3, 243.2             42.1
fast     177.9, 192.8, 217.6           182.2, 206.6             39.7
======== ============================= ======================== =========

The limits are 350 ps of insertion delay and 80 ps of skew, so the latest sink has
17.7 ps in hand at the slow corner. The earliest sink at SS is an SRAM clock pin
(u_gradient_1); the registers alone span 284.4 to 332.3 ps. The mean counts every sink,
and the SRAM pins move it by less than 0.1 ps. Every port budget counts from the mean
arrival, so a neighbouring engine should be balanced against the mean arrival rather than the
earliest or latest register.

Timing views and port budgets
-----------------------------

``make views`` writes the hand-off views: GDS, the LEF abstract, Liberty models at the
slow, typical and fast corners, the netlist, SPEF and SDC. They must be written from the
block that sign-off judged, the ECO's (``build/flow/results/asap7/croaker_wge/eco``).
Each Liberty model is written in a session of its own, with the tree inside the block in
its arcs and no source latency, which the chip supplies. Note what the views leave out:

- The kit's SRAM views are typical only. Their cells are derated by 10% at every corner,
  instead of the 5% of the standard cells, and every figure that rests on an SRAM path is
  an estimate.
- The kit's extraction rules hold one RC corner, so every corner's model reads the same
  extraction.
- The models come from the func constraints only, so scan_en and test_mode have no arcs,
  and they leave out the block's 5% on-chip variation, which the chip must add to their
  checks.

The port budgets are the external delays that the block was closed against, counted from
the mean clock arrival at the registers, with a setup uncertainty of 35 ps on core_clk and
75 ps on fabric_clk, a hold uncertainty of 8 ps and 5% on-chip variation:

=================== ======== ============== =============== ===============================
ports               clock    input max, min output max, min modes
=================== ======== ============== =============== ===============================
fill_*, drain_*     core     560, 0 ps      500, 0 ps       func and shift
ahb_*               fabric   1,250, 0 ps    1,100, 0 ps     func and shift
fabric_rst_n        fabric   1,250, 0 ps                    func and shift
core_rst_n          core     5 ns, 0                        shift (test_mode bypass)
scan_in*, scan_out* own      a third of the period          func and shift
=================== ======== ============== =============== ===============================

Every fill and drain port is registered at the west edge with no logic before the flop,
except drain_ready, which drives the hold enable of the drain output register through one
mux level. The functional fill, drain and AHB-Lite budgets are the specification's. The
shift-mode rows and the reset and scan budgets are our own, because the locked limits
leave them out.

Resets
------

Every reset inside the block is synchronous, because no ASAP7 scan flop has an
asynchronous reset, so both clocks must run while a reset is held. core_rst_n may fall and
rise at any time and is synchronized inside by two flops. fabric_rst_n may fall at any
time but must rise on a fabric_clk edge, as AHB-Lite requires of HRESETn, and is timed
like an AHB input.

============== ============== ============================== ===================================
reset          minimum        testbench                      after release
============== ============== ============================== ===================================
core_rst_n     16 core_clk    exactly 16 core periods,       the first header is taken as the
                              falling at a random phase      interface specification (Resets)
                                                             states
fabric_rst_n   4 fabric_clk   low over 4 rising edges,       a transfer in the first fabric_clk
                              released on a falling edge     cycle is served, and CONTROL is 0,
                                                             so the engine stays disabled
both           16 core_clk    16 and 4 in mid-traffic, then  as above, and the engine is enabled
               and            8 rounds of random order and   by a write to CONTROL
               4 fabric_clk   length (16 to 40 core, 4 to 12
                              fabric cycles)
============== ============== ============================== ===================================

At power-up the testbench holds both resets low for 20 core cycles with both clocks
running, releases fabric_rst_n on a fabric_clk edge and core_rst_n 0.37 of a core period
later, and makes its first access 24 core cycles after that. A sequence with each reset
at its minimum length, together and from any state, is allowed by the interface
specification (Resets), and the testbench run both_resets applies them so.

A core reset alone clears the engine, and fill_ready and drain_valid are low from the
third core_clk edge after core_rst_n falls until it has been high for three edges, so a
transfer can still happen at the first two edges. The registers keep their values. A
fabric reset alone returns the registers to their reset values and stops the engine at
the next tile boundary, and ahb_hreadyout is high and ahb_hresp low while it is low.

Scan and test
-------------

Scan is full, with eight chains stitched by location after placement and ordered again
by leaf clock driver when the clock tree is built, so that neighbours in a chain share
their clock. The chains exist
only in the layout netlist, and the RTL ties scan_out low, so a chip simulation of the RTL
sees no chain.

===== ========================= ========== ====== ===============
chain ports                     clock      flops  output
===== ========================= ========== ====== ===============
0     scan_in[0], scan_out[0]   fabric_clk 145    inverted
1     scan_in[1], scan_out[1]   core_clk   1,276  not inverted
2     scan_in[2], scan_out[2]   core_clk   1,276  not inverted
3     scan_in[3], scan_out[3]   core_clk   1,277  inverted
4     scan_in[4], scan_out[4]   core_clk   1,276  not inverted
5     scan_in[5], scan_out[5]   core_clk   1,277  inverted
6     scan_in[6], scan_out[6]   core_clk   1,276  not inverted
7     scan_in[7], scan_out[7]   core_clk   1,277  inverted
===== ========================= ========== ====== ===============

In shift both clocks run at 10 ns (100 MHz) with scan_en and test_mode high. The
first-row and leaf clock gates take scan_en on their test enable, so every flop is clocked
in shift. test_mode bypasses the core reset synchronizer, so core_rst_n drives the core
resets directly in test, and it has a budget of half the shift period for that. In
functional mode scan_en and test_mode must both be held at 0, and the functional timing
assumes so.

Spare cells
-----------

Release 1.2's block (run full-15) carries 80 clusters of spare cells, 2,080 cells in
all, for metal-only changes, spread over the
rows and weighted by the placed logic, so that every standard cell is to lie within 30
um (Manhattan) of a spare of each kind (25.5 um at most in full-15). They are drawn as
yellow squares in the layout picture. Each cluster holds three
SDFHx1 flops, an ICGx2 clock gate, two INVx2, three NAND2x1, three NOR2x1, two AOI21x1,
two OAI21x1, an AOI22x1, an OAI22x1, two XOR2x1 and two BUFx6f, all LVT, with four
TIELOx1 cells that tie every input low. Spares are named ``spare_cNN_KIND_I`` and their
tie nets ``spare_cNN_low_K``, and every output is left unconnected. The spare flops are
unclocked and on no scan chain, so they draw no clock power and change no figure of the
clock tree or the scan chains.

A metal-only change uses them as follows. The fix is written in the RTL and synthesised,
and its new functions are mapped by hand onto spares of the nearest clusters whose kinds
fit, reading nets that the signed-off netlist already has. The spares' inputs leave
their tie nets and join those nets, and their outputs drive the new loads. A spare flop
takes its clock from the nearest fabric or core leaf net of its register's domain, and
scan_en and the nearest link of a chain of that domain. A spare clock gate takes its
clock only from a net below a first-row gate, never from a net between a clock port and
a gate, which would then be trunk under rule 1, so a new enable in the fabric domain is
a hold mux. Only the touched nets are routed again, on M1 to M5, and every other wire is
kept as it was. Sign-off compares the result with the signed-off block under a [frozen]
table that keeps the base layers, pins, pin order, outline and every layer from V5 up.

ECO 1
-----

ECO 1 is the first such change, made on release 1.2's block. A supported write to a
read-only register (ID, STATUS, TILES_DONE, GROUPS_DONE, LAST_PASS_CYCLES or
LAST_TILE_TAG) now sets ERROR bit 1, which is cleared by writing 1 to it and reset by
fabric_rst_n, and ID reads 0x57474502, revision 0x02 (interface specification,
"Registers" and "Error flags"). Nothing else changes at the registers: the write keeps
its OKAY response, ERROR bit 0 behaves as before, and a firmware that never writes a
read-only register sees only the new ID.

The change uses 15 spares in the two clusters beside the register file, listed with
every pin in ``eco/1/connections.tsv``:

======== ================================================= ================================
cluster  spares                                            function
======== ================================================= ================================
c69      SDFHx1_0, NAND2x1_0 to _2, NOR2x1_0 and _1,       the flag, its set, clear and
         OAI21x1_0, AOI21x1_0                              reset
c19      NAND2x1_0 and _1, NOR2x1_0, AOI22x1_0, INVx2_0    read data bits 0 and 1 (the ID
         and _1, AOI21x1_0                                 revision and ERROR bit 1)
======== ================================================= ================================

The flag is clocked from fabric_clk_leaf1 and sits on scan chain 0 between tiles_done[7]
and read_data[30], so chain 0 has 146 flops and the block 9,081. The other 2,065 spares
stay free.

Masks
~~~~~

The ECO 1 block's GDS differs from release 1.2's on M1 to M5 and V1 to V4 only. Each
layer of the two files was compared by one XOR in KLayout (``make mask-diff``,
``tests/scripts/mask_diff.py``), which gave the following shapes of difference in runs
eco1-1 and full-16 alike:

====== ================ ============================
layer  shapes differing area of difference (um2)
====== ================ ============================
M1     54               0.0096
V1     191              0.0619
M2     1,674            3.0463
V2     656              0.2125
M3     1,357            6.0262
V3     139              0.0600
M4     217              2.3786
V4     8                0.0046
M5     13               0.1704
====== ================ ============================

Every base layer (well, fin, gate, active, the implants, LIG, LISD and V0) and every
layer from V5 up read 0, and the LEF is release 1.2's byte for byte. A chip that has
ordered release 1.2's base masks therefore orders new M1 to M5 and V1 to V4 masks only.

Release 1.5
-----------

Release 1.5 is release 1.4's block up to the timing ECO (netlist, placement, clock tree
and route), rebuilt from an empty folder at 11 threads, with a new timing ECO. Before its hold passes, the ECO moved 7,197
combinational SLVT cells outside the clock network, each with at least 30 ps of setup
slack left in its session, to the LVT cell of the same size, which has the same outline
and pins. It differs from release 1.4 as follows:

- Standard-cell leakage is 0.17985 mW at TT and 1.36835 mW at SS, against 0.23727 and
  1.69768 mW, and total power at sign-off 70.002 mW against 70.211 mW.
- 10,263 cells are SLVT, against 17,460 (13.1% of the cells that our SLVT check counts,
  against 22.2%).
- The ECO's own cells and routes differ: 251 hold-repair cells against 256, and 513
  nets routed again. The implant layers differ at each moved cell.
- Setup is +9.7 ps and hold +7.5 ps at sign-off, against +9.5 and +6.9 ps.
- Registers, ports, RTL and function are release 1.4's; ID does not tell the two apart.

Release 1.4
-----------

Release 1.4 is laid out anew rather than changed in the metal layers. It differs from
release 1.3 as follows:

- ERROR bit 1 and ID revision 0x02 are in the RTL (``rtl/control.sv``), so the block
  behaves at its registers exactly as release 1.3 does, and none of its spares is used.
  ID does not tell release 1.4 from 1.3.
- fill_ready and drain_valid each pass an AND gate with the synchronized core reset
  after their flops. They fall just after the second core_clk edge after core_rst_n
  falls, so no transfer happens at the third edge, at which the engine enters reset. In
  release 1.3 they fall only after the third edge, so a transfer at that edge can be
  taken and dropped by the reset.
- The SRAM clock pins are held within the core clock's skew and insertion limits, which
  cover them with the registers (plan, "Clocking"; the table under "Clocks" above).
- Every mask differs from release 1.3's, base layers included. The block has 1,950
  spare cells in 75 clusters, placed anew.
- Setup is +9.5 ps and hold +6.9 ps at sign-off, against +10.1 and +9.7 ps, and the
  standard-cell leakage is 3.6% higher at TT (0.23727 mW), above our own bound of
  release 1.0's leakage (doc/open-items.rst).

What was run
------------

Run full-20 built release 1.4's block from an empty folder through the final report at
4ec24ea, ran the timing ECO with cd8b866's scripts, and then one ``make signoff
SIGNOFF_ARGS=--record`` at cd8b866 ran sign-off, our own checks and the views on the
ECO's block and ended with no failed target (exit 0). Sign-off passed with --record (setup +9.7 ps,
hold +7.5 ps at FF in both modes, 70.002 mW) and, in a run of its own, with --release.
Every own check passed: the clock tree over every core_clk sink, the scan shift through
all eight chains (9,081 flops), the four-state simulation, the SLVT share (13.1%), the
gated flops (99.8%), the idle ratio (6.4%), the standard-cell leakage against release
1.0's (0.17985 mW at TT, 1.36835 mW at SS), the rule report (0, 0, 0), the spare report
and the hold-repair cell count (1,645) among them, and the views were built, with 108 arcs within 2.2 ps, the pins equal to release
1.1's table and the chip trial at 0 violations (runs/full-20.rst).

Run full-19 took full-17's stages from synthesis to the final report, whose keys (thread
count and input checksums) were unchanged at d6a8234, and ran the timing ECO, sign-off,
our own checks and the views at d6a8234. Sign-off passed with --record (setup +9.5 ps,
hold +6.9 ps at FF in both modes, 70.211 mW) and, in a run of its own, with --release.
Every own check passed except the leakage check; the clock tree over every core_clk
sink, the scan shift through all eight chains (9,081 flops), the four-state simulation,
the SLVT share (22.2%), the gated flops (99.8%), the idle ratio (7.0%), the rule report
(0, 0, 0), the spare report and the hold-repair cell count (1,650) among them
(runs/full-19.rst).

Run full-16 rebuilt release 1.2's block from an empty folder at 643ea17 and made ECO 1
on it in one ``make signoff`` invocation, which ended with exit 0. Sign-off passed on
both blocks with --record and, in runs of their own, with --release. On the ECO 1 block
the [frozen] comparison found no cell added, removed, moved or resized and 38 nets
rerouted, setup and hold stayed at +10.1 and +9.7 ps, and every own check passed, the
mask difference and the spare report with its used spares among them
(runs/full-16.rst).

Run full-15 built release 1.2 from an empty folder at d59b7dc in one ``make signoff``
invocation, which ended with exit 0; sign-off passed with --record and, in a run of its
own, with --release, with setup +10.1 ps and hold +9.7 ps, every own check passing, the
LEF's pins and size equal to release 1.1's table, and the chip trial passing on its LEF
(runs/full-15.rst). The rest of this section is release 1.1's.

Run full-11 built the block from an empty folder at 84e6457 in one ``make signoff``
invocation, which ended with exit 0; the sign-off command passed on its ECO's block with
--record and, in a run of its own, with --release: equivalence with synthesis and the
RTL, LVS, DRC (on 116 of 580 windows), gate-level simulation, power and IR drop among its
checks, with setup +5.8 ps at the slow corner and hold +9.6 ps at the fast corner in both
modes. Our own checks passed the scan shift through all eight chains, the four-state
simulation, the clock tree at every corner, the SLVT share (21.6%), the gated flops
(99.8%), the idle ratio (6.8%), the standard-cell leakage against release 1.0's and the
hold-repair cell count (1,140, at most 2,000). The rule report reads 0 clock trunk runs
below M6, 0 padding faults and 0 wires on the reserved M7 tracks. The views were built in
that run, the LEF passed both its checks, and 108 compared arcs of the models lie within
3.7 ps of the block's own timing. Release 1.0 (run full-9, aa9d5d6) passed sign-off and the
checks that it then had, with setup +6.1 ps and hold +0.3 ps.

These were not run: any capture or ATPG pattern beyond the shift
simulation, dynamic IR drop, and timing with a neighbouring engine or the chip's own
clock tree. Only OpenROAD has used the LEF: its LEF reader in our abstract check, and
its placer and routers in the chip trial (runs/chip-1.rst). Only our model comparison
has read the Liberty models.
