Clock gating count for release 1.1
===================================

Release 1.0 (commit 162b005) has 26,795 flops and six clock gates from the RTL, one for each
copy (``g_slot[*].u_gate``), the source transpose (``u_window.u_transpose_gate``), the front-end
tables (``u_edge_param.u_table_gate``) and the register file (``u_regs.u_clock_gate``). ASAP7
has no flop with an enable, so every other register that keeps its value has a hold multiplexer
in front of D. Release 1.1 will turn those enables into clock gates in synthesis. Before that
netlist is built, we count what release 1.0 holds, measure how often the enables are off in the
workload run and work out the saving that this should give.

Every figure below comes from the release 1.0 final layout (``6_final.v``, ``6_final.odb``, the
signed-off DEF) and one workload run of its netlist. The tables were printed by
``scripts/clock_gating.py report`` and the power runs by ``flow/clock_gating_power.tcl``.

Held registers
--------------

A flop is *held* when its D cone, through at most three logic cells from its own QN (buffers and
inverters not counted), holds the stored bit as one arm of a choice:

- some setting of at most three other nets of the cone (the hold condition) gives D equal to the
  stored bit whatever the cone's other inputs are, and
- another setting of the same nets gives a D that the stored bit does not reach and that is not
  a constant.

The second rule leaves out bits that also keep their value when their other inputs are 0 but
never lose the stored bit except to a clear. These are adders, counters, accumulators and flags,
and they are counted apart as *counter*. The cone inputs are taken back through buffers and
inverters to one net each. The cone's function is enumerated from the Liberty functions of its
cells. A hold condition whose nets are built from the flop's own QN through deeper logic is
rejected. Where a data bit can stand in a condition beside the enable, the condition whose nets
reach the most sinks is taken. Cones with more than 14 inputs are not enumerated and are counted
as *unresolved*.

The clock of every flop was traced from ``core_clk`` or ``fab_clk`` through the tree's buffers
and inverters and through the six gates, so each flop is known to be behind an RTL gate or not.

=====================  =====  ===============  ====  ======  ==============  ============  =============  =======  ==========
unit                   flops  behind RTL gate  held  groups  mean off share  held pins mW  off x pins mW  counter  unresolved
=====================  =====  ===============  ====  ======  ==============  ============  =============  =======  ==========
g_slot[0] u_chroma     416    416              0     0       n/a             0.00          0.00           0        0
g_slot[0] u_copy       1234   1234             0     0       n/a             0.00          0.00           0        0
g_slot[0] u_luma       1386   1386             4     1       0.620           0.01          0.00           0        0
g_slot[0] u_sse        576    576              72    1       0.999           0.10          0.10           48       0
g_slot[0] u_transpose  992    992              960   55      0.900           1.28          1.15           0        0
g_slot[1] u_chroma     416    416              0     0       n/a             0.00          0.00           0        0
g_slot[1] u_copy       1224   1224             0     0       n/a             0.00          0.00           0        0
g_slot[1] u_luma       1386   1386             4     1       0.620           0.01          0.00           0        0
g_slot[1] u_sse        575    575              72    1       0.999           0.10          0.10           49       0
g_slot[1] u_transpose  992    992              960   61      0.900           1.30          1.17           0        0
g_slot[2] u_chroma     416    416              0     0       n/a             0.00          0.00           0        0
g_slot[2] u_copy       1224   1224             0     0       n/a             0.00          0.00           0        0
g_slot[2] u_luma       1386   1386             4     1       0.620           0.01          0.00           0        0
g_slot[2] u_sse        575    575              72    1       0.999           0.10          0.10           49       0
g_slot[2] u_transpose  992    992              958   37      0.901           1.29          1.16           2        0
u_core_reset           2      0                0     0       n/a             0.00          0.00           0        0
u_edge_param           928    210              643   23      0.989           1.04          1.03           13       0
u_fab_reset            2      0                0     0       n/a             0.00          0.00           0        0
u_input                2322   0                2126  63      0.830           3.45          2.86           115      2
u_output               197    0                0     0       n/a             0.00          0.00           3        0
u_regs                 232    96               189   40      0.898           0.12          0.10           21       0
u_window               9322   1920             2943  44      0.950           4.22          4.01           47       0
total                  26795  16016            9007  329     0.908           13.01         11.79          347      2
=====================  =====  ===============  ====  ======  ==============  ============  =============  =======  ==========

