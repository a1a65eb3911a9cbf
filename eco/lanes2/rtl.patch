--- a/rtl/misima_sync.sv
+++ b/rtl/misima_sync.sv
@@ -1,7 +1,7 @@
 // Misima-SYNC packet-detection processor
 
 module misima_sync #(
-  parameter int LANES = 4
+  parameter int LANES = 2
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -21,6 +21,7 @@
   localparam int VECTOR_BITS = 32 * LANES;
   localparam int SAMPLE_COUNT_BITS = $clog2(4 * LANES + 1);
   localparam int LANE_BITS = $clog2(LANES);
+  localparam int SCRATCHPAD_ADDRESS_BITS = $clog2(1024 / LANES);
 
   // Register the reset once behind the port
   logic reset;
@@ -406,9 +407,9 @@
     .load                   (load),
     .load_write             (load_write),
     .load_destination       (s2_destination),
-    .load_address           (scalar_operand[2][7:0]),
+    .load_address           (scalar_operand[2][SCRATCHPAD_ADDRESS_BITS-1:0]),
     .store                  (store),
-    .store_address          (scalar_operand[0][7:0]),
+    .store_address          (scalar_operand[0][SCRATCHPAD_ADDRESS_BITS-1:0]),
     .store_data             (vector_operand[6]),
     .bank_conflict          (bank_conflict),
     .load_valid             (load_valid),
--- a/rtl/scratchpad.sv
+++ b/rtl/scratchpad.sv
@@ -1,7 +1,8 @@
 // Two-bank vector scratchpad
 
 module scratchpad #(
-  parameter int LANES = 4
+  parameter int LANES = 4,
+  parameter int ADDRESS_BITS = $clog2(1024 / LANES)
 ) (
   input  logic                clk,
   input  logic                reset,
@@ -13,9 +14,9 @@
   input  logic                load,
   input  logic                load_write,
   input  logic [3:0]          load_destination,
-  input  logic [7:0]          load_address,
+  input  logic [ADDRESS_BITS-1:0] load_address,
   input  logic                store,
-  input  logic [7:0]          store_address,
+  input  logic [ADDRESS_BITS-1:0] store_address,
   input  logic [32*LANES-1:0] store_data,
   output logic                bank_conflict,
 
@@ -25,9 +26,8 @@
   output logic [32*LANES-1:0] load_data
 );
 
-  // Keep two halves per bank at two lanes, so the macros keep the names they have at four lanes and
-  // use 32 bits of each word
-  localparam int PARTS = LANES < 4 ? 2 : LANES / 2;
+  // One 256x64 macro per bank at two lanes, else 64-bit parts of 128 words
+  localparam int PARTS = LANES < 4 ? 1 : LANES / 2;
   localparam int PART_BITS = 32 * LANES / PARTS;
 
   logic       conflict_done;
@@ -35,7 +35,7 @@
   logic       store_access;
   logic [1:0] bank_access;
   logic [1:0] bank_write;
-  logic [1:0][6:0] bank_address;
+  logic [1:0][ADDRESS_BITS-2:0] bank_address;
   logic [1:0] bank_read_done;
   logic [1:0] capture;
   logic       use_hold;
@@ -71,8 +71,8 @@
     assign stores_here = store_here && store_access;
     assign bank_access[bank] = loads_here || stores_here;
     assign bank_write[bank] = stores_here;
-    assign bank_address[bank] = (store_here && !(load_here && !conflict_done)) ? store_address[7:1]
-                              : load_address[7:1];
+    assign bank_address[bank] = (store_here && !(load_here && !conflict_done)) ? store_address[ADDRESS_BITS-1:1]
+                              : load_address[ADDRESS_BITS-1:1];
 
     always_ff @(posedge clk) begin
       if (reset) begin
@@ -104,53 +104,79 @@
     end
   end
 
