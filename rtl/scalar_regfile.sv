// Scalar register file

module scalar_regfile (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [3:0]  read_address_0,
  input  logic [3:0]  read_address_1,
  input  logic [3:0]  read_address_2,
  input  logic [3:0]  read_address_3,
  output logic [15:0] read_data_0,
  output logic [15:0] read_data_1,
  output logic [15:0] read_data_2,
  output logic [15:0] read_data_3,
  input  logic        write_enable_1,
  input  logic [3:0]  write_address_1,
  input  logic [15:0] write_data_1,
  input  logic        write_enable_2,
  input  logic [3:0]  write_address_2,
  input  logic [15:0] write_data_2
);

  logic [16*16-1:0] register_bus;

  // Register r0, constant zero
  assign register_bus[15:0] = 16'd0;

  // Registers r1 to r15
  for (genvar index = 1; index < 16; index++) begin : g_register
    logic        select_1;
    logic        select_2;
    logic        gated_clock;
    logic [15:0] value;

    assign select_1 = write_enable_1 && (write_address_1 == 4'(index));
    assign select_2 = write_enable_2 && (write_address_2 == 4'(index));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (select_1 || select_2),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    // Let S2 win a write to the same register
    always_ff @(posedge gated_clock) begin
      value <= select_2 ? write_data_2 : write_data_1;
    end

    assign register_bus[16*index +: 16] = value;
  end

  // Read ports
  assign read_data_0 = register_bus[16*read_address_0 +: 16];
  assign read_data_1 = register_bus[16*read_address_1 +: 16];
  assign read_data_2 = register_bus[16*read_address_2 +: 16];
  assign read_data_3 = register_bus[16*read_address_3 +: 16];

endmodule
