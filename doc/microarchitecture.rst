Microarchitecture
=================

This page gives the contracts between the units inside ``croaker_wge``. The
port-level behaviour is in the interface specification, and the sizes, floorplan
and clocking are in the plan. Every name below is a port of the unit in
``rtl/croaker_wge.sv``.

Clocks and gating
-----------------

All units run on ``core_clk`` except the register file of ``control``, which runs
on ``fabric_clk``. Four first-row clock gates (``clock_gate``, an ICGx4 with its test
enable on ``scan_en``) feed the loader body, the front end (scanner and gather), the
MAC array and the partial unit. The gate of each unit is enabled by the unit's own
``clock_request`` output, ORed with the synchronized core reset.

The rule for ``clock_request`` is exact: when it is low in a cycle, no flop of the
unit may change at the next rising edge, given the unit's inputs in that cycle. A
unit must therefore raise it in any cycle in which an input asks it to act (a beat
to store, a tile to take, an operand, a sum, a token). The request may be a
combinational function of the unit's state and inputs, because the clock gate
latches its enable while the clock is low. The loader's fill-port registers, its
header state and the synchronizers run on the free clock.

``core_busy`` (for the status register) is the OR of the four requests.

SRAM wrappers
-------------

``sram_256x32``, ``sram_64x256`` and ``sram_2048x39`` have the ports ``clk``, ``ce``,
``we``, ``addr``, ``wdata`` and ``rdata`` and hold the macro as ``u_macro``. A cycle
with ``ce`` high and ``we`` low reads, and ``rdata`` is valid in the next cycle. A
cycle with ``ce`` and ``we`` high writes the whole word. Wrapper instances are
``u_feature_H_B`` (half H, bank B), ``u_gradient_H``, ``u_mask_H`` and ``u_kmap_H`` in
``tile_buffers``, and ``u_partial_a_lo``, ``u_partial_a_hi``, ``u_partial_b_lo`` and
``u_partial_b_hi`` in ``partial_unit``.

Reset
-----

``core_rst`` is active high and synchronous, from ``core_reset_sync``. Every core
flop that holds control state (valid bits, counters, state machines, touched masks) is
reset by it. Data registers are not reset, because only a reset valid bit selects them. While ``core_rst`` is
high all gates are open. ``fabric_rst_n`` is used directly and synchronously by the
register file.

Tile loader and tile buffers
----------------------------

The loader owns the fill port and the write side of the ten tile-buffer SRAMs. Half
0 and half 1 of each buffer are separate macros. The loader fills the halves in turn
(0, 1, 0, ...) and the scanner reads them in the same turn.

``tile_full[h]`` rises in the cycle after the last kernel-map word of half ``h`` is
written, and falls in the cycle after ``tile_release[h]`` is pulsed by the scanner.
The loader accepts a header beat only while ``engine_enable`` is high and the half
that it will fill next has ``tile_full`` low and no write pending.

While ``tile_full[desc_half]`` is high the loader presents that half's descriptor:

==================  ======  ==============================================================
signal              bits    meaning
==================  ======  ==============================================================
desc_group_end      1       header bit 0
desc_tag            16      header bits [31:16]
desc_pairs          13      P, the number of set mask bits
desc_offsets        5       number of non-empty offsets, 0 to 27
order_offset        5       offset number at position ``order_index`` of the population order
order_base          13      kernel-map base of that offset: set bits of all lower-numbered offsets
==================  ======  ==============================================================

``order_offset`` and ``order_base`` are combinational in ``desc_half`` and
``order_index``. The population order lists the non-empty offsets by ascending
popcount, ties by ascending offset number.

Write ports (one cycle, no read data): features write ``feature_wdata_0`` to bank 0
and ``feature_wdata_1`` to bank 1 of ``feature_half`` at ``feature_waddr``; the
gradient, mask and kernel-map ports write one word each. Kernel-map writes pass
through one register stage near the macros, inside the loader.

Read ports, one per buffer, each with its own half select: the address, ``*_re`` and
the half are taken at a rising edge, and the data is valid in the following cycle
(the macro's read latency). The feature port also takes ``feature_rbank``. The data
of a read port is undefined in a cycle that follows no read.

The tile-buffer macros are clocked by the free ``core_clk``, because both gated
domains use them and an idle macro draws no read current with its enable low.
``tile_buffers`` only muxes: a macro takes the read port when that port reads its
half, else the write port. The loader never writes a half whose ``tile_full`` is
high, and the scanner and gather never read a half whose ``tile_full`` is low, so
the two sides never meet on one macro.

Mask scanner (S0)
-----------------

The scanner takes the full halves in turn. For a tile it walks the population order,
reads each offset's mask row into a 256-bit register (the next row is fetched while
the current one is scanned), and each cycle issues the lowest set bit ``j`` of the
row with its rank ``i`` within the offset, clearing the bit. It issues at most one
pair per cycle, never stalls inside an offset, and leaves exactly one idle slot
after the last pair of every offset. After the last offset of a tile, the idle slot
carries the end-of-tile token (``issue_token``), also for a tile with no pairs.

Issue signals, valid with ``issue_valid`` (a pair) or ``issue_token``:

