Lanai-DBF plan
==============

Lanai-DBF deblocks each reconstructed CTU of the encoder (64x64 luma, 4:2:0, 10-bit) as it leaves
reconstruction, bit-exact to H.265 Main 10, and deblocks it again with each candidate pair of
beta and tc offsets to measure the squared error against source. Slot 0 runs the picture's own
offsets and is the only slot whose samples leave the block. The other slots give sums only. The
block is one flat level on ASAP7 at 709 ps (1.41 GHz) at SS, 0.63 V, 100 C. What is seen at the
ports and registers is given in the Lanai-DBF interface document. This plan gives the
implementation.

Names
-----

==============================  ==========================================================
item                            name
==============================  ==========================================================
level, top module               ``lanai_dbf``
sizing parameter                ``COPIES`` in ``lanai_pkg``, planned 6, range 3 to 8
clocks                          ``core_clk`` 709 ps, ``fab_clk`` 2.5 ns, asynchronous
modes                           ``func``, ``shift`` (both clocks at 10 ns)
resets                          ``core_rst_n``, ``fab_rst_n``, active low
port prefixes                   ``rec_``, ``src_``, ``edge_``, ``dbk_``, ``sse_``, ``ahb_``,
                                ``scan_``
==============================  ==========================================================

Units
-----

=====================  ==================================================================
module                 function
=====================  ==================================================================
``lanai_input``        skid buffers on the three streams, window-aligned tile writes, left
                       border merge, source rows above the CTU, edge words of the current
                       and next CTU
``lanai_window``       unit schedule, tile, border and line-buffer addressing, top-border
                       staging, source transpose, broadcast registers
``lanai_edge_param``   bS, QP and no-filter per edge segment, the left CTU's right-column
                       edge words, the row above's staged words, picture-edge rules, beta
                       and tc for every slot, chroma QP mapping
``lanai_copy``         one per slot: luma and chroma edge filters, window transpose, beat
                       buffer
``lanai_sse``          one per slot: 12 squarers, reduction trees, 36-bit accumulators
``lanai_output``       ``dbk_`` beats from slot 0, ``sse_`` beats in slot order
``lanai_regs``         AHB-Lite slave on ``fab_clk``, configuration and status handoff
``lanai_ram_line``     wrapper of ``fakeram7_256x256``
``lanai_ram_tile``     wrapper of ``fakeram_256x128``
``lanai_clock_gate``   wrapper of the ICG cell
``lanai_sync``         two-flop synchronizer
=====================  ==================================================================

Window units
------------

Deblocking works on shifted windows. A unit is the 8x8 luma window from (x-4, y-4) to (x+3, y+3)
around a crossing (x, y) of the 8x8 edge grid, with the 4x4 Cb and Cr windows over the same area.
The unit holds every sample that its vertical edge (x) and horizontal edge (y) read, and no other
edge changes any of its samples, so the unit is final once its vertical edge and then its
horizontal edge are filtered. Units tile the picture with no overlap.

Each edge of a unit has two segments of four lines. The vertical edge's upper segment (window rows
0 to 3) lies between blocks (x-8, y-8) and (x, y-8), its lower one between (x-8, y) and (x, y).
The horizontal edge's left segment (window columns 0 to 3) lies between (x-8, y-8) and (x-8, y),
its right one between (x, y-8) and (x, y). A unit therefore needs the edge words of four blocks.

Filter copy interface
---------------------

Every copy sees the same broadcast registers. Times are ``core_clk`` cycles of a unit pair,
counted from the pair's first tile read (cycle 0). Pair p of a CTU starts at cycle 16p, and a
ninth unit in a row takes a pair's slot alone.

Filter steps. A pass (vertical or horizontal) of one unit takes four steps of two lines each.
Lines are in the order (0, 3), (1, 2), (4, 7), (5, 6), so a four-line segment's decision lines 0
and 3 come first. Steps 0 and 1 are segment A (upper or left), steps 2 and 3 segment B.

======================  =====  ================================================================
signal                  width  meaning
======================  =====  ================================================================
``step_valid``          1      a filter step this cycle
``step_pass``           1      0 vertical, 1 horizontal
``step_index``          2      step 0 to 3
``step_unit``           1      0 first unit of the pair, 1 second
``step_luma``           160    vertical pass only: the step's two window rows, first line in
                               [79:0], 8 samples each, window column 0 in the low bits
``step_chroma``         80     vertical pass only: the chroma rows of the same window rows
                               (row i holds Cb row i/2 for even i, Cr row i/2 for odd i),
                               4 samples each, first line in [39:0]
``step_bs``             2      bS of the step's segment, picture edges already forced to 0
``step_no_filter_p``    1      the P block is PCM or bypass: P samples are kept
``step_no_filter_q``    1      the same for the Q block
``step_chroma_edge``    1      the segment's chroma lines are filtered (16x16 grid, bS 2)
``step_beta``           9      per slot: luma beta at 10 bits
``step_tc``             7      per slot: luma tc at 10 bits
``step_tc_cb``          7      per slot: Cb tc at 10 bits
``step_tc_cr``          7      per slot: Cr tc at 10 bits
======================  =====  ================================================================

The horizontal pass reads its lines from the copy's own transpose of the vertical results:
luma columns in the step order above, each with window rows 0 to 7, and chroma columns Cb0 and Cr1
(step 0), Cr0 and Cb1 (step 1), Cb2 and Cr3 (step 2), Cr2 and Cb3 (step 3).

Schedule of a pair:

=========  ============================================================================
cycle      event
=========  ============================================================================
0 to 3     tile reads of unit u, two words a cycle on each of the reconstructed and
           source tile buffers (and the border or line buffer in the first unit row)
4 to 7     tile reads of unit u+1
4 to 7     vertical steps of unit u at the copies' inputs
8 to 11    vertical steps of unit u+1
12 to 15   horizontal steps of unit u (vertical results of u complete by cycle 11)
16 to 19   horizontal steps of unit u+1
17 to 24   beats 0 to 7 of unit u at the copies' outputs, source beats at the sums' inputs
25 to 32   beats of unit u+1
18 to 33   the same beats of slot 0 at ``dbk_data``
=========  ============================================================================

A unit's window latency is therefore 25 cycles for the first unit of a pair and 29 for the
second (first read at cycle 4, last beat at cycle 33), against the limit of 32. The copy's luma
filter has at most four pipeline stages, so the horizontal steps of unit u (cycle 12) find its
vertical results, written by cycle 11. ``lanai_window`` holds an assertion on these strobes.

Beats. A copy gives one beat a cycle in the interface's beat format: ``beat_valid``,
``beat_data`` (120 bits) and ``beat_last`` (the CTU's last beat). Beats of unit u leave at
cycles 17 to 24 in column order, from a buffer that holds the horizontal results of both units.

Sums. The window broadcasts the source beats, transposed to the same format, with
``source_valid``, ``source_data``, ``source_luma_mask`` (8 bits, lane inside the picture),
``source_chroma_mask`` (4 bits), ``source_first`` and ``source_last`` (the CTU's first and last
beat), at the cycle of the copy beat that they match. ``lanai_sse`` compares, squares and
accumulates under the masks, and gives ``sse_valid`` with its two 36-bit sums four cycles after
``source_last``. ``lanai_output`` zeroes slot 0's lanes outside the picture with the same masks
and sends the ``COPIES`` sum beats in slot order.

Sum pipeline. An 11-bit subtract and square take about 870 ps at SS, so the pipeline is cut by
delay: subtract with partial products, carry-save squares into the tree, tree and final add,
accumulate. That is four cycles after the beat.
