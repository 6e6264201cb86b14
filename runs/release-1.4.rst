Release 1.4 trials
==================

Release 1.4 is a new implementation of the RTL with release 1.3's register file change, with a
designed top of the ``core_clk`` tree, the scan chains stitched again after the tree, and a hold
margin derived from the trial. These runs decided the tree and the margin. None of them is a
release, and the release's own whole sign-off has not been run.

All trials start from one placement of the release 1.4 netlist (variant t1, made with release
1.2's placement settings) and rerun the clock tree step onward. Figures are our own reports on the
routed layout with the flow's extraction: insertion delay is the mean ``core_clk`` register
arrival, midway between early and late, at SS and FF (``make tree-count``); hold buffers are those
that the tree step and global route inserted; power is the sign-off's power check on the workload
at TT less the macros' estimate (``signoff run --only power``), split by ``make power-split``.

Release 1.2
-----------

``make count`` on release 1.2's layout (variant r19, its final DEF byte for byte) and the power
table of its whole sign-off give the starting point (runs, Clock tree, hold buffers and power of release 1.2):
mean arrival 495.7 ps at SS and 280.3 ps at FF, 2,826 tree buffers and inverters with 66.8 mm of
wire, 14,208 hold buffers (8,871 on scan paths), and 86.6 mW of standard cells (tree 22.1, flops
40.5, hold buffers 3.0, other logic 20.9 mW).

The spine
---------

The first trial (t1) put eight taps on a three-level spine, with BUFx16f drivers and no
repeaters, and moved every sink of ``core_clk`` to its nearest tap. Three faults showed:

* The spine's rule asked for double-width wires, which M6 and M7 do not allow (their width table
  goes from 0.032 um to 0.16 um), so the router tapered every segment to the default width.
* The root drove two branches of 120 and 133 um and left 113 ps at the next inputs at SS, and
  the row A channel buffers (BUFx6f beside two 25 fF macro pins) 93 ps: 30 pins over 60 ps.
* The tree builder balances the registers below one tap, not one tap against another, and a
  tree built on each tap's net left the gated branches unbalanced. Built from the port with the
  spine's nets skipped (``set_cts_config -skip_nets``), the builder keeps the spine and grows the
  branches below the taps and through the gates, and a step of ours then pads the early taps
  (``flow/clock_balance.tcl``).

