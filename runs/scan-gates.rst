Scan with inferred clock gates
==============================

Release 1.1 synthesis infers 1,141 clock gates (``ICGx2_ASAP7_75t_L``) over 8,712 register bits
from the register enables of the frozen RTL, beside the RTL's six instantiated gates. Synthesis
reads the functional constraints, so the inferred gates come out with SE on a tie cell. The scan
step after the floorplan (``flow/scan_swap.tcl``) moves every gate's SE to the ``scan_en`` net
before the chains are stitched. We built a gated layout of our own (variant ``scan``) and ran the
scan checks, the new gate check and the shift hold report on it.

Layout
------

::

    make synth
    make place LAYOUT_VARIANT=scan LAYOUT_THREADS=4 LAYOUT_CPUS=0-3
    make layout-final LAYOUT_VARIANT=scan LAYOUT_THREADS=4 LAYOUT_CPUS=0-3

The first placement stopped in the floorplan step, right after the flops were swapped:

::

    The error arose in /work/wt-scan/flow/scan_swap.tcl, line 73.
    Error: floorplan.tcl, 157 dbInst_getMaster: the object was destroyed.

The loop that moves the test enables walked over every instance of the block and destroyed each
tie cell whose last load it had moved, so a later step of the same walk reached a destroyed
instance. The gates are now listed before any SE moves (commit fa16b6e). With that, the flow
log reads ``scan: 1141 clock gates' test enables moved to scan_en``, followed by 16 chains
(14 x 1,704 and 1,691 flops on ``core_clk``, 142 on ``fab_clk``) and a ``scan_en`` tree of 2,184
buffers in 3 levels. Placement took 3 minutes and the rest of the flow 4.6 minutes on four
cores. After the route ECO the flow's own figures were setup +5.68 ps and hold +7.98 ps, with no
router violations.

Test enables on scan_en
-----------------------

``tb/netlist_checks.py gates`` follows the SE pin of every clock gate back through buffers and
inverters to the port. A gate passes only when the trace ends at ``scan_en`` with an even number
of inverters. A tie cell, a constant, another port, any other cell or an odd number of inverters
fails it. ``tools/netlist_checks`` runs it first (``make netlist-checks``).

Inverters had to be allowed in pairs, because repair after placement rebuffers the tree with
them (for example ``rebuffer8038`` and ``rebuffer8000``, two ``INVx2`` in a row). On the routed
netlist the trace from the port to a gate passes 5 to 19 repeaters.

===============================================  ===============================================
input (``make netlist-checks-fault``)             result
===============================================  ===============================================
routed netlist                                   ``GATES PASS: 1147 clock gates``, each with
                                                 SE on scan_en through 5 to 19 buffers or
                                                 inverters
SE of ``g_slot[0].u_copy.u_luma.clockgate$_1``   ``SE from constant 0``,
tied to ``1'b0``                                 ``GATES FAIL: 1 of 1147``
one inverter added before the same gate's SE     SE from scan_en inverted after 13 buffers or
                                                 inverters, ``GATES FAIL: 1 of 1147``
every gate's SE on ``scan_mode``                 ``GATES FAIL: 1147 of 1147``
===============================================  ===============================================

Shift
-----

``make netlist-checks LAYOUT_VARIANT=scan`` on the routed database shifted all 16 chains at their
listed lengths with no flop wrong (chain 14 inverted from pin to pin, the others true), and the
window latency runs gave 29 cycles at worst, as before. The run took 45 s.

Capture
-------

Before, the capture run predicted only flops whose clock passed no gate and whose D came from a
listed flop, a tie or a held input through buffers and inverters. It now rebuilds D and the ENA
of every gate above the flop as logic over the listed flops' QN, the held inputs and tie cells,
with each cell's function from the kit's Liberty. The bench evaluates that logic on the
shifted-in state just before the capture edge. A flop is predicted to take D when every gate
above it has ENA at 1, and to keep its shifted-in value otherwise. A register clone, which shares
the scan input and clock of a listed flop, stands for that flop's value.

===========================  ========================  ===========================
capture prediction           1.0, base final netlist   1.1, ``scan`` routed netlist
===========================  ========================  ===========================
listed flops                 25,689                    25,689
predicted                    896                       23,229
behind a clock gate          0                         19,700 (583 clocked, 19,117 held)
without a gate               896                       3,529
left out                     24,793                    2,460
===========================  ========================  ===========================

Every prediction came true, none was unknown, and no unloaded bit differed from its flop. The
logic rebuilt for the predictions holds 41,011 cells. Of the flops left out, 2,458 have a memory
macro output in the cone of D, and 2 take D from a plain flop (the reset synchronizers' first
stages, which stay off the chains). No gated flop is left out.

The new fault ``se-mode`` puts every gate's SE on ``scan_mode``, which is also 1 in capture, so
every gate passes the edge. The shift still passed on all 16 chains, and capture failed with
9,499 flops wrong in chains 0 to 14 (``SCAN FAIL: 0 of 16 chains in shift, 15 in capture``).
Chain 15 (``fab_clk``) had no miss, which we did not look into. All eleven verdicts of
``make netlist-checks-fault LAYOUT_VARIANT=scan`` passed, so every faulty input failed as it must,
in 3.9 minutes.

