Lanai-DBF interface
===================

Lanai-DBF takes reconstructed and source CTUs of a picture (64x64 luma, 4:2:0, 10-bit) on two
streams, with one edge word per 8x8 luma block on a third. It returns the picture deblocked as
H.265 Main 10 specifies it, with the offsets of slot 0, and for every slot one pair of
squared-error sums per CTU. This document gives everything that is seen at the ports and in the
registers. Verification is written from it.

Ports
-----

All core ports are sampled and driven on the rising edge of ``core_clk``. AHB-Lite ports use
``fab_clk``. Either clock may run at the period that the table gives or any longer one, in any
ratio and phase to the other. ``COPIES`` is the slot count, set in the package ``lanai_pkg`` (3 in
this implementation, see the plan).

=================  =====  =====  =========  ==========================================
port               dir    width  clock      use
=================  =====  =====  =========  ==========================================
``core_clk``       in     1                 encoder pipeline clock, 709 ps
``core_rst_n``     in     1      async      core reset, active low
``fab_clk``        in     1                 register clock, 2.5 ns, asynchronous
``fab_rst_n``      in     1      async      register reset, active low
``rec_valid``      in     1      core       reconstructed beat offered
``rec_data``       in     120    core       reconstructed beat
``rec_ready``      out    1      core       reconstructed beat accepted
``src_valid``      in     1      core       source beat offered
``src_data``       in     120    core       source beat
``src_ready``      out    1      core       source beat accepted
``edge_valid``     in     1      core       edge word offered
``edge_data``      in     32     core       edge word
``edge_ready``     out    1      core       edge word accepted
``dbk_valid``      out    1      core       deblocked beat, no backpressure
``dbk_data``       out    120    core       deblocked beat
``sse_valid``      out    1      core       sum beat, no backpressure
``sse_data``       out    72     core       luma sum [35:0], chroma sum [71:36]
``ahb_hsel``       in     1      fab        slave select
``ahb_haddr``      in     12     fab        byte address
``ahb_htrans``     in     2      fab        transfer type
``ahb_hwrite``     in     1      fab        write
``ahb_hsize``      in     3      fab        transfer size
``ahb_hwdata``     in     32     fab        write data
``ahb_hready``     in     1      fab        previous transfer done on the bus
``ahb_hrdata``     out    32     fab        read data
``ahb_hreadyout``  out    1      fab        transfer done
``ahb_hresp``      out    1      fab        0 OKAY, 1 ERROR
``scan_en``        in     1      shift      scan shift enable, 0 in functional mode
``scan_mode``      in     1      shift      test mode, 0 in functional mode
``scan_in``        in     16     shift      chain inputs
``scan_out``       out    16     shift      chain outputs, tied low in the RTL
=================  =====  =====  =========  ==========================================

A beat moves on ``core_clk`` when ``valid`` and ``ready`` are both high. A sender must hold an
offered item until it is accepted. The block may hold any ``ready`` low at any time, for
example while it waits for the other streams or for a free tile buffer.

Sample packing
--------------

A 120-bit beat holds eight luma samples and four chroma samples, each 10 bits unsigned.

=============  ===================================
bits           content
=============  ===================================
``10m+9:10m``  luma sample m, m = 0 to 7
``80+10m+9:``  chroma sample m, m = 0 to 3
``80+10m``
=============  ===================================

Input streams
-------------

A picture is ``WIDTH`` by ``HEIGHT`` CTUs (register ``PICTURE``). CTUs arrive in raster order.
Every stream carries the CTUs of a picture in that order, and the next picture follows directly.
Nothing marks a CTU or picture on the streams. The block counts items from its configuration.

``rec_`` carries 512 beats per CTU. Beat k (0 to 511) holds luma row ``k>>3`` of the CTU,
columns ``8(k&7)`` to ``8(k&7)+7`` in lanes 0 to 7, and chroma row ``k>>4``, columns ``4(k&7)``
to ``4(k&7)+3`` in chroma lanes 0 to 3. The chroma samples are Cb where ``(k>>3)`` is even and
Cr where it is odd. Rows and columns count from the CTU's top-left sample.

``src_`` carries the source picture in the same format. For a CTU in CTU row r > 0 the 512 beats
are preceded by 32 beats of the four luma rows above the CTU (rows 60 to 63 of CTU row r-1) with
their chroma: beat j (0 to 31) holds luma row ``-4+(j>>3)`` and chroma row ``-2+(j>>4)`` (Cb
where ``(j>>3)`` is even), columns as above. A CTU of the first CTU row has 512 source beats.
These rows let the sums cover every sample of the picture (see Sums).