The wires became 0.16 um wide, a driver carries at most 160 um of wire (one repeater on each of
the root's branches), and the channel buffers became BUFx24. The spine's inputs then read 41 to
51 ps at SS, and every clock pin stays within 60 ps at SS, TT and FF in both modes.

Gate copies and taps
--------------------

The slot gates and the transpose, luma and sum gates behind them drive flops spread over 200 to
300 um of the band, so the builder's tree below each gate carried the distance that the spine
should. A gate whose loads lie in several columns now gets a copy in each column with enough of
them (plan, Clock trees, routing and closure).

=======  ====  ================  ======  ======  ===========  ===========  =====================
trial    taps  gate copies       SS ps   FF ps   tree cells   hold bufs    note
=======  ====  ================  ======  ======  ===========  ===========  =====================
r19      --    --                495.7   280.3   2,826        14,180       release 1.2
t1       8     124 by tap        529.5   n/a     n/a          10,856       repeaters, wide wires
t3       4     65 by tap         496.3   269.2   2,404        10,799       82.6 mW
t4       4     none              542.5   297.5   2,470        13,244
t5       4     124, 8 columns    490.3   264.7   2,817        9,074
t6       4     178, 16 columns   475.2   257.1   2,182        9,341        82.6 mW
t7       4     206, 32 columns   525.8   287.5   2,244        12,069
t8       4     248, 16 col., 4   490.7   265.6   2,753        10,050       four loads a copy
t10      4     178, 16 columns   471.2   255.1   2,182        3,886        restitch, 8 ps margin
t11      4     16 columns        503.1   273.4   2,660        4,298        new spare reaches
=======  ====  ================  ======  ======  ===========  ===========  =====================

Tree cells count ``core_clk``'s buffers and inverters, the spine's among them; hold buffers
are the tree step's and global route's. The builder's result moves by some 30 ps between
like settings (t6, t7, t8), so only the larger steps are read as causes: four taps against eight,
and gate copies against none. Sixteen columns of eight loads or more were kept. t11 is the same flow on a new placement, after
the spare reaches were derived again on t10 (plan, Spare cells, Reach): 83 groups in place of 93,
and the builder's tree came out 32 ps later on average than on t10.

Chains and hold margin
----------------------

t10 adds the restitch of the chains by clock leaf and the hold margin of 8 ps derived on t5
(``make hold-margin``; plan, Clock trees, routing and closure). The steps between leaves fell
from 12,309 to 1,852. Hold buffers in the final layout:

=============  ===============  ===============  ===============
path kind      release 1.2      t3               t10
=============  ===============  ===============  ===============
scan           8,871 (1.41 mW)  6,379 (1.07 mW)  1,095 (0.15 mW)
functional     5,140 (1.53 mW)  4,253 (1.45 mW)  3,086 (1.11 mW)
mixed          197              177              19
total          14,208 (2.96)    10,809 (2.55)    4,200 (1.26)
=============  ===============  ===============  ===============

Power
-----

The sign-off's power check read 249.8 mW on t10 and 249.53 mW on t11, so 80.692 and 80.431 mW
of standard cells (t11 has 4,671 hold buffers in its final layout):

============  =======  =======  =======  =======
part (mW)     r19      t3       t10      t11
============  =======  =======  =======  =======
clock tree    22.145   18.890   19.159   18.797
flops         40.529   40.540   40.064   40.106
hold buffers  2.959    2.554    1.264    1.246
other logic   20.941   20.635   20.204   20.281
total         86.576   82.620   80.692   80.431
============  =======  =======  =======  =======

t10 on its routed reports: setup +9.7 ps and hold +8.5 ps after the routed ECO in the flow; port
registers within 28.2 ps of the mean at SS and 19.6 ps at FF; every gate enable met (worst +52.3
ps); stage spread 59.2 ps; every clock pin within 60 ps at SS, TT and FF in both modes; the
floorplan and scan check on the routed DEF with no miss.

Power recovery
--------------

A pass after the routed ECO moves cells with setup slack to spare to a higher threshold voltage
(plan, Clock trees, routing and closure). The tool's own recovery changed no cell here, and
downsizing saved little for many new slew violations, so the pass swaps thresholds alone. Its
development ran on trial t5 (e-variants): with no guard a scan input path read +10.9 ps in the
flow and -14.1 ps in the sign-off, so port paths are left out; then a path read +13.9 ps in the
flow and -6.0 ps in the sign-off, so the pass keeps a 20 ps guard over its setup floor; with both,
t5 went from 82.42 to 80.79 mW and the sign-off's slack check passed.

On t11's route (trial t12) the pass swapped 27,585 cells (20,715 flops) and the sign-off read
78.79 mW, with slack passing, but its electrical check failed on two swapped cells whose output
edges reached 336.6 and 334.1 ps at SS against the library's 320 ps (230 ps before the swap). The
pass now takes back any swapped cell whose output edge is over 300 ps at SS and fails on more
slew or capacitance violations than before. Trial t13 is t12 with that rule:

============================  ==================  ========================
figure                        t11                 t13
============================  ==================  ========================
threshold swaps               none                27,584 (20,714 flops)
standard-cell power           80.431 mW           78.795 mW
clock tree / flops            18.80 / 40.11 mW    18.67 / 38.81 mW
hold buffers / other logic    1.25 / 20.28 mW     1.24 / 20.07 mW
SLVT share                    10.3%               7.6%
sign-off slack                not run             PASS, +9.8 / +6.2 ps
sign-off electrical           not run             PASS
own routed reports, slew      0 misses            0 misses
============================  ==================  ========================

Against release 1.4's targets on t13: standard-cell power 78.8 mW against 80.7 mW (met, 1.9 mW
under); hold buffers 4,671 against 7,104, half of release 1.2's (met); cell area 17,848 um2 against
release 1.1's 18,203.5 um2 (met); the tree's power 18.7 mW against 17.8 mW (missed); mean arrival
502.8 ps against 440 ps (missed; t10's tree on the earlier placement read 471.2 ps). The hold
margin derived again on t11 (``make hold-margin``) came out 6 ps against the 8 ps derived on t5
and set in the flow; no trial with 6 ps was run.

Against release 1.4's targets on t10: standard-cell power 80.692 mW against 80.7 mW (met by
0.008 mW); hold buffers 4,200 against half of release 1.2's 14,208; the tree's power 19.2 mW
against 17.8 mW (missed); mean arrival 471.2 ps against 440 ps (missed).