The ``g_slot[*] u_copy`` rows are the copy's own flops outside its luma, chroma and transpose
parts. ``held pins mW`` is the clock-pin power of the held flops, and ``off x pins mW`` the same
weighted by each flop's off share (both from the power run with the sign-off's TT parasitics,
below). The mean off share is weighted by bits. The filter pipelines load every cycle, so
``u_chroma`` and ``u_output`` have no held flop and ``u_luma`` has 4.

Flops already behind the six RTL gates:

===============================  =====  ====
RTL gate                         flops  held
===============================  =====  ====
g_slot[0].u_gate.u_icg           4604   1036
g_slot[1].u_gate.u_icg           4593   1036
g_slot[2].u_gate.u_icg           4593   1034
u_edge_param.u_table_gate.u_icg  210    0
u_regs.u_clock_gate.u_icg        96     96
u_window.u_transpose_gate.u_icg  1920   1919
total                            16016  5121
===============================  =====  ====

As a cross-check, synthesis names 9,192 of the final netlist's flops as registers with an enable
(``$_DFFE_`` and ``$_SDFFE_`` in the instance name). Every one of the 9,007 held flops is among
them. The other 185 are 167 counter bits, 17 flops with no hold condition found within three
cells and three nets (``u_regs`` handshake flags and ``u_window`` stage and active counts) and
one unresolved flop. A trial synthesis with clock gating (ICGx2, 4 to 32 bits a gate) reported
322 inferred gates over 8,712 bits, 111 bits keeping a multiplexer because the enable is late and
1 bit in a small set. That is the trial's figure, not a count of this netlist.

Enable groups and their off share
---------------------------------

An enable group is the set of held flops with the same hold condition (the same nets at the same
levels) on the same clock. The 9,007 held flops fall into 329 groups (292 on ``core_clk``, 37 on
``fab_clk``). 5,432 bits have a one-net condition. The others have two or three nets, where
synthesis merged the enable into the data logic, for example two write strobes and their OR in
the transpose. A generated monitor module instantiates the main testbench and counts, for every
group, the cycles in which its hold condition is true. It samples at the falling edge of the
group's clock, where the enables have settled for the next rising edge (the testbench drives
its inputs 50 ps after the rising edge), in every cycle in which the clock's reset is released.
The run is the release 1.0 final netlist on ``+test=workload`` in four states, with no cell
timing. It ended ``BENCH PASS`` with 4488 beats, 24 sums and 0 errors and counted 5,908
``core_clk`` and 1,675 ``fab_clk`` cycles.

A sample in which a condition is unknown counts as on. Registers start unknown in this run, and
this happens in 22 groups, in at most 11.8% of one group's cycles, so those shares are low by at
most that much. For one-net conditions the count agrees
with the share of time that the workload's activity file gives the net at that level (for
example 0.951 against 0.9514 for ``u_window._17951_`` low).

Largest groups:

