# Lanai-DBF

Lanai-DBF is the in-loop deblocking and offset-search block of an 8K HEVC encoder. It deblocks
each reconstructed CTU (64x64 luma, 4:2:0, 10-bit) bit-exact to H.265 Main 10, and deblocks it
again for every candidate pair of beta and tc offsets to sum the squared error against source,
luma and chroma apart. Slot 0 runs the picture's own offsets and is the only slot whose samples
leave the block. It is one flat ASAP7 macro with 20 SRAMs, closed at 709 ps (1.41 GHz) at SS.

![Routed layout: macros, logic band and the clock tree](runs/layout.png)

Release 1.2 is **signed off**: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit f843f11 ended `SIGNOFF PASS lanai_dbf: 28 passed`, and the project's own checks on the same
layout passed, but for one step that looked for the placed DEF, which `make signoff` does not
build; its spare faults, run on the final DEF, were caught (runs, Sign-off of release 1.2). It is
a new implementation of the RTL frozen at commit 2369f37 (plan, RTL freeze), with clock gates
that synthesis infers from the register enables, 99 groups of spare cells in the base layers
for metal-only changes, and a clock tree held to 60 ps of slew at every pin. The layout flow
takes it from synthesis through placement, clock trees, routing, a timing ECO on the routed
database and the GDS merge in about five minutes. Three targets of the project's own are not
met and are listed in signoff/pending: standard-cell power, the starting utilization and the
global router's overflow over the reserves it states. Releases 1.0 and 1.1 stay buildable,
below. Release 1.3, a metal-only change on release 1.2's routed database, is **signed off** as
well: `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 65545f7 ended
`SIGNOFF PASS lanai_dbf: 28 passed` for release 1.2 and `SIGNOFF PASS lanai_dbf_eco: 29 passed`
for release 1.3, with every step of our own passing (34 of 34; runs, Sign-off of release 1.3).

## Targets and results

Figures name the run that made them; runs/README.rst holds the table of runs and their records.
"Whole sign-off" is `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit f843f11
(runs, Sign-off of release 1.2); its layout is variant r19 of runs, Release 1.2, byte for byte,
482.5 x 241.4 um. The release 1.3 run from commit 65545f7 rebuilt the same layout and gave the same
figures; release 1.3's own are in its section below.

