Interface specification
=======================

Croaker-WGE computes the weight gradients of a sparse 3D convolution with 27 kernel
offsets, four input channels and four output channels. For every offset k, input
channel i and output channel o it sums, over every valid pair of halo voxel n and
output voxel j, the product of the input feature x[n][i] (FP8 E4M3) and the output
gradient g[j][o] (FP8 E5M2). The sums are FP32. The host sends tiles of 256 output
voxels on the fill port, and the engine adds each tile's sums into the open
accumulation group. When a tile closes the group, the group's 27 x 16 sums leave on
the drain port.

This page is written so that a testbench can be built from it alone.

Ports
-----

============== ===== ============ ============================================================
port           dir   clock        function
============== ===== ============ ============================================================
core_clk       in                 datapath clock, 800 MHz
core_rst_n     in    async        core reset, active low
fabric_clk     in                 register clock, 400 MHz, asynchronous to core_clk
fabric_rst_n   in    fabric_clk   register reset, active low, released on a fabric_clk edge
fill_valid     in    core_clk     a fill beat is offered
fill_ready     out   core_clk     the engine takes the beat in this cycle
fill_data      in    core_clk     128-bit fill beat
drain_valid    out   core_clk     a drain beat is offered
drain_ready    in    core_clk     the host takes the beat in this cycle
drain_data     out   core_clk     128-bit drain beat
drain_last     out   core_clk     last beat of a group's drain
ahb_hsel       in    fabric_clk   AHB-Lite slave select
ahb_haddr      in    fabric_clk   byte address, 12 bits
ahb_htrans     in    fabric_clk   transfer type
ahb_hwrite     in    fabric_clk   write when high
ahb_hsize      in    fabric_clk   transfer size
ahb_hwdata     in    fabric_clk   write data
ahb_hready     in    fabric_clk   the bus is ready
ahb_hreadyout  out   fabric_clk   the slave is ready
ahb_hresp      out   fabric_clk   ERROR when high
ahb_hrdata     out   fabric_clk   read data
scan_en        in                 scan shift enable, 0 in functional mode
test_mode      in                 test mode, 0 in functional mode
scan_in        in                 eight scan chain inputs
scan_out       out                eight scan chain outputs, 0 in the RTL
============== ===== ============ ============================================================

A transfer on fill or drain happens at a rising edge of core_clk where valid and
ready are both high. fill_ready and drain_valid do not depend on fill_valid or
drain_ready in the same cycle. Once drain_valid is high it stays high, with
drain_data and drain_last unchanged, until the beat is taken. Once fill_valid is high,
the host holds it and fill_data unchanged until the beat is taken or core_rst_n
falls.

Tile format
-----------

A tile is a sequence of fill beats: a header, the data section, the mask section and
the kernel-map section, always in that order and with no gap in the stream other
than the handshake.

======== ============ =========================================================================
section  beats        content
======== ============ =========================================================================
header   1            bit 0: group end; bits [31:16]: tile tag; other bits ignored
data     256          beat j: halo voxel 2j in [31:0], halo voxel 2j+1 in [63:32], output
                      gradient of voxel j in [95:64]; [127:96] ignored
masks    54           for offset k = 0 to 26: mask bits [127:0], then mask bits [255:128]
kernel   ceil(W / 3)  three kernel-map words in [38:0], [77:39] and [116:78]; [127:117] ignored
======== ============ =========================================================================

A feature word holds input channel i in bits [8i+7:8i] as E4M3. A gradient word
holds output channel o in bits [8o+7:8o] as E5M2. Bit j of the mask of offset k is
set when output voxel j has a valid input voxel at offset k.

The kernel map lists one 9-bit halo index for every set mask bit, offset 0 first and
ascending voxel order within an offset. Four indices are packed to a 39-bit word,
index q of the list in bits [9(q mod 4)+8 : 9(q mod 4)] of word floor(q / 4). Bits
[38:36] of a word are ignored. For P set mask bits the map has W = ceil(P / 4) words,
and in the last beat the words at W and above are ignored. Index slots at
list positions P and above in word W - 1 are ignored as well. A tile with P = 0 has no
kernel-map beat.

With fill_valid always high, the loader takes the header, data and mask beats on
consecutive cycles and one kernel-map beat every third cycle. If enable, as seen by
the core, falls in the cycle in which a header is taken, fill_ready is low in the next
cycle, and that tile takes one cycle more. Between the mask section and the next beat
the loader may hold fill_ready low for up to two cycles. A tile therefore takes
F = 311 + W cycles, plus at most two. The header of the next tile is
taken only once a buffer half is free (see Ordering) and only while the engine is
enabled.

Drain format
------------

