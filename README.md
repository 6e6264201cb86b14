# Lanai-DBF

Lanai-DBF is the in-loop deblocking and offset-search block of an 8K HEVC encoder. It deblocks
each reconstructed CTU (64x64 luma, 4:2:0, 10-bit) bit-exact to H.265 Main 10, and deblocks it
again for every candidate pair of beta and tc offsets to sum the squared error against source,
luma and chroma apart. Slot 0 runs the picture's own offsets and is the only slot whose samples
leave the block. It is one flat ASAP7 macro with 20 SRAMs, closed at 709 ps (1.41 GHz) at SS.

![Placed layout](runs/placement.png)

The block is **not signed off**. The RTL, model and testbench are complete at full size and the
layout flow reaches placement; clock tree, routing and the full sign-off are the next work.

## Targets and results

| target | limit | result | run |
|---|---|---|---|
| bit-exact deblocking and sums | every case | 10 of 10 bench runs pass | see runs/README.rst |
| throughput | 1,024 cycles a CTU | 678 (bench_ctu_cycles) | see runs/README.rst |
| sum latency | 12 cycles | 6 at COPIES 3 (bench_sse_latency) | see runs/README.rst |
| window latency | 32 cycles | 29 by the cycle table, asserted in RTL | plan, cycle table |
| COPIES | nearest 80,000 cells, 3 to 8 | 3 (104,085 cells at commit 5fe4fcd) | runs/synthesis.rst |
| setup at placement, SS | -35 ps, about 5% of the period | open | runs/README.rst |
| everything after placement | sign-off | not run | |

## Using it

Required tools, all installed on the build machine: `signoff` (the project's sign-off, the only
judge of SIGNOFF PASS), gatesyn, laypnr, OpenROAD-flow-scripts with its asap7 platform,
OpenROAD, eqcheck, Verilator, Yosys, KLayout and Python 3 with numpy and pytest. tools/README.rst
says how each is called.

The test command, which CI runs from a clean checkout:

    make ci

It runs the model's self-tests, `signoff run --only lock,design,bench`, synthesis, equivalence
of the netlist with the RTL, the layout flow to placement with the floorplan and scan checks,
and `signoff run --early`, and ends with a line `N passed, N failed`.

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