| target | limit | result | run |
|---|---|---|---|
| bit-exact deblocking and sums | every case | bench 16 of 16 items (RTL), gate-level simulation 24 of 24 (synthesized and final netlists) | whole sign-off |
| throughput | 1,024 cycles a CTU | 679 (bench_ctu_cycles) | whole sign-off |
| sum latency | 12 cycles after the last beat | 6 (bench_sse_latency) | whole sign-off |
| window latency | 32 cycles | 29 on the final netlist, over three bench runs (workload, pictures, stalls) | whole sign-off, own checks |
| mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 (the survivor of all, lanai_copy.sv:218, has an SBY proof that it changes no output with resets of two edges or more, `make formal-copy-reset`) | whole sign-off |
| coverage | 90% of lines and branches | 100% and 99.37% | whole sign-off |
| copy count | nearest 80,000 cells, 3 to 8 | 3 (81,329 cells in synthesis with the clock gates; 92,067 in release 1.0) | whole sign-off; runs, First synthesis and the copy count |
| equivalence, synthesized and final netlists | proved | sign-off's equiv check passes. Its rtl check proves 25,679 of 27,001 registers' next states and rests the rest on 64 random runs of 20,000 cycles with no difference, not on a proof (release 1.1: 1,309 of 84,860 compare points, among them slot 0's chroma stage-2 offsets `g_slot[0].u_copy.u_chroma.stage2_offset`). Our own proof of the final netlist passes in two steps with each clone paired to its source (one way, after one edge of each clock) and the 99 spare flops unpaired. Its reports do not show those registers proved against the RTL, because the step against the RTL compares only outputs, macro pins and a few unnamed register inputs, with the registers free, and the second step pairs the offset registers with those of the synthesized netlist | whole sign-off; `make equivalence-final` in it and in CI; `make equivalence` and `make equivalence-final` on the release 1.0 rebuild (runs, Equivalence of the rebuild) |
| setup and hold, SS/TT/FF, both modes | no negative slack | setup +11.4 ps (func SS), hold +4.4 ps (FF), shift setup +532.1 ps | whole sign-off |
| port registers near the mean arrival | 5% of the period or 30 ps | 23.8 ps at most (sign-off, against its 35.45 ps), 22.5 ps at SS and 18.4 ps at FF (our own check, against 30 ps) | whole sign-off |
| clock slew at the clock pins | 60 ps | 37.2 ps at the registers' pins at TT (sign-off); at every pin of both trees, gates and buffers included, in both modes: 55.0 ps at SS, 47.1 ps at TT, 43.9 ps at FF (our own check, 33,191 pins) | whole sign-off, own checks |
| stage balance, filter and sums | within 100 ps, enables of clock gates included | 53.1 ps (+6.0 to +59.1 ps; 3 gate enables in filter stage 3, 9 in sum stage 4) | whole sign-off, own checks |
| broadcast clones | at most 24 loads, one copy | 1,104 clones, at most 17 loads, none reaches two copies | whole sign-off, own checks |
| SLVT share | 25% of cells | 9.1% | whole sign-off, own checks |
| outline, pins, notch, macros, chains, layers | plan, Floorplan | 0 misses on the placed and the routed DEF | whole sign-off, own checks; CI |
| die area | at most 117,000 um2 | 116,476 um2 (482.544 x 241.380 um) | whole sign-off (goals) |
| starting utilization | 62% | 61.7% on the L at placement (open, signoff/pending) | runs, Release 1.2; runs, Outline of release 1.1 |
| cell area | below release 1.0's 19,200.8 um2 | 18,560.4 um2 (release 1.1: 18,203.5) | whole sign-off |
| static IR drop | 3% per rail | VDD 2.236% (15.7 mV), VSS 2.032% (14.2 mV) | whole sign-off |
| standard-cell power on the workload | release 1.2: at most 82.9 mW (release 1.1's figure, plus the spares' 0.001 mW); release 1.1: at most 80.7 mW | 86.6 mW at TT (255.7 mW less the macros' estimate of 169.1 mW; the tree 22.1 mW against 18.6) (open, signoff/pending) | whole sign-off; runs, Release 1.2 |
| routing | no overflow, no violation | router: 0 violations; global route 34 tracks over the stated reserves west of the L's inner corner (open, signoff/pending) | r19 |
| spare cells | about 1% of the standard cells, every register of the band within its region's reach | 99 groups, 1,188 cells (1.04% of 114,679 placed cells), 131.4 um2; farthest registers 10.0 to 27.0 um against reaches of 15 to 106 um | own checks; runs, Spare cells |
| DRC and LVS | the kit's deck | DRC: no judged marker on 245 of 1,225 windows (a second draw: below); LVS: 0 shorts, 0 opens | whole sign-off |

## Release 1.2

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
  by connection and fails `make signoff` on any pin over 60 ps or left unread.

| figure | release 1.1 | release 1.2 |
|---|---|---|
| setup at SS / hold at FF | +9.8 / +5.6 ps | +11.4 / +4.4 ps |
| worst clock pin at SS, TT, FF | 101.6, 84.4, 76.9 ps (644 pins over 60 ps at SS) | 55.0, 47.1, 43.9 ps |
| mean clock arrival at SS (core_clk) | 410.8 ps | 490.4 ps at the port registers, 501.4 ps (sign-off) |
| standard-cell power on the workload at TT | 82.9 mW | 86.6 mW (bound 82.9 mW, missed) |
| clock tree power | 18.6 mW | 22.1 mW |
| cell area | 18,203.5 um2 | 18,560.4 um2 |
| global route overflow after the tree | 265 tracks | 34 tracks |

What stays open in release 1.2, all listed in signoff/pending:

- Standard-cell power is 86.6 mW against the release's bound of 82.9 mW (release 1.1's figure,
  since the trials showed the spares at 0.001 mW and the 50 ps tree at no cost). The tree whose
  wires are held to 60 um takes 3.8 mW more than the trials' trees, and it was not judged for
  power before the release (runs, Release 1.2).
- The starting utilization is 61.7% on the L against 62%; row A's line pairs set the box.
- Global routing leaves 34 tracks over its stated reserves, west of the L's inner corner.

DRC was judged on two window draws, the sign-off's and `--seed 2` on the same build (runs,
Sign-off of release 1.2).

### Building release 1.2

As for release 1.1, from commit f843f11: `make synth`, then `make layout-final`. The final DEF,
build/flow/results/asap7/lanai_dbf/base/6_final.def, has the SHA-1
82ab5873e7e81a9e9fdf121f7f5dd819724fcd6b.

## Release 1.3

Release 1.3 changes the register file in metal alone on release 1.2's routed database. A read of
a listed register with `ahb_hsize` 0 or 1, at an address aligned to its size, gets a zero-wait
OKAY with the whole register on `ahb_hrdata`, as a word read does, and the `ID` register's
version field reads 2. Writes other than words, misaligned accesses and sizes above 2 still get
the two-cycle ERROR with no effect. Nothing on the `core_clk` side changes, and both latencies
and the throughput stay (Lanai-DBF interface, Registers; doc/integration.rst says what an integrator takes
again).

