Lanai-DBF design review
=======================

The plan was reviewed against the requirements before design work, by reviewers who had no part
in it, working concrete cases step by step. A second reading of the plan followed. Every case
below held for the plan as it then stood, and the plan and specification were changed for each.
The last column names the testbench run (``+test=NAME``) or flow run that covers the case.

======  ========  ==========================================  ==========================================  ==============================
id      severity  failing case                                fix                                         covered by
======  ========  ==========================================  ==========================================  ==============================
DR-1    serious   The first unit column of a CTU needs        The front end keeps the previous CTU's      ``pictures`` (3x3, QpY changing
                  QpY, no-filter and the top-edge bS of the   eight right-column edge words (the used     per CTU, slot 0 offsets
                  previous CTU's right-column blocks. With    fields) in registers.                       nonzero), checked at every
                  edge words kept only for the current and                                                vertical CTU edge
                  next CTU, those of CTU n+1 had overwritten
                  them, and 119 of 120 CTU edges of a row
                  used wrong beta and tc.
DR-2    serious   The row above's edge words (30,720 bits     Each bottom block's edge fields ride in     ``pictures`` (3x3, QpY changing
                  for 960 blocks) did not fit a border        the spare 16 bits of its two line-buffer    between CTU rows), every
                  macro beside the borders.                   words and are staged with the top border.   horizontal CTU edge
DR-3    serious   With one luma filter alternating V(u) and   Units go in pairs (V u, V u+1, H u,         RTL assertion on the control
                  H(u-1), and half windows reused from 8      H u+1), filter depth at most 4,             strobes in every run; window
                  cycles earlier, the last beat came 32 to    window-aligned tile words, beats in         latency 29 cycles in the
                  41 cycles after the first read.             column order. 29 cycles.                    plan's cycle table
DR-4    serious   The corner unit of an interior CTU needed   Left border merged into the tile words at   ``pictures`` (3x3: corner units
                  720 bits from one single-port border        input; top border, corner included,         of the interior CTU) with the
                  macro in a 4-cycle slot, so the schedule    staged window-aligned. A unit reads at      latency assertion on
                  slipped once a CTU.                         most four words from any macro.
DR-5    serious   Reset makes the block idle and idle         Each domain's reset opens every clock       ``reset_timing`` from a random
                  closes the clock gates, so registers        gate of that domain. The minimum reset      start, at the minimum length,
                  behind a gate kept their power-up values    length counts those cycles.                 then an access in the first
                  and the first access could finish a stale                                               cycle after release
                  write.
DR-6    serious   A toggle handoff lost or invented a         Request and acknowledge over held data.     ``resets`` and ``reset_timing``
                  configuration when one side was reset       The core requests a full reload on          (each reset in each cycle of a
                  mid-transfer.                               leaving reset, each side ignores the        handoff, then a picture
                                                              handshake while the other is in reset.      checked bit-exact)
DR-7    serious   ``rec_ready`` stayed high in the cycle the  Ready and valid outputs are registers       ``resets`` (reset with
                  core reset fell, and an AHB write right     cleared by the synchronized reset with the  ``rec_valid`` high; AHB write
                  after the fabric reset completed OKAY       logic behind them (see R-4).                and read in the first cycle
                  while the register file was still in        ``ahb_hreadyout`` holds a transfer until    after each reset)
                  reset, and was lost.                        the synchronized release.
DR-8    serious   The first sum stage held an 11-bit          Sum pipeline cut by delay: subtract with    per-stage slack report at
                  subtract and square (870 ps at SS), and     partial products, carry-save squares,       placement and after routing
                  the stages spread by 500 ps.                tree and final add, accumulate.
DR-9    minor     A picture one CTU wide deferred the write   Defer only where another CTU follows in     ``pictures`` (1x3)
                  of columns 60 to 63 to a CTU that never     the row.
                  comes.
DR-10   minor     At QpY 51, bS 2 and tc offset +6 the tc     Front-end adders sized for -24 to 65        ``limits``
                  index reaches 65 before the clip, and at    before the clip.
                  -12 with -6 it goes negative.
DR-11   minor     The plan's unit table and latency items     Corrected in the plan.                      first synthesis cell count
                  did not add up.
