--- a/tb/misima_sync_tb.sv
+++ b/tb/misima_sync_tb.sv
@@ -53,7 +53,7 @@
 
   import core_monitor_results::*;
 
-  localparam int LANES = 4;
+  localparam int LANES = 2;
   localparam int WORDS_PER_VECTOR = LANES / 2;
   localparam int QUEUE_SAMPLES = 4 * LANES;
   localparam int HEARTBEAT_VECTORS = 64;
@@ -1392,7 +1392,8 @@
     push_words(c.sample_words, 0);
     end_case(c, $sformatf("%s at full rate", c.name), case_limit(c));
     record_sample_takes = 1'b0;
-    first_paced = QUEUE_SAMPLES / 2 + WORDS_PER_VECTOR;
+    // The input register holds two words at every lane count
+    first_paced = QUEUE_SAMPLES / 2 + 2;
     spans = (sample_take_cycles.size() - 1 - first_paced) / WORDS_PER_VECTOR;
     if (spans >= 2)
       loop_cycles = (sample_take_cycles[first_paced + spans * WORDS_PER_VECTOR] - sample_take_cycles[first_paced] +
@@ -2068,7 +2069,9 @@
     start_case(detector);
     push_sample_packets(detector.payload, 0, 64, 64, no_release);
     push_sample_packets(decoys, 0, 64, 64, no_release);
-    while (source_queue.size() > 44)
+    // The sample queue and the input register hold QUEUE_SAMPLES / 2 + 2 words, so the reset comes with more
+    // words left at fewer lanes and after the core has taken the same decoy words at every lane count
+    while (source_queue.size() > 52 - QUEUE_SAMPLES / 2)
       @(posedge clk);
     reset_block(3, 1'b0, 1'b0);
     $display("reset: 3-cycle reset inside a sample packet at cycle %0d, source goes on", reset_start_cycle);
