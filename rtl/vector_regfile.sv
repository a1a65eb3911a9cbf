// Vector register file of one slot

module vector_regfile #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [1:0]          local_a_address,
  input  logic [1:0]          local_b_address,
  input  logic [1:0]          broadcast_address,
  output logic [32*LANES-1:0] local_a_data,
  output logic [32*LANES-1:0] local_b_data,
  output logic [32*LANES-1:0] broadcast_data,
  input  logic                write_enable,
  input  logic [1:0]          write_address,
  input  logic [32*LANES-1:0] write_data
);

  logic [3:0][32*LANES-1:0] entries;

  // Entries, each behind its own clock gate
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic                gated_clock;
    logic [32*LANES-1:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable && (write_address == 2'(index))),
      .test_enable(scan_en),
      .gated_clock(gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      value <= write_data;
    end

    assign entries[index] = value;
  end

  // Read ports
  assign local_a_data = entries[local_a_address];
  assign local_b_data = entries[local_b_address];
  assign broadcast_data = entries[broadcast_address];

endmodule
