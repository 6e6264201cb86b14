Releases
========

Each release is built from its own commit in a clean clone. The table of releases, with their
sign-off lines, is in the README; this page keeps what each release changed, what it left open
and how it is built, as the README held it at the time. Figures name the runs that made them,
whose records are in this folder.

Release 1.0
-----------

Release 1.0 is the design and flow of commit 162b005: the RTL frozen at 2369f37 and the final
layout that ``make signoff`` builds from it, with the hand-off views of ``make handoff``
(the Lanai-DBF integration notes). Its whole sign-off ended `SIGNOFF PASS lanai_dbf: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`, and the project's own checks
passed on the same layout (13 passed, 0 failed). The commits after it change the channel-pair
rule's row selection (the same five pairs on this floorplan), CI's order of steps, and records
and documents; CI's clean build of commit 926acf7 gave the signed-off final DEF byte for byte
(compared by checksum). What stays open, none of it judged by the sign-off:

- Global routing leaves 366 tracks over the reserves it states per layer, at the L's inner
  corner below the notch; the detailed router leaves no violation (signoff/pending at that
  commit).
- DRC ran on two draws of 245 of the 1,225 windows each (the whole sign-off's, and ``--seed 2``
  on the same build); both pass, and the other windows have not been judged.
- The least hold margin, +2.0 ps at FF, is into a line macro's write data and rests on the
  macro's typical-only timing view.

Building release 1.0
~~~~~~~~~~~~~~~~~~~~

Release 1.0 is built from its own commit in a clean clone. Synthesis must run before the
layout, because ``make layout-final`` takes the netlist from build/synth without rebuilding it::

    git clone REPOSITORY lanai-dbf
    cd lanai-dbf
    git checkout 162b005
    make synth
    make layout-final LAYOUT_THREADS=4

The default variant is base, so the final DEF is
build/flow/results/asap7/lanai_dbf/base/6_final.def. Its SHA-1 must be
928ea0c3f0024032894620fb3f093a30df33eaa3, that of the signed-off layout.
A rebuild from a clean clone gave that checksum in 7 minutes with four threads (runs, Rebuild
of release 1.0). ``make signoff SIGNOFF_ARGS=--record`` at the same commit rebuilds the same
layout and judges it in full.

Release 1.1
-----------

