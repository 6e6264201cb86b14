Sign-off
========

Sign-off of release 1.3
-----------------------

From a clean clone of commit 65545f7 with an empty HOME, ``make signoff SIGNOFF_ARGS=--record``
ran in 12,635 s (3 h 31 min): first release 1.2 as above, then the release 1.3 ECO on that
layout. The release 1.2 half gave the same final DEF (SHA-1
82ab5873e7e81a9e9fdf121f7f5dd819724fcd6b) and rewrote the lanai_dbf rows of runs/signoff.csv with
the same figures; its sign-off took 3,619 s and ended as before:

.. code-block:: text

   SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO then synthesized the patched RTL (81,677 cells) and proved it (EQUIVALENT), ran the
patched bench (12 of 12), mapped the change onto eight spares (hold at FF before routing +21.3 ps
on the base, +15.7 ps after the mapping), routed its 19 nets with every other net held, and ran
the route faults (all caught). Its own configuration, signoff/lanai_dbf_eco.toml, passed in
3,836 s and wrote the lanai_dbf_eco rows of runs/signoff.csv:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  placement    4 of 4 items passed, 60 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  design       14 of 14 items passed, 163 s
   PASS  frozen       25 of 25 items passed, 211 s
   PASS  crossings    7 of 7 items passed, 451 s
   PASS  lvs          7 of 7 items passed, 499 s
   PASS  parasitics   3 of 3 items passed, 1024 s
   PASS  electrical   13 of 13 items passed, 1025 s
   PASS  slack        36 of 36 items passed, 1031 s
   PASS  corners      11 of 11 items passed, 1031 s
   PASS  coverage     3 of 3 items passed, 1083 s
   PASS  macros       11 of 11 items passed, 1350 s
   PASS  bench        16 of 16 items passed, 1395 s
   PASS  power        4 of 4 items passed, 1558 s
   PASS  equiv        6 of 6 items passed, 1573 s
   PASS  constrained  19 of 19 items passed, 1815 s
   PASS  exceptions   3 of 3 items passed, 1815 s
   PASS  clocks       16 of 16 items passed, 1815 s
   PASS  sdc          21 of 21 items passed, 1816 s
   PASS  ir           2 of 2 items passed, 1934 s
   PASS  routing      6 of 6 items passed, 2040 s
   PASS  gatesim      24 of 24 items passed, 2460 s
   PASS  rtl          7 of 7 items passed, 2737 s
   PASS  mutants      2 of 2 items passed, 3428 s
   PASS  drc          3 of 3 items passed, 3815 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS lanai_dbf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the ECO's final DEF with release 1.2's: 0 cells added, removed,
resized or moved, 19 nets rerouted, and no change in ports, pins, pin order, outline,
placement, base layers, clock tree or any wire or via outside the 19 nets. The changes it allowed
under the exceptions were, by layer: M1 18, V1 18, M2 19, V2 19, M3 19, V3 17, M4 17, V4 12, M5
12, V5 4, M6 4, V6 3, M7 3, and none on V7, M8, V8 or M9.

=====================================  ==============================  ===================
figure                                 release 1.3                     release 1.2
=====================================  ==============================  ===================
setup, func SS / TT / FF               +11.4 / +134.5 / +179.4 ps      the same
hold, func FF / SS / TT                +4.5 / +15.0 / +11.2 ps         +4.4 / +15.0 / +11.0
setup, shift SS                        +532.0 ps                       +532.1 ps
port registers from the mean (SS)      23.8 ps of 35.45 ps             the same
clock slew at the registers (TT)       37.2 ps                         the same
power / standard cells / clock tree    255.7 / 86.6 / 22.1 mW          the same
static IR drop VDD                     2.236%                          the same
wire length / vias                     1,654,626 um / 1,328,385        1,654,571 / 1,328,277
synthesized cells (reference)          81,657                          81,329
mutants, coverage                      29 of 30, 19 of 20; 100% /      the same
                                       99.37%
