Release 1.2
===========

Release 1.2 is a new implementation of the frozen RTL with spare cells in its base layers and a
clock tree held to 60 ps of slew at every pin. The netlist is release 1.1's byte for byte (the
same synthesis), so every difference below comes from the layout flow.

Clock slew at every pin
-----------------------

Release 1.1's tree aimed its slew at the registers only. Our own check (``make clock-slew``,
``flow/clock_slew.tcl``) traces both trees from the clock ports by connection and reads every
pin at SS, TT and FF in both modes on the flow's extraction. On release 1.1 it fails: 644 pins
over 60 ps at SS (203 buffer pins, 45 gates, 396 registers, worst 101.6 ps), 88 at TT and 45 at
FF. Func and shift read the same pins and the same figures on every layout below, so the table
gives func.

The first trial (s1, commit b876379) put ``set_max_transition 50 -clock_path`` into the layout
constraints and gave the tree builder ``-max_slew 50``, 10 ps under the limit, because release
1.1's trial at 60 ps had left 7 pins over once the routes were extracted. It passed at every
corner. The spares (sp2, byte for byte the same layout as r12 of commit 76af840) moved the tree:
slew still passed, but one port register (``u_window.chain_data[1][163]``) came 32.4 ps early
against the mean arrival at SS, over the 30 ps that the port budgets allow. A skew limit of 20 ps
(r13) and a slew aim of 45 ps (r16) gave r12 byte for byte. A skew limit of 15 ps (r14, and r15
with 45 ps of slew) brought the register to 28.8 ps, but left one buffer input at 62.1 ps at SS:
a 66 um wire from a first-level buffer of a gated transpose branch in slot 2, across the band
west of the inner corner, to the next buffer. Holding every wire between two tree cells to 50 um
(r17; r18 with the skew limit of 25 ps gave the same layout) and to 60 um (r19) both passed
everything; 50 um cost 41 ps more insertion delay and brought the global router's overflow back
to 285 tracks, so the release keeps 60 um (commit f843f11).

=============  ================  =======  ==========================  ======  ===========  ========
layout         builder           spares   worst slew SS / TT / FF ps  pins    port regs    mean
                                                                      over    SS / FF ps   arrival
                                                                      60 ps                SS ps
=============  ================  =======  ==========================  ======  ===========  ========
g9 (1.1)       60, skew 25       no       101.6 / 84.4 / 76.9         644     20.6 / 17.7  410.8
s1             50, skew 25       no       56.1 / 49.3 / 47.0          0       20.5 / 12.6  443.5
r12 (= sp2)    50, skew 25       yes      55.5 / 43.2 / 40.8          0       32.4 / 23.1  481.6
r14            50, skew 15       yes      62.1 / 46.7 / 41.5          1       28.8 / 20.6  478.2
r15            45, skew 15       yes      62.1 / 46.7 / 41.5          1       28.8 / 20.6  478.2
r17 (= r18)    50, 50 um wires   yes      50.7 / 42.9 / 40.7          0       22.6 / 21.1  536.6
r19, release   50, 60 um wires   yes      55.0 / 47.1 / 43.9          0       22.5 / 18.4  495.8
=============  ================  =======  ==========================  ======  ===========  ========

Slews come from ``make clock-slew`` (33,191 to 33,289 pins read on each layout with spares), port
registers and arrivals from ``make signoff-reports`` (the port registers' farthest distance from
the mean arrival of all 26,672 ``core_clk`` registers). The flow's own slack after its routed ECO
and the global router's overflow after the tree:

=============  ==============  =============  ========
layout         setup ps        hold ps        overflow
=============  ==============  =============  ========
g9 (1.1)       +5.4            +6.7           265
s1             +6.2            +6.4           352
r12 (= sp2)    +9.5            +6.2           33
r14            +8.6            +6.0           32
r17            +5.4            +6.5           285
r19, release   +5.5            +5.4           34
=============  ==============  =============  ========

Power
-----

The sign-off's power check (``--only power,electrical``, workload at TT) read 252.3 mW on sp2, of
which 169.1 mW are the macros' estimate, so 83.2 mW of standard cells, against 82.9 mW on release
1.1 and 82.0 mW on s1. Split by the sign-off: clock tree 18.3 mW (release 1.1 18.6, s1 17.8),
flops 40.6 (40.7, 40.7), logic 24.2 (23.6, 23.5). The 1,188 spare cells read 0.001 mW together in
the per-instance table, all of it leakage. So neither the spares nor the 50 ps slew limit cost
power in these trials, and we bounded release 1.2 at release 1.1's 82.9 mW plus the spares'
0.001 mW and nothing for the tree.

The release layout r19 was not judged for power before its whole sign-off, which read 255.7 mW,
86.6 mW of standard cells: the tree took 22.1 mW, 3.8 mW more than sp2's, while flops (40.5 mW)
and logic (23.9 mW) stayed where they were. Holding the tree's wires to 60 um added buffers high
in the tree that clock every cycle. The release misses its bound by 3.7 mW, and signoff/pending
lists it with that cause. The layout r12, whose only miss was one port register 32.4 ps from the
mean in our own check (the sign-off's own port check read 28.5 ps on it against its 35.45 ps),
would have kept the tree at 18.3 mW. A tree that meets both the slew and the port-register limits
at release 1.1's power was not found in the time of this release.

Spares
------

The spare groups, their reach by region and their place are recorded in runs, Spare cells. The
floorplan check passed on the placed and the routed DEF of r12 and r19, and its fault target saw it
fail on a design without one group, on a spare cell off its site grid, and on a spare list that
gave the band west of the inner corner a group beyond the grid. Our scan check passed on sp2's
final netlist (16 chains in shift, capture, window latency 29) with 1,104 clones and 99 spare
flops off the chains, and its 12 fault runs, one with a spare flop put on a chain, all failed as
they must.

Not run
-------

* The sign-off ran on sp2 (r12) for slack (setup +17.2 ps at SS, hold +2.5 ps at FF), equiv,
  placement, electrical, constrained, structure and clocks (port registers 28.5 ps of 35.45 ps),
  and for power on sp2 and s1. On r19 only the whole sign-off of the release ran (runs, Sign-off,
  Sign-off of release 1.2): SIGNOFF PASS, setup +11.4 ps at SS, hold +4.4 ps at FF.
* No tree was built by hand; the builder's other options were not tried.
