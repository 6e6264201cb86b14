Clock gates of release 1.1
==========================

Release 1.1 turns the register enables of the frozen RTL into clock gates in synthesis. This
record covers the synthesis settings, the trial tree and the layouts that decided the gate size,
the scan order and the power result. The count that came before it is in Clock gating count for
release 1.1, and the scan checks in Scan with the inferred clock gates.

Synthesis
---------

The first trial turned gating on (``set_clock_gating -cells ICGx2_ASAP7_75t_L``) with the register
policy ``keep`` and ``set_keep_registers`` as in release 1.0, and gated nothing::

    Note: [SEQ-011] module lanai_dbf: no clock gates: no enable can be taken

The same settings gave one gate on a 16-bit test register, and 96 gates over 2,187 bits on
``lanai_input`` alone with a plain clock constraint, so neither the register policy nor the cell
was the cause. At the top, the clock crossing bounds named their ends as ``all_registers -clock
core_clk`` and ``all_registers -clock fab_clk``, and synthesis keeps the multiplexer of every
register that an exception names. With the bounds written from clock to clock (same paths, no
register named), the same run gave::

    Note: [SEQ-011] module lanai_dbf: 1141 clock gates for 8712 bits, of which 0 keep a multiplexer;
    no gate for 1 bits in small sets and 111 with a late or untimed enable

The register policy stays ``keep``: all 25,691 registers keep their names and polarity, as in
release 1.0. The most bits behind one gate set the gate count:

===========  =====  ======  =======================================
most bits    gates  cells   synthesis estimate at 709 ps
===========  =====  ======  =======================================
(no gates)   0      92,087  met, 1 ps to spare (release 1.0)
8            1,141  84,500  met, 1 ps to spare
32           322    81,349  met, 1 ps to spare
64           185    81,796  met, 0 ps to spare
256          135    81,116  missed by 61 ps, at a gate's enable
no limit     617    81,132  met, 1 ps to spare
===========  =====  ======  =======================================

A gating check margin of 40 ps and of 250 ps (``set_clock_gating_check -setup``) gave the same
netlist byte for byte, with the same 111 late bits, so in this design the margin moves no gating
decision in synthesis. ``make equivalence`` proved the 4-to-8-bit and the 4-to-32-bit netlists
equal to the RTL (``Verdict: EQUIVALENT (exit 0)``), and ``signoff run --only design,equiv,rtl``
passed on the first; the rtl check rests 1,298 of 84,860 compare points on 20,000 random cycles.

Enable timing before the tree
-----------------------------

The layout's timer applies no gating check margin to a library gate: on the first placement the
worst enable slack of the inferred gates read +130.5 ps with the margin at 0, 40 and 100 ps. Setup
uncertainty on the inferred gates' clock pins does apply (+90.5 ps with 40 ps more), so the
constraints carry the lead that way until the tree stands. The layout tool notes that under ideal
clocks it times gate enables "for the tree to come" (LPN-0037); even so the worst inferred enable
fell from +130.5 ps at placement to +38.7 ps after the tree on that layout, because the tree put
up to five buffers behind some gates.

Trial tree
----------

The first tree (variant g1, 4 to 8 bits a gate, placement parasitics) put every gate beside a
leaf buffer and balanced the branches behind the gates against the rest: skew 25.1 ps, latency
446.7 to 471.8 ps at SS, and the port registers 13.4 ps (SS) and 12.9 ps (FF) from the mean
arrival, against 30 ps (``make signoff-reports`` on ``4_cts.odb``). Routed, the same layout read
28.0 ps and 20.3 ps. The tree grew from 889 buffers and 37,226 um of wire in release 1.0 to
1,776 buffers and 57,027 um: the builder balances a gated branch by delaying the others, and 827
gates drove their eight flops through a buffer of their own.

Layouts
-------

Each row is a layout to GDS at 709 ps, then ``signoff run --only ir,slack,electrical[,power]`` on
it. Power is the sign-off's workload power at TT less the macros' 169.1 mW, split by cell kind
from the sign-off's per-instance listing (tree: clock buffers; hold: hold buffers; other: all
other logic).

=======  ==========================  =====  =======  =======  =======  =====  =====  ====  ====  ====  ===  ====  =====
variant  settings                    gates  clock    clock    hold     setup  hold   IR    flop  tree  ICG  hold  power
                                            buffers  wire um  buffers  SS ps  FF ps  %     mW    mW    mW   mW    mW
=======  ==========================  =====  =======  =======  =======  =====  =====  ====  ====  ====  ===  ====  =====
fp7      release 1.0                 6      889      37,226   12,249   +18.6  +2.0   2.14  52.0  18.4  0.0  2.2   94.9
g1       4 to 8 bits                 1,147  1,776    57,027   21,341   +6.1   +6.7   2.08  40.4  20.1  1.3  3.3   85.8
g2       4 to 32 bits                328    2,418    64,158   25,100   +14.1  +7.7   2.55  40.6  18.5  0.3  3.5   83.4
g3       4 to 8, power-priced place  1,147  2,098    51,206   18,498   +8.3   +7.2   2.04  40.3  19.8  1.3  2.9   85.7
g5       4 to 64 bits                191    1,923    67,236   26,826   +10.7  +6.4   2.93  40.4  18.2  0.2  3.9   83.0
g6       4 to 32, gated chain order  328    2,283    64,236   12,785   +13.1  +5.0   2.40  40.8  19.0  0.3  2.9   83.6
g7       4 to 64, gated chain order  191    1,854    65,969   15,605   +7.8   +4.7   2.66  40.7  18.4  0.2  3.5   84.3
g8       as g6, gate lead 35 ps      328    2,281    64,105   14,904   +23.2  +4.6   2.09  40.8  18.6  0.3  3.1   84.6
g9       as g8, ``scan_mode`` free   328    2,175    63,078   14,188   +9.8   +5.6   2.07  40.7  18.3  0.3  2.9   82.9
=======  ==========================  =====  =======  =======  =======  =====  =====  ====  ====  ====  ===  ====  =====