==================  ====  ================================================================
signal              bits  meaning
==================  ====  ================================================================
issue_half          1     half of the tile buffers
issue_offset        5     kernel offset k
issue_voxel         8     output voxel j
issue_pair          13    kernel-map pair index: order_base of k plus rank i
issue_first         1     rank 0
issue_second        1     rank 1
issue_odd           1     rank is odd (sum B), else even (sum A)
issue_last          1     last pair of the offset
issue_set           1     partial set of the tile
issue_group_end     1     token: the tile closes its group
issue_tag           16    token: the tile's tag
issue_pass_cycles   16    token: cycles from taking the tile to issuing its token, saturating
==================  ====  ================================================================

The scanner keeps the accumulating set. After it issues a token with
``issue_group_end`` set, the next tile takes the other set, and the set that was
closed is marked waiting to drain until ``set_drained`` for it pulses. The scanner
issues no pair or token of a tile whose set is marked, so no tile can touch a set
that is waiting to drain or draining. It releases a half (``tile_release``) once the
gather has made the last read of it (``gather_busy`` low and nothing issued for that
half in flight).

Tokens are spaced by a credit, because the partial unit holds only one pending token
and control queues only two events. The scanner sets a flag when it issues a token
and clears it on the partial unit's ``event_valid``. It issues a token only while the
flag is clear and ``event_queue_full`` from control is low, and otherwise waits in the
token slot, with the pass cycles still counting. At most one token is therefore on
its way to the partial unit, and from its issue to its event the queue can only
drain, so the event always finds an entry. The wait happens when a tile with few
pairs follows another closely, for example two tiles that were held behind a drain,
or an empty tile taken right after a long one. The scanner's ``clock_request`` stays
high while a token is outstanding, or the gate could be closed in the cycle of the
``event_valid`` that clears the flag. ``core_rst`` clears the flag.

Operand gather (S1 to S3)
-------------------------

S1 reads the kernel-map word ``issue_pair[12:2]`` and the gradient at ``issue_voxel``.
S2 selects the 9-bit halo index ``n`` in lane ``issue_pair[1:0]`` and reads the
feature word of bank ``n[0]`` at ``n[8:1]``. S3 registers the feature word and the
gradient word (delayed one cycle) as the operand, with the issue flags. ``op_*`` are
the issue signals delayed by three cycles, with ``op_feature`` and ``op_gradient``.
``gather_busy`` is high while any stage holds a pair or token.

MAC array (S4 to S6)
--------------------

Cell (i, o) multiplies input channel i of ``op_feature`` (E4M3, bits [8i+7:8i]) by
output channel o of ``op_gradient`` (E5M2, bits [8o+7:8o]) exactly into FP32 at S4,
and accumulates at S5 and S6. Ranks 0 and 1 load their product (a -0 product loads
+0), rank 0 also clears B to +0, and later ranks add into A (even) or B (odd). The
merge S = A + B uses the adder two cycles after the last pair's S5, which is the
slot of the next offset's rank 0. The merged sums leave as ``sum_data`` with the
sum of cell (i, o) at bits [32(4i+o)+31 : 32(4i+o)], with ``sum_offset`` and
``sum_set``. ``sum_valid`` pulses at most every second cycle, and ``sum_data`` is valid
only in that cycle. Sums and tokens leave five cycles after their operand stage.

A token leaves on ``token_*`` at least one cycle after the ``sum_valid`` of the last
offset ahead of it, and never in the same cycle as a ``sum_valid``.

Partial unit and drain
----------------------

Four 64x256 macros hold two sets, A (0) and B (1), each with a low macro (sums 0 to
7) and a high macro (sums 8 to 15), row k for offset k. For each ``sum_valid`` the
unit reads row ``sum_offset`` of set ``sum_set``, adds the 16 sums in 8 lanes (lane l
takes sums 2l and 2l+1 in consecutive cycles), and writes the row back. The write
buffer has two entries: the finished row, written at once, and a hold register that
keeps it for one cycle when its set's macros are read in that cycle. Writes wait only
for reads of their own set, because the drain reads the other set while sums arrive
every second cycle. A read takes the newest value of the same set and offset from the
adders, the finished row and the hold register, never across sets. A 27-bit touched mask per set makes an untouched row read as +0.0.

A row's last sum reaches its write six cycles after it arrives, and may wait one more
in the hold register, so a token that follows a sum closely is taken up to seven
cycles after it. A token is taken once every write ahead of it has reached the SRAM. It then pulses
``event_valid`` with its group-end flag, tag and pass cycles. The unit holds one
pending token, and the scanner's credit keeps a second one from arriving before
that pulse. A group-end token makes its set the draining set. The drain reads the
set's rows 0 to 26 (both macros in one cycle), sends each 512-bit word as four beats,
low bits first, with ``drain_last`` on the 108th beat, and once that beat is accepted
clears the set's touched mask and pulses ``set_drained`` for the set. A second group end that arrives while a drain runs
waits for it. Its event is sent as soon as its writes are done, not when its drain
starts. A row drains in six cycles (four beats and two cycles to read the next row),
so a group drains in about 162 cycles with drain_ready high.

Control
-------

The register file and AHB-Lite slave run on ``fabric_clk``. ``engine_enable`` is the
control register's enable bit through a two-flop synchronizer into the core domain.
``core_rst`` and ``core_busy`` cross to the fabric through synchronizers.
``event_valid`` pulses are held in a two-entry queue in the core domain and cross by
a four-phase request and acknowledge handshake, with the event fields held stable
while the request is high. The fabric side counts tiles and groups from them.
``event_queue_full`` is high while both entries are valid, and the scanner issues no
token then. A fabric reset empties the queue and drops any event that arrives while
the core still sees the reset. Such an event still clears the scanner's credit, so
the scanner never waits for an event that was lost.
