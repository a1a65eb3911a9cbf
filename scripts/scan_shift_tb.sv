// Scan shift through every chain

`timescale 1ns / 1ps

module scan_shift_tb;

`include "chains.svh"

  localparam int EXTRA = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [63:0] in_data = '0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic        rpt_ready = 1'b0;
  logic        in_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic        rpt_trigger;
  logic [7:0]  scan_out;

  misima_sync dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_trigger(rpt_trigger),
    .rpt_ready  (rpt_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clk = !clk;

  int longest;
  int cycles;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int wrong [CHAINS];
  int failures;

  initial begin
    // Draw a pattern for each chain, long enough to fill it and then some
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    end
    cycles = longest + EXTRA;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles + 1];
      for (int bit_index = 0; bit_index <= cycles; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1);
      end
      scan_in[chain] = pattern[chain][0];
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Shift, and compare each output with the bit put in its chain's length earlier
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[OUTPUT[chain]] !== (pattern[chain][edge_count - LENGTH[chain]] ^ INVERT[chain])) begin
            if (wrong[chain] < 4) begin
              $display("scan_shift: chain %0d after %0d edges gives %b, expected %b", chain, edge_count,
                       scan_out[OUTPUT[chain]], pattern[chain][edge_count - LENGTH[chain]] ^ INVERT[chain]);
            end
            wrong[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
      if (edge_count % 200 == 0) begin
        $display("scan_shift: %0d edges shifted", edge_count);
      end
    end

    // Report each chain
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, %0d bits checked at scan_out[%0d], %0d wrong", chain,
               LENGTH[chain], checked[chain], OUTPUT[chain], wrong[chain]);
      if (wrong[chain] > 0 || checked[chain] < EXTRA) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $error("scan_shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan_shift: PASS, every chain shifts its pattern through");
    end
    $finish;
  end

endmodule