R-1     serious   QpY of the above-left block is lost at      QpY and no-filter go into both half-group   ``pictures`` (3x3, QpY changing
                  every interior CTU corner: its edge fields  words of a block, the lower left-edge bS    at every CTU)
                  sat in one half-group word, which the next  into the left one.
                  CTU overwrites before the corner unit
                  reads it.
R-2     serious   The sums left out rows 60 to 63 of every    The source stream resends the four rows     every case-driven run (sums
                  CTU row but the last, which the horizontal  above each CTU (32 beats). They are held    checked over the whole
                  CTU edge changes, so a candidate that       in the reconstructed border macro and       picture)
                  damages them could win.                     summed with the first unit row.
R-3     serious   After a core reset a picture could start    The ready outputs stay low after a core     ``resets``
                  before the reloaded configuration reached   reset until the core holds a configuration
                  the core, and ran with reset values.        from the register file.
R-4     serious   The asynchronously asserted reset gated     Reset assertion is synchronized too, and    ``resets`` (ready low from the
                  ``rec_ready`` and cleared valid outputs at  the ready and valid registers are cleared   synchronized reset on); the
                  an arbitrary time, inside the setup window  by that reset with the logic behind them.   reset crossing in sign-off
                  of running neighbours.
R-5     serious   "Next picture start" differed between the   The configuration is sampled at a           ``config`` and ``overwrite`` (pictures back to
                  input stage and the front end while two     picture's first accepted item and carried   back with different offsets,
                  pictures overlapped, so the last CTU of a   with the tile buffer.                       not drained)
                  picture could run with the next one's
                  offsets.
R-6     serious   After a core-only reset the three streams   The interface requires the senders to       ``resets`` (streams restarted at
                  could stay offset from each other for       restart at a picture's first item after a   a picture start after a core
                  good, since nothing marks a CTU or          core reset (they share ``core_rst_n`` in    reset, checked bit-exact)
                  picture.                                    the SoC), and ready stays low until the
                                                              configuration is loaded.
======  ========  ==========================================  ==========================================  ==============================

Checked and found sound in the first review: self-containment of luma and 4:2:0 chroma window
units, vertical before horizontal edges, the beat format, tile and line-buffer capacity and
addressing, the 36-bit sums, macro clock-to-output of 240 ps with the derate, port budgets
against pin positions, the outline and macro rows at 468 x 234 um (also at 3 and 8 copies), and
throughput against 1,024 cycles.

Findings after the first whole sign-off
---------------------------------------

These came from the first routed layout of the frozen RTL and its whole sign-off, and S-6 from
the whole sign-off of the layout before the last (commit ffd1492). Rows marked
open are listed in signoff/pending.