Global routing after the tree left 10 tracks of overflow over its stated reserves on t10 (43 on
t3, 42 on t6; release 1.2 read 34 in its pending row), and detailed routing no violation. On t6
the router left one spacing violation on M6 between the root's wide wire and its repeater's
output at the repeater (x 181.5 um), which the routed ECO did not mend; t10, with the same tree,
routed clean. The wide wires' spacing at the spine's own cells was not looked into further.

.. image:: spine.png

The picture shows t10's spine over the floorplan: M6 in orange, M7 in blue, spine cells white,
taps yellow, registers grey.

.. image:: layout-t13.png

The routed layout of trial t13 (``make layout-picture-routed``), the flow that CI built on
ecf52ab byte for byte.

Steps of ``make signoff`` run on t13
------------------------------------

Each step of ``make signoff`` after the sign-off command was run on t13 by hand before the stop,
since no release run was made. The clock slew fault and the tree count fault first stopped on
the spine's dont_touch trunk buffer (ODB-0368, ODB-0370); both damage scripts now free it, and
both faults fail as they must. These passed: the routed reports and their faults, clock slew
and its fault, the counts and their faults, the hold margin and its fault, the floorplan checks
on the routed DEF and the spare faults, the hand-off views, their read-back and faults, and the
routed picture. Two fail:

* ``equivalence-final-fault``: all three damaged netlists end without an answer (seen on t9; the
  proof itself passes on t9, t12 and in CI).
* ``standin-route``: the route and every other compare item pass, but the compare's item on the
  base fails: the stand-in's net ``u_regs._0512_`` already runs 18 nm from
  ``clknet_4_7_0_fab_clk`` on M2 in t13 as the router left it, where the clock rule asks 36. The
  stand-in's own wires keep the rule (nearest 54 of 36). The frozen check was not reached.


Leaf drivers and a spine of inverters
-------------------------------------

After the release, seven more trials (t14 to t20) looked for the arrival and the tree's power.
Each starts from the release's own placement, built by CI on commit 75d53e8 (its final DEF is the
release's byte for byte), and reruns the tree step onward with settings given on make's command
line. For these trials each part of the spine got a cell setting of its own
(``CLOCK_TRUNK_CELL``, ``CLOCK_SPINE_CELL``, ``CLOCK_SPINE_REPEATER_CELL`` and
``CLOCK_TAP_CELL``, commit 3fbe106), with the release's cells as the defaults, and the spine
script now stops when a tap would drive the inverted clock. On t19 (``CLOCK_TRUNK_CELL`` and
``CLOCK_SPINE_CELL`` set to CKINVDCx20, three inverting cells) it stopped with ``FLW-0981 clock
spine: clock_spine_tap_0_clock is inverted (3 inverting cells from the port)``. With the defaults,
the tree step of t0 gave the release's latency range exactly, and CI on commit e601be1 built the
release's final DEF byte for byte. The bullets below give each
trial's settings by these names.

We first traced every register's clock path on the base. Below a tap, most registers see six to
eight tree stages, gates included, whether they sit behind no gate (7,077 registers, 501.2 ps
mean), one (14,567, 492.2 ps) or two (5,028, 499.0 ps). The builder pads the short branches to the
latest, so the gates do not set the depth. The spine takes about 240 ps to a tap's output, and
each stage below it costs 35 to 55 ps at SS.

* t14 asks for strong leaves: ``-sink_clustering_buffer BUFx12f_ASAP7_75t_R
  -sink_clustering_size 32``. The leaves fell from 2,213 to 1,574 and the tree's buffers from
  2,975 to 2,209, but the tree came out later and its power higher, because a BUFx12f leaf
  switches more internal power than the two or three small leaves it replaces. Its power
  recovery kept no swap (every round was taken back for three ends with no swapped cell on their
  paths, the first a scan input whose hold at SS fell 0.17 ps below its floor of 23.35 ps), so
  only its tree power compares with the base.
