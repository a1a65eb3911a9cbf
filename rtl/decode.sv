// Bundle decode, freeze and write-back control

module decode #(
  parameter int LANES = 4,
  parameter int SAMPLE_COUNT_BITS = $clog2(4 * LANES + 1)
) (
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         scan_en,

  // Bundle read in FE2
  input  logic [95:0]                  fetch_word,
  input  logic                         fetch_valid,

  // Run control and freeze causes
  input  logic                         core_run,
  input  logic                         core_flush,
  input  logic                         core_restart,
  input  logic [SAMPLE_COUNT_BITS-1:0] sample_count,
  input  logic                         report_full,
  input  logic                         bank_conflict,
  output logic                         freeze,

  // Vector register file reads, index 0 is file 1
  output logic [2:0][1:0]              local_a_address,
  output logic [2:0][1:0]              local_b_address,
  output logic [2:0][1:0]              broadcast_address,

  // Operand selects, in the order V1 a, V1 b, V2 a, V2 b, V3 a, V3 b, S1
  output logic [6:0][7:0]              vector_select,
  output logic [3:0]                   vector_enable,
  output logic [3:0][3:0]              scalar_address,
  output logic [3:0][2:0]              scalar_select,
  output logic [1:0]                   scalar_enable,

  // Vector write ports, sources V1, V2, V3, load, S2
  output logic [2:0]                   write_enable,
  output logic [2:0][1:0]              write_address,
  output logic [2:0][4:0]              write_select,
  input  logic                         load_valid,
  input  logic [3:0]                   load_destination,
  input  logic [3:0]                   multiply_destination,

  // Scalar write ports
  output logic [1:0]                   scalar_write_enable,
  output logic [1:0][3:0]              scalar_write_address,

  // Slots in EX
  output logic                         ex_valid,
  output logic [14:1]                  v1_operation,
  output logic [3:0]                   v1_amount,
  output logic [14:1]                  v2_operation,
  output logic [3:0]                   v2_amount,
  output logic                         multiply_conjugate,
  output logic [3:0]                   multiply_start_destination,
  output logic                         product_enable,
  output logic                         sum_enable,
  output logic [4:0]                   s1_op,
  output logic                         s1_subtract,
  output logic                         s1_immediate,
  output logic [10:0]                  s1_field,
  output logic [4:0]                   s2_op,
  output logic                         s2_subtract,
  output logic                         s2_immediate,
  output logic [10:0]                  s2_field,
  output logic [3:0]                   s2_destination,
  output logic                         load,
  output logic                         load_write,
  output logic                         store,

  // Side effects
  output logic                         sample_pop,
  output logic                         report_push,
  output logic                         trigger,

  // Status read by stat
  output logic [1:0]                   status,
  output logic [31:0]                  sample_index,
  output logic [15:0]                  conflict_count
);

  // Source numbers of the operand and write selects
  localparam int FROM_V1 = 0;
  localparam int FROM_V2 = 1;
  localparam int FROM_V3 = 2;
  localparam int FROM_LOAD = 3;
  localparam int FROM_S2 = 4;
  localparam int FROM_FILE = 5;

  // Predecode the vector readers in FE2 and choose the register of each broadcast port there, so that
  // the register file reads in DE start from registers
  logic [4:0]      next_v1_op;
  logic [4:0]      next_v2_op;
  logic [1:0]      next_v3_op;
  logic [4:0]      next_s1_code;
  logic [5:0]      next_reads;
  logic [6:0]      next_reader_active;
  logic [6:0][3:0] next_reader_code;
  logic [6:0][1:0] reader_slot_file;
  logic [2:0][6:0] broadcast_reader;
  logic [2:0][1:0] next_chosen;
  logic [2:0]      port_conflict;

  assign next_v1_op = fetch_word[16:12];
  assign next_v2_op = fetch_word[33:29];
  assign next_v3_op = fetch_word[47:46];
  assign next_s1_code = fetch_word[71:67];

  // Fields that an operation reads, in the order V1 a, V1 b, V2 a, V2 b, V3 a and b, S1
  assign next_reads[0] = (next_v1_op != 5'd0) && (next_v1_op <= 5'd14);
  assign next_reads[1] = reads_second(next_v1_op);
  assign next_reads[2] = (next_v2_op != 5'd0) && (next_v2_op <= 5'd14);
  assign next_reads[3] = reads_second(next_v2_op);
  assign next_reads[4] = (next_v3_op == 2'd1) || (next_v3_op == 2'd2);
  assign next_reads[5] = (next_s1_code >= 5'd21) && (next_s1_code <= 5'd25);

  assign next_reader_active = {next_reads[5], next_reads[4], next_reads[4:0]};
  assign next_reader_code = {fetch_word[62:59], fetch_word[37:34], fetch_word[41:38], fetch_word[20:17],
                             fetch_word[24:21], fetch_word[3:0], fetch_word[7:4]};
  assign reader_slot_file = {2'd0, 2'd3, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1};

  // The first reader of each broadcast port chooses its register
  for (genvar file = 0; file < 3; file++) begin : g_port
    for (genvar reader = 0; reader < 7; reader++) begin : g_reader
      assign broadcast_reader[file][reader] = next_reader_active[reader]
                                            && (next_reader_code[reader][3:2] == 2'(file + 1))
                                            && (reader_slot_file[reader] != 2'(file + 1));
    end

    always_comb begin
      next_chosen[file] = 2'd0;
      for (int reader = 6; reader >= 0; reader--) begin
        if (broadcast_reader[file][reader]) begin
          next_chosen[file] = next_reader_code[reader][1:0];
        end
      end
    end

    always_comb begin
      port_conflict[file] = 1'b0;
      for (int reader = 0; reader < 7; reader++) begin
        if (broadcast_reader[file][reader] && (next_reader_code[reader][1:0] != next_chosen[file])) begin
          port_conflict[file] = 1'b1;
        end
      end
    end
  end

  // Bundle register of DE with its predecode
  logic            bundle_clock;
  logic [95:0]     bundle;
  logic            bundle_valid;
  logic [5:0]      reads;
  logic [2:0][1:0] chosen;
  logic            bundle_conflict;
  logic            s1_reads_f1;
  logic            s1_compare;

  clock_gate u_bundle_gate (
    .clk        (clk),
    .enable     (!freeze && fetch_valid),
    .test_enable(scan_en),
    .gated_clock(bundle_clock)
  );

  always_ff @(posedge bundle_clock) begin
    bundle <= fetch_word;
    reads <= next_reads;
    chosen <= next_chosen;
    bundle_conflict <= |port_conflict;
    s1_reads_f1 <= (next_s1_code >= 5'd16) && (next_s1_code <= 5'd21);
    s1_compare <= (next_s1_code >= 5'd16) && (next_s1_code <= 5'd19);
  end

  always_ff @(posedge clk) begin
    if (reset || core_flush) begin
      bundle_valid <= 1'b0;
    end else if (!freeze) begin
      bundle_valid <= fetch_valid;
    end
  end

  // Slot fields
  logic [4:0]  v1_op;
  logic [3:0]  v1_d;
  logic [3:0]  v1_b;
  logic [4:0]  v2_op;
  logic [3:0]  v2_d;
  logic [3:0]  v2_b;
  logic [1:0]  v3_op;
  logic [3:0]  v3_d;
  logic [4:0]  s1_code;
  logic [3:0]  s1_f1;
  logic [3:0]  s1_f2;
  logic [10:0] s1_f3;
  logic [4:0]  s2_code;
  logic [3:0]  s2_f1;
  logic [3:0]  s2_f2;
  logic [10:0] s2_f3;

  assign v1_op = bundle[16:12];
  assign v1_d = bundle[11:8];
  assign v1_b = bundle[3:0];
  assign v2_op = bundle[33:29];
  assign v2_d = bundle[28:25];
  assign v2_b = bundle[20:17];
  assign v3_op = bundle[47:46];
  assign v3_d = bundle[45:42];
  assign s1_code = bundle[71:67];
  assign s1_f1 = bundle[66:63];
  assign s1_f2 = bundle[62:59];
  assign s1_f3 = bundle[58:48];
  assign s2_code = bundle[95:91];
  assign s2_f1 = bundle[90:87];
  assign s2_f2 = bundle[86:83];
  assign s2_f3 = bundle[82:72];

  // Classify the operations
  logic            v1_writes;
  logic            v2_writes;
  logic            v3_writes;
  logic            s1_scalar_write;
  logic            s2_scalar_write;
  logic            s2_vector_write;
  logic            s2_load;
  logic            s2_load_write;
  logic [6:0][3:0] reader_code;
  logic [6:0]      reader_active;
  logic [3:0][1:0] chosen_by_code;

  assign v1_writes = reads[0] && (v1_d[3:2] != 2'd0);
  assign v2_writes = reads[2] && (v2_d[3:2] != 2'd0);
  assign v3_writes = reads[4] && (v3_d[3:2] != 2'd0);
  assign s1_scalar_write = (((s1_code != 5'd0) && (s1_code <= 5'd12)) || ((s1_code >= 5'd22) && (s1_code <= 5'd25)))
                         && (s1_f1 != 4'd0);
  assign s2_scalar_write = (((s2_code != 5'd0) && (s2_code <= 5'd12)) || (s2_code == 5'd16)) && (s2_f1 != 4'd0);
  assign s2_vector_write = ((s2_code == 5'd18) || (s2_code == 5'd19)) && (s2_f1[3:2] != 2'd0);
  assign s2_load = s2_code == 5'd17;
  assign s2_load_write = s2_load && (s2_f1[3:2] != 2'd0);

  assign reader_code = {s1_f2, bundle[37:34], bundle[41:38], v2_b, bundle[24:21], v1_b, bundle[7:4]};
  assign reader_active = {reads[5], reads[4], reads[4:0]};
  assign chosen_by_code = {chosen, 2'd0};

  // Register file addresses
  for (genvar file = 0; file < 3; file++) begin : g_address
    assign local_a_address[file] = reader_code[2*file][1:0];
    assign local_b_address[file] = reader_code[2*file+1][1:0];
    assign broadcast_address[file] = chosen[file];
  end

  // Registers of the slots in EX
  logic        ex_clock;
  logic        ex_enable;
  logic [3:0]  v1_destination;
  logic        v1_write;
  logic [3:0]  v2_destination;
  logic        v2_write;
  logic        multiply_write;
  logic [3:0]  s1_destination;
  logic        s1_write;
  logic        store_op;
  logic        report_op;
  logic        trigger_op;
  logic        s2_write;
  logic        s2_vector;
  logic        load_op;
  logic        load_write_op;
  logic        pinld_op;
  logic        broadcast_conflict;

  assign ex_enable = !freeze && bundle_valid;

  clock_gate u_ex_gate (
    .clk        (clk),
    .enable     (ex_enable),
    .test_enable(scan_en),
    .gated_clock(ex_clock)
  );

  always_ff @(posedge ex_clock) begin
    for (int code = 1; code <= 14; code++) begin
      v1_operation[code] <= v1_op == 5'(code);
      v2_operation[code] <= v2_op == 5'(code);
    end
    v1_amount <= v1_b;
    v1_destination <= v1_d;
    v1_write <= v1_writes;
    v2_amount <= v2_b;
    v2_destination <= v2_d;
    v2_write <= v2_writes;
    multiply_conjugate <= v3_op == 2'd2;
    multiply_start_destination <= v3_d;
    multiply_write <= v3_writes;
    s1_op <= s1_code;
    s1_subtract <= s1_code == 5'd2;
    s1_immediate <= s1_code == 5'd3;
    s1_field <= s1_f3;
    s1_destination <= s1_f1;
    s1_write <= s1_scalar_write;
    store_op <= s1_code == 5'd21;
    report_op <= s1_code == 5'd26;
    trigger_op <= s1_code == 5'd27;
    s2_op <= s2_code;
    s2_subtract <= s2_code == 5'd2;
    s2_immediate <= s2_code == 5'd3;
    s2_field <= s2_f3;
    s2_destination <= s2_f1;
    s2_write <= s2_scalar_write;
    s2_vector <= s2_vector_write;
    load_op <= s2_load;
    load_write_op <= s2_load_write;
    pinld_op <= s2_code == 5'd19;
    broadcast_conflict <= bundle_conflict;
  end

  // Valid bits, cleared by a stop
  logic multiply_valid_2;
  logic multiply_valid_3;

  always_ff @(posedge clk) begin
    if (reset || core_flush) begin
      ex_valid <= 1'b0;
      multiply_valid_2 <= 1'b0;
      multiply_valid_3 <= 1'b0;
    end else if (!freeze) begin
      ex_valid <= bundle_valid;
      multiply_valid_2 <= ex_valid && multiply_write;
      multiply_valid_3 <= multiply_valid_2;
    end
  end

  // Freeze from registered state only
  logic samples_short;

  assign samples_short = sample_count < SAMPLE_COUNT_BITS'(LANES);
  assign freeze = !core_run
                || (ex_valid && pinld_op && samples_short)
                || (ex_valid && report_op && report_full)
                || bank_conflict;

  // Multiplier stages
  assign product_enable = !freeze && ex_valid && multiply_write;
  assign sum_enable = !freeze && multiply_valid_2;

  // Scratchpad requests
  assign load = ex_valid && load_op;
  assign load_write = load_write_op;
  assign store = ex_valid && store_op;

  // Side effects at the end of the last EX cycle
  assign sample_pop = !freeze && ex_valid && pinld_op;
  assign report_push = !freeze && ex_valid && report_op;
  assign trigger = !freeze && ex_valid && trigger_op;

  // Vector write candidates, oldest first
  logic [4:0]      source_valid;
  logic [4:0][3:0] source_destination;
  logic [2:0][4:0] candidate;
  logic [2:0][4:0] winner;
  logic [2:0]      port_written;
  logic [2:0][1:0] port_register;
  logic [2:0]      collision;

  assign source_valid[FROM_V1] = ex_valid && v1_write;
  assign source_valid[FROM_V2] = ex_valid && v2_write;
  assign source_valid[FROM_V3] = multiply_valid_3;
  assign source_valid[FROM_LOAD] = load_valid;
  assign source_valid[FROM_S2] = ex_valid && s2_vector;
  assign source_destination[FROM_V1] = v1_destination;
  assign source_destination[FROM_V2] = v2_destination;
  assign source_destination[FROM_V3] = multiply_destination;
  assign source_destination[FROM_LOAD] = load_destination;
  assign source_destination[FROM_S2] = s2_destination;

  for (genvar file = 0; file < 3; file++) begin : g_write
    for (genvar source = 0; source < 5; source++) begin : g_source
      assign candidate[file][source] = source_valid[source]
                                     && (source_destination[source][3:2] == 2'(file + 1));
    end

    assign winner[file][FROM_V3] = candidate[file][FROM_V3];
    assign winner[file][FROM_LOAD] = candidate[file][FROM_LOAD] && !candidate[file][FROM_V3];
    assign winner[file][FROM_V1] = candidate[file][FROM_V1] && !candidate[file][FROM_V3]
                                 && !candidate[file][FROM_LOAD];
    assign winner[file][FROM_V2] = candidate[file][FROM_V2] && !candidate[file][FROM_V3]
                                 && !candidate[file][FROM_LOAD] && !candidate[file][FROM_V1];
    assign winner[file][FROM_S2] = candidate[file][FROM_S2] && !candidate[file][FROM_V3]
                                 && !candidate[file][FROM_LOAD] && !candidate[file][FROM_V1]
                                 && !candidate[file][FROM_V2];

    assign port_written[file] = |candidate[file];
    assign collision[file] = port_written[file] && (winner[file] != candidate[file]);

    always_comb begin
      port_register[file] = 2'd0;
      for (int source = 0; source < 5; source++) begin
        port_register[file] = port_register[file] | ({2{winner[file][source]}} & source_destination[source][1:0]);
      end
    end

    assign write_enable[file] = port_written[file] && !freeze;
    assign write_address[file] = port_register[file];
    assign write_select[file] = winner[file];
  end

  // Forward the winner of the named file, or read the file
  for (genvar reader = 0; reader < 7; reader++) begin : g_operand
    logic [1:0] register_read;
    logic [2:0] file_read;
    logic [2:0] forwarded;

    assign register_read = (reader_code[reader][3:2] == reader_slot_file[reader]) ? reader_code[reader][1:0]
                         : chosen_by_code[reader_code[reader][3:2]];

    for (genvar file = 0; file < 3; file++) begin : g_file
      assign file_read[file] = reader_active[reader] && (reader_code[reader][3:2] == 2'(file + 1));
      assign forwarded[file] = file_read[file] && port_written[file] && (port_register[file] == register_read);
      assign vector_select[reader][FROM_FILE+file] = file_read[file] && !forwarded[file];
    end

    for (genvar source = 0; source < 5; source++) begin : g_source
      assign vector_select[reader][source] = (forwarded[0] && winner[0][source])
                                           || (forwarded[1] && winner[1][source])
                                           || (forwarded[2] && winner[2][source]);
    end
  end

  // Operand register enables
  assign vector_enable[0] = ex_enable && reads[0];
  assign vector_enable[1] = ex_enable && reads[2];
  assign vector_enable[2] = ex_enable && v3_writes;
  assign vector_enable[3] = ex_enable && reads[5];
  assign scalar_enable[0] = ex_enable && (s1_code != 5'd0);
  assign scalar_enable[1] = ex_enable && (s2_code != 5'd0);

  // Scalar reads, with branches and the store naming rs in f1
  logic s1_write_now;
  logic s2_write_now;

  assign scalar_address[0] = s1_reads_f1 ? s1_f1 : s1_f2;
  assign scalar_address[1] = s1_compare ? s1_f2 : s1_f3[10:7];
  assign scalar_address[2] = s2_f2;
  assign scalar_address[3] = s2_f3[10:7];
  assign s1_write_now = ex_valid && s1_write;
  assign s2_write_now = ex_valid && s2_write;

  for (genvar port = 0; port < 4; port++) begin : g_scalar
    logic from_s1;
    logic from_s2;

    assign from_s2 = s2_write_now && (s2_destination == scalar_address[port]);
    assign from_s1 = s1_write_now && (s1_destination == scalar_address[port]) && !from_s2;
    assign scalar_select[port] = {!from_s1 && !from_s2, from_s2, from_s1};
  end

  assign scalar_write_enable = {s2_write_now && !freeze, s1_write_now && !freeze};
  assign scalar_write_address = {s2_destination, s1_destination};

  // Status flags, sticky until reset
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= 2'd0;
    end else if (!freeze) begin
      status[0] <= status[0] || (|collision);
      status[1] <= status[1] || (ex_valid && broadcast_conflict);
    end
  end

  // Count the vectors taken since the restart, because pinld takes whole vectors and the low bits of
  // the sample index stay zero
  localparam int LANE_BITS = $clog2(LANES);

  logic                  index_clock;
  logic [31-LANE_BITS:0] vector_index;

  clock_gate u_index_gate (
    .clk        (clk),
    .enable     (reset || core_restart || sample_pop),
    .test_enable(scan_en),
    .gated_clock(index_clock)
  );

  always_ff @(posedge index_clock) begin
    if (reset || core_restart) begin
      vector_index <= '0;
    end else begin
      vector_index <= vector_index + 1'b1;
    end
  end

  assign sample_index = {vector_index, LANE_BITS'(0)};

  // Saturating count of bank-conflict freezes
  logic conflict_clock;
  logic conflict_counted;

  assign conflict_counted = bank_conflict && core_run && (conflict_count != 16'hffff);

  clock_gate u_conflict_gate (
    .clk        (clk),
    .enable     (reset || conflict_counted),
    .test_enable(scan_en),
    .gated_clock(conflict_clock)
  );

  always_ff @(posedge conflict_clock) begin
    if (reset) begin
      conflict_count <= 16'd0;
    end else begin
      conflict_count <= conflict_count + 16'd1;
    end
  end

  function automatic logic reads_second(input logic [4:0] op);
    return (op == 5'd2) || (op == 5'd3) || (op == 5'd6) || (op == 5'd7) || (op == 5'd8) || (op == 5'd11);
  endfunction

endmodule
