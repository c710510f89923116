Croaker-WGE plan
================

Croaker-WGE is one of the 48 weight-gradient engines of the lidar-perception training
accelerator. It takes tiles of 256 output voxels, presorted by Morton key, finds every
valid pair of input and output voxel for each of the 27 kernel offsets, and sums the
outer products of four FP8 input features and four FP8 output gradients into 27 x 4 x 4
FP32 weight gradients. The block is hardened flat on ASAP7 and runs its datapath at
800 MHz at the slow corner (SS, 0.63 V, 100 C). The port behaviour is in the interface
specification, and the contracts between units are in the microarchitecture notes.

Data flow
---------

The host streams a tile into the 128-bit fill port. The tile loader writes the half of
each double-buffered SRAM that the front end is not reading, counts the bits of each
offset's mask as it arrives, and keeps the offsets in population order with the
kernel-map base of each. When the fill ends the half is handed to the front end.

The mask scanner walks the offsets in ascending population, finds the lowest set bit
of the current mask row each cycle, and issues the pair (offset k, output voxel j,
rank i). The operand gather reads the kernel-map word and the gradient (S1), selects
the halo index and reads the feature (S2), and registers the 64-bit operand (S3). The
MAC array multiplies the 16 channel pairs at S4 and accumulates at S5 and S6 into two
interleaved sums per cell, because the FP32 add takes two cycles. The merged 512-bit
sum of each offset goes to the partial unit, which adds it into the partial SRAM of
the open group and drains finished groups on the 128-bit drain port.

======================= ======================= ================================
stage                   unit                    work in the cycle
======================= ======================= ================================
S0                      mask scanner            find lowest set bit, clear, rank
S1                      operand gather          kernel-map and gradient read
S2                      operand gather          index select, feature read
S3                      operand gather          operand register
S4                      MAC array               16 FP8 products
S5, S6                  MAC array               FP32 add (A for even ranks, B for odd)
merge + 1 onwards       partial unit            read, 8 lanes of two adds, write back
======================= ======================= ================================

Sizing
------

Throughput is one pair per cycle, 16 MACs per cycle with ``COLUMNS`` = 4. A dense
tile has 27 x 256 = 6,912 pairs, so the array needs 6,912 cycles plus one idle slot per
non-empty offset (27) and a tile switch of up to four cycles. Its fill takes
F = 311 + W cycles with W = ceil(6,912 / 4) = 1,728, or 2,039 cycles, so a dense tile is
compute bound and a tile of fewer than about 1,650 pairs is fill bound. In both cases
the overhead over max(work, F) is at most 27 + 4 + 2 = 33 cycles against the allowed 64.

The kernel map holds at most W = 1,728 words of the 2,048 in each macro. The
population count of an offset fits in 9 bits and a kernel-map base in 13 bits.

The first synthesis counted 94,516 cells, of which 55,600 were the 24 FP32 adders of a
near/far dual-path design. With one rounding path per add (two full cycles are
available), the count fell to about 78,000. Synthesis of the frozen RTL (run full-3, and
the same netlist in full-4) gives 78,332 cells, 72,403 of them logic once the 5,838
buffers, 77 ties and 14 SRAMs are taken out. The hierarchical report splits them as
follows, buffers included:

======================= ========== ================================================
unit                    cells      note
======================= ========== ================================================
MAC array               37,091     16 cells, each an FP8 multiply and an FP32 add
partial unit and drain  28,117     8 lanes with one FP32 add each, forwarding, drain
tile loader             7,417      popcounts, population order, descriptor tables
mask scanner            3,041
tile buffers            1,222      SRAM wrappers and their registers
control                 946        register file, event queue, synchronizers
operand gather          476
clock gates, reset      20
======================= ========== ================================================

The 24 FP32 adders alone come to 40,686 cells, and the 16 FP8 multipliers to 3,776. The
planned size is therefore about 78,000 cells, not the 50,000 first estimated. One column
of the array is four cells and about 9,300 cells in all, so three columns would still
leave about 69,000, over a third above the first estimate, and gives up a quarter of the throughput (16 MACs a cycle is the target), so
``COLUMNS`` stays at 4. The sign-off size limit of 100,000 cells is a ceiling at twice the
first estimate, since synthesis settings alone move the count by about half, and our own
size check holds the synthesised logic cells to 75,000. The standard cells take about
9,400 um2 instead of the 7,800 um2 first estimated, so the core at 53% is about
279 x 186 um. The 166.6 um kernel-map macros then leave about 20 um of
height.