* t15 lets tree cells stand 80 um apart (``-distance_between_buffers 80``). At the tree step its
  latency read 515.1 to 535.9 ps, against 504.7 to 525.1 ps on the base, so it was not routed.
* t16 builds the trunk, root, repeaters and first level of the spine from CKINVDCx20 in place of
  BUFx16f (``CLOCK_TRUNK_CELL``, ``CLOCK_SPINE_CELL`` and ``CLOCK_SPINE_REPEATER_CELL``), four
  inverting stages on every path. An inverter has no inner stage, so a spine stage costs about 36
  ps in place of 50, and the taps' inputs came 25 to 35 ps earlier. But each inverter's input is
  11.1 fF against 2.2 fF, and the root's two branches reach the repeaters at 83.4 and 85.7 ps at
  SS.
* t17 is t16 with a spine reach of 130 um (``CLOCK_SPINE_REACH``), which gives the trunk one
  repeater and each root branch two, six inverting stages in all. The root's repeaters still read
  61.2 and 60.4 ps at SS, and nine pins of one slot's transpose leaf read up to 62.7 ps.
* t18 keeps BUFx16f repeaters (2.2 fF inputs) and makes the taps inverters, so the trunk, root,
  first level and taps invert (``CLOCK_TRUNK_CELL``, ``CLOCK_SPINE_CELL`` and ``CLOCK_TAP_CELL``
  set to CKINVDCx20). It read 451.4 ps, 2,744 tree cells and 18.57 mW, the lowest tree
  power of all trials, with four spine pins over 60 ps at SS: the root's input at 63.5 ps (the
  trunk's 157 um wire and an 11.1 fF input), both root repeaters' inputs at 61.8 and 61.6 ps, and
  one tap's input at 60.1 ps. TT and FF held 60 ps.
* t20 makes the trunk a BUFx16f again, with inverters at the root and first level only
  (``CLOCK_SPINE_CELL`` set to CKINVDCx20). The root's
  input then read 68.7 ps and the mean 479.9 ps.

======================  =======  =======  =======  =======  =======  =======  =======
figure                  base     t14      t15      t16      t17      t18      t20
======================  =======  =======  =======  =======  =======  =======  =======
tree step latency, ps   504.7    517.5    515.1    499.8    510.8    500.8    512.1
tree buffers (step)     2,982    2,196    2,801    2,956    2,922    2,731    2,985
routed mean, SS ps      495.8    518.4    not run  451.0    466.3    451.4    479.9
routed mean, FF ps      267.8    282.4    not run  255.8    266.6    256.7    267.8
tree cells (routed)     2,995    2,209    not run  2,969    2,938    2,744    2,998
tree power, mW          19.03    22.13    not run  19.10    not run  18.57    not run
standard cells, mW      79.96    84.82    not run  80.39    not run  79.73    not run
flow setup slack, ps    +8.1     +6.5     not run  +5.5     +6.7     +5.3     +11.0
clock pins over 60 ps   0        not run  not run  4 (SS)   11 (SS)  4 (SS)   3 (SS)
======================  =======  =======  =======  =======  =======  =======  =======

Tree step latency is the lower end of the builder's own range at placement, and the routed means
are ``make tree-count``. Power is the sign-off's power check (``signoff run --only power -D
variant=...``) split by ``make power-split``; the base's figures are those of the release's whole
sign-off. Slew is ``make clock-slew`` at every clock pin in both modes; the overs are at SS.

Only the spine of inverters moved the arrival by more than the builder's own spread between like
settings (about 30 ps), and none of its forms held the clock slew limit at SS. The stages that
miss it are the trunk's long wire into the root and the root's two branches, which on the base
already read 48.2 ps at the root's input and 58.7 ps at a repeater's. Shortening them adds a
stage, which costs about as much as the inverters save, so the flow keeps the release's cells.
t18 is the nearest to both targets and misses the slew limit by 3.5 ps, and the next attempt at
the arrival starts from it. The sign-off's slack and electrical checks ran on t18 alone
(``signoff run --only slack,electrical -D variant=t18``): electrical passed 13 of 13 items, and
slack failed setup at SS in the functional mode by 6.6 ps, at 12 of 57,853 endpoints (28.3 ps in
all), the worst from ``src_data[80]`` into the input stage, where the flow's own setup read +5.3
ps. Its hold read +9.7 ps. So t18 would also need its input paths mended.
