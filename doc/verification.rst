Lanai-DBF verification
======================

The block is verified against a reference model of the specification and by a self-checking
top-level testbench written from the interface document alone, without reading the RTL. The
sign-off command runs the testbench on the RTL, and later on the synthesized and final netlists,
and scores it by coverage and mutants. Checks of our own cover what these do not: the outputs
after reset in a four-state simulator, scan shift and window latency on the laid-out netlist, and
four layout limits read from the routed design in a timing session.

Reference model
---------------

``model/lanai_model.py`` deblocks whole pictures once for every slot, with picture-wide passes
(all vertical edges, then all horizontal ones) as the standard describes, rather than the block's
window units. It forces bS 0 on the picture's left and top edges itself, builds the three input
streams and gives slot 0's beats in port order and every CTU's 36-bit sums for eight slots.
``model/make_cases.py`` writes the cases in ``tests/cases`` from fixed seeds (about 15 s).

``model/test_model.py`` holds hand-worked checks: the beta and tc tables at their ends with the
10-bit scaling, the 4:2:0 QpC mapping, luma segments of every filter type worked from the
standard's equations, each decision threshold, the chroma filter, edge-word decoding, the forced
boundary bS, the order of the passes, the sums and the beat layouts, and that the committed cases
equal a fresh generation. One test checks that a wrong expected value is rejected. A second
implementation that deblocks unit by unit in port order gave the same pictures on three cases.

Weaknesses: the model and its hand-worked values rest on one reading of the standard, since no
HEVC decoder is available here. QpY outside -12 to 51, and CTUs that are all bS 0 or all
no-filter, are not generated.

Testbench
---------

``tb/lanai_dbf_tb.sv`` writes the registers of each picture over AHB, waits for
``UPDATE_PENDING`` to read 0, streams the case and checks every ``dbk_`` beat and the first
``COPIES`` sum beats of each CTU bit-exact, the beat counts, and the sums' timing against the
last beat. It prints ``FIGURE ctu_cycles`` and ``FIGURE sse_latency``. Expected values are
compared with ``!==``, and an unknown control output or ``STATUS`` bit is an error, so an X on a
beat, a sum or a read fails in a four-state simulator too. The workload run passed that way on the
final netlist (run record, Workload run on the final netlist in four states).

Slot 0's sums are also worked out by the testbench, from the expected beats and the source that it
sent, over the samples that the interface's Sums section names, and each must equal its sum beat.
With ``+far_source`` the pictures run replays the 1x1 picture with every source sample inverted.
Its sums come to about 2^28 (luma) and 2^25 (chroma) a CTU, against at most 2^21 chroma in the
cases, so the accumulators' upper carry groups are used. The model's sums do not hold for that
replay, so only slot 0 is checked by value there.

The bus is a decoder with a default slave unless a run asks for ``+bus=direct``. On the decoder
bus ``ahb_hready`` is the block's ``ahb_hreadyout`` in the block's own data phases, the other
slave's ready in that slave's phases, and high otherwise. The decoder is reset with ``fab_rst_n``
from power-up as the bus reset, and the master aborts its transfer at that reset, so no data phase
is left from the power-up state. With ``+bus=direct`` the block is the only slave and
``ahb_hready`` is its ``ahb_hreadyout`` in every cycle, so the power-up state can hold a data
phase. A run changes the bus only while the bus is idle and out of reset with ``ahb_hreadyout``
high, where both give HREADY high, and stops otherwise. The AHB monitor follows
every data phase of the block, also one whose address phase is taken during a register file
reset, and checks ready and resp in every cycle and the read data against shadow registers. The
interface lets the synchronized reset follow the pin after two or three cycles, so the monitor
follows both latencies from each change of ``fab_rst_n`` and drops one once the outputs rule it
out.

In the ahb run the master and the decoder also keep running through 46 register file resets of
20 ``fab_clk`` edges each, as on a bus with a reset of its own:

* word reads of ``PICTURE`` back to back while the pin falls. The read taken where the
  synchronized reset takes effect is held a fourth cycle and must get the two-cycle ERROR inside
  the reset with read data 0, and the next read returns the reset value;
* five transfers, each begun at edges 3, 11, 15 and 17 to 22 of a reset (21 is the first edge
  after the pin rises): a write of ``PICTURE`` in range (0x0000_0203), a byte read of ``ID`` at
  0x002, a word read of ``PICTURE``, and writes with a field out of range to ``SLOT_OFFSETS_2``
  (0x0000_0802) and ``PICTURE`` (0x0000_0100).

Each test compares ready and resp in every data phase cycle with the interface's sequence for a
release two or three cycles after the pin, and checks the read data and the register's value
afterwards. A transfer held in reset for three cycles or fewer (edges 19 to 22) is carried out,
and one held longer gets the ERROR inside the reset with no effect. In the reset the monitor allows
``ahb_hreadyout`` high only in the second cycle of an ERROR that the interface places there, with
``ahb_hresp`` high, and judges ``ahb_hresp`` in every reset cycle.

