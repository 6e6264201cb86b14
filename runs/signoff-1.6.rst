Sign-off of release 1.6
=======================

Release 1.6 is a new implementation of release 1.5's design with the register file's power-up
mend (runs, Four-state power-up of release 1.6) and three changes to the layout flow: the routed
ECO repairs setup a second time with ``scan_en`` held at 0, a power recovery floor is never over
the slack before the pass, and the clone step gives a copy's loads their own clone where the
register also drives shared logic.

Functional setup and the hand-off
---------------------------------

Release 1.5's ECO repaired setup with ``scan_en`` free and reached +5.63 ps at WC, but with
``scan_en`` held at 0, as the functional mode and the hand-off views hold it, the flow's timer
read -0.44 ps at ``g_slot[0].u_sse.stage3_chroma_total[20]``. The hand-off summary failed there
at -0.5 ps, and the power recovery took every round back, because a floor was the 5 ps margin or
the slack before, whichever was higher. The sign-off read +6.3 ps on the same path.

The 6.8 ps between the hand-off and the sign-off on that path came from two causes, found by
timing it in both timers on both SPEFs on release 1.5's layout:

* The layout tool's timer, which the flow and our hand-off reports use, adds delay where inputs
  of a gate switch together. On that path it added 3.9 ps to each of two SLVT full adders, 8.9 ps
  in all after the derate and the slew it raises. The sign-off's timer takes every arc from its
  table. With that delay off, the two timers agreed to 0.05 ps on every stage.
* The sign-off's extraction reads the nine spine nets, drawn 160 nm wide on M6 and M7 under the
  spine's non-default rule, like minimum-width wire (2,110 ohm on the trunk against 568 ohm in
  the flow's extraction). That moved the capture clock 9.3 ps and the launch clock 2.8 ps earlier
  at sign-off and gave the hand-off 2.1 ps more slack than the sign-off on this path. On another
  end (``g_slot[1].u_sse.stage3_luma_total[0][20]``) it runs 3.8 ps the other way.

===============================================  =============  =============
timer, on the path                               hand-off SPEF  sign-off SPEF
===============================================  =============  =============
layout tool, as the hand-off runs it             -0.51 ps       -2.49 ps
layout tool, inputs switching together ignored   +8.37 ps       +6.35 ps
OpenSTA set up as the sign-off                   +8.42 ps       +6.30 ps
===============================================  =============  =============

The hand-off's timing reports keep the layout tool's reading, which is the more pessimistic of the
two on adders. The flow now repairs setup a second time with ``scan_en`` held at 0 (two rounds,
setup only), so the functional view meets the flow's margin in the flow's own timer, and a floor
of the power recovery is the slack before the pass or the margin plus the guard, whichever is
lower. The extraction of the wide spine nets is a weakness of the sign-off's reading, not of the
layout. It passes the slack check either way, so it is not listed as a miss.

Layouts of the new netlist
--------------------------

Both layouts were built beside the working tree before the release run. The r16b column's
sign-off figures are the release run's, which rebuilt r16b's final DEF byte for byte.

==============================================  ================  ================  ================
figure                                          r16a (c5cc1ec)    r16b (26935a3)    release 1.5
==============================================  ================  ================  ================
functional setup at WC after the ECO (flow)     +5.80 ps          +14.47 ps         -0.44 ps
power recovery                                  29,440 swaps      27,438 swaps      taken back
sign-off setup at SS / hold at FF               +13.6 / +9.1 ps   +17.5 / +7.3 ps   +6.3 / +9.4 ps
standard-cell power at TT (sign-off)            78.17 mW          78.55 mW          81.41 mW
clock tree power (``make count``)               17.67 mW          18.03 mW          19.23 mW
mean ``core_clk`` arrival at SS                 449.7 ps          459.4 ps          484.9 ps
hand-off summary, SS func setup                 +5.7 ps, 0 fail   +14.4 ps, 0 fail  -0.5 ps, 1 fail
broadcast reach (``make signoff-reports``)      2 registers fail  pass              pass
global route overflow after the tree            32 tracks         30 tracks         30 tracks
sign-off equiv                                  pass              fail (below)      pass
==============================================  ================  ================  ================

On r16a, ``u_window.broadcast_source_valid`` and ``u_window.broadcast_source_luma_mask[4]`` drove
the shared logic and, through a top-level cell whose whole fan-out lies in copy 0, that copy, so
the stage report's reach item failed. The clone step read a load's copy from its name alone and
kept a register with loads in one copy and in the shared logic. It now reads a top-level cell's
copy from its fan-out, with the reports' own procedure, and clones such a register, which gave
r16b, the release's layout.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 26935a3 beside the project,
with an empty HOME (build started 11:09; the sign-off command took 8,045 s, with the second DRC
draw running beside it for its first hour and CI for most of its second). A first release run on commit c5cc1ec was
stopped during its sign-off command once r16a's broadcast reach miss was found. The sign-off
command's line::

    SIGNOFF FAIL lanai_dbf (not signed off): 27 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record

The lock item compared the locked files and passed (3 of 3).

