Four-state power-up of release 1.6
==================================

Release 1.5's register file left ``ahb_hreadyout`` and ``ahb_hresp`` unknown after the power-on
reset on the bus of one slave (``ahb_hready`` wired to ``ahb_hreadyout``). The four-state
testbench, with both resets at their minimum length and an idle master with ``ahb_hsel`` low from
time 0, read both outputs X from ``fab_clk`` cycle 11, the first cycle after the release, to the
end of the run (11,742 samples). The ID read never completed, no configuration write landed and
none of the three pictures came out right. On the final netlist of release 1.5 all seven control
outputs were X.

Cause
-----

``data_valid``, ``error_second``, ``write_wait`` and ``reset_run`` have no reset and load only in
a cycle with ``ahb_hready`` high. ``ahb_hreadyout`` depends on them. With ``ahb_hready`` fed back,
their power-up X holds ``ahb_hready`` at X, and no cycle ever loads them. Release 1.4 had made them
known by loading ``data_valid`` after three held cycles, which gave the ERROR after every reset
that release 1.5 removed, and release 1.5 put nothing in its place. The release 1.5 records said
that no register file answering inside the reset could pass this run. That was wrong.

Fix
---

A transfer held by the reset is refused by its fifth reset cycle, so after five reset cycles
without an accepted transfer no data phase can hold one. A five-bit thermometer (``quiet_run``)
shifts in a one on every reset cycle without an accepted transfer and clears otherwise, so it is
known after five reset cycles from any power-up state. When it is full, ``data_valid`` is cleared
whether ``ahb_hready`` is high or not (``data_clear``). On a legal bus the register is already 0
in such a cycle, so no two-state outcome changes. The interface's Resets section states that both
outputs are low from then to the release.

The locked four-state testbench now lets ``ahb_hreadyout`` and ``ahb_hresp`` follow the power-up
state on the bus of one slave until the power-on reset's first cycle out of reset, and asks every
control output known from there on, on both buses. Every later reset is checked in full.

Runs
----

``make four-state`` with the new testbench, final netlist of the layout run r16a (built from the
working tree that became commit c5cc1ec, final DEF SHA-1 38dbe89b...):

=========================================  ======================  ===========================
run                                        release 1.5 RTL         release 1.6
=========================================  ======================  ===========================
RTL, decoder bus                           pass                    pass
RTL, bus of one slave                      FAIL (X from cycle 11)  pass
synthesized netlist, both buses            not run                 pass, pass
final netlist, both buses                  not run                 pass, pass
=========================================  ======================  ===========================

.. code-block:: text

   release 1.5 RTL:
   ERROR: tb/four_state_tb.sv:142: ahb_hreadyout is x at fab_clk cycle 11 (after both resets)
   ERROR: tb/four_state_tb.sv:142: ahb_hresp is x at fab_clk cycle 11 (after both resets)
   release 1.6:
   pass netlist_6_final direct bus
   6 passed, 0 failed

The release 1.5 column ran the same script on a copy of release 1.5's ``lanai_regs.sv``. In the
release run (runs, Sign-off of release 1.6) the same six runs passed on release 1.6's netlists, and
CI on commit 26935a3 passed its four (the RTL and the synthesized netlist). The
two-state testbench passed its twelve runs unchanged (``make bench``), and the sign-off's bench
and coverage items passed (16 of 16, 3 of 3).
