First synthesis and the copy count
==================================

The plan estimated 77,500 cells at six copies and asked for ``COPIES`` to be set, within 3 to 8,
to the count nearest 80,000 cells after the first synthesis.

We synthesized the full top at six copies at the slow corner (LVT with SLVT for late
paths, registers kept, 709 ps). The flow's log gave 157,690 cells for the top, and standalone runs
of each unit gave the split below.

=====================  ==========  ===========
unit                   plan cells  synthesized
=====================  ==========  ===========
``lanai_copy``         6,500       15,515
``lanai_sse``          2,500       3,780
``lanai_input``        4,000       7,244
``lanai_window``       12,000      22,577
``lanai_edge_param``   4,000       3,886
``lanai_regs``         2,000       1,035
``lanai_output``       1,500       825
=====================  ==========  ===========

Storage sets the size. ASAP7 has no flip-flop with an enable, so every held bit carries a hold
multiplexer: the copy's double-buffered transpose alone is 1,920 flops (5,351 cells), and the
window registers every line-buffer output (2,500 flops) as the plan requires. A copy with its
sums is therefore about 20,000 cells against the plan's 9,000.

At three copies the top is 104,085 cells (27,881 registers, 3.3% SLVT, 56,864 um2 of which
41,975 um2 are macros), synthesis of the RTL of commit 5fe4fcd:

=======================  ======
instance                 cells
=======================  ======
``g_slot[0].u_copy``     20,218
``g_slot[1].u_copy``     19,038
``g_slot[2].u_copy``     18,856
``g_slot[*].u_sse``      3,688 to 3,774
``u_window``             21,089
``u_input``              5,380
``u_edge_param``         3,463
``u_regs``               712
``u_output``             431
top level                3,318
=======================  ======

Four copies would give about 127,000 cells. Three is the count nearest 80,000, so ``COPIES`` is
3. The block then evaluates three candidate offset pairs per CTU, slot 0 included. The plan's
outline follows from the same netlist (see the plan, Floorplan).

Not tried yet: the in-place transpose (about 960 flops a copy fewer) and clock-gate inference in
place of hold multiplexers, either of which would cut the copy's size.