``edge_`` carries 64 words per CTU, one for each 8x8 luma block in raster order.

==========  ====================================================================
bits        field
==========  ====================================================================
``1:0``     bS of the block's left edge, upper four rows
``3:2``     bS of the block's left edge, lower four rows
``5:4``     bS of the block's top edge, left four columns
``7:6``     bS of the block's top edge, right four columns
``14:8``    QpY, two's complement, -12 to 51
``15``      no-filter: the block is PCM with the loop filter off, or transquant bypass
``31:16``   reserved, ignored
==========  ====================================================================

bS 3 is treated as 2. The block forces bS 0 on the left edge of picture column 0 and the top edge
of picture row 0, whatever the word says. Slice and tile boundaries that must not be filtered
reach the block as bS 0. A QpY outside -12 to 51 gives unspecified samples and sums, and does
not disturb the stream timing.

Deblocking
----------

Every slot s deblocks the whole picture as H.265 specifies for Main 10, 4:2:0, with
``slice_beta_offset_div2`` and ``slice_tc_offset_div2`` from register ``SLOT_OFFSETS_s``,
``pps_cb_qp_offset`` and ``pps_cr_qp_offset`` from ``CHROMA_QP``, edges on the 8x8 luma grid with
the bS values of the edge words, and QpY and the no-filter flag of the blocks on both sides of
each edge. Chroma edges are filtered where they lie on the 16x16 luma grid and bS is 2. The bS
of a chroma edge is taken per four-line luma segment, so each pair of chroma lines follows the
bS of the four luma lines it covers. (A conforming encoder gives both segments of an 8x8 block
edge the same bS 2, so this rule matters only for edge words that differ there.)
All vertical edges of the picture are filtered before the horizontal ones, as in the standard.
Only slot 0's samples leave the block.

Window units and their order
----------------------------

The deblocked picture leaves in window units. Unit (i, j) of CTU (r, c) is the 8x8 luma
window with luma columns ``64c+8i-4`` to ``64c+8i+3`` and rows ``64r+8j-4`` to ``64r+8j+3``,
with the 4x4 Cb and 4x4 Cr windows of chroma columns ``32c+4i-2`` to ``32c+4i+1`` and rows
``32r+4j-2`` to ``32r+4j+1``.

* A CTU has unit rows j = 0 to 7 and unit columns i = 0 to 7. A CTU in the last CTU column
  (c = WIDTH-1) also has i = 8, and a CTU in the last CTU row (r = HEIGHT-1) also has j = 8. The
  bottom right CTU has 81 units.