When a tile with the group-end bit has been added in, the group drains as 108 beats:
27 words of 512 bits, offset 0 first, each as four beats with bits [127:0] first.
drain_last is high on the 108th beat only. Word k holds the sum for input channel i
and output channel o in bits [32(4i+o)+31 : 32(4i+o)]. An offset that no tile of
the group touched drains as +0.0 (all zero bits). After the drain the group's sums
are cleared.

Arithmetic
----------

FP8 formats:

======== ==== ============== ============================ ===========================
format   bias subnormal      infinity                     NaN
======== ==== ============== ============================ ===========================
E4M3     7    exponent 0     none                         S.1111.111
E5M2     15   exponent 0     S.11111.00                   S.11111.01, .10, .11
======== ==== ============== ============================ ===========================

The E4M3 maximum is 448 and E5M2 has a maximum finite value of 57,344. Subnormals of
both formats are taken at their value.

A product x * g is exact in FP32: its smallest non-zero magnitude is 2^-25 and its
largest is 448 * 57,344. The product of a NaN, or of an infinity and a zero, is NaN.
An infinity times a non-zero finite value is an infinity with the sign of the
product. A zero product has the sign of the product.

The sum of offset k, channels (i, o), for one tile is formed in issue order. The
pairs of offset k are issued by ascending output voxel and numbered by rank r = 0, 1,
2, ... in that order. Let p(r) be the product of rank r, with -0 replaced by +0.

- A = p(0), B = p(1), or B = +0 when the offset has one pair.
- For r = 2, 3, ...: A = A + p(r) for even r, B = B + p(r) for odd r.
- S = A + B.
- The group's partial sum of offset k starts at +0 and becomes partial + S for each
  tile of the group, in tile order, that has a pair at offset k.

Every add is an FP32 add, rounded to nearest even. An input or result that would be
subnormal is taken as zero (it cannot arise from these products). A NaN result is
the quiet NaN 0x7FC00000, whatever the inputs' NaN payloads or signs. Infinity plus
infinity of the other sign is NaN. A result beyond the FP32 range is an infinity. An
exact zero sum of operands of opposite sign is +0.

Registers
---------

The register file is a 32-bit AHB-Lite slave on fabric_clk. Only 32-bit accesses to
word-aligned addresses are served. Any other selected transfer (ahb_hsize not 2, or
ahb_haddr[1:0] not 0) gets the two-cycle ERROR response and has no effect. Reads of
unlisted addresses return 0 and writes to them are ignored, both with OKAY. The
slave never inserts wait states for an OKAY response.

Bits outside the listed fields read 0, and writes to them are ignored.

======= ================== ====== ========== ====================================================
address name               access reset      fields
======= ================== ====== ========== ====================================================
0x000   ID                 RO     0x57474502 identification; [7:0] revision
0x004   CONTROL            RW     0          [0] enable; [1] clear counters (write 1, reads 0)
0x008   STATUS             RO                [0] core in reset; [1] busy: the core is storing a
                                             fill beat, computing, adding in or draining, also
                                             while a drain beat waits for drain_ready. It is low
                                             while a tile's fill waits for the host, so idle
                                             does not mean that no tile is held; [2] idle;
                                             [3] enable as seen by the core, 0 while the core is
                                             in reset
0x00C   ERROR              RW1C   0          [0] an access got an ERROR response; [1] a write to
                                             a read-only register
0x010   TILES_DONE         RO     0          tiles added in since reset or clear
0x014   GROUPS_DONE        RO     0          group-end tiles added in since reset or clear
0x018   LAST_PASS_CYCLES   RO     0          pass cycles of the last tile added in
0x01C   LAST_TILE_TAG      RO     0          tag of the last tile added in
======= ================== ====== ========== ====================================================

A tile is added in once all its sums are in the partial store. TILES_DONE,
GROUPS_DONE, LAST_PASS_CYCLES and LAST_TILE_TAG are updated within 24 fabric cycles
of that point. The pass cycles of a tile count core cycles from the front end taking
the tile to its last issue slot, saturating at 0xFFFF. For a tile of P pairs in K non-empty
offsets the count is P + K + 3, or 2 for a tile with no pair, unless its token waits
for the event of the tile before it. That event follows the earlier token by 10 to 16
core cycles, so such a tile counts at most 17. A full event queue, which only a slow or
stopped fabric_clk allows, holds the token for as long as it stays full, up to the
saturation. STATUS bits 0, 1 and 3 cross
from the core through synchronizers. A read whose address phase ends at or after the
third fabric_clk edge that follows the fourth core_clk edge after a change of
core_rst_n, or after the data phase of a write that changes CONTROL.enable, shows the
change. idle is high when busy and core in reset are both low. Writing CONTROL with
bit 1 set clears TILES_DONE and GROUPS_DONE. A tile whose event reaches the fabric in
the data phase of that write is not counted, though LAST_PASS_CYCLES and LAST_TILE_TAG
take it. A read of either counter directly after that write still returns the count
from before the clear.

