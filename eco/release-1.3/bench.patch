--- a/tb/lanai_dbf_tb.sv
+++ b/tb/lanai_dbf_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] ADDRESS_CHROMA_QP = 12'h008;
   localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
   localparam logic [11:0] ADDRESS_SLOT = 12'h020;
-  localparam logic [31:0] ID_VALUE = {16'h4C44, 8'h01, 4'h0, 4'(COPIES)};
+  localparam logic [31:0] ID_VALUE = {16'h4C44, 8'h02, 4'h0, 4'(COPIES)};
   localparam logic [31:0] RESET_PICTURE = 32'h0000_4478;
   localparam logic [31:0] MASK_PICTURE = 32'h0000_7F7F;
   localparam logic [31:0] MASK_CHROMA_QP = 32'h0000_1F1F;
@@ -900,7 +900,9 @@
 
   function automatic bit error_expected(input bit write, input logic [11:0] address, input logic [2:0] size,
                                         input logic [31:0] data);
-    if (size != 3'd2 || address[1:0] != 2'b00 || !register_listed(address))
+    if (size > 3'd2 || (write && size != 3'd2))
+      return 1'b1;
+    if ((address & ((12'd1 << size) - 12'd1)) != 12'd0 || !register_listed({address[11:2], 2'b00}))
       return 1'b1;
     if (write && (address == ADDRESS_ID || address == ADDRESS_STATUS))
       return 1'b1;
@@ -952,10 +954,12 @@
 
   function automatic void complete_transfer();
     logic [31:0] value;