=====  ====  =========================================  =============================================  =========
group  bits  first register                             hold condition                                 off share
=====  ====  =========================================  =============================================  =========
g311   240   u_window.source_rows[*][*]$_DFFE_PP_       u_window._17951_=0                             0.951
g314   240   u_window.source_rows[*][*]$_DFFE_PP_       u_window._14100_=0                             0.951
g315   240   u_window.source_rows[*][*]$_DFFE_PP_       u_window._14115_=0                             0.951
g327   240   u_window.stage_left[*]$_DFFE_PP_           u_window._06922_=1                             0.994
g328   240   u_window.stage_right[*]$_DFFE_PP_          u_window._06927_=1                             0.994
g322   237   u_window.source_rows[*][*]$_DFFE_PP_       u_window._07045_=1 & u_window._14103_=0        0.954
g312   235   u_window.source_rows[*][*]$_DFFE_PP_       u_window._17955_=0 & u_window._17956_=1        0.951
g316   235   u_window.source_rows[*][*]$_DFFE_PP_       u_window._17922_=0 & u_window._17923_=1        0.954
g320   235   u_window.source_rows[*][*]$_DFFE_PP_       u_window._14104_=0 & u_window._14105_=1        0.954
g318   233   u_window.source_rows[*][*]$_DFFE_PP_       u_window._17936_=0 & u_window._17937_=1        0.954
g170   128   u_edge_param.row_current[*][*]$_DFFE_PP_   u_edge_param._2099_=0 & u_edge_param._2100_=1  0.989
g205   120   u_input.g_beat[*].first_word[*]$_DFFE_PP_  u_input._01812_=1                              0.979
=====  ====  =========================================  =============================================  =========

Power of release 1.0 at TT
--------------------------

We ran ``report_power`` on ``6_final.odb`` with the TT libraries of all three Vt, the functional
constraints with propagated clocks and the activity of the same workload run. The simulator's
activity file (SAIF) gives every net's toggles and time high. Every pin of a net was given the
net's density and duty (130,748 of 130,785 nets). The run was made twice, once with the flow's
own extraction (``6_final.spef``) and once with the sign-off's TT parasitics, read as input data.
Each run reports the design as it is and then again with D, SE, SI and QN of every flop held
still, so that only the clock moves the flops. A flop's internal power in the second report is
its clock-pin power, and the rest of its power (data internal power, output switching, leakage)
counts as other logic. The clock tree is the 923 buffers and inverters on the clock nets and the
six gates, with the switching power of the nets that they drive.

======================  ============  =================  ===================
part, mW                flow SPEF     sign-off TT SPEF   sign-off report
======================  ============  =================  ===================
clock tree              19.0          18.4               clock 18.4
register clock pins     38.9          38.8               sequential 52.0
other logic             38.2          37.5               combinational 24.4
standard cells          96.1          94.7               94.9
macros                  79.2          79.1               169.1
======================  ============  =================  ===================

With the sign-off's parasitics our standard-cell total is 94.7 mW, 0.2 mW (0.2%) under the
sign-off's 94.9 mW, and its groups read sequential 51.9, combinational 24.4 and clock 18.4 mW.
The flow's own extraction gives 1.2 mW more. The macros read 79.1 mW from the fakeram Liberty
views, where the sign-off gives its own estimate of 169.1 mW. The macros do not change with clock
gating, and the comparison below is on standard cells alone. The flops draw 38.8 mW through
their clock pins, 41% of the standard-cell power, and 13.1 mW besides. The held flops
account for 13.0 mW of the clock-pin power.

Expected saving
---------------

We assume that synthesis gates every group of at least 4 bits, with one gate for every 32 bits
or part of them, and leaves the 116 bits of smaller groups with their multiplexers. That gives
400 gates over 8,891 bits.

===========================================================  ==========  ===========
term                                                         mW at TT    area um2
===========================================================  ==========  ===========
clock-pin power of the 8,891 gated bits times off share      -11.72
new gates' own power (400 x 1.95 uW, an RTL gate's)          +0.78       +110.8
hold multiplexers removed (9,488 cells)                      -0.32       -1,249.6
new gates' clock pins (400 x 2.27 fF every cycle)            +0.63
gated flops' clock pins (0.49 fF) off with their gate        -2.47
net                                                          -13.10      -1,138.8
===========================================================  ==========  ===========

Expected for release 1.1 at TT on the workload:

===========================  ============  ============  ============
figure                       release 1.0   expected      target
===========================  ============  ============  ============
standard-cell power          94.9 mW       81.8 mW       80.7 mW
cell area                    19,200.8 um2  18,062.0 um2  below 19,200.8 um2
===========================  ============  ============  ============