=====================================  ==============================  ===================

The project's checks on the ECO's netlist and views followed: four-state 6 of 6, scan shift,
capture and window latency 5 of 5 (29 cycles over three runs), our own two-step equivalence
EQUIVALENT, and the locked testbench on the ECO's netlist (3,532 s, four runs at a time) failed
``+test=ahb`` alone, with the 11 errors it gives on the patched RTL, every other run passing. The
hand-off views of release 1.3 were built and read back with no miss; their own timing met every
group (worst hold at FF +1.1 ps on the input ports, worst setup at SS +3.3 ps on the output
ports). The reset proof and the fetch tag check passed. The run's last line:

.. code-block:: text

   34 passed, 0 failed

Sign-off of release 1.2
-----------------------

From a clean clone of commit f843f11 with an empty HOME, ``make signoff SIGNOFF_ARGS=--record``
synthesized the frozen RTL (release 1.1's netlist byte for byte), built the layout with the spare
cells and the slew-limited tree in the base variant (6_final.def byte for byte that of variant
r19 of runs, Release 1.2, SHA-1 82ab5873e7e81a9e9fdf121f7f5dd819724fcd6b) and judged it in full,
in both modes at SS, TT and FF. The project's own checks, the equivalence faults, the hand-off
views and the two RTL checks followed on the same build. Synthesis took 25 s, the layout 277 s
and the sign-off 4,150 s, 89 minutes in all. A check of the ECO's frozen table and a bench build
shared the machine in the sign-off's first half hour; the bench build was stopped before the
sign-off's timing runs. Its figures are in runs/signoff.csv, and runs/layout.png is its routed
picture.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 32 s
   PASS  placement    4 of 4 items passed, 43 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  design       14 of 14 items passed, 59 s
   PASS  lvs          7 of 7 items passed, 286 s
   PASS  crossings    7 of 7 items passed, 403 s
   PASS  grid         7 of 7 items passed, 454 s
   PASS  equiv        6 of 6 items passed, 1127 s
   PASS  macros       11 of 11 items passed, 1127 s
   PASS  coverage     3 of 3 items passed, 1129 s
   PASS  bench        16 of 16 items passed, 1167 s
   PASS  electrical   13 of 13 items passed, 1235 s
   PASS  parasitics   3 of 3 items passed, 1237 s
   PASS  slack        36 of 36 items passed, 1241 s
   PASS  corners      11 of 11 items passed, 1241 s
   PASS  routing      6 of 6 items passed, 1611 s
   PASS  power        4 of 4 items passed, 1684 s
   PASS  ir           2 of 2 items passed, 2146 s
   PASS  exceptions   3 of 3 items passed, 2484 s
   PASS  constrained  19 of 19 items passed, 2484 s
   PASS  clocks       16 of 16 items passed, 2485 s
   PASS  sdc          21 of 21 items passed, 2487 s
   PASS  gatesim      24 of 24 items passed, 2503 s
   PASS  rtl          7 of 7 items passed, 2900 s
   PASS  mutants      2 of 2 items passed, 3868 s
   PASS  drc          3 of 3 items passed, 4130 s
   SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ==============================  ===================
figure                                 release 1.2                     release 1.1
=====================================  ==============================  ===================
setup, func SS / TT / FF               +11.4 / +134.5 / +179.4 ps      +9.8 / +160.5 /
                                                                       +195.5 ps
hold, func FF / SS / TT                +4.4 / +15.0 / +11.0 ps         +5.6 ps at FF
setup, shift SS                        +532.1 ps                       +496.3 ps
port registers from the mean (SS)      23.8 ps of 35.45 ps             20.2 ps
clock slew at the registers (TT)       37.2 ps                         43.8 ps
mean clock arrival, core_clk SS        501.4 ps                        410.8 ps (own)
static IR drop VDD / VSS               2.236% / 2.032%                 2.069% / 1.872%
power / macros / standard cells        255.7 / 169.1 / 86.6 mW         252.0 / 169.1 / 82.9
clock tree / flops / logic             22.1 / 40.5 / 23.9 mW           18.6 / 40.7 / 23.6
cell area                              18,560.4 um2                    18,203.5 um2
placed cells / synthesized cells       114,679 / 81,329                112,039 / 81,329
mutants, all / control                 29 of 30 / 19 of 20             the same
coverage, lines / branches             100% / 99.37%                   the same
=====================================  ==============================  ===================

The IR drop's worst points are a tree leaf buffer (``clkbuf_leaf_327_core_clk`` at (163.0,
87.2) um) on both rails. The pending list at that commit held the global router's overflow, the
starting utilization and the standard-cell power; none names a check of the command.

