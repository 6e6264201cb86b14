Closure at the smaller outline
==============================

The first routed layout of the frozen RTL had a 502.5 x 251.4 um box (126,319 um2) and 57.6%
utilization on the L at placement, because the lower arm's two line-macro pairs started at the
notch and needed 201 um of its 193 um. The specification's goal for the die is at most
117,000 um2 and its starting utilization 62%.

Outline. The lower pairs now follow row B along the south edge after a 20 um gap for the
``dbk_`` pins, so the first pair starts 28 um under the west arm and the 40 um left at the east
end takes the ``sse_`` stage. Row A keeps 18 um before the notch for the north pins. The area
then sets the box, and the floorplan counts the cells at placement (1.2 times the synthesized
area, plan, Floorplan). Variant fp1, placed with the earlier reserve of 25% on every layer:
483.1 x 241.7 um (116,737 um2), 62.7% on the L, WNS +19.4 ps, overflow 1,268 tracks.

Congestion. The report placed 1,030 of those tracks in the gcell columns from x 286.7 to
290.7 um, horizontal, with capacities of 1 to 6 tracks a gcell edge::

    ('Horizontal', 287.9) 282   ('Horizontal', 288.4) 230
    ('Horizontal', 289.6) 215   ('Horizontal', 290.1) 172

Two pairs of M5 straps stand there, the pitch's own pair at x 290.0 and the extra pair at
x 288.3 that serves the west arm's rails at the notch, and their stacks to every rail cut M2 and
M4. Variant fp2 laid the whole pitch from the extra pair instead, to remove the second pair. Its
overflow rose to 3,222 tracks, now in every strap column (x 168, 180, 204, 216, 276, 288, 300),
so that grid was not kept. What sets a strap column's horizontal capacity was not found.

Reserve. The remaining overflow stood almost all on M2, M4 and M6 against a 25% reserve. Variant
fp3 keeps fp1's grid and states the reserve per layer (``flow/fastroute.tcl``, plan, Floorplan):
25% on M2, M3, M5 and M7, 10% on M4 and M6, which carry no cell pin.

=========  ========  =========  ============  =====================  ===========
variant    WNS ps    TNS        utilization   overflow, placement    die um2
=========  ========  =========  ============  =====================  ===========
r9 (old)   +16.3     0          0.576         1,560                  126,319
fp1        +19.4     0          0.627         1,268                  116,737
fp2        +19.6     0          0.628         3,222                  116,737
fp3        +22.4     0          0.628         209                    116,737
fp4        +21.8     0          0.628         130                    116,737
=========  ========  =========  ============  =====================  ===========

Placement WNS is the flow's estimate at SS after the placement repair. fp3 routed: the flow's
final report gives WNS +5.4 ps and TNS 0 at SS after the routed ECO (+44.4 ps setup and -57.0 ps
hold before it), the router 0 violations, and global routing after the clock tree 440 tracks
over the stated reserves on 419 gcell edges, every edge with free tracks (listed in
signoff/pending). The same flow is commit 573c2e6, which CI builds.

Grid stacks. The M5-to-M8 stacks now keep to six rows of cuts. Their M6 and M7 pads measure
0.454 um in y on the floorplan database (0.934 um before), under the 640 nm limit of M6.W.2. No
DRC run has judged this layout yet, so the item stays listed.

Sign-off's slack and electrical checks on fp3 (``signoff run --only slack,electrical``) pass
all 36 and 13 items::

    setup/func/SS  0.019204 ns, u_window.broadcast_source_data[30]$_DFF_P__clone1_0/QN to g_slot[1].u_sse...
    hold/func/FF   0.00448 ns, u_window.rec_write_data[75]$_DFF_P_/QN to g_tile[3].u_ram.u_macro/wd_in[75]
    setup/shift/SS 0.4373 ns

against +23.5 ps setup and +8.6 ps hold on the previous layout. Not run on this layout: the whole
sign-off, IR drop, LVS, the own routed reports and the netlist checks.

Sign-off's DRC on fp3 (``signoff run --only drc``, default window draw, 41 minutes) passes every
judged rule; its only failing item was the pending row itself::

    FAIL  drc  3 of 4 items passed, 2447 s
        fail pending/rule/M6.W.2: nothing fails under the pending row lanai_dbf:drc:rule/M6.W.2: remove the row
        note: the deck ran on 245 of the die's 1225 windows; --seed draws others
        note: 106245 markers lie in 13 rules that stock blocks break too, and are not judged

The row was removed. M6.W.2 went from 418 markers to none. A second window draw (--seed) was not
run.