A read returns the register's value at the end of its address phase, except that a
read of CONTROL or ERROR directly after a write to it returns the value that the write
leaves. For ERROR that is the old value with each bit cleared where the write data has
a 1. The other registers take no write, so a read after a write to them returns their
value as usual.

Error flags
-----------

ERROR bit 0 is set at the end of the address phase of a transfer that gets the ERROR
response. Bit 1 is set at the end of the address phase of a supported
write (32 bits, word aligned, so answered with OKAY) to ID, STATUS, TILES_DONE,
GROUPS_DONE, LAST_PASS_CYCLES or LAST_TILE_TAG. That write has no other effect. Writes
to CONTROL, to ERROR and to unlisted addresses leave bit 1 alone, as do reads and
unsupported transfers. A bit is cleared at the end of the data phase of a write to
ERROR with a 1 in that bit of ahb_hwdata, and writing 0 leaves it as it was. Where
requests meet, the outcome is as follows.

================================================= ============================================
case                                              outcome
================================================= ============================================
a read of ERROR directly after a read-only write  bit 1 reads 1
a read of ERROR directly after a write to ERROR   the value after the write
a set and a clear of one bit in the same cycle    the bit stays set
a write of 0x3 to ERROR                           both bits cleared
a write of 0x1 or 0x2 to ERROR                    that bit cleared, the other kept
a read-only write in the first cycle after reset  served, and bit 1 set
a read-only write while fabric_rst_n is low       ignored, ERROR stays 0
a read-only write while core_rst_n is low         bit 1 set, as at any other time
================================================= ============================================

A set and a clear meet when the address phase of a read-only write, or of an
unsupported transfer, falls in the data phase of a write to ERROR. The first cycle
after reset is the first fabric_clk cycle with fabric_rst_n high.

Both bits reset synchronously: the first fabric_clk edge with fabric_rst_n low clears
them.

Enable
------

The engine takes a tile header only while CONTROL.enable, as seen by the core, is
high. Clearing enable therefore stops the engine at the next tile boundary: a tile
whose header has been taken is filled, computed and added in, and a drain that it
starts runs to its end. Setting enable again resumes at the next header.

Ordering
--------

Fill against the buffer swap. The engine holds two tiles: one being computed and
one being filled. The header of tile t+2 is taken only after tile t has been fully
read by the front end. Until then fill_ready stays low.

Partial read against pending writes. The result is always the one given by the
arithmetic order above, in tile order, however close two tiles' adds to one offset
come.

Drain against a group end. A group drains after every tile of it has been added in.
Tiles of the next group are added in meanwhile. A tile that would add into a group
that is still waiting to drain or draining (the second group end after a group end
whose drain has not finished) waits, and fill_ready falls once both buffer halves
are full. Groups drain in order.

Register access while the core is in reset. All registers are read and written
normally. STATUS shows the core in reset and not busy. The counters keep their
values.

Resets
------

============== =============== ================================================================
reset          minimum length  effect
============== =============== ================================================================
core_rst_n     16 core_clk     clears the engine: both buffer halves, the pipeline, both
                               partial sets and any drain. fill_ready and drain_valid fall
                               just after the second core_clk edge after core_rst_n falls,
                               so a transfer can happen at the first two edges and none at
                               the third, at which the engine enters reset. They stay low
                               until the reset has been high for three edges. Tile events
                               that have not yet reached the fabric are dropped, at most
                               two, so a tile added in less than 16 fabric_clk cycles
                               before core_rst_n falls may not be counted. Registers keep
                               their values and STATUS shows the core in reset.
fabric_rst_n   4 fabric_clk    returns the registers to their reset values. ahb_hreadyout is
                               high and ahb_hresp low while it is low. The engine sees enable
                               fall and stops at the next tile boundary. Tiles added in while
                               the fabric is in reset, or within four core_clk cycles after it rises, are not
                               counted, because the core sees the release through its
                               synchronizer.
============== =============== ================================================================

Both may be applied together, from any state. After fabric_rst_n rises, a transfer in
the first fabric_clk cycle is served. After core_rst_n rises, with enable high, the
first header can be taken at the sixth core_clk edge after core_rst_n rises, or at the
seventh when the rise is close to an edge, and not before.

In test_mode the core reset synchronizer is bypassed.

Throughput
----------

The array takes one pair per cycle. A tile pass runs from the front end taking the
tile to its taking the next. So with the fill always valid and the drain always ready,
the header of tile t+2 is taken at most max(P, F) + 64 cycles after that of tile t+1,
where P is tile t's pair count and F is tile t+1's fill time. The overhead is one idle
slot per non-empty offset and a tile switch of a few cycles. With the front end free,
it takes a tile within eight core cycles of the tile's last fill beat.

Idle
----

With the engine enabled and no tile queued, only the fill-port registers, the header
logic and the synchronizers are clocked.
