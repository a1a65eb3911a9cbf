// Control outputs after reset

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 64;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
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

  int unknown;

  initial begin
    // Hold reset, then release it with the receiver ready and no input traffic
    unknown = 0;
    for (int edge_count = 1; edge_count <= RESET_CYCLES + RUN_CYCLES; edge_count++) begin
      @(negedge clk);
      if ($isunknown({in_ready, rpt_valid, rpt_trigger})) begin
        if (unknown < 8) begin
          $display("reset_xcheck: after edge %0d in_ready %b, rpt_valid %b, rpt_trigger %b", edge_count, in_ready,
                   rpt_valid, rpt_trigger);
        end
        unknown++;
      end
      if (edge_count == RESET_CYCLES) begin
        rst_n = 1'b1;
        rpt_ready = 1'b1;
        $display("reset_xcheck: reset released after %0d edges", edge_count);
      end
    end
    $display("reset_xcheck: in_ready %b, rpt_valid %b, rpt_trigger %b after %0d cycles out of reset", in_ready,
             rpt_valid, rpt_trigger, RUN_CYCLES);
    if (unknown > 0) begin
      $error("reset_xcheck: a control output was unknown on %0d of %0d cycles", unknown, RESET_CYCLES + RUN_CYCLES);
    end else begin
      $display("reset_xcheck: PASS, in_ready, rpt_valid and rpt_trigger known from the first reset edge on");
    end
    $finish;
  end

endmodule