The steps that followed ran on the same build in 19 minutes: 21 passed and one failed. Four-state
and its fault, the clock gate check, scan shift and capture (23,229 of 25,689 flops predicted,
19,700 behind gates), window latency (29 cycles over three runs) and their 12 faults, the routed
reports and their faults (stage spread 53.1 ps from +6.0 to +59.1 ps, port registers 22.5 ps
from the mean at SS and 18.4 ps at FF, SLVT 9.1%, 1,104 clones of at most 17 loads), the clock
slew at every pin (33,191 pins, worst 55.0 ps at SS, 47.1 ps at TT and 43.9 ps at FF, in both
modes) and its faults, the floorplan check on the routed DEF with its spare items and its fault,
equivalence of the final netlist (99 spare flops left unpaired) and its two faults, the hand-off
views, their checks and faults, the picture, the reset proof and the fetch tag check passed.
``make layout-check-fault`` failed for want of the placed DEF, which ``make place`` writes and
``make signoff`` does not run. ``make signoff`` now runs the spare faults on the final DEF instead
(commit bdd3697); run so in the same clean clone on the same build, all three spare faults were
caught (a group removed, a spare cell off its site grid, a group beyond the grid west of the
inner corner). The macro rotation and row A faults run in CI on the placed DEF.

A second window draw, ``signoff run --only drc --seed 2`` in the same clean clone on the same
build, passed as well (2,036 s, beside CI and other runs):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2036 s
           note: the deck ran on 245 of the die's 1225 windows; --seed draws others
           note: 113098 markers lie in 14 rules that stock blocks break too, and are not judged

CI from a clean clone of commit bdd3697 with an empty HOME passed (15 passed, 0 failed in 33
minutes), and its final DEF had the release's SHA-1.

Sign-off of release 1.1
-----------------------

