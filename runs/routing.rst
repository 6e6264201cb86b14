Clock trees, routing and the first sign-off
============================================

The placed design of commit b8e5e74 was taken through the clock tree, global and detailed
routing, fillers and the GDS merge, and the sign-off command was run on each routed layout. A
layout run from the synthesized netlist to GDS takes four to six minutes on eight threads. Each
variant below is one such run; sign-off figures come from ``signoff run`` with
``-D variant=NAME`` (``--only`` on the first two, in full on r7).

First route (variant cts2)
--------------------------

The stock repair steps with our tree hook reached GDS with no router violation and 1,247
tracks of global-route overflow, all on edges with free tracks. Sign-off found:

.. code-block:: text

   fail setup/func/SS: -0.080855 ns, g_slot[0].u_sse.stage1_difference[9][6] to
        g_slot[0].u_sse.stage2_square[9][18]; 141 of 55386 endpoints miss, by 2.617 ns in all
   fail hold/shift/SS: -0.16137 ns, fab_rst_n to u_regs.u_sync_fab_reset.first_stage
   fail output_hold/shift/SS: -0.18633 ns, u_regs.status_pictures[15] to scan_out[15]
   fail slew/func/SS: 18 pins over; worst g_slot[1].u_gate.u_icg/SE 0.4164 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

* The setup misses were weak cells after long wires, found only on extracted parasitics. A
  timing ECO on the routed database now follows detailed routing (``flow/route_eco.tcl``).
* In shift mode the reset pins were timed as port paths on core_clk, and scan_in[15] and
  scan_out[15] on core_clk while the fab_clk chain holds them. The shift constraints now treat
  the resets as asynchronous inputs bounded by one shift period, and put the last chain's ports
  on fab_clk.
* The clock gates' test enables hung on the scan_en pin's own net. The scan enable tree now takes
  every reader of scan_en.
* Port buffering had left out core_rst_n. Every data input that still meets logic gets a buffer
  after placement.

Line macro order (variant r3)
-----------------------------

With the ECO, setup misses moved to the line macros' reads:

.. code-block:: text

   fail setup/func/SS: -0.039416 ns, g_line[7].u_ram.u_macro/rd_out[152] to
        u_window.chain_data[3][152]; 290 of 57362 endpoints miss, by 4.197 ns in all
   fail slew/func/SS: 244 pins over; worst u_window.broadcast_step_luma[15]_clone0_0/SE 0.3867 ns

Chain register 3 selects between line macros 6 and 7, and the macro script had placed macros by
write bus (all even lines in row A, the odd ones mostly in the lower arm), so macro 6 stood in
row A and macro 7 in the lower arm, about 250 um apart. The macros now face each other by read
pair (plan, Floorplan). The scan enable slews came from clones that share their register's
scan enable net, which repair never saw because the functional constraints hold scan_en at 0.
The layout flow now reads the functional SDC with scan_en free.

Two runs that were stopped (r5, r6)
-----------------------------------

With scan_en free but still timed as a core_clk input, its paths into the fab_clk registers'
scan enables crossed clocks with 22 ps between edges (-483 ps at placement), and the tree
step's repair spent itself on them (WNS -474 ps after the tree, 39,839 cells changed). Both
runs were stopped. The flow constraints now take the core_clk budget off scan_en and bound its
paths by one core_clk period from the pin.

Routed and signed off (variant r7)
----------------------------------

=================================  ===========  ===========  ==========
figure                             cts2         r3           r7
=================================  ===========  ===========  ==========
setup WNS after the ECO, ps        no ECO       -37.6        +8.1
sign-off setup, func SS, ps        -80.9        -39.4        met
sign-off hold, every mode          shift fails  met          met
global-route overflow, tracks      1,247        2,410        1,161
router violations                  0            0            0
=================================  ===========  ===========  ==========

On r7 the full sign-off passed slack in both modes at SS, TT and FF, electrical limits,
parasitics, corners, placement, macros, grid, routing and LVS. It failed structure (unread
inputs and constant outputs not yet listed) and crossings: 797 unlisted crossings, 725 of them
from the raw reset pins. Synthesis had built each reset's scan bypass with the consensus term of
its select, through which the pin reached every register that the reset clears even with
scan_mode at 0. The bypass is now one instantiated cell (variant r9), and the crossings, the
unread inputs and the constant outputs are listed in the sign-off configuration.

Final layout (variant r9, rebuilt by make signoff)
--------------------------------------------------

The frozen RTL with the bypass cell gave, in the flow's own timing, +30.7 ps of setup and
-46.5 ps of hold before the ECO and +16.3 ps and +9.3 ps after it, with 1,287 tracks of
global-route overflow and no router violation. ``make signoff`` rebuilt the same layout in the
base variant, figure for figure. Its own checks all passed there: SLVT 8.5% of 122,688 standard
cells, 1,104 clones of at most 16 loads with none reaching two copies, stage slacks from +16.2
to +70.2 ps (spread 54.0 ps), port registers at most 21.3 ps from the mean arrival, every chain
shifting at its length, a window latency of 29 cycles, and no control output unknown after
reset. The full sign-off of this layout is recorded in runs, Sign-off.

Global-route overflow
---------------------

The overflow counts tracks over the router's reserve of 25% on every layer, not over the real
tracks: no edge is short of tracks, and detailed routing leaves no violation. Most of it lies on
the horizontal layers M6, M4 and M2 along the band. A trial run (variant ovf) with the reserve
cut to 15% on those three layers placed and routed differently and left 228 tracks, with +8.2 ps
of setup after the ECO against +16.3 ps. It was not kept, and the overflow stays listed.

Not run on these variants: metal fill (the ASAP7 platform has no fill rules).
