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
``ahead_valid``         1      a filter step next cycle, with ``ahead_pass``, ``ahead_index``
                               and ``ahead_unit`` as below, so a copy can register its selects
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

Throughput
----------

An 8K picture coded as 7680x4352 has 120 x 68 = 8,160 CTUs. At 120 pictures a second that is
979,200 CTUs a second, or 1,440 cycles of 709 ps a CTU. With a 40% margin the block must
sustain one CTU per 1,024 cycles.

* Processing: a unit pair takes 16 cycles, so 64 units take 512 cycles. A unit row with a ninth
  unit takes 80 cycles, because the ninth unit takes a pair's slot alone. The bottom right CTU
  (9 x 9 units) takes 720 cycles.
* Input: each stream delivers one item a cycle at most. ``src_`` carries 544 beats for CTUs below
  the first CTU row, ``rec_`` 512 and ``edge_`` 64. The source stream therefore sets the input
  rate at 544 cycles a CTU.
* Input of CTU n+1 overlaps processing of CTU n through the double-buffered tiles, so the
  sustained rate is the larger of the two, about 544 cycles a CTU, and 720 for the bottom right
  CTU alone. Both lie well inside 1,024 cycles. The margin absorbs stalls on the input streams.

Sum latency
-----------

The last beat of a CTU leaves a copy at cycle T and ``dbk_data`` at T+1. The sums take four
cycles (subtract with partial products, carry-save squares into the tree, tree and final add,
accumulate), so every slot's sums are ready at T+4. ``lanai_output`` sends slot s at T+5+s. The
last sum beat leaves ``COPIES`` + 3 cycles after the last ``dbk_`` beat: 9 at 6 copies and 11 at
8, against the limit of 12.

Memories
--------

=================  =========================  ===================================================
group              macros                     organization
=================  =========================  ===================================================
line buffer        10 x ``fakeram7_256x256``  a word holds a 4-column half-group of luma rows 60
                                              to 63 with its 2x2 Cb and 2x2 Cr (240 bits), and
                                              16 bits of edge fields of the block above it
tiles              8 x ``fakeram_256x128``    a word holds one window row of a unit column: luma
                                              columns 8g-4 to 8g+3 and chroma columns 4g-2 to
                                              4g+1 (120 bits); reconstructed and source, double
                                              buffered, two macros a buffer
borders            2 x ``fakeram_256x128``    columns 60 to 63 of every row for the next CTU,
                                              the staged top border and the source rows above
                                              the CTU
=================  =========================  ===================================================

Packing:

* Line buffer: 7,680 columns make 1,920 half-groups of 4 columns. Half-group h lives in macro
  h mod 10 at address h / 10, so each macro uses 192 of its 256 words, and the two half-groups of
  a window lie in different macros and are read in one cycle.
* Edge fields in the line buffer: a block's QpY and no-filter flag stand in both of its
  half-group words, and the lower left-edge bS in the left one (10 of the 16 spare bits). A
  unit at an interior CTU corner reads QpY of the block above-left from the right half-group,
  which the next CTU has not yet overwritten.
* Tiles: a CTU has 64 rows of 8 window words, 512 words, in two macros split by luma row bit 1
  (address = row bits 5:2, row bit 0, word index). The eight rows of a unit are then four in
  each macro, read two a cycle in a unit's four cycles.
* Macro read data leave 240 ps after the clock (218 ps typical with the 10% derate of a
  typical-only view), so every macro output is registered before any logic.

Implementation notes
--------------------

These points depart from, or add to, the first plan. Each is held by the testbench runs.

* Line-buffer reads. The ten line macros stand in row A and in the lower arm, far apart, so a
  flat 10-to-1 select of their registered outputs cannot meet one cycle (it missed by 447 ps at
  placement). Each facing pair of macros selects its read macro with a 2-to-1 select into its
  own chain register, and words move one pair a cycle towards pair 0, with one extra stage
  between the lower arm and row A. The two macros of a pair face each other across one 15 um
  channel, so the select adds one gate to the 240 ps clock-to-output. This is the only place
  where a macro output meets logic before a register. Staging writes to the border macros move
  to cycles 12 and 13 of the slot, by which time every word has reached pair 0.
* Borders. The staged top border and the source rows above the CTU are split over the two
  border macros by row, rows -4 and -3 in the source border macro and rows -2 and -1 in the
  reconstructed one, because a step needs window rows 0 and 3 (CTU rows -4 and -1) in one
  cycle. Columns 60 to 63 are packed two rows a border word, paired as the steps pair rows.