From a clean clone of commit 75c0136, ``make signoff SIGNOFF_ARGS=--record`` synthesized the
frozen RTL with the clock gates of release 1.1, built the layout in the base variant (6_final.def
byte for byte that of variant g9, runs, Clock gates of release 1.1, SHA-1
76e8bec62d323451b0485d83f91826e0d5f5b3f2) and judged it in full, in both modes at SS, TT and
FF; the project's own checks, the equivalence faults, the hand-off views and the two RTL checks
followed on the same build. Synthesis took 21 s, the layout 259 s and the sign-off 4,003 s.
Other jobs shared the machine during the sign-off: a run of slack, electrical, power and IR on
the same DEF (variant g9) in its first minutes, one trial layout (g10) and report scripts. Its
figures are in runs/signoff.csv, and runs/layout.png is its routed picture.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 31 s
   PASS  placement    4 of 4 items passed, 42 s
   PASS  structure    7 of 7 items passed, 58 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  grid         7 of 7 items passed, 126 s
   PASS  crossings    7 of 7 items passed, 157 s
   PASS  lvs          7 of 7 items passed, 354 s
   PASS  macros       11 of 11 items passed, 1043 s
   PASS  coverage     3 of 3 items passed, 1097 s
   PASS  electrical   13 of 13 items passed, 1230 s
   PASS  parasitics   3 of 3 items passed, 1234 s
   PASS  slack        36 of 36 items passed, 1240 s
   PASS  corners      11 of 11 items passed, 1240 s
   PASS  power        4 of 4 items passed, 1348 s
   PASS  equiv        6 of 6 items passed, 1350 s
   PASS  ir           2 of 2 items passed, 1588 s
           note: static, with ideal supplies: VDD over its 40 pin shapes on M9; VSS over its 40 pin shapes on M9
   PASS  bench        16 of 16 items passed, 1624 s
   PASS  exceptions   3 of 3 items passed, 2097 s
   PASS  constrained  19 of 19 items passed, 2097 s
   PASS  clocks       16 of 16 items passed, 2097 s
   PASS  sdc          21 of 21 items passed, 2097 s
   PASS  routing      6 of 6 items passed, 2107 s
   PASS  gatesim      24 of 24 items passed, 2317 s
   PASS  rtl          7 of 7 items passed, 2975 s
   PASS  mutants      2 of 2 items passed, 3563 s
   PASS  drc          3 of 3 items passed, 3983 s
           note: the deck ran on 245 of the die's 1225 windows; --seed draws others
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list at that commit held the global router's overflow; it names no check of the
command, so nothing was judged under it. The steps that followed ran on the same build, in 16
minutes: 18 passed and one failed (``make signoff`` ended ``18 passed, 1 failed``, 83 minutes in
all). Four-state and its fault, the clock gate check, scan shift and capture (23,229 of 25,689
flops predicted, 19,700 behind gates) and window latency (29 cycles over three runs) on the final
netlist and their faults, the routed reports and their faults (stage spread 65.6 ps, port
registers 20.6 ps from the mean at SS and 17.7 ps at FF), the floorplan check on the routed DEF
and its fault, equivalence of the final netlist, the hand-off views, their checks and faults,
the picture, the reset proof and the fetch tag check passed. ``make equivalence-final-fault``
failed: its data fault moved the first clone's D to the next register's data, which on this
netlist was a sibling clone of the same source, whose data reached the first clone through a hold
buffer under another net's name. The damaged netlist stayed equal, the equivalence checker proved it so (exit 0),
and the fault judge rightly failed the run. The fault now takes the data of a register of another
source (commit 64c58d6); run again in the same clean clone on the same build with that script,
both faults were found (exit 2, the register map broken at the damaged register), in 313 s.

Sign-off of the final layout
----------------------------

From a clean clone of commit 162b005, ``make signoff SIGNOFF_ARGS=--record`` rebuilt the frozen
RTL (commit 2369f37) from synthesis to GDS in the base variant (6_final.def byte for byte that
of variant fp7, runs, Closure at the smaller outline, Static IR drop and the channel pairs), and
``signoff run signoff/lanai_dbf.toml --record`` judged it in full, in both modes at SS, TT and
FF; then the project's own checks ran on the same layout. Synthesis took 34 s, the layout
344 s, the sign-off 4,820 s, the whole target 91 minutes, with nothing else running on the
machine. Its figures are in runs/signoff.csv, and runs/layout.png is its routed picture.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  placement    4 of 4 items passed, 111 s
   PASS  grid         7 of 7 items passed, 155 s
   PASS  crossings    7 of 7 items passed, 310 s
   PASS  lvs          7 of 7 items passed, 400 s
   PASS  bench        16 of 16 items passed, 1088 s
   PASS  macros       11 of 11 items passed, 1326 s
   PASS  equiv        6 of 6 items passed, 1328 s
   PASS  electrical   13 of 13 items passed, 1395 s
   PASS  parasitics   3 of 3 items passed, 1398 s
   PASS  slack        36 of 36 items passed, 1404 s
   PASS  corners      11 of 11 items passed, 1404 s
   PASS  coverage     3 of 3 items passed, 1494 s
   PASS  power        4 of 4 items passed, 1842 s
   PASS  ir           2 of 2 items passed, 2040 s
           note: static, with ideal supplies: VDD over its 40 pin shapes on M9; VSS over its 41 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 2576 s
   PASS  constrained  19 of 19 items passed, 2576 s
   PASS  clocks       16 of 16 items passed, 2577 s
   PASS  sdc          21 of 21 items passed, 2577 s
   PASS  routing      6 of 6 items passed, 2752 s
   PASS  gatesim      24 of 24 items passed, 3031 s
   PASS  rtl          7 of 7 items passed, 3402 s
   PASS  mutants      2 of 2 items passed, 4315 s
   PASS  drc          3 of 3 items passed, 4798 s
           note: the deck ran on 245 of the die's 1225 windows; --seed draws others
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pending list held one row, the global router's overflow (below); it names no check of the
command, so nothing was judged under it. The own checks that followed all passed (the run's
summary: 13 passed, 0 failed): four-state and its fault, scan shift and window latency on the
final netlist and their faults, the routed reports and their faults, the floorplan check on the
routed DEF and its fault, equivalence of the final netlist, and the picture.

