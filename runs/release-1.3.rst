Release 1.3
===========

Release 1.3 changes the register file in metal alone on release 1.2's routed database (the
layout of commit f843f11, variant r19 byte for byte). A read of a listed register with
``ahb_hsize`` 0 or 1, at an address aligned to its size, gets a zero-wait OKAY with the whole
register on ``ahb_hrdata``, and the ``ID`` register's version field reads 2. Writes other than
words, misaligned accesses and sizes above 2 still get the two-cycle ERROR. This page records the
runs of the ECO on the release 1.2 database in the working build, two mends made after them, and
the release run: ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 65545f7,
which signed off both release 1.2 and the ECO (last section; runs, Sign-off of release 1.3).

The change
----------

The RTL, bench and document changes are patches in eco/ (``rtl.patch``, ``bench.patch``,
``four_state.patch``, ``doc.patch``), applied by ``make eco-source`` to a copy in build/eco. Only
the address-phase fault term of ``lanai_regs`` and the ID constant change. With the old size and
alignment term S, the new one is S' = S & (hwrite | hsize[2] | hsize[1] | (hsize[0] & haddr[0])),
so writes keep S. Read-data bit 8 loses the ID read's term and bit 9 gains it.

* ``make eco-synth`` synthesized the patched RTL (81,677 cells against 81,329 of the frozen RTL,
  the register file's 695 cells among them), and ``make eco-equivalence`` proved it equal to the
  patched RTL (EQUIVALENT, 4,309 of 4,309 points). The same job on the frozen netlist failed at
  exactly ``ahb_hrdata[8]``, ``ahb_hrdata[9]`` and the D input of ``u_regs.data_fault``.
* ``make eco-bench``: the patched bench on the patched RTL passed all 12 runs. The locked bench
  on the patched RTL failed ``+test=ahb`` alone, with 11 errors: 5 ``ahb read`` (the ID reads
  0x4C44_0203 where 0x4C44_0103 is expected), and 2 each of ``ahb case``, ``ahb response`` and
  ``ahb error data`` (the byte and halfword reads of ``PICTURE`` now get OKAY). The patched bench
  on the frozen RTL failed ``+test=ahb`` alone as well, with 145 errors, all on the new checks.

Mapping and hold
----------------

``scripts/eco_map.py`` finds the cells of the old cones by the names that synthesis gave them
and the AHB inputs where the old cone reads them behind their port buffers, takes the nearest
spare groups with free cells, and writes the edits:

.. code-block:: text

   fault term: group input26, 3.1 um from u_regs._0778_
   read data: group regs0, 7.1 um from _12115_
   size term u_regs._0178_ into u_regs._0778_/B
   read bit 8 net927, bit 9 net928, ID read inverted _10257_
   tied _12114_/A to spare_regs0_low; its Y is open
   edits 52

The size term takes five gates of group input26 (NAND2 of hsize[0] and haddr[0], NOR2 of hwrite
and hsize[2], NAND2 of the two, OAI21 with hsize[1] and S, and an inverter). Read-data bit 8 keeps
its driver behind a NAND2 with the ID read's inverse and an inverter; bit 9 is driven by a NAND2
of its old source and the ID read's inverse, and its old inverter is tied as a spare. That is
eight spare cells and no cell added, moved or resized.

Hold at FF was read before any wire was drawn (``flow/eco_hold.tcl``, placement estimates, 0 ns
minimum input delay on the AHB inputs). On the base the worst path into ``data_fault`` started at
``ahb_haddr[3]`` with +21.3 ps. After the mapping the shortest new branch, ``ahb_hsize[1]``
through the OAI21 and the inverter, read +15.7 ps, about 10 ps less than its old path through an
inverter and the OR5, and every other input of the change gained. Bits 8 and 9 read +74.0 and
+76.9 ps. No delay cell was needed.

Routing
-------

``make eco-layout`` routed only the ECO's 19 nets: the 7 new nets, the 5 AHB input nets and the
old size term that gained loads, the ID read's inverse and bit 9's old source, the two read-data
nets that got new drivers, and the two groups' tie nets. Every other net was held as special
wiring in a scratch layout and the routed nets were spliced back (runs, in the route step's
compare):

.. code-block:: text

   PASS  cells, their masters and places: 280814 the same
   PASS  nets outside the ECO: 122312 nets (2 special) keep their wires, vias and pins
   PASS  router DRC: 0 violations on lanai_dbf.def
   INFO  layers the ECO touched: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

The masks that change are M1 to M7 and V1 to V6; M8, M9, V7 and V8 are release 1.2's.

The ECO's sign-off configuration (signoff/lanai_dbf_eco.toml) holds the ports, pins and their
order, the outline, the placement, the base layers and the clock tree, and the wires and vias of
M1 to M9 with exactly those 19 nets excepted. Its frozen check passed (25 of 25 items). On a copy
of the ECO's DEF in which one other net (``_00001_``) was moved by a track, it failed:

.. code-block:: text

   FAIL  frozen       20 of 25 items passed, 181 s
           fail layer/M1: 1 changes: _00001_ (VIA12 new at 278.163 225.405)
           fail layer/V2: 1 changes: _00001_ (VIA23 new at 278.757 225.063)

(That fault ran on the trial layout r12, whose ECO edits and nets are those of r19.)

Checks on the ECO's netlist
---------------------------

* Equivalence, our own two steps: the patched RTL's netlist against the patched RTL, then the
  ECO's netlist against that netlist with every clone paired to its source and the 99 spare flops
  left unpaired. Both EQUIVALENT.
* Four-state, with the patched four-state bench: 6 passed, 0 failed (the patched RTL, its netlist
  and the ECO's netlist, each with both bus variants).
* Scan shift, capture and window latency (``make eco-netlist-checks``, release 1.2's chain
  list): 5 passed, 0 failed; window latency 29 cycles over three runs.
* Hand-off views of release 1.3 (``make eco-handoff``, from a database made from the ECO's DEF
  with the notch's properties of the base): built, and ``make eco-handoff-check`` read them back
  with no miss (LEF against the DEF, each corner's model against the block's own port paths,
  both netlists linked). The hand-off's own timing runs on that database met every group at SS
  (worst +3.5 ps of setup, on the output ports) and every group at FF but one input path:
  ``scan_in[5]`` into a scan input of ``g_slot[2].u_copy.u_luma`` at -0.4 ps of hold in func
  mode. The ECO did not touch that path, and the same group read +1.0 ps on release 1.2's hand-off
  from the flow's own database, whose mean arrival at FF was 280.3 ps against 289.8 ps here. The
  cause, found later, was the DEF-made database's extraction (below, Two mends after the runs
  above).
* The locked testbench on the ECO's netlist (``make eco-locked-bench``, the kit's cell models,
  four runs at a time, 51 s to 2,016 s a run): 11 passed, 1 failed. ``+test=ahb`` failed with
  the same 11 errors, line for line, as the locked bench on the patched RTL (5 ``ahb read`` on
  the ID value, 2 each of ``ahb case``, ``ahb response`` and ``ahb error data`` on the byte and
  halfword reads of ``PICTURE``), and every other run passed:

  .. code-block:: text

     INFO  test=ahb: fail, 11 errors
     INFO  test=workload: pass
     PASS  bench on the judged design: failing runs ['test=ahb'], 11 errors, each as on the reference

  The comparison (``scripts/compare_bench.py``) first read every run as failing on both sides,
  because the simulator prints its statistics after the bench's last line, and passed; it was
  mended and run again on the same logs. With the allowed kinds narrowed to ``ahb read`` it fails.

Two mends after the runs above
------------------------------

Both were found on the working build after the runs above and mended before the release run;
the runs above used the earlier route and database.

*Hand-off extraction.* The hand-off views are extracted from a database that
``flow/eco_odb.tcl`` makes from the ECO's DEF. A database made so from release 1.2's own final
DEF, unchanged, gave the -0.5 ps at ``scan_in[5]`` too, where the flow's database of the same
layout gave +1.0 ps: the cause lay in the DEF's reading, not in the ECO. The two FF extractions
had the same total capacitance (320.28 pF) but 66.97 against 53.36 MOhm of resistance, 27.7 Ohm
against 17.2 Ohm where a wire meets a pin, and a core_clk arrival at the registers of 289.7
against 280.3 ps. The DEF-made database had no resistance on any layer or cut, where the flow
had set them from the platform's RC table (V1 to V3 17.2 Ohm a cut, for one); the sign-off's own
extraction of the ECO read 54.16 MOhm. ``eco_odb.tcl`` now reads M1 to M9 and V1 to V8 from the
base database with the notch properties and sets them again, and fails on a layer without
resistance (it did once, on V0, before the list was held to the platform's layers). Rerun on
release 1.2's DEF: the same resistance as the flow's database, +1.0 ps and 280.3 ps.

*Clock rule spacing.* The ECO route holds every other net as special wiring, and the router
keeps new wires at a layer's own spacing from such wiring, not at the clock nets' rule of twice
that. The compare of the route step now measures every metal shape of the ECO nets against
every shape of the 54 nets with a non-default rule. On the route above it failed:

.. code-block:: text

   FAIL  ECO nets' spacing to non-default rule nets: 11 shapes too near: eco_size_low to
         core_clk on M4: 24 of 48; ... spare_input26_low to clknet_0_core_clk on M4: 24 of 48; ...

Both nets run by group input26, under the core_clk trunk. The scratch DEF now holds a blockage
around each metal shape of those nets (2,279 of them), widened by the rule's spacing less the
layer's own and given the layer's least width, so that the router's own spacing to the blockage
is the rule's to the wire. The route of the same edits on release 1.2's DEF (``make eco-route``
into a trial folder, 75 s):

.. code-block:: text

   PASS  router DRC: 0 violations on lanai_dbf.def
   PASS  nets outside the ECO: 122312 nets (2 special) keep their wires, vias and pins
   PASS  base: ECO nets' spacing to non-default rule nets: 345 metal shapes ...; nearest
         spare_input26_low to clknet_0_core_clk on M2, 180 of 36 in DEF units
   PASS  ECO nets' spacing to non-default rule nets: 692 metal shapes ...; nearest eco_size_low
         to clknet_0_core_clk on M6, 96 of 64 in DEF units
   INFO  layers the ECO touched: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

``make eco-route-fault`` adds a wire to an ECO net one rule's spacing across from a clock wire;
the spacing item fails on it (``_10257_`` to ``_08695_`` on M3: 18 of 36), and the three older
faults still fail.

The ECO's sign-off
------------------

``signoff run signoff/lanai_dbf_eco.toml -D variant=r19`` on the working build (release 1.2's
layout as r19, the ECO's DEF, GDS and netlist of the earlier route, before the mends above;
3,838 s, without ``--record``) passed every check but the record:

.. code-block:: text

   PASS  frozen       25 of 25 items passed, 375 s
   PASS  lvs          7 of 7 items passed, 558 s
   PASS  slack        36 of 36 items passed, 1231 s
   PASS  bench        16 of 16 items passed, 1237 s
   PASS  equiv        6 of 6 items passed, 2011 s
   PASS  gatesim      24 of 24 items passed, 2512 s
   PASS  rtl          7 of 7 items passed, 2977 s
   PASS  mutants      2 of 2 items passed, 3559 s
   PASS  drc          3 of 3 items passed, 3838 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for lanai_dbf_eco: run once with --record, and commit it
   SIGNOFF FAIL lanai_dbf_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Setup at SS +11.4 ps and hold at FF +4.5 ps (release 1.2: +11.4 and +4.4 ps), power 255.7 mW,
IR drop 2.236%, port registers 23.8 ps from the mean, clock slew at the registers 37.2 ps at TT:
the figures of release 1.2, as a change of eight gates in the register file leaves them. The
record failed because the configuration had no row in runs/signoff.csv yet; the release run
wrote it.

The release run
---------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 65545f7 (both mends in), with
an empty HOME, 12,635 s in all (runs, Sign-off of release 1.3, has every check's line):

.. code-block:: text

   SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lanai_dbf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   34 passed, 0 failed

The route in the release build gave the trial route's DEF of the mends above byte for byte
(SHA-1 0f63ad17e32dadc1f4ef22e68926a6f2f65d7552): router DRC 0, 122,312 nets unchanged, nearest
ECO shape to a clock rule's net 96 of 64 nm on M6, and the same layers touched, M1 to M7 and V1
to V6. Frozen figures: 0 cells added, removed, resized or moved; 19 nets rerouted; changes
allowed by the exceptions M1 18, V1 18, M2 19, V2 19, M3 19, V3 17, M4 17, V4 12, M5 12, V5 4,
M6 4, V6 3, M7 3; none on V7 to M9. Slack: setup +11.4 ps at SS, hold +4.5 ps at FF. The
locked testbench on the ECO's netlist failed ``+test=ahb`` alone, with the patched RTL's 11
errors; four-state 6 of 6; scan and latency 5 of 5; our own equivalence EQUIVALENT. The hand-off
views of release 1.3 read back with no miss, and their timing now reads +1.1 ps of hold at FF on
the input ports (release 1.2's hand-off in the same run: +1.0 ps).