Gates count the RTL's six. g3 priced power in placement and repair (``set_opt_config
-area_per_power 1``, which also lines registers up by their gated clock): the tree's wire fell by
a tenth and the power by 0.2 mW, within the spread between runs, so the setting was not kept. g5
failed one electrical item (slew 0.3282 ns at ``u_core_reset.u_bypass/B1`` against 0.32 ns at
SS). g6 orders each scan chain so that the flops behind one gate follow each other: the tree
step's hold buffers fell from 15,082 to 7,535 and global routing's from 8,189 to 4,619, and hold
buffer power by 0.6 mW, while the tree's power moved up by 0.5 mW, so the total stayed within
the spread. g7 and g8 repeat g5 and g6 with the chain order and with the gate lead of the
constraints at 35 ps: they read 1.3 mW and 1.0 mW more than the rows they repeat, which shows a
spread of about 1 mW between layouts that differ little. g8 placed 14.8% SLVT cells against 9.0%
on g6, and its other logic drew 1.1 mW more. g8 also failed one electrical item, as g5 did:
slew 0.3318 ns at ``u_core_reset.u_bypass/B1`` at SS, the inverted ``scan_mode`` at the core
reset's bypass. The flow held ``scan_mode`` at 0 and so neither timed nor repaired that net;
its constraints now leave ``scan_mode`` free, with its paths untimed, so the repair sees that
slew (g9). A first try that bounded ``scan_mode`` by one ``core_clk`` period timed it into the
register file's outputs behind the reset, whose 1,250 ps output budget left a required time
below zero (-827.7 ps at the floorplan), and was stopped at placement. g9 passed every item of
its sign-off run, and its DEF is byte for byte the one that the release's whole sign-off built
from a clean checkout (SHA-1 76e8bec62d323451b0485d83f91826e0d5f5b3f2).

Power
-----

The release target is 80.7 mW of standard-cell power. The release layout (g9) reads 82.9 mW,
the best of the nine, against 94.9 mW in release 1.0. The saving is
in the flops' own power (52.0 to 40.4 mW), which matches the count's 11.7 mW for the held flops'
clock pins. The count's further 2.5 mW, from the clock tree behind gated flops, did not come: the
tree itself grew, because the gated branches are balanced by delaying the ungated ones, and the
scan chains' hold buffers grew with the skew between branches. The held registers are a third of
the flops (9,007 of 26,795); the other two thirds load in every cycle that their unit runs and
keep their clock pins busy. Three settings of the gates and two of the layout around them moved
the figure by at most 2.9 mW, about three times the spread between like layouts, and none
reached the target, so it stands in signoff/pending.

Clock slew at the tree's pins
-----------------------------

The sign-off reads slew at the registers' clock pins at TT. The release asks for 60 ps at every
pin of the tree, gates included, so we read the slew at every clock pin (registers, gates, macros
and the tree's buffer inputs) on the routed layouts with the flow's own extraction
(``flow/clock_slew.tcl``, run in the layout tool with ``REPORTS_CORNER``, ``REPORTS_DATABASE``,
``REPORTS_SPEF`` and ``REPORTS_SDC`` set; a report, not a check):

===================  ======  ======  =====  =====  =========  ==============
layout               corner  pins    over   gates  registers  worst pin
                                     60 ps  ps     ps         ps
===================  ======  ======  =====  =====  =========  ==============
release 1.0 (fp7)    SS      27,744  696    56.6   64.5       127.6 (buffer)
release 1.0 (fp7)    TT      27,744  229    40.4   45.3       87.3 (buffer)
release layout (g9)  SS      29,332  611    76.4   66.1       101.6 (buffer)
release layout (g9)  TT      29,332  88     65.4   46.2       84.4 (buffer)
release layout (g9)  FF      29,332  45     62.8   37.2       76.9 (buffer)
trial g10            SS      29,820  7      51.1   57.9       70.1 (buffer)
trial g10            TT      29,820  1      42.9   39.5       61.6 (buffer)
===================  ======  ======  =====  =====  =========  ==============

The tree builder aims its ``-max_slew`` at the registers' pins only, so the nets inside the
tree, a gate's clock pin among them, are not held to it, in release 1.0 as now. The trial g10
gave the flow's constraints ``set_max_transition 60 -clock_path [all_clocks]``, which the
builder and the repairs read as a limit on every clock pin: 7 pins stayed over at SS, the
latency rose by 21.3 ps (494.6 to 515.9 ps) and the flow's slack after the ECO read +5.4 ps.
With such a limit in its constraints the project must also read the slew at every pin of the
tree at each corner and mode and fail ``make signoff`` on any over it; that check and the last
seven pins were not done in this release, which goes out with the miss listed.

Not run here
------------

The tree was not built by hand or with other builder options than ``-max_skew 25 -max_slew 60``
(``-no_insertion_delay`` gave 470 ps of skew on the g1 placement and was stopped at the tree).
Power recovery by ``repair_timing -recover_power`` after the tree changed no cell on g1 and was
not pursued.
