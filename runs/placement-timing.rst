Closing placed timing
=====================

The first placement at three copies (variant c3) missed 709 ps by 447 ps, with overflow at
every line channel's mouth. Four lines of work followed, each judged at placement with the same
flow (synthesis and placement of the whole RTL, about four minutes, variants named below).

RTL, window and input. The flat 10-to-1 select of the line-buffer captures became a chain of
pair stages (plan, Implementation notes). The slot decision, the input stage's counters and the
CTU record were moved a cycle from the ports and precomputed from the schedule, and the source
beat is registered before the broadcast. The window's groups of c3 (``border_write_data`` -447,
``stage_left`` -367, ``staged_above`` -275, ``slot_next`` -260 ps) are gone. One endpoint,
``src_rows`` at -128 ps in window3-2, was a weak mux placed next to one of its inputs.

RTL, copies and sums. The copies register their selects from the ``ahead_`` signals and share
one transpose buffer between the two units of a pair. Decisions and clips are formed so that no
adder waits for a compare, and the adders of the luma filter and the sums are written as
carry-save rows with prefix adds, since synthesis built plain ``+`` as slow ripple adders once it
saw spare time in its estimate. Worst slack per stage (ps):

==============  ========  ========  ========  ========  =====  =====  =====  =====
run             filter 1  filter 2  filter 3  filter 4  sum 1  sum 2  sum 3  sum 4
==============  ========  ========  ========  ========  =====  =====  =====  =====
c3              -305      -213      -114      +123      -90    -49    -158   -171
copytime-2      +97       -8        -107      +57       -34    -129   -35    -4
copy3-3         +22       -13       -12       +58       -63    -55    -43    +26
==============  ========  ========  ========  ========  =====  =====  =====  =====

The same RTL moved by about 50 ps per stage between runs, so single runs were read for causes,
not for their last picoseconds.

Constraints and synthesis. In func mode the ports of the fab_clk scan chain were timed on
core_clk, so register file paths crossed clocks with 2 ps between edges (-413 ps); they are now
on fab_clk. The scan swap remade every flop and dropped the crossing exceptions that named them;
the flow reads the constraints again after the swap. Synthesis takes a late derate 5% over the
layout's, so it no longer gives the estimate's spare time back as slower logic (variant
synth-derate: WNS -160.6 ps, TNS -7.8 ns, before the repair below existed).

Floorplan. Overflow came from 15 um line channels that hold about 720 tracks for 1,046 nets,
from write-bus nets crossing many macros, and from via stacks to M9 at every rail, which walled
off M6. Channels of 24 um, macros grouped by write bus and a grid on M5, M8 and M9 straps took
overflow from 29,371 to under 1,100 tracks.

Repair. Most remaining misses were a weak cell on a long wire. A setup repair after detailed
placement (``flow/place_repair.tcl``) closes them:

===========================  ==========  =========  ==========  ==========
variant place-repair         WNS ps      TNS ns     overflow    cells
===========================  ==========  =========  ==========  ==========
before repair                -150.4      -1.6
after repair                 +21.7       0          1,078       110,442
===========================  ==========  =========  ==========  ==========

After repair the stages read filter +113.9, +21.7, +23.3, +82.6 and sums +62.0, +47.2, +26.5,
+87.1 ps, a spread of 92 ps against the 100 ps limit. fab_clk has +539 ps. These are placement
figures with estimated wires and an ideal clock; hold, the clock tree and routing are not run.

The CI run on commit 2bc6e82 (luma filter and sums with their plain adders, twelve testbench
runs) placed the design from a clean checkout: WNS -80.1 ps before the repair and +12.2 ps after,
TNS 0, overflow 1,460 tracks, 104,631 cells, utilization 0.576 on the L. Stages after repair:
filter +50.4, +12.2, +15.1, +76.9 and sums +18.7, +13.1, +17.8, +24.5 ps, a spread of 65 ps.

A first look past placement, on variant place-repair and not part of the flow yet: the stock
clock tree gave core_clk a latency of 367 to 382 ps with 15 ps of skew, and global routing left
an overflow of about 1,450 tracks. Output ports then missed by up to 265 ps (``sse_valid``),
because the constraints were not read again after the tree, so the port budgets did not yet
count from the mean clock arrival.