The resets run starts on the bus of one slave from random power-up state 125, one whose power-up
data phase holds a transfer that the power-up reset refuses. Before the resets test proper, which
follows on the decoder bus, it runs these register file resets, each on both buses:

* an idle master with ``ahb_hsel`` low, in functional and scan mode. The first cycle after the
  release must give a zero-wait OKAY;
* a write of ``SLOT_OFFSETS_1`` taken as the pin falls, from a master that shares ``fab_rst_n``
  and drives IDLE from then on, out of range (0x0000_0207, in its ERROR as the reset takes effect)
  and in range. Nothing may be left to answer after the release;
* on the decoder bus, a read of ``PICTURE`` followed by IDLE with ``ahb_hsel`` high, whose data
  phase the reset holds and which must get a zero-wait OKAY after the release;
* writes and reads of ``PICTURE`` alternating through resets of 10 to 14 edges, begun as the reset
  takes effect or during it, so that the last is held for zero to four cycles, in functional and
  scan mode, and a reset that falls in the second cycle of an ERROR in scan mode. On each bus at
  least one read and one write must be refused and one of each carried out after being held.

The pictures run also folds the three ready and two valid outputs into a CRC-32 in every core cycle
from the first reset on and compares it with ``+signature``. The interface leaves the cycles in
which ready is low free, so the value is that of the frozen RTL and not a requirement. A change of
the RTL's timing needs a new value, taken from the run's ``port signature`` line. The value was the
same in Verilator from zero, all-ones and random start states with four seeds, and in the
four-state simulator on the synthesized and the final netlist. The decoder bus moved the register
accesses after each reset and changed the value from ``e524abb1`` to ``fb3c14f1``. The register
file of commit 945fa0a gives the same new value, so the change comes from the bus. The new value
was the same in Verilator from zeros, all ones and random starts with seeds 1 to 5, and a copy with
the window flag mutant below gives ``dceeed54``. In the four-state simulator the pictures run gave
``fb3c14f1`` with 0 errors on the RTL and on release 1.4's synthesized and final netlists (built
by CI on commit 75d53e8, whose final DEF is the release's), and with ``+signature=fb3c14f0`` it
ended ``BENCH FAIL: 1 errors`` on the RTL.

====================================  ================================================================
run                                   what it adds
====================================  ================================================================
``+test=workload``                    4x2 picture, every stream offered every cycle, throughput
``+test=stalls +seed=1``              3x3 picture with seeded random stalls on each stream
``+test=stalls +case=pic_2x2 ...``    the same on 2x2 with another seed
``+test=pictures +far_source ...``    1x1, 1x3 and 3x3 back to back (CTU edges and corners with
                                      QpY changing, a picture one CTU wide), then the 1x1 picture
                                      on inverted source, and the port signature
``+test=wide``                        120x1, the full 7,680-column width
``+test=limits``                      QpY -12 and 51, offsets at -6 and +6, chroma offsets at their
                                      ends, no-filter blocks, and QpY out of range (counts only)
``+test=config``                      seven pictures with changing settings, each picture's first
                                      item held back on one stream until another stream has started
                                      the next picture
``+test=resets +bus=direct ...``    the register file resets above on both buses, from a random
                                      power-up on the bus of one slave, then each reset alone in
                                      mid-traffic, an AHB write and read in the first cycle after
                                      each reset, reset with ``rec_valid`` high, both resets under
                                      ``scan_mode``
``+test=reset_timing ...``            both resets at the minimum length, alone and together, swept
                                      over every cycle of a configuration handoff, from a random
                                      start state
``+test=ahb``                         reset values, every ERROR case, the write wait state cycle by
                                      cycle, IDLE and BUSY, back-to-back write and read, and
                                      transfers that meet a register file reset
``+test=overwrite +skew +stall ...``  four pictures with stalls on src and edge; once a picture has
                                      started, the core is handed settings that no picture uses,
                                      and the picture must still leave with its own
``+test=stalls +case=pic_3x3 ...``    stalls on the source stream alone, while the reconstructed
                                      stream runs ahead
====================================  ================================================================

Results:

* Twelve of twelve runs pass in about 9 s together (``tb/run.sh``), ``bench_ctu_cycles`` 679 and
  ``bench_sse_latency`` 6 (sign-off run on commit fe00fbe with ten runs, and CI on later commits
  up to 2bc6e82).
* With the decoder bus and the transfers in reset, on the register file that ends a held data
  phase after the release, twelve of twelve runs pass in about 10 s together (``tb/run.sh`` on the
  working tree of commit 945fa0a), ``bench_ctu_cycles`` 678 and ``bench_sse_latency`` 6. The bus
  moves the first accesses after each reset, which takes one cycle off the workload figure. The
  twelve runs also pass from zeros, all ones and random starts with seeds 1 to 5 (84 of 84). The
  register file of commit 945fa0a fails the ahb run with 105 errors (the back-to-back reads and
  every start from edge 3 to 21 fail) and the resets run, whose write right after a release loses
  its wait state. Copies of the current register file that give the ERROR after three cycles in
  reset, or drive ``ahb_hresp`` high in reset, fail the ahb run too.
