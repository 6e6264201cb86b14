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
| bit-exact deblocking and sums | every case | 10 of 10 testbench runs pass | signoff --only lock,design,bench,coverage,mutants, commit fe00fbe |
| throughput | 1,024 cycles a CTU | 679 (bench_ctu_cycles) | same |
| sum latency | 12 cycles after the last beat | 6 (bench_sse_latency) | same |
| window latency | 32 cycles | 29, by the cycle table, asserted in the RTL | plan, Filter copy interface |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass: 100% lines and 99.7% branches (testbench run of 00:20); 27 of 30 and 18 of 20 mutants | same |
| copy count | nearest 80,000 cells, 3 to 8 | 3 (104,085 cells) | runs/synthesis.rst, commit 5fe4fcd |
| setup, SS, 709 ps, 5% OCV | no negative slack | +21.7 ps at placement after setup repair, -150.4 before | variant lead-repair2 |
| stage balance, filter and sums | within 100 ps | 92 ps at placement | lead-repair2 |
| broadcast clones | at most 24 loads, one copy | 413 clones, at most 15 loads | lead-repair2 |
| SLVT share | 25% of cells | 7.8% at placement | lead-repair2 |
| constraints by mode | limits of the specification | signoff --early passes lock, placement, exceptions, constrained, sdc | placed DEF of lead-derate |
| outline, pins, notch, macros, chains | plan, Floorplan | scripts/check_layout.py: 0 misses | lead-repair2 |
| starting utilization | 62% | 58.2% on the L (the macro rows set the outline) | open, signoff/pending |
| static IR drop | 3% per rail | not run by sign-off; 5.0% by our own first analysis | open |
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