Release 1.1 is a new implementation of the same frozen RTL (plan, RTL freeze). Synthesis turns
every register enable shared by at least 4 bits into a clock gate, at most 32 bits a gate (322
gates over 8,712 bits, plan, Clock gates from the register enables). The scan step puts every
gate's test enable on ``scan_en``, and the chains keep each gate's flops together. The crossing
bounds name the clocks instead of every register, which synthesis needs in order to take an
enable, and the layout constraints carry the gate's lead until the tree stands and leave
``scan_mode`` free so that the nets behind the reset bypasses are repaired. The function, the ports,
COPIES = 3 and both latencies are those of release 1.0. Its whole sign-off from a clean checkout
of commit 75c0136 ended `SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, with the hand-off views built and read back in the same run.
Against release 1.0, on the release
layout (variant g9 of runs, Clock gates of release 1.1, the release build byte for byte):

=========================================  ============  ================================
figure                                     release 1.0   release 1.1
=========================================  ============  ================================
synthesized cells                          92,067        81,329
cell area                                  19,200.8 um2  18,203.5 um2
standard-cell power on the workload at TT  94.9 mW       82.9 mW (target 80.7 mW, missed)
flops' own power                           52.0 mW       40.7 mW
clock tree power                           18.4 mW       18.3 mW
hold buffers                               12,249        14,188
=========================================  ============  ================================

What stays open in release 1.1, all listed in signoff/pending:

- Standard-cell power is 82.9 mW against the release's 80.7 mW. The flops' clock pins saved what
  the count foresaw, but the tree did not shrink and the held registers are a third of the flops;
  five settings read 82.9 to 85.8 mW (runs, Clock gates of release 1.1).
- The starting utilization is 61.5% on the L against 62%: row A's line pairs set the box, and one
  other arrangement that let the area set it was tried and not kept (runs, Outline of release 1.1).
- Slew at every pin of the clock tree, gates included, is over 60 ps at 611 pins at SS on the
  flow's own extraction (gates up to 76.4 ps). The sign-off reads the registers' pins at TT; a
  trial with a clock-path slew limit in the flow's constraints left 7 pins over.
- Global routing leaves 265 tracks over its stated reserves, west of the L's inner corner.

Building release 1.1
~~~~~~~~~~~~~~~~~~~~

Release 1.1 is built the same way from commit 75c0136::

    git clone REPOSITORY lanai-dbf
    cd lanai-dbf
    git checkout 75c0136
    make synth
    make layout-final LAYOUT_THREADS=4

Its final DEF, build/flow/results/asap7/lanai_dbf/base/6_final.def, must have the SHA-1
76e8bec62d323451b0485d83f91826e0d5f5b3f2, that of the signed-off layout. A rebuild from a clean
clone with an empty HOME gave that checksum in 6 minutes with five threads (runs, Sign-off,
Rebuild of release 1.1).

Release 1.2
-----------

Release 1.2 is a new implementation of the same frozen RTL, with release 1.1's netlist byte for
byte. Its layout adds two things (plan, Spare cells; plan, Clock trees, routing and closure):

- 99 spare groups in the base layers, each of two NAND2, two NOR2, two inverters, an AOI21, an
  OAI21, an XOR2, a BUFx2 and a scan flop on one tie cell, placed after global placement on a
  27 um grid over the logic band and beside the control units, none in a channel or on the
  notch, inputs tied, outputs open, gates kept from repair, flops off the chains (runs, Spare
  cells has the picture and the table by region).
- A clock tree held to 60 ps of slew at every pin, gates and buffers included, in both modes
  and at SS, TT and FF: a 50 ps limit on every clock path in the layout constraints and the tree
  builder, and no tree wire over 60 um between two tree cells. Our own check traces both trees
  by connection and fails ``make signoff`` on any pin over 60 ps or left unread.

=========================================  ================================================  ===================================================
figure                                     release 1.1                                       release 1.2
=========================================  ================================================  ===================================================
setup at SS / hold at FF                   +9.8 / +5.6 ps                                    +11.4 / +4.4 ps
worst clock pin at SS, TT, FF              101.6, 84.4, 76.9 ps (644 pins over 60 ps at SS)  55.0, 47.1, 43.9 ps
mean clock arrival at SS (core_clk)        410.8 ps                                          490.4 ps at the port registers, 501.4 ps (sign-off)
standard-cell power on the workload at TT  82.9 mW                                           86.6 mW (bound 82.9 mW, missed)
clock tree power                           18.6 mW                                           22.1 mW
cell area                                  18,203.5 um2                                      18,560.4 um2
global route overflow after the tree       265 tracks                                        34 tracks
=========================================  ================================================  ===================================================

What stays open in release 1.2, all listed in signoff/pending:

- Standard-cell power is 86.6 mW against the release's bound of 82.9 mW (release 1.1's figure,
  since the trials showed the spares at 0.001 mW and the 50 ps tree at no cost). The tree whose
  wires are held to 60 um takes 3.8 mW more than the trials' trees, and it was not judged for
  power before the release (runs, Release 1.2).
- The starting utilization is 61.7% on the L against 62%; row A's line pairs set the box.
- Global routing leaves 34 tracks over its stated reserves, west of the L's inner corner.

DRC was judged on two window draws, the sign-off's and ``--seed 2`` on the same build (runs,
Sign-off of release 1.2).

Building release 1.2
~~~~~~~~~~~~~~~~~~~~

As for release 1.1, from commit f843f11: ``make synth``, then ``make layout-final``. The final DEF,
build/flow/results/asap7/lanai_dbf/base/6_final.def, has the SHA-1
82ab5873e7e81a9e9fdf121f7f5dd819724fcd6b.

Release 1.3
-----------

Release 1.3 changes the register file in metal alone on release 1.2's routed database. A read of
a listed register with ``ahb_hsize`` 0 or 1, at an address aligned to its size, gets a zero-wait
OKAY with the whole register on ``ahb_hrdata``, as a word read does, and the ``ID`` register's
version field reads 2. Writes other than words, misaligned accesses and sizes above 2 still get
the two-cycle ERROR with no effect. Nothing on the ``core_clk`` side changes, and both latencies
and the throughput stay (Lanai-DBF interface, Registers; doc/integration.rst says what an integrator takes
again).

At commit 65545f7 the RTL, bench and document changes stood as patches in eco/, which ``make
eco-source`` applied to a copy in build/eco; rtl/, tb/ and the release 1.2 scripts were untouched,
so ``make`` still rebuilt release 1.2. Release 1.4 takes the change into rtl/ and the benches,
and the patches, the map and the ECO's sign-off configuration have left the head. ``make eco-layout`` mapped the change onto eight cells of two spare groups by
the register file (no cell added, moved or resized), read hold at FF before any wire is drawn
(+15.7 ps on the new branch from the AHB inputs at 0 ns), and routed only the ECO's 19 nets, with
every other net held and blockages keeping the new wires at the clock nets' double spacing.
Its own sign-off configuration, signoff/lanai_dbf_eco.toml at that commit, took the patched RTL
and bench, the patched RTL's netlist as the equivalence reference, and a frozen table whose start
was release 1.2's final DEF.

Both sign-off lines, from ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit
65545f7 (3 h 31 min; runs, Sign-off of release 1.3)::

    SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lanai_dbf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================================  =================================================================================================================================================================================================
figure                                         release 1.3
=============================================  =================================================================================================================================================================================================
frozen check                                   25 of 25 items: ports, pins, pin order, outline, placement, base layers and clock tree unchanged, and every wire and via of M1 to M9 outside the 19 ECO nets
cells added, removed, resized, moved           0, 0, 0, 0
nets rerouted                                  19: the 7 new nets, the 5 AHB inputs and the old size term that gained loads, the ID read's inverse and bit 9's old source, the two read-data nets with new drivers, and the two groups' tie nets
changes by layer (allowed for those nets)      M1 18, V1 18, M2 19, V2 19, M3 19, V3 17, M4 17, V4 12, M5 12, V5 4, M6 4, V6 3, M7 3
metal masks changed                            M1 to M7 and V1 to V6; M8, M9, V7 and V8 are release 1.2's, as are all base layers
setup at SS / hold at FF                       +11.4 / +4.5 ps (release 1.2: +11.4 / +4.4 ps)
spacing of new wires to the clock nets         at least their rule's (nearest 96 of 64 nm, on M6)
locked testbench on the ECO's netlist          fails `+test=ahb` alone, with the 11 errors it gives on the patched RTL
four-state, scan and latency, own equivalence  6 of 6, 5 of 5 (window latency 29), EQUIVALENT
hand-off views                                 built and read back with no miss; their timing's worst hold at FF +1.1 ps
=============================================  =================================================================================================================================================================================================

Release 1.2's listed misses (standard-cell power, starting utilization and global route
overflow) carry over unchanged, since the ECO changes no cell and only 19 nets.

Building release 1.3
~~~~~~~~~~~~~~~~~~~~

From commit 65545f7, in a clean clone: ``make signoff`` builds and judges both releases. To build release 1.3
without the checks: ``make synth layout-final`` (release 1.2), then ``make eco-layout``. The ECO's
DEF is build/eco/layout/lanai_dbf.def (SHA-1 0f63ad17e32dadc1f4ef22e68926a6f2f65d7552, in the
release run), with its GDS and netlist beside it; ``make eco-synth`` makes the patched RTL's
netlist that the ECO's sign-off takes as its equivalence reference.

A rebuild from a clean clone of commit 65545f7 with an empty HOME, after release 1.4's change had
entered the head (``make synth``, ``make layout-final LAYOUT_THREADS=4``, ``make eco-layout``, 8
minutes), gave release 1.2's final DEF with SHA-1 82ab5873e7e81a9e9fdf121f7f5dd819724fcd6b and the
ECO's DEF with SHA-1 0f63ad17e32dadc1f4ef22e68926a6f2f65d7552, both those of the release run.

Release 1.4
-----------

Release 1.4 is a new implementation. Its RTL carries release 1.3's register file change, and a
data phase that the register file reset holds now ends after the release, carried out if the
reset held it three cycles or fewer and with the two-cycle ERROR otherwise (the Lanai-DBF
interface, Resets). Its shift constraints hold shift enable at the scan flops' SE pins, so the
sign-off's timer clocks the 19,696 scan inputs behind the clock gates. Its layout flow is that of
the release 1.4 trials: a designed spine at the top of the ``core_clk`` tree, the chains stitched
again by clock leaf after the tree, a hold margin of 8 ps derived on a trial, and Vt swaps for
power after the routed ECO. The function, the ports, COPIES = 3 and both latencies are those of
release 1.3. Its whole sign-off from a clean checkout of commit 534a7f0 ended `SIGNOFF PASS
lanai_dbf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record`,
the lock passing on its own (runs, Sign-off of release 1.4). It meets release 1.2's targets and
the power (79.96 mW), hold buffer (5,936) and cell area (17,834.6 um2) targets of the trials.
It is not signed off, because these stay open (signoff/pending): the mean ``core_clk`` arrival
(495.8 ps against 440) and the tree's power (19.03 mW against 17.8), the starting utilization
(61.8%), 21 tracks of global route overflow, and the fault target of our equivalence proof, the
one step of ``make signoff`` that failed.

Building release 1.4
~~~~~~~~~~~~~~~~~~~~

From commit 534a7f0, in a clean clone: ``make synth``, then ``make layout-final``. The final DEF
is build/flow/results/asap7/lanai_dbf/base/6_final.def, SHA-1
a7c3d886bab664ef3c536696349e15a708670ae2, both in the release run and in trial w1, which was
built beside the working tree with six threads (runs, Sign-off of release 1.4).

Release 1.5
-----------

Release 1.5 is a new implementation with one change in the register file. A transfer that the
register file reset holds for a fourth cycle now gets the two-cycle ERROR inside the reset, and a
data phase with no transfer gets a zero-wait OKAY after the release, where release 1.4 gave every
data phase held a fourth cycle the ERROR after the release (the Lanai-DBF interface, Resets; runs,
Register file reset of release 1.5). The testbench gained a bus of one slave and those cases. The
layout flow, the constraints, the ports, COPIES = 3 and both latencies are release 1.4's. Its
whole sign-off from a clean checkout of commit 256bd5f ended `SIGNOFF PASS lanai_dbf: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`, the lock passing in it (runs,
Sign-off of release 1.5). It meets the hold buffer (5,641) and cell area (17,718.9 um2) targets
of release 1.4. It is not signed off, because these stay open (signoff/pending): the four-state
runs on the bus of one slave (mended in release 1.6, whose register file answers inside the reset
and passes them), the
standard-cell power (81.41 mW against 80.7, the power recovery having taken every round back),
the mean ``core_clk`` arrival (484.9 ps against 440) and the tree's power (19.23 mW against 17.8),
the starting utilization (61.6%), 30 tracks of global route overflow, the hand-off timing summary
(one end at -0.5 ps where the sign-off reads +6.3 ps), and the fault target of our equivalence
proof. The first and the last two are the three steps of ``make signoff`` that failed.

Building release 1.5
~~~~~~~~~~~~~~~~~~~~

From commit 256bd5f, in a clean clone: ``make synth``, then ``make layout-final``. The final DEF
is build/flow/results/asap7/lanai_dbf/base/6_final.def, SHA-1
a493aa5d8813e7f44a24c3644eda204e39158e6b, both in the release run and in a build beside the
working tree with six threads on commit b5e8e7e, whose RTL and flow are the release's.

Release 1.6
-----------

Release 1.6 is a new implementation with release 1.5's register file and one more change there:
the data phase is cleared after five reset cycles without an accepted transfer, so that every
control output is known after the power-on reset on a bus of one slave in four-state simulation
(runs, Four-state power-up of release 1.6). Its layout flow repairs routed setup a second time
with ``scan_en`` held at 0, keeps each power recovery floor at or under the slack before the pass,
and clones a broadcast register that drives a copy and the shared logic, reading a top-level
cell's copy from its fan-out (runs, Sign-off of release 1.6). The constraints, the ports,
COPIES = 3 and both latencies are release 1.5's.

Its whole sign-off from a clean checkout of commit 26935a3 ended ``SIGNOFF FAIL lanai_dbf (not
signed off): 27 passed; failed: equiv``. The equiv check loses the partner of every clone on one
clone of a register with a synchronous reset, and passes with that clone taken out, while the rtl
check and our own proof of the final netlist pass; the row stands in signoff/pending as a fault of
the check. The release meets the standard-cell power (78.55 mW against 80.7), passes the hand-off
timing summary and the second DRC draw, and reads the tree's power (18.03 mW) and the mean
``core_clk`` arrival (459.4 ps) better than releases 1.4 and 1.5, both still over their targets.
The starting utilization (61.8%) equals release 1.4's. Global route overflow (30 tracks) is
release 1.5's and worse than release 1.4's 21. The fault target of our equivalence proof still
fails.

Building release 1.6
~~~~~~~~~~~~~~~~~~~~

From commit 26935a3, in a clean clone: ``make synth``, then ``make layout-final``. The final DEF
is build/flow/results/asap7/lanai_dbf/base/6_final.def, SHA-1
d074e91206c176036304e7b1b4d2e30afc811ded, both in the release run and in layout run r16b, which
was built beside the working tree with four threads. Commit 9d40def, which gives the clone step
and the routed reports one procedure for a load's copy, rebuilt the same DEF (layout run r16d).
