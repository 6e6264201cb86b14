Lanai-DBF integration notes
===========================

Lanai-DBF is one flat ASAP7 macro with an L-shaped outline, 20 SRAM macros inside, two clocks
(``core_clk`` at 709 ps, ``fab_clk`` at 2.5 ns) and two timing modes (``func`` and ``shift``).
The north-east corner of its bounding box is left free for the motion-compensation block's
reference-cache macros. These notes give what the chip needs to place, connect and time it. What
is seen at the ports is given in the Lanai-DBF interface, and these notes repeat it only where
integration depends on it.

Unless a line says otherwise, figures come from ``make handoff`` on the layout of release 1.2,
built by ``make signoff`` in a clean checkout of commit f843f11, and figures of the sign-off from
its whole run on the same build (runs, Sign-off of release 1.2), which ended SIGNOFF PASS. Release
1.2 carries 99 groups of spare cells in its base layers for metal-only changes (plan, Spare
cells); they are tied off and draw 0.001 mW.

Views
-----

``make handoff`` writes every view from the final layout into ``build/handoff/``, and ``make
handoff-check`` reads the LEF, the timing models and the netlists back.

=============================  ======================================================  ==============
view                           content                                                 checked by
=============================  ======================================================  ==============
``lanai_dbf.gds``              merged GDS as the flow writes it                        sign-off
``lanai_dbf.lef``              abstract of the L, signal pins, M8 and M9 supply pins   handoff-check
``lanai_dbf_{ss,tt,ff}.lib``   timing model of the functional mode at each corner      handoff-check
``lanai_dbf.v``                netlist without fill, decap and tap cells               handoff-check
``lanai_dbf_physical.v``       netlist with them                                       handoff-check
``lanai_dbf_{ss,tt,ff}.spef``  parasitics extracted in each corner's session           timing runs
``sdc/``                       ``lanai_dbf_func.sdc``, ``lanai_dbf_shift.sdc`` and     timing runs
                               the ``lanai_dbf_common.sdc`` that both source
``timing/``                    worst paths by group at SS and FF in both modes, and
                               ``summary.txt``
``clones_stages.txt``          every cloned register with its clones, their copy and
                               loads, and the worst slack of each filter and sum
                               stage
=============================  ======================================================  ==============

The mode SDCs are read as sign-off reads them, each on its own with ``lanai_dbf_common.sdc``
beside it. The common file sources the sign-off's SDC helper (``/opt/signoff/sdc.tcl``) for the
mean clock arrival, and takes the tree as built only where ``::clock_tree_built`` is 1, as it
must be for the routed block. The timing models were written from a copy without the
``set_driving_cell`` line (see Clocks).

Outline and notch
-----------------

================================  ===========================
item                              final layout
================================  ===========================
bounding box                      482.544 x 241.380 um
notch (free corner)               x 289.548 to 482.544 um,
                                  y 132.840 to 241.380 um
area of the L                     95,528.7 um2
================================  ===========================

A LEF macro is a rectangle, so ``SIZE`` gives the bounding box and the notch shows only as free
space. The obstructions cover the L on M1 to M7 and stop at the notch's edges. On M1, M2, M3 and
M5 they reach 9 to 17 nm past the south and north edges of the die, where the grid's rails and
straps do. No pin, supply shape or obstruction lies in the notch on any layer, which the LEF
check holds against the DEF. The top can therefore place cells and route on every layer inside
the notch, with its own spacing to the notch's edges.

Signal pins
-----------

Every signal pin is a 0.024 by 0.084 um shape on the die edge, away from the notch's edges.

=====  =====  =====  ===================================================  ====================
side   layer  pins   ports                                                span along the edge
=====  =====  =====  ===================================================  ====================
west   M4     278    ``rec_*``, ``src_*``, ``edge_*``                     y 86.0 to 155.4 um
south  M5     121    ``dbk_*``                                            x 244.2 to 260.2 um
east   M4     73     ``sse_*``                                            y 88.7 to 130.8 um
north  M5     124    ``ahb_*``, clocks, resets, ``scan_*``                x 273.5 to 287.5 um
=====  =====  =====  ===================================================  ====================

