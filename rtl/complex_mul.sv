// Complex multiplier of slot V3

module complex_mul #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic [32*LANES-1:0] operand_a,
  input  logic [32*LANES-1:0] operand_b,
  input  logic                conjugate,
  input  logic [3:0]          start_destination,
  input  logic                product_enable,
  input  logic                sum_enable,
  output logic [32*LANES-1:0] result,
  output logic [3:0]          result_destination
);

  logic product_clock;
  logic sum_clock;
  logic subtract;
  logic conjugate_product;
  logic subtract_product;
  logic [3:0] product_destination;

  clock_gate u_product_gate (
    .clk        (clk),
    .enable     (product_enable),
    .test_enable(scan_en),
    .gated_clock(product_clock)
  );

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (sum_enable),
    .test_enable(scan_en),
    .gated_clock(sum_clock)
  );

  assign subtract = ~conjugate;

  // Carry the operation and destination with the data
  always_ff @(posedge product_clock) begin
    conjugate_product <= conjugate;
    product_destination <= start_destination;
  end

  always_ff @(posedge sum_clock) begin
    result_destination <= product_destination;
  end

  assign subtract_product = ~conjugate_product;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [15:0] a_real;
    logic signed [15:0] a_imag;
    logic signed [7:0]  b_real_high;
    logic signed [8:0]  b_real_low;
    logic signed [7:0]  b_imag_high;
    logic signed [8:0]  b_imag_low;
    logic signed [23:0] imag_imag_high_product;
    logic signed [23:0] imag_imag_low_product;
    logic signed [23:0] real_imag_high_product;
    logic signed [23:0] real_imag_low_product;
    logic signed [23:0] real_real_high;
    logic signed [23:0] real_real_low;
    logic signed [23:0] imag_imag_high;
    logic signed [23:0] imag_imag_low;
    logic signed [23:0] real_imag_high;
    logic signed [23:0] real_imag_low;
    logic signed [23:0] imag_real_high;
    logic signed [23:0] imag_real_low;
    logic signed [32:0] real_sum;
    logic signed [32:0] imag_sum;
    logic [17:0]        real_rounded;
    logic [17:0]        imag_rounded;
    logic [17:0]        real_result;
    logic [17:0]        imag_result;

    assign a_real = operand_a[32*lane +: 16];
    assign a_imag = operand_a[32*lane+16 +: 16];
    assign b_real_high = operand_b[32*lane+8 +: 8];
    assign b_real_low = {1'b0, operand_b[32*lane +: 8]};
    assign b_imag_high = operand_b[32*lane+24 +: 8];
    assign b_imag_low = {1'b0, operand_b[32*lane+16 +: 8]};

    // Split each product at bit 8 of b in EX1, which keeps this stage near the length of the others.
    // The product to subtract is inverted here, where the operation bit arrives long before the data.
    assign imag_imag_high_product = a_imag * b_imag_high;
    assign imag_imag_low_product = a_imag * b_imag_low;
    assign real_imag_high_product = a_real * b_imag_high;
    assign real_imag_low_product = a_real * b_imag_low;

    always_ff @(posedge product_clock) begin
      real_real_high <= a_real * b_real_high;
      real_real_low <= a_real * b_real_low;
      imag_imag_high <= imag_imag_high_product ^ {24{subtract}};
      imag_imag_low <= imag_imag_low_product ^ {24{subtract}};
      real_imag_high <= real_imag_high_product ^ {24{conjugate}};
      real_imag_low <= real_imag_low_product ^ {24{conjugate}};
      imag_real_high <= a_imag * b_real_high;
      imag_real_low <= a_imag * b_real_low;
    end

    // Sum the partial products and the rounding constant in EX2, adding 257 for an inverted pair
    assign real_sum = (33'(real_real_high) <<< 8) + 33'(real_real_low)
                    + (33'(imag_imag_high) <<< 8) + 33'(imag_imag_low)
                    + 33'({subtract_product, 7'd0, subtract_product}) + 33'sd16384;
    assign imag_sum = (33'(imag_real_high) <<< 8) + 33'(imag_real_low)
                    + (33'(real_imag_high) <<< 8) + 33'(real_imag_low)
                    + 33'({conjugate_product, 7'd0, conjugate_product}) + 33'sd16384;
    assign real_rounded = 18'(real_sum >>> 15);
    assign imag_rounded = 18'(imag_sum >>> 15);

    always_ff @(posedge sum_clock) begin
      real_result <= real_rounded;
      imag_result <= imag_rounded;
    end

    // Saturate in EX3 on the way to the write ports
    assign result[32*lane +: 32] = {saturate(imag_result), saturate(real_result)};
  end

  function automatic logic [15:0] saturate(input logic [17:0] value);
    logic in_range;
    in_range = &value[17:15] | ~|value[17:15];
    return in_range ? value[15:0] : {value[17], {15{~value[17]}}};
  endfunction

endmodule
