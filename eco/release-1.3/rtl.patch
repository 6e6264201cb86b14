--- a/rtl/lanai_regs.sv
+++ b/rtl/lanai_regs.sv
@@ -37,7 +37,7 @@
   localparam logic [9:0] WORD_STATUS = 10'h003;
   localparam logic [9:0] WORD_SLOT_FIRST = 10'h008;
 
-  localparam logic [31:0] ID_VALUE = {16'h4C44, 8'h01, 4'h0, 4'(COPIES)};
+  localparam logic [31:0] ID_VALUE = {16'h4C44, 8'h02, 4'h0, 4'(COPIES)};
 
   // CONFIGURATION SET
   typedef struct packed {
@@ -117,8 +117,10 @@
   assign address_listed = address_word <= WORD_STATUS || address_slot;
   assign address_writable = address_word == WORD_PICTURE || address_word == WORD_CHROMA_QP
                          || address_slot;
-  assign address_fault = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'd0 || !address_listed
-                      || (ahb_hwrite && !address_writable);
+  assign address_fault = ahb_hsize > 3'd2 || (ahb_hwrite && ahb_hsize != 3'd2)
+                      || (ahb_hsize == 3'd1 && ahb_haddr[0])
+                      || (ahb_hsize == 3'd2 && ahb_haddr[1:0] != 2'd0)
+                      || !address_listed || (ahb_hwrite && !address_writable);
 
   // DATA PHASE
   logic       data_valid;               // a transfer is in its data phase
