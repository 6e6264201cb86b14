# Lanai-DBF

Lanai-DBF is the in-loop deblocking and offset-search block of an 8K HEVC encoder. It deblocks
each reconstructed CTU (64x64 luma, 4:2:0, 10-bit) bit-exact to H.265 Main 10, and deblocks it
again for every candidate pair of beta and tc offsets to sum the squared error against source,
luma and chroma apart. Slot 0 runs the picture's own offsets and is the only slot whose samples
leave the block. It is one flat ASAP7 macro with 20 SRAMs, closed at 709 ps (1.41 GHz) at SS.

![Routed layout of release 1.6: macros, logic band and the clock tree](runs/layout.png)

Release 1.6 is **not signed off**: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit 26935a3 ended `SIGNOFF FAIL lanai_dbf (not signed off): 27 passed; failed: equiv`. The
equiv check loses every clone's partner on one clone, which we count as a fault of that check
(signoff/pending); our own proof of the final netlist stands in and passes. One step of the
project's own checks fails as listed, and four of the project's targets are missed (What stays
open; runs, Sign-off of release 1.6).

Its register file refuses a transfer that the register file reset holds for a fourth cycle with
the two-cycle ERROR inside the reset, gives a data phase with no transfer a zero-wait OKAY after
the release, and clears the data phase after five reset cycles without a transfer, so its outputs
are known inside the reset from any power-up state (the Lanai-DBF interface, Resets). Its layout flow builds the top of the `core_clk` tree from the floorplan (a
trunk and a balanced spine to taps along the logic band), clones broadcast registers by copy,
stitches the chains again by clock leaf after the tree, repairs routed timing with `scan_en` free
and then held at 0, and recovers power by threshold swaps. The flow takes it from synthesis to the
GDS merge in about eight minutes.

## Targets and results

Figures name the run that made them; runs/README.rst holds the table of runs and their records.
"Whole sign-off" is the release 1.6 run above; its layout is 482.5 x 241.4 um, and its final DEF
has SHA-1 d074e91206c176036304e7b1b4d2e30afc811ded.