The east pins sit on the lower arm, below the notch, and the north pins on the west arm, west
of it. The LEF marks the clock pins ``USE SIGNAL`` as the DEF does.

Supplies
--------

``VDD`` and ``VSS`` are pins on the block's top straps, the only shapes of the grid that the
top connects to:

=====  ==========  ========  ======================================================
layer  direction   width um  straps
=====  ==========  ========  ======================================================
M9     vertical    1.6       40 of ``VDD``, 40 of ``VSS``, 12 um apart for each net,
                             the two nets 6 um apart
M8     horizontal  0.96      34 rows of ``VDD`` and 35 of ``VSS``, some of them in
                             pieces
=====  ==========  ========  ======================================================

The M9 straps over the lower arm stop under the notch. The block's grid joins M8 and M9 to its M5
straps and M1 and M2 rails through via stacks. The top should drop its own grid onto the M9 straps,
or onto both layers, along their whole length.

The specification allows 3% of static drop on each rail inside the block. The drop in the top's
grid comes on top of it.

Static drop inside the block, from the whole sign-off of release 1.6 (ideal supplies on the M9
pin shapes, power from the workload run at TT, 247.7 mW of which the macros' estimate is 169.1
mW):

======  ==================  ====================================================
rail    worst drop          where
======  ==================  ====================================================
VDD     2.008% (14.1 mV)    ``clkbuf_leaf_35_clock_spine_tap_0_clock`` at (80.0, 86.7) um
VSS     1.712% (12.0 mV)    ``hold25871`` at (162.0, 86.4) um
======  ==================  ====================================================

Both worst points lie on the lowest rows of the logic band in the west arm, above the south arm's
macros. The top's drop budget must allow for the block's 2.0% on ``VDD``. Release 1.2 read 2.236%
there, release 1.1 2.069% and release 1.0 2.140%, and the layout before release 1.0's last 3.099%
at a tree buffer at the end of a channel's rails, which were fed from one side (runs, Closure at
the smaller outline).

Power on the workload at TT, from the same run: 247.7 mW, of which 169.1 mW is the macros'
estimate and 78.5 mW the standard cells (release 1.2: 255.7 and 86.6 mW). Of the standard cells,
the clock tree takes 18.0 mW, the registers 39.0 mW, the hold buffers 1.2 mW and the other logic
20.4 mW (``make count``), with 2.7 mW of leakage in all.

Clocks
------

Each clock has one tree from its north pin, and the memory macros are sinks of the ``core_clk``
tree. The port budgets of the SDC count from the mean clock arrival at the block's registers, so
the top's registers that talk to the block should be clocked at the block's mean arrival.

==========  ======  =========================  ==============  =====================
clock       corner  register arrival, ps       mean arrival    model's tree delay
                    (earliest to latest)       ps              min / max, ps
==========  ======  =========================  ==============  =====================
core_clk    SS      473.3 to 517.4             495.7           463.0 / 526.9
core_clk    TT      not timed                  not timed       334.8 / 380.8
core_clk    FF      261.7 to 294.1             280.3           258.5 / 301.6
fab_clk     SS      130.0 to 139.0             137.9           114.5 / 127.9
fab_clk     TT      not timed                  not timed       85.6 / 95.0
fab_clk     FF      71.2 to 77.9               75.9            65.5 / 75.3
==========  ======  =========================  ==============  =====================

The arrivals come from our own routed reports (``make signoff-reports``) and the mean from the
hand-off's timing runs, both with the SDC as sign-off reads it, which drives every input, clocks
included, with a ``BUFx4_ASAP7_75t_L``. The mean is the reference of the port budgets, midway
between each register's early and late arrival and averaged over the registers. The models were
written from a copy of the SDC without that driver, so their tree delays start at the clock pin
itself, and the top's own clock driver takes the driver's place. The table gives the models'
rising tree delay at 20 ps of slew at the pin.

Note that the insertion delay of ``core_clk`` is 215 ps shorter at FF than at SS, and 85 ps
longer at SS than in release 1.1, because the tree of release 1.2 keeps every pin within 60 ps of
slew and its wires within 60 um. A top tree that
balances the block's pin against its own registers at one corner will be off by the difference
in the two trees' scaling at the other, and hold at FF is where the block has least margin.