======================================  ============================  ==============================
figure                                  result                        limit
======================================  ============================  ==============================
setup slack, func SS / TT / FF          +18.6 / +156.2 / +197.5 ps    0
setup slack, shift SS                   +499.0 ps                     0
hold slack, worst (FF, both modes)      +2.0 ps                       0
clock slew at the clock pins            43.4 ps (TT)                  60 ps
port registers from the mean arrival    21.8 ps at most (FF)          5% of the period (35.45 ps)
static IR drop, VDD / VSS               2.140% / 1.730%               3%
power on the workload (TT)              264.0 mW (macros 169.1)       none
mutants                                 29 of 30, 19 of 20            85%, 70%
coverage, lines / branches              100% / 99.37%                 90%
DRC markers, judged rules               0 (245 of 1,225 windows)      0
LVS (traced, no device extraction)      0 shorts, 0 opens             0
die area                                116,737 um2                   117,000 um2
window latency (own, final netlist)     29 cycles                     32
stage spread (own)                      68.6 ps (+13.6 to +82.2)      100 ps
port registers (own, SS)                23.3 ps at most               30 ps
SLVT share (own)                        8.3%                          25%
clones (own)                            1,104, at most 15 loads       24 loads, one copy
======================================  ============================  ==============================

The worst hold path runs from a window register into a line macro's write data at FF; its
margin rests on the macro's typical-only timing view, as every path that touches a macro does.
Static drop: ``VDD`` 15.0 mV at ``clkbuf_leaf_23_core_clk`` (57.7, 89.4) um and ``VSS``
12.1 mV at ``clkbuf_4_7__f_core_clk`` (137.5, 88.0) um, both on the band's lowest rows in the
west arm.

A second window draw, ``signoff run --only drc --seed 2`` in the same clean clone on the same
GDS (1,020 s), passed as well::

    PASS  drc          3 of 3 items passed, 1020 s
            note: the deck ran on 245 of the die's 1225 windows; --seed draws others
            note: 111154 markers lie in 13 rules that stock blocks break too, and are not judged

Rebuild of release 1.1
----------------------

We built release 1.1 again from a clean clone of the repository at commit 75c0136, with an
empty build folder and an empty HOME, by the commands of Lanai-DBF, Building release 1.1:

.. code-block:: text

   git checkout 75c0136
   make synth
   make layout-final LAYOUT_THREADS=5 LAYOUT_CPUS=7-11

Synthesis and layout took 6 minutes 13 seconds together. The final DEF of the base variant has
the checksum of the signed-off layout, so five threads give the layout of six (the sign-off) and
eight (CI). The timing ECO ended at +5.4 ps setup and +6.7 ps hold on its own extracted wires, as
in g9. The sign-off command did not run on this build.