The expected power misses the target by 1.1 mW. Without the saving on the flops' clock-pin
wiring, which depends on the new tree, it would be 84.3 mW. The cell area is met only if most of
the multiplexer area goes: the new gates alone add 110.8 um2, so at least 9% of the 1,249.6 um2
must be removed.

The assumptions:

- An enable's off share in the workload run is the share of cycles in which its gate is off.
  For the 5,121 held flops already behind an RTL gate, the new gate's off cycles are assumed to
  be independent of the RTL gate's, so the clock-pin power that remains is scaled by the off
  share.
- The gate's own power is the internal power of the busiest RTL gate, 1.95 uW, taken for every
  new gate. The new gates drive 4 to 32 clock pins, far fewer than the RTL gates, so this is
  high.
- The multiplexers removed are the logic cells between a held flop's QN and D that serve no
  other register (9,488 cells, mostly AO32 and OAI22). Synthesis merged data logic into many of
  them, so part of that logic will stay. The removed area and power are upper bounds.
- The tree change counts the clock-pin capacitance from the Liberty at 0.7 V: 2.27 fF for each
  new gate on ``core_clk`` and 0.49 fF for each gated flop at its own clock's toggle rate. The
  wire of the new gated nets and the rebuilt tree's buffers are not known before layout and are
  not counted.
- The workload run is the only activity. Other pictures or streams give other shares.

Commands
--------

Run in the repository, with the outputs in ``/tmp/count`` and ``F`` the release 1.0 results
folder::

    python3 tb/netlist_checks.py cells $FLOW_HOME/platforms/asap7/verilog/stdcell tb/models CELLS
    python3 scripts/clock_gating.py registers F/6_final.v OUT TT_LIBERTY..
    tools/simulate sim -nospecify --threads 3 --build-threads 3 --top lanai_dbf_tb rtl/lanai_pkg.sv \
      CELLS/cells_L.v CELLS/cells_SL.v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v \
      $FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v tb/models/*.v F/6_final.v tb/lanai_dbf_tb.sv \
      +test=workload +period_ns=0.709 --activity workload.saif --activity-scope lanai_dbf_tb.dut
    (the same with --top enable_monitor and OUT/enable_monitor.sv added, without --activity)
    python3 scripts/clock_gating.py activity workload.saif lanai_dbf_tb/dut activity.tsv
    LAYOUT_PLATFORM=$FLOW_HOME/platforms/asap7 POWER_DATABASE=F/6_final.odb POWER_SPEF=TT.spef \
      POWER_ACTIVITY=activity.tsv POWER_SDC=constraints/lanai_dbf_func.sdc POWER_OUT=POWER \
      tools/layout -threads 4 -exit flow/clock_gating_power.tcl
    python3 scripts/clock_gating.py report OUT counts.txt POWER/as_run.tsv POWER/clock_alone.tsv \
      activity.tsv TT_LIBERTY..

``counts.txt`` holds the monitor's ``CYCLES`` and ``GROUP`` lines. The count of registers took
14 s, the simulation 25 s with the activity file and 3 s with the monitor, and each power run
12 s.

Each step stops on a bad input, and we saw three of them fail: the report on a count file
without group ``g17`` (``no count for 1 groups``), the activity step on a SAIF line with a
toggle count of ``x`` (``line not understood``), and the power run with activity for 2,000 nets
only (``FLW-0980 ... 2000 of 130785 nets have workload activity``).

Not done
--------

- The gated netlist has not been built, so none of these figures is a measurement of release
  1.1. The sign-off's power check has not been run on anything here.
- The off share is sampled on the root clock, not on the gated clock of flops already behind an
  RTL gate (see the assumptions).
- The rule that finds held flops looks three logic cells deep and at conditions of up to three
  nets. A hold multiplexer deeper than that, or an enable that needs four nets, is counted as
  free (17 flops that synthesis names with an enable). Counters with an enable are counted as
  counter bits, not held, although synthesis may gate them.
- The gate count uses our grouping by identical hold condition. Synthesis groups enables its
  own way (the trial's 322 gates against our 400), so the gates' power and area will differ.
- The macro power has not been reconciled with the sign-off's estimate.
