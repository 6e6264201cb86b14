Hand-off views
==============

``make handoff`` writes the views that chip integration takes into ``build/handoff/``, and
``make handoff-check`` reads them back. We ran both, and ``make handoff-check-fault``, on commit
ffd1492 for the final layout (variant fp4, 483.1 x 241.7 um, runs, Closure at the smaller
outline) with ``LAYOUT_VARIANT=fp4``, four threads. The figures below are from that run.

The same targets ran earlier on commit b4654ba for two other layouts of the frozen RTL: variant
fp3 (the same outline with the extra strap pair below the notch) and the previous layout
(502.5 x 251.4 um). Nothing in the scripts names a coordinate, and all three layouts went through
unchanged. Every step ran in the layout tool's wrapper (``tools/layout``), each session under
1.5 GB. None needed OpenROAD itself. Times of that earlier run:

============================  ===============  ===============
target                        fp3              previous (base)
============================  ===============  ===============
``make handoff``              74 s             85 s
``make handoff-check``        1 s              1 s
``make handoff-check-fault``  4 s              4 s
============================  ===============  ===============

Views of the final layout
-------------------------

.. code-block:: text

   build/handoff/lanai_dbf.lef: 596 signal pins, supply pins VDD, VSS on M8 and M9, obstructions
     on M1 to M7 outside the notch from x 289.872 and y 132.840 um
   constraints/lanai_dbf_common.sdc:19: removed: set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
   build/handoff/timing/summary.txt: 4 corner and mode runs, 0 failing endpoints
   build/handoff/clones_stages.txt: 368 registers, 1104 clones, worst 14 loads, 0 reaching beyond
     their copy; stage spread 56.6 ps against 100 ps

Timing by path group, worst slack in ps (``timing/summary.txt``, functional mode):

==================  ========  =======  ========  =======
group               SS setup  SS hold  FF setup  FF hold
==================  ========  =======  ========  =======
core                +21.5     +19.0    +244.2    +10.2
fabric              +1680.1   +31.6    +2085.9   +12.0
ports in            +50.0     +39.3    +226.8    +13.6
ports out           +19.2     +63.7    +159.8    +32.8
crossing to core    +429.9    none     +568.5    none
crossing to fabric  +509.0    none     +600.7    none
==================  ========  =======  ========  =======

Crossings have no hold check by their constraints. In shift mode every group meets with at least
+510.5 ps of setup, and hold is the same as in functional mode. Mean clock arrival at the
registers: ``core_clk`` 404.3 ps at SS and 229.3 ps at FF, ``fab_clk`` 167.2 ps and 91.1 ps.
These are our own sessions on our own extraction; the sign-off's slack check on the same layout
gave +25.5 ps of setup at SS and +9.6 ps of hold at FF (runs, Closure at the smaller outline).

Filter and sum stages at SS: worst slacks from +21.5 ps to +78.1 ps, a spread of 56.6 ps against
100 ps (fp3: 74.2 ps; the previous layout: 54.0 ps).

Checks
------

.. code-block:: text

   PASS  outline: lanai_dbf class BLOCK 483.084 x 241.650 um against the die 483.084 x 241.650 um;
         notch from x 289.872 and y 132.840 um (DEF)
   PASS  signal pins: every pin has the DEF's layer, shape and direction, on one outer edge off the notch
   PASS  supply pins: VDD 286 shapes, VSS 291 shapes, on M8 and M9 only
   PASS  obstructions: M1 to M7 cover the L (95713.9 um2) and none reaches into the notch
   corner ss
   PASS  dbk_data[0] max: output on core_clk (709 ps): block +133.22 ps, model +132.82 ps, gap -0.40 ps against 3 ps
   PASS  rec_data[0] max: input on core_clk (709 ps): block +859.95 ps, model +859.95 ps, gap -0.00 ps against 3 ps
   PASS  netlist with physical cells: 299142 instances (175922 fill, decap and tap), database 299142
         (175922), DEF 299142 components
   PASS  netlist without physical cells: 123220 instances, 0 of them physical, against 123220 logic
         cells and macros in the database

Every one of the 24 probe paths (four ports, max and min, three corners) stayed within 0.5 ps of
the block. The largest gap was on ``ahb_hrdata[0]`` max at TT (-0.46 ps).

Faults, each of which failed as it must:

.. code-block:: text

   FAIL  signal pins: 1 differ in shape, layer, direction or side, first: ahb_haddr[0]: LEF [('M6', ...
   FAIL  LEF read .../fault/missing.lef: the layout tool stopped, log .../fault/lef_missing/lef.log
   FAIL  obstructions: 1 in the notch, first ['M3 (289.872, -0.017, 483.084, 241.65)']
   FAIL  dbk_data[0] max: output on core_clk (709 ps): block +133.22 ps, model +111.82 ps, gap -21.40 ps against 3 ps
   FAIL  Liberty read .../fault/liberty_cut/lanai_dbf_ss.lib: the layout tool stopped, log ...
   FAIL  netlist read .../fault/netlist_cell/lanai_dbf.v: the layout tool stopped, log ...
   FAIL  netlist read .../fault/netlist_cut/lanai_dbf.v: the layout tool stopped, log ...
   handoff-check-fault: every check failed on its damaged views

How the model is to be read
---------------------------

The first comparison of the model with the block missed by far, because the model and the
block had been timed in different ways. The model holds the clock tree as its clock pin's
insertion delay, which the timer adds only to a propagated clock. Its delay arcs are nominal
while its setup and hold checks already carry the block's derates. With the top's clocks
propagated and the block's 5% cell and net derates applied to the model, the gaps closed:

=========================================  ====================  ====================
timing of the model (previous layout, SS)  ``dbk_data[0]`` max   ``dbk_data[0]`` min
=========================================  ====================  ====================
ideal clock, no derate                     +505.65 ps            -389.45 ps
propagated clock, no derate                +28.29 ps             +27.66 ps
propagated clock, block derates            -0.69 ps              -0.09 ps
=========================================  ====================  ====================

The Liberty check now sets up its wrapper this way and reads the derates from the block's SDC.
The integration notes say the same for the top.

What was not checked
--------------------

* The GDS is copied as the flow wrote it. No check here reads it. The sign-off's DRC (one window
  draw) and LVS passed in the whole sign-off of commit ffd1492 (runs, Sign-off of the final
  layout) on a GDS of the same layout, rebuilt from a clean checkout: its DEF is the same byte
  for byte, and the two GDS files differ only in the date fields of their library record and
  296 structure records (a record-by-record comparison).
* The LEF was read by the layout tool only. No other router or abstract reader has seen it.
* The timing models hold the functional mode only. ``scan_en`` and ``scan_mode`` have no arc in
  them, because the functional SDC holds them at 0.
* The model was compared with the block on eight port paths a corner, not arc by arc.
* The SPEF files of SS, TT and FF come from one set of extraction rules, since the kit has one.
  The three files of the previous layout differed in 177 places in the numbering of a few nets'
  inner nodes. We did not look further.
* The SDC copies were read by the timing runs. They were not read by any other tool.
* That no port path passes a macro rests on one session by hand on the final layout at SS in
  functional mode, which found no path from an input to a macro pin, and none from a macro to an
  output. It is not part of ``make handoff``.
