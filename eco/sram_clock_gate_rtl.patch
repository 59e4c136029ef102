--- a/rtl/ssba.sv
+++ b/rtl/ssba.sv
@@ -101,6 +101,7 @@
 
   ssba_store u_store (
     .clk           (clk),
+    .scan_en       (scan_en),
     .write_enable  (write_enable),
     .write_bank    (write_bank),
     .write_address (write_address),
--- a/rtl/ssba_store.sv
+++ b/rtl/ssba_store.sv
@@ -1,6 +1,7 @@
 // Eight SRAM banks with one write port and one read port.
 module ssba_store (
   input  logic        clk,
+  input  logic        scan_en,
 
   // WRITE PORT
   input  logic        write_enable,
@@ -24,17 +25,30 @@
   for (genvar bank = 0; bank < 8; bank++) begin : g_bank
     logic       bank_write;
     logic       bank_read;
+    logic       bank_enable;
+    logic       bank_clk;
     logic [6:0] bank_address;
 
     // A write and a read never meet on one bank, because a slot is either
     // filled or measured. The write takes the bank if they ever do.
     assign bank_write = write_enable && write_bank == 3'(bank);
     assign bank_read = read_enable && {read_slot, read_odd} == 3'(bank);
+    assign bank_enable = bank_write || bank_read;
     assign bank_address = bank_write ? write_address : read_address;
 
+    // The bank's clock runs only in the cycles that it is enabled. A disabled
+    // bank holds its read data, which the bank mux never selects in the next
+    // cycle anyway.
+    ssba_clock_gate u_clock_gate (
+      .clk         (clk),
+      .enable      (bank_enable),
+      .test_enable (scan_en),
+      .gated_clk   (bank_clk)
+    );
+
     ssba_sram u_sram (
-      .clk        (clk),
-      .enable     (bank_write || bank_read),
+      .clk        (bank_clk),
+      .enable     (bank_enable),
       .write      (bank_write),
       .address    ({1'b0, bank_address}),
       .write_data (write_data),