* With release 1.5's register file, which answers a held transfer inside the reset, twelve of
  twelve runs pass in 12.5 s (``tb/run.sh`` on commit 256bd5f). Release 1.4's register file fails
  the resets run with 593 errors, from its random start 125 and from starts 7, 200 and 331, which
  pass on release 1.5's. With the bench of commit 7e54a85, which ran these cases in eight runs of
  their own, release 1.4's file failed every one of them (5 to 329 errors, and 16 of 16 random
  starts) and the ahb run with 226 errors.
* Coverage: lines 100%, branches 99.7% (``--only coverage`` during the work on the ten runs).
  The two branches not reached are the idle arms of simulation-only checks in ``lanai_input``
  and ``lanai_window``. CI now runs coverage with the function group, but the figures above are
  still those of the ten runs.
* Mutants with twelve runs (CI run on commit 2bc6e82): 27 of 30 caught over all modules (bar 26)
  and 19 of 20 in control logic (bar 14). A draw on the same RTL during the work gave 26 of 30,
  on the bar, so a change of the draw can tip it.
* Mutants after the answers below (``signoff run --only mutants -j 2`` on commit e652a7e, 980 s):
  29 of 30 over all modules (96.7%) and 19 of 20 in control logic (95%). The same draw gave 27 of
  30 and 19 of 20 before. The window flag and carry group mutants are caught by the pictures run,
  and the beat queue and fetch tag mutants survive.
* The twelve runs on commit e652a7e took 10.1 s together in ``tb/run.sh``.
* Release 1.4's RTL, with release 1.3's register file change in it (``make signoff-function`` on
  the RTL of commit ea2a5fa, 11 minutes): coverage 100% of lines and 99.37% of branches, mutants 29 of 30 over all
  modules and 19 of 20 in control logic. The survivors are the beat queue and fetch tag mutants
  of this draw, whose answers below stand; the testbench is locked, so no test was added.

Surviving mutants. Before this round the draw left four survivors, and a fifth survived in one
draw (below). Each of the four was made again by hand in a copy of the RTL and run through the
twelve runs with ``RTL_FILES``:

=====================================  =========================  ===================================
mutant                                 answer                     hand-made copy, twelve runs
=====================================  =========================  ===================================
``lanai_window``: stage enable of a    port signature of the      pictures run fails (signature
picture's last CTU held at 1           pictures run               ``e522b09f``), 11 pass
``lanai_sse``: group generate of bit   slot 0's sums worked out   pictures run fails (chroma
23 at span 4 of slot 0's chroma        by the testbench, and the  8,604,669 against 42,159,101 on
adder held at 1                        inverted-source replay     inverted source), 11 pass
``lanai_copy``: slot 0's               proof,                     12 pass, as the proof says they
``queue_valid[3]`` loaded in reset     ``formal-copy-reset``      must
``lanai_input``: the source stream's   fetch tag check,           12 pass
``pending_tag`` loaded on the          ``fetch-tags``
inverted fetch condition
=====================================  =========================  ===================================

* The window flag makes the last CTU of a picture stage a top border that no CTU reads, since the
  next picture starts in its top row. Its staging writes take border macro cycles from the input
  stage, which moves ``src_ready`` around picture changes. The interface lets the block hold ready
  low at any time, so only the port signature, which pins the frozen RTL's timing, catches it.
* The carry group mutant forces the carry into bit 24 of the chroma accumulator. With the cases'
  chroma sums below 2^21 that inverts bit 24 in every cycle, and a CTU takes an even number of
  cycles, so the sum came out right. On inverted source the sum passes 2^24 within the CTU.
* The beat queue mutant loads ``queue_valid[3]`` from ``queue_valid[4]`` at a reset edge instead
  of clearing it. A second reset edge clears it again, while ``queue_valid[2]`` and
  ``beat_valid`` are held clear. The interface holds the core reset for at least 32 cycles, and
  the slot clock gate is open during reset. ``tb/formal/copy_reset_miter.sv`` holds the frozen
  ``lanai_copy`` against the mutated copy. With every reset at least two edges long, the proof
  (abc pdr) shows that ``beat_valid`` agrees from the first reset edge on, a cover reaches a valid
  beat, and a cone query shows that ``beat_data`` takes nothing from ``queue_valid``. With
  one-edge resets allowed the same assertion fails at step 4. The proof covers ``lanai_copy``
  alone: the two-edge reset rests on the reset synchronizer and the clock gate, which are outside
  it.
* The fetch tag mutant loads ``pending_tag`` in every cycle except the one that starts a pending
  fetch, so at a grant it holds the early tag of the cycle before. By our reading of
  ``lanai_input`` the two differ only if the input head moves to another row band while a fetch
  waits. ``tb/input_fetch_tb.sv`` wraps the
  main testbench, keeps the tag as the mutant would load it and fails when the two differ at the
  grant of a pending fetch, on both sample streams. Over the twelve runs and three more stall
  patterns on one CTU column and on the source stream, 12,048 and 12,160 pending fetches were
  granted, the longest wait was 7 and 25 cycles, and the early tag never moved during a wait. A
  copy in which a pending fetch waits while the head can pop failed all 15 runs. This is a check
  over these runs, not a proof that the mutant is unreachable, and the sign-off does not run it.