The extra strap pair below the notch (variant fp4). With the grid of fp3, the first global route
after the clock tree left 328 tracks over the reserves, 309 of them in the gcell columns from
x 287 to 291 um below the notch, 273 of those horizontal. There both
strap pairs stand within 2 um, the extra one serving nothing that the pitch's own pair does
not. An experiment on fp3's tree database (not kept) ran global routing alone twice, at three
threads: as it stood, 278 tracks; with the extra pair and its stacks removed below the notch,
190 (the capacity of the column's gcell edges rose by about one track; the rest stayed at the
corner). ``flow/pdn_straps.tcl`` now runs the pair from the notch's edge up only, and the whole
flow was run again as fp4:

======================================  ==========  ==========
figure                                  fp3         fp4
======================================  ==========  ==========
overflow at placement, tracks           209         130
first global route after the tree       328         205
after the global-route repairs          440         374
flow's final WNS at SS, ps              +5.4        +16.3
router violations                       0           0
sign-off setup, func SS, ps             +19.2       +25.5
sign-off hold, FF, ps                   +4.5        +9.6
sign-off setup, shift SS, ps            +437        +511
stage spread, routed (own report), ps   74.2        56.6
floorplan check on the routed DEF       0 misses    0 misses
======================================  ==========  ==========

Sign-off's slack and electrical checks on fp4 (``signoff run --only slack,electrical``) pass all
36 and 13 items::

    setup/func/SS  0.025505 ns, g_slot[0].u_copy.u_luma.stage1_sample[0][1][1]$_DFF_P_/QN to g_slot[0].u_copy.u_luma.stage2_strong_sum[0][0][7]$_DFF_P_/D
    hold/func/FF   0.009631 ns, u_window.rec_write_data[36]$_DFF_P_/QN to g_tile[1].u_ram.u_macro/wd_in[36]
    setup/shift/SS 0.51101 ns

The remaining overflow still lies at the inner corner (205 tracks at the first route: 81 on M2,
57 on M4, 43 on M6), every edge with free tracks. Horizontal wires between the west arm and the
south arm's east part turn there, over a cut of 46 um of logic between the macros and the
notch, with only M6 running east to west over the macros below it. Three attempts that differ
in kind stand: per-layer reserves (fp3), the pitch laid from the extra pair (fp2, worse) and
the extra pair cut below the notch (fp4). The item stays in signoff/pending with fp4's figure.

Static IR drop and the channel pairs
------------------------------------

The whole sign-off of commit ffd1492 (``make signoff --record`` from a clean checkout, whose
layout is fp4 byte for byte) passed 27 checks and failed one:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 2267 s
           fail drop/VDD: 3.099 % (at most 3), 21.7 mV at clkbuf_3_2_0_core_clk (388.908, 63.99)
   (drop/VSS: 2.9423 %, 20.6 mV at the same buffer)
   SIGNOFF FAIL lanai_dbf (not signed off): 27 passed; failed: ir

The buffer stands 3 um east of the line macro that ends at x 385.95, in the 24 um channel before
the last one. The core grid's pairs stop at each macro's halo, so the nearest pair stood at
x 397.9: the rails there were fed from one side over 11.4 um, where over open logic no rail
point lies more than 6 um from a pair. Of the drop map's 20 um squares, that one read 21.7 mV
and the next worst 17.8 mV (in the west arm), and the channels' other edges 13 to 15 mV.

``flow/channel_straps.tcl`` adds a pair 1 um inside each channel edge whose first pair lies
more than 6 um away, cut to the channel's height, and none within 1 um of a signal pin on M5:
13 pairs, the east edge of the ``dbk_`` pin gap left out.

* fp5 laid them (14, before the pin rule) with the floorplan's grid. Sign-off's IR check passed (2.33% on ``VDD``,
  2.23% on ``VSS``), but the placement moved with the stacks in the placer's routability
  estimate, and with it the tree: setup -6.2 ps at SS (115 endpoints), the slew limit missed at
  two reset bypasses (331 ps against 320), and four ``sse_`` output registers up to 32.0 ps
  from the mean arrival against our own 30 ps. Not kept.
