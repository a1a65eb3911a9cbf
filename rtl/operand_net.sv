// Broadcast buses, forwarding multiplexers and operand registers

module operand_net #(
  parameter int LANES = 4
) (
  input  logic                           clk,
  input  logic                           scan_en,

  // Results written at the end of this cycle
  input  logic [32*LANES-1:0]            v1_result,
  input  logic [32*LANES-1:0]            v2_result,
  input  logic [32*LANES-1:0]            v3_result,
  input  logic [32*LANES-1:0]            load_data,
  input  logic [32*LANES-1:0]            s2_vector,

  // Register file reads, index 0 is file 1
  input  logic [2:0][32*LANES-1:0]       local_a_data,
  input  logic [2:0][32*LANES-1:0]       local_b_data,
  input  logic [2:0][32*LANES-1:0]       broadcast_data,

  // Vector operands in the order V1 a, V1 b, V2 a, V2 b, V3 a, V3 b, S1
  input  logic [6:0][7:0]                vector_select,
  input  logic [3:0]                     vector_enable,
  output logic [6:0][32*LANES-1:0]       vector_operand,

  // Write data of the three files
  input  logic [2:0][4:0]                write_select,
  output logic [2:0][32*LANES-1:0]       write_data,

  // Scalar operands in the order S1 a, S1 b, S2 a, S2 b
  input  logic [15:0]                    s1_result,
  input  logic [15:0]                    s2_result,
  input  logic [3:0][15:0]               scalar_read,
  input  logic [3:0][2:0]                scalar_select,
  input  logic [1:0]                     scalar_enable,
  output logic [3:0][15:0]               scalar_operand
);

  localparam int VECTOR_BITS = 32 * LANES;

  logic [4:0][VECTOR_BITS-1:0] results;

  assign results = {s2_vector, load_data, v3_result, v2_result, v1_result};

  // Write data of each file, which is also the value forwarded
  for (genvar file = 0; file < 3; file++) begin : g_write
    always_comb begin
      write_data[file] = '0;
      for (int source = 0; source < 5; source++) begin
        write_data[file] = write_data[file] | ({VECTOR_BITS{write_select[file][source]}} & results[source]);
      end
    end
  end

  // Vector operand registers, one clock gate for each slot
  logic [3:0] vector_clock;

  for (genvar slot = 0; slot < 4; slot++) begin : g_vector_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (vector_enable[slot]),
      .test_enable(scan_en),
      .gated_clock(vector_clock[slot])
    );
  end

  for (genvar reader = 0; reader < 7; reader++) begin : g_vector
    logic [7:0][VECTOR_BITS-1:0] sources;
    logic [VECTOR_BITS-1:0]      next_operand;
    logic [VECTOR_BITS-1:0]      operand;

    // Read the slot's own file through its local ports, any other file through its broadcast port
    for (genvar file = 0; file < 3; file++) begin : g_file
      if (reader < 6 && reader / 2 == file) begin : g_local
        assign sources[5+file] = (reader % 2 == 0) ? local_a_data[file] : local_b_data[file];
      end else begin : g_broadcast
        assign sources[5+file] = broadcast_data[file];
      end
    end

    assign sources[4:0] = results;

    // Forward the results, with the ALU results last
    always_comb begin
      next_operand = '0;
      for (int source = 7; source >= 0; source--) begin
        next_operand = next_operand | ({VECTOR_BITS{vector_select[reader][source]}} & sources[source]);
      end
    end

    always_ff @(posedge vector_clock[reader / 2]) begin
      operand <= next_operand;
    end

    assign vector_operand[reader] = operand;
  end

  // Scalar operand registers with forwarding from both scalar slots
  for (genvar slot = 0; slot < 2; slot++) begin : g_scalar_slot
    logic gated_clock;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (scalar_enable[slot]),
      .test_enable(scan_en),
      .gated_clock(gated_clock)
    );

    for (genvar port = 2 * slot; port < 2 * slot + 2; port++) begin : g_port
      logic [15:0] operand;

      always_ff @(posedge gated_clock) begin
        operand <= ({16{scalar_select[port][0]}} & s1_result)
                 | ({16{scalar_select[port][1]}} & s2_result)
                 | ({16{scalar_select[port][2]}} & scalar_read[port]);
      end

      assign scalar_operand[port] = operand;
    end
  end

endmodule
