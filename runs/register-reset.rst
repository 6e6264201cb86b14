Register file reset of release 1.5
==================================

Release 1.4 answered every data phase that the register file reset held for a fourth cycle
with the two-cycle ERROR after the synchronized release, whether or not it held a transfer
(``reset_run`` set ``data_valid`` and ``data_fault``, and the response was gated with the
synchronized reset). That made three faults, each with ``fab_clk`` at 2.5 ns, a pin that falls
between edges 1 and 2 and rises between edges 13 and 14:

* A bus of one slave (``ahb_hready`` from ``ahb_hreadyout``) with an idle master got the ERROR
  before edges 16 and 17, and so did every power-up reset and every reset with ``scan_mode`` at 1.
* A decoder bus whose master ran through the reset, and whose IDLE with ``ahb_hsel`` high was
  held, got the ERROR for the IDLE.
* A master that shared ``fab_rst_n``, reset during the ERROR of a write out of range, got the
  ERROR again after the release, for its IDLE.

An answer after the release cannot be right both for a master that ran through the reset and for
one that shared it. The reset now starts the ERROR of a held transfer (``data_valid`` set) in its
fourth held cycle, and the response is no longer gated with the synchronized reset, so that ERROR
ends inside the reset. With the pin falling between edges 1 and 2, the synchronized reset takes
effect at edge 3 (or 4), the data phase is held at edges 4 to 6, and the ERROR ends at edge 8 (or
9). The pin of a reset of the minimum length (8 cycles) rises after edge 9, so a master that shares
the reset is still held. A data phase with no transfer is held and then gets a zero-wait OKAY, and
a transfer held three cycles or fewer is carried out after the release as before. The refusal
marks the data phase faulty, because the bench's ERROR-data check found a read refused in the last
reset cycle whose second ERROR cycle, after the release, returned the register (``ERROR read of
0x004 size 2 returns 0x00004478``).

Tests
-----

The testbench gained a bus of one slave (``+bus=direct``, ``ahb_hready`` from ``ahb_hreadyout``)
beside its decoder bus, and the three faults above as tests, with the monitor's model and its
in-reset check following the new rule (Lanai-DBF verification, Testbench). The
sign-off allows twelve runs, so the tests run at the start of the resets run, which starts on the
bus of one slave from random power-up state 125 and covers both buses.

===================================================  ===================  ===================
run (bench)                                          release 1.4's file   release 1.5's file
===================================================  ===================  ===================
resets, random start 125 (commit 256bd5f)            593 errors           pass
resets, random starts 7, 200, 331 (by hand)          593 errors each      pass
ahb (commit 7e54a85)                                 226 errors           pass
ahb_reset, one-slave and decoder bus (7e54a85)       35 and 5 errors      pass
ahb_streams, one-slave and decoder bus (7e54a85)     232 and 329 errors   pass
ahb_reset, random starts 1 to 16 (7e54a85, by hand)  16 of 16 fail        16 of 16 pass
all twelve runs (256bd5f, ``tb/run.sh``)             not run              12 of 12, 12.5 s
===================================================  ===================  ===================

On release 1.4's file every random start gives ``00 00 01 11`` right after the power-up release,
an ERROR that no transfer asked for.

The four-state runs on the bus of one slave
-------------------------------------------

``make four-state`` on the RTL and the synthesized netlist of commit 14d25f3 passed with the
decoder bus and failed with ``+bus=direct``:

.. code-block:: text

   FAIL rtl direct bus   FOUR-STATE FAIL: 2 control outputs unknown, 26 bus errors, 4710 data errors, 21 outputs high in reset, 3 pictures or cut
          ERROR: tb/four_state_tb.sv:136: ahb_hreadyout is x at fab_clk cycle 3 (both reset)
          ERROR: tb/four_state_tb.sv:136: ahb_hresp is x at fab_clk cycle 3 (both reset)

In that simulator the power-up data phase starts unknown. Whether the reset refuses it is then
unknown, so ``ahb_hreadyout`` is, and fed back as ``ahb_hready`` it keeps the data phase
registers unknown to the end. Any register file that answers a held transfer inside the reset
needs ``ahb_hreadyout`` high in some reset cycle that depends on the power-up state, while this
testbench asks for both outputs known from cycle 3 and ``ahb_hreadyout`` low from cycle 4 of every
reset. We found no form that meets both and listed the miss. That conclusion was wrong: once the
reset has run five cycles without an accepted transfer no data phase can hold one, and clearing it
there makes the outputs known inside the reset without changing any two-state outcome. Release 1.6
does that (runs, Four-state power-up of release 1.6). In two-state runs from random power-up states
the same bus ends every reset known, with a zero-wait OKAY.

Implementation
--------------

The change needs new base layers, so release 1.5 is a new implementation with release 1.4's flow.
Its whole sign-off and the layouts before it are in runs, Sign-off of release 1.5.
