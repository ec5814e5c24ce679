--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -298,6 +298,8 @@
   // Core counters
   // --------------------------------------------------------------------------
 
+  // The error counters saturate at 255 and hold until rst_n. FIELD_COUNT wraps.
+
   logic [15:0] fields_q;
   logic [7:0]  count_err_q;
   logic [7:0]  phase_err_q;
@@ -313,13 +315,13 @@
       if (field_sent_event) begin
         fields_q <= fields_q + 16'd1;
       end
-      if (err_count_event) begin
+      if (err_count_event && count_err_q != 8'hFF) begin
         count_err_q <= count_err_q + 8'd1;
       end
-      if (err_phase_event) begin
+      if (err_phase_event && phase_err_q != 8'hFF) begin
         phase_err_q <= phase_err_q + 8'd1;
       end
-      if (err_flag_event) begin
+      if (err_flag_event && flag_err_q != 8'hFF) begin
         flag_err_q <= flag_err_q + 8'd1;
       end
     end
