// Vector ALU of slots V1 and V2

module vector_alu #(
  parameter int LANES = 4
) (
  input  logic [32*LANES-1:0] operand_a,
  input  logic [32*LANES-1:0] operand_b,
  input  logic [14:1]         operation,
  input  logic [3:0]          amount,
  output logic [32*LANES-1:0] result
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int SUM_BITS = 16 + $clog2(LANES + 1);

  // Name the one-hot operation bits
  logic is_move;
  logic is_add;
  logic is_subtract;
  logic is_shift_right;
  logic is_shift_left;
  logic is_and;
  logic is_or;
  logic is_xor;
  logic is_conjugate;
  logic is_rotate;
  logic is_triangle;
  logic is_level;
  logic is_real;
  logic is_imaginary;
  logic is_sum;

  assign is_move = operation[1];
  assign is_add = operation[2];
  assign is_subtract = operation[3];
  assign is_shift_right = operation[4];
  assign is_shift_left = operation[5];
  assign is_and = operation[6];
  assign is_or = operation[7];
  assign is_xor = operation[8];
  assign is_conjugate = operation[9];
  assign is_rotate = operation[10];
  assign is_triangle = operation[11];
  assign is_level = operation[12];
  assign is_real = operation[13];
  assign is_imaginary = operation[14];
  assign is_sum = is_add | is_subtract | is_triangle;

  // Split the lanes into components
  logic [15:0] a_part [LANES][2];
  logic [15:0] b_part [LANES][2];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_split
    for (genvar half = 0; half < 2; half++) begin : g_half
      assign a_part[lane][half] = operand_a[32*lane+16*half +: 16];
      assign b_part[lane][half] = operand_b[32*lane+16*half +: 16];
    end
  end

  // Select the lane sources of rotate and level
  logic [LANE_BITS-1:0] lane_shift;
  logic [31:0] level_lane;

  assign lane_shift = amount[LANE_BITS-1:0];

  assign level_lane = operand_a[32*lane_shift +: 32];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [LANE_BITS-1:0] rotate_source;
    logic [31:0] rotate_lane;
    logic [31:0] sum_lane;
    logic [31:0] shift_right_lane;
    logic [31:0] shift_left_lane;
    logic [31:0] conjugate_lane;
    logic [31:0] logic_lane;
    logic [31:0] a_lane;
    logic [31:0] b_lane;

    assign a_lane = operand_a[32*lane +: 32];
    assign b_lane = operand_b[32*lane +: 32];
    assign rotate_source = LANE_BITS'(lane) + lane_shift;
    assign rotate_lane = operand_a[32*rotate_source +: 32];

    // Run the bitwise operations on the whole lane
    assign logic_lane = ({32{is_and}} & (a_lane & b_lane))
                      | ({32{is_or}} & (a_lane | b_lane))
                      | ({32{is_xor}} & (a_lane ^ b_lane));

    for (genvar half = 0; half < 2; half++) begin : g_half
      logic signed [SUM_BITS-1:0] sum;
      logic signed [SUM_BITS-1:0] prefix;
      logic [15:0] addend;
      logic [15:0] sum_saturated;
      logic [31:0] left_wide;
      logic [15:0] shifted_left;
      logic [15:0] shifted_right;

      // Add the lanes below for the running sum
      always_comb begin
        prefix = '0;
        for (int below = 0; below < lane; below++) begin
          prefix = prefix + SUM_BITS'($signed(a_part[below][half] & {16{is_triangle}}));
        end
      end

      // Add, subtract and running sum share one adder, saturated once at the end
      assign addend = b_part[lane][half] ^ {16{is_subtract}};
      assign sum = SUM_BITS'($signed(a_part[lane][half])) + SUM_BITS'($signed(addend))
                 + SUM_BITS'(is_subtract) + prefix;
      assign sum_saturated = saturate(sum);

      // Shift by the immediate
      assign shifted_right = 16'($signed(a_part[lane][half]) >>> amount);
      assign left_wide = {{16{a_part[lane][half][15]}}, a_part[lane][half]} << amount;
      assign shifted_left = (&left_wide[31:15] | ~|left_wide[31:15]) ? left_wide[15:0]
                          : {left_wide[31], {15{~left_wide[31]}}};

      assign sum_lane[16*half +: 16] = sum_saturated;
      assign shift_right_lane[16*half +: 16] = shifted_right;
      assign shift_left_lane[16*half +: 16] = shifted_left;
    end

    // Negate the imaginary part, saturating the most negative value
    assign conjugate_lane[15:0] = a_part[lane][0];
    assign conjugate_lane[31:16] = (a_part[lane][1] == 16'h8000) ? 16'h7fff : 16'(-a_part[lane][1]);

    // Select the result, with the adder last
    assign result[32*lane +: 32] = ({32{is_sum}} & sum_lane)
                                 | ({32{is_move}} & a_lane)
                                 | ({32{is_shift_right}} & shift_right_lane)
                                 | ({32{is_shift_left}} & shift_left_lane)
                                 | logic_lane
                                 | ({32{is_conjugate}} & conjugate_lane)
                                 | ({32{is_rotate}} & rotate_lane)
                                 | ({32{is_level}} & level_lane)
                                 | ({32{is_real}} & {16'h0000, a_lane[15:0]})
                                 | ({32{is_imaginary}} & {16'h0000, a_lane[31:16]});
  end

  function automatic logic [15:0] saturate(input logic [SUM_BITS-1:0] value);
    logic in_range;
    in_range = &value[SUM_BITS-1:15] | ~|value[SUM_BITS-1:15];
    return in_range ? value[15:0] : {value[SUM_BITS-1], {15{~value[SUM_BITS-1]}}};
  endfunction

endmodule
