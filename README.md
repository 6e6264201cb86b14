# Lanai-DBF

Lanai-DBF is the in-loop deblocking and offset-search block of an 8K HEVC encoder. It deblocks
each reconstructed CTU (64x64 luma, 4:2:0, 10-bit) bit-exact to H.265 Main 10, and deblocks it
again for every candidate pair of beta and tc offsets to sum the squared error against source,
luma and chroma apart. Slot 0 runs the picture's own offsets and is the only slot whose samples
leave the block. It is one flat ASAP7 macro with 20 SRAMs, closed at 709 ps (1.41 GHz) at SS.

![Routed layout: macros, logic band and the clock tree](runs/layout.png)

The block is **signed off**: `make signoff --record` from a clean checkout of commit 162b005
ended `SIGNOFF PASS lanai_dbf: 28 passed`, and the project's own checks on the same layout passed
(runs, Sign-off of the final layout). The RTL is frozen at commit 2369f37 (plan, RTL freeze),
and the layout flow takes it from synthesis through placement, clock trees, routing, a timing
ECO on the routed database and the GDS merge in about six minutes. One own target is not met
and is listed in signoff/pending: the global router's overflow over the reserves it states.

## Targets and results

Figures name the run that made them; runs/README.rst holds the table of runs and their records.
"Whole sign-off" is `make signoff --record` from a clean checkout of commit 162b005 (runs,
Sign-off of the final layout); its layout is variant fp7 of runs, Closure at the smaller outline,
byte for byte, 483.1 x 241.7 um.

