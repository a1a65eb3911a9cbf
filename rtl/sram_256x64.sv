// 256 x 64 SRAM wrapper

module sram_256x64 (
  input  logic        clk,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic        capture,
  input  logic        hold_selected,
  input  logic        scan_en,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic [63:0] hold_data;
  logic        hold_clock;

  // Macro
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (access),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // Hold register
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= macro_data;
  end

  // Read select
  assign read_data = hold_selected ? hold_data : macro_data;

endmodule
