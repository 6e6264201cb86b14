First placements
================

The layout flow (OpenROAD-flow-scripts on the router of tools/) takes the synthesized netlist through the
floorplan, macro rows, pins, power grid, taps, scan swap, timing-driven global placement, scan
stitching, broadcast cloning, repair_design and detailed placement. Figures are at SS with the
SDC's 5% derates and 21 ps setup uncertainty, wires estimated from placement, before any timing
repair.

Six copies. Run 4 was the first placed design (WNS -418.8 ps). Its worst paths ended at clone D
pins: the clones of the broadcast registers sat at the centre of their loads, so the register's
own D net ran to six far places, and one register's scan input had moved to a clone, which broke
three chains in the floorplan check. Run 6 placed clones halfway between register and loads and
kept scan inputs on the register: WNS -293.2 ps, TNS -205.0 ns, overflow 28,865. Run 5 tried
module regions along the band and fell apart (WNS -8.5 ns); the cause was not found then.

Three copies (variant c3, netlist of the working tree at 23:05 with COPIES 3, 100,685 cells):

======================  ========
figure                  value
======================  ========
WNS core_clk            -447.1 ps
TNS                     -177.2 ns
WNS fab_clk             +398.3 ps
global-route overflow   29,371 tracks (the congestion report stops listing at 10,000 gcells)
utilization on the L    0.658
cells after placement   118,421
floorplan checks        18 of 18
======================  ========

Per pipeline stage (worst setup slack at the stage's registers):

=================  =========  =======  ========
stage              registers  failing  worst ps
=================  =========  =======  ========
filter stage 1     1,251      328      -304.8
filter stage 2     1,698      167      -213.4
filter stage 3     1,359      197      -113.6
filter stage 4     735        0        +123.0
sum stage 1        366        48       -89.9
sum stage 2        726        91       -49.0
sum stage 3        141        49       -158.1
sum stage 4        433        172      -170.5
=================  =========  =======  ========

The worst path (-447 ps) runs from the registered output of one line-buffer macro through
rebuffers across the die into a 10-to-1 select and on to ``border_write_data``. The ten line
macros stand in row A and in the lower arm, far apart, so that select cannot be flat. Filter
stage 1 takes the broadcast bus, which crosses the die to each copy, through the transpose's read
select. Congestion gathers at the inner corner of the L above row B (x 295 to 310 um, y 84 um),
where the window assembler, slot 0 and the broadcast wires meet.

Next: pipeline the line-buffer select and the staging paths, give the copies the step's control a
cycle early so they register their selects (the plan's ``ahead_`` signals), rebalance the filter
and sum stages by delay, and place the units in the plan's band order.
