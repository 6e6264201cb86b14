Runs
====

One row a run that decided something. Times are at SS, 709 ps, with 5% OCV and the 21 ps setup
uncertainty. Records of the runs are in this folder.

=====================  ==========  =============  ========  ========  ====  =========  ===  =========  ==========================
run                    commit      stage reached  WNS ps    TNS ns    hold  overflow   DRC  cells      record
=====================  ==========  =============  ========  ========  ====  =========  ===  =========  ==========================
synthesis, COPIES 6    191f90a+    synthesis      not kept  n/a       n/a   n/a        n/a  157,690    synthesis.rst
synthesis, COPIES 3    5fe4fcd     synthesis      -2        n/a       n/a   n/a        n/a  104,085    synthesis.rst
place run 4, COPIES 6  191f90a+    placement      -418.8    -248.6    n/a   33,041     n/a  198,052    placement.rst
place run 6, COPIES 6  191f90a+    placement      -293.2    -205.0    n/a   28,865     n/a  198,052    placement.rst
place c3, COPIES 3     5fe4fcd+    placement      -447.1    -177.2    n/a   29,371     n/a  118,421    placement.rst
mutants, first try     191f90a     mutants        n/a       n/a       n/a   n/a        n/a  n/a        netlist-simulation.rst
place synth-derate     3dddb88+    placement      -160.6    -7.8      n/a   2,101      n/a  105,136    placement-timing.rst
place place-repair     892da4b+    placement      +21.7     0         n/a   1,078      n/a  110,442    placement-timing.rst
CI, place              2bc6e82     placement      +12.2     0         n/a   1,460      n/a  104,631    placement-timing.rst
route cts2             b8e5e74+    GDS            -80.9     -2.6      fail  1,247      0    n/a        routing.rst
route r3               b8e5e74+    GDS            -39.4     -4.2      met   2,410      0    130,539    routing.rst
route r7               4843024     GDS            +7.9      0         met   1,161      0    126,763    routing.rst
route r9, final        2369f37     GDS            +16.3     0         met   1,287      0    131,410    routing.rst
route ovf              2369f37+    GDS            +8.2      0         met   228        0    n/a        routing.rst
sign-off, final        85afe36     sign-off       +23.5     0         met   1,287      418  122,688    signoff.rst
route pdn6, trial      85afe36+    GDS            +5.4      0         met   928        n/a  n/a        signoff.rst
place fp1              46c83a9+    placement      +19.4     0         n/a   1,268      n/a  106,349    closure.rst
place fp2, trial       46c83a9+    placement      +19.6     0         n/a   3,222      n/a  105,801    closure.rst
route fp3              573c2e6     GDS            +5.4      0         met   440        0    n/a        closure.rst
DRC fp3                573c2e6     sign-off DRC   +19.2     0         met   440        0    n/a        closure.rst
route fp4              ffd1492     GDS            +16.3     0         met   374        0    n/a        closure.rst
sign-off, fp4 layout   ffd1492     sign-off       +25.5     0         met   374        0    n/a        signoff.rst
route fp5, trial       ffd1492+    sign-off IR    -6.2      0.31      met   381        n/a  n/a        closure.rst
route fp6, trial       ffd1492+    sign-off IR    +23.6     0         met   332        n/a  n/a        closure.rst
DRC fp4, seed 2        ffd1492     sign-off DRC   +25.5     0         met   374        0    n/a        signoff.rst
route fp7              162b005     sign-off IR    +18.6     0         met   366        0    n/a        closure.rst
sign-off, final        162b005     sign-off       +18.6     0         met   366        0    n/a        signoff.rst
DRC final, seed 2      162b005     sign-off DRC   +18.6     0         met   366        0    n/a        signoff.rst
release 1.0 rebuild    162b005     GDS            +13.8     0         met   366        0    n/a        signoff.rst
route scan, gated      cbee84a     GDS            +5.7      0         met   19         0    n/a        scan-gates.rst
place gated            cbee84a     placement      +17.3     0         n/a   22         n/a  97,721     outline-1.1.rst
place step, trial      3d67a80+    placement      +25.4     0         n/a   27         n/a  96,867     outline-1.1.rst
route g1, 4-8 bits     cbee84a     sign-off IR    +6.1      0         met   15         0    n/a        clock-gates-1.1.rst
route g2, 4-32 bits    cbee84a+    sign-off IR    +14.1     0         met   191        0    n/a        clock-gates-1.1.rst
route g3, power place  b8ed69c+    sign-off IR    +8.3      0         met   201        0    n/a        clock-gates-1.1.rst
route g5, 4-64 bits    2da330b+    sign-off IR    +10.7     0         met   219        0    n/a        clock-gates-1.1.rst
route g6, chain order  8798df7+    sign-off IR    +13.1     0         met   269        0    n/a        clock-gates-1.1.rst
route g7, 64, chains   8798df7+    sign-off IR    +7.8      0         met   335        0    n/a        clock-gates-1.1.rst
route g8, lead 35 ps   49e77ca     sign-off IR    +23.2     0         met   375        0    n/a        clock-gates-1.1.rst
route g9, release      75c0136     sign-off IR    +9.8      0         met   265        0    n/a        clock-gates-1.1.rst
sign-off, release 1.1  75c0136     sign-off       +9.8      0         met   265        0    112,039    signoff.rst
route s1, slew 50      b876379     sign-off pwr   +6.2      0         met   352        0    n/a        release-1.2.rst
route sp2 (r12)        76af840     sign-off       +17.2     0         met   33         0    115,380    release-1.2.rst
route r14, skew 15     76af840+    GDS            +8.6      0         met   32         0    n/a        release-1.2.rst
route r17, 50 um       76af840+    GDS            +5.4      0         met   285        0    n/a        release-1.2.rst
route r19, 60 um       f843f11     GDS            +5.5      0         met   34         0    n/a        release-1.2.rst
sign-off, release 1.2  f843f11     sign-off       +11.4     0         met   34         0    114,679    signoff.rst
sign-off, release 1.3  65545f7     sign-off       +11.4     0         met   n/a        0    114,679    signoff.rst
release 1.3 rebuild    65545f7     GDS, ECO       n/a       n/a       n/a   n/a        n/a  n/a        releases.rst
route t1, 8 taps       5fd6100+    GDS            +6.1      0         met   53         0    n/a        release-1.4.rst
route t3, 4 taps       5fd6100+    sign-off pwr   +11.2     0         met   43         0    n/a        release-1.4.rst
route t4, no copies    5fd6100+    GDS            +5.3      0         met   66         0    n/a        release-1.4.rst
route t6, 16 columns   5fd6100+    sign-off pwr   +6.1      0         met   42         1    n/a        release-1.4.rst
route t10, restitch    5fd6100+    sign-off pwr   +9.7      0         met   10         0    n/a        release-1.4.rst
route t11, reaches     48dfff2+    sign-off pwr   +6.5      0         met   8          0    n/a        release-1.4.rst
route t12, recovery    a826a7c+    sign-off slk   +9.8      0         met   8          0    n/a        release-1.4.rst
route t13, slew rule   a826a7c+    sign-off slk   +9.8      0         met   8          0    n/a        release-1.4.rst
route w1, head flow    945fa0a+    GDS            +5.4      0         met   n/a        1    n/a        signoff-1.4.rst
route w1, mirrored     945fa0a+    GDS            +8.0      0         met   n/a        0    n/a        signoff-1.4.rst
route w1, floors       0ca3ec3+    sign-off slk   +6.4      0         met   n/a        0    n/a        signoff-1.4.rst
sign-off, release 1.4  534a7f0     sign-off       +6.4      0         met   21         0    107,262    signoff-1.4.rst
route t14, leaves      75d53e8     sign-off pwr   +6.5      0         met   14         0    n/a        release-1.4.rst
tree t15, distance     75d53e8     tree step      +6.5      0         met   n/a        n/a  n/a        release-1.4.rst
route t16, inverters   75d53e8     sign-off pwr   +5.5      0         met   21         0    n/a        release-1.4.rst
route t17, reach 130   75d53e8     GDS            +6.7      0         met   16         0    n/a        release-1.4.rst
route t18, inverters   3fbe106     sign-off slk   -6.6      -0.03     met   24         0    n/a        release-1.4.rst
route t20, inverters   3fbe106     GDS            +11.0     0         met   15         0    n/a        release-1.4.rst
route r15a, reset fix  14d25f3     sign-off slk   +5.3      0         met   n/a        0    n/a        signoff-1.5.rst
route r15b, reset fix  b5e8e7e     sign-off slk   +6.3      0         met   n/a        0    n/a        signoff-1.5.rst
sign-off, release 1.5  256bd5f     sign-off       +6.3      0         met   30         0    105,722    signoff-1.5.rst
route r16a, power-up   c5cc1ec     sign-off slk   +13.6     0         met   32         0    n/a        signoff-1.6.rst
route r16b, clones     26935a3     GDS            +14.5     0         met   30         0    n/a        signoff-1.6.rst
route r16c, PDN rows   26935a3+    route          +5.6      0         met   24         0    n/a        signoff-1.6.rst
sign-off, release 1.6  26935a3     sign-off       +17.5     0         met   30         0    104,501    signoff-1.6.rst
=====================  ==========  =============  ========  ========  ====  =========  ===  =========  ==========================

Synthesis WNS is the synthesis tool's layout estimate. Routed WNS is the sign-off's at SS where
it ran (cts2, r3), else the flow's own after the ECO on extracted wires; "cells" there counts the
flow's standard cells without fillers, and for the sign-off its placed cells without fill or taps.
DRC is the router's count of violations on the route rows, and on the sign-off row the markers
of the deck's rules that the sign-off judges. Overflow is the global router's total in tracks.
Hold is not analysed before the clock tree. A commit with "+" means that commit's RTL with later edits of the working tree; the record says
which netlist was used.