| target | limit | result | run |
|---|---|---|---|
| bit-exact deblocking and sums | every case | bench 16 of 16 items (RTL), gate-level simulation 24 of 24 (synthesized and final netlists) | whole sign-off |
| throughput | 1,024 cycles a CTU | 678 (bench_ctu_cycles) | whole sign-off |
| sum latency | 12 cycles after the last beat | 6 (bench_sse_latency) | whole sign-off |
| window latency | 32 cycles | 29 on the final netlist, over three bench runs (workload, pictures, stalls) | whole sign-off, own checks |
| mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 (the survivor of all, lanai_copy.sv:218, has an SBY proof that it changes no output with resets of two edges or more, `make formal-copy-reset`) | whole sign-off |
| coverage | 90% of lines and branches | 100% and 100% | whole sign-off |
| copy count | nearest 80,000 cells, 3 to 8 | 3 (83,024 cells in synthesis with the clock gates) | whole sign-off; runs, First synthesis and the copy count |
| equivalence, synthesized and final netlists | proved | sign-off's equiv check fails (5 of 6 items) because it loses every clone's partner on one clone of a register with a synchronous reset (open, signoff/pending, a fault of the check); it passes with that clone taken out. Its rtl check passes, with 1,284 of 84,857 compare points (slot 0's chroma stage-2 offsets among them) resting on 64 random runs of 20,000 cycles with no difference, not on a proof. Our own proof of the final netlist passes with each clone paired to its source and the spare flops unpaired (tools/README.rst), and stands in for equiv | whole sign-off; `make equivalence-final` in it and in CI |
| setup and hold, SS/TT/FF, both modes | no negative slack | setup +17.5 ps (func SS), hold +7.3 ps (FF), shift setup +448.4 ps (SS) | whole sign-off |
| shift mode clocks every gated flop | every scan input behind a clock gate timed | 19,699 of 19,699 behind 471 gates, in OpenSTA under the shift SDC, worst hold +7.6 ps at FF | own checks (`make gated-hold`) |
| port registers near the mean arrival | 5% of the period or 30 ps | 24.5 ps at most (sign-off, against its 35.45 ps), 29.6 ps at SS and 17.2 ps at FF (our own check, against 30 ps) | whole sign-off, own checks |
| clock slew at the clock pins | 60 ps | 34.1 ps at the registers' pins (sign-off); at every pin of both trees, gates and buffers included, in both modes: 54.2 ps at SS, 38.9 ps at TT, 36.2 ps at FF (our own check, 32,142 pins) | whole sign-off, own checks |
| stage balance, filter and sums | within 100 ps, enables of clock gates included | 30.7 ps (+14.4 to +45.1 ps in our own report at SS) | whole sign-off, own checks |
| broadcast clones | at most 24 loads, one copy | 1,106 clones, at most 17 loads, none reaches two copies or a copy and the shared logic | whole sign-off, own checks |
| SLVT share | 25% of cells | 7.6% | whole sign-off, own checks |
| outline, pins, notch, macros, chains, layers | plan, Floorplan | 0 misses on the placed and the routed DEF | own checks; CI |
| die area | at most 117,000 um2 | 116,476 um2 (482.544 x 241.380 um) | whole sign-off (goals) |
| starting utilization | 62% | 61.8% on the L at placement (open, signoff/pending) | layout run r16b, the release's layout |
| cell area | below release 1.1's 18,203.5 um2 | 17,665.9 um2 | whole sign-off |
| static IR drop | 3% per rail | 2.01% (14.1 mV) | whole sign-off |
| standard-cell power on the workload | at most 80.7 mW | 78.55 mW at TT (247.65 mW less the macros' estimate of 169.11 mW): tree 18.03, flops 38.95, hold buffers 1.20, other logic 20.36 | whole sign-off; own checks (`make count`) |
| hold buffers | at most half of release 1.2's 14,208 | 4,006 (758 on scan paths) | own checks (`make count`) |
| mean `core_clk` register arrival at SS | 440 ps | 459.4 ps, the sign-off's own figure 455.2 ps (open, signoff/pending) | own checks (`make count`) |
| clock tree power | 17.8 mW | 18.03 mW (open, signoff/pending) | whole sign-off; own checks |
| routing | no overflow, no violation | router: 0 violations; global route 30 tracks over the stated reserves (open, signoff/pending) | whole sign-off; layout log |
| spare cells | about 1% of the standard cells, every register of the band within its region's reach | 83 groups, 996 cells; farthest registers 2.3 to 99.0 um against reaches of 15 to 106 um | own checks |
| DRC and LVS | the kit's deck | DRC: no judged marker on 245 of 1,225 windows, nor on the second draw of 245 (`--seed 2`); LVS: 0 shorts, 0 opens | whole sign-off |

## What stays open

signoff/pending lists what is not met, each with its figure and cause:

- The sign-off's equiv check fails: it loses the partner of every clone (1,106) when the layout
  holds the clone of `u_window.broadcast_source_luma_mask[4]`, a register with a synchronous
  reset whose clone shares its D, CLK, SE and SI nets, and passes with that one clone taken out.
  Its rtl check passes on the same netlist, and our own proof of the final netlist (`make
  equivalence-final`) stands in. The row is a fault of the check (`tool:`).
- The mean `core_clk` register arrival is 459.4 ps at SS against 440 ps, and the tree's power
  18.03 mW against 17.8 mW. Tap counts, gate copies and stronger leaf drivers missed both, and a
  spine of inverters broke the 60 ps clock slew limit (runs, Release 1.4 trials). Layout run
  r16a, the same flow without the clone change, read 449.7 ps and 17.67 mW.
- The starting utilization is 61.8% on the L against 62%; row A's line pairs set the box.
- Global routing leaves 30 tracks over its stated reserves after the tree, most where the M5 to
  M8 via arrays of the grid's strap columns cross the band, with no violation after detailed
  routing. Arrays of three rows in place of six gave 24 tracks (layout run r16c), with their IR
  drop not yet measured.
- The fault target of our equivalence proof fails: on layouts with clock gate copies a damaged
  proof ends without an answer (tools/README.rst).
- Within their targets, three figures are worse than release 1.5's: the port registers' farthest
  arrival from the mean (29.6 ps at SS against 30 ps, 15.2 ps before), hold at FF (+7.3 ps, +9.4
  ps before) and the synthesized cells (83,024, 81,717 before).

## Releases

Each release is built from its own commit in a clean clone; runs/releases.rst keeps what each
one changed, what it left open and how it is built.

| release | commit | sign-off line (`make signoff SIGNOFF_ARGS=--record`, clean checkout) | record |
|---|---|---|---|
| 1.0 | 162b005 | `SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` | runs, Sign-off of the final layout |
| 1.1 | 75c0136 | `SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` | runs, Sign-off of release 1.1 |
| 1.2 | f843f11 | `SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` | runs, Sign-off of release 1.2 |
| 1.3 | 65545f7 | `SIGNOFF PASS lanai_dbf: 28 passed; ...` (release 1.2 again) and `SIGNOFF PASS lanai_dbf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record` | runs, Sign-off of release 1.3 |
| 1.4 | 534a7f0 | `SIGNOFF PASS lanai_dbf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record` (lock: `PASS lock 3 of 3` on its own) | runs, Sign-off of release 1.4 |
| 1.5 | 256bd5f | `SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` | runs, Sign-off of release 1.5 |
| 1.6 | 26935a3 | `SIGNOFF FAIL lanai_dbf (not signed off): 27 passed; failed: equiv; not applicable: frozen, antenna, rebuilt, levels, faults, record` (equiv: signoff/pending, a fault of the check) | runs, Sign-off of release 1.6 |

Releases 1.0 to 1.2 and 1.4 to 1.6 are built with `make synth` and `make layout-final` at their
commit, and release 1.3 with `make eco-layout` after those; the final DEF's SHA-1 is 928ea0c3...
(1.0), 76e8bec6... (1.1), 82ab5873... (1.2), 0f63ad17... (1.3's ECO DEF), a7c3d886... (1.4),
a493aa5d... (1.5) and d074e912... (1.6), given in full in runs/releases.rst. Release 1.3's ECO
scripts and patches stand in eco/release-1.3, outside the build and CI, and run at commit
65545f7.

## Using it

Required tools, all installed on the build machine: `signoff` (the project's sign-off, the only
judge of SIGNOFF PASS), the synthesis, place-and-route, simulation and equivalence tools named in
tools/README.rst, OpenROAD-flow-scripts with its asap7 platform, OpenROAD, Verilator, Yosys,
KLayout and Python 3 with numpy and pytest.

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's self-tests, `signoff run --only lock,design,bench,mutants,coverage`,
synthesis, the four-state reset simulation on the RTL and the netlist, equivalence of the netlist
with the RTL, the layout flow to placement with the floorplan and scan checks and a fault that
they must catch, `signoff run --early` on the placed design, then clock trees, routing, the ECO
and the GDS, the floorplan checks on the routed design with a fault of their own, equivalence
of the final netlist, and two groups of the sign-off on the routed design, both started as soon
as the route stands: `signoff run --only constrained,sdc,exceptions` (its audit of every path
takes about 30 minutes) and `--only macros,grid,routing,antenna,slack`. Independent steps run
side by side (scripts/ci.sh). From a clean clone of commit 26935a3 with an empty HOME, CI took
38 minutes (15 passed, 0 failed; its final DEF was release 1.6's byte for byte), beside the last
steps of the release run, and the same on commit 9d40def in 34 minutes. The path audit took 28
of them, since the shift mode times the flops behind the clock gates. It ends with a line `N
passed, N failed`.

`make signoff` rebuilds the design from synthesis to GDS and runs the sign-off command in full,
which must have the machine to itself. Then, one after the other on the same layout, it runs the
project's own checks (below), the equivalence proof of the final netlist and its faults
(`make equivalence-final`, `make equivalence-final-fault`), and builds the hand-off views and
reads them back (`make handoff`, `make handoff-check`). Last come the proof of the beat queue's
reset mutant (`make formal-copy-reset`) and the fetch tag check (`make fetch-tags`), which read
only the RTL and run even when the layout was not built. It ends with the same kind of line and
runs outside CI. On commit 26935a3 (release 1.6) it took about 194 minutes, of which the
sign-off command took 134 with the second DRC draw and CI beside it; its last four steps ran again
after the build machine's disk filled (runs, Sign-off of release 1.6). It then runs the metal-only ECO flow on the same layout with a stand-in edit that changes no function (one register file net driven again
through two spare inverters of its nearest group): the held-net route, the compare with the base
and their faults, and the sign-off's frozen check with the edit's nets excepted (eco/README.rst).
The stand-in is no release and has no sign-off of its own.

Other targets: `make cases` (regenerate tests/cases from the model), `make bench` (every
testbench run in Verilator), `make synth`, `make place`, `make layout-final`, `make count`
(clock trees, hold buffers by path kind and the sign-off's power split by part), `make
hold-margin` (the hold each endpoint loses from the tree step to the routed extraction),
`make gated-hold` (the scan inputs behind the clock gates, timed under the shift SDC),
`make power-recover-report`, `make help`.

`make handoff` builds the hand-off views of the layout in build/: GDS, a LEF abstract of the L,
the netlist with and without physical-only cells, SPEF and a timing model at SS, TT and FF (each
corner in a session of its own), the SDC of each mode, timing reports by path group at SS and FF
in both modes (the summary fails `make handoff` on any failing endpoint; commit 113dc69 and
earlier only reported it), and the clone and stage report. `make handoff-check` reads them back as an
integrator would (LEF against the DEF, each model against the block's own port paths, both
netlists linked), and `make handoff-check-fault` sees each check fail on damaged views
(runs/handoff.rst). doc/integration.rst holds the integration notes. Release 1.6's views were
built and read back in its release run.

## Checks of our own

The sign-off command covers function, logic, timing, layout and decks. Our own scripts cover
what it does not measure, each run by `make signoff` together with a fault that it must catch:

| check | script | what it holds |
|---|---|---|
| floorplan and scan | scripts/check_layout.py | utilization on the L, notch keep-out for cells, pins, grid and wires, pin sides, macro orientation and pairing, row A to its arrangement, routing layers, chains and their clocks, spare groups (cells and masters, ties, legal places outside channels and the notch, every register within its region's reach, only grid groups west of the inner corner) |
| four-state reset | tools/four_state, tb/four_state_tb.sv | a picture cut by a core reset, a register file reset and both: no control output unknown, readies and valids low in reset, every beat and sum known and equal to the case, on the RTL and the netlists |
| clock gate test enables | tools/netlist_checks, tb/netlist_checks.py | every clock gate's SE comes from scan_en through buffers and inverter pairs, on the final netlist |
| scan shift and capture | tools/netlist_checks, tb/scan_shift_tb.sv | every scan flop off the chains is a clone or a spare flop, and no spare flop is on a chain; every chain of the final netlist shifts at its length and polarity; one capture cycle, with D and the clock gates' enables rebuilt from the netlist (23,229 of 25,689 flops predicted on the gated layout; flops fed by a macro output are not) |
| window latency | tools/netlist_checks, tb/window_latency_tb.sv | at most 32 cycles from a unit's first tile read to its last beat, on the final netlist |
| shift timing behind the gates | flow/gated_hold.tcl, flow/layout.mk | every scan input behind a clock gate has setup and hold slack under the shift SDC in OpenSTA, as in the sign-off's timer, and in the layout tool, and none fails hold |
| clock slew at every pin | flow/clock_slew.tcl, flow/slew.mk | both trees traced from the clock ports by connection through buffers, inverters, gates and any other cell, every pin's slew at SS, TT and FF in both modes on the routed parasitics, at most 60 ps, and no pin left unread |
| routed reports | flow/signoff_reports.tcl, scripts/check_reports.py | SLVT share, clone loads and reach, stage balance with the clock gates' enables, every gate's enable slack, clock arrival at the port registers at SS and FF |

The block is one flat level, so flat timing across a hierarchy does not apply. The equivalence
checker proves the synthesized netlist equal to the RTL in CI, and the final netlist equal to
it, with every clone paired to its source from the clone report (tools/README.rst says what
that proof leaves out). A single proof of the final netlist against the RTL gave no answer.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, `lanai_pkg` holds COPIES |
| tb/ | self-checking testbench, four-state, scan shift and latency benches, models of the macros and kit cells |
| model/ | reference model and case generator |
| tests/cases/ | generated cases that the testbench replays |
| constraints/ | SDC by mode (`func`, `shift`) and the layout flow's |
| flow/ | floorplan, grid, placement, scan, clock tree, ECO and report scripts of the layout flow |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| scripts/ | own checks, CI and `make signoff` |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | plan (the specification), interface, design review, verification |
| runs/ | run table and records |