Clocking
--------

======== ========== ================================================================
clock    period     domain
======== ========== ================================================================
core_clk 1.25 ns    fill, loader, scanner, gather, array, partial unit, drain
fabric   2.5 ns     AHB-Lite slave and registers, asynchronous to core_clk
shift    10 ns      both clocks in scan shift
======== ========== ================================================================

Four first-row clock gates (ICGx4) sit next to the core_clk root, one each for the
loader body, the front end, the MAC array and the partial unit. Yosys infers leaf gates
on register enables below them. Each unit raises its own clock request in every cycle
that ends in a state change (the gate latches it while the clock is low), so with no tile queued only the fill-port registers, the
header logic and the synchronizers are clocked. The clock tree targets are an insertion
delay of at most 350 ps and a skew of at most 80 ps over every core_clk sink: the 8,935
register clock pins and the 14 SRAM clock pins. A trunk on M6 and M7 runs from the south
clock pin to the first-row gates, which are fixed side by side at the die centre.

Each SRAM clock pin has a buffer of its own beside it, which the tree builder takes as
one more sink, level with the leaf drivers. The kit's SRAM views ask 50 ps of hold at
every input, while those inputs have over 400 ps of setup to spare at SS, so after the
tree is built ``flow/scripts/sram_clocks.tcl`` moves each SRAM's buffer up its tree, by
at most three levels and as far as the inputs need for hold. It takes only a level whose
arrival lies from 35 ps before to 15 ps after the mean register arrival of the SRAM's
branch, and never the branch's top net, because the branch balance that follows delays
whole branches below their top (runs/clock-5.rst). Hold repair takes up what is left at
the SRAM inputs. On the delivered block (release 1.5, run full-20), our clock-tree check on
sign-off's SPEF measured the 14 SRAM clock pins at 281.4 to 312.0 ps at SS and the 8,935
registers at 284.4 to 332.3 ps, so 50.9 ps of skew over every core_clk sink; at TT and
FF the skew over every sink is 42.1 and 39.7 ps. The integration notes ("Clocks") give
the table.

Every register is clocked by a leaf driver next to it, and the tree builder works only
on the nets above the leaf drivers. Synthesis gives one leaf gate to each register
enable, however far apart its registers stand (three gates of the partial unit drive
over 500 registers each), so ahead of the tree each inferred gate is cloned until every
copy drives at most 20 registers, grouped by bisecting their bounding box. Registers
that take a first-row gate's clock directly are grouped the same way behind buffers.
Each register is then exactly one leaf driver below a tree net, where the stock tree
had put up to four buffers below a gate and balanced the rest of the clock against the
deepest gate, 12 to 16 stages in all. The port's net keeps only the first-row gates
and one buffer for its other sinks (the controller's gates, the loader header and the
synchronizers), so the trunk stays short. Because the tree is built net by net, the
branches end at different depths, and the early ones are delayed by buffers in front of
their first-row gate until their mean register arrival is within 13 ps of the latest.
Inside a branch, the tree builder's last buffers reach some leaf drivers over 60 to
75 um of wire and others from beside them, which left the leaf drivers of one clock
72 ps apart. So each leaf driver that is more than 20 ps ahead of the 90th percentile
of its clock's leaves is then slowed, by the slower threshold or a smaller size of its
own cell where one is left, and otherwise by a delay buffer in front of it. Clock
buffers and the first-row gates are SLVT, and so are the leaf drivers that need no
slowing.

Crossings between the domains are few. The enable bit crosses to the core through a
two-flop synchronizer, and the core's reset, busy flag and enable echo cross back the
same way. Tile completions cross as events by a four-phase handshake, and the counters
live in the fabric domain so that each reset alone gives a defined count.

Port budgets
------------