.. code-block:: text

   route_eco: after wns 5.354156494140625 hold 6.7138519287109375
   76e8bec62d323451b0485d83f91826e0d5f5b3f2  build/flow/results/asap7/lanai_dbf/base/6_final.def

Rebuild of release 1.0
----------------------

We built release 1.0 again from a clean clone of the repository at commit 162b005, with an
empty build folder, by the commands of Lanai-DBF, Building release 1.0. Synthesis sets its own
thread count, so it was pinned to four cores with ``taskset``:

.. code-block:: text

   git checkout 162b005
   taskset -c 11-14 make synth
   make layout-final LAYOUT_THREADS=4

Synthesis took 33 s and the layout 387 s, 7 minutes in all. The final DEF of the base variant
has the checksum of the signed-off layout, so the layout comes out the same with four threads as
with six in the sign-off and eight in CI. As in fp7, the global route left 366 tracks over the
adjusted capacity and the router no violation, and the timing ECO ended at +13.8 ps setup and
+5.1 ps hold on its own extracted wires. The sign-off command did not run on this build.

.. code-block:: text

   route_eco: after wns 13.768310546875 hold 5.066459655761719
   928ea0c3f0024032894620fb3f093a30df33eaa3  build/flow/results/asap7/lanai_dbf/base/6_final.def

Equivalence of the rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's rtl check on the final layout proved 25,701 of 27,001 registers' next states and
left the rest to simulation. Its report reads:

.. code-block:: text

   25701 of 27001 registers' next states proved equal to the RTL
   0 differences from the RTL in 64 random runs of 20000 cycles
   not a full proof: 1300 of 84860 compare points rest on 20000 random cycles
   (g_slot[0].u_copy.u_chroma.stage2_offset[0][10], g_slot[0].u_copy.u_chroma.stage2_offset[0][1],
   g_slot[0].u_copy.u_chroma.stage2_offset[0][2] and 1297 more)

The note names three points. The synthesized netlist holds 22 flops of slot 0's chroma stage-2
offsets (two lines of 11 bits), so most of the 1,300 points are registers that the note does
not name.

To see whether our own two-step proof covers these registers, we ran ``make equivalence`` and
``make equivalence-final`` in the same clone on the rebuild. Both ended equivalent:

==============================  ===================  ===========================================  ======
proof                           reference            compare points, all compared, no difference  wall
==============================  ===================  ===========================================  ======
equivalence                     RTL                  4,309: 231 outputs, 4,060 macro pins, 18      27 s
                                                     register inputs; registers free
equivalence-final, RTL step     RTL                  the same 4,309, registers free               26 s
equivalence-final, layout step  synthesized netlist  55,691; 26,801 flops paired, 1,104 clones    9 s
                                                     with their sources and the rest by name
==============================  ===================  ===========================================  ======

The RTL step leaves the registers unpaired and its report names none of the 18 register inputs that
it compares, so it does not show the offset registers among its proved points. The layout step pairs
each of them with the synthesized netlist's flop of the same name and proves every pair (Tools,
Equivalence of the release 1.0 rebuild), which ties the final netlist to the synthesized one but not
to the RTL. Neither report therefore shows these registers proved against the RTL.

Sign-off of the fp4 layout
--------------------------