======  ========  ==========================================  ==========================================  ==============================
id      severity  failing case                                fix or reason for none                      test or run that covers it
======  ========  ==========================================  ==========================================  ==============================
S-1     serious   The box was 126,319 um2 against the goal    The lower line pairs follow row B along     runs, Closure at the smaller
                  of 117,000 um2, at 57.6% utilization,       the south edge and start under the west     outline (fp3: 116,737 um2,
                  because the lower arm's pairs started at    arm; the area, counted at placement, sets   62.8%); the floorplan check
                  the notch and needed 201 of its 193 um.     the box.                                    in CI
S-2     serious   418 markers of M6.W.2: the M5-to-M8 stacks  The stacks keep to six rows of cuts, whose  sign-off's DRC on the final
                  under the 0.96 um M8 straps made M6 pads    pads measure 0.454 um.                      layout in two window draws
                  0.934 um tall, over the 640 nm limit.                                                   (runs, Sign-off of the final
                                                                                                          layout)
S-3     minor     The equivalence checker gave no answer on   Each clone is paired with its source from   ``make equivalence-final``
                  the final netlist: the clones made after    the clone report, and the proof lets one    in CI, and its fault target
                  placement have no partner by name.          edge of each clock pass before outputs
                                                              count.
S-4     minor     Global routing ran 1,287 tracks over a      Reserves stated per layer (10% on M4 and    open: 366 tracks at the
                  25% reserve on every layer, mostly M6, M4   M6, which reach no cell pin); the extra     stated reserves (runs,
                  and M2.                                     strap pair runs from the notch's edge up    Closure at the smaller
                                                              only. The rest lies at the L's inner        outline, fp7)
                                                              corner.
S-5     minor     Three scripts decided what a repeater is,   All three read Liberty's buffer and         CI's floorplan and chain
                  by two name patterns and by Liberty, so     inverter functions.                         checks on d258f95; the clone
                  the clone step and the chain check could                                                step gives the same 1,104
                  miss a repeater that timing repair chose.                                               clones
S-6     serious   Static IR drop on VDD read 3.099% against   The channels' rows stop 2 um short of each  fp7 (runs, Closure at the
                  3% in the whole sign-off of commit          macro, so a pitch pair beyond a rail's end  smaller outline): VDD 2.14%,
                  ffd1492, at a large core_clk tree buffer    fed no rail. A pair now stands 1 um inside  VSS 1.73%; whole sign-off of
                  on channel rails fed from one side over     each rail end without one within 6 um (5    the final layout (runs,
                  11.4 um.                                    pairs, built after placement).              Sign-off of the final layout)
======  ========  ==========================================  ==========================================  ==============================

Release 1.1 plan
----------------

The release 1.1 part of the plan (clock gates from the register enables) was read once against
the requirements and the release 1.0 block. The serious findings and what became of them:

======  ========  ==========================================  ==========================================  ==============================
id      severity  failing case                                fix or reason for none                      test or run that covers it
======  ========  ==========================================  ==========================================  ==============================
CG-1    serious   With the registers kept by name (policy     The register policy stays, so names and     trial synthesis (runs, Clock
                  keep), turning gating on gated nothing.     polarity pair. The first trial gated        gates of release 1.1):
                  The cause found here was not the policy:    nothing ("no enable can be taken") until    ``make equivalence`` proves
                  the clock crossing bounds named every       the crossing bounds named the clocks; then  the gated netlist equal,
                  register of each clock, and synthesis       322 gates over 8,712 bits, policy keep.     ``signoff run --only
                  keeps the multiplexer of every register                                                 design,equiv,rtl`` passes
                  that an exception names.
CG-2    serious   Inferred gates come out of synthesis with   The scan step moves every gate's SE to      ``make netlist-checks`` (gate
                  SE tied low, so shift misses every flop     ``scan_en`` before stitching (1,141 in the  check and all 16 chains) and
                  behind one.                                 first trial).                               its fault run with one SE
                                                                                                          tied low (runs, Scan with
                                                                                                          the inferred clock gates)
CG-3    serious   The tree builder balances gated branches    The builder counts a gate's delay into its  ``make signoff-reports`` on
                  only coarsely, and a gated share moves the  branch and balances it against the          the trial tree and the final
                  mean arrival away from the ungated port     ungated ones; with at most 32 bits a gate   layout (port registers, SS
                  registers.                                  stands above a leaf.                        and FF), the whole sign-off
CG-4    serious   An enable ends at the gate one gate delay   35 ps as a gating check margin in           gate enable slack at
                  early, which synthesis and placement do     synthesis and as setup uncertainty on the   placement and after the tree
                  not see with ideal clocks.                  gates' clock pins in placement. The         in the layout reports; the
                                                              synthesis margin changed no gating          stage report counts enable
                                                              decision at 40 or 250 ps.                   end points
CG-5    serious   The capture run skipped every gated flop,   The capture prediction rebuilds D and       ``make netlist-checks-fault``:
                  and a netlist with the gates' SE on         every gate's enable from the netlist; a     the netlist with every SE on
                  ``scan_mode`` passed every check.           flop behind a shut gate must hold.          ``scan_mode`` fails capture
======  ========  ==========================================  ==========================================  ==============================

Releases 1.2 and 1.3 plan
-------------------------

The plan for spare cells in release 1.2 and the metal-only change of release 1.3 was read once
against the requirements, the release 1.1 block and the sign-off command's notes on frozen checks
and ECOs. The serious findings and what became of them:

======  ========  ==========================================  ==========================================  ==============================
id      severity  failing case                                fix or reason for none                      test or run that covers it
======  ========  ==========================================  ==========================================  ==============================
EC-1    serious   A frozen table that holds the grid's        The ECO's table holds the wires and vias    the ECO's ``signoff run --only
                  layers holds M1, M2 and M5 too, and every   of M1 to M9 and excepts exactly the ECO's   frozen``: passes on the ECO
                  signal route uses M2, so the first new      19 nets and the tie nets that it touches,   layout and fails on a copy
                  net fails it.                               with the reason.                            with one other net moved by a
                                                                                                          track (runs, Release 1.3)
EC-2    serious   An incremental route moves neighbours and   Only the ECO's nets are routed, in a        ``make eco-layout`` at 65545f7:
                  clock trunks next to the register file,     scratch layout where every other net is     the compare of every net's
                  where no cell is left to repair what they   special wiring, and spliced back into the   wires and vias, the ECO nets'
                  break.                                      patched DEF. Blockages around the clock     spacing to the rule's nets,
                                                              nets' metal keep new wires at their         and its faults; the frozen
                                                              rule's double spacing, which the router     run above; since 1.4 the
                                                              keeps only to regular nets.                 stand-in's route
EC-3    serious   A clock-path slew limit of 60 ps left 7     The constraints and the builder aim at      ``make clock-slew`` at SS, TT
                  pins over at SS after routing, so a check   50 ps, and tree wires stay within 60 um     and FF in both modes (passes
                  of every pin at 60 ps fails release 1.2.    (a 66 um wire read 62.1 ps).                on release 1.2, fails on 1.1)
                                                                                                          and its faults
EC-4    serious   Every release 1.1 target cannot hold,       Release 1.1's misses stay listed with       the whole sign-off's power of
                  since release 1.1 misses three, and the     their new figures; the power bound is       release 1.2 against the bound,
                  spares and the tree add power.              82.9 mW plus what the trials showed the     signoff/pending read again
                                                              spares (0.001 mW) and the tree (nothing)
                                                              to cost.
======  ========  ==========================================  ==========================================  ==============================

Release 1.4 plan
----------------

The release 1.4 part of the plan (release 1.3's change in the RTL, a designed clock tree, hold
buffers taken back) was read twice against the requirements and the release 1.2 and 1.3 block.
The serious findings and what became of them:

======  ========  ==========================================  ==========================================  ==============================
id      severity  failing case                                fix or reason for none                      test or run that covers it
======  ========  ==========================================  ==========================================  ==============================
CT-1    serious   Gates behind the slots' own gates moved     Only a gate whose clock input is            our proof of the final netlist
                  onto a tap would load while their slot's    ``core_clk`` takes a tap; a gate behind     (``make equivalence-final``),
                  gate is closed, so the netlist's function   another keeps its parent's output, and a    the sign-off's equiv check and
                  changes.                                    copy of a child hangs on its parent's copy  the netlist checks on trial
                                                              in its own column.                          t10 (runs, Release 1.4 trials)
CT-2    serious   A gate above every builder root is          Each gate is a sink of its tap's tree and   our routed reports on t10:
                  balanced by nothing; the mean moves by 30   the builder, started from the port with     port registers 28.2 ps from
                  to 42 ps and gates lose enable slack.       the spine's nets skipped, balances through  the mean at SS and 19.6 ps at
                                                              it; our step pads the early taps.           FF, enables worst +52.3 ps
CT-3    serious   The macros belong to no region, and a row   Each macro's clock pin hangs on the tap at  t10: every clock pin within 60
                  A line macro's clock pin stands 84 um from  its channel's mouth; each row A channel     ps (channel buffers 54.6 ps at
                  the band.                                   has a BUFx24 beside the two pins.           SS), macros' arrivals in the
                                                                                                          tree count
CT-4    serious   ``make signoff`` still runs release 1.3's   The patches, map, ECO configuration and     ``make signoff``'s stand-in
                  ECO on a base that already holds it, and    bench comparison leave the head; a          steps (Metal-only ECO), and a
                  every step fails.                           stand-in edit that changes no function      clean-clone rebuild of release
                                                              runs the route, compare and frozen check.   1.3 to its DEF checksums
                                                                                                          (runs, Releases)
CT-5    serious   The tree and hold buffer bounds do not add  The hold buffers are counted first, the     the sign-off's power check on
                  up to the power target with flops and       chains are stitched again after the tree,   each trial, split by ``make
                  other logic as they are.                    the margin is derived, and a power          power-split`` (runs, Release
                                                              recovery pass follows the routed ECO.       1.4 trials)
======  ========  ==========================================  ==========================================  ==============================