| target | limit | result | run |
|---|---|---|---|
| bit-exact deblocking and sums | every case | bench 16 of 16 items (RTL), gate-level simulation 24 of 24 (synthesized and final netlists) | whole sign-off |
| throughput | 1,024 cycles a CTU | 679 (bench_ctu_cycles) | whole sign-off |
| sum latency | 12 cycles after the last beat | 6 (bench_sse_latency) | whole sign-off |
| window latency | 32 cycles | 29 on the final netlist, over three bench runs (workload, pictures, stalls) | whole sign-off, own checks |
| mutants | 85% of all, 70% in control | 29 of 30, 19 of 20 (the survivor of all, lanai_copy.sv:218, has an SBY proof that it changes no output with resets of two edges or more, `make formal-copy-reset`) | whole sign-off |
| coverage | 90% of lines and branches | 100% and 99.37% | whole sign-off |
| copy count | nearest 80,000 cells, 3 to 8 | 3 (92,067 cells in synthesis) | whole sign-off; runs, First synthesis and the copy count |
| equivalence, synthesized and final netlists | proved | sign-off's equiv check passes. Its rtl check proves 25,701 of 27,001 registers' next states and rests 1,300 of 84,860 compare points on 64 random runs of 20,000 cycles with no difference, not on a proof (it names three, slot 0's chroma stage-2 offsets `g_slot[0].u_copy.u_chroma.stage2_offset`, and 1,297 more). Our own proof of the final netlist passes in two steps with each clone paired to its source (one way, after one edge of each clock). Its reports do not show those registers proved against the RTL, because the step against the RTL compares only outputs, macro pins and 18 unnamed register inputs, with the registers free, and the second step pairs the offset registers with those of the synthesized netlist | whole sign-off; `make equivalence-final` in it and in CI; `make equivalence` and `make equivalence-final` on the release 1.0 rebuild (runs, Equivalence of the rebuild) |
| setup and hold, SS/TT/FF, both modes | no negative slack | setup +18.6 ps (func SS), hold +2.0 ps (FF), shift setup +499.0 ps | whole sign-off |
| port registers near the mean arrival | 5% of the period or 30 ps | 21.8 ps at most (sign-off), 23.3 ps at most (our own check) | whole sign-off |
| clock slew at the clock pins | 60 ps | 43.4 ps | whole sign-off |
| stage balance, filter and sums | within 100 ps | 68.6 ps (+13.6 to +82.2 ps) | whole sign-off, own checks |
| broadcast clones | at most 24 loads, one copy | 1,104 clones, at most 15 loads, none reaches two copies | whole sign-off, own checks |
| SLVT share | 25% of cells | 8.3% | whole sign-off, own checks |
| outline, pins, notch, macros, chains, layers | plan, Floorplan | 0 misses on the placed and the routed DEF | whole sign-off, own checks; CI |
| die area | at most 117,000 um2 | 116,737 um2 (483.084 x 241.650 um) | whole sign-off (goals) |
| starting utilization | 62% | 62.8% on the L at placement | runs, Closure at the smaller outline, fp4 (fp7 has the same placement) |
| static IR drop | 3% per rail | VDD 2.140% (15.0 mV), VSS 1.730% (12.1 mV) | whole sign-off |
| power on the workload | none | 264.0 mW at TT, of which the macros' estimate is 169.1 mW | whole sign-off |
| routing | no overflow, no violation | router: 0 violations; global route 366 tracks over the stated reserves at the L's inner corner (open, signoff/pending) | fp7 |
| DRC and LVS | the kit's deck | DRC: no judged marker on 245 of 1,225 windows, in each of two draws; LVS: 0 shorts, 0 opens | whole sign-off; `signoff run --only drc --seed 2` on the same build |

Two earlier whole sign-offs failed one check each: commit 85afe36 (502.5 x 251.4 um) DRC, on the
grid's via stacks, and commit ffd1492 (the present outline) static IR drop, 3.099% on `VDD` at a
tree buffer on channel rails that were fed from one side. The outline, the stacks, the strap
pairs at the notch and in the channels, and the reserves have changed since (runs, Closure at
the smaller outline; runs, Sign-off of the fp4 layout; runs, Sign-off of the previous layout).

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
  corner below the notch; the detailed router leaves no violation (signoff/pending).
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
side by side (scripts/ci.sh). From a clean clone with an empty HOME, CI took 35 minutes on
926acf7 (15 passed, 0 failed; the path audit, 29 minutes from the route's end, sets its
length), against 44 to 49 minutes before the routed sign-off was split in two groups. It ends
with a line `N passed, N failed`.

`make signoff` rebuilds the design from synthesis to GDS and runs the sign-off command in full,
which must have the machine to itself. Then, one after the other on the same layout, it runs the
project's own checks (below), the equivalence proof of the final netlist and its faults
(`make equivalence-final`, `make equivalence-final-fault`), and builds the hand-off views and
reads them back (`make handoff`, `make handoff-check`). Last come the proof of the beat queue's
reset mutant (`make formal-copy-reset`) and the fetch tag check (`make fetch-tags`), which read
only the RTL and run even when the layout was not built. It ends with the same kind of line and
runs outside CI. It took 91 minutes on commit 162b005, before the fault run, the hand-off and
the two RTL checks were added. On the release 1.0 layout, with other jobs sharing the machine,
the fault run took 471 s, the hand-off 108 s and its checks 2 s, the reset proof 15 s and the
fetch tag check 79 s, about 11 minutes more.

Other targets: `make cases` (regenerate tests/cases from the model), `make bench` (every
testbench run in Verilator), `make synth`, `make place`, `make layout-final`, `make help`.

`make handoff` builds the hand-off views of the layout in build/: GDS, a LEF abstract of the L,
the netlist with and without physical-only cells, SPEF and a timing model at SS, TT and FF (each
corner in a session of its own), the SDC of each mode, timing reports by path group at SS and FF
in both modes, and the clone and stage report. `make handoff-check` reads them back as an
integrator would (LEF against the DEF, each model against the block's own port paths, both
netlists linked), and `make handoff-check-fault` sees each check fail on damaged views
(runs/handoff.rst). doc/integration.rst holds the integration notes. The views were built
from the signed-off build.

## Checks of our own

The sign-off command covers function, logic, timing, layout and decks. Our own scripts cover
what it does not measure, each run by `make signoff` together with a fault that it must catch:

| check | script | what it holds |
|---|---|---|
| floorplan and scan | scripts/check_layout.py | utilization on the L, notch keep-out for cells, pins, grid and wires, pin sides, macro orientation and pairing, row A to its arrangement, routing layers, chains and their clocks |
| four-state reset | tools/four_state, tb/four_state_tb.sv | a picture cut by a core reset, a register file reset and both: no control output unknown, readies and valids low in reset, every beat and sum known and equal to the case, on the RTL and the netlists |
| clock gate test enables | tools/netlist_checks, tb/netlist_checks.py | every clock gate's SE comes from scan_en through buffers and inverter pairs, on the final netlist |
| scan shift and capture | tools/netlist_checks, tb/scan_shift_tb.sv | every chain of the final netlist shifts at its length and polarity; one capture cycle, with D and the clock gates' enables rebuilt from the netlist (23,229 of 25,689 flops predicted on the gated layout; flops fed by a macro output are not) |
| window latency | tools/netlist_checks, tb/window_latency_tb.sv | at most 32 cycles from a unit's first tile read to its last beat, on the final netlist |
| routed reports | flow/signoff_reports.tcl, scripts/check_reports.py | SLVT share, clone loads and reach, stage balance, clock arrival at the port registers at SS and FF |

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
