Sign-off of release 1.5
=======================

Release 1.5 is a new implementation of release 1.4's design and flow with one change in the
register file: a transfer that the register file reset holds for a fourth cycle gets the
two-cycle ERROR inside the reset, and a data phase with no transfer gets a zero-wait OKAY after
the release (runs, Register file reset of release 1.5). The constraints and the layout flow are
release 1.4's.

Layouts of the new netlist
--------------------------

Two layouts were built beside the working tree with the flow's six threads before the release
run, and each was read with ``signoff run --only slack,electrical`` (electrical passing on both):

=====================================  ========================================  ==============
RTL                                    final DEF SHA-1                           setup / hold
=====================================  ========================================  ==============
commit 14d25f3, first form of the fix  fca78260839999b43611547977b4d3610f1c2b79  +5.3 / +8.5 ps
commit b5e8e7e, refused data faulty    a493aa5d8813e7f44a24c3644eda204e39158e6b  +6.3 / +9.4 ps
=====================================  ========================================  ==============

Setup is at SS and hold at FF. The router left no violation on either. The release run rebuilt
the second layout byte for byte.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 256bd5f beside the project,
with an empty HOME (build started 05:09, the sign-off command took 8,595 s, with CI running
beside it for its last 50 minutes). The sign-off command's line::

    SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock item compared the locked files and passed (3 of 3).

============================================  ==========================================================
figure (sign-off, then own checks)            release 1.5
============================================  ==========================================================
setup at SS / hold at FF, func                +6.3 / +9.4 ps
setup at SS / hold at FF, shift               +457.1 / +9.4 ps
power on the workload at TT                   250.53 mW, 81.41 mW of it standard cells
tree / flops / hold buffers / other logic     19.23 / 40.18 / 1.61 / 20.39 mW (``make count``)
cell area / synthesized cells                 17,718.9 um2 / 81,717
IR drop                                       2.07% (14.5 mV)
DRC / LVS                                     no judged marker on 245 windows / 0 shorts, 0 opens
bench, gate-level simulation                  16 of 16, 24 of 24, bench_ctu_cycles 678
mutants / coverage                            29 of 30 and 19 of 20 / 100% and 100%
gated scan inputs timed in shift (OpenSTA)    19,700 of 19,700 behind 491 gates, worst hold +9.9 ps
hold buffers                                  5,641 (1,169 scan, 4,447 functional, 25 mixed)
mean core_clk arrival at SS                   484.9 ps (sign-off 478.2 ps)
core_clk tree                                 2,517 buffers, 489 gates, 54,320 um of wire
port registers from the mean, SS / FF         15.2 / 13.4 ps against 30 ps
clock slew at every tree pin, SS              55.8 ps at ``clkbuf_2_1__f_u_input__0360_/A``
SLVT share / stage spread                     9.4% / 70.5 ps
window latency on the final netlist           29 cycles over three runs
global route overflow after the tree          30 tracks (M2 8, M6 22)
spares                                        83 groups, 996 cells, every register within reach
hold margin derived on this layout            5 ps (the flow uses 8)
============================================  ==========================================================

Power recovery took every round back
------------------------------------

The recovery pass after the routed ECO made no swap:

.. code-block:: text

   power_recover: taken back (WC setup with scan_en 0 -0.44 ps under its floor of 5.00 ps),
     resized 0, Vt swaps 0 (flop 0, hold buffer 0, logic 0), scan_en free: WC setup 5.63 -> 5.63

The flow's own timer read the functional setup at SS with ``scan_en`` held at 0 as -0.44 ps before
the pass, at ``g_slot[0].u_sse.stage3_chroma_total[20]`` (the sign-off reads +6.3 ps on the same
path). A floor is the margin (5 ps) or the figure before the pass, whichever is higher, so a
figure that starts under the margin can never meet its floor, and every round of swaps was taken
back. The standard cells therefore draw 81.41 mW against the 80.7 mW target (release 1.4, whose
recovery swapped 27,986 cells, drew 79.96 mW). A floor must not exceed the figure before the pass.
Changing the rule changes the layout, so it waits for the next implementation, and the miss stands
in signoff/pending.

Our own slow report (``make signoff-reports``, OpenSTA on the final SPEF) reads the same end at
-0.5 ps, the only failing end of the stage report, while the sign-off's slack check reads +6.3 ps
on that path. The two timers differ by about 7 ps there; we did not find why, and the stage
report's pass rests on its spread (70.5 ps against 100 ps), not on that end.

Own steps
---------

In ``make signoff`` after the sign-off command, the four-state step failed on its three runs on
the bus of one slave (RTL, synthesized and final netlists), as signoff/pending lists, and passed its
three decoder runs:

.. code-block:: text

   FAIL netlist_6_final direct bus   FOUR-STATE FAIL: 7 control outputs unknown, 26 bus errors, 1159 data errors, 21 outputs high in reset, 5 pictures or cut

``equivalence-final-fault`` failed as in release 1.4: the first damaged netlist ended
INCONCLUSIVE (exit 2, 22,356 registers without partner), so the target stopped there.
``handoff`` built the views, which ``handoff-check`` read back with no miss, but failed on its
timing summary, whose OpenSTA run on the hand-off SPEF reads the sum stage 3 end above at -0.5 ps
(``SS setup core -0.5 (1, -0.5)``), where the sign-off reads +6.3 ps. Our
equivalence proof of the final netlist passed, and so did the scan shift and capture runs, the
window latency (29 cycles), the stage and port reports, the every-pin slew check, the gated hold,
the counts, the hold margin, the floorplan checks on the routed DEF and the faults of each.
The hand-off views were built, and the layout picture of the README came from the same layout. The
stand-in ECO picked ``u_regs._0486_`` (two spare inverters of group regs3, 4.6 um away) and passed
its edits, route, route faults and frozen check, and ``formal-copy-reset`` passed. The last step,
``fetch-tags``, was still running when this record was written, so the summary line of ``make
signoff`` is not given here.
