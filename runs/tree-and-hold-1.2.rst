Clock tree, hold buffers and power of release 1.2
=================================================

Release 1.2's layout is variant r19 of runs, Release 1.2, whose final DEF is the signed-off one
byte for byte (SHA-1 82ab5873e7e81a9e9fdf121f7f5dd819724fcd6b). Its clock tree came from the tree
builder with the 50 ps slew aim and 60 um wires, and its hold buffers from the flow's repair
steps. Release 1.4 is to replace the tree with a designed one and take back hold buffers and
power, so we counted release 1.2 first with scripts that take the variant and the power files on
the make command line and will count release 1.4's layout the same way.

Every figure below comes from one count run on r19 (``make count``, below) against
``6_final.odb`` and ``6_final.spef``, and, for power, the per-instance table and ``report.json``
that the whole sign-off of release 1.2 wrote in the release 1.3 run (runs, Sign-off, Sign-off of
release 1.3). That sign-off read 255.7 mW in all and 86.6 mW of standard cells.

How we counted
--------------

``flow/tree_count.tcl`` opens the routed design for timing at one corner (``read_routed_timing``,
func constraints, propagated clocks, the flow's SPEF) and traces each clock from its port by
connection through buffers, inverters and clock gates, as their Liberty views name them. Flops and
macros end the trace at their clock pins. A cell of any other kind on a clock net, a net without
wires, a pin on a net without parasitics or a pin without an arrival fails the session. The level
of a pin is the number of tree cells between the port and the pin. Insertion delay is the clock
arrival at the pin, taken midway between the early and the late arrival so that the 5% derates
cancel. Wire lengths are read from the database's routed wires without the router's patches. The
whole design read this way gives the sign-off's wire length on every layer to the micron (checked
once with a scratch script, not by the target).

``flow/cell_census.tcl`` lists every cell of a database with its kind, area and, for a cell named
``hold*``, its loads, followed through every buffer behind it. A hold buffer is *scan* when each
such load is the SI pin of an SDFH flop or a ``scan_out`` port, *functional* when none is, and
*mixed* otherwise. The same script lists the hold buffers of each stage database, so each one is
given to the step whose database first holds it. ``scripts/tree_count.py``,
``scripts/hold_count.py`` and ``scripts/power_split.py`` make the tables and fail on a missing
file, an unparsed line or a table cut short.

Clock trees
-----------

Both trees were traced in full at SS and FF with no stray load and no unread pin, and both
corners gave the same cells and levels. The 99 spare flops are on neither clock.

==============================  ================  ===========
figure                          ``core_clk``      ``fab_clk``
==============================  ================  ===========
buffers                         2,770             33
inverters                       56                0
clock gates (ICGx2)             326               2
flops                           26,652            143
macro clock pins                20                0
routed wire                     66,828 um         380 um
levels to flops and macros      12 to 15          3 to 4
mean level                      13.24             3.99
insertion delay, flops, SS      495.7 ps          137.9 ps
insertion delay, flops, FF      280.3 ps          75.9 ps
==============================  ================  ===========

The 2,859 buffers and inverters are the 2,826 and 33 that the tree step's log reports as made for
``core_clk`` and ``fab_clk``.

========================  ============  ===========
cell                      ``core_clk``  ``fab_clk``
========================  ============  ===========
BUFx12f_ASAP7_75t_R       883           1
BUFx6f_ASAP7_75t_R        525           1
BUFx3_ASAP7_75t_R         381           0
BUFx2_ASAP7_75t_R         216           1
BUFx4f_ASAP7_75t_R        209           0
BUFx10_ASAP7_75t_R        133           2
BUFx16f_ASAP7_75t_R       95            3
BUFx24_ASAP7_75t_R        83            8
BUFx12_ASAP7_75t_R        69            1
BUFx8_ASAP7_75t_R         61            1
BUFx4_ASAP7_75t_R         58            15
BUFx5_ASAP7_75t_R         57            0
INVx2_ASAP7_75t_R         44            0
CKINVDCx5p33_ASAP7_75t_R  5             0
INVx1_ASAP7_75t_R         3             0
INVx4_ASAP7_75t_R         3             0
CKINVDCx8_ASAP7_75t_R     1             0
ICGx2_ASAP7_75t_L         326           2
========================  ============  ===========

