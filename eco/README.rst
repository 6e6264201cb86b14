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

Open items
----------

* The sign-off's gate simulation, coverage, mutants, equiv and rtl checks have not been run on
  the patched design.
* The gate change above was proved only as a hand edit of the netlist of ``make synth``
  (EQUIVALENT, 4,309 of 4,309 points). The final layout netlist has not been edited or proved.