From a clean clone of commit ffd1492 with an empty HOME, ``make signoff SIGNOFF_ARGS=--record``
rebuilt the frozen RTL (commit 2369f37) from synthesis to GDS in the base variant (6_final.def
byte for byte that of variant fp4, runs, Closure at the smaller outline), and ``signoff run
signoff/lanai_dbf.toml --record`` judged it in full, in both modes at SS, TT and FF, then the
project's own checks ran on the same layout. Synthesis took 40 s, the layout 391 s, the sign-off
5,018 s, with nothing else running on the machine during the sign-off step. Its figures were
in runs/signoff.csv until the final layout's sign-off (above) replaced them; the fp4 figures
stand here.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 46 s
   PASS  design       14 of 14 items passed, 75 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  placement    4 of 4 items passed, 121 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  lvs          7 of 7 items passed, 515 s
   PASS  crossings    7 of 7 items passed, 805 s
   PASS  coverage     3 of 3 items passed, 1361 s
   PASS  electrical   13 of 13 items passed, 1415 s
   PASS  parasitics   3 of 3 items passed, 1418 s
   PASS  slack        36 of 36 items passed, 1426 s
   PASS  corners      11 of 11 items passed, 1428 s
   PASS  macros       11 of 11 items passed, 1492 s
   PASS  bench        16 of 16 items passed, 1598 s
   PASS  power        4 of 4 items passed, 1849 s
   PASS  equiv        6 of 6 items passed, 1894 s
   FAIL  ir           1 of 2 items passed, 2267 s
           fail drop/VDD: 3.099 % (at most 3), 21.7 mV at clkbuf_3_2_0_core_clk (388.908, 63.99)
           note: static, with ideal supplies: VDD over its 40 pin shapes on M9; VSS over its 41 pin shapes on M9
   PASS  exceptions   3 of 3 items passed, 2822 s
   PASS  constrained  19 of 19 items passed, 2823 s
   PASS  clocks       16 of 16 items passed, 2824 s
   PASS  sdc          21 of 21 items passed, 2824 s
   PASS  routing      6 of 6 items passed, 3111 s
   PASS  rtl          7 of 7 items passed, 3139 s
   PASS  gatesim      24 of 24 items passed, 3306 s
   PASS  mutants      2 of 2 items passed, 4507 s
   PASS  drc          3 of 3 items passed, 4995 s
           note: the deck ran on 245 of the die's 1225 windows; --seed draws others
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lanai_dbf (not signed off): 27 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks that followed all passed: four-state and its fault, scan shift and window latency
on the final netlist and their faults, the routed reports and their faults, the floorplan check
on the routed DEF and its fault, equivalence of the final netlist, and the picture (the run's
summary: 12 passed, 1 failed, the failure being the sign-off step).

======================================  ============================  ==============================
figure                                  result                        limit
======================================  ============================  ==============================
setup slack, func SS / TT / FF          +25.5 / +170.8 / +225.8 ps    0
setup slack, shift SS                   +511.0 ps                     0
hold slack, worst (FF, both modes)      +9.6 ps                       0
clock slew at the clock pins            41.9 ps (TT)                  60 ps
port registers from the mean arrival    20.2 ps at most (FF)          5% of the period (35.45 ps)
static IR drop, VDD / VSS               3.099% / 2.942%               3%
power on the workload (TT)              264.2 mW (macros 169.1)       none
mutants                                 29 of 30, 19 of 20            85%, 70%
coverage, lines / branches              100% / 99.37%                 90%
DRC markers, judged rules               0 (245 of 1,225 windows)      0
LVS (traced, no device extraction)      0 shorts, 0 opens             0
die area                                116,737 um2                   117,000 um2
window latency (own, final netlist)     29 cycles                     32
stage spread (own)                      56.6 ps                       100 ps
======================================  ============================  ==============================

A second window draw, ``signoff run --only drc --seed 2`` on the same layout (variant fp4,
1,005 s), passed as well::

    PASS  drc          3 of 3 items passed, 1005 s
            note: the deck ran on 245 of the die's 1225 windows; --seed draws others
            note: 109443 markers lie in 13 rules that stock blocks break too, and are not judged

The drop's cause and its fix are in runs, Closure at the smaller outline (Static IR drop and the
channel pairs; The channels' rows and the pairs that reach no rail). The miss was listed in
signoff/pending until the final layout passed. With that row,
``signoff run --only ir`` on the same layout (variant fp4) gave the same figure and marked the
check open::

    OPEN  ir           1 of 2 items passed, 1279 s
            fail drop/VDD: 3.099 % (at most 3), 21.7 mV at clkbuf_3_2_0_core_clk (388.908, 63.99) [open: ...]
    SIGNOFF PARTIAL lanai_dbf (not signed off): 0 passed; open: ir; not run: ...

