Power recovery: each SRAM macro's clock through a clock gate enabled by the macro's access, and the program
memory's hold register and read select removed. Apply after eco/rtl.patch.

--- a/rtl/fetch.sv
+++ b/rtl/fetch.sv
@@ -21,11 +21,7 @@
   logic        fetch_read;
   logic        access;
   logic [7:0]  address;
-  logic        read_done;
   logic        fetched;
-  logic        capture;
-  logic        use_hold;
-  logic        hold_selected;
   logic        address_clock;
 
   // Select the next address in FE1, with a taken branch in EX last
@@ -45,33 +41,23 @@
     fetch_address <= address;
   end
 
-  // Hold the word in the wrapper while FE2 is frozen
+  // Mark FE2 valid from the restart
   always_ff @(posedge clk) begin
     if (reset || core_flush) begin
       fetched <= 1'b0;
-      read_done <= 1'b0;
     end else begin
       fetched <= fetched || core_restart;
-      read_done <= fetch_read && !program_write;
     end
   end
 
-  assign capture = read_done && freeze;
-  assign use_hold = fetched && freeze;
-
-  // Select the held word one cycle later, for both macros
-  always_ff @(posedge clk) begin
-    hold_selected <= use_hold;
-  end
-
+  // Program memory. FE2 reads the macros directly: while it waits, only a program write or a restart clocks them,
+  // and neither leaves a word that FE2 takes before the next read.
   sram_256x64 u_program_low (
     .clk       (clk),
     .access    (access),
     .write     (program_write),
     .address   (address),
     .write_data(program_data[63:0]),
-    .capture   (capture),
-    .hold_selected(hold_selected),
     .scan_en   (scan_en),
     .read_data (fetch_word[63:0])
   );
@@ -82,8 +68,6 @@
     .write     (program_write),
     .address   (address),
     .write_data(program_data[95:64]),
-    .capture   (capture),
-    .hold_selected(hold_selected),
     .scan_en   (scan_en),
     .read_data (fetch_word[95:64])
   );
--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -15,10 +15,18 @@
   logic [63:0] macro_data;
   logic [63:0] hold_data;
   logic        hold_clock;
+  logic        macro_clock;
+
+  // Clock the macro only when it is accessed, so that an idle macro holds its last word
+  clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (access),
+    .test_enable (scan_en),
+    .gated_clock (macro_clock)
+  );
 
-  // Macro
   fakeram7_128x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (access),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -1,4 +1,4 @@
-// 256 x 32 SRAM wrapper
+// 256 x 32 program memory wrapper
 
 module sram_256x32 (
   input  logic        clk,
@@ -6,39 +6,27 @@
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [31:0] write_data,
-  input  logic        capture,
-  input  logic        hold_selected,
   input  logic        scan_en,
   output logic [31:0] read_data
 );
 
-  logic [31:0] macro_data;
-  logic [31:0] hold_data;
-  logic        hold_clock;
+  logic macro_clock;
+
+  // Clock the macro only when it is accessed, so that an idle macro holds its last word
+  clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (access),
+    .test_enable (scan_en),
+    .gated_clock (macro_clock)
+  );
 
-  // Macro
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (access),
     .we_in   (write),
     .addr_in (address),
     .wd_in   (write_data),
-    .rd_out  (macro_data)
-  );
-
-  // Hold register
-  clock_gate u_hold_gate (
-    .clk         (clk),
-    .enable      (capture),
-    .test_enable (scan_en),
-    .gated_clock (hold_clock)
+    .rd_out  (read_data)
   );
 
-  always_ff @(posedge hold_clock) begin
-    hold_data <= macro_data;
-  end
-
-  // Read select
-  assign read_data = hold_selected ? hold_data : macro_data;
-
 endmodule
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -1,4 +1,4 @@
-// 256 x 64 SRAM wrapper
+// 256 x 64 program memory wrapper
 
 module sram_256x64 (
   input  logic        clk,
@@ -6,39 +6,27 @@
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [63:0] write_data,
-  input  logic        capture,
-  input  logic        hold_selected,
   input  logic        scan_en,
   output logic [63:0] read_data
 );
 
-  logic [63:0] macro_data;
-  logic [63:0] hold_data;
-  logic        hold_clock;
+  logic macro_clock;
+
+  // Clock the macro only when it is accessed, so that an idle macro holds its last word
+  clock_gate u_macro_gate (
+    .clk         (clk),
+    .enable      (access),
+    .test_enable (scan_en),
+    .gated_clock (macro_clock)
+  );
 
-  // Macro
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clock),
     .ce_in   (access),
     .we_in   (write),
     .addr_in (address),
     .wd_in   (write_data),
-    .rd_out  (macro_data)
-  );
-
-  // Hold register
-  clock_gate u_hold_gate (
-    .clk         (clk),
-    .enable      (capture),
-    .test_enable (scan_en),
-    .gated_clock (hold_clock)
+    .rd_out  (read_data)
   );
 
-  always_ff @(posedge hold_clock) begin
-    hold_data <= macro_data;
-  end
-
-  // Read select
-  assign read_data = hold_selected ? hold_data : macro_data;
-
 endmodule