The budgets count from the mean clock arrival at the registers.

============================ ============ ======== =========================================
path                         budget       left     note
============================ ============ ======== =========================================
fill and drain inputs        560 ps       655 ps   1,250 - 560 - 35 ps uncertainty
fill and drain outputs       500 ps       715 ps   clock to output of the edge flops
drain_ready to hold enable   560 ps       655 ps   one mux level into 130 output flops
AHB-Lite inputs              1,250 ps     1,175 ps address decode to the read-data register
AHB-Lite outputs             1,100 ps     1,325 ps
============================ ============ ======== =========================================

Every fill and drain port is registered at the west edge with no logic between pin and
flop, except drain_ready, which must decide at the edge whether the current beat was
taken, and fill_ready and drain_valid, which the synchronized core reset gates after
their flops. The gate makes them fall at the edge at which the logic behind them enters
reset, so that no transfer is taken at the edge that clears it.

Floorplan
---------

The macros cover 18,218 um2: six 256x32 (351 um2 each), six 64x256 (1,556 um2) and two
2048x39 (3,387 um2). At an average of 0.15 um2 per cell with scan flops and rule padding,
50,000 cells need about 7,800 um2. At 53% starting utilisation the core is then about
49,000 um2, some 271 x 181 um as a 1.5:1 rectangle. The outline is fixed at RTL freeze
from the synthesised area.

The RTL was frozen at commit 85c1781. Later RTL changes need a reason from a report, a
review or a failing test, and there have been three since. The top-level bench run
close_tokens showed that two tokens a few cycles apart overran the partial unit's single
pending token and lost a tile event, so the scanner now spaces its tokens by a credit
(commit 7a407bc, see the microarchitecture's scanner section). ERROR bit 1 and ID
revision 0x02, first made as ECO 1 (below), are in the RTL since release 1.4. In the
same release fill_ready and drain_valid are gated by the synchronized core reset, since
they were still high at the edge that resets the logic behind them, and the bench run
reset_ports fails on the old RTL with a transfer at that edge. Synthesis changed
once as well (commit c8eeba0): register arrays are mapped to flops entry by entry, so
that each flop keeps the RTL's name. With both, synthesis gives 27,475.9 um2 of cells and
macros (27,270.1 at the freeze), and ``flow/scripts/floorplan.py`` turns that at 53% into
a core of 280.26 x 186.84 um, 2.16 um inside a die of 284.58 x 191.16 um. The routed run
full-2 predates the credit fix and has the same outline.

The 166.6 um kernel-map macros stand at the east edge, flush with one core edge, and
leave about 14 um of height at the other end. The partial SRAMs form the north row as
[A lo MY][lanes 0-3][B lo R0][A hi MY][lanes 4-7][B hi R0] with channels of at least
20 um, so that each lane group has both of its macros' pins (all on the macro's left
edge on M4) facing it. Mask A (MY) and mask B (R0) face the scanner between them, and
the six 256x32 macros line the south side next to the gather. Over a macro M1 to M4 are
blocked and M5 runs vertically, so a 256-bit bus can't cross one below M6. Facing every
macro's pins to its own logic keeps the wide buses on M2 to M5 and leaves M6 and M7 to
the clock trunk.

Fill and drain pins are on the west edge, AHB-Lite, clock, reset, scan and test pins on
the south edge. Signals use M1 to M7, power M8 and M9, and the block supply pins are on
M9.

Power grid
----------

M1 and M2 rails, M5 and M6 straps over the core and the macros (whose supply pins are
on M4), M8 straps laid exactly over the M6 straps, and M9 straps carry the supply.
Because M6 and M8 both run horizontally and every fourth M7 track is reserved, M8 reaches
M6 through V6 and V7 stacks whose M7 pads sit only on free tracks. Static drop is held
under 3% of the supply on each rail with the macros counted at 1.2 mW (256x32), 3 mW
(64x256) and 4 mW (2048x39), 33.2 mW in all.

Manufacturability rules
-----------------------

One script applies the three rules from the installed kit at build time and reports on
the routed database:

1. Clock trunks, from the root through the nets that drive clock-gate clock pins, are
   routed on M6 and M7, with only vias and pin-access stubs below.