* In one draw, the strong filter's lower clip bound (``lanai_luma_filter``), which may be
  unreachable, since the strong filter's result is a rounded average of samples that are never
  negative. This is an argument, not a proof.

An earlier survivor, bit 34 of the luma sum held at 0, cannot be caught: a CTU's luma sum is at
most 5,184 x 1023^2, below 2^33. The input stage's CTU record mutant, which survived the
all-stream stalls, is caught by stalls on the source stream alone.

Limit of the testbench: it allows about 3,000 core cycles a CTU, so a sender slower than about
one item every 5.5 cycles would fail it. No run comes near that.

Not checked by the testbench: exact processing cycles per CTU, the ``PICTURES`` count wrapping at
65,536, and throughput under stalls. The window latency is measured around it on the netlist
(below), and the RTL asserts the cycle table as well.

Four-state reset simulation
---------------------------

The interface defines the control outputs in and after each reset, so they must be known then
whatever the power-up state. ``tb/four_state_tb.sv`` checks this in a four-state simulator, in
which every register and cell starts unknown and nothing is initialised. It instantiates
``lanai_dbf`` by name, so the same testbench runs on the RTL and on netlists (``make four-state``).
CI runs it on the RTL and the synthesized netlist, and ``make signoff`` adds the final netlist.

The testbench sends the 2x2 case of the main testbench on the three streams. Inputs change on
the falling edge, and the data inputs are X whenever their valid is low. Both resets are asserted
together from time 0 and released. We read ``ID``, which also gives ``COPIES``, write the case's
registers and wait for ``UPDATE_PENDING`` 0. Then:

#. The picture starts and ``core_rst_n`` alone cuts it after 200 ``dbk`` beats. After the
   release the picture is sent again, whole.
#. The picture starts and ``fab_rst_n`` alone is pulsed after 200 beats. The core keeps its
   configuration and the picture must still leave whole. We then read ``PICTURE`` (reset value)
   and ``STATUS`` (``CORE_READY`` 1, ``UPDATE_PENDING`` 0).
#. The picture starts and both resets cut it after 200 beats. The registers are written again and
   the picture is sent whole.

Every pulse is the interface's minimum length and no longer, and a stream is offering an item at
each of the three (the run fails otherwise). The senders share ``core_rst_n`` and stop two cycles
after it falls, so the block sees valid high as its reset takes hold. 120 ``fab_clk`` cycles are
watched after each release. Every design runs twice: with ``ahb_hready`` from a decoder with a
default slave, which is high outside the block's data phases and in the bus reset, and with
``+bus=direct``, where ``ahb_hready`` is wired to ``ahb_hreadyout``.

==============================================  ===============================================
outputs                                         checked
==============================================  ===============================================
``rec_ready``, ``src_ready``, ``edge_ready``,   known at every falling ``core_clk`` edge, and
``dbk_valid``, ``sse_valid``                    low from the fourth ``core_clk`` edge after
                                                ``core_rst_n`` falls to the second after it
                                                rises
``ahb_hreadyout``                               known at every falling ``fab_clk`` edge, and
                                                low from the fourth ``fab_clk`` edge after
                                                ``fab_rst_n`` falls to the second after it rises
                                                (power-on reset on the bus of one slave: below)
``ahb_hresp``                                   known at every falling ``fab_clk`` edge, and
                                                OKAY on every transfer (power-on reset on the
                                                bus of one slave: below)
``dbk_data``, ``sse_data``                      known and equal to the case, in order, in every
                                                cycle with the valid high; a beat or sum where
                                                none is due fails
``ahb_hrdata``                                  known and correct in the cycle that completes a
                                                read
``scan_out``                                    not checked
==============================================  ===============================================

Checking starts three edges of each clock after time 0, since the synchronized resets take two to
three cycles to arrive, and does not pause during the later resets. On the bus of one slave the
power-up data phase may hold a transfer, which the power-on reset refuses inside the reset, so
there ``ahb_hreadyout`` and ``ahb_hresp`` may follow the unknown power-up state until the power-on
reset's first cycle out of reset, two ``fab_clk`` edges after the pin rises. From that cycle on
every control output must be known on both buses, and every later reset is checked in full. The
first X or Z of an output in each phase is an error naming the output, clock, cycle and phase, and
the run ends in ``FOUR-STATE FAIL``. A layout database is first written out as Verilog by the router. The kit's
cell models are RVT only, so LVT and SLVT cells are renamed to their RVT twins, which have the
same function. Cell timing is ignored.