Using the models:

* Clocks at the top must be propagated. The model carries the block's tree as the clock pin's
  minimum and maximum tree delay, which the timer adds only to a propagated clock.
* The model's delay arcs are nominal, and its setup and hold checks already include the block's
  derates. The top applies the block's cell and net derates (0.95 early, 1.05 late) to the model
  as to its own cells. With this setup, eight port paths at each corner came within 1 ps of the
  block's own paths.
* The output arcs are tables in load and the input checks tables in slew, so the top's own loads
  and slews are timed as they are, within the tables' range.

Port budgets, from the SDC, with the latest data arrival they allow at the block's pins:

==============================================  ====  =========  ======  ==========  ==========
ports                                           dir   clock      budget  latest at   latest at
                                                                 ps      SS, ps      FF, ps
==============================================  ====  =========  ======  ==========  ==========
``rec_*``, ``src_*``, ``edge_*``, ``scan_*``    in    core_clk   280     690.8       513.8
``rec_ready``, ``src_ready``, ``edge_ready``    out   core_clk   280     818.8       641.8
``scan_out[0]`` to ``[14]``                     out   core_clk   280     818.8       641.8
``dbk_*``                                       out   core_clk   320     778.8       601.8
``sse_*``                                       out   core_clk   390     708.8       531.8
``ahb_*``                                       in    fab_clk    1,250   1,359.0     1,309.1
``ahb_*``                                       out   fab_clk    1,250   1,338.0     1,288.1
==============================================  ====  =========  ======  ==========  ==========

An input budget is the time after the clock edge, counted at the block's mean arrival, by which
the data must be at the pin. An output budget is what the block leaves to the outside before the
next edge, so the block drives an output by ``period - budget - 21 ps`` (the setup uncertainty)
after the edge at the mean arrival. "Latest at" adds the mean arrival to these, so it counts
from the edge at the block's clock pin. ``scan_in[15]`` and ``scan_out[15]`` belong to the
``fab_clk`` chain and are timed on ``fab_clk`` with 280 ps. Every port has a hold budget of
0 ps. In shift mode every budget is 3,000 ps on a 10 ns clock.

The layout met every group in our own timing runs of the hand-off (``build/handoff/timing``).
The narrowest margins there were +3.3 ps of setup at SS on the output ports and +1.0 ps of hold
at FF on the input ports. The sign-off's slack check on the same layout passed with +11.4 ps of
setup at SS and +4.4 ps of hold at FF (runs, Sign-off of release 1.2). Flat timing can read hold inside a block a few picoseconds worse than the block alone,
so the top should time hold into and out of the block flat at FF at least once.

The registers behind the ports sit close to the mean arrival, so the budgets hold for each of
them (our own routed reports, ``make signoff-reports``, limit 30 ps):

==========  ======  =================  ==========================  ======================
clock       corner  port registers     arrival min / mean / max    farthest from the mean
==========  ======  =================  ==========================  ======================
core_clk    SS      1,003              473.3 / 490.4 / 504.2 ps    22.5 ps
core_clk    FF      1,003              262.0 / 279.0 / 287.4 ps    18.4 ps
fab_clk     SS      85                 136.8 / 138.0 / 139.0 ps    1.1 ps
fab_clk     FF      85                 71.3 / 75.4 / 77.9 ps       4.6 ps
==========  ======  =================  ==========================  ======================

The sign-off measured at most 37.2 ps of slew at the registers' clock pins (TT, limit 60 ps),
and its own port-register check at most 23.8 ps from the mean arrival (``core_clk`` at SS,
against 35.45 ps). Our own check reads every pin of both trees, gates and buffers included, on
the flow's extraction: 33,191 pins, at most 55.0 ps at SS, 47.1 ps at TT and 43.9 ps at FF, in
both modes (runs, Release 1.2).

Resets
------

Both resets are asserted asynchronously and synchronized inside the block for assertion and
release, two to three cycles after the pin changes (the Lanai-DBF interface, section Resets).

