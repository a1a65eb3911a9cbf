// Misima-SYNC packet-detection processor

module misima_sync #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [63:0] in_data,
  output logic        in_ready,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  output logic        rpt_trigger,
  input  logic        rpt_ready,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int VECTOR_BITS = 32 * LANES;
  localparam int SAMPLE_COUNT_BITS = $clog2(4 * LANES + 1);
  localparam int LANE_BITS = $clog2(LANES);

  // Register the reset once behind the port
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Leave the scan outputs to the chains stitched after placement
  assign scan_out = 8'd0;

  // Stream input
  logic [SAMPLE_COUNT_BITS-1:0] sample_count;
  logic [VECTOR_BITS-1:0]       sample_vector;
  logic                         sample_pop;
  logic                         core_run;
  logic                         core_flush;
  logic                         core_restart;
  logic                         program_write;
  logic [7:0]                   program_address;
  logic [95:0]                  program_data;
  logic [16*16-1:0]             parameters;
  logic [15:0]                  dropped_count;
  logic [15:0]                  skipped_count;

  stream_in #(
    .LANES(LANES)
  ) u_stream_in (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset          (reset),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .sample_count   (sample_count),
    .sample_vector  (sample_vector),
    .sample_pop     (sample_pop),
    .core_run       (core_run),
    .core_flush     (core_flush),
    .core_restart   (core_restart),
    .program_write  (program_write),
    .program_address(program_address),
    .program_data   (program_data),
    .parameters     (parameters),
    .dropped_count  (dropped_count),
    .skipped_count  (skipped_count)
  );

  // Fetch
  logic        freeze;
  logic        ex_valid;
  logic        s1_branch;
  logic        branch_taken;
  logic [10:0] s1_field;
  logic [95:0] fetch_word;
  logic        fetch_valid;

  assign branch_taken = ex_valid && s1_branch;

  fetch u_fetch (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .freeze         (freeze),
    .core_flush     (core_flush),
    .core_restart   (core_restart),
    .branch_taken   (branch_taken),
    .branch_target  (s1_field[7:0]),
    .program_write  (program_write),
    .program_address(program_address),
    .program_data   (program_data),
    .fetch_word     (fetch_word),
    .fetch_valid    (fetch_valid)
  );

  // Decode
  logic                   report_full;
  logic                   bank_conflict;
  logic [2:0][1:0]        local_a_address;
  logic [2:0][1:0]        local_b_address;
  logic [2:0][1:0]        broadcast_address;
  logic [6:0][7:0]        vector_select;
  logic [3:0]             vector_enable;
  logic [3:0][3:0]        scalar_address;
  logic [3:0][2:0]        scalar_select;
  logic [1:0]             scalar_enable;
  logic [2:0]             write_enable;
  logic [2:0][1:0]        write_address;
  logic [2:0][4:0]        write_select;
  logic                   load_valid;
  logic [3:0]             load_destination;
  logic [3:0]             multiply_destination;
  logic [1:0]             scalar_write_enable;
  logic [1:0][3:0]        scalar_write_address;
  logic [14:1]            v1_operation;
  logic [3:0]             v1_amount;
  logic [14:1]            v2_operation;
  logic [3:0]             v2_amount;
  logic                   multiply_conjugate;
  logic [3:0]             multiply_start_destination;
  logic                   product_enable;
  logic                   sum_enable;
  logic [4:0]             s1_op;
  logic                   s1_subtract;
  logic                   s1_immediate;
  logic [4:0]             s2_op;
  logic                   s2_subtract;
  logic                   s2_immediate;
  logic [10:0]            s2_field;
  logic [3:0]             s2_destination;
  logic                   load;
  logic                   load_write;
  logic                   store;
  logic                   report_push;
  logic                   trigger;
  logic [1:0]             status;
  logic [31:0]            sample_index;
  logic [15:0]            conflict_count;

  decode #(
    .LANES(LANES)
  ) u_decode (
    .clk                       (clk),
    .reset                     (reset),
    .scan_en                   (scan_en),
    .fetch_word                (fetch_word),
    .fetch_valid               (fetch_valid),
    .core_run                  (core_run),
    .core_flush                (core_flush),
    .core_restart              (core_restart),
    .sample_count              (sample_count),
    .report_full               (report_full),
    .bank_conflict             (bank_conflict),
    .freeze                    (freeze),
    .local_a_address           (local_a_address),
    .local_b_address           (local_b_address),
    .broadcast_address         (broadcast_address),
    .vector_select             (vector_select),
    .vector_enable             (vector_enable),
    .scalar_address            (scalar_address),
    .scalar_select             (scalar_select),
    .scalar_enable             (scalar_enable),
    .write_enable              (write_enable),
    .write_address             (write_address),
    .write_select              (write_select),
    .load_valid                (load_valid),
    .load_destination          (load_destination),
    .multiply_destination      (multiply_destination),
    .scalar_write_enable       (scalar_write_enable),
    .scalar_write_address      (scalar_write_address),
    .ex_valid                  (ex_valid),
    .v1_operation              (v1_operation),
    .v1_amount                 (v1_amount),
    .v2_operation              (v2_operation),
    .v2_amount                 (v2_amount),
    .multiply_conjugate        (multiply_conjugate),
    .multiply_start_destination(multiply_start_destination),
    .product_enable            (product_enable),
    .sum_enable                (sum_enable),
    .s1_op                     (s1_op),
    .s1_subtract               (s1_subtract),
    .s1_immediate              (s1_immediate),
    .s1_field                  (s1_field),
    .s2_op                     (s2_op),
    .s2_subtract               (s2_subtract),
    .s2_immediate              (s2_immediate),
    .s2_field                  (s2_field),
    .s2_destination            (s2_destination),
    .load                      (load),
    .load_write                (load_write),
    .store                     (store),
    .sample_pop                (sample_pop),
    .report_push               (report_push),
    .trigger                   (trigger),
    .status                    (status),
    .sample_index              (sample_index),
    .conflict_count            (conflict_count)
  );

  // Vector register files
  logic [2:0][VECTOR_BITS-1:0] local_a_data;
  logic [2:0][VECTOR_BITS-1:0] local_b_data;
  logic [2:0][VECTOR_BITS-1:0] broadcast_data;
  logic [2:0][VECTOR_BITS-1:0] write_data;

  vector_regfile #(
    .LANES(LANES)
  ) u_vector_regfile_1 (
    .clk              (clk),
    .scan_en          (scan_en),
    .local_a_address  (local_a_address[0]),
    .local_b_address  (local_b_address[0]),
    .broadcast_address(broadcast_address[0]),
    .local_a_data     (local_a_data[0]),
    .local_b_data     (local_b_data[0]),
    .broadcast_data   (broadcast_data[0]),
    .write_enable     (write_enable[0]),
    .write_address    (write_address[0]),
    .write_data       (write_data[0])
  );

  vector_regfile #(
    .LANES(LANES)
  ) u_vector_regfile_2 (
    .clk              (clk),
    .scan_en          (scan_en),
    .local_a_address  (local_a_address[1]),
    .local_b_address  (local_b_address[1]),
    .broadcast_address(broadcast_address[1]),
    .local_a_data     (local_a_data[1]),
    .local_b_data     (local_b_data[1]),
    .broadcast_data   (broadcast_data[1]),
    .write_enable     (write_enable[1]),
    .write_address    (write_address[1]),
    .write_data       (write_data[1])
  );

  vector_regfile #(
    .LANES(LANES)
  ) u_vector_regfile_3 (
    .clk              (clk),
    .scan_en          (scan_en),
    .local_a_address  (local_a_address[2]),
    .local_b_address  (local_b_address[2]),
    .broadcast_address(broadcast_address[2]),
    .local_a_data     (local_a_data[2]),
    .local_b_data     (local_b_data[2]),
    .broadcast_data   (broadcast_data[2]),
    .write_enable     (write_enable[2]),
    .write_address    (write_address[2]),
    .write_data       (write_data[2])
  );

  // Operand network
  logic [VECTOR_BITS-1:0]      v1_result;
  logic [VECTOR_BITS-1:0]      v2_result;
  logic [VECTOR_BITS-1:0]      v3_result;
  logic [VECTOR_BITS-1:0]      load_data;
  logic [VECTOR_BITS-1:0]      s2_vector;
  logic [6:0][VECTOR_BITS-1:0] vector_operand;
  logic [15:0]                 s1_result;
  logic [15:0]                 s2_result;
  logic [3:0][15:0]            scalar_read;
  logic [3:0][15:0]            scalar_operand;

  operand_net #(
    .LANES(LANES)
  ) u_operand_net (
    .clk           (clk),
    .scan_en       (scan_en),
    .v1_result     (v1_result),
    .v2_result     (v2_result),
    .v3_result     (v3_result),
    .load_data     (load_data),
    .s2_vector     (s2_vector),
    .local_a_data  (local_a_data),
    .local_b_data  (local_b_data),
    .broadcast_data(broadcast_data),
    .vector_select (vector_select),
    .vector_enable (vector_enable),
    .vector_operand(vector_operand),
    .write_select  (write_select),
    .write_data    (write_data),
    .s1_result     (s1_result),
    .s2_result     (s2_result),
    .scalar_read   (scalar_read),
    .scalar_select (scalar_select),
    .scalar_enable (scalar_enable),
    .scalar_operand(scalar_operand)
  );

  // Vector slots
  vector_alu #(
    .LANES(LANES)
  ) u_vector_alu_1 (
    .operand_a(vector_operand[0]),
    .operand_b(vector_operand[1]),
    .operation(v1_operation),
    .amount   (v1_amount),
    .result   (v1_result)
  );

  vector_alu #(
    .LANES(LANES)
  ) u_vector_alu_2 (
    .operand_a(vector_operand[2]),
    .operand_b(vector_operand[3]),
    .operation(v2_operation),
    .amount   (v2_amount),
    .result   (v2_result)
  );

  complex_mul #(
    .LANES(LANES)
  ) u_complex_mul (
    .clk                 (clk),
    .scan_en             (scan_en),
    .operand_a           (vector_operand[4]),
    .operand_b           (vector_operand[5]),
    .conjugate           (multiply_conjugate),
    .start_destination   (multiply_start_destination),
    .product_enable      (product_enable),
    .sum_enable          (sum_enable),
    .result              (v3_result),
    .result_destination  (multiply_destination)
  );

  // Scalar register file and slots
  scalar_regfile u_scalar_regfile (
    .clk            (clk),
    .scan_en        (scan_en),
    .read_address_0 (scalar_address[0]),
    .read_address_1 (scalar_address[1]),
    .read_address_2 (scalar_address[2]),
    .read_address_3 (scalar_address[3]),
    .read_data_0    (scalar_read[0]),
    .read_data_1    (scalar_read[1]),
    .read_data_2    (scalar_read[2]),
    .read_data_3    (scalar_read[3]),
    .write_enable_1 (scalar_write_enable[0]),
    .write_address_1(scalar_write_address[0]),
    .write_data_1   (s1_result),
    .write_enable_2 (scalar_write_enable[1]),
    .write_address_2(scalar_write_address[1]),
    .write_data_2   (s2_result)
  );

  scalar_unit #(
    .LANES(LANES),
    .SLOT (1)
  ) u_scalar_unit_1 (
    .operand_a     (scalar_operand[0]),
    .operand_b     (scalar_operand[1]),
    .op            (s1_op),
    .subtract      (s1_subtract),
    .immediate     (s1_immediate),
    .field         (s1_field),
    .parameters    (parameters),
    .status        (status),
    .dropped_count (dropped_count),
    .skipped_count (skipped_count),
    .sample_index  (sample_index[15:0]),
    .conflict_count(conflict_count),
    .vector_operand(vector_operand[6]),
    .result        (s1_result),
    .branch_taken  (s1_branch),
    .vector_result ()
  );

  scalar_unit #(
    .LANES(LANES),
    .SLOT (2)
  ) u_scalar_unit_2 (
    .operand_a     (scalar_operand[2]),
    .operand_b     (scalar_operand[3]),
    .op            (s2_op),
    .subtract      (s2_subtract),
    .immediate     (s2_immediate),
    .field         (s2_field),
    .parameters    (parameters),
    .status        (status),
    .dropped_count (dropped_count),
    .skipped_count (skipped_count),
    .sample_index  (sample_index[15:0]),
    .conflict_count(conflict_count),
    .vector_operand(sample_vector),
    .result        (s2_result),
    .branch_taken  (),
    .vector_result (s2_vector)
  );

  // Scratchpad, with addresses and store data from the operand registers of S1 and S2
  scratchpad #(
    .LANES(LANES)
  ) u_scratchpad (
    .clk                    (clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .freeze                 (freeze),
    .core_flush             (core_flush),
    .load                   (load),
    .load_write             (load_write),
    .load_destination       (s2_destination),
    .load_address           (scalar_operand[2][7:0]),
    .store                  (store),
    .store_address          (scalar_operand[0][7:0]),
    .store_data             (vector_operand[6]),
    .bank_conflict          (bank_conflict),
    .load_valid             (load_valid),
    .load_result_destination(load_destination),
    .load_data              (load_data)
  );

  // Report output
  report_out #(
    .ZERO_LSB (32),
    .ZERO_BITS(LANE_BITS)
  ) u_report_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .reset      (reset),
    .scan_en    (scan_en),
    .push       (report_push),
    .push_data  ({sample_index, scalar_operand[0], scalar_operand[1]}),
    .trigger    (trigger),
    .rpt_ready  (rpt_ready),
    .rpt_valid  (rpt_valid),
    .rpt_data   (rpt_data),
    .rpt_trigger(rpt_trigger),
    .full       (report_full)
  );

endmodule