With traffic, ``make four-state`` passed its six runs (the RTL, the synthesized netlist and the
final netlist of the release 1.6 layout, each on both buses), each with three pictures of three
complete, no data error, no output high in reset and traffic at all three resets. The runs on the
bus of one slave fail on release 1.5's register file (runs, Four-state power-up of release 1.6).
``make four-state-fault`` removes the reset of ``ready_reg`` in a copy of ``lanai_input`` and must
fail naming ``rec_ready``. It did, with ``rec_ready`` unknown from core cycle 3. A copy of the
final netlist with the chip enables of the ten 256x128 macros tied low failed on 7,158 data errors
with both bus models. Before the traffic was added the script also failed, as it must, on a
missing netlist, a missing simulator, a missing RTL file, an unknown option and a copy in which the
reset line was not found.

Not covered besides the points under Open weaknesses: power-up before the first reset (synthesis
warns of an unknown ``edge_ready`` there), ``scan_mode`` at 1, and metastability, because the
synchronizers are plain flops in simulation. Only one phase relation of the clocks and one release
offset (113 ps) are run. The data outputs are not checked while their valid is low, where the
interface gives them no value. The netlists take the clock gate model of ``tb/models``, not the
kit's, and the fault is made in the RTL only.

Scan shift on the netlist
-------------------------

``tb/scan_shift_tb.sv`` shifts every chain of the laid-out netlist and compares it with the chain
list that the flow writes (``scan_chains.txt``). ``tools/netlist_checks`` runs it with the window
latency check below (``make netlist-checks``, on the final database), and ``tb/netlist_checks.py``
writes the chain include and renamed copies of the kit's models for the LVT and SLVT cells into
the build folder.

The netlist is in shift mode from time 0 (``scan_mode`` and ``scan_en`` at 1, resets high, other
inputs 0, both clocks at 10 ns) with every flop unknown. Each chain gets its own sequence, a one at
a place of its own in the first 32 bits followed by a 32-bit LFSR seeded per chain. The chains
shift for 2 x 1,704 + 64 cycles with both clocks, then 16 with ``core_clk`` alone and 16 with
``fab_clk`` alone. ``scan_in`` is driven and ``scan_out`` sampled while both clocks are low. A
chain fails when:

* its measured length differs from the list. The length is the smallest delay d for which every
  sample from the d-th on equals the bit driven d edges earlier, over at least 64 bits;
* its polarity is wrong. Every scan flop gives QN and nothing inverts it back before ``scan_out``,
  so a chain of odd length inverts;
* a listed flop holds the wrong bit after the last edge. This reads all 25,688 listed flops by
  hierarchical reference and checks their membership and order, which the length cannot, since
  chains 0 to 13 all have 1,704 flops;
* it shifts in the phase of the other clock.

On the placed netlist of the base layout run, and on the routed trial variant cts2 (not made by
the committed flow) with its own list, all 16 chains pass with the listed lengths (14 x 1,704,
1,691, and 141 on ``fab_clk``), the expected polarity and no flop mismatch. On the final netlist
(``make signoff`` on the frozen RTL) all 16 chains pass too, with 14 x 1,704, 1,691 and 142 on
``fab_clk``, and the window latency is again 29 cycles at worst.

After the shift, one capture cycle follows: ``scan_en`` falls, both clocks give one edge, and
every chain is shifted out for 1,704 cycles. ``tb/netlist_checks.py capture`` rebuilds, for every
listed flop whose clock comes from its port with an even number of inversions, the logic of its D
input and of the ENA of each clock gate on its clock path. The logic runs back to the QN of listed
flops, tie cells and the inputs that the testbench holds, and each cell's function is taken from
the kit's Liberty. A register clone counts as the listed flop whose scan input and clock it
shares. The testbench evaluates that logic on the shifted-in state just before the edge. A flop
whose gates all have ENA at 1 must capture the inverse of D on QN, and a flop behind a gate with
ENA at 0 must keep its shifted-in value. Flops whose cone reaches anything else (a macro output,
a plain flop or a clock) are left out and counted by reason. Every unloaded bit must also equal
the flop as read in place right after the capture, whatever its value.

Before the scan run, ``tb/netlist_checks.py gates`` follows the SE pin of every clock gate back
to the port. It must end at ``scan_en`` through buffers and inverters, with an even number of
inverters, because repair rebuffers the ``scan_en`` tree with inverter pairs.

On the routed netlist of the gated layout of release 1.1 (runs, Scan with inferred clock gates),
all 1,147 gates passed the gate check, all 16 chains shifted, and 23,229 of the 25,689 listed
flops were predicted at capture: 19,700 behind clock gates (583 clocked, 19,117 held) and 3,529
without one. All came true. The 2,460 left out are 2,458 with a memory macro output before D and
2 fed by the reset synchronizers' first stages. The fault with D tied low now takes the first 32
predicted flops without a gate whose D is not constant, and it failed with 16 flops wrong in
chain 0 and no shift failure. The figures of release 1.0 follow.