Shift hold behind the gates
---------------------------

``make gated-hold LAYOUT_VARIANT=scan LAYOUT_THREADS=4 LAYOUT_CPUS=0-3`` runs
``flow/gated_hold.tcl`` on the routed design at FF with the flow's extracted parasitics. It
follows each inferred gate's GCLK through the tree to its flops and reports hold on their scan
inputs (8,712 end points).

==================  ===========================  =====  =======  ==========  ============
timer               constraints                  timed  untimed  worst hold  failing
==================  ===========================  =====  =======  ==========  ============
layout tool, .odb   ``lanai_dbf_flow.sdc``       8,712  0        +9.75 ps    0
layout tool, .odb   ``lanai_dbf_shift.sdc``      8,712  0        +9.75 ps    0
OpenSTA, final .v   ``lanai_dbf_shift.sdc``      0      8,712    none        n/a
==================  ===========================  =====  =======  ==========  ============

The worst end point is ``u_edge_param.left_column[3][6]$_DFFE_PP_/SI``, launched by its
neighbour behind the next gate (``clockgate$_64`` against ``clockgate$_63``). The flow's
constraints, which leave ``scan_en`` free, time every one of these shift paths in the layout
tool, so the constraints were not changed.

On the release layout (variant g9 of runs, Clock gates of release 1.1, 4 to 32 bits a gate and
the chains ordered by gate), the same target read 8,712 timed scan inputs in the layout tool
under both constraint files, none failing, worst hold +10.5 ps at FF
(``u_window.source_rows[1][433]$_DFFE_PP_/SI``), and none timed by OpenSTA under the shift
constraints.

The two timers disagree on the shift constraints. The layout tool passes the clock through a gate
whose SE is held at 1, while OpenSTA disables the gate's CLK to GCLK arc (``report_disabled_edges``, run by hand,
lists ``clockgate$_1 CLK GCLK constant SE=1`` for every gate) and leaves every register behind
a gate without a rising edge. OpenSTA also stops on the flow's constraints after the clock tree
(``scan_en already has an input delay with a reference pin, which OpenSTA can't replace or
unset``), so it times neither mode on them.

Shift constraints that clock the gated flops
--------------------------------------------

The sign-off times both modes in OpenROAD's timer, which is OpenSTA, so under the shift
constraints above none of the flops behind a gate was timed in the sign-off either. About 19,700
of the 25,689 chain flops sit behind a gate. The shift SDC now holds shift enable at the scan
flops' SE pins (the spare flops excepted, whose SE is tied low) and leaves ``scan_en`` free at
the gates, whose SE paths are timed on its ``core_clk`` budget. The register file's two gates
take ``scan_en`` across the clocks and are bounded by one shift period, like the reset pins. A
first draft gave ``scan_en`` a second budget on ``fab_clk`` and cut the paths between the clocks
with false paths, and the sign-off's constrained group failed it (``crossings/shift``: no bound
on the paths to ``u_regs.clockgate$_1/SE`` and 501 more).

On the head's layout before the register file change (commit 945fa0a's flow, built on the
working tree), ``make gated-hold``, which now follows every gate and counts a scan input as timed
only with both a hold and a setup slack:

==================  ===========================  ======  =======  ==========
timer               constraints                  timed   untimed  worst hold
==================  ===========================  ======  =======  ==========
layout tool, .odb   ``lanai_dbf_flow.sdc``       19,700  0        +9.89 ps
layout tool, .odb   new ``lanai_dbf_shift.sdc``  19,700  0        +9.89 ps
OpenSTA, final .v   old ``lanai_dbf_shift.sdc``  0       19,700   none
OpenSTA, final .v   new ``lanai_dbf_shift.sdc``  19,700  0        +9.88 ps
==================  ===========================  ======  =======  ==========

The sign-off's slack and electrical groups passed with the new SDC on that layout (shift setup
+504.7 ps at SS, hold +25.5 ps at SS and +6.2 ps at FF; the worst newly timed gated scan input
+9.4 ps at FF), and so did its constrained, sdc, exceptions, clocks and crossings groups. The flow
needed no change, because its repair already reads the flow's SDC with ``scan_en`` free. The
check fails on an untimed input, a failing hold, a missing verdict or a warning while the SDC is
read, and ``make gated-hold-fault`` sees it fail with ``scan_en`` held at its port (19,700 of
19,700 untimed) and on a constraint that matches nothing.

Not checked
-----------

* The SE case analysis and the register file bound select cells by name (``spare_*``,
  ``u_regs.*``). A selection that matches nothing gives OpenSTA no warning, so the check above
  would not see it. The shift mode is not timed on the synthesized netlist, where the case
  analysis matches nothing.
* The register file's two gates have no hold check on SE from ``scan_en``, because the common
  constraints cut hold between the clocks.
* Only 583 of the 19,700 gated flops were clocked in the capture cycle, because most enables are
  0 for the shifted-in pattern. The branch where a gate opens is therefore tried on few gates.
* One capture pattern is run, the capture edge of both clocks falls at the same time, and the
  simulation has no delays.
* The gate check reads the written netlist only. It does not look at the flops' own SE pins.