* Transpose. The two units of a pair share one buffer. The first unit is written by rows and
  read by columns; the second is written by columns into the columns that the first unit's
  horizontal step of the same index reads in that cycle, and read by rows. This holds only for
  the exact cycle table above, so assertions in ``lanai_copy`` check that a vertical step
  overwrites only lines already read. It saved about 960 flops a copy.
* Selects. The window broadcasts the next cycle's step control (``ahead_`` signals), and a copy
  registers its line and plane selects from them, so no bus control bit reaches a datapath
  register through logic.
* Registers. An AHB write has one wait state, so the field range check ends in a register (see
  the interface's Responses).

Sizes. The unit estimates of the first plan were low, because storage dominates and ASAP7 has no
flip-flop with an enable. At the first synthesis a copy with its sums was about 20,000 cells,
and ``COPIES`` was set to 3, the count nearest 80,000 cells within 3 to 8 (runs, First synthesis
and the copy count).

Floorplan
---------

The outline is an L in a 2:1 bounding box, with the north-east corner (40% of the width by 45%
of the height) notched for the motion-compensation block's reference-cache macros. The L's area
is 0.82 of the box, so with a box of 2H by H:

* L area = (cell area at placement + macro area) / 0.62, and H = sqrt(L area / 1.64).
* Macro area: 10 x 33.25 x 84 + 10 x 16.72 x 84 = 41,975 um2.
* Cell area at placement: scan flops, taps, port buffers, clones and repair add about a fifth
  to the synthesized area. In the first routed layout of the frozen RTL, 14,452 um2 after
  synthesis became 17,688 um2 at placement, so the floorplan script takes 1.2 times the
  synthesized area (``PLACED_CELL_GROWTH``).
* With the frozen netlist: (1.2 x 14,452 + 41,975) / 0.62 = 95,700 um2 of L, a box of
  483.1 x 241.7 um (116,737 um2, against the specification's goal of at most 117,000 um2). The
  west arm is 0.6 of the width (289.9 um) and the lower arm 0.55 of the height (132.8 um).

Macros stand 84 um tall with all pins on one 84 um edge on M4, in rows of facing pairs that share
a channel:

* Channel width: a facing pair of line-buffer macros brings 2 x 523 signal pins to one channel,
  and each of those nets runs along the channel to its mouth. A 15 um channel holds about 720
  routing tracks across its width, short of the 1,046 nets, and the first placement overflowed
  at every line channel's mouth (29,371 tracks). Line channels are therefore 24 um, and hold
  rows of standard cells with their taps. Tile channels stay at 15 um (2 x 267 pins) and hold
  no cells.
* Row A, north edge of the west arm: six line-buffer macros as three facing pairs,
  3 x (2 x 33.25 + 24) = 271.5 um, channels open to the south. The 18 um left before the notch
  takes the 124 north pins (``ahb_``, ``scan_``, clocks and resets) on M5 at two tracks, 12 um,
  with 2 um to the macro and the notch.
* Row B, south edge of the west arm: ten tile and border macros as five facing pairs, 5 x (2 x
  16.72 + 15) = 242.2 um, channels open to the north. The 20 um gap after it takes the 121
  ``dbk_`` pins.
* Lower pairs, south edge after that gap: four line-buffer macros as two facing pairs,
  2 x (2 x 33.25 + 24) = 181 um, from x 262.2 to 443.2 um. The first pair starts under the west
  arm, 28 um before the notch. The 40 um left at the east end takes the ``sse_`` output stage
  and its pins. An earlier floorplan started the pairs at the notch, so the south edge needed
  242.2 + 0.4 of the width for the lower arm's 201 um, and the macro rows set a box of
  502.5 x 251.4 um (126,319 um2) at 0.576 utilization on the L.
* Width that the rows need: row A and its pin gap, (271.5 + 18) / 0.6 = 482.5 um, and the south
  edge, 242.2 + 20 + 181 + 20 = 463.2 um. Both fit in the 483.1 um that the area gives, so the
  area sets the outline.
* With the smaller gated netlist of release 1.1 the area gives about 479.6 um and row A sets the
  box. No split of the whole pairs between row A and the south edge fits the area's width. A
  stepped row A (``LAYOUT_ARRANGEMENT=step``, off by default), whose pair at the notch stands
  12 um lower with the north pins above it, lets the area set the box, but its placement left
  more overflow than the default, so the default stays (runs, Outline of release 1.1).
* Line macros face each other by read pair (macros 2k and 2k+1), since both feed the same
  register of the read chain: pairs 0 to 2 in row A from the west, pairs 3 and 4 along the south
  edge from row B. The even and odd write-data buses then reach every pair from their registers
  at the window. An earlier order put the macros of one write bus side by side, which split
  every read pair over both rows, and its routed setup missed by 39 ps on the line macros' reads
  (runs, Routing).
* The logic band between the rows follows the data: input stage at the west pins, window
  assembler and front end towards the inner corner, copies along the band with slot 0 in the
  ``dbk_`` gap, sums near their copies, register file at the east end of row A next to the
  north pins. Placement regions that enforce this order were tried and cost more than they
  gave: the window assembler drives all twenty macros, and fencing it at the corner drew every
  macro net along the band (overflow 28,410 tracks against 758). The default flow places
  without regions and lands close to this order.
* Macros are mirrored in x only, never rotated.
* Grid: M1 and M2 rails, M5 straps (12 um pitch over the core, 6 um over the macros), M8 and
  M9 straps over the L, joined by via stacks where the straps cross. Signals stay on M1 to M7.
* The M5 straps are the grid's local straps. The rails and the M8 straps both run east to west,
  so they meet only through a layer that runs north to south. A pair of 0.216 um straps 0.168 um
  apart takes, with its spacing, about 12 of the 250 M5 tracks in each 12 um over the logic (5%)
  and 12 of 125 over the macros (10%). A stack from every rail instead would stand on every row
  under each strap above and cut M3 to M7 there: an earlier grid with a stack to M9 at every
  rail and macro supply stripe walled off M6 every 6 um and caused most of the overflow of that
  time.
* One more pair of M5 straps stands 1.6 um west of the notch, because the west arm's rails end
  there up to 11 um past the last strap of the pitch. It runs only from the notch's edge up
  (``flow/pdn_straps.tcl``). Below the notch the rails run the whole width and the pitch's own
  pair 1.7 um east of it serves them; there a second pair and its stacks to every rail would
  only cut M2 and M4 in the column that every wire between the west arm and the south arm's
  east part crosses. A trial that laid the whole pitch from that pair instead moved the
  overflow to every strap column and tripled it, so it was not kept (runs, Closure at the
  smaller outline).
* Channel pairs: in a channel between macros the rows, and so the rails, stop 2 um short of
  each macro, and a pair of the pitch that stands between a rail's end and the macro's halo
  crosses no rail and gets no rail stack. So a channel's rails could run up to 11 um from
  their end to the first pair that feeds them, from that side alone, where over open logic no
  rail point lies more than 6 um from a pair. An M1 and M2 rail of 18 nm is about 28 ohm per
  um, so a tree buffer at such an end drops some 16 mV on its rail alone: the whole sign-off
  of the earlier layout read 3.10% on ``VDD`` (limit 3%) at one. ``flow/channel_straps.tcl``
  measures each channel from its rows and adds a pair 1 um inside each rail end whose first
  pair over the rails lies more than 6 um away, over the channel rows' height and kept 1 um
  from signal pins on M5: 5 pairs. They are built into the grid after placement
  (``flow/channel_pairs.tcl``, ``LAYOUT_CHANNEL_PAIRS=1``, the default), since pairs laid with
  the floorplan's grid moved the placement through the placer's routability estimate and that
  layout missed setup by 6 ps. The drop went to 2.14% on ``VDD`` and 1.73% on ``VSS``
  (runs, Closure at the smaller outline, fp7).
* The global router's remaining overflow over its reserve lies at the L's inner corner, in the
  gcell columns from x 286 to 294 um between the macros and the notch: horizontal wires
  between the west arm and the south arm's east part turn there, and over the macros below
  only M6 runs east to west.
* Global routing leaves 25% of M2, M3, M5 and M7 to the detailed router, and 10% of M4 and M6.
  M2 and M3 carry the access to the cells' pins and the rail stacks, M5 and M7 the straps and
  the macro pins' escape. M4 reaches no cell pin, and M6 is the one horizontal layer over the
  macros and has no pin at all (``flow/fastroute.tcl``).
* The M5-to-M8 stacks keep to six rows of cuts. The full array under a 0.96 um M8 strap made
  M6 and M7 pads 0.934 um tall, over the deck's 640 nm limit for an M6 shape in y (418 markers
  of M6.W.2 at the first whole sign-off). With six rows the pads are 0.454 um.

Clocks, resets and test
-----------------------

* ``fab_clk`` runs only the register file. Configuration crosses to ``core_clk`` as one set
  with a request and acknowledge over held data, and status returns the same way.
* Each reset is synchronized for assertion and release in its own domain. Ready and valid
  outputs are registers cleared by that reset, together with the logic behind them.
* Registers use synchronous resets, because no ASAP7 scan flop has an asynchronous one.
  Datapath registers have no reset.
* Clock gates (``lanai_clock_gate``, test enable on ``scan_en``): one per slot for its copy and
  sums, one for the source transpose, one for the front-end tables, one for the register file.
  They close between CTUs and when idle, and each domain's reset opens them. Synthesis adds gates
  below them from the register enables (see Clock gates from the register enables).
* Full scan with 16 mux-D chains that never mix clock domains, swapped and stitched by location
  in the flow. The reset synchronizers' first stages are left off the chains, and ``scan_mode``
  takes the internal resets from the pins.
* Once the clock tree stands, each chain is stitched again in the same step, before the tree
  step's hold repair (``flow/scan_restitch.tcl``). A chain keeps its clock, its ports, its flops
  and the grouping of the flops behind one clock gate, and its flops follow each other leaf by
  leaf of the tree, the leaves in a short path from the cell that feeds the chain to the one
  that drives its output. A shift step between two leaves carries their skew into a hold check
  with almost no logic in it. On the placement of trial t10 the steps between leaves fell from
  12,309 to 1,852 and the chains' wire from 162 to 65 mm. ``scan_chains.txt`` then holds the new
  order and ``scan_chains_place.txt`` the placed one, which the checks of the placed design read.

Clock gates from the register enables
-------------------------------------

ASAP7 has no flip-flop with an enable, so in release 1.0 every register that holds its value kept
a hold multiplexer and was clocked in every cycle that its unit ran. From release 1.1 synthesis
turns those enables into clock gates. The RTL is the same; only the synthesis settings and the
layout change.

* Rule. Every enable shared by at least 4 register bits gets an ``ICGx2_ASAP7_75t_L``, the cell of
  the RTL's own gates, with at most 32 bits behind one gate (``tools/synth.tcl``). Below 4 bits a
  gate's own clock pin, which toggles in every cycle, and its area outweigh what it saves. Thirty-two
  bits is about one leaf of the clock tree, so a gate stands where a tree buffer above the leaf
  would, and the leaf buffer behind it is gated too.
* Registers that keep their multiplexer: enables of fewer than 4 bits (1 bit), enables that
  synthesis finds late for the gate's setup (111 bits), and registers without an enable. The
  filter, sum and broadcast registers load every cycle and get no gate, so the clone step and
  its report are unchanged.
* Gates and gated bits by unit (synthesis report ``clock_gates.txt``):

  ===============================  =====  =====
  unit                             gates  bits
  ===============================  =====  =====
  ``u_input``                         79  2,072
  ``u_window``                        99  2,867
  ``u_edge_param``                    35    656
  ``u_regs`` (on ``fab_clk``)          1      9
  per slot: transpose                 32    960
  per slot: luma filter                1      4
  per slot: sums                       3     72
  total                              322  8,712
  ===============================  =====  =====

* Exceptions. Synthesis keeps the multiplexer of every register that a timing exception names,
  so the clock crossing bounds name the two clocks, not lists of their registers.
* Test enable. Synthesis reads the functional constraints, where ``scan_en`` is 0, and ties each
  inferred gate's test enable low. The scan step moves it to ``scan_en`` before the chains are
  stitched, so shift clocks every flop, and capture follows the functional enables. The flops
  behind one gate follow each other in their chain, which keeps chain steps between branches of
  the tree, and their hold buffers, few.
* Enable timing. A gate is clocked one gate delay ahead of its registers, which ideal clocks do
  not show. Until the tree is built, the constraints carry that delay, 35 ps (an ICGx2 driving a
  leaf buffer at SS): as a gating check margin in synthesis, and as setup uncertainty on the
  inferred gates' clock pins in placement, whose timer ignores the gating check margin on a
  library gate.
* Tree. The tree builder counts a gate's delay into the branch behind it and balances that branch
  against the ungated ones. The port registers stay within 30 ps of the mean arrival at SS and FF.
* Stage balance. A gate's enable counts with the pipeline stage of the registers that it clocks
  (3 enables in filter stage 3, 9 in sum stage 4).

Spare cells
-----------

Release 1.2 is a new implementation of the frozen RTL with groups of spare cells in its base
layers, so that a later functional change (release 1.3) needs new metal only. The groups are made
after global placement, once the scan chains are stitched, so no spare flop joins a chain
(``flow/spares.tcl``). Detailed placement then legalizes them with the rest.

Every group holds the same cells, all in LVT, with every input on the group's tie cell and every
output open:

===========  =====  ==================================================================
cell         count  use
===========  =====  ==================================================================
NAND2x1      2      general logic
NOR2x1       2      general logic
INVx1        2      either polarity, and the select below
AOI21x1      1      an AND-OR term in one stage
OAI21x1      1      an OR-AND term in one stage
XOR2x1       1      compares and parity
BUFx2        1      a repeater for a wire beyond an x1 gate's reach
SDFHx1       1      a new stage, with the scan flop that the chains use
TIELOx1      1      holds all 23 inputs of the group low
===========  =====  ==================================================================

* ASAP7 has no multiplexer cell. A 2-to-1 select fits in one group. The first inverter takes the
  input that a low select chooses, and the NOR2 of the select and that inverter gives its term.
  The AOI21 adds the select's AND with the other input, and the second inverter restores the
  polarity.
* No pin needs a 1, so there is no TIEHIx1. The flop's CLK, D, SE and SI are tied low too, so it
  stays unclocked and off the chains until an ECO uses it, which must then hang it on a leaf
  of the tree and decide its scan.
* The gates, the tie cells and the tie nets are dont_touch, so repair and buffer removal leave
  them alone. The flop is not, because a dont_touch flop stops the tree builder (ODB-0370).
* Names are ``spare_<group>_<kind><n>`` (``spare_g12_nand0``), the tie net
  ``spare_<group>_low``. The stage lists every group, its cells and its net in
  ``spare_groups.txt`` beside the scan chains.

Reach
~~~~~

A change costs time as well as cells: a spare gate in a path adds its own delay and a wire out to
its group and back. We measured the cost on release 1.1's routed layout (variant g9) at SS with
``make spare-budget``, over 3,390 single-load nets of 5 to 95 um driven by an x1 NAND2, NOR2,
INV, AOI21, OAI21 or XOR2:

* Gate and wire: 27.6 ps + 1.43 ps per um of routed wire. Slew at the load: 28.0 ps + 2.74 ps
  per um.
* A change in the path, with a group at distance d from the register, adds 27.6 + 2.86 d ps, so
  the region's worst setup slack S gives d = (S - 27.6) / 2.86.
* Where that leaves less than 10 um, a group would be needed beside nearly every register, so
  the change takes a stage of its own with the group's flop. That stage has one cycle for the
  wire from a register, two spare gates and the flop: 709 - 21 (uncertainty) - 76.1 (SDFHx1
  clock to QN) - 25.2 (setup) - 2 x 27.6 = 531 ps, or 372 um. The x1 gate reaches the library's
  320 ps slew limit first, at 106 um, so a stage reaches 106 um and a longer connection takes
  the BUFx2 of a group on the way.
* A functional change lands most often in control logic, so the control units are held to 25 um
  at most, a little under the 27 um that the grid alone leaves at worst, and get one more group
  for every 200 registers as well.
* No group may stand in a macro channel, so a register in a channel is held to the reach of a
  stage (106 um). Line channels are 84 um deep and 24 um wide, so a group at the mouth of each
  reaches all of it.

The worst slacks are those of the paths that end at each region's registers, with regions taken
by register name in the order below:

=====================================  =========  ==========  ===============  =========  =====
region                                 registers  worst (ps)  change           by timing  reach
=====================================  =========  ==========  ===============  =========  =====
broadcast clones                           1,104       100.2  with its source        106    106
input stage ``u_input``                    2,319        71.2  in the path             15     15
output ``u_output``                          197        79.4  in the path             18     18
sum control in ``u_sse``                      16       112.8  in the path             29     25
register file ``u_regs``                     232       145.1  in the path             41     25
edge front end ``u_edge_param``              886        34.5  stage                  106     25
window ``u_window``                        8,172        16.0  stage                  106    106
copies and sums ``g_slot``                13,726         5.1  stage                  106    106
reset synchronizers                            4       531.6  in the path            106    106
=====================================  =========  ==========  ===============  =========  =====

Reaches are in um. Note the following:

* A clone shares D with its source, so a change before it is made before the source in the window
  or the edge front end, and takes a stage like them.
* The edge front end's slack leaves 2 um for a change in the path, so it takes a stage.
* The reset synchronizers' slack gives 176 um, beyond the x1 gate's slew limit, so they keep to
  106 um.
* The register file's worst register is on the ``core_clk`` side (the picture count), and sets
  its reach.
* The sum control is each slot's ``stageN_first``, ``stageN_last`` and ``stage4_valid``
  registers of ``u_sse``, which mark a CTU's first and last beats down the sum pipeline.
* ``SPARE_REGION_*`` in ``flow/config.mk`` hold these reaches and patterns, for the stage and
  the floorplan check alike.

Release 1.4's tree moves every arrival, so the reaches were derived again with ``make
spare-budget`` on its trial t10, where a gate and its wire cost 26.4 ps + 1.43 ps per um, so
d = (S - 26.4) / 2.86:

=====================================  ==========  ===============  =========  =====  =============
region                                 worst (ps)  change           by timing  reach  release 1.2
=====================================  ==========  ===============  =========  =====  =============
broadcast clones                            122.9  with its source        106    106            106
input stage ``u_input``                      28.2  stage                  106     25             15
output ``u_output``                          99.7  in the path             25     25             18
sum control in ``u_sse``                    133.7  in the path             37     25             25
register file ``u_regs``                     70.9  in the path             15     15             25
edge front end ``u_edge_param``              25.6  stage                  106     25             25
window ``u_window``                          43.4  stage                  106    106            106
copies and sums ``g_slot``                    9.7  stage                  106    106            106
reset synchronizers                         456.1  in the path            106    106            106
=====================================  ==========  ===============  =========  =====  =============

The input stage's slack now leaves under 1 um for a change in the path, so it takes a stage like
the edge front end and is held to the control units' 25 um. The register file's worst register
is still on the ``core_clk`` side (the picture count), whose slack fell from 145.1 to 70.9 ps, so
its reach falls to 15 um.

Grid and count
~~~~~~~~~~~~~~

* The total is about 1% of the standard cells, and is not sized to the utilization. Release
  1.1's routed layout holds 112,039 standard cells, so 1% is 1,120 cells, or 93 groups of 12.
* Groups stand first on a square grid over the band, then where a control unit or a region's
  reach asks for more. A lattice point that falls on a macro, its halo, a channel or the notch
  moves up to a quarter pitch to a legal place, or is dropped.
* A pitch of 27 um puts three grid rows across the west arm's band (y 94.5, 121.5 and 148.5 um)
  and gives 59 grid groups. The control units add 17. The reaches add 23 more, of which 16 are
  in the input stage and 3 at the output (the two regions whose reach is shorter than the
  grid's), 2 in the edge front end and 2 at channel mouths. That makes 99 groups with 1,188
  cells and 131.4 um2, 1.06% of release 1.1's count (variant sp2 of runs, Spare cells).
* The extra groups are placed against the registers' places after global placement, with a
  margin of 4 um for legalization, and the check holds the final places.
* The band west of the L's inner corner (50 um west to 10 um east of it, up to 75 um below it)
  takes the grid's groups and no others, because the global router is over its reserves
  there (the pending item global_route_overflow).

``scripts/check_layout.py`` holds the placed and the routed DEF to this plan. It checks each
group's cells and masters, that every spare cell is legal and outside the channels and the notch,
that every input is on its group's tie net and every output open, that every register lies within
its region's reach, and that only grid groups stand west of the inner corner. ``make
layout-check-spare-fault``, run by ``make layout-check-fault``, sees it fail on a design without
one group, on a spare cell moved off its site grid, and on a spare list that gives the grid no
group.

Clock trees, routing and closure
--------------------------------

* ``core_clk``'s tree has a designed top (``flow/clock_spine.tcl``), which the script finds
  from the floorplan by query: a buffer under the north pin drives a trunk down the pin gap into
  the band, and the band's middle line carries a balanced spine to four taps (picture in runs, Release 1.4 trials). The
  tree builder grows only the branches below the taps and through the clock gates, with the spine's
  nets left to us. ``fab_clk`` keeps a tree of the builder's own from its pin. Clock wires below
  the spine are routed on M4 and above and estimated with M4's resistance.
* Taps. The band runs the die's whole width (482.5 um), so four equal regions 120.6 um wide put
  the taps at x 60.3, 180.9, 301.6 and 422.2 um, on the middle line of the west arm's band (y
  120.7 um) or of the lower arm's (y 108.4 um). Four taps take two levels of the spine. Eight
  regions 60 um wide needed a third level, whose stage cost more than the builder saved below
  it: the mean register arrival at SS was 529.5 ps with eight taps and 496.3 ps with four, with
  the same gate copies by tap region (trials t1 and t3, runs, Release 1.4 trials).
* Spine drivers. Every spine cell is a BUFx16f, its wires 0.16 um wide on M6 and M7 (the layers'
  width table allows 0.032 um and then 0.16 um) with double spacing. A driver may carry 160 um of
  wire: on the first trial the root, with two branches of 120 and 133 um, left 97 to 113 ps at
  the next inputs at SS, while drivers of 120 um (two branches of 60 um) left 44 to 49 ps and the
  trunk's single wire of 157 um 50 ps. So each of the root's branches gets one repeater halfway.
  A repeater that carries the clock westward is mirrored, so its input pin faces its driver and
  its output its load. Unmirrored, both wide nets ran west over it on M6, and on one layout the
  router left a spacing fault between them.
  Routed and extracted at SS on trial t10, the spine's inputs read 41 to 51 ps, the taps' inputs
  arrive at 196.2 to 200.6 ps, within 4.4 ps of one another, and the stages cost 36 ps (trunk),
  9 ps (trunk wire), 51 ps (root), 5 ps, 44 ps (repeater), 4 ps, 44 ps (first level) and 5 ps of
  wire to the taps.
  The trunk, the nodes, the repeaters and the taps each take their cell from a setting, and the
  script stops if a tap would drive the inverted clock. Spines with CKINVDCx20 at some of these
  places reached a mean arrival of 451 ps but broke the slew limit at the root (runs, Release 1.4
  trials), so every spine cell stays a BUFx16f.
* Insertion delay. Below a tap the builder needs three to four levels to the ungated registers,
  and the gated ones pass one or two clock gates with a level or two behind each (about 20 ps a
  gate and 35 to 45 ps a level at SS). From a tap's output (236 to 244 ps on t10) the registers'
  mean arrival is 218 to 241 ps later, so the mean at SS comes to about 460 to 480 ps, against
  the 440 ps that release 1.4 aims for (missed; runs, Release 1.4 trials).
* Clock gates. Only a gate whose clock input is ``core_clk`` itself takes a tap, and it is a sink
  of that tap's tree, so the builder balances its delay against the tap's ungated registers. A
  gate behind another gate keeps its parent's output. The slot gates and their transpose, luma
  and sum gates drive flops spread over 200 to 300 um of the band, so a gate whose loads lie in
  several of sixteen columns (30.2 um wide) gets a copy in each column that holds at least eight
  of them, with the same enable and test enable; fewer loads join the nearest copy, and a child's
  copy hangs on its parent's copy in its own column. Every gate then stands at the centroid of
  its loads. On trial t6, 178 copies took the mean at SS from 542.5 ps without copies (t4) to
  475.2 ps. The layout's report of the copies pairs each with its gate in our equivalence proof.
* Macros. A macro's clock pin is a sink of the tap at its channel's mouth. Row A's line macros
  have their clock pins at the closed north end of their channel, 84 um from the band, so each
  row A channel has a BUFx24 of its own beside the two pins.
* Balance. The builder balances the registers below each tap but not one tap against another.
  After the tree, the tap whose registers' mean arrival is latest sets the others: a BUFx4 goes in
  front of a tap for as long as it brings that tap nearer, within 6 ps (``flow/clock_balance.tcl``).
* Clock slew. Every pin of both trees, buffer inputs and clock gates included, must stay within
  60 ps at SS, TT and FF in both modes on the routed layout. The tree builder's slew aim binds
  only the sinks, so the flow's constraints also limit every clock path
  (``set_max_transition -clock_path``), which the builder and every repair read. Extraction after
  routing adds a few picoseconds to what the tree step sees, and a limit of 60 ps left 7 pins over
  at SS (70.1 ps at a buffer input), so both limits are 50 ps. Release 1.2 also held every tree
  wire to 60 um between two cells, which kept the slew but took its tree to 22.1 mW (runs,
  Release 1.2); the spine now carries the distance and that cap is gone.
* Constraints after the tree. The SDC is read again once the tree stands, so the port delays
  count from the new mean arrival, before the first repair of the tree step.
* Repair. Setup after detailed placement, then setup and hold at SS and FF after the tree and
  after global routing, with a hold margin of 8 ps. Buffer removal is off in these steps, so a
  setup pass cannot take out the hold buffers of the step before.
* Hold margin. It is derived from the hold slack that each endpoint loses between the step and
  the routed extraction at FF (``make hold-margin``): the loss that all but 0.1% of the endpoints
  within 10 ps above the step's margin stay within, from either step to the routed database
  before the routed ECO, rounded up to a whole picosecond. On trial t5 that was 6.1 ps from the
  tree step and 7.4 ps from global route, so 8 ps. The routed ECO keeps its own 5 ps.
* Layout constraints. The flow reads the functional SDC with ``scan_en`` free and bounded by one
  ``core_clk`` period from its pin, so the scan enable tree's slew and the shift paths' hold are
  repaired with the rest. Sign-off reads the two mode SDCs as they are.
* Routing on M2 to M7 (M1 within cells), then a scripted timing ECO on the routed database
  (``flow/route_eco.tcl``): setup and hold on extracted wires at both corners, four rounds that
  each route the changed nets again and are taken back if they make timing worse, then two rounds
  of setup alone with ``scan_en`` held at 0, as the functional mode holds it, since the timer
  reads the sums' adders up to 6 ps slower that way than with it free. The database as
  the router left it is kept beside the result. Fillers follow, then the GDS merge. The ASAP7
  platform has no metal fill rules, so no metal fill is added.
* Power recovery after the routed ECO (``flow/power_recover.tcl``). ASAP7's threshold twins
  differ only in their implant layers, so a cell with setup slack to spare takes the next
  higher threshold (SLVT to LVT, LVT to RVT) with no wire moved. Rounds at 200, 100, 50, 25 and
  12 ps of spare slack swap every cell that clears the step over the setup floor and a guard of
  20 ps, then take back each swapped cell on a path that ends under a floor, until none does.
  The floors are the figure before the pass, but no more than the guard over 5 ps, for setup and
  hold at SS and FF with ``scan_en`` free, at 0 and (hold) at 1. A swap moves the load on the
  clock pins and with it ends on no swapped cell's path, and a fall of 0.1 ps in the hold at SS,
  21 ps over its margin, once took back every round. A floor of at least 5 ps took back every
  round of release 1.5, whose functional setup started at -0.44 ps. The guard stands for what the
  sign-off reads apart from the flow on slow, heavily loaded nets: without it a trial met the
  flow's floors and failed the sign-off's setup by 6.0 ps. Clock cells, gates, spares,
  synchronizer flops and the cells of port paths keep their threshold. A pass that ends under a
  floor, with a router violation, a changed clock tree or more SLVT cells is taken back whole.
  The tool's own power recovery changed no cell on this design, and downsizing saved 0.9 of
  319.6 mW in the tool's estimate for 300 new slew violations, so neither is used.
* Broadcast registers. Every register of the window and front end that feeds more than one copy,
  or one copy and the shared logic, is cloned after placement, one clone a copy of at most 24
  loads, so no register drives two copies or a copy and the shared logic. A top-level cell
  belongs to the copy that all its fan-out lies in, up to twelve cells on, as in the routed
  reports.

RTL freeze
----------

The RTL was frozen at commit 2369f37, with the simulation models in ``tb/models``. The last
changes before the freeze came from the four-state reset run (the AHB data phase's reset count),
from random-start runs (the schedule checks armed by the first reset) and from the sign-off's
crossings check (each reset's scan bypass as one instantiated cell).

Release 1.3 changed the register file in metal alone, with its RTL, testbench and interface
changes kept as patches outside ``rtl/``. Release 1.4 takes that change into the base: the
patches are applied to ``rtl/lanai_regs.sv``, the two testbenches and the interface as they
stood, so the function and its tests are exactly release 1.3's (narrow reads, ``ID`` version 2),
and the next base layers carry it. Nothing else in ``rtl/`` changed. Releases 1.2 and 1.3 are
built from their own commits.

An ECO changes the frozen database of the release it is made for. Release 1.1 is not an ECO of
release 1.0 but a new implementation of the same frozen RTL, with new synthesis settings that
infer clock gates from the register enables and a new layout. Release 1.4 is a new
implementation too, of the RTL with release 1.3's change.

The frozen floorplan's die is 483.084 um by 241.650 um (116,737 um2), with the north-east notch
from x 289.872 um and y 132.840 um, which leaves 95,714 um2 for the L. The first floorplan of the
frozen RTL had 502.524 um by 251.370 um (126,319 um2) before the lower pairs moved under the
west arm.

