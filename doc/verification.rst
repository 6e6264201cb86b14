Lanai-DBF verification
======================

The block is verified against a reference model of the specification and by a self-checking
top-level testbench written from the interface document alone, without reading the RTL. The
sign-off command runs the testbench on the RTL, and later on the synthesized and final netlists,
and scores it by coverage and mutants.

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
last beat. It prints ``FIGURE ctu_cycles`` and ``FIGURE sse_latency``.

====================================  ================================================================
run                                   what it adds
====================================  ================================================================
``+test=workload``                    4x2 picture, every stream offered every cycle, throughput
``+test=stalls +seed=1``              3x3 picture with seeded random stalls on each stream
``+test=stalls +case=pic_2x2 ...``    the same on 2x2 with another seed
``+test=pictures``                    1x1, 1x3 and 3x3 back to back (CTU edges and corners with
                                      QpY changing, a picture one CTU wide)
``+test=wide``                        120x1, the full 7,680-column width
``+test=limits``                      QpY -12 and 51, offsets at -6 and +6, chroma offsets at their
                                      ends, no-filter blocks, and QpY out of range (counts only)
``+test=config``                      seven pictures with changing settings, each picture's first
                                      item held back on one stream until another stream has started
                                      the next picture
``+test=resets``                      each reset alone in mid-traffic, an AHB write and read in the
                                      first cycle after each reset, reset with ``rec_valid`` high,
                                      both resets under ``scan_mode``
``+test=reset_timing ...``            both resets at the minimum length, alone and together, swept
                                      over every cycle of a configuration handoff, from a random
                                      start state
``+test=ahb``                         reset values, every ERROR case, the write wait state cycle by
                                      cycle, IDLE and BUSY, back-to-back write and read
``+test=overwrite +skew +stall ...``  four pictures with stalls on src and edge; once a picture has
                                      started, the core is handed settings that no picture uses,
                                      and the picture must still leave with its own
``+test=stalls +case=pic_3x3 ...``    stalls on the source stream alone, while the reconstructed
                                      stream runs ahead
====================================  ================================================================

Results:

* Twelve of twelve runs pass in about 9 s together (``tb/run.sh``), ``bench_ctu_cycles`` 679 and
  ``bench_sse_latency`` 6 (sign-off run on commit fe00fbe with ten runs, and CI on later commits).
* Coverage: lines 100%, branches 99.7% (``--only coverage`` during the work on the ten runs).
  The two branches not reached are the idle arms of simulation-only checks in ``lanai_input``
  and ``lanai_window``.
* Mutants with twelve runs (CI run on commit 2bc6e82): 27 of 30 caught over all modules (bar 26)
  and 19 of 20 in control logic (bar 14). A draw on the same RTL during the work gave 26 of 30,
  on the bar, so a change of the draw can tip it.

Surviving mutants. Each was probed by recording every output port in every cycle over all runs
and extra stall, skew and random-start runs, with no difference found, unless said otherwise:

* a window buffer flag (``lanai_window``) that moves ``src_ready`` by one or two cycles around
  picture changes. The interface lets the block hold ready low at any time, so no test that keeps
  to it can fail this one;
* slot 0's beat-queue valid held at 1 (``lanai_copy``);
* a carry group of slot 0's chroma adder held at 1 (``lanai_sse``);
* an inverted fetch condition of a skid buffer's pending tag (``lanai_input``);
* in one draw, the strong filter's lower clip bound (``lanai_luma_filter``), which may be unreachable, since
  the strong filter's result is a rounded average of samples that are never negative. This is an
  argument, not a proof.

An earlier survivor, bit 34 of the luma sum held at 0, cannot be caught: a CTU's luma sum is at
most 5,184 x 1023^2, below 2^33. The input stage's CTU record mutant, which survived the
all-stream stalls, is caught by stalls on the source stream alone.

Limit of the testbench: it allows about 3,000 core cycles a CTU, so a sender slower than about
one item every 5.5 cycles would fail it. No run comes near that.

Not checked by the testbench: the window latency (the first tile read is internal; the RTL
asserts the cycle table instead), exact processing cycles per CTU, the ``PICTURES`` count
wrapping at 65,536, scan shift (to be simulated on the final netlist), and throughput under
stalls.