On the final netlist (``make netlist-checks`` on the base layout's database) 896 of the 25,689
listed flops were predicted: 848 from a listed flop and 48 from a tie or a held input. All 896
captured as predicted, none was unknown, and no unloaded bit differed from its flop. The other
flops were left out: 16,016 sit behind a clock gate, whose enable is functional logic in capture,
and 8,777 have logic before D. ``make netlist-checks-fault`` now has a seventh faulty input, a
copy of the netlist with D tied low on the first 32 predicted flops, which failed with 19 flops
wrong in chains 0 to 2 and no shift failure. The list and bypass faults fail in capture as well.

Not covered: the register clones of the broadcast step share D and SI with their register and
are off the list by design, so their values are not checked (1,104 clones on the gated layout).
Flops with a macro output in the cone of D are not predicted, only one capture pattern is run,
the capture edge of both clocks falls at the same time, and there is no cell timing.

Window latency on the netlist
-----------------------------

The first tile read of a unit is internal, so ``tb/window_latency_tb.sv`` wraps the main testbench
and watches the pins of the ten 256x128 macros and ``dbk_``. A unit's latency (interface,
Throughput and latency) is the cycle of its last beat minus the cycle of its first window read,
both sampled at the falling edge of ``core_clk``. Counted this way, the plan's cycle table gives 25
and 29.

Tile reads carry no unit tag, and the same macros serve other work, so the monitor decodes the
addresses by the tile packing (plan, Memories) and by the border map of ``lanai_window``. The input
stage fetches the same packed border words but never two in consecutive cycles, so only a pair
counts as a window read. A unit's first read is the earliest read of its position within the 48
cycles up to its last beat, and units are counted in port order at 8 beats each. The runs are
``+test=workload``, ``+test=pictures`` and ``+test=stalls +seed=1`` from a random start state, on
the netlist or with ``--rtl`` on the RTL.

A run fails when the worst unit exceeds the limit (``+latency_limit``, 32 by default), when there
is no read or no beat at all, a unit without a read in its 48 cycles, an unfinished unit or a unit
count other than the plan's, on an unknown enable, write enable, address or ``dbk_valid`` while
measuring, on a beat with unknown data, on a core reset after the first beat, and when the
testbench itself fails or gives no result.

=======  ==========================  ====================================================
cycles   units of ``workload``       which
=======  ==========================  ====================================================
23       17                          first unit of a pair in the picture's top unit row
25       272                         first unit of a pair, and ninth units
27       16                          second unit of a pair in the top unit row
29       256                         second unit of a pair
=======  ==========================  ====================================================

The figures are the same on the RTL, on the placed netlist of the base run and on the routed
trial cts2, and the worst is 29 cycles in all three runs. The counts match the plan's schedule
exactly (for example 256 = 64 unit rows below the top x 4 second units). The RTL in Verilator
gave the same four values on every other testbench run except the reset runs, which the monitor
does not support. On the placed base netlist the two checks take about 20 s and the faults
52 s, and the RTL run takes 2 s.

Faulty inputs of ``make netlist-checks-fault``, each seen to fail on the placed base netlist:

=============================================================  ========================================
input                                                          result
=============================================================  ========================================
chain list with the flop lists of chains 3 and 4 swapped       lengths equal, 847 of 1,704 flops wrong
                                                               on each, ``SCAN FAIL``
chain list with the last flop of chain 14 moved to chain 13    measured 1,704 and 1,691 against 1,705
                                                               and 1,690, ``SCAN FAIL``
netlist with flop 801 of chain 7 taking flop 800's scan input  measured 1,703 inverted, 440 flops
                                                               wrong, ``SCAN FAIL``
latency limit one below the measured figure (28)               29 cycles over the limit of 28,
                                                               ``LATENCY FAIL``
chip enables of the ten 256x128 macros tied low                no window read seen, ``LATENCY FAIL``
``dbk_valid`` tied low                                         no beat seen, ``LATENCY FAIL`` and
                                                               ``BENCH FAIL``
chain list with flops 801 to 864 of chain 5 in reverse order   38 of 1,703 listed flops wrong (first at
(added with release 1.4, whose tree step stitches the chains   801), ``SCAN FAIL``; seen on the
again)                                                         restitched trial t3
=============================================================  ========================================

The gate faults were added with release 1.1 and seen to fail on the placed and the routed netlist
of the gated layout:

=============================================================  ========================================
input                                                          result
=============================================================  ========================================
SE of the first inferred gate tied to ``1'b0``                 ``SE from constant 0``, ``GATES FAIL``
one inverter added before the same gate's SE                   ``SE from scan_en inverted``,
                                                               ``GATES FAIL``
every gate's SE on ``scan_mode``                               ``GATES FAIL`` for 1,147 gates, and
                                                               shift passing with 9,499 flops wrong
                                                               in capture in chains 0 to 14,
                                                               ``SCAN FAIL``
=============================================================  ========================================

The script also failed on a missing netlist, a missing simulator and a chain list with a line that
does not parse. The 120x1 case passed the latency monitor on the RTL (worst 29) but is left out of
the script to keep it short.

Timing reports on the routed design
-----------------------------------

Four limits of the specification are not measured by the sign-off command.
``flow/signoff_reports.tcl`` runs one timing session per corner (slow and fast) on the routed
database with its SPEF and writes a plain report, and ``scripts/check_reports.py`` judges both
reports (``make signoff-reports``, run by ``make signoff``). ``flow/stage_groups.tcl`` holds the
grouping of the pipeline stages, which the placement reports use too.