Routed clock wire by layer, in um:

=====  ============  ===========
layer  ``core_clk``  ``fab_clk``
=====  ============  ===========
M2     9,745.1       55.2
M3     16,987.5      83.6
M4     11,785.5      32.4
M5     7,026.7       52.9
M6     14,795.0      144.6
M7     6,487.7       11.5
total  66,827.6      380.2
=====  ============  ===========

Of the ``core_clk`` sinks, 182 stand at level 12, 19,875 at 13, 6,535 at 14 and 80 at 15.
Insertion delay of ``core_clk`` by unit and by place, in ps (the band's columns hold flops by
their x):

=============================  =====  =======  =============  =======  =============
sinks                          count  SS mean  SS min to max  FF mean  FF min to max
=============================  =====  =======  =============  =======  =============
all flops                      26652  495.7    473.3 - 517.4  280.3    261.7 - 294.1
``u_input``                    2322   491.5    474.4 - 503.6  281.1    263.5 - 287.3
``u_window``                   9322   497.2    477.1 - 515.6  278.3    261.7 - 288.8
``u_edge_param``               928    489.2    477.8 - 504.0  278.2    264.1 - 286.9
``g_slot[0].u_copy``           4028   498.9    482.4 - 517.4  284.4    271.7 - 294.1
``g_slot[0].u_sse``            576    486.3    482.8 - 502.2  275.0    272.2 - 287.7
``g_slot[1].u_copy``           4018   494.0    480.9 - 512.1  282.1    270.7 - 290.5
``g_slot[1].u_sse``            575    486.0    480.3 - 501.1  276.9    273.5 - 289.5
``g_slot[2].u_copy``           4018   498.6    487.2 - 508.1  281.6    268.5 - 288.9
``g_slot[2].u_sse``            575    495.3    487.9 - 508.4  279.8    273.9 - 285.7
``u_output``                   197    484.8    473.3 - 494.6  266.2    262.0 - 272.8
``u_regs``                     91     478.4    476.1 - 481.7  266.3    264.2 - 268.8
``u_core_reset``               2      487.1    487.1 - 487.1  273.2    273.2 - 273.3
row A line macros              6      485.9    481.6 - 489.6  271.8    265.1 - 276.2
row B tile and border macros   10     506.3    498.8 - 517.4  284.7    277.8 - 288.6
lower arm line macros          4      494.0    486.3 - 501.5  275.9    272.8 - 279.1
band, x 0 to 50 um             1660   491.5    485.9 - 496.3  282.6    276.3 - 285.9
band, x 50 to 100 um           3129   492.8    482.3 - 503.5  282.7    273.1 - 287.5
band, x 100 to 150 um          3399   499.5    482.0 - 508.8  283.0    268.2 - 287.8
band, x 150 to 200 um          3603   501.3    489.4 - 511.9  280.1    271.0 - 288.9
band, x 200 to 250 um          3813   498.8    474.4 - 515.6  280.1    261.7 - 294.1
band, x 250 to 300 um          3874   497.2    476.0 - 517.4  279.7    262.0 - 292.2
band, x 300 to 350 um          3119   493.4    482.3 - 505.6  279.6    266.0 - 289.8
band, x 350 to 400 um          2406   487.5    477.1 - 506.3  275.4    266.8 - 287.5
band, x 400 to 450 um          1600   492.3    473.8 - 503.1  279.5    265.7 - 286.6
band, x 450 to 500 um          49     475.2    473.3 - 476.9  265.9    264.8 - 266.4
=============================  =====  =======  =============  =======  =============

The mean at SS agrees with ``make signoff-reports`` on the same layout (495.75 ps over the 26,672
``core_clk`` flops and macros, runs, Release 1.2). ``fab_clk`` reaches 141 flops of ``u_regs``
at 130.0 to 139.0 ps at SS and the two of ``u_fab_reset`` at 138.8 ps.

