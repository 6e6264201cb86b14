# Lanai-DBF

Lanai-DBF is the in-loop deblocking and offset-search block of an 8K HEVC encoder. It deblocks
each reconstructed CTU (64x64 luma, 4:2:0, 10-bit) bit-exact to H.265 Main 10, and deblocks it
again for every candidate pair of beta and tc offsets to sum the squared error against source,
luma and chroma apart. Slot 0 runs the picture's own offsets and is the only slot whose samples
leave the block. It is one flat ASAP7 macro with 20 SRAMs, closed at 709 ps (1.41 GHz) at SS.

![Placed layout](runs/placement.png)

The block is **not signed off**. The RTL, reference model and testbench are complete at full
size, and the layout flow reaches placement with timing met there. The clock trees, routing,
GDS and the full sign-off have not been run yet.

## Targets and results

Figures name the run that made them; runs/README.rst holds the table of runs and their records.

| target | limit | result | run |
|---|---|---|---|
| bit-exact deblocking and sums | every case | 12 of 12 testbench runs pass | CI run on commit 2bc6e82 |
| throughput | 1,024 cycles a CTU | 679 (bench_ctu_cycles) | same |
| sum latency | 12 cycles after the last beat | 6 (bench_sse_latency) | same |
| window latency | 32 cycles | 29, by the cycle table, asserted in the RTL | plan, Filter copy interface |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 19 of 20 | CI run on 2bc6e82 |
| coverage | 90% of lines and branches | 100% and 99.7% (not yet in CI) | doc/verification.rst |
| copy count | nearest 80,000 cells, 3 to 8 | 3 (90,910 cells in synthesis) | CI run on 2bc6e82; runs/synthesis.rst |
| equivalence, netlist to RTL | proved | eqcheck: equivalent | CI run on 2bc6e82 |
| setup, SS, 709 ps, 5% OCV | no negative slack | +12.2 ps at placement after setup repair, -80.1 before | CI run on 2bc6e82 |
| stage balance, filter and sums | within 100 ps | 65 ps at placement (filter +50, +12, +15, +77; sums +19, +13, +18, +25) | same |
| broadcast clones | at most 24 loads, one copy | 141 clones, at most 16 loads | same |
| SLVT share | 25% of cells | 1.6% in synthesis, 8.2% at placement | same |
| constraints by mode | the specification's limits | signoff --early on the placed DEF | CI run on 2bc6e82 |
| outline, pins, notch, macros, chains | plan, Floorplan | scripts/check_layout.py: 0 misses | same |
| starting utilization | 62% | 57.6% on the L (the macro rows set the outline) | open, signoff/pending |
| static IR drop | 3% per rail | not run by sign-off; 5.0% by our own first analysis | open, signoff/pending |
| hold, clock trees, routing, DRC, LVS, power | sign-off | not run | open |

## Using it

Required tools, all installed on the build machine: `signoff` (the project's sign-off, the only
judge of SIGNOFF PASS), gatesyn, laypnr, OpenROAD-flow-scripts with its asap7 platform,
OpenROAD, eqcheck, Verilator, Yosys, KLayout and Python 3 with numpy and pytest. tools/README.rst
says how each is called.

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's self-tests, `signoff run --only lock,design,bench,mutants`, synthesis,
equivalence of the netlist with the RTL, the layout flow to placement with the floorplan and scan
checks (and a fault that the floorplan check must catch), and `signoff run --early` on the placed
design, and ends with a line `N passed, N failed`.

Other targets: `make cases` (regenerate tests/cases from the model), `make bench` (every
testbench run in Verilator), `make synth`, `make place`, `make help`.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | SystemVerilog, one module per file, `lanai_pkg` holds COPIES |
| tb/ | self-checking testbench, simulation models of the macros and the clock gate |
| model/ | reference model and case generator |
| tests/cases/ | generated cases that the testbench replays |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | synthesis, equivalence and layout scripts |
| scripts/ | own checks and CI |
| signoff/ | sign-off configuration, locked limits, pending items |
| doc/ | plan (the specification), interface, design review |
| runs/ | run table and records |

## Checks of our own

The sign-off command covers function, logic, timing, layout and decks. Our own scripts cover
what it does not measure: scripts/check_layout.py holds the placed design to the floorplan and
scan targets (utilization on the L, notch keep-out, pin sides, macro orientation and pairing,
routing layers, chains and their clocks). The block is one flat level, so flat timing across a
hierarchy does not apply.
