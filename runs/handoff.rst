Hand-off views
==============

Release 1.1's views were built by the ``make signoff`` run of commit 75c0136 in its clean clone,
on the signed-off layout (482.5 x 241.4 um, 4 to 32 bits a clock gate): ``make handoff`` took
66 s, ``make handoff-check`` 2 s and passed, and ``make handoff-check-fault`` 3 s and saw each
damaged view fail. The timing summary of those views reads every group met in both modes at SS
and FF (worst setup +5.1 ps at SS and worst hold +6.8 ps at FF, both inside the core), with the
mean arrival of ``core_clk`` at 410.8 ps at SS and 233.8 ps at FF; the clone report reads 1,104
clones, at most 14 loads and none beyond its copy, and a stage spread of 65.6 ps. The Lanai-DBF
integration notes carry these views' figures. The rest of this record is release 1.0's.

``make handoff`` writes the views that chip integration takes into ``build/handoff/``, and
``make handoff-check`` reads them back. We ran both, and ``make handoff-check-fault``, in the clean
clone of commit 162b005 whose ``make signoff`` built and signed off the final layout (483.1 x
241.7 um, the base variant, byte for byte variant fp7 of runs, Closure at the smaller outline),
with four threads, in 88 s for all three targets. The figures below are from that run. The
same targets had run on commit ffd1492 for the layout before the last (variant fp4), whose
figures this record held until then.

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
     their copy; stage spread 68.6 ps against 100 ps

Timing by path group, worst slack in ps (``timing/summary.txt``, functional mode):

==================  ========  =======  ========  =======
group               SS setup  SS hold  FF setup  FF hold
==================  ========  =======  ========  =======
core                +13.6     +5.5     +254.9    +5.1
fabric              +1671.9   +31.4    +2081.9   +10.1
ports in            +48.4     +36.5    +226.6    +13.7
ports out           +42.2     +61.5    +175.5    +26.2
crossing to core    +428.7    none     +568.0    none
crossing to fabric  +494.4    none     +595.7    none
==================  ========  =======  ========  =======

Crossings have no hold check by their constraints. In shift mode every group meets with at least
+500.3 ps of setup, and hold is the same as in functional mode. Mean clock arrival at the
registers: ``core_clk`` 404.3 ps at SS and 229.5 ps at FF, ``fab_clk`` 166.9 ps and 91.0 ps.
These are our own sessions on our own extraction; the sign-off's slack check on the same layout
gave +18.6 ps of setup at SS and +2.0 ps of hold at FF (runs, Sign-off of the final layout).

Filter and sum stages at SS: worst slacks from +13.6 ps to +82.2 ps, a spread of 68.6 ps against
100 ps (fp4: 56.6 ps; fp3: 74.2 ps; the previous layout: 54.0 ps).

Checks
------

.. code-block:: text

   PASS  outline: lanai_dbf class BLOCK 483.084 x 241.650 um against the die 483.084 x 241.650 um;
         notch from x 289.872 and y 132.840 um (DEF)
   PASS  signal pins: every pin has the DEF's layer, shape and direction, on one outer edge off the notch
   PASS  supply pins: VDD 286 shapes, VSS 291 shapes, on M8 and M9 only
   PASS  obstructions: M1 to M7 cover the L (95713.9 um2) and none reaches into the notch
   corner ss
   PASS  dbk_data[0] max: output on core_clk (709 ps): block +132.93 ps, model +132.53 ps, gap -0.40 ps against 3 ps
   PASS  rec_data[0] max: input on core_clk (709 ps): block +859.95 ps, model +859.95 ps, gap -0.00 ps against 3 ps
   PASS  netlist with physical cells: 297958 instances (175748 fill, decap and tap), database 297958
         (175748), DEF 297958 components
   PASS  netlist without physical cells: 122210 instances, 0 of them physical, against 122210 logic
         cells and macros in the database

Every one of the 24 probe paths (four ports, max and min, three corners) stayed within 0.5 ps of
the block. The largest gap was on ``ahb_hrdata[0]`` max at TT (-0.48 ps).

Faults, each of which failed as it must:

.. code-block:: text

   FAIL  signal pins: 1 differ in shape, layer, direction or side, first: ahb_haddr[0]: LEF [('M6', ...
   FAIL  LEF read .../fault/missing.lef: the layout tool stopped, log .../fault/lef_missing/lef.log
   FAIL  obstructions: 1 in the notch, first ['M3 (289.872, -0.017, 483.084, 241.65)']
   FAIL  dbk_data[0] max: output on core_clk (709 ps): block +132.93 ps, model +111.53 ps, gap -21.40 ps against 3 ps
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

* The GDS is copied as the flow wrote it. No check here reads it. The sign-off's DRC and LVS
  passed on the same GDS file in the whole sign-off of the same build (runs, Sign-off of the
  final layout).
* The LEF was read by the layout tool only. No other router or abstract reader has seen it.
* The timing models hold the functional mode only. ``scan_en`` and ``scan_mode`` have no arc in
  them, because the functional SDC holds them at 0.
* The model was compared with the block on eight port paths a corner, not arc by arc.
* The SPEF files of SS, TT and FF come from one set of extraction rules, since the kit has one.
  The three files of the previous layout differed in 177 places in the numbering of a few nets'
  inner nodes. We did not look further.
* The SDC copies were read by the timing runs. They were not read by any other tool.
* That no port path passes a macro rests on one session by hand on the layout before the last
  (fp4) at SS in functional mode, which found no path from an input to a macro pin, and none from a macro to an
  output. It is not part of ``make handoff``.