==============  ========  ========================================  ========================
reset           domain    minimum length, both clocks running       bound from the pin
==============  ========  ========================================  ========================
``core_rst_n``  core_clk  32 ``core_clk`` and 8 ``fab_clk`` cycles  709 ps, no hold check
``fab_rst_n``   fab_clk   32 ``core_clk`` and 8 ``fab_clk`` cycles  2,500 ps, no hold check
==============  ========  ========================================  ========================

Each pin needs both lengths, because the other domain also takes its reset through a
synchronizer to clear its side of the handoffs. In shift mode the bound is one shift period
(10 ns) for both. The models give each reset a setup check to its own clock and no hold check.

After a core reset, the senders of the ``rec_``, ``src_`` and ``edge_`` streams must restart at
the first item of a picture. In the SoC these senders share ``core_rst_n`` with the block. A
reset of the register file alone leaves the core running on its last configuration.

Register file
-------------

The register file is an AHB-Lite slave on ``fab_clk``. Its map, responses, wait states and the
configuration handoff to the core are given in the Lanai-DBF interface, section Registers, with
its subsections Responses and Configuration handoff. For integration, the bus ports need their
1,250 ps budgets above, and a write costs one wait state.

Release 1.3 changed the register file in metal alone, and release 1.4 carries the same change
in its base layers: a read of a listed register with
``ahb_hsize`` 0 or 1, at an address aligned to that size, gets a zero-wait OKAY with the whole
register on ``ahb_hrdata`` (the master takes its byte lanes), and the ``ID`` register's version
field reads 2. Releases up to 1.2 answer such reads with the two-cycle ERROR and read version 1,
so software tells them apart by ``ID[15:8]``. Writes must still be words at aligned addresses.
In release 1.3 the ports, pins, outline, base layers and clock tree are release 1.2's. An integrator takes again
the GDS (masks M1 to M7 and V1 to V6 change), both netlists, the SPEF and the timing models at
each corner, since ``ahb_hrdata[8]``, ``ahb_hrdata[9]`` and the address-phase path from
``ahb_hsize``, ``ahb_haddr[0]`` and ``ahb_hwrite`` have new gates. The LEF and the SDC are
unchanged: in the release run of commit 65545f7 both releases' views were built on the same
build, and their LEF and SDC files were byte for byte the same. The views of release 1.3 read
back with no miss, and their own timing's worst hold at FF is +1.1 ps on the input ports
(release 1.2's: +1.0 ps).

Scan
----

The block has 16 mux-D chains, stitched by location in the flow, and no chain mixes the clocks.
The reset synchronizers' first stages and the broadcast clones are left off the chains (a clone
takes its register's scan input and so holds the same value).

========  ==========  ============  ============================  ============================
chains    clock       length        inputs                        outputs
========  ==========  ============  ============================  ============================
0 to 14   core_clk    1,677-1,729   ``scan_in[0]`` to ``[14]``    ``scan_out[0]`` to ``[14]``
15        fab_clk     142           ``scan_in[15]``               ``scan_out[15]``
========  ==========  ============  ============================  ============================

The lengths are from the final layout's chain list (chain 0 1,714, 1 1,719, 2 1,677, 3 1,703,
4 1,703, 5 1,705, 6 1,701, 7 1,704, 8 1,726, 9 1,680, 10 1,729, 11 1,680, 12 1,713, 13 1,690,
14 1,703); the flops behind one clock gate follow each other in their chain. ASAP7's scan flop
has only an inverted output, so the chains invert from stage to stage. The polarity of each
chain from pin to pin is what the scan shift testbench measures on a netlist. On the final
netlist (whole sign-off run) chains 0, 7, 8, 9, 11, 13 and 15 passed with their length and a
true polarity from pin to pin, and the others with their length and an inverted one.

=========  ===========  =============  ==========================================
mode       ``scan_en``  ``scan_mode``  clocks
=========  ===========  =============  ==========================================
func       0            0              ``core_clk`` 709 ps, ``fab_clk`` 2.5 ns
shift      1            1              both at 10 ns
=========  ===========  =============  ==========================================

With ``scan_mode`` at 1 the reset pins drive the internal resets directly. No SDC constrains a
capture mode (``scan_en`` 0 with ``scan_mode`` 1), so at-speed capture is not timed.