============================================  ==========================================================
figure (sign-off, then own checks)            release 1.6
============================================  ==========================================================
setup at SS / hold at FF, func                +17.5 / +7.3 ps
setup at SS / hold at FF, shift               +448.4 / +7.3 ps
power on the workload at TT                   247.65 mW, 78.55 mW of it standard cells
tree / flops / hold buffers / other logic     18.03 / 38.95 / 1.20 / 20.36 mW (``make count``)
cell area / synthesized cells                 17,665.9 um2 / 83,024
IR drop                                       2.01% (14.1 mV)
DRC / LVS                                     no judged marker on 245 windows / 0 shorts, 0 opens
second DRC draw (``--seed 2``)                3 of 3 items, no judged marker on 245 other windows
bench, gate-level simulation                  16 of 16, 24 of 24, bench_ctu_cycles 678
mutants / coverage                            29 of 30 and 19 of 20 / 100% and 100%
gated scan inputs timed in shift (OpenSTA)    19,699 of 19,699 behind 471 gates, worst hold +7.6 ps
hold buffers                                  4,006 (758 scan, 3,238 functional, 10 mixed)
mean core_clk arrival at SS                   459.4 ps (sign-off 455.2 ps)
core_clk tree                                 2,095 buffers, 64 inverters, 469 gates, 53,893 um
port registers from the mean, SS / FF         29.6 / 17.2 ps against 30 ps (sign-off 24.5 ps)
clock slew at every tree pin, SS              54.2 ps at ``clock_spine_channel_1/Y``
SLVT share / stage spread                     7.6% / 30.7 ps
window latency on the final netlist           29 cycles over three runs
global route overflow after the tree          30 tracks (M2 7, M4 2, M6 21)
spares                                        83 groups, 996 cells, every register within reach
hold margin derived on this layout            5 ps (the flow uses 8)
============================================  ==========================================================

The equiv check and the clone twins
-----------------------------------

The equiv check compares the final netlist with the synthesized one. On the release it reported:

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 5575 s
           fail registers: 1107 of 26432 registers' next states differ from the synthesised netlist: g_slot[0].u_copy.select_odd, ...
           note: 1106 registers of the final netlist have no partner: u_edge_param.broadcast_no_filter_p, ...

The 1,106 registers without partner are every clone of the layout, and the 1,107 registers are the
ones that the clones feed, 369 in each copy. The rtl check passed on the same final netlist (7 of
7, 1,284 of 84,857 compare points on random runs), and so did our own proof of the final netlist
against the RTL with each clone paired to its source (``make equivalence-final``, in the release
run and in CI). We ran the equiv check alone (about 100 s each) on copies of the release's final
DEF:

=========================================================================  ===========
final DEF                                                                  equiv
=========================================================================  ===========
release (r16b)                                                             5 of 6
both new clones taken out, each clone's one load back on its register      6 of 6
only the clone of ``u_window.broadcast_source_luma_mask[4]`` taken out     6 of 6
r16a (same flow without the clone change)                                  6 of 6
=========================================================================  ===========

That clone is of a register with a synchronous reset, and it shares D, CLK, SE and SI with its
register. 101 clones of registers without a reset share all four nets too, and the other new
clone (``u_window.broadcast_source_valid``, with a synchronous reset and its own SI net) passes.
The check then loses the partner of every clone, so we count this as a fault of the check. The
clone is what the broadcast rule asks for and stays. The row stands in signoff/pending with a
``tool:`` reason, and our proof stands in.

Global route overflow
---------------------

Of the 28 gcell edges in r16b's congestion report after the tree (30 tracks), 18 cross or adjoin
the grid's M5 strap columns in the band's middle (x 181.8, 205.8 and 241.7 to 301.5 um, 12 um
apart, y 87 to 131 um), six lie over line macros 3 and 6, where the horizontal edges keep one or
two tracks, and four at the notch's inner corner. Each is one or two tracks over. At the strap
columns the M5 to M8 via arrays under the M8 straps take M6 tracks, six cut rows deep, where the
band's east-west traffic is densest. One attempt, layout run r16c, built the core grid's M5 to M8
arrays three rows deep. Global routing then left 24 tracks (M2 5, M4 5, M6 14) and the routed ECO
reached +5.6 ps of functional setup at WC. Its IR drop was not measured, because the sign-off ran
on the release's layout, so r16c is not in the release.

Own steps
---------

In ``make signoff`` after the sign-off command, every step passed up to the stand-in's route
fault except ``equivalence-final-fault``, which failed as listed: the first damaged netlist ended
INCONCLUSIVE (exit 2, 22,900 registers without partner). The four-state runs passed on both buses
(RTL, synthesized and final netlists), and so did the scan shift and capture runs, the window
latency (29 cycles), the stage and port reports (broadcast reach included), the every-pin slew
check, the gated hold, the counts, the hold margin, the floorplan checks on the routed DEF, our
equivalence proof of the final netlist and the faults of each. ``handoff`` built the views and its
timing summary passed (SS func setup +14.4 ps, FF func hold +7.6 ps, no failing end), and
``handoff-check`` and its faults passed. The layout picture of the README came from the same
layout.

The disk of the build machine filled while the stand-in's route fault ran, which stopped that
step with ``No space left on device`` and ended the script before the steps after it. Once space
was freed, we ran the remaining steps in the same clone with the same empty HOME, through the same
step script: ``standin-route-fault``, ``standin-frozen``, ``formal-copy-reset`` and
``fetch-tags`` all passed (4 passed, 0 failed, 941 s). Of the 32 steps of ``make signoff``, 30
passed and two failed: the sign-off command (equiv) and ``equivalence-final-fault``. The stand-in
edit used two spare inverters of group regs0, 2.9 um from its net, and its frozen check passed.

Not run or not checked
----------------------

* r16c's IR drop, sign-off and DRC.
* The sign-off's extraction of the wide spine nets was compared with the flow's on release 1.5's
  layout only.