==================  ========================  ===================================================
item                limit                     measured
==================  ========================  ===================================================
SLVT share          25% of cells              standard cells that hold logic, tie cells and clock
                                              buffers included
broadcast loads     24 per register           leaves of each broadcast register and clone through
                                              every cell that the library marks as buffer or
                                              inverter, scan inputs included
broadcast reach     one copy                  leaves other than scan inputs lie in one copy (by
                                              instance name) or in the shared logic alone
stage balance       100 ps                    best minus worst setup slack at D over the four
                                              filter and four sum stages, at the slow corner
port registers      30 ps from the clock's    midpoint of early and late arrival at the clock pin
                    mean                      of every register timed from an input or to an
                                              output, at both corners
==================  ========================  ===================================================

Taps, fillers, decaps and antenna cells are left out of the SLVT share because they hold no logic
and the filler step takes them from every Vt. The share with them is printed as well. The arrival
limit reads "within 5% of the period or 30 ps", and we take the smaller, so that no register
passes that either reading would fail. The clock's mean is over its rising-edge registers without
macros and clock gates. A missing section, a line that does not parse, a report without its end
line, a report of a placed design (estimated parasitics, ideal clocks) without ``--placed`` and an
error in the timing session all fail the check.

================  ====================================================  ============================
item              bad input                                             result
================  ====================================================  ============================
SLVT share        25,000 RVT logic cells swapped to SLVT (placed base)  32.1%
broadcast loads   30 copy-1 loads moved onto a copy-0 clone (placed     42 loads, and the clone
                  base)                                                 reaches copies 0 and 1
stage balance     sum stage 4 registers renamed (placed base)           ``sum_stage4`` missing
port registers    ``sse_valid`` register clocked from the               268.8 ps (slow) and
                  ``core_clk`` port net (a clock-tree trial database)   105.9 ps (fast) from the mean
================  ====================================================  ============================

``make signoff-reports-fault`` lowers each limit under the design's figure or doctors a report
(cut short, a stage line removed, a clone given two copies). On cts2 each gave the line it looks
for, a FAIL line or, for reach, the clone listed with two copies. Each corner takes about 6 s
there.

======================  =====  =====  =============  ============  ===================================
run                     SLVT   loads  reach misses   stage spread  port arrival from the mean, slow /
                                                                   fast
======================  =====  =====  =============  ============  ===================================
placed base             8.2%   15     333            64.7 ps       0 (ideal clocks, ``--placed``)
routed trial cts2       8.5%   15     333            158.7 ps      ``core_clk`` 23.4 / 16.1 ps,
                                                                   ``fab_clk`` 6.2 / 7.3 ps
final layout            8.5%   16     0              54.0 ps       ``core_clk`` 21.3 / 17.2 ps,
                                                                   ``fab_clk`` 9.1 / 7.8 ps
======================  =====  =====  =============  ============  ===================================

On cts2 the stage spread misses because setup is not closed there (``sum_stage2`` at -76.4 ps),
and reach misses because the clone step then kept registers with placed slack to spare. Every
register that feeds more than one copy is now cloned. The final layout's figures come from
``make signoff`` on the frozen RTL, with 1,104 clones. The copy of a load is taken from its
instance name. A cell without a module name is given to the copy that all its loads lie in, up to
twelve cells on, and counts as shared logic otherwise; before that rule, five clones of the final
layout reached a repair gate of their own copy and failed reach. On layout run r16a two registers
of the window drove the shared logic and, through such a top-level cell, copy 0, because the clone
step then read a load's copy from its name alone and kept a register with loads in one copy and
the shared logic. The clone step now uses the same rule and clones such a register (release 1.6,
1,106 clones).

Findings that changed the RTL
-----------------------------

* The AHB data phase stayed unknown with ``ahb_hready`` wired back. ``data_valid`` and the count
  of reset cycles in ``lanai_regs`` had no reset. With the decoded bus ``ahb_hready`` is high in
  reset and clears ``data_valid`` on the first edge. Wired to ``ahb_hreadyout``, which the
  interface holds low in reset, only the count could clear it, and a two-bit counter that starts
  unknown stays unknown. ``ahb_hreadyout`` and ``ahb_hresp`` were then X from ``fab_clk`` cycle
  11 to the end in the RTL, and in the synthesized and placed netlists the X reached the
  configuration handoff and the three ready outputs from ``core_clk`` cycle 66. In hardware any
  start value of the count reaches 3 within three reset cycles, well inside the minimum of eight,
  so this was a failure of the requirement in simulation, not a silicon fault. The count is now a
  three-bit thermometer that shifts in ones (``reset_run``), known after three reset cycles from
  any start.