2. Flops, clock gates and every cell with five or more signal pins get one site of
   padding on each side.
3. Every fourth M7 track, counted from the technology LEF's M7 offset and pitch, is
   blocked across the block, and no wire of ours lies on it.

Rule 1 is met by the route itself. Routed together with the signal nets, the trunk
lost its M7 column where it crossed an M6 strap row, because the strap via pads and the
array clock's double-spaced root nets took every free track there, and the router
stepped down to M5 for 3.7 um (full-10). The trunk is therefore routed in detail before
any other net (``flow/scripts/trunk_route.tcl``, ahead of the main route). The other
nets' guides are set aside for that route, since the router leaves a net without guides
alone, so the trunk finds a free track beside each pad with nothing else on the layer.
Alone, the router joins two trunk pins a few microns apart on M3 or M4 instead of going
up to M6, so each run below M6 beyond the 2 um stub gets a blockage on M2 to M5 between
its ends. The router reads blockages only when it first reads the design in a session,
and keeps them for later calls in that session after they are taken out of the
database. The runs are therefore found by trial routes of the trunk in sessions of
their own, each under the blockages found so far, and the trunk is then routed once
under all of them, in a session of its own between the global and the detailed route,
which takes the blockages out and writes the database again. The trunk's wires are
written as FIXED, the other guides are read back, and the main route and the timing
ECO's route take the trunk as it stands. The ECO keeps its own search for trunk runs as
a guard, which must find nothing. In full-13 the trunk was still routed in the detailed
route's own session, and the main route that followed saw the blockages, met 29 shorts
against them and routed a trunk net again with 4.86 um on M4; the session of its own
came after that run (route-2).

The reserved tracks belong to the chip, so the delivered LEF abstract must show them
free from edge to edge. The reservation blockages live only in the block database, and
an abstract written from it would turn them into M7 obstructions over exactly those
tracks. ``make views`` therefore removes those blockages, and only those, in the
session that writes the abstract, and writes every obstruction from real shapes
(``write_abstract_lef -bloat_factor 0``). The default bloat merged M7 into 35
rectangles that covered the reserved tracks. ``tests/scripts/check_lef_tracks.py``
then reads the delivered LEF and fails on any M7 shape within spacing of a reserved
track. The LEF is moved into the views folder only after the check passes.

Scan and test
-------------

Scan is full. Every flop is swapped for an SDFH after the floorplan and eight chains are
stitched by location after global placement. Chain 0 holds the fabric domain and chains
1 to 7 the core domain, so no chain crosses clocks. The stitch also puts a buffer on each
scan port that has none, because placement buffers only the ports that the netlist
reads, and the RTL leaves scan_in unread and scan_out tied low. In shift both clocks run at 10 ns
with scan_en and test_mode high. The first-row and leaf clock gates take scan_en on
their test enable, and test_mode bypasses the core reset synchronizer.

Sign-off times func with scan_en and test_mode held at 0 and shift with both at 1. The
flow times a third mode, flow, which is func with scan_en left free. Placement then
buffers the scan-enable net, which reaches every flop and clock gate, and hold repair
sees the shift paths too. Held at 0 in the flow, scan_en was left unbuffered as a
constant, and sign-off read 687 ns of slew on its pins. test_mode stays at 0 in the flow,
because the functional period does not apply to the reset-bypass paths that it opens.
The timing ECO on the routed block therefore reads the constraints once more in shift
mode and repairs that mode's hold in a pass of its own.

After its first setup sizing, and before its hold passes, the ECO moves each
combinational SLVT cell outside the clock network to the LVT cell of the same size where
the cell's worst setup slack in the session is at least 30 ps, and then puts back, round
by round, every moved cell whose slack falls under 30 ps or whose output slew rises over
288 ps, nine tenths of the kit's Liberty limit (``flow/scripts/eco.tcl``, "Leakage").
Both threshold voltages of a cell have the same outline and pins, so no wire changes for
it, and a slower data cell only adds to hold slack, which the hold passes after it time.

