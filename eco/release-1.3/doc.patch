--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -170,13 +170,16 @@
 Registers
 ---------
 
-The register file is an AHB-Lite slave on ``fab_clk``. Only 32-bit accesses (``ahb_hsize`` 2) to
-word-aligned addresses are supported. Bits not listed read 0 and are ignored on write.
+The register file is an AHB-Lite slave on ``fab_clk``. Writes are 32 bits wide (``ahb_hsize`` 2)
+to word-aligned addresses. Reads may also be a byte or a halfword (``ahb_hsize`` 0 or 1) at an
+address aligned to that size. They return the whole register on ``ahb_hrdata``, as a word read
+does, and the master takes the byte lanes it needs. Bits not listed read 0 and are ignored on
+write.
 
 ==========  ===================  ====  =================================================  =============
 address     name                 type  fields                                             reset
 ==========  ===================  ====  =================================================  =============
-0x000       ``ID``               RO    [31:16] 0x4C44, [15:8] version 1, [3:0] COPIES     0x4C44_010x
+0x000       ``ID``               RO    [31:16] 0x4C44, [15:8] version 2, [3:0] COPIES     0x4C44_020x
 0x004       ``PICTURE``          RW    [6:0] WIDTH in CTUs (1 to 120),                    0x0000_4478
                                        [14:8] HEIGHT in CTUs (1 to 127)
 0x008       ``CHROMA_QP``        RW    [4:0] CB_QP_OFFSET, [12:8] CR_QP_OFFSET,           0
@@ -193,20 +196,23 @@
   register file.
 * ``PICTURES`` counts pictures whose last sums have left since the core's reset, modulo 65536.
   It follows the core a few ``fab_clk`` cycles late.
+* Version 1 of the register file answers byte and halfword reads with ERROR.
 
 Responses
 ~~~~~~~~~
 
 * IDLE and BUSY transfers, and any transfer with ``ahb_hsel`` low, get a zero-wait OKAY.
-* A read of a listed register, word-sized and aligned, gets a zero-wait OKAY.
+* A read of a listed register gets a zero-wait OKAY if it is a word, a halfword or a byte
+  (``ahb_hsize`` 2, 1 or 0) at an address aligned to that size.
 * A write of a listed RW register, word-sized and aligned, has one wait state (``ahb_hreadyout``
   low in the first cycle of its data phase) and then OKAY. The wait state lets the field ranges
   of ``ahb_hwdata`` be checked from a register, so no path runs from ``ahb_hwdata`` to the
   response. The write takes effect at the end of its data phase. A read in the transfer that
   follows a write to the same register returns the written value.
 * These get a two-cycle ERROR (``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high),
-  read data 0 and no effect: an ``ahb_hsize`` other than 2, an address with bits [1:0] not 0, an
-  unlisted address (including ``SLOT_OFFSETS_s`` for s >= COPIES), and a write to ``ID`` or
+  read data 0 and no effect: an ``ahb_hsize`` above 2, a write with an ``ahb_hsize`` other than
+  2, an address not aligned to the size (bit 0 set for a halfword, bits [1:0] not 0 for a word),
+  an unlisted address (including ``SLOT_OFFSETS_s`` for s >= COPIES), and a write to ``ID`` or
   ``STATUS``. A write whose field is out of the range above gets the wait state and then the
   two-cycle ERROR, with no effect.
 
