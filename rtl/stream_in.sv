// Input stream parser and sample queue

module stream_in #(
  parameter int LANES = 4,
  parameter int SAMPLE_COUNT_BITS = $clog2(4 * LANES + 1)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         reset,
  input  logic                         scan_en,
  input  logic                         in_valid,
  input  logic                         in_first,
  input  logic [63:0]                  in_data,
  output logic                         in_ready,
  output logic [SAMPLE_COUNT_BITS-1:0] sample_count,
  output logic [32*LANES-1:0]          sample_vector,
  input  logic                         sample_pop,
  output logic                         core_run,
  output logic                         core_flush,
  output logic                         core_restart,
  output logic                         program_write,
  output logic [7:0]                   program_address,
  output logic [95:0]                  program_data,
  output logic [16*16-1:0]             parameters,
  output logic [15:0]                  dropped_count,
  output logic [15:0]                  skipped_count
);

  localparam int QUEUE_WORDS = 2 * LANES;
  localparam int VECTOR_WORDS = LANES / 2;
  localparam int WORD_COUNT_BITS = SAMPLE_COUNT_BITS - 1;
  localparam int POSITION_BITS = WORD_COUNT_BITS - 1;
  localparam int DROP_DELAY = 64;

  typedef enum logic [1:0] {
    PACKET_UNKNOWN,
    PACKET_SAMPLES,
    PACKET_PROGRAM,
    PACKET_PARAMETERS
  } packet_kind_t;

  // Input register, two words
  logic [2*65-1:0] entry_bus;
  logic            write_slot;
  logic            read_slot;
  logic [1:0]      input_count;
  logic            word_taken;
  logic            word_valid;
  logic            word_first;
  logic [63:0]     word_data;
  logic            word_used;

  // Parser
  packet_kind_t    packet_kind;
  packet_kind_t    header_kind;
  logic [15:0]     remaining;
  logic            payload_expected;
  logic            last_payload;
  logic            header_seen;
  logic            payload_seen;
  logic            program_header;
  logic            restart_requested;
  logic            restart_pending;
  logic            high_half;
  logic            program_low_load;
  logic            program_high_load;
  logic [3:0]      parameter_index;
  logic            parameter_load;
  logic [1:0]      skipped_step;

  // Sample queue
  logic [QUEUE_WORDS*64-1:0]  queue_bus;
  logic [WORD_COUNT_BITS-1:0] queue_words;
  logic [POSITION_BITS-1:0]   write_position;
  logic [1:0]                 read_vector;
  logic                       queue_full;
  logic                       vector_pop;
  logic                       sample_word;
  logic                       sample_wait;
  logic                       sample_push;
  logic                       sample_drop;
  logic [6:0]                 full_cycles;
  logic                       drop_mode;

  // Counters
  logic            dropped_step;
  logic [1:0]      skipped_delayed;
  logic [16:0]     dropped_sum;
  logic [16:0]     skipped_sum;

  // Capture port words into the free entry
  assign word_taken = in_valid && in_ready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        gated_clock;
    logic [64:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_taken && (write_slot == 1'(entry))),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      word <= {in_first, in_data};
    end

    assign entry_bus[65*entry +: 65] = word;
  end

  // Select the oldest word
  assign word_valid = input_count != 2'd0;
  assign word_first = read_slot ? entry_bus[129] : entry_bus[64];
  assign word_data = read_slot ? entry_bus[65 +: 64] : entry_bus[0 +: 64];

  // Classify the word
  assign payload_expected = remaining != 16'd0;
  assign last_payload = remaining == 16'd1;
  assign header_seen = word_valid && word_first;
  assign payload_seen = word_valid && !word_first && payload_expected;

  always_comb begin
    case (word_data[63:60])
      4'd1:    header_kind = PACKET_SAMPLES;
      4'd2:    header_kind = PACKET_PROGRAM;
      4'd3:    header_kind = PACKET_PARAMETERS;
      default: header_kind = PACKET_UNKNOWN;
    endcase
  end

  // Hold a sample word that finds the queue full, until a pop or the drop delay
  assign queue_full = queue_words == WORD_COUNT_BITS'(QUEUE_WORDS);
  assign sample_word = payload_seen && (packet_kind == PACKET_SAMPLES);
  assign sample_wait = sample_word && core_run && queue_full && !drop_mode;
  assign word_used = word_valid && !sample_wait;

  assign sample_push = sample_word && core_run && !queue_full;
  assign sample_drop = sample_word && !sample_wait && !sample_push;

  // Decode the packet actions
  assign program_header = header_seen && (header_kind == PACKET_PROGRAM);
  assign program_low_load = payload_seen && (packet_kind == PACKET_PROGRAM) && !high_half;
  assign program_high_load = payload_seen && (packet_kind == PACKET_PROGRAM) && high_half;
  assign parameter_load = payload_seen && (packet_kind == PACKET_PARAMETERS);

  // Count a cut packet and an unknown packet, once each
  always_comb begin
    skipped_step = 2'd0;
    if (header_seen) begin
      skipped_step = 2'(payload_expected && (packet_kind != PACKET_UNKNOWN)) + 2'(header_kind == PACKET_UNKNOWN);
    end
  end

  // Input entries and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      input_count <= 2'd0;
    end else begin
      write_slot <= write_slot ^ word_taken;
      read_slot <= read_slot ^ word_used;
      input_count <= input_count + 2'(word_taken) - 2'(word_used);
    end
  end

  // Compute ready from both outcomes first, so that in_valid passes one gate.
  // The raw rst_n clears it too, so no word is taken while the internal reset is on.
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      in_ready <= 1'b0;
    end else if (word_taken) begin
      in_ready <= !(word_valid && !word_used);
    end else begin
      in_ready <= !((input_count == 2'd2) && !word_used);
    end
  end

  // Packet state
  always_ff @(posedge clk) begin
    if (reset) begin
      packet_kind <= PACKET_UNKNOWN;
      remaining <= 16'd0;
      restart_requested <= 1'b0;
      high_half <= 1'b0;
      parameter_index <= 4'd0;
    end else if (header_seen) begin
      packet_kind <= header_kind;
      remaining <= word_data[47:32];
      restart_requested <= word_data[59];
      high_half <= 1'b0;
      parameter_index <= word_data[3:0];
    end else if (payload_seen && word_used) begin
      remaining <= remaining - 16'd1;
      high_half <= !high_half;
      parameter_index <= parameter_index + 4'd1;
    end
  end

  // Run control
  always_ff @(posedge clk) begin
    if (reset) begin
      core_run <= 1'b0;
      core_flush <= 1'b0;
      core_restart <= 1'b0;
      restart_pending <= 1'b0;
    end else begin
      core_flush <= program_header;
      core_restart <= restart_pending && !program_header;
      if (program_header) begin
        core_run <= 1'b0;
      end else if (restart_pending) begin
        core_run <= 1'b1;
      end
      if (program_header) begin
        restart_pending <= word_data[59] && (word_data[47:32] == 16'd0);
      end else begin
        restart_pending <= payload_seen && (packet_kind == PACKET_PROGRAM) && last_payload && restart_requested;
      end
    end
  end

  // Program bundle, low word first, then bits 95:64 with the write
  always_ff @(posedge clk) begin
    if (reset) begin
      program_write <= 1'b0;
      program_address <= 8'd0;
    end else begin
      program_write <= program_high_load;
      if (program_header) begin
        program_address <= word_data[7:0];
      end else if (program_write) begin
        program_address <= program_address + 8'd1;
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_program
    localparam int WIDTH = half == 0 ? 64 : 32;

    logic             gated_clock;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (half == 0 ? program_low_load : program_high_load),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      word <= word_data[WIDTH-1:0];
    end

    assign program_data[64*half +: WIDTH] = word;
  end

  // Parameter registers
  for (genvar index = 0; index < 16; index++) begin : g_parameter
    logic        gated_clock;
    logic [15:0] value;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || (parameter_load && (parameter_index == 4'(index)))),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      if (reset) begin
        value <= 16'd0;
      end else begin
        value <= word_data[15:0];
      end
    end

    assign parameters[16*index +: 16] = value;
  end

  // Sample queue, a ring of words read one vector at a time
  assign vector_pop = sample_pop && (queue_words >= WORD_COUNT_BITS'(VECTOR_WORDS));
  assign write_position = POSITION_BITS'(read_vector * VECTOR_WORDS) + POSITION_BITS'(queue_words);

  for (genvar position = 0; position < QUEUE_WORDS; position++) begin : g_queue
    logic        gated_clock;
    logic [63:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (sample_push && (write_position == POSITION_BITS'(position))),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      word <= word_data;
    end

    assign queue_bus[64*position +: 64] = word;
  end

  // Queue occupancy and read slot, both cleared by a program header
  always_ff @(posedge clk) begin
    if (reset || program_header) begin
      queue_words <= '0;
      read_vector <= 2'd0;
    end else begin
      queue_words <= queue_words + WORD_COUNT_BITS'(sample_push) - (vector_pop ? WORD_COUNT_BITS'(VECTOR_WORDS) : '0);
      read_vector <= read_vector + 2'(vector_pop);
    end
  end

  // Count full cycles without a pop, and drop samples once the delay has passed
  always_ff @(posedge clk) begin
    if (reset || program_header || vector_pop || !core_run || !queue_full) begin
      full_cycles <= 7'd0;
    end else if (!drop_mode) begin
      full_cycles <= full_cycles + 7'd1;
    end
  end

  assign drop_mode = full_cycles == 7'(DROP_DELAY);

  // Counters, one cycle behind the word to keep the adders off the decode path
  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_step <= 1'b0;
      skipped_delayed <= 2'd0;
    end else begin
      dropped_step <= sample_drop;
      skipped_delayed <= skipped_step;
    end
  end

  assign dropped_sum = {1'b0, dropped_count} + (dropped_step ? 17'd2 : 17'd0);
  assign skipped_sum = {1'b0, skipped_count} + 17'(skipped_delayed);

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= 16'd0;
      skipped_count <= 16'd0;
    end else begin
      dropped_count <= dropped_sum[16] ? 16'hffff : dropped_sum[15:0];
      skipped_count <= skipped_sum[16] ? 16'hffff : skipped_sum[15:0];
    end
  end

  // Queue outputs
  assign sample_count = {queue_words, 1'b0};
  assign sample_vector = queue_bus[32*LANES*read_vector +: 32*LANES];

endmodule