The RTL, bench and document changes stand as patches in eco/, which `make eco-source` applies to
a copy in build/eco; rtl/, tb/ and the release 1.2 scripts are untouched, so `make` still
rebuilds release 1.2. `make eco-layout` maps the change onto eight cells of two spare groups by
the register file (no cell added, moved or resized), reads hold at FF before any wire is drawn
(+15.7 ps on the new branch from the AHB inputs at 0 ns), and routes only the ECO's 19 nets, with
every other net held and blockages keeping the new wires at the clock nets' double spacing.
Its own sign-off configuration, signoff/lanai_dbf_eco.toml, takes the patched RTL and bench, the
patched RTL's netlist as the equivalence reference, and a frozen table whose start is release
1.2's final DEF. eco/README.rst lists the targets.

Both sign-off lines, from `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit
65545f7 (3 h 31 min; runs, Sign-off of release 1.3):

    SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lanai_dbf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

| figure | release 1.3 |
|---|---|
| frozen check | 25 of 25 items: ports, pins, pin order, outline, placement, base layers and clock tree unchanged, and every wire and via of M1 to M9 outside the 19 ECO nets |
| cells added, removed, resized, moved | 0, 0, 0, 0 |
| nets rerouted | 19: the 7 new nets, the 5 AHB inputs and the old size term that gained loads, the ID read's inverse and bit 9's old source, the two read-data nets with new drivers, and the two groups' tie nets |
| changes by layer (allowed for those nets) | M1 18, V1 18, M2 19, V2 19, M3 19, V3 17, M4 17, V4 12, M5 12, V5 4, M6 4, V6 3, M7 3 |
| metal masks changed | M1 to M7 and V1 to V6; M8, M9, V7 and V8 are release 1.2's, as are all base layers |
| setup at SS / hold at FF | +11.4 / +4.5 ps (release 1.2: +11.4 / +4.4 ps) |
| spacing of new wires to the clock nets | at least their rule's (nearest 96 of 64 nm, on M6) |
| locked testbench on the ECO's netlist | fails `+test=ahb` alone, with the 11 errors it gives on the patched RTL |
| four-state, scan and latency, own equivalence | 6 of 6, 5 of 5 (window latency 29), EQUIVALENT |
| hand-off views | built and read back with no miss; their timing's worst hold at FF +1.1 ps |

Release 1.2's listed misses (standard-cell power, starting utilization and global route
overflow) carry over unchanged, since the ECO changes no cell and only 19 nets.

### Building release 1.3

From commit 65545f7: `make signoff` builds and judges both releases. To build release 1.3
without the checks: `make synth layout-final` (release 1.2), then `make eco-layout`. The ECO's
DEF is build/eco/layout/lanai_dbf.def (SHA-1 0f63ad17e32dadc1f4ef22e68926a6f2f65d7552, in the
release run), with its GDS and netlist beside it; `make eco-synth` makes the patched RTL's
netlist that the ECO's sign-off takes as its equivalence reference.

## Release 1.1

Release 1.1 is a new implementation of the same frozen RTL (plan, RTL freeze). Synthesis turns
every register enable shared by at least 4 bits into a clock gate, at most 32 bits a gate (322
gates over 8,712 bits, plan, Clock gates from the register enables). The scan step puts every
gate's test enable on `scan_en`, and the chains keep each gate's flops together. The crossing
bounds name the clocks instead of every register, which synthesis needs in order to take an
enable, and the layout constraints carry the gate's lead until the tree stands and leave
`scan_mode` free so that the nets behind the reset bypasses are repaired. The function, the ports,
COPIES = 3 and both latencies are those of release 1.0. Its whole sign-off from a clean checkout
of commit 75c0136 ended `SIGNOFF PASS lanai_dbf: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`, with the hand-off views built and read back in the same run.
Against release 1.0, on the release
layout (variant g9 of runs, Clock gates of release 1.1, the release build byte for byte):

| figure | release 1.0 | release 1.1 |
|---|---|---|
| synthesized cells | 92,067 | 81,329 |
| cell area | 19,200.8 um2 | 18,203.5 um2 |
| standard-cell power on the workload at TT | 94.9 mW | 82.9 mW (target 80.7 mW, missed) |
| flops' own power | 52.0 mW | 40.7 mW |
| clock tree power | 18.4 mW | 18.3 mW |
| hold buffers | 12,249 | 14,188 |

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

## Release 1.0

Release 1.0 is the design and flow of commit 162b005: the RTL frozen at 2369f37 and the final
layout that `make signoff` builds from it, with the hand-off views of `make handoff`
(the Lanai-DBF integration notes). Its whole sign-off ended `SIGNOFF PASS lanai_dbf: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`, and the project's own checks
passed on the same layout (13 passed, 0 failed). The commits after it change the channel-pair
rule's row selection (the same five pairs on this floorplan), CI's order of steps, and records
and documents; CI's clean build of commit 926acf7 gave the signed-off final DEF byte for byte
(compared by checksum). What stays open, none of it judged by the sign-off:

- Global routing leaves 366 tracks over the reserves it states per layer, at the L's inner
  corner below the notch; the detailed router leaves no violation (signoff/pending at that
  commit).
- DRC ran on two draws of 245 of the 1,225 windows each (the whole sign-off's, and `--seed 2`
  on the same build); both pass, and the other windows have not been judged.
- The least hold margin, +2.0 ps at FF, is into a line macro's write data and rests on the
  macro's typical-only timing view.

### Building release 1.0

Release 1.0 is built from its own commit in a clean clone. Synthesis must run before the
layout, because `make layout-final` takes the netlist from build/synth without rebuilding it:

    git clone REPOSITORY lanai-dbf
    cd lanai-dbf
    git checkout 162b005
    make synth
    make layout-final LAYOUT_THREADS=4

The default variant is base, so the final DEF is
build/flow/results/asap7/lanai_dbf/base/6_final.def. Its SHA-1 must be
928ea0c3f0024032894620fb3f093a30df33eaa3, that of the signed-off layout.
A rebuild from a clean clone gave that checksum in 7 minutes with four threads (runs, Rebuild
of release 1.0). `make signoff SIGNOFF_ARGS=--record` at the same commit rebuilds the same
layout and judges it in full.

### Building release 1.1

Release 1.1 is built the same way from commit 75c0136:

    git clone REPOSITORY lanai-dbf
    cd lanai-dbf
    git checkout 75c0136
    make synth
    make layout-final LAYOUT_THREADS=4

Its final DEF, build/flow/results/asap7/lanai_dbf/base/6_final.def, must have the SHA-1
76e8bec62d323451b0485d83f91826e0d5f5b3f2, that of the signed-off layout. A rebuild from a clean
clone with an empty HOME gave that checksum in 6 minutes with five threads (runs, Sign-off,
Rebuild of release 1.1).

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
takes about 20 minutes) and `--only macros,grid,routing,antenna,slack`. Independent steps run
side by side (scripts/ci.sh). From a clean clone with an empty HOME, CI took 33 minutes on
bdd3697, the release 1.2 layout (15 passed, 0 failed; the final DEF was the signed-off one byte
for byte). It ends with a line `N passed, N failed`.

`make signoff` rebuilds the design from synthesis to GDS and runs the sign-off command in full,
which must have the machine to itself. Then, one after the other on the same layout, it runs the
project's own checks (below), the equivalence proof of the final netlist and its faults
(`make equivalence-final`, `make equivalence-final-fault`), and builds the hand-off views and
reads them back (`make handoff`, `make handoff-check`). Last come the proof of the beat queue's
reset mutant (`make formal-copy-reset`) and the fetch tag check (`make fetch-tags`), which read
only the RTL and run even when the layout was not built. It ends with the same kind of line and
runs outside CI. It took 89 minutes on commit f843f11 (release 1.2), of which the sign-off
command took 69 and the steps after it 19. From commit 8a5dabe on, `make signoff` then applies
the release 1.3 change to the same layout and judges it with signoff/lanai_dbf_eco.toml and the
project's checks on the ECO's netlist and hand-off views; on commit 65545f7 the whole run took
3 h 31 min (release 1.2's sign-off 60 minutes, the ECO's 64, the locked bench on the ECO's
netlist 59).

Other targets: `make cases` (regenerate tests/cases from the model), `make bench` (every
testbench run in Verilator), `make synth`, `make place`, `make layout-final`, `make help`.

`make handoff` builds the hand-off views of the layout in build/: GDS, a LEF abstract of the L,
the netlist with and without physical-only cells, SPEF and a timing model at SS, TT and FF (each
corner in a session of its own), the SDC of each mode, timing reports by path group at SS and FF
in both modes (the summary fails `make handoff` on any failing endpoint; commit 113dc69 and
earlier only reported it), and the clone and stage report. `make handoff-check` reads them back as an
integrator would (LEF against the DEF, each model against the block's own port paths, both
netlists linked), and `make handoff-check-fault` sees each check fail on damaged views
(runs/handoff.rst). doc/integration.rst holds the integration notes. The views were built
from the signed-off build.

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
