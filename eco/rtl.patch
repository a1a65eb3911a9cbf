--- a/rtl/report_out.sv
+++ b/rtl/report_out.sv
@@ -37,6 +37,7 @@
   logic                      queue_pop;
   logic                      queue_push;
   logic [1:0]                queue_count_next;
+  logic                      trigger_held;
 
   // Store only the word bits that can change, since the low sample-index bits are always 0
   assign push_kept = {push_data[63:ZERO_LSB+ZERO_BITS], push_data[ZERO_LSB-1:0]};
@@ -118,9 +119,11 @@
     if (!rst_n || reset) begin
       rpt_valid <= 1'b0;
       rpt_trigger <= 1'b0;
+      trigger_held <= 1'b0;
     end else begin
       rpt_valid <= !output_free || candidate_valid;
-      rpt_trigger <= trigger;
+      rpt_trigger <= trigger || trigger_held;
+      trigger_held <= trigger;
     end
   end
 
