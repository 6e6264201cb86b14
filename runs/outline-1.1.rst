Outline of release 1.1
======================

Release 1.1 infers clock gates in synthesis, so the netlist is smaller: 84,500 cells against
92,087 (commit 166f6e0). On the netlist of ``make synth`` at commit cbee84a the floorplan counts
13,735.2 um2 of cells, 16,482.2 um2 expected at placement with ``PLACED_CELL_GROWTH`` 1.2, and
41,974.8 um2 of macros. At that size the macro rows, not the area, set the outline, and the
starting utilization on the L falls under the specification's 62%. This note derives the rows'
needs, tries one arrangement that lets the area set the box, and compares both at placement.

Rows and area
-------------

The LEF gives the line macro (``fakeram7_256x256``) as 33.25 x 84 um and the tile macro
(``fakeram_256x128``) as 16.72 x 84 um. A facing line pair with its 24 um channel is
2 x 33.25 + 24 = 90.5 um wide, and a tile pair with its 15 um channel 2 x 16.72 + 15 = 48.44 um.

From the area alone, the L at 62% is (1.2 x 13,735.2 + 41,974.8) / 0.62 = 94,286 um2. That is
0.82 of the box, so the box is 114,982 um2, or 479.55 x 239.77 um. The west arm is 0.6 of the
width (287.7 um) and the lower arm 0.55 of the height (131.9 um).

Each row needs a box at least as wide as in the table (the width that the need alone sets).

==========================  =====================================  ========  ========  ================
need                        derivation                             um        box um    sets the box
==========================  =====================================  ========  ========  ================
row A, gap (default)        3 x 90.5 + 18 north pin gap            289.5     482.5     yes
row A, step (tried here)    3 x 90.5 + 2 halo before the notch     273.5     455.8     no
south edge                  5 x 48.44 + 20 + 2 x 90.5 + 20         463.2     463.2     no
west arm height, gap        2 x 84 + 20                            188.0     376.0     no
west arm height, step       2 x 84 + 20 + 12 pin strip             200.0     400.0     no
lower arm height            84 + 20, over 0.55 of the height       104.0     378.2     no
area at 62% on the L        see above                              n/a       479.55    step only
==========================  =====================================  ========  ========  ================

Row A's need is 289.5 / 0.6 = 482.5 um of box, 2.95 um more than the area gives, so the default
floorplan scales the box by 1.006. The cells at placement grow more than the floorplan assumes
(16,929.0 um2 of cells and 230.2 um2 of taps, 1.249 times the synthesized area), but even at
that growth the area would give 482.3 um, still under row A's need.

Moving whole pairs between the rows cannot close the gap. At the area's width, row A holds
0.6 x 479.55 - 18 = 269.7 um of pairs and the south edge 479.55 - 40 = 439.6 um. The ten pairs
take 694.7 um, so row A must take between 255.1 and 269.7 um of them. No sum of 90.5 and
48.44 um pairs falls in that window (three line pairs are 271.5 um, two line pairs and a tile
pair 229.4 um). Two line pairs in row A and three in the lower arm, for example, leave row A
199 um but need 242.2 + 20 + 3 x 90.5 + 20 = 553.7 um of south edge, a box 15% wider than the
default's. A gap or a channel has to give way instead, and the west arm's height has 52 um to
spare.

The stepped row A
-----------------

With ``LAYOUT_ARRANGEMENT=step`` the pair next to the notch (line macros 4 and 5) stands
``NORTH_PIN_STRIP`` = 12 um below the north edge, and the north pins lie on the top edge above
it and the column before the notch. Row A then needs its three pairs and the 2 um halo before
the notch, and the 12 um strip is paid from the spare height. Everything else follows the plan:
read pairs face each other across 24 um, row B and the lower pairs keep their places, macros are
N or mirrored (FN) only and each pin group keeps its side. The option is off by default
(``gap``), and the floorplan check reads it to find the rows' width and to hold row A's macros to
it (new item "row A"). That item failed, as it must, on the gated layout checked as step and on
the step layout checked as gap (``make layout-check-fault`` on each variant).

The pair's channel now opens into the strip as well as into the band. The band under the pair
narrows from 72 to 60 um, still wider than the 48 um cut of logic at the inner corner below the
notch.

Figures at placement
--------------------