+    logic [11:0] word;
     int slot;
     if (phase_error) begin
       if (!phase_write && ahb_hrdata !== 32'h0)
-        fail("ahb error data", $sformatf("ERROR read of 0x%03h returns 0x%08h", phase_address, ahb_hrdata));
+        fail("ahb error data", $sformatf("ERROR read of 0x%03h size %0d returns 0x%08h", phase_address, phase_size,
+                                         ahb_hrdata));
       return;
     end
     if (ahb_hresp)
@@ -976,11 +980,14 @@
       rw_writes++;
       if (!core_rst_n)
         write_in_core_reset = 1'b1;
-    end else if (phase_address == ADDRESS_STATUS)
-      check_status(ahb_hrdata);
-    else if (ahb_hrdata !== shadow_read(phase_address))
-      fail("ahb read", $sformatf("read of 0x%03h returns 0x%08h, expected 0x%08h", phase_address, ahb_hrdata,
-                                 shadow_read(phase_address)));
+    end else begin
+      word = {phase_address[11:2], 2'b00};
+      if (word == ADDRESS_STATUS)
+        check_status(ahb_hrdata);
+      else if (ahb_hrdata !== shadow_read(word))
+        fail("ahb read", $sformatf("read of 0x%03h size %0d returns 0x%08h, expected 0x%08h", phase_address,
+                                   phase_size, ahb_hrdata, shadow_read(word)));
+    end
   endfunction
 
   always @(posedge fab_clk) begin
@@ -1631,6 +1638,33 @@
     end
   endtask
 
+  task automatic expect_read(input logic [11:0] address, input logic [2:0] size, input bit expect_error,
+                             input logic [31:0] expected);
+    logic [31:0] read_data;
+    bit error;
+    bit done;
+    ahb_lock();
+    ahb_transfer(1'b0, address, 32'h0, size, read_data, error, done);
+    ahb_unlock();
+    if (error != expect_error || read_data !== (expect_error ? 32'h0 : expected))
+      fail("ahb sized read", $sformatf("read of 0x%03h size %0d gave %0d with 0x%08h, expected %0d with 0x%08h",
+                                       address, size, error, read_data, expect_error,
+                                       expect_error ? 32'h0 : expected));
+  endtask
+
+  // Reads at every size and byte offset of one register, each followed by a refused write there.
+  task automatic size_sweep(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] data);
+    logic [3:0] read_offsets [3] = '{4'b1111, 4'b0101, 4'b0001};    // offsets that read OKAY, by size
+    bit expect_error;
+    for (int size = 0; size < 8; size++)
+      for (int offset = 0; offset < 4; offset++) begin
+        expect_error = size > 2 ? 1'b1 : !read_offsets[size][offset];
+        expect_read(address + 12'(offset), 3'(size), expect_error, expected);
+        if (size != 2 || offset != 0)
+          expect_transfer(1'b1, address + 12'(offset), data, 3'(size), 1'b1);
+      end
+  endtask
+
   task automatic read_all_registers();
     logic [31:0] value;
     register_read(ADDRESS_ID, value);
@@ -1645,6 +1679,8 @@
     logic [31:0] value;
     logic [11:0] slot_last;
     logic [11:0] misaligned [8] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h022, 12'h00E};
+    logic [11:0] unlisted [4] = '{12'h010, 12'h01C, ADDRESS_SLOT + 12'(4 * COPIES), 12'hFFC};
+    logic [31:0] slot_values [8];
     int bad_widths [3] = '{0, 121, 127};
     int bad_chroma [4] = '{13, 15, -13, -16};
     int bad_offsets [3] = '{7, -7, -8};
@@ -1662,12 +1698,31 @@
     wait_configured();
     read_all_registers();
 
-    // sizes
-    for (int size = 0; size < 8; size++)
-      if (size != 2) begin
-        expect_transfer(1'b0, ADDRESS_PICTURE, 32'h0, 3'(size), 1'b1);
-        expect_transfer(1'b1, ADDRESS_PICTURE, 32'h0000_0101, 3'(size), 1'b1);
-      end
+    // version
+    register_read(ADDRESS_ID, value);
+    if (value[15:8] !== 8'd2)
+      fail("ahb version", $sformatf("ID reads 0x%08h, version %0d, expected 2", value, value[15:8]));
+
+    // sizes and byte offsets
+    // The RW registers get values with both low bytes set, so a read that returns only its own byte
+    // lanes is told apart from the whole register.
+    register_write(ADDRESS_CHROMA_QP, {19'd0, 5'(-7), 3'd0, 5'd9});
+    for (int slot = 0; slot < COPIES; slot++) begin
+      slot_values[slot] = {20'd0, 4'(-1 - slot), 4'd0, 4'(slot + 2)};
+      register_write(ADDRESS_SLOT + 12'(4 * slot), slot_values[slot]);
+    end
+    wait_configured();
+    size_sweep(ADDRESS_ID, ID_VALUE, 32'h0000_0101);
+    size_sweep(ADDRESS_PICTURE, RESET_PICTURE, {17'd0, 7'd5, 1'b0, 7'd6});
+    size_sweep(ADDRESS_CHROMA_QP, {19'd0, 5'(-7), 3'd0, 5'd9}, {19'd0, 5'd4, 3'd0, 5'd4});
+    size_sweep(ADDRESS_STATUS, 32'h0000_0002, 32'h0000_0003);
+    for (int slot = 0; slot < COPIES; slot++)
+      size_sweep(ADDRESS_SLOT + 12'(4 * slot), slot_values[slot], {20'd0, 4'd3, 4'd0, 4'd3});
+    foreach (unlisted[index])
+      for (int size = 0; size < 2; size++)
+        for (int offset = 0; offset < 4; offset += 1 << size)
+          expect_read(unlisted[index] + 12'(offset), 3'(size), 1'b1, 32'h0);
+    read_all_registers();
 
     // alignment and unlisted addresses
     foreach (misaligned[index]) begin
@@ -1725,6 +1780,9 @@
     // back to back, and HREADY low from another slave
     back_to_back(ADDRESS_CHROMA_QP, {19'd0, 5'd3, 3'd0, 5'(-5)});
     back_to_back(ADDRESS_STATUS, {20'd0, 4'd2, 4'd0, 4'(-2)});
+    back_to_back(ADDRESS_CHROMA_QP + 12'd1, {19'd0, 5'd6, 3'd0, 5'(-2)}, 3'd0);
+    back_to_back(ADDRESS_CHROMA_QP + 12'd2, {19'd0, 5'(-9), 3'd0, 5'd7}, 3'd1);
+    back_to_back(ADDRESS_STATUS + 12'd3, {20'd0, 4'd1, 4'd0, 4'(-3)}, 3'd0);
     wait_configured();
     other_slave_wait(ADDRESS_PICTURE, {17'd0, 7'd2, 1'b0, 7'd3});
     register_read(ADDRESS_PICTURE, value);
@@ -1792,10 +1850,12 @@
   endtask
 
   // A write, then a read in the next address phase. A read of STATUS follows a write of a slot.
-  task automatic back_to_back(input logic [11:0] address, input logic [31:0] data);
+  task automatic back_to_back(input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
+    logic [11:0] word;
     logic [11:0] write_address;
     logic [31:0] value;
-    write_address = address == ADDRESS_STATUS ? ADDRESS_SLOT : address;
+    word = {address[11:2], 2'b00};
+    write_address = word == ADDRESS_STATUS ? ADDRESS_SLOT : word;
     ahb_lock();
     ahb_hsel = 1'b1;
     ahb_htrans = NONSEQ;
@@ -1805,6 +1865,7 @@
     wait_sampled_high(ahb_hready);
     ahb_haddr = address;
     ahb_hwrite = 1'b0;
+    ahb_hsize = size;
     ahb_hwdata = data;
     wait_sampled_high(ahb_hready);
     ahb_idle();
@@ -1817,10 +1878,11 @@
     value = ahb_hrdata;
     fab_step();
     ahb_unlock();
-    if (address == ADDRESS_STATUS && !value[0])
+    if (word == ADDRESS_STATUS && !value[0])
       fail("ahb status", "UPDATE_PENDING reads 0 in the transfer right after a write");
-    if (address != ADDRESS_STATUS && value !== (data & MASK_CHROMA_QP))
-      fail("ahb back to back", $sformatf("read right after a write of 0x%08h returns 0x%08h", data, value));
+    if (word != ADDRESS_STATUS && value !== (data & MASK_CHROMA_QP))
+      fail("ahb back to back", $sformatf("read of 0x%03h size %0d right after a write of 0x%08h returns 0x%08h",
+                                         address, size, data, value));
   endtask
 
   // Another slave's write, with two wait states, overlaps this slave's address phase. Its write