After its repair passes, the ECO puts a buffer in front of each endpoint that is still
under its 10 ps hold margin at the fast corner, where setup leaves room, since the
resizer can leave an endpoint that it does not improve. It then writes the placed
database, and each route of the changed nets runs as a new session from it
(``flow/scripts/eco_route.tcl``): a route that stops on a pin without access point
(DRT-1231) is followed by one that also routes that pin's net again, and a route that
leaves violations by one of every signal net, the clock wires kept.

Vt mix and idle power
---------------------

Flops are LVT, clock buffers and first-row gates SLVT, leaf drivers SLVT unless the
leaf balance slowed them to LVT, other cells LVT, and SLVT is allowed where timing needs
it up to 28% of cells. The timing ECO takes back to LVT the SLVT data cells whose paths
keep 30 ps of setup ("Scan and test" above). Idle standard-cell power must stay under
15% of the sustained workload's, and at least 90% of core flops must sit behind a clock
gate.

Spare cells
-----------

A functional fix found after the chip team has placed the block must be made in metal
alone, so the block carries spare cells in its base layers. The mix follows the fixes
that this design's units are likely to need late. A wrong enable or decode term in the
controller's register file, the event queue or the mask scanner takes two-input gates,
an and-or term and an inverter. A missing register bit takes a scan flop, and a status
bit that crosses to the fabric clock takes two more for its synchronizer. A counter
widened by a bit takes an XOR per bit. A long net that misses timing after the fix takes
a buffer, and a new register behind an enable takes its own clock gate. Each cluster
holds the following, listed in ``flow/spares.tsv``, from which the insertion script and
the report both read:

=================== ====== =======================================================
cell                count  use
=================== ====== =======================================================
SDFHx1              3      a register bit and its two-flop synchronizer
ICGx2               1      clock gate for a new enable
INVx2               2      polarity
NAND2x1, NOR2x1     3 + 3  enable and decode terms
AOI21x1, OAI21x1    2 + 2  and-or terms, a hold mux with a NAND2
AOI22x1, OAI22x1    1 + 1  a two-way select
XOR2x1              2      compare and count bits
BUFx6f              2      a buffer on a long net
TIELOx1             4      ties, at most 16 inputs each
=================== ====== =======================================================

Every spare is LVT, the flavour of the logic around it. SLVT would leak about ten
times as much for a cell that does nothing until it is used, and a fix on a
critical path can still take the faster flavour from the cells it replaces.

A metal-only change can only reach a spare within a short wire, so clusters are spread
by the placed logic, not by hand. ``flow/scripts/spares.tcl`` runs after detailed
placement. It bins the logic cells and the SRAMs' signal pins (4 um bins), since the
tree step and the hold repair later put buffers beside those pins, in channels that
hold no logic at placement, and counts every other bin of row once, since the repairs
also put wire buffers where no logic stands. It then picks cluster sites greedily from
a 2 um grid, each time the site on a row that brings the most uncovered weight wholly
within 26 um (Manhattan). A cluster's cells are laid in lines 3 um wide, and its outline
keeps 3 um from every macro, so that it stays out of the SRAM pin faces, and its site 10
um from the first-row clock gates and the core's centre, where the trunk ends. The 26
um leaves 4 um for the cells that the tree step and the repairs add or move, against
the target of 30 um. On a placement of full-11's netlist this gave 76 clusters (1,976
cells with their ties), 273 um2 or 2.7% of the other standard cells' area, and the
farthest logic cell was 26.4 um from its nearest spare of any kind. The share lies
within the customary 1 to 3% because the reach over the rows sets the cluster count and
the fixes above set each cluster's size. Run full-12 had the cover of the logic alone
(66 clusters of four flops each), and a wire buffer that the repair put beside the south
ports stood 36 um from the nearest spare. Two microns of rows are cut beside each macro (``MACRO_ROWS_HALO_X``), so the 4 um
gaps between abutting macros hold no row: the placer had put buffers there, 45 um from
any site that a cluster could use. Legalizing the spares after the placer's own passes
costs about 2% of wire length, a third of it in the tie nets.