Sign-off of the previous layout
-------------------------------

``make signoff`` rebuilt the frozen RTL (commit 2369f37) from synthesis to GDS in the base
variant, and ``signoff run signoff/lanai_dbf.toml --record`` judged that layout in full, in both
modes (``func``, ``shift``) at SS, TT and FF, on the flow of commit 85afe36. The run took 90
minutes beside a CI run. Its figures were recorded in runs/signoff.csv until the run above.

Report of the previous layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  crossings    7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  power        4 of 4 items passed
   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 418 of 'Max. vertical width of M6 : 640nm' at (218.38, 117.32)
           in lanai_dbf, (218.00, 172.10) in lanai_dbf, (218.38, 174.02) in lanai_dbf and 415 more;
           stock blocks have none
           note: the deck ran on 266 of the die's 1326 windows; --seed draws others
           note: 113830 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  goals        2 of 2 items passed
   SIGNOFF FAIL lanai_dbf (not signed off): 27 passed; failed: drc

Not applicable: frozen (nothing frozen yet), antenna (the kit has no antenna rules), rebuilt (no
view listed), levels (one flat level), faults (none listed), record (written, not compared).
Notes the run gave: macro paths and power are estimates, since the macros have typical views
only; the rtl check rests 1,298 of 84,860 compare points on 20,000 random cycles; equiv and rtl
compare with ``scan_en`` and ``scan_mode`` at 0.

Figures of the previous layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================================  ==================  ====================================
figure                                 result              limit
=====================================  ==================  ====================================
setup slack, func SS / TT / FF         +23.5/+152/+190 ps  0
setup slack, shift SS                  +537 ps             0
hold slack, worst (FF, both modes)     +8.6 ps             0
clock skew / slew at the clock pins    41.5 ps / 41.3 ps   slew 60 ps at TT
port registers from the mean arrival   22.8 ps at most     5% of the period or 30 ps
static IR drop                         2.03% (14.2 mV)     3%
power on the workload                  262 mW              none (macros 169 mW as estimated)
placed cells, no fill or taps          122,688             none
synthesized cells                      92,067              1.5 x the planned 80,000
router violations                      0                   0
DRC markers, judged rules              418 (M6.W.2)        0
=====================================  ==================  ====================================

Diagnosis of the DRC miss
~~~~~~~~~~~~~~~~~~~~~~~~~

Every marker sits on a stack of the power grid where an M5 strap meets an M8 strap: a scan of
the deck's window reports against the DEF put all 550 M6.W.2 markers there (the report counts
418 after merging those that windows share). The M8 straps
are 0.96 um wide, and pdngen builds the stack's M6 pad and its fill as tall as the M8 strap,
which breaks the deck's 640 nm limit on the vertical width of M6. The routed signal wires break
nothing that the sign-off judges. The grid scripts had not been held to the deck before this run.

A trial of the fix (variant pdn6)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trial run made the M8 straps of both grids 0.6 um wide, so that no stack's M6 pad could exceed
the limit; its tallest M6 shape of the grid was 588 nm by our own scan of the DEF. The flow's own
timing after the ECO gave +5.4 ps of setup and +5.9 ps of hold, sign-off's slack, electrical,
grid, LVS, crossings, structure and placement checks passed on it, and so did our own checks. Its DRC run was stopped after 30 of the
266 windows: those windows held no M6.W.2 marker (the same windows of the run above held 67), but
two rules that the run above did not show, V7.M7.EN.1 (12 markers) and M3.A.1 (3). Whether
these rules are judged was not learned, and the trial was not kept. The stack rather than the
strap is the place to fix: a via array of at most 0.64 um in y between M5 and M8, with the M8
strap kept as it is. This stays open in signoff/pending.
