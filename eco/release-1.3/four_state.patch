--- a/tb/four_state_tb.sv
+++ b/tb/four_state_tb.sv
@@ -501,7 +501,7 @@
     phase = "AHB after both resets";
     ahb_transfer(1'b0, ADDRESS_ID, '0, id, response);
     copies = int'(id[3:0]);
-    if (response !== 1'b0 || $isunknown(id) || id[31:8] !== 24'h4C44_01 || copies < 1 || copies > 8) begin
+    if (response !== 1'b0 || $isunknown(id) || id[31:8] !== 24'h4C44_02 || copies < 1 || copies > 8) begin
       $error("ID read gave %h response %b", id, response);
       bus_errors++;
       copies = 1;