* The units of a CTU leave in raster order, j outer and i inner.
* Every unit leaves as exactly 8 beats. Lanes whose sample lies outside the picture (columns or
  rows below 0, or at or beyond the picture's width or height) carry 0.
* Every sample of the picture leaves exactly once, in the unit that contains it.

Beat k (0 to 7) of a unit carries luma column k of the unit's window, rows 0 to 7 in lanes 0 to
7. Its chroma lanes 0 to 3 carry rows 0 to 3 of Cb column k for k < 4, and of Cr column k-4 for
k >= 4. Rows and columns are those of the unit's window.

``dbk_valid`` has no backpressure. A CTU's processing starts once all its items on all three
streams are stored. An item is stored in the third cycle after its acceptance, or up to 37 cycles
later where it waits for a border memory that the window or another stream is using. All items of
a CTU are stored at most 21 cycles after the last of them is accepted. The CTU's first tile read
comes at most 27 cycles after the later of two events: the storing of its last item, and the end
of the previous CTU's processing cycles, counted from that CTU's first tile read (see Throughput
and latency). It therefore comes at most 48 cycles after the last acceptance, unless that end of
processing is later.
Its beats then leave at most one a cycle, with idle cycles only between units, and its last beat
leaves before the next CTU's first.

Sums
----

Each CTU gives ``COPIES`` beats on ``sse_data``, slot 0 first, on consecutive cycles. The last of
them leaves at most 12 cycles after the CTU's last ``dbk_`` beat.

The sums of slot s for CTU (r, c) are taken over the samples of the CTU's units that lie inside
the picture: the luma sum is the sum of ``(d - s)^2`` over those luma samples, where d is the
sample of the picture deblocked with slot s's offsets and s the source sample, and the chroma sum
is the same over the Cb and Cr samples together. Each sum is 36 bits unsigned. Over a picture,
the sums of all CTUs cover every sample once.

Note that a CTU's units reach four rows and four columns into the CTUs above and to the left, and
stop four rows and columns short of its own bottom and right edges, except at the picture's last
CTU row and column.

Throughput and latency
----------------------

* A CTU takes 512 processing cycles (8 unit rows of 64 cycles). A unit row with 9 units takes 80
  cycles, because the ninth unit takes a pair's slot alone. With all three streams offered every
  cycle, the block sustains at least one CTU per 1,024 ``core_clk`` cycles.
* A unit's window latency, from the cycle of its first tile read to its last beat at ``dbk_data``,
  is at most 32 cycles (29 in this implementation, see the plan's cycle table).

Registers
---------

The register file is an AHB-Lite slave on ``fab_clk``. Writes are 32 bits wide (``ahb_hsize`` 2)
to word-aligned addresses. Reads may also be a byte or a halfword (``ahb_hsize`` 0 or 1) at an
address aligned to that size. They return the whole register on ``ahb_hrdata``, as a word read
does, and the master takes the byte lanes it needs. Bits not listed read 0 and are ignored on
write.

==========  ===================  ====  =================================================  =============
address     name                 type  fields                                             reset
==========  ===================  ====  =================================================  =============
0x000       ``ID``               RO    [31:16] 0x4C44, [15:8] version 2, [3:0] COPIES     0x4C44_020x
0x004       ``PICTURE``          RW    [6:0] WIDTH in CTUs (1 to 120),                    0x0000_4478
                                       [14:8] HEIGHT in CTUs (1 to 127)
0x008       ``CHROMA_QP``        RW    [4:0] CB_QP_OFFSET, [12:8] CR_QP_OFFSET,           0
                                       two's complement, -12 to 12
0x00C       ``STATUS``           RO    [0] UPDATE_PENDING, [1] CORE_READY,                0
                                       [31:16] PICTURES
0x020+4s    ``SLOT_OFFSETS_s``   RW    [3:0] BETA_OFFSET_DIV2, [11:8] TC_OFFSET_DIV2,     0
                                       two's complement, -6 to 6; s = 0 to COPIES-1
==========  ===================  ====  =================================================  =============

* ``UPDATE_PENDING`` is 1 from a write to a RW register until the core has taken a configuration
  that includes that write. With both domains out of reset, it reads 0 at most 9 ``fab_clk`` plus
  9 ``core_clk`` cycles after the end of the last write's data phase.
* ``CORE_READY`` is 1 while the core is out of reset and holds a configuration from the
  register file.
* ``PICTURES`` counts pictures whose last sums have left since the core's reset, modulo 65536.
* ``CORE_READY`` and ``PICTURES`` follow the core through a status handoff. While both domains
  are out of reset, ``CORE_READY`` shows the core's state of at most 9 ``fab_clk`` plus 6
  ``core_clk`` cycles earlier, and ``PICTURES`` the count of at most 9 ``fab_clk`` plus 7
  ``core_clk`` cycles earlier. After a reset of the register file both read 0 for up to 3
  ``fab_clk`` plus 3 ``core_clk`` cycles after its synchronized release.
* Version 1 of the register file answers byte and halfword reads with ERROR.

Responses
~~~~~~~~~

* IDLE and BUSY transfers, and any transfer with ``ahb_hsel`` low, get a zero-wait OKAY.
* A read of a listed register gets a zero-wait OKAY if it is a word, a halfword or a byte
  (``ahb_hsize`` 2, 1 or 0) at an address aligned to that size.
* A write of a listed RW register, word-sized and aligned, has one wait state (``ahb_hreadyout``
  low in the first cycle of its data phase) and then OKAY. The wait state lets the field ranges
  of ``ahb_hwdata`` be checked from a register, so no path runs from ``ahb_hwdata`` to the
  response. The write takes effect at the end of its data phase. A read in the transfer that
  follows a write to the same register returns the written value.
* These get a two-cycle ERROR (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high),
  read data 0 and no effect: an ``ahb_hsize`` above 2, a write with an ``ahb_hsize`` other than
  2, an address not aligned to the size (bit 0 set for a halfword, bits [1:0] not 0 for a word),
  an unlisted address (including ``SLOT_OFFSETS_s`` for s >= COPIES), and a write to ``ID`` or
  ``STATUS``. A write whose field is out of the range above gets the wait state and then the
  two-cycle ERROR, with no effect.

Configuration handoff
~~~~~~~~~~~~~~~~~~~~~

The RW registers are handed to the core as one set with a request and acknowledge over held
data. A write that finds no handoff in flight starts one. Writes during a handoff update the
registers, and another handoff follows once the first is acknowledged. The order of writes and
handoffs is therefore free, and the core ends with the last values written, unless the register
file is reset (see Resets).

The core takes the latest configuration it holds when it accepts the first item of a picture on
any of the three streams, and uses it for the whole picture. A picture still in processing keeps
its own configuration. To change the configuration between two pictures, software writes the
registers and waits for ``UPDATE_PENDING`` to read 0 before the next picture's first item is
offered. A write made while picture P's first item waits to be accepted, for example behind a
full tile buffer, can be taken by P. Software therefore writes the configuration of picture P+1
only after P's first item has been accepted. No register shows that acceptance, so the encoder,
which sees it on the stream handshake, must order the writes after it.

Resets
------

Both resets are asserted asynchronously at the port and synchronized inside the block for
assertion and release, so every register of a domain enters and leaves reset on one clock edge of
that domain, two to three cycles after the port changes. Each reset must be held low for at least
32 ``core_clk`` cycles and at least 8 ``fab_clk`` cycles, with both clocks running. Nothing is
stored across a reset of its domain.

``core_rst_n`` alone:

* The core returns to idle and drops every item, CTU and picture that it held. ``rec_ready``,
  ``src_ready``, ``edge_ready``, ``dbk_valid`` and ``sse_valid`` are low from the cycle the
  synchronized reset takes effect. A beat offered in the two to three cycles before that is
  accepted and then dropped.
* After release, the ready outputs stay low until the core has loaded the register file's current
  configuration. If ``fab_rst_n`` is low too, that waits for its release, and the reset values are
  loaded.
* Senders must restart at the first item of a picture after a core reset. In the SoC the
  reconstruction, source and edge senders share ``core_rst_n`` with the block.
* Register accesses go on normally during a core reset. ``CORE_READY`` reads 0 until the reload is
  done, and ``UPDATE_PENDING`` stays 1 after a write until the reloaded core has taken it.

``fab_rst_n`` alone:

* The registers return to their reset values. The core keeps its configuration and goes on
  processing. A reset of the register file starts no handoff, so the core uses the values last
  handed to it until software writes a register again. A handoff under way when the reset takes
  effect is either completed or dropped. The core then holds one whole set, the one under way or
  the one before it.
* ``ahb_hreadyout`` and ``ahb_hresp`` are low from the cycle the synchronized reset takes effect
  until the first cycle after its synchronized release, with two exceptions. An ERROR whose first
  cycle came just before the reset took effect ends with its second cycle (both high) in the
  reset's first cycle. A held transfer gets its ERROR as below.
* ``fab_rst_n`` may fall while the bus and its master run. The address phase of a data phase that
  the reset holds may have come before the reset took effect, or during the reset from a decoder
  whose default slave drives ``ahb_hready`` high.
* A transfer whose data phase the reset holds for a fourth ``fab_clk`` cycle gets the two-cycle
  ERROR in that cycle and the next, inside the reset, and has no effect. A power-up state can hold
  such a transfer, and the power-up reset then refuses it in the same way. After five reset cycles
  without an accepted transfer the data phase holds none, whatever the power-up state, so from then
  to the release both outputs are low, also where ``ahb_hready`` is ``ahb_hreadyout``. For a
  transfer under way when the reset takes effect, that ERROR ends before the pin of a reset of the
  minimum length rises, so a master that shares ``fab_rst_n`` finds nothing left to answer after
  the release.
* A transfer that the reset holds for three cycles or fewer, such as one that starts as the pin
  rises, is carried out after the synchronized release as outside a reset. A read returns the
  register's reset value. A write gets its wait state after the release, is checked on the
  ``ahb_hwdata`` held then, and takes effect or gets the two-cycle ERROR. Because the
  synchronizer takes two or three cycles, a transfer under way as the pin falls or rises can end
  either way.
* A data phase that holds no transfer of the block (IDLE, BUSY, ``ahb_hsel`` low, or none at all)
  gets a zero-wait OKAY in the first cycle after the synchronized release, whatever drives
  ``ahb_hready`` and from any power-up state.

Both resets together return the whole block to its reset state. The core then loads the reset
values.

Scan
----

``scan_en`` and ``scan_mode`` are 0 in functional mode. In shift mode (both at 1, every clock at
10 ns) the 16 chains shift from ``scan_in[n]`` to ``scan_out[n]``. No chain mixes ``core_clk``
and ``fab_clk`` registers. With ``scan_mode`` at 1 the reset pins drive the internal resets
directly, so registers enter and leave reset at the first edge of their clock after the pin
changes. The AHB outputs take the reset without a register in between. ``ahb_hreadyout`` is
therefore low as soon as ``fab_rst_n`` falls, except for the ERRORs that end in the reset, and
high again as soon as it rises, unless a transfer that the reset held still has its wait state or
ERROR to give (see Resets).
