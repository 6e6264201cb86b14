Sign-off of release 1.4
=======================

Release 1.4 is a new implementation with two repairs and the layout flow of the release 1.4
trials (runs, Release 1.4 trials). A data phase that the register file reset holds now ends
after the release, carried out or with the two-cycle ERROR, where it was cleared and ended OKAY
with no effect (the Lanai-DBF interface, Resets). The shift constraints hold shift enable at the
scan flops' SE pins, so that the sign-off's timer clocks the flops behind the clock gates (runs,
Scan and clock gates). Everything else in the RTL and the constraints is as before.

First layout of the new netlist
-------------------------------

The head's flow on the new netlist (trial w1, built beside the working tree with six threads)
routed with one violation, and the power recovery changed no cell:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clock_spine_0_0_clock net:clock_spine_1_0_repeater_1_clock
           bbox = (180.7160, 121.2800) - (180.7360, 121.3760) on Layer M6
   power_recover: taken back (1 router violations), resized 0, Vt swaps 0

The repeater halfway between the spine's root (x 241 um) and its west node (x 120 um) had its
input pin on the west and its output on the east, as every cell in R0 does. Its input wire came
in from the west over it, and its output wire went back west over it, both 0.16 um wide on M6
and on the same track, and the router left them 20 nm apart. The trials t10 to t13 had the same
arrangement and routed clean, and t6 had the same kind of fault. A repeater that carries the
clock westward is now mirrored after the spine's placement, so its input faces its driver and
its output its load (``flow/clock_spine.tcl``).

With that, the route had no violation, but the power recovery took every round back:

.. code-block:: text

   power_recover: step 200 ps: 6648 swapped, round taken back (2 failing ends without its cells,
     first WC hold scan_en free 25.77 ps at g_slot[1].u_copy.u_luma.stage2_dq[1][7]$_DFF_P_/SI)

The floors were "the margin or the figure before the pass, whichever is higher". Hold at SS was
25.89 ps before the pass, 21 ps over its margin of 5 ps, and fell by 0.12 ps at two ends none of
whose cells had been swapped: a swapped flop changes the load on its clock net, and with it the
arrival at its neighbours. A floor is now no more than the guard (20 ps) over the margin
(``flow/power_recover.tcl``).

=====================================  ==========  =============  ==============  ===============
trial w1                               router      recovery       sign-off slack  standard cells
=====================================  ==========  =============  ==============  ===============
head flow                              1 (M6)      0 swaps        not run         not run
mirrored westward repeaters            0           0 swaps        not run         not run
and the capped floors                  0           27,986 swaps   +6.4 / +10.4    79.96 mW
=====================================  ==========  =============  ==============  ===============

The sign-off slack is setup at SS and hold at FF in ps (``signoff run --only
slack,electrical,power`` on w1, electrical passing); the power is the sign-off's power check on
the workload at TT, 249.06 mW, less the macros' 169.1 mW. The 27,986 swaps were 20,823 flops,
7,162 logic cells and one hold buffer. On w1's first layout the four-state runs passed on the
synthesized and final netlists (6 of 6), and our equivalence proof of the final netlist passed.

Whole sign-off
--------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 534a7f0 with an empty HOME
(build started 15:48, the sign-off command took 5,354 s). Its final DEF is w1's byte for byte
(SHA-1 a7c3d886bab664ef3c536696349e15a708670ae2). The sign-off command's line::

    SIGNOFF PASS lanai_dbf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stood where the sign-off finds no locked copies, so its lock item reported that nothing
was compared and did not apply.
``signoff run --only lock`` on a clean clone of the same commit, beside them, gave ``PASS  lock
3 of 3 items passed``.

============================================  ==========================================================
figure (sign-off, then own checks)            release 1.4
============================================  ==========================================================
setup at SS / hold at FF, func                +6.4 / +10.4 ps
setup at SS / hold at FF, shift               +463.9 / +10.4 ps
power on the workload at TT                   249.06 mW, 79.96 mW of it standard cells
tree / flops / hold buffers / other logic     19.03 / 38.88 / 1.61 / 20.44 mW (``make count``)
cell area / synthesized cells                 17,834.6 um2 / 83,153
IR drop                                       2.12% (14.8 mV)
DRC / LVS                                     no judged marker on 245 windows / 0 shorts, 0 opens
bench, gate-level simulation                  16 of 16, 24 of 24, bench_ctu_cycles 678
mutants / coverage                            29 of 30 and 19 of 20 / 100% and 99.37%
gated scan inputs timed in shift (OpenSTA)    19,696 of 19,696 behind 486 gates, worst hold +10.6 ps
hold buffers                                  5,936 (1,275 scan, 4,632 functional, 29 mixed)
mean core_clk arrival at SS                   495.8 ps (sign-off 487.9 ps)
port registers from the mean, SS / FF         27.0 / 16.6 ps against 30 ps
clock slew at every tree pin, SS              58.7 ps at ``clock_spine_1_0_repeater_1/A``
SLVT share / stage spread                     6.6% / 29.2 ps
spares                                        86 groups, 1,032 cells, every register within reach
global route overflow after the tree          21 tracks (M2 5, M4 2, M6 14)
hold margin derived on this layout            7 ps (the flow uses 8)
============================================  ==========================================================

``make signoff`` ended ``31 passed, 1 failed`` in 142 minutes. Every step of the project's own
checks passed but ``equivalence-final-fault``, which failed as on trial t9. The first damaged
netlist (one clone inverter taken out) ended INCONCLUSIVE (exit 2) after about five minutes, and
no step of the register map showed false, so the judge counted it as not found and the target
stopped there (signoff/pending). The stand-in ECO picked ``u_regs._0530_`` this time and passed
its route, compare (0 misses), faults and frozen check (26 of 26), so the row that t13's base had
left in signoff/pending is closed. The hand-off views were built and read back with no miss.
CI on a clean clone of the same commit, run beside the last steps, gave 15 passed, 0 failed in
42 minutes, with the same final DEF.

A second DRC draw ran later on the same final DEF, rebuilt by CI on commit 75d53e8 byte for byte
(``signoff run --only drc --seed 2``): 3 of 3 items passed on a second draw of 245 of the 1,225
windows, with 105,814 markers in the 16 rules that stock blocks break too and that the sign-off
does not judge. The pictures run of the main testbench, whose port signature the register file change
moved to ``fb3c14f1``, was then run in the four-state simulator on the RTL and on the synthesized
and final netlists of that build, with every register and macro word starting unknown: each gave
``fb3c14f1``, 8,096 beats, 42 sum beats and 0 errors.