* fp6 builds the grid again with them after placement (``flow/channel_pairs.tcl``, at the
  start of the clock tree step). Its placed database is fp4's byte for byte.

  fp6 figures: the flow's final WNS +17.5 ps at SS, router 0 violations, global routing after
  the tree 212 tracks over the reserves at the first route and 332 after the repairs (fp4: 205
  and 374). Sign-off's slack and electrical checks pass (setup +23.6 ps at SS, hold +4.1 ps at
  FF, shift setup +495.6 ps), our routed reports pass (stage spread 64.6 ps, port registers at
  most 20.7 ps from the mean), the floorplan check on the routed DEF has 0 misses. Sign-off's IR
  check (``signoff run --only ir,slack,electrical``)::

      drop/VDD 2.4693 % (at most 3), 17.3 mV at clkbuf_4_10__f_core_clk (145.206, 197.37)
      fail drop/VSS: 3.0157 % (at most 3), 21.1 mV at clkbuf_4_10__f_core_clk (145.206, 197.64)

  That buffer, of the tree's fourth level, stands in the upper channel between the third and
  fourth line macros, 0.7 um from a pair of the grid's own pitch. The record of this run first
  read that as a drop other than a one-sided rail's; the next section shows that the pair
  reached no rail. fp6 was not kept.

The channels' rows and the pairs that reach no rail (variant fp7)
-----------------------------------------------------------------

Read in sign-off's own IR output of fp4 and fp6 (the solver's per-resistor current listing of
each net) and in fp4's databases: in each channel between macros the rows, and so the M1 and
M2 rails, stop 2 um short of each macro (rows from x 125.766 to 145.746 um in the upper channel
between x 123.75 and 147.75, from 387.99 to 407.916 um in the lower one between 385.95 and
409.95). A pair of the pitch that stands between a rail's end and the macro's halo crosses no
rail, so pdngen puts no rail stack under it. In fp4 the pair at x 146 in the upper channel
carried current only down from M8 and had no stack to any rail of the channel; the channel's
rails were fed from x 134.4 alone, 11.3 um from their east end, where fp6's worst buffer stood
(x 145.2). Channel pairs placed from the channel's edge (fp5, fp6) could stand beyond the rails
as well: fp6's ``VSS`` straps at x 125.36 and 387.45 um had no rail stack either. Per-rail
arithmetic agrees with the map: an M1 and M2 rail 18 nm wide is about 28 ohm per um, so a tree
buffer of 43 uW (61 uA at 0.7 V) 9.5 um along a one-sided rail drops about 16 mV on the rail
alone.

``flow/channel_straps.tcl`` now measures each channel from its rows: a pitch pair counts only
where it stands whole over the rails, and a pair is added 1 um inside each rail end whose first
such pair is more than 6 um away, over the channel rows' height. That gives 5 pairs: both ends
of the upper channel at x 126.8 and 144.1 um, both ends of the lower channel at 389.0 and
406.3 um, and the west end of the ``dbk_`` pin gap at 245.2 um; no pin lies within 1 um of one.
The channel pairs are built after placement as in fp6, and are now on by default. Run as fp7
from fp4's placement (placed DEF byte for byte fp4's):

======================================  ==========  ==========
figure                                  fp4         fp7
======================================  ==========  ==========
first global route after the tree       205         217
after the global-route repairs          374         366
flow's final WNS at SS, ps              +16.3       +13.8
router violations                       0           0
sign-off setup, func SS, ps             +25.5       +18.6
sign-off hold, FF, ps                   +9.6        +2.0
sign-off setup, shift SS, ps            +511        +499
stage spread, routed (own report), ps   56.6        68.6
port registers, own report, ps          23.8        23.3
floorplan check on the routed DEF       0 misses    0 misses
static drop ``VDD``                     3.099%      2.140%
static drop ``VSS``                     2.942%      1.730%
======================================  ==========  ==========

Sign-off's ``signoff run --only ir,slack,electrical -D variant=fp7`` passed slack (36 of 36) and
electrical (13 of 13); IR passed both nets and failed only on the pending row, which it asked to
remove::

    drop/VDD 2.1401 % (at most 3), 15 mV at clkbuf_leaf_23_core_clk (57.726, 89.37)
    drop/VSS 1.7304 % (at most 3), 12.1 mV at clkbuf_4_7__f_core_clk (137.538, 88.02)
    fail pending/drop/VDD: nothing fails under the pending row lanai_dbf:ir:drop/VDD: remove the row

Each of the five pairs now has a stack to every rail it crosses (159 each in the solver's
listing). The worst points are now on the band's lowest rows over the south arm's macros in the
west, 14 to 15 mV. The hold margin at FF fell from +9.6 to +2.0 ps, on a path from a window
register to a line macro's write data (the macro's hold is the estimate that its timing view
gives); it is met and was not worked on further. The row left signoff/pending, and fp7's
flow is the default flow's: the whole sign-off of commit 162b005 built the same layout byte for
byte from a clean checkout and ended SIGNOFF PASS (runs, Sign-off of the final layout).