The shift SDC holds shift enable at the scan flops' SE pins and not at the ``scan_en`` port.
OpenSTA passes no clock through a clock gate whose SE is held at 1, so a port held at 1 would
leave every flop behind a gate, and its scan input, untimed. The gates' SE paths from
``scan_en`` are timed on its ``core_clk`` budget, and the two register file gates on one shift
period. Under this SDC the open timer times every scan input behind a clock gate of the final
netlist, 19,699 in release 1.6 (``make gated-hold``). An integrator who times the block in shift
mode must keep these case settings on the flops' pins.

Clock gating
------------

Six integrated clock gates (``ICGx2_ASAP7_75t_L``) from the RTL sit inside the block. Each has its
test enable on ``scan_en``, closes between CTUs and when idle, and is opened by its domain's
reset. The top drives none of them.

=========================================  ========  ==============================
instance                                   clock     gates
=========================================  ========  ==============================
``g_slot[0..2].u_gate.u_icg``              core_clk  one slot's copy and sums each
``u_window.u_transpose_gate.u_icg``        core_clk  the source transpose
``u_edge_param.u_table_gate.u_icg``        core_clk  the front-end tables
``u_regs.u_clock_gate.u_icg``              fab_clk   the register file
=========================================  ========  ==============================

Below them, synthesis turns the register enables into 322 more gates of the same cell
(instances named ``*.clockgate$_N``), each for 4 to 32 bits that share an enable: 79 in the
input stage, 99 in the window assembler, 35 in the front end, one in the register file on
``fab_clk``, and 36 in each slot (32 in the transpose, 3 for the sums, 1 in the luma filter),
8,711 register bits in all (synthesis of release 1.6, ``clock_gates.txt``). Their test
enables are on ``scan_en`` too, so shift clocks every flop, and a register behind one is clocked
only in cycles where it loads. The tree builder balances the branches behind them against the
rest, so the mean arrival and the port budgets below count them like any register. The layout
also copies a gate into each of sixteen columns of the band that holds at least eight of its
loads, with the gate's enable and test enable (named after the gate with ``_column`` and the
column's number). Release 1.6 has 143 such copies, so its netlist holds 471 gates.

What rests on the typical-only SRAM models
------------------------------------------

The 20 macros (ten ``fakeram7_256x256``, ten ``fakeram_256x128``) have a typical view only. The
same view is used at SS, TT and FF, with twice the cells' derate on its delays (0.90 early, 1.10
late) and 10% added to its setup checks. Everything that the macros set is therefore an
estimate:

* the paths from macro outputs into their read registers and from the write registers into
  the macros, and the models' minimum period of ``core_clk`` where these paths set it (695.4 ps
  at SS in release 1.0; not read for release 1.1);
* hold into the macros at FF, where the sign-off found the block's least hold slack;
* the macros' share of power and of IR drop (6.0 mW for a line macro and 3.0 mW for a tile macro,
  as estimated in the specification's limits);
* the TT and FF models, inside which the macros keep their typical timing.

No port path started or ended at a macro in a timing run of release 1.0's layout before its
last (fp4) at SS; this was not run again on release 1.1's layout. The macros' outputs are registered inside the block, the line macros' through one 2-to-1 select (the Lanai-DBF
plan, section Implementation notes).

Open items
----------

* DRC ran on two draws of 245 of the die's 1,225 windows; the rest have not been judged.
* Global routing leaves 34 tracks over its stated reserves west of the L's inner corner, with no
  violation after detailed routing (signoff/pending).
* Standard-cell power is 86.6 mW against release 1.2's bound of 82.9 mW (signoff/pending).
* The models hold the functional mode only. Shift-mode timing at the top must use the block's
  SDC and its own timing reports.
* The LEF's obstructions cover M4 and M5 up to the die edge, over the pins' own shapes, as the
  abstract writer draws them. Only the layout tool has read the LEF so far.
* The equivalence of the final netlist is proved in two steps, with each clone paired to its
  source, one way and after one edge of each clock (tools/README.rst); one direct proof of the
  final netlist against the RTL gave no answer.
