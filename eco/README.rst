Release 1.3 change
==================

Release 1.3 lets software read a register with a byte or halfword transfer, and the ``ID``
version field reads 2. A read with ``ahb_hsize`` 0 or 1 at an address aligned to that size gets
a zero-wait OKAY with the whole register on ``ahb_hrdata``, as a word read does. Narrow writes,
misaligned accesses and sizes above 2 still get the two-cycle ERROR with read data 0 and no
effect (Lanai-DBF interface, Registers). Nothing on the ``core_clk`` side changes, and the change
adds no flop and no crossing.

The RTL stays frozen (Lanai-DBF plan, RTL freeze), so we keep the change as patches in this
folder. The make targets below apply them to a copy of the sources in ``build/eco/source``.

====================  =======================================================================
patch                 content
====================  =======================================================================
``rtl.patch``         ``address_fault`` and ``ID_VALUE`` in ``lanai_regs``
``doc.patch``         the interface's Registers paragraph, the ``ID`` row and the Responses list
``bench.patch``       the testbench's checks of narrow reads and of the version
``four_state.patch``  the four-state bench's check of the ``ID`` version
====================  =======================================================================

Targets
-------

The Makefile reads the targets with ``-include eco/eco.mk``.

===================  ======================================================================
target               action
===================  ======================================================================
``eco-source``       copies ``rtl/``, ``tb/``, ``doc/``, ``tests/cases`` and
                     ``design.json``, applies every patch here with no fuzz, and points
                     the copy's ``design.json`` at the copied files by paths from the
                     repository root
``eco-synth``        ``make synth`` on the copy, into ``build/eco/synth`` with its own
                     stages and RTL copy
``eco-equivalence``  ``make equivalence`` of ``build/eco/synth/lanai_dbf.v`` against the
                     patched RTL
``eco-bench``        the patched testbench on the patched RTL in Verilator, from a folder
                     where the copy's paths resolve as they do from the root
===================  ======================================================================

The layout targets (``eco/eco.mk`` and ``eco/route.mk``) work on release 1.2's final DEF:

==========================  ================================================================
target                      action
==========================  ================================================================
``eco-map``                 ``scripts/eco_map.py`` maps the change onto the nearest spare
                            groups and writes the edits (connect, disconnect, create a net)
``eco-layout``              hold at FF on placement estimates before and after the edits
                            (``flow/eco_hold.tcl``; a negative slack stops the ECO), then
                            ``eco-route``
``eco-route``               the edits on the base DEF (``flow/eco_edit.tcl``), a scratch DEF
                            where every other net is special wiring and blockages keep new
                            wires at the clock rule's spacing (``scripts/eco_splice.py
                            hold``), routing of the ECO's nets alone (``flow/eco_route.tcl``),
                            the splice into the patched DEF, router DRC, the GDS stream, and
                            the compare with the base (``scripts/eco_wires.py``): cells,
                            ports, every other net's wires and vias, each ECO net joined, its
                            spacing to the clock nets, and the GDS vias
``eco-route-fault``         the compare and the router DRC on damaged copies: a held net
                            moved, an ECO net opened, a wire beside a clock wire, a short net
                            list, a GDS streamed from the wrong folder
``eco-four-state``,         the four-state run, the scan shift, capture and latency checks,
``eco-netlist-checks``,     our own two-step equivalence and the locked testbench on the
``eco-equivalence-final``,  ECO's netlist; the locked bench must fail exactly as on the
``eco-locked-bench``        patched RTL
``eco-database``,           a database of the ECO's DEF with the base's notch properties and
``eco-handoff``,            layer resistances, the hand-off views of release 1.3 and their
``eco-handoff-check``       read-back
==========================  ================================================================

``make signoff`` runs these after release 1.2's checks, with the ECO's own sign-off
configuration ``signoff/lanai_dbf_eco.toml`` between the route and the netlist checks.

The copy is assembled in ``build/eco/source.new`` and moved into place only when every patch
has applied, so a failed patch leaves no ``build/eco/source`` behind. A copy of the sign-off
configuration whose ``design`` is ``build/eco/source/design.json`` reads the patched files. With
``--only design,bench`` the sign-off command compiled ``build/eco/source/rtl`` and
``build/eco/source/tb`` from such a copy.

Logic difference
----------------

Only the fault term that ``data_fault`` samples in the address phase changes, together with two
read-data bits of ``ID``. The old size and alignment term S becomes S', and the fault is then
S' | !listed | (hwrite & !writable) as before:

.. code-block:: text

   S  = hsize[2] | !hsize[1] | hsize[0] | haddr[1] | haddr[0]
   S' = S & (hwrite | hsize[2] | hsize[1] | (hsize[0] & haddr[0]))

For a write S' equals S, so the write strobes, the write wait state and the clock gate enable
keep their logic. ``ahb_hrdata[8]`` loses the term of an ``ID`` read and ``ahb_hrdata[9]`` gains
it. The equivalence job found exactly these three points when it compared the netlist of ``make
synth`` with the patched RTL (see Results).

Results
-------

We ran the targets on commit 699f08c with the patches of this folder (699f08c+), on four cores.
The equivalence job also ran with the netlist of ``make synth`` in place of the new one, where it
must fail, and the frozen testbench ran on the patched RTL with ``ECO_PATCHES="eco/doc.patch
eco/rtl.patch"``.

====================================  ==============================================================
run                                   result
====================================  ==============================================================
``make synth``, frozen RTL            81,349 cells, 25,691 registers, 54,638.8 um2, 695 cells in
                                      ``u_regs``
``make eco-synth``                    81,677 cells, 25,691 registers, 54,655.5 um2, 695 cells in
                                      ``u_regs``
``make eco-equivalence``              EQUIVALENT, 4,309 of 4,309 points, 51 s
the same on ``make synth``'s netlist  NOT-EQUIVALENT at ``ahb_hrdata[8]``, ``ahb_hrdata[9]`` and the
                                      D input of ``u_regs.data_fault``
``make eco-bench``, frozen testbench  11 of 12 runs pass. ``+test=ahb`` fails on 5 ``ID`` reads and
                                      on byte and halfword reads of ``PICTURE`` (3 errors each)
``make eco-bench``                    12 of 12 runs pass
sign-off, design and bench            design 14 of 14, bench 16 of 16
====================================  ==============================================================

The 328 extra cells lie outside ``u_regs``, mostly in the three copies and the window. The
frozen RTL synthesized from a folder as deep as the copy gave the netlist of ``make synth`` byte
for byte, so the RTL edit and not the paths moves the whole netlist. The new netlist therefore
serves as the equivalence reference of the ECO and not as a template for its gates. In ``u_regs``
18 of the 695 cells are of other types, and synthesis rebuilt the fault cone around two AO221
gates. On the netlist of ``make synth`` the same function takes three gates and a tie cell. An
OR3, an AO21 and an AND2 make S', and the tie with one INVx1 changed to a NAND2x1 moves the
``ID`` term from bit 8 to bit 9.

Status
------

The table above is the first run of the source targets. The layout, its checks and the ECO's
sign-off are recorded in the runs' Release 1.3 page, which also names the mends made after the
first layout (the hand-off database's layer resistances and the clock rule's spacing).