The 326 gates of ``core_clk`` stand at levels 5 to 14, 274 of them at 11 and 12, so most flops
sit one to three levels below their gate. At SS their clock pins see the clock at 155.5 to
471.1 ps (mean 410.0) and their outputs at 177.5 to 500.3 ps, 19.6 ps later on average. At FF the
figures are 90.3 to 273.1 ps in and 102.3 to 287.0 ps out. The gates from the RTL:

===================================  =====  =============  =============
gate                                 level  SS in / out    FF in / out
===================================  =====  =============  =============
``g_slot[0].u_gate.u_icg``           7      245.5 / 267.2  142.8 / 154.5
``g_slot[1].u_gate.u_icg``           7      241.2 / 260.4  141.3 / 151.9
``g_slot[2].u_gate.u_icg``           5      155.5 / 177.5  90.3 / 102.3
``u_window.u_transpose_gate.u_icg``  7      259.6 / 283.5  142.9 / 155.8
``u_edge_param.u_table_gate.u_icg``  9      299.6 / 317.5  169.1 / 178.7
``u_regs.u_clock_gate.u_icg``        2      45.2 / 64.4    25.0 / 35.6
===================================  =====  =============  =============

The report lists every gate with its level, place and both arrivals at both corners.

Hold buffers
------------

The layout holds 14,208 cells named ``hold*``, all of them buffers, with 1,169.8 um2 of area
(6.3% of the 18,560.4 um2 of cells). The stage databases and the repair's own counts in the logs
agree for every step but the routed ECO. Its log counts 698, 13 and 1 buffers in three rounds,
and it reports the first round taken back, so 14 stay. No hold buffer of one stage is missing
from the next.

=================================  =====  ==========  =====  ======  ============
step (stage database)              scan   functional  mixed  total   log
=================================  =====  ==========  =====  ======  ============
detailed placement (3_5_place_dp)  0      14          0      14      14
clock tree (4_1_cts)               6,289  2,607       58     8,954   8,954
global route (5_1_grt)             2,582  2,505       139    5,226   5,226
routed ECO (6_final)               0      14          0      14      698 + 13 + 1
total                              8,871  5,140       197    14,208
=================================  =====  ==========  =====  ======  ============

==========  ======  ==========  ===========  ============  ==========  ========
class       count   area um2    internal mW  switching mW  leakage mW  total mW
==========  ======  ==========  ===========  ============  ==========  ========
scan        8,871   728.57      1.096        0.316         0.0011      1.413
functional  5,140   425.31      0.869        0.660         0.0006      1.529
mixed       197     15.91       0.010        0.007         0.0000      0.018
total       14,208  1,169.79    1.975        0.983         0.0017      2.959
==========  ======  ==========  ===========  ============  ==========  ========

Of the functional loads, 5,811 are flop D pins, 960 memory pins and 192 output ports (a load
counts once for every buffer of the chain in front of it). The scan buffers draw power at the
workload because a flop's SI follows the previous flop of the chain in every mode.

Power split
-----------

The parts are summed from the per-instance table (workload at TT). They add up to the sign-off's
standard-cell figure, its total less its macro figure, within 0.0001 mW. The sign-off's macro
figure is 90.0 mW above the macros' own rows of the table, which is its estimate of the memory
macros, so the table's total is 165.7 mW.

============  =======  ===========  ============  ==========  ========  =====
part          cells    internal mW  switching mW  leakage mW  total mW  share
============  =======  ===========  ============  ==========  ========  =====
clock tree    3,187    10.130       12.013        0.002       22.145    25.6%
flops         26,795   35.864       4.591         0.075       40.529    46.8%
hold buffers  14,208   1.975        0.983         0.002       2.959     3.4%
spare cells   1,188    0.000        0.000         0.001       0.001     0.0%
other logic   69,301   5.976        14.856        0.109       20.941    24.2%
total         114,679  53.944       32.442        0.189       86.576    100%
============  =======  ===========  ============  ==========  ========  =====

