# Lanai-DBF

Lanai-DBF is the in-loop deblocking and offset-search block of an 8K HEVC encoder. It deblocks
each reconstructed CTU (64x64 luma, 4:2:0, 10-bit) bit-exact to H.265 Main 10, and deblocks it
again for every candidate pair of beta and tc offsets to sum the squared error against source,
luma and chroma apart. Slot 0 runs the picture's own offsets and is the only slot whose samples
leave the block. It is one flat ASAP7 macro with 20 SRAMs, closed at 709 ps (1.41 GHz) at SS.

![Routed layout: macros, logic band and the clock tree](runs/layout.png)

The block is **not signed off**. The RTL is frozen at commit 2369f37 (plan, RTL freeze), and the layout flow takes it
from synthesis through placement, clock trees, routing, a timing ECO on the routed database and
the GDS merge in about six minutes. What the sign-off still finds is listed in signoff/pending.

## Targets and results

Figures name the run that made them; runs/README.rst holds the table of runs and their records.
"Final layout" is the layout of the frozen RTL that the flow of commit 573c2e6 builds (variant fp3
of runs, Closure at the smaller outline): 483.1 x 241.7 um. No whole sign-off has run on it yet.
"Previous layout" is the first routed layout of the frozen RTL (502.5 x 251.4 um, variant r9),
whose whole sign-off is in runs, Sign-off of the final layout; its figures stand where the final
layout has not been measured.

| target | limit | result | run |
|---|---|---|---|
| bit-exact deblocking and sums | every case | 12 of 12 testbench runs pass | CI run on 85afe36 |
| throughput | 1,024 cycles a CTU | 679 (bench_ctu_cycles) | same |
| sum latency | 12 cycles after the last beat | 6 (bench_sse_latency) | same |
| window latency | 32 cycles | 29 on the previous layout's netlist, over three bench runs | make signoff, previous layout |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (the survivor, lanai_copy.sv:218, has an SBY proof that it changes no output with resets of two edges or more, `make formal-copy-reset`) | `signoff run --only mutants` on e652a7e |
| coverage | 90% of lines and branches | 100% and 99.4% | same |
| copy count | nearest 80,000 cells, 3 to 8 | 3 (92,087 cells in synthesis) | final layout; runs/synthesis.rst |
| equivalence, synthesized netlist to RTL | proved | equivalent | CI run on 85afe36 |
| equivalence, final netlist | proved | equivalent, in two proofs: the netlist the layout starts from against the RTL, then the final netlist against it with each clone paired to its source (one way, after one edge of each clock) | `make equivalence-final` on the final layout, 57 s |
| setup and hold, SS/TT/FF, both modes | no negative slack | met on the final layout: setup +19.2 ps (func, SS), hold +4.5 ps (FF), shift setup +437 ps | `signoff run --only slack,electrical` on the final layout (runs/closure.rst) |
| port registers near the mean arrival | 5% of the period or 30 ps | 22.8 ps at most; clock-pin slew 41.3 ps against 60 | sign-off of the previous layout |
| stage balance, filter and sums | within 100 ps | final layout at placement: 84 ps (+22.4 to +106.2 ps); previous layout routed: 54 ps | runs/closure.rst; make signoff, previous layout |
| broadcast clones | at most 24 loads, one copy | 1,104 clones, at most 16 loads, none reaches two copies | make signoff, previous layout |
| SLVT share | 25% of cells | 8.5% | make signoff, previous layout |
| outline, pins, notch, macros, chains, layers | plan, Floorplan | 0 misses on the placed and the routed DEF | CI run on d258f95 |
| die area | at most 117,000 um2 | 116,737 um2 (483.084 x 241.650 um) | final layout |
| starting utilization | 62% | 62.8% on the L at placement | final layout, runs/closure.rst |
| static IR drop | 3% per rail | 2.03% (14.2 mV) on the previous layout; not run on the final one | sign-off of the previous layout |
| routing | no overflow, no violation | router: 0 violations; global route 440 tracks over the stated reserves (open, signoff/pending) | final layout |
| DRC and LVS | the kit's deck | final layout: DRC passes (no judged marker on 245 of 1,225 windows; one window draw only); LVS passed on the previous layout, not run on the final one | `signoff run --only drc` on the final layout; sign-off of the previous layout |

The whole sign-off of the previous layout ended SIGNOFF FAIL on DRC alone: 418 markers of one
rule, the vertical width of M6, all on the power grid's via stacks (runs/signoff.rst has the
report's lines and the diagnosis, runs/signoff.csv its figures). The stacks have since been cut
to six rows of vias, and sign-off's DRC on the final layout finds no marker of any judged rule.
The whole sign-off has not yet run on the final layout.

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
of the final netlist, and `signoff run --only
constrained,sdc,exceptions,macros,grid,routing,antenna,slack` on the routed design. Independent
steps run side by side on pinned cores (scripts/ci.sh); CI took 43 minutes on d258f95. It ends
with a line `N passed, N failed`.

`make signoff` rebuilds the design from synthesis to GDS, runs the sign-off command in full and
then the project's own checks on the same layout (below), and ends with the same kind of line.
It took 90 minutes beside a CI run, and runs outside CI.

Other targets: `make cases` (regenerate tests/cases from the model), `make bench` (every
testbench run in Verilator), `make synth`, `make place`, `make layout-final`, `make help`.

`make handoff` builds the hand-off views of the layout in build/: GDS, a LEF abstract of the L,
the netlist with and without physical-only cells, SPEF and a timing model at SS, TT and FF (each
corner in a session of its own), the SDC of each mode, timing reports by path group at SS and FF
in both modes, and the clone and stage report. `make handoff-check` reads them back as an
integrator would (LEF against the DEF, each model against the block's own port paths, both
netlists linked), and `make handoff-check-fault` sees each check fail on damaged views
(runs/handoff.rst). doc/integration.rst holds the integration notes. The views of the final
layout are not signed off.

## Checks of our own

The sign-off command covers function, logic, timing, layout and decks. Our own scripts cover
what it does not measure, each run by `make signoff` together with a fault that it must catch:

| check | script | what it holds |
|---|---|---|
| floorplan and scan | scripts/check_layout.py | utilization on the L, notch keep-out for cells, pins, grid and wires, pin sides, macro orientation and pairing, routing layers, chains and their clocks |
| four-state reset | tools/four_state, tb/four_state_tb.sv | a picture cut by a core reset, a register file reset and both: no control output unknown, readies and valids low in reset, every beat and sum known and equal to the case, on the RTL and the netlists |
| scan shift and capture | tools/netlist_checks, tb/scan_shift_tb.sv | every chain of the final netlist shifts at its length and polarity; one capture cycle, with the captured value of 896 flops predicted from the netlist (flops behind clock gates or logic are not predicted) |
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