* Release 1.5's register file left ``ahb_hreadyout`` and ``ahb_hresp`` unknown after the power-on
  reset on the bus of one slave, from ``fab_clk`` cycle 11 to the end of the four-state run, so
  the ID read never completed (26 bus errors, 4,710 data errors on the RTL). The data phase
  registers load only in a cycle with ``ahb_hready`` high, and wired back that stayed at their
  power-up X. A held transfer is refused by its fifth reset cycle, so after five reset cycles
  without an accepted transfer no data phase can hold one. ``data_valid`` is now cleared there,
  whatever ``ahb_hready`` is, from a five-bit thermometer of such cycles (``quiet_run``). On a
  legal bus the register is already 0 in those cycles, so two-state runs are unchanged. The
  four-state runs on the bus of one slave fail on release 1.5's RTL and pass now.
* A data phase that the register file reset held for four cycles was cleared, so a master that
  kept running through the reset got an OKAY with no effect, and read data 0. A decoder takes an
  address phase in the reset whenever its default slave holds ``ahb_hready`` high, and a read
  taken as the reset takes effect is held too. A write held for fewer cycles lost its range
  check, which was kept for one cycle only. In release 1.4 such a data phase ended after the
  release, carried out if the reset held it three cycles or fewer, with the write's wait state and
  range check again, and with the two-cycle ERROR otherwise. The ahb run's transfers in reset
  answer it.
* Release 1.4's thermometer turned every data phase held a fourth cycle into that ERROR after the
  release, also one with no transfer and one from the power-up state. On the bus of one slave
  every reset then ended with an ERROR that no transfer asked for, a decoder bus got it for a held
  IDLE, and a master that shared ``fab_rst_n`` got it for its IDLE after the release. Since release
  1.5 a held transfer gets the ERROR inside the reset, in its fourth held cycle, and a data phase
  with no transfer gets a zero-wait OKAY after the release (runs, Register file reset of release
  1.5). The resets run's register file resets answer it.
* The random-start reset run stopped at time 0 on six of eight seeds (1 to 8, in Verilator). The
  schedule and sum assertions of ``lanai_copy``, ``lanai_sse`` and ``lanai_output`` checked the
  random state before any reset. They are now armed by the first reset. The reset sweep then
  passed from the random starts of seeds 2 to 7, run by hand. The sign-off allows twelve runs, so
  the bench keeps seed 1 and the sign-off's netlist runs add their own random starts.

Open weaknesses
---------------

* The register file reset tests run one power-up a run. The zero-state power-up on the bus of one
  slave and the decoder bus's power-up under the exact six-cycle check, which the bench of commit
  7e54a85 ran in runs of their own, are no longer run, nor its random starts 2, 16 and 132. The
  synchronizer takes two cycles in every simulation, so the three-cycle outcomes that the monitor
  accepts are never produced. Not run across a register file reset: BUSY and SEQ transfers, byte
  and halfword writes, another slave's wait states, ``core_rst_n`` falling with ``fab_rst_n``
  while the bus runs, and a master that shares the reset in scan mode. After those tests in the
  resets run, the resets test accepts two more ``src_`` items and sends one ``dbk_`` beat fewer
  than on its own, with every check passing; the cause was not found. The guard that stops a run
  when the bus is changed in a data phase was not seen to fail.

* The core domain's reset checks take the core's registered outputs to follow the pin by two
  cycles. A copy with a three-flop reset synchronizer, which the interface allows, passed every
  AHB check of the ahb, resets and reset timing runs but failed those three runs on ``reset
  ready`` and ``reset valid``.
* Only the workload and pictures runs of the main testbench have run in four states on the final
  netlist. The sign-off runs the testbench in Verilator, which is two-state. The testbench ends a
  failing run with ``$finish``, so the four-state simulator exits 0 on it. Its verdict is the last
  line (``BENCH PASS``), which is what ``tb/run.sh`` reads.
* The port signature of the pictures run pins the frozen RTL's handshake timing, which the
  interface leaves free. It catches the window buffer flag mutant, but it would also fail a
  correct change of timing.
* The fetch tag mutant of ``lanai_input`` survives the sign-off, and the check that answers it
  runs outside the sign-off over 15 runs. It is not proved unreachable.
* The beat queue reset proof assumes a reset of at least two slot clock edges, which follows from
  the interface's minimum length and the clock gate's enable but is not proved at the top.
* Window latency is measured on three runs only, and the attribution of reads rests on the memory
  address layout of ``lanai_window`` and ``lanai_input``, not on the interface alone. A changed
  layout shows as a unit without a read or as a latency that is too long, both failures. A figure
  too short would need a missed window read with a later read of the same words, and the exact
  match with the plan's schedule is our evidence that this does not happen now.
* Scan capture is checked on 23,229 of 25,689 listed flops, with one pattern. Only 583 of the
  19,700 gated flops were clocked in that capture, so the branch where a gate opens is tried on
  few gates.
* No simulation has delays. The routed trial netlist with 831 clock-tree buffers ran correctly,
  with zero delay.
* The clone step finds its repeaters by a name pattern: ``BUF``, ``INV`` and ``CKINVDC`` cells,
  with or without the ``f`` suffix. Broadcast reach failed on the trial layouts (333 of 480
  registers drove all three copies) until every spread register was cloned and the pattern took
  in the ``CKINVDC`` cells that placement uses as repeaters. ``HB`` delay cells are barred from
  the flow, so they are not in the pattern.
