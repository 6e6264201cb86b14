Metal-only ECO
==============

Every Lanai-DBF layout carries spare groups in its base layers (two NAND2, two NOR2, two
inverters, an AOI21, an OAI21, an XOR2, a BUFx2 and a scan flop on one tie cell, listed in the
layout's ``spare_groups.txt``). A change after release is made on the routed database by moving
pins onto spare cells and routing only the nets that the move touches, so that every mask below
M1 and every other wire and via stay as they were. Release 1.3 was built with this flow from its
own commit, 65545f7.

The Makefile reads ``eco/eco.mk`` and ``eco/route.mk``. Runs use ``ECO_THREADS`` threads (3) on
the CPUs in ``ECO_CPUS``.

Edits
-----

The route reads a file of edits, one a line, with instance, pin and net names as the DEF writes
them, escapes included:

=========================  ============================================================
edit                       effect
=========================  ============================================================
``create_net NAME``        a new net, which must not exist
``disconnect INST PIN``    takes the pin off its net
``connect INST PIN NET``   puts a free pin on the net
``reroute NET``            routes the net again without a change of pins
=========================  ============================================================

Every net that an edit names or takes a pin from is an ECO net. It loses all of its wires and is
routed again whole. An edit on a supply or special net stops the run.

Route
-----

``make eco-route ECO_BASE_DEF=... ECO_EDITS=... ECO_OUT=...`` runs these steps, each with its log
beside ``ECO_OUT``:

#. The edits on the base DEF (``flow/eco_edit.tcl``), which writes the patched DEF, its netlist
   and the list of ECO nets.
#. A scratch DEF in which every other net is special wiring (``scripts/eco_splice.py hold``). The
   router keeps only a layer's own spacing to special wiring, so every metal shape of a net with
   a non-default rule also gets a blockage widened to the rule's spacing.
#. Global and detailed routing of the ECO nets alone on M2 to M7 (``flow/eco_route.tcl``). A cell
   added by the router stops the run.
#. The splice of the new wiring into the patched DEF (``scripts/eco_splice.py splice``), router
   DRC of the whole result (``flow/eco_drc.tcl``) and the GDS stream. The stream runs in the
   result's folder, because the ``.lyt`` finds its LEFs from there.
#. The compare with the base (``scripts/eco_wires.py``): statements, cells and ports unchanged,
   every other net's wires, vias and pins unchanged, each ECO net joined in one piece, the ECO
   nets' spacing to the non-default rule nets, and every via of the DEF placed in the GDS.

``make eco-route-fault`` with the same ``ECO_BASE_DEF`` and ``ECO_OUT`` runs the checks on
damaged copies of the result. Each must fail:

========================================  =================================================
damage                                    expected failure
========================================  =================================================
a held net moved by one track             compare (nets outside the ECO) and router DRC
an ECO net without its last via           compare (ECO net joined)
an ECO net wire one rule's spacing from   compare (spacing to non-default rule nets)
a wire of a non-default rule net
the net list without its last net         compare names that net
a GDS streamed with a ``.lyt`` made for   compare (GDS vias)
the repository's folder
========================================  =================================================

Stand-in edit
-------------

Between functional changes the flow runs on every new base with a stand-in edit that changes no
function. One register file net is driven again through two spare inverters: its driver moves to
a new net ``standin_source`` into the first inverter, a second new net ``standin_inverted`` joins
the two inverters, and the second inverter drives the net's old loads. The inverters' inputs come
off their group's tie net.

``flow/eco_standin.tcl`` picks the net and the group from the base's routed DEF by query, so the
rule holds on any synthesis of the same RTL:

- The registers on ``fab_clk`` are found by walking the clock tree from the port through
  buffers, inverters and clock gates.
- The net is the D net of the first ``u_regs`` register on ``fab_clk`` in name order whose net
  has one driver inside ``u_regs``, no port, and only D pins of ``u_regs`` registers on
  ``fab_clk`` as loads.
- The group is the one, among those listed in ``spare_groups.txt`` with two free inverters (input
  on the group's tie net, output open), whose two inverters' midpoint is nearest to the centre of
  the net's pins, by Manhattan distance.

The inverter master is read from ``SPARE_MIX`` in ``flow/config.mk``. The script writes the edits,
the net's loads as hold endpoints and ``selection.txt`` in ``build/standin``.

The stand-in is no release and has no sign-off of its own. Only the sign-off command's frozen
check judges it, against the base's final DEF. Its configuration is written by
``scripts/eco_frozen.py`` from ``eco/standin.toml.in`` with the routed net list as the frozen
table's exceptions: the driven net, the two new nets and the group's tie net. The generated
``build/standin/lanai_dbf.toml`` keeps the level name ``lanai_dbf`` and includes
``signoff/lanai_dbf.limits.toml``. Its keep list includes ``logic``, which allows inverter pairs
and so holds the stand-in to an unchanged function.

===========================  ===================================================================
target                       action
===========================  ===================================================================
``standin-edits``            the selection above on the base
``standin-route``            hold at FF on placement estimates on the base, ``eco-route`` into
                             ``build/standin/lanai_dbf.def``, hold again on the patched DEF; a
                             negative hold slack fails
``standin-route-fault``      ``eco-route-fault`` on the stand-in's result
``standin-frozen``           the configuration from the template, then ``signoff run ... --only
                             frozen --out build/signoff-standin -j 2``
===========================  ===================================================================

``STANDIN_VARIANT`` names the base's layout variant (``base`` by default, which ``make signoff``
builds and on which it runs the four targets in this order).

Results
-------

The four targets ran on release 1.2's layout (variant r19 of runs, Release 1.2) from 5fd6100+,
with three threads on CPUs 0 to 2:

=============================  ================================================================
item                           result
=============================  ================================================================
net                            ``u_regs._0451_``, D of ``u_regs.config_hold[0]``, driven by an
                               AO32x1, one load
group                          ``input13``, 9.5 um from the net
hold at FF at that D pin       +39.6 ps on the base, +57.6 ps after the edits
router DRC                     0 violations
compare                        0 misses: 122,322 other nets unchanged, the four ECO nets joined
                               with changes on M1 to M7, the nearest new wire 800 nm from a clock
                               net on M7 (rule 64 nm), 67 vias of the ECO nets in place in the GDS
route faults                   each of the five failed as expected
frozen check                   ``PASS  frozen  26 of 26 items passed``; nets rerouted 4, cells
                               added, removed, resized and moved 0, logic 0 changes
frozen check, tie net left     ``FAIL  frozen  19 of 26 items passed``, on M1 to M4 and V1 to V3
out of the exceptions          at ``spare_input13_low``
=============================  ================================================================

The selection took 1 s, the route with both hold reads 85 s, the faults 135 s and the frozen
check 199 s. A second run of ``standin-route`` gave the same DEF byte for byte (SHA-1
6738a879a51cac6fb218fa49bd301c9532cdd3f6). The frozen check with the tie net left out was run by
hand and is not a make target. In ``eco-route-fault`` the compare is given the list without its
last net (here ``u_regs._0451_``) and fails on that net.

Setup on the new path was not read. Every net name of the run was free of DEF escapes, so an
exception written for a name such as ``u_regs.settings\[3\]`` has not been seen by the frozen
check.

Release 1.3's metal change
--------------------------

Release 1.3 changed the register file in metal alone on release 1.2's routed database. Its
patches, map, scripts and sign-off configuration are kept in eco/release-1.3 as they stood. They
are outside the build and CI, and they run at commit 65545f7, where ``make eco-layout`` and
``make signoff`` use them from their places then (eco/, flow/, scripts/ and signoff/). The head
carries that change in its RTL, so its layout needs none of them.