Every spare input, the flops' clock, scan enable and scan input and the clock gate's
clock and enables included, is tied low by a tie cell of its own cluster, and every
output is left open. The spare flops are therefore unclocked. They draw no clock power,
leave the idle ratio and the tree's balance alone, are not counted among the core_clk
flops in the gated-flop figure, and join no scan chain. The scan checks leave out only
flops whose clock comes from a tie cell, so a spare flop that a fix puts to use counts
again and must be on a chain of its own clock's domain. A fix that uses a spare flop
connects its clock to the nearest leaf driver of the register's domain, which serves at
most 20 registers within 20 um, and splices it into the nearest link of a chain of that
domain (chain 0 for fabric_clk) if the bit must be scanned. A spare clock gate may take
its clock only from a net below a first-row gate, and its test enable from scan_en. On a
net between a clock port and a gate, such as a fabric leaf buffer's, it would make that
net part of the trunk, which rule 1 then holds to M6 and M7, so a new enable in the
fabric domain uses a hold mux (an AOI22 and an inverter) instead.

Spares and their tie nets are dont_touch from the moment they are placed, after
``global_connect`` has joined their supply pins, which it skips on dont_touch cells.
Timing and hold repair and the resizer leave dont_touch cells and nets alone. The tree
step sees no spare as a sink, because their clock pins are tied, and its own scripts
(the gate cloning and the leaf balance) pass over dont_touch cells, since a spare clock
gate drives nothing and a spare tie cell would look like a leaf driver. The scan restitch
follows the existing chains. The legalizer may still shift a spare by a site or two,
with the padding of rule 2 set again before it. The spare report
(``tests/scripts/spare_report.py``, in ``make checks`` and on the placed block in CI)
counts the spares by kind and cluster against the table, gives their area and share,
the area of the other cells, and the largest distance from any logic cell to the
nearest spare of each kind, and fails unless every spare is LVT, dont_touch, placed,
tied by its own cluster's tie cells and unloaded. A metal-only change clears dont_touch
on the spares that it uses, since odb refuses to reconnect a dont_touch cell.

The trunk route is held to its purpose by ``make checks``, which runs the rule report on
the route before the timing ECO as well as on the ECO's block, so a trunk run that the
ECO's guard mends still fails the build.

ECO 1
-----

ECO 1 was the first metal-only change, made on release 1.2's signed-off block for
release 1.3. A write to a read-only register used to vanish without a trace. It now sets
ERROR bit 1, and the ID's revision byte reads 0x02 (Interface specification, "Error
flags"). Release 1.4 has this change in ``rtl/control.sv`` and is laid out anew by
``make signoff``, so its spares are all free. The ECO's patches, scripts and sign-off configuration stay under
``eco/1``, with ``flow/scripts/eco1_route.tcl`` and ``signoff/croaker_wge_eco1.toml``,
and run at commit 643ea17, where the Makefile includes them. The rest of this section
describes the change as it was made on release 1.2's block. The RTL change was
``eco/1/rtl.patch`` on ``rtl/control.sv``, applied to a copy, so that the committed RTL
still gave release 1.2 exactly.

Gate-level change
~~~~~~~~~~~~~~~~~

The patched RTL changes three register inputs of the control unit and adds one register.

=========================== ================================================================
register                    change of its fan-in
=========================== ================================================================
read_only_flag (new)        set by a supported listed write whose index is neither 1 nor 3,
                            cleared by a write to ERROR with ahb_hwdata[1], reset by
                            fabric_rst_n, the set winning over the clear
