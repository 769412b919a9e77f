diff -ru a/rtl/sram_1p_256x48.sv b/rtl/sram_1p_256x48.sv
--- a/rtl/sram_1p_256x48.sv
+++ b/rtl/sram_1p_256x48.sv
@@ -30,6 +30,10 @@
   logic        cmp_data_read_q;
   logic        cmp_data_check_q;
   logic [47:0] dout;
+  logic [47:0] test_word;
+  logic        test_path;
+  logic [47:0] dout_next;
+  logic        load;
   logic        mismatch;
 
   // bist request, registered at the macro
@@ -77,9 +81,21 @@
     read_q <= read;
   end
 
+  // With test_mode and the memory test flag both 1, the read-data register takes the macro's inputs as they reach
+  // its pins, in place of its outputs: the write data, with the address and the three enables folded into the low
+  // bits. The macro is never enabled in test mode, so its outputs are unknown to a scan pattern; this path lets a
+  // pattern set the register and observe the address and data nets into the macro. A pattern sets the flag through
+  // the scan chain. Outside the memory test the flag is 0, so a tick run in test mode still takes the word that the
+  // last read left in the register. The enables are 0 whenever test_mode is 1, so their bits carry nothing that a
+  // pattern can set, and the bit masks, the delay setting and the memory test's pins are not in the word.
+  assign test_word = {din[47:11], din[10:8] ^ {men, wen, ren}, din[7:0] ^ addr};
+  assign test_path = test_mode & bist_en_q;
+  assign dout_next = test_path ? test_word : dout;
+  assign load = read_q | test_path;
+
   always_ff @(posedge clk) begin
-    if (read_q) begin
-      dout_q <= dout;
+    if (load) begin
+      dout_q <= dout_next;
     end
   end
 
diff -ru a/rtl/sram_1p_512x32.sv b/rtl/sram_1p_512x32.sv
--- a/rtl/sram_1p_512x32.sv
+++ b/rtl/sram_1p_512x32.sv
@@ -30,6 +30,10 @@
   logic        cmp_data_read_q;
   logic        cmp_data_check_q;
   logic [31:0] dout;
+  logic [31:0] test_word;
+  logic        test_path;
+  logic [31:0] dout_next;
+  logic        load;
   logic        mismatch;
 
   // bist request, registered at the macro
@@ -77,9 +81,21 @@
     read_q <= read;
   end
 
+  // With test_mode and the memory test flag both 1, the read-data register takes the macro's inputs as they reach
+  // its pins, in place of its outputs: the write data, with the address and the three enables folded into the low
+  // bits. The macro is never enabled in test mode, so its outputs are unknown to a scan pattern; this path lets a
+  // pattern set the register and observe the address and data nets into the macro. A pattern sets the flag through
+  // the scan chain. Outside the memory test the flag is 0, so a tick run in test mode still takes the word that the
+  // last read left in the register. The enables are 0 whenever test_mode is 1, so their bits carry nothing that a
+  // pattern can set, and the bit masks, the delay setting and the memory test's pins are not in the word.
+  assign test_word = {din[31:12], din[11:9] ^ {men, wen, ren}, din[8:0] ^ addr};
+  assign test_path = test_mode & bist_en_q;
+  assign dout_next = test_path ? test_word : dout;
+  assign load = read_q | test_path;
+
   always_ff @(posedge clk) begin
-    if (read_q) begin
-      dout_q <= dout;
+    if (load) begin
+      dout_q <= dout_next;
     end
   end
 
diff -ru a/rtl/sram_2p_256x32.sv b/rtl/sram_2p_256x32.sv
--- a/rtl/sram_2p_256x32.sv
+++ b/rtl/sram_2p_256x32.sv
@@ -40,6 +40,13 @@
   logic [31:0] a_dout;
   logic [31:0] b_dout;
   logic [31:0] b_dout_q;
+  logic [31:0] a_test_word;
+  logic [31:0] b_test_word;
+  logic        test_path;
+  logic [31:0] a_dout_next;
+  logic [31:0] b_dout_next;
+  logic        a_load;
+  logic        b_load;
   logic [31:0] check_word;
   logic [31:0] expected_word;
   logic        mismatch;
@@ -111,16 +118,32 @@
     b_read_q <= b_read;
   end
 
+  // With test_mode and the memory test flag both 1, the read-data registers take the macro's inputs as they reach
+  // its pins, in place of its outputs: port A's address and enable with the upper write data in a_dout_q, port B's
+  // address and enable with the rest of the write data in b_dout_q, so that every address and write-data pin reaches
+  // a register bit. The macro is never enabled in test mode, so its outputs are unknown to a scan pattern; this path
+  // lets a pattern set the registers and observe the address and data nets into the macro. A pattern sets the flag
+  // through the scan chain. Outside the memory test the flag is 0, so a tick run in test mode still takes the words
+  // that the last reads left in the registers. The enables are 0 whenever test_mode is 1, so synthesis keeps those
+  // two bits at 0 on the path; the bit masks, the delay settings and the memory test's pins are not in the words.
+  assign a_test_word = {b_din[31:9], a_men, a_addr};
+  assign b_test_word = {b_din[31:18], b_men, b_addr, b_din[8:0]};
+  assign test_path = test_mode & bist_en_q;
+  assign a_dout_next = test_path ? a_test_word : a_dout;
+  assign b_dout_next = test_path ? b_test_word : b_dout;
+  assign a_load = a_read_q | test_path;
+  assign b_load = b_read_q | test_path;
+
   always_ff @(posedge clk) begin
-    if (a_read_q) begin
-      a_dout_q <= a_dout;
+    if (a_load) begin
+      a_dout_q <= a_dout_next;
     end
   end
 
   // port b is read only by the test, and its data gets a register of its own
   always_ff @(posedge clk) begin
-    if (b_read_q) begin
-      b_dout_q <= b_dout;
+    if (b_load) begin
+      b_dout_q <= b_dout_next;
     end
   end
 
