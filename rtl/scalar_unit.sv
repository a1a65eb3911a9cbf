// Scalar slot S1 or S2

module scalar_unit #(
  parameter int LANES = 4,
  parameter int SLOT = 1
) (
  input  logic [15:0]         operand_a,
  input  logic [15:0]         operand_b,
  input  logic [4:0]          op,
  input  logic                subtract,
  input  logic                immediate,
  input  logic [10:0]         field,
  input  logic [16*16-1:0]    parameters,
  input  logic [1:0]          status,
  input  logic [15:0]         dropped_count,
  input  logic [15:0]         skipped_count,
  input  logic [15:0]         sample_index,
  input  logic [15:0]         conflict_count,
  input  logic [32*LANES-1:0] vector_operand,
  output logic [15:0]         result,
  output logic                branch_taken,
  output logic [32*LANES-1:0] vector_result
);

  localparam int LANE_BITS = $clog2(LANES);

  // Decode the operations common to both slots
  logic is_add;
  logic is_and;
  logic is_or;
  logic is_xor;
  logic is_shift_left;
  logic is_shift_right;
  logic is_max;
  logic is_min;
  logic is_parameter;
  logic is_status;

  assign is_add = op == 5'd1;
  assign is_and = op == 5'd4;
  assign is_or = op == 5'd5;
  assign is_xor = op == 5'd6;
  assign is_shift_left = op == 5'd7;
  assign is_shift_right = op == 5'd8;
  assign is_max = op == 5'd9;
  assign is_min = op == 5'd10;
  assign is_parameter = op == 5'd11;
  assign is_status = op == 5'd12;

  // One adder for add, subtract and immediate add, steered by registered controls, and a comparator
  // of its own for max, min and the branches
  logic [15:0] addend;
  logic [16:0] sum;
  logic [15:0] sum_saturated;
  logic        less;
  logic [3:0]  amount;
  logic [15:0] shifted_left;
  logic [15:0] shifted_right;
  logic [15:0] parameter_value;
  logic [15:0] status_value;
  logic [15:0] common_result;

  assign addend = immediate ? {{5{field[10]}}, field} : operand_b;
  assign sum = {operand_a[15], operand_a} + ({addend[15], addend} ^ {17{subtract}}) + 17'(subtract);
  assign sum_saturated = (sum[16] == sum[15]) ? sum[15:0] : {sum[16], {15{~sum[16]}}};
  assign less = $signed(operand_a) < $signed(operand_b);

  assign amount = field[3:0];
  assign shifted_left = operand_a << amount;
  assign shifted_right = 16'($signed(operand_a) >>> amount);

  // Read a parameter or a status register
  assign parameter_value = parameters[16*amount +: 16];

  always_comb begin
    case (amount)
      4'd0:    status_value = {14'd0, status};
      4'd1:    status_value = dropped_count;
      4'd2:    status_value = skipped_count;
      4'd3:    status_value = sample_index;
      4'd4:    status_value = conflict_count;
      default: status_value = 16'd0;
    endcase
  end

  assign common_result = ({16{is_add || subtract || immediate}} & sum_saturated)
                       | ({16{is_and}} & (operand_a & operand_b))
                       | ({16{is_or}} & (operand_a | operand_b))
                       | ({16{is_xor}} & (operand_a ^ operand_b))
                       | ({16{is_shift_left}} & shifted_left)
                       | ({16{is_shift_right}} & shifted_right)
                       | ({16{is_max}} & (less ? operand_b : operand_a))
                       | ({16{is_min}} & (less ? operand_a : operand_b))
                       | ({16{is_parameter}} & parameter_value)
                       | ({16{is_status}} & status_value);

  if (SLOT == 1) begin : g_first
    logic        is_branch_equal;
    logic        is_branch_not_equal;
    logic        is_branch_less;
    logic        is_branch_greater_equal;
    logic        is_jump;
    logic        is_real_max;
    logic        is_imag_max;
    logic        is_real_grep;
    logic        is_imag_grep;
    logic        equal;
    logic [15:0] real_max;
    logic [15:0] imag_max;
    logic [31:0] grep_lane;

    assign is_branch_equal = op == 5'd16;
    assign is_branch_not_equal = op == 5'd17;
    assign is_branch_less = op == 5'd18;
    assign is_branch_greater_equal = op == 5'd19;
    assign is_jump = op == 5'd20;
    assign is_real_max = op == 5'd22;
    assign is_imag_max = op == 5'd23;
    assign is_real_grep = op == 5'd24;
    assign is_imag_grep = op == 5'd25;

    // Resolve branches from the operand registers
    assign equal = operand_a == operand_b;
    assign branch_taken = (is_branch_equal && equal)
                        || (is_branch_not_equal && !equal)
                        || (is_branch_less && less)
                        || (is_branch_greater_equal && !less)
                        || is_jump;

    // Find the largest real and imaginary parts in a tree with the lanes as its leaves
    logic [2*LANES-2:0][15:0] real_tree;
    logic [2*LANES-2:0][15:0] imag_tree;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_leaf
      assign real_tree[LANES-1+lane] = vector_operand[32*lane +: 16];
      assign imag_tree[LANES-1+lane] = vector_operand[32*lane+16 +: 16];
    end

    for (genvar node = 0; node < LANES - 1; node++) begin : g_node
      assign real_tree[node] = larger(real_tree[2*node+1], real_tree[2*node+2]);
      assign imag_tree[node] = larger(imag_tree[2*node+1], imag_tree[2*node+2]);
    end

    assign real_max = real_tree[0];
    assign imag_max = imag_tree[0];

    assign grep_lane = vector_operand[32*field[LANE_BITS-1:0] +: 32];

    assign result = common_result
                  | ({16{is_real_max}} & real_max)
                  | ({16{is_imag_max}} & imag_max)
                  | ({16{is_real_grep}} & grep_lane[15:0])
                  | ({16{is_imag_grep}} & grep_lane[31:16]);
    assign vector_result = '0;
  end else begin : g_second
    logic        is_modulo;
    logic        is_spread;
    logic signed [16:0] offset;
    logic signed [17:0] above;
    logic [15:0]        below;
    logic [15:0]        modulo_value;

    assign is_modulo = op == 5'd16;
    assign is_spread = op == 5'd18;

    // Wrap the index both ways, with the three sums side by side
    assign offset = 17'($signed(operand_a)) + 17'($signed(field[6:0]));
    assign above = 18'($signed(operand_a)) + 18'($signed(field[6:0])) - 18'($signed(operand_b));
    assign below = operand_a + 16'($signed(field[6:0])) + operand_b;
    assign modulo_value = (above >= 0) ? 16'(above) : (offset < 0) ? below : 16'(offset);

    assign result = common_result | ({16{is_modulo}} & modulo_value);
    assign branch_taken = 1'b0;

    // Spread the scalars over every lane, or pass on the oldest samples, which arrive as the vector operand
    assign vector_result = is_spread ? {LANES{operand_b, operand_a}} : vector_operand;
  end

  function automatic logic [15:0] larger(input logic [15:0] x, input logic [15:0] y);
    return ($signed(y) > $signed(x)) ? y : x;
  endfunction

endmodule