read_data[1]                the read mux gains index 0 (ID bit 1 is now 1) and index 3
                            (ERROR bit 1, the flag after this cycle's clear)
read_data[0]                index 0 reads 0 (ID bit 0 is now 0)
=========================== ================================================================

Release 1.2's netlist already holds every term that the new logic reads, so each new
function is a small cone on existing nets. The flag's set reads the write-pending flop's
D input (``u_control/_0357_``, a supported, listed, selected write with fabric_rst_n
high), and the index test needs only ahb_haddr[4] and [2], since indices 1 and 3 are the
two with bit 4 low and bit 2 high. The clear reads ``u_control/_0432_`` (write_pending
and write_index[0]) and the inverted write_index bits. The read mux is changed after its
last gate. Bit 0's D input is masked at index 0, and bit 1's select term gets two more
inputs in front of the AND2 with ``listed``.

Spares
~~~~~~

Two clusters sit beside the register file: c69 at (95.1, 15.1) and c19 at (101.1, 22.9),
and no used spare lies more than 24.5 um (Manhattan) from the driver of a net that it
reads (the input buffer of ahb_haddr[2], from the index-3 NAND2 in c19). The flag and
its next-state logic take cluster c69, and the read-data terms take c19. A spare AOI21
whose B input stays on its tie net serves as a NAND2, since c69 holds only three NAND2s.

=================== ======= ===========================================================
spare               cluster function
=================== ======= ===========================================================
SDFHx1_0            c69     the flag
NAND2x1_0, _1       c69     the clear's data and index terms (inverted)
NOR2x1_0            c69     the clear
NOR2x1_1            c69     the flag after the clear, also its read value
NAND2x1_2           c69     kept unless fabric_rst_n is low (inverted)
OAI21x1_0           c69     the set (inverted)
AOI21x1_0           c69     next state, a NAND2 of the set and keep terms
NAND2x1_0, NOR2x1_0 c19     index 3
AOI22x1_0           c19     bit 1's new terms, index 0 and index 3 with the flag
INVx2_0, NAND2x1_1  c19     bit 1's old and new terms together
INVx2_1, AOI21x1_0  c19     bit 0 with index 0 masked
=================== ======= ===========================================================

Every pin is listed in ``eco/1/connections.tsv``, which the edit script and the spare
report read. No cell of release 1.2 is left with an open output. The two old D-input
terms (``u_control/_0344_`` and ``u_control/_0425_``) now drive the spare inverters
instead of the flop and the AND2.

Clock and scan
~~~~~~~~~~~~~~

The flag is clocked from ``fabric_clk_leaf1``, the leaf net of tiles_done[7], 5 um away,
which then serves 20 registers. It takes scan_en from ``net9289`` (tiles_done[7]'s) and
goes into chain 0 between tiles_done[7] and read_data[30]. That link was the
tiles_done[7] QN net, which already crossed 10 um, and the flag sits beside it. Chain 0
then has 146 flops. Before the route, with the new nets unwired and release 1.2's
parasitics, the flag's D input had +23.5 ps of hold at FF, its scan input +25.8 ps and the
link from the flag to read_data[30] +7.5 ps, against the block's +9.7 ps. Wire only adds to
those delays, so no hold cell is planned.

Nets and route
~~~~~~~~~~~~~~

The change touches 38 nets: 15 new ones, 17 existing nets that gain or lose a pin (the
fabric_clk leaf and the scan_en net among them), and six tie nets that lose the pins of
the used spares. All 38 lie on M1 to M5 in release 1.2, so a route of these nets alone
changes no mask above M5. No core_clk net is among them, and fabric_clk_leaf1 is the one
clock net. The 17 existing nets are routed again whole, so the endpoints on them are timed
anew by sign-off. Only the 38 nets are routed, on M2 to M5 (the router's lowest layer is
M2, and the pins are on M1). The router leaves a net without guides alone and keeps a
FIXED wire as it stands, so the wires within 10 um of the touched nets' guides are set
FIXED and the others are taken out for the route and written back afterwards, since a
route with all 80,000 wires in place needs over 30 GB. The route script then checks that
every other net, every special net and every instance is as it was, and that each new
shape lies 5 um inside the held region. The kit has no antenna rules, and a repair could
only have added wire, since the rules forbid a new diode. The [frozen] figure
nets_rerouted is therefore held to 38.

Checks afterwards
~~~~~~~~~~~~~~~~~

The sign-off configuration ``signoff/croaker_wge_eco1.toml`` includes the locked limits,
starts from release 1.2's signed-off database and keeps its base layers, pins, pin order
and outline. The flag is the one change that it must allow, as a new sink on a fabric_clk
leaf. The spare report then counts 2,065 spares left, against the 15 listed as used. The
scan shift check traces 146 flops on chain 0. The gated-flop figure counts core_clk flops
only, so the flag leaves it as it was.