The clock tree is every traced buffer, inverter and clock gate: ``core_clk``'s buffers and
inverters take 21.799 mW, its gates 0.293 mW, and ``fab_clk``'s tree 0.053 mW. The sum equals
the sign-off's ``clock_power_mw`` (22.1452 mW) to 0.0001 mW, so the sign-off counts the same
cells as clock power. Its ``sequential_power_mw`` is 0.0003 mW above our flops, the 99 spare
flops, and its ``combinational_power_mw`` holds the hold buffers, the other spare cells and the
other logic. Other logic leaves out the 166,115 taps, fillers and decaps, which read 0 mW.

Commands
--------

The power files are those of a clean clone's ``make signoff``, here the release 1.3 run's. The
sessions ran on CPUs 3 to 5 with three threads, and the times are wall clock.

.. code-block:: text

   make tree-count LAYOUT_VARIANT=r19 COUNT_CPUS=3-5 COUNT_THREADS=3          12 s
   make hold-count LAYOUT_VARIANT=r19 COUNT_CPUS=3-5 COUNT_THREADS=3 \
     POWER_TSV=build/signoff-full/power/instances.tsv                          8 s
   make power-split LAYOUT_VARIANT=r19 POWER_TSV=build/signoff-full/power/instances.tsv \
     POWER_REPORT=build/signoff-full/report.json                               3 s

``make count`` runs all three (27 s, at most 1.3 GB). The reports are ``tree.txt``,
``holds.txt`` and ``power.txt`` in the variant's reports folder under ``count/``, with the
session tables beside them. Each target
was seen to fail once on bad input (``make tree-count-fault``, ``hold-count-fault`` and
``power-split-fault``, 14, 8 and 5 s), each with its own FAIL line:

.. code-block:: text

   FAIL  tree count SS: session failed, see .../no_clock_net/tree_SS.log
   [ERROR FLW-1005] tree_count: no port core_clk in the database
   FAIL tree_count SS: 1 pins unread, 0 stray loads, see .../no_root_net/tree_SS.txt
   FAIL  tree count: .../cut.txt has no end line, so the tree session was cut short
   FAIL  tree count: SS: 1 pins without an arrival, first u_window.chain_load_odd[4][6]$_DFF_P_
   FAIL  hold count: .../census_cut.txt:102788: unparsed line 'cell hold22407 BUFx2_ASAP7_75t_R buffer hold'
   FAIL  hold count: 1 hold buffers are not in the power table, first hold22407
   FAIL  hold count: .../stage.log: unparsed line 'Inserted 2 more hold buffers.'
   FAIL  power split: .../no_clock.json has no figure clock_power_mw
   FAIL  power split: the parts are -1.000 mW off the sign-off's standard-cell power
   FAIL  power split: .../power_cut.tsv:1000: unparsed line [...]

Not counted
-----------

* Insertion delay was read in func mode at SS and FF only, on the flow's SPEF. Shift mode and
  TT were not run.
* A hold buffer's step comes from the stage databases by name. Had a later step reused the name of
  a buffer that an earlier one had inserted and removed, the buffer would count for the later
  step. No stage database lost a hold buffer of the one before, so no name was freed between
  steps.
* The hold classes follow buffers only. An inverter or logic cell behind a hold buffer counts as
  a functional load, even where it feeds a scan input.
* Power comes from the sign-off's table as it stands. Its activity has no glitches (the sign-off's
  own note), and no power run of our own was made.

Seen and left alone
-------------------

* Of ``core_clk``'s routed wire, 26.7 mm of 66.8 mm (40%) lies on M2 and M3, though clock wires
  are to be routed on M4 and above (plan, Clock trees, routing and closure).
* The tree step's log of r19 warns that the builder did not keep the 60 um between buffers and
  that tree cells stand up to 96 um apart, while no tree wire is to run over 60 um between two
  tree cells (README, Release 1.2). The distance between tree cells was not measured here.
