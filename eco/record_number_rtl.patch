--- a/rtl/ssba_report.sv
+++ b/rtl/ssba_report.sv
@@ -84,6 +84,18 @@
     end
   end
 
+  // RECORD NUMBER
+  // On the free clock, because the record gate gives no edge between a
+  // record's take and its last beat.
+  logic [15:0] record_number;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      record_number <= '0;
+    else if (res_tvalid && res_tready && res_tlast)
+      record_number <= record_number + 16'd1;
+  end
+
   // OUTPUT REGISTER
   logic [63:0] beat_data;
 
@@ -92,7 +104,7 @@
       2'd0: beat_data = {burst, cell_id, evm_numerator};
       2'd1: beat_data = {6'd0, drops, iterations, index, evm_denominator};
       2'd2: beat_data = {28'd0, power};
-      default: beat_data = {16'd0, nu, tau};
+      default: beat_data = {record_number, nu, tau};
     endcase
   end
 