Both runs place the same gated netlist with four threads. The default is variant gated
(``make place LAYOUT_VARIANT=gated``, the scripts of commit cbee84a), the step arrangement
variant arrangement (``make place LAYOUT_VARIANT=arrangement LAYOUT_ARRANGEMENT=step``, commit
628181a). Port slacks and pin reach come from ``make layout-ports``, and the I/O wire from the
pin placer's log (``3_2_place_iop.log``). Timing is the flow's estimate at SS after the
placement repair.

================================================  =======================  =======================
figure                                            gap (default)            step
================================================  =======================  =======================
box, um                                           482.544 x 241.380        479.574 x 240.030
box area, um2                                     116,477                  115,112
notch from, um                                    x 289.548, y 132.840     x 287.766, y 132.030
L area, um2                                       95,528.7                 94,396.9
set by, floorplan's scale                         row A, 1.006             area, 1.000
starting utilization on the L at placement        0.619                    0.626
cells, cell area at placement (um2)               97,721, 16,929.0         96,867, 16,914.3
setup WNS, ps (core_clk, fab_clk)                 +17.3 (+17.3, +416.3)    +25.4 (+25.4, +383.5)
setup TNS                                         0                        0
filter stages 1 to 4, worst ps                    102.7, 17.3, 20.6, 59.7  104.4, 25.4, 26.4, 89.2
sum stages 1 to 4, worst ps                       17.5, 19.8, 18.7, 37.5   35.2, 34.7, 27.6, 42.7
global route overflow, tracks (M2, M4, M6)        22 (1, 1, 20)            27 (7, 4, 16)
global route wire, um                             1,811,232                1,826,148
floorplan check (``make layout-check``)           0 misses                 0 misses
port slack, west inputs / ready outputs, ps       +106.5 / +165.0          +114.2 / +117.3
port slack, ``dbk_`` / ``sse_`` outputs, ps       +79.5 / +59.1            +117.7 / +69.4
port slack, ``ahb_`` in / out, ps                 +725.5 / +585.2          +663.3 / +603.1
west pins to farthest cell, median / max, um      1.6 / 30.0               1.5 / 37.9
north pins to farthest cell, median / max, um     2.1 / 113.0              2.2 / 131.3
broadcast register to farthest leaf, median/max   94.9 / 279.9 um          131.1 / 280.4 um
driving flop to farthest leaf, median / max       48.2 / 144.3 um          67.7 / 164.6 um
I/O nets HPWL at pin placement, um                20,331.8                 17,424.8
================================================  =======================  =======================

The placement picture (``placement_units.png`` under each variant's reports) shows the same flow
along the band in both: input stage at the west pins, window towards the inner corner, copies
along the band and into the lower arm, sums at the east end. In the step run the copies moved
(copy 1 from x 282 to 378 um by centroid, copy 0 from 362 to 314 um) and the register file
followed the wider north pin region west (centroid x 255 to 152 um). That lengthened the
broadcast wires from the window to the copies, while every pipeline stage gained slack.

The overflow of the step run lies in three places: 11 gcells at x 180 to 200 um and y 100 to
140 um, under the west end of the lowered pair, where the default has none, 8 at the ``dbk_``
pin gap and 8 in the lower arm above the lower pairs. In the default run, 5 of the 22 lie at the
``dbk_`` gap, 9 in the lower arm, 5 over row A's middle macros at y 220 um and 3 in the band.

The default flow is unchanged by the option. ``make place LAYOUT_VARIANT=default`` with the
option's scripts gave the same ``2_1_floorplan.odb``, ``3_place.odb`` and ``3_place.def``
(sha256 7d402927...) byte for byte as the gated run, which was made before the option existed.
That also shows the placement repeats exactly, so the figures are single runs. ``OR_SEED``
reaches only detailed routing in this flow, so no second placement seed was drawn.

Verdict
-------

The stepped row A lets the area set the box (115,112 um2, 1.2% smaller), raises the starting
utilization on the L to 62.6% and gains 8 ps of setup at placement, with every stage better and
four of six port groups (the ready outputs and the ``ahb_`` inputs lost slack but keep 117 and
663 ps). It does not beat the default, because the global-route estimate is worse (27 tracks
against 22, 11 of them new under the lowered pair), its wire is 0.8% longer and the broadcast
reach from the window to the copies grows by 38% at the median. The default (``gap``) stays, and the option remains
for a later netlist.

Not done here: neither arrangement was taken through the clock tree or routing, so the
overflow after the tree, the routed slack and the IR drop of the step layout are unknown. Only
one strip height (12 um) was tried.