-  sram_128x64 u_bank0_low (
-    .clk       (clk),
-    .access    (bank_access[0]),
-    .write     (bank_write[0]),
-    .address   (bank_address[0]),
-    .write_data(g_data[0].write_word[0]),
-    .capture   (capture[0]),
-    .hold_selected(hold_selected),
-    .scan_en   (scan_en),
-    .read_data (g_data[0].read_word[0])
-  );
-
-  sram_128x64 u_bank0_high (
-    .clk       (clk),
-    .access    (bank_access[0]),
-    .write     (bank_write[0]),
-    .address   (bank_address[0]),
-    .write_data(g_data[0].write_word[PARTS-1]),
-    .capture   (capture[0]),
-    .hold_selected(hold_selected),
-    .scan_en   (scan_en),
-    .read_data (g_data[0].read_word[PARTS-1])
-  );
-
-  sram_128x64 u_bank1_low (
-    .clk       (clk),
-    .access    (bank_access[1]),
-    .write     (bank_write[1]),
-    .address   (bank_address[1]),
-    .write_data(g_data[1].write_word[0]),
-    .capture   (capture[1]),
-    .hold_selected(hold_selected),
-    .scan_en   (scan_en),
-    .read_data (g_data[1].read_word[0])
-  );
-
-  sram_128x64 u_bank1_high (
-    .clk       (clk),
-    .access    (bank_access[1]),
-    .write     (bank_write[1]),
-    .address   (bank_address[1]),
-    .write_data(g_data[1].write_word[PARTS-1]),
-    .capture   (capture[1]),
-    .hold_selected(hold_selected),
-    .scan_en   (scan_en),
-    .read_data (g_data[1].read_word[PARTS-1])
-  );
+  if (LANES < 4) begin : g_whole
+    sram_256x64 u_bank0 (
+      .clk       (clk),
+      .access    (bank_access[0]),
+      .write     (bank_write[0]),
+      .address   (bank_address[0]),
+      .write_data(g_data[0].write_word[0]),
+      .capture   (capture[0]),
+      .hold_selected(hold_selected),
+      .scan_en   (scan_en),
+      .read_data (g_data[0].read_word[0])
+    );
+
+    sram_256x64 u_bank1 (
+      .clk       (clk),
+      .access    (bank_access[1]),
+      .write     (bank_write[1]),
+      .address   (bank_address[1]),
+      .write_data(g_data[1].write_word[0]),
+      .capture   (capture[1]),
+      .hold_selected(hold_selected),
+      .scan_en   (scan_en),
+      .read_data (g_data[1].read_word[0])
+    );
+  end else begin : g_split
+    sram_128x64 u_bank0_low (
+      .clk       (clk),
+      .access    (bank_access[0]),
+      .write     (bank_write[0]),
+      .address   (7'(bank_address[0])),
+      .write_data(g_data[0].write_word[0]),
+      .capture   (capture[0]),
+      .hold_selected(hold_selected),
+      .scan_en   (scan_en),
+      .read_data (g_data[0].read_word[0])
+    );
+
+    sram_128x64 u_bank0_high (
+      .clk       (clk),
+      .access    (bank_access[0]),
+      .write     (bank_write[0]),
+      .address   (7'(bank_address[0])),
+      .write_data(g_data[0].write_word[PARTS-1]),
+      .capture   (capture[0]),
+      .hold_selected(hold_selected),
+      .scan_en   (scan_en),
+      .read_data (g_data[0].read_word[PARTS-1])
+    );
+
+    sram_128x64 u_bank1_low (
+      .clk       (clk),
+      .access    (bank_access[1]),
+      .write     (bank_write[1]),
+      .address   (7'(bank_address[1])),
+      .write_data(g_data[1].write_word[0]),
+      .capture   (capture[1]),
+      .hold_selected(hold_selected),
+      .scan_en   (scan_en),
+      .read_data (g_data[1].read_word[0])
+    );
+
+    sram_128x64 u_bank1_high (
+      .clk       (clk),
+      .access    (bank_access[1]),
+      .write     (bank_write[1]),
+      .address   (7'(bank_address[1])),
+      .write_data(g_data[1].write_word[PARTS-1]),
+      .capture   (capture[1]),
+      .hold_selected(hold_selected),
+      .scan_en   (scan_en),
+      .read_data (g_data[1].read_word[PARTS-1])
+    );
+  end
 
   // Middle parts at eight lanes
   for (genvar part = 1; part < PARTS - 1; part++) begin : g_middle
@@ -159,7 +185,7 @@
         .clk       (clk),
         .access    (bank_access[bank]),
         .write     (bank_write[bank]),
-        .address   (bank_address[bank]),
+        .address   (7'(bank_address[bank])),
         .write_data(g_data[bank].write_word[part]),
         .capture   (capture[bank]),
         .hold_selected(hold_selected),
