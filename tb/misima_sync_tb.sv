// Misima-SYNC top-level testbench

// What the core monitor sees inside the design. Only the project's own simulator runs compile the monitor
// and bind it in, because the sign-off runs, netlists included, see the ports alone.
package core_monitor_results;
  localparam int VALUE_BITS = 128;
  localparam int RECORD_BITS = 16 + VALUE_BITS;
  localparam int TRACE_LIMIT = 64;
  localparam logic [3:0] RECORD_BUNDLE = 4'd1;
  localparam logic [3:0] RECORD_SCALAR = 4'd2;
  localparam logic [3:0] RECORD_VECTOR = 4'd3;
  localparam logic [3:0] RECORD_NO_BUNDLE = 4'd4;
  localparam int COVERED_WAITS = 3;
  localparam int COVERED_WAIT[COVERED_WAITS] = '{1, 2, 50};

  typedef struct packed {
    logic [15:0] cycles;
    logic [7:0]  address;
    logic [7:0]  queued;
    logic        load;
    logic        multiply;
  } pinld_wait_t;

  bit bound = 1'b0;

  // Records since the last restart, of at most TRACE_LIMIT bundles
  logic [RECORD_BITS-1:0] trace[$];
  int traced_bundles = 0;
  int restarts = 0;

  // The last bundle that left EX before each stop, and the bundles run since the restart before it
  int stop_addresses[$];
  int stop_bundles[$];

  // Every pinld that left EX, with its wait for samples, the samples queued when it began and what was in
  // flight throughout, and the counts of the covered waits behind a load and behind multiplies alone.
  // The monitor updates the counts with nonblocking assignments, so that the main sequence can poll them
  // at a rising edge without a race.
  pinld_wait_t waits[$];
  int pinld_done = 0;
  int load_hits[COVERED_WAITS] = '{0, 0, 0};
  int multiply_hits[COVERED_WAITS] = '{0, 0, 0};
endpackage

module misima_sync_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import core_monitor_results::*;

  localparam int LANES = 4;
  localparam int WORDS_PER_VECTOR = LANES / 2;
  localparam int QUEUE_SAMPLES = 4 * LANES;
  localparam int HEARTBEAT_VECTORS = 64;
  localparam int MAX_CYCLES_PER_VECTOR = 20;
  localparam int HEX_DEPTH = 65536;
  localparam logic [67:0] HEX_EMPTY = 68'h8_0000_0000_0000_0000;
  localparam int MAX_ERRORS = 20;
  localparam int TRACE_DEPTH = 4096;
  localparam logic [RECORD_BITS-1:0] TRACE_EMPTY = {4'hf, {(RECORD_BITS - 4){1'b0}}};

  // packet kinds and operation codes
  localparam logic [3:0] KIND_SAMPLES = 4'd1;
  localparam logic [3:0] KIND_PROGRAM = 4'd2;
  localparam logic [3:0] KIND_PARAMETERS = 4'd3;
  localparam int OP_PAR = 11;
  localparam int OP_STAT = 12;
  localparam int OP_JUMP = 20;
  localparam int OP_REPORT = 26;

  // stat numbers
  localparam int STAT_FLAGS = 0;
  localparam int STAT_DROPPED = 1;
  localparam int STAT_SKIPPED = 2;
  localparam int STAT_INDEX = 3;
  localparam int STAT_CONFLICTS = 4;

  // report sink behaviour
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_BURSTS = 4;
  localparam int READY_PULSE = 5;

  // report checking
  localparam int CHECK_LIST = 0;
  localparam int CHECK_WALK = 1;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic [63:0] in_data = '0;
  logic rpt_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire in_ready;
  wire rpt_valid;
  wire [63:0] rpt_data;
  wire rpt_trigger;
  wire [7:0] scan_out;

  misima_sync dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_first(in_first),
    .in_data(in_data),
    .in_ready(in_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_trigger(rpt_trigger),
    .rpt_ready(rpt_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  string vector_folder = "tests/vectors";
  int seed = 1;
  real period_ns = 1.111;
  realtime high_time;
  realtime low_time;
  int watchdog_cycles = 400000;

  // clock
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = real'(int'(period_ns * 500.0)) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time) clk = 1'b1;
      #(high_time) clk = 1'b0;
    end
  end

  // bench random numbers, the same in every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  // errors and the end of a run
  int cycle = 0;
  int error_count = 0;
  bit finishing = 1'b0;

  task automatic finish_run();
    if (finishing)
      return;
    finishing = 1'b1;
    if (error_count == 0) begin
      $display("%s: finished at cycle %0d", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors, stopped at cycle %0d", test_name, error_count, cycle);
      $display("BENCH FAIL");
      $error("misima_sync_tb %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    error_count++;
    $display("ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, message);
    if (error_count >= MAX_ERRORS)
      finish_run();
  endtask

  // stimulus and expected data of one case
  class vector_case;
    string name;
    int info[8];
    logic [67:0] parameter_words[$];
    logic [67:0] program_words[$];
    logic [67:0] sample_words[$];
    logic [63:0] payload[$];
    logic [63:0] reports[$];
    logic [15:0] parameter_values[16];
    bit parameter_written[16];
    logic [RECORD_BITS-1:0] trace[$];
    int trace_bundles;
  endclass

  logic [67:0] hex_words [HEX_DEPTH];

  task automatic read_hex(input string path, input int count);
    for (int i = 0; i < HEX_DEPTH; i++)
      hex_words[i] = HEX_EMPTY;
    $readmemh(path, hex_words);
    for (int i = 0; i < count; i++) begin
      if (hex_words[i] === HEX_EMPTY || $isunknown(hex_words[i])) begin
        fail($sformatf("%s: %0d words read, %0d expected", path, i, count));
        finish_run();
      end
    end
    if (count < HEX_DEPTH && hex_words[count] !== HEX_EMPTY) begin
      fail($sformatf("%s: more than the %0d words its info file gives", path, count));
      finish_run();
    end
  endtask

  // read the trace of a case after its restart
  logic [RECORD_BITS-1:0] trace_words [TRACE_DEPTH];

  task automatic read_trace(input string path, input vector_case c);
    logic [3:0] kind;
    for (int i = 0; i < TRACE_DEPTH; i++)
      trace_words[i] = TRACE_EMPTY;
    $readmemh(path, trace_words);
    c.trace_bundles = 0;
    for (int i = 0; i < c.info[7]; i++) begin
      kind = trace_words[i][RECORD_BITS-1 -: 4];
      if (trace_words[i] === TRACE_EMPTY || $isunknown(trace_words[i])) begin
        fail($sformatf("%s: %0d records read, %0d expected", path, i, c.info[7]));
        finish_run();
      end
      if (kind != RECORD_BUNDLE && kind != RECORD_SCALAR && kind != RECORD_VECTOR) begin
        fail($sformatf("%s: record %0d has the unknown kind %0d", path, i, kind));
        finish_run();
      end
      c.trace.push_back(trace_words[i]);
      if (kind == RECORD_BUNDLE)
        c.trace_bundles++;
    end
    if (c.info[7] < TRACE_DEPTH && trace_words[c.info[7]] !== TRACE_EMPTY) begin
      fail($sformatf("%s: more than the %0d records its info file gives", path, c.info[7]));
      finish_run();
    end
  endtask

  task automatic load_case(input string name, output vector_case loaded);
    string base;
    string traced;
    int length;
    int address;
    vector_case c;
    c = new();
    c.name = name;
    for (int p = 0; p < 16; p++) begin
      c.parameter_values[p] = 16'h0;
      c.parameter_written[p] = 1'b0;
    end
    base = {vector_folder, "/", name};

    // read the counts
    read_hex({base, ".info.hex"}, 8);
    for (int i = 0; i < 8; i++)
      c.info[i] = int'(hex_words[i][31:0]);

    // read the parameter packet
    if (c.info[1] > 0) begin
      read_hex({base, ".param.hex"}, c.info[1]);
      for (int i = 0; i < c.info[1]; i++)
        c.parameter_words.push_back(hex_words[i]);
      if (hex_words[0][67:60] != {4'h1, KIND_PARAMETERS} || int'(hex_words[0][47:32]) != c.info[1] - 1)
        fail($sformatf("%s: parameter header %h is malformed", name, hex_words[0]));
      address = int'(hex_words[0][7:0]);
      for (int i = 1; i < c.info[1]; i++) begin
        c.parameter_values[(address + i - 1) % 16] = hex_words[i][15:0];
        c.parameter_written[(address + i - 1) % 16] = 1'b1;
      end
    end

    // read the program packet
    read_hex({base, ".prog.hex"}, c.info[0]);
    for (int i = 0; i < c.info[0]; i++)
      c.program_words.push_back(hex_words[i]);
    if (hex_words[0][67:59] != {4'h1, KIND_PROGRAM, 1'b1} || int'(hex_words[0][47:32]) != c.info[0] - 1)
      fail($sformatf("%s: program header %h is malformed", name, hex_words[0]));

    // read the sample packets and collect their payload
    if (c.info[2] > 0) begin
      read_hex({base, ".samples.hex"}, c.info[2]);
      length = 0;
      for (int i = 0; i < c.info[2]; i++) begin
        c.sample_words.push_back(hex_words[i]);
        if (hex_words[i][64]) begin
          if (length != 0 || hex_words[i][63:60] != KIND_SAMPLES)
            fail($sformatf("%s: sample word %0d (%h) is out of place", name, i, hex_words[i]));
          length = int'(hex_words[i][47:32]);
        end else if (length > 0) begin
          c.payload.push_back(hex_words[i][63:0]);
          length--;
        end else begin
          fail($sformatf("%s: sample word %0d lies outside a packet", name, i));
        end
      end
    end

    // read the expected reports
    if (c.info[3] > 0) begin
      read_hex({base, ".expect.hex"}, c.info[3]);
      for (int i = 0; i < c.info[3]; i++)
        c.reports.push_back(hex_words[i][63:0]);
    end

    // read the trace after the restart
    traced = "";
    if (c.info[7] > 0) begin
      read_trace({base, ".trace.hex"}, c);
      traced = $sformatf(", %0d trace records of %0d bundles", c.info[7], c.trace_bundles);
    end

    $display("load %s: %0d program words, %0d parameter words, %0d samples, %0d reports, %0d triggers%s",
             name, c.info[0], c.info[1], 2 * c.payload.size(), c.info[3], c.info[4], traced);
    loaded = c;
  endtask

  // packet and bundle encoding
  function automatic logic [67:0] header_word(input logic [3:0] kind, input bit restart, input int length,
                                               input int address);
    logic [67:0] word;
    word = '0;
    word[64] = 1'b1;
    word[63:60] = kind;
    word[59] = restart;
    word[47:32] = length[15:0];
    word[7:0] = address[7:0];
    return word;
  endfunction

  function automatic logic [23:0] scalar_slot(input int op, input int f1, input int f2, input int f3);
    return {op[4:0], f1[3:0], f2[3:0], f3[10:0]};
  endfunction

  function automatic logic [95:0] scalar_bundle(input logic [23:0] s1, input logic [23:0] s2);
    return {s2, s1, 48'h0};
  endfunction

  function automatic logic [23:0] report_slot(input int rs, input int rt);
    return scalar_slot(OP_REPORT, 0, rs, rt << 7);
  endfunction

  task automatic program_packet(input logic [95:0] bundles[$], input bit restart, output logic [67:0] words[$]);
    words.delete();
    words.push_back(header_word(KIND_PROGRAM, restart, 2 * bundles.size(), 0));
    foreach (bundles[i]) begin
      words.push_back({4'h0, bundles[i][63:0]});
      words.push_back({36'h0, bundles[i][95:64]});
    end
  endtask

  // input source, one word offered at a time
  typedef struct packed {
    logic [31:0] release_cycle;
    logic [67:0] word;
  } source_item_t;

  source_item_t source_queue[$];
  int no_release[$];
  bit source_holding = 1'b0;
  int valid_percent = 100;
  int words_taken = 0;
  int sample_words_taken = 0;
  int stray_words_taken = 0;
  int words_discarded_at_reset = 0;
  int last_take_cycle = 0;
  int parse_kind = 0;
  int parse_left = 0;
  bit record_sample_takes = 1'b0;
  int sample_take_cycles[$];
  bit in_ready_was_high = 1'b0;
  int in_ready_rise_cycle = 0;
  bit expect_in_ready_high = 1'b0;
  int held_off_cycles = 0;

  task automatic push_word(input logic [67:0] word, input int release_cycle);
    source_item_t item;
    item.release_cycle = release_cycle;
    item.word = word;
    source_queue.push_back(item);
  endtask

  task automatic push_words(input logic [67:0] words[$], input int release_cycle);
    foreach (words[i])
      push_word(words[i], i == 0 ? release_cycle : 0);
  endtask

  // send payload words as sample packets, each word released at its own cycle
  task automatic push_sample_packets(input logic [63:0] payload[$], input int first, input int count,
                                     input int packet_words, input int release_cycles[$]);
    int index;
    int length;
    index = first;
    while (index < first + count) begin
      length = first + count - index;
      if (length > packet_words)
        length = packet_words;
      push_word(header_word(KIND_SAMPLES, 1'b0, length, 0),
                release_cycles.size() > 0 ? release_cycles[index - first] : 0);
      for (int i = 0; i < length; i++)
        push_word({4'h0, payload[index + i]}, release_cycles.size() > 0 ? release_cycles[index - first + i] : 0);
      index += length;
    end
  endtask

  function automatic bit source_empty();
    return source_queue.size() == 0;
  endfunction

  // count the words the block takes
  task automatic note_taken(input logic [67:0] word, input logic reset_edge);
    words_taken++;
    last_take_cycle = cycle;
    if (!reset_edge) begin
      words_discarded_at_reset++;
      parse_left = 0;
      return;
    end
    if (word[64]) begin
      parse_kind = int'(word[63:60]);
      parse_left = int'(word[47:32]);
    end else if (parse_left > 0) begin
      parse_left--;
      if (parse_kind == int'(KIND_SAMPLES)) begin
        sample_words_taken++;
        if (record_sample_takes)
          sample_take_cycles.push_back(cycle);
      end
    end else begin
      stray_words_taken++;
    end
  endtask

  // report sink
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int ready_burst_max = 20;
  int ready_run_left = 0;
  bit ready_level = 1'b1;
  int ready_pulse_low = 20;
  int ready_count = 0;

  function automatic logic choose_ready();
    ready_count++;
    case (ready_mode)
      READY_HIGH: return 1'b1;
      READY_LOW: return 1'b0;
      READY_TOGGLE: return ready_count[0];
      READY_RANDOM: return chance(ready_percent);
      READY_BURSTS: begin
        if (ready_run_left == 0) begin
          ready_level = !ready_level;
          ready_run_left = 1 + int'(random_word() % ready_burst_max);
        end
        ready_run_left--;
        return ready_level;
      end
      READY_PULSE: return (ready_count % (ready_pulse_low + 1)) == 0;
      default: return 1'b1;
    endcase
  endfunction

  // report checking
  int check_mode = CHECK_LIST;
  logic [63:0] expect_words[$];
  logic [63:0] expect_masks[$];
  logic [63:0] prefix_words[$];
  bit prefix_closed = 1'b0;
  bit ignore_extra = 1'b0;
  int matched_reports = 0;
  int prefix_reports = 0;
  int ignored_reports = 0;
  logic [15:0] walk_values[$];
  int walk_index = 0;
  int trigger_count = 0;
  logic [63:0] history_words[$];
  int history_cycles[$];
  int history_samples[$];

  task automatic clear_checks();
    check_mode = CHECK_LIST;
    expect_words.delete();
    expect_masks.delete();
    prefix_words.delete();
    prefix_closed = 1'b0;
    ignore_extra = 1'b0;
    matched_reports = 0;
    prefix_reports = 0;
    ignored_reports = 0;
    walk_values.delete();
    walk_index = 0;
    trigger_count = 0;
    history_words.delete();
    history_cycles.delete();
    history_samples.delete();
  endtask

  task automatic expect_report(input logic [63:0] word, input logic [63:0] mask);
    expect_words.push_back(word);
    expect_masks.push_back(mask);
  endtask

  task automatic take_report(input logic [63:0] word);
    logic [63:0] expected;
    logic [63:0] mask;
    history_words.push_back(word);
    history_cycles.push_back(cycle);
    history_samples.push_back(sample_words_taken);
    if (check_mode == CHECK_WALK) begin
      if (word[63:32] !== 32'h0 || word[15:0] !== 16'h0)
        fail($sformatf("parameter walk: report %h has a nonzero index or rt", word));
      else if (walk_index + 1 < walk_values.size() && word[31:16] === walk_values[walk_index + 1])
        walk_index++;
      else if (word[31:16] !== walk_values[walk_index])
        fail($sformatf("parameter walk: par read %h, expected %h or the next written value", word[31:16],
                       walk_values[walk_index]));
      matched_reports++;
      return;
    end
    if (!prefix_closed && prefix_words.size() > 0 && word === prefix_words[0]) begin
      void'(prefix_words.pop_front());
      prefix_reports++;
      return;
    end
    prefix_closed = 1'b1;
    if (expect_words.size() == 0) begin
      if (ignore_extra)
        ignored_reports++;
      else
        fail($sformatf("unexpected report %h after %0d matched", word, matched_reports));
      return;
    end
    expected = expect_words.pop_front();
    mask = expect_masks.pop_front();
    if (((word ^ expected) & mask) !== 64'h0)
      fail($sformatf("report %0d: got %h (index %0d, rs %h, rt %h), expected %h (index %0d, rs %h, rt %h) mask %h",
                     matched_reports, word, word[63:32], word[31:16], word[15:0], expected, expected[63:32],
                     expected[31:16], expected[15:0], mask));
    matched_reports++;
  endtask

  // reset control
  int reset_armed_edges = 0;
  bit reset_when_busy = 1'b0;
  int reset_edges_left = 4;
  bit reset_started = 1'b0;
  int reset_start_cycle = 0;
  bit [1:0] reset_history = 2'b00;
  bit reset_seen = 1'b0;
  bit watch_first_ready = 1'b0;
  int first_ready_cycle = 0;
  bit first_ready_offered = 1'b0;

  // port rules of the interface
  bit hold_pending = 1'b0;
  logic [63:0] hold_data;

  task automatic check_ports();
    if (reset_history[0] == 1'b0)
      reset_seen = 1'b1;
    if (!reset_seen)
      return;

    // outputs low while reset is sampled and one cycle after
    if (reset_history != 2'b11)
      assert (in_ready === 1'b0 && rpt_valid === 1'b0 && rpt_trigger === 1'b0)
        else fail($sformatf("port rule: in_ready %b rpt_valid %b rpt_trigger %b must be low after a reset edge",
                            in_ready, rpt_valid, rpt_trigger));

    // no unknown control outputs after reset
    assert (!$isunknown({in_ready, rpt_valid, rpt_trigger}))
      else fail($sformatf("port rule: unknown control output in_ready %b rpt_valid %b rpt_trigger %b",
                          in_ready, rpt_valid, rpt_trigger));
    assert (rpt_valid !== 1'b1 || !$isunknown(rpt_data))
      else fail($sformatf("port rule: rpt_data %h unknown while rpt_valid", rpt_data));

    // report word held until taken
    if (hold_pending)
      assert (rpt_valid === 1'b1 && rpt_data === hold_data)
        else fail($sformatf("port rule: report word %h changed to %h (rpt_valid %b) before rpt_ready", hold_data,
                            rpt_data, rpt_valid));
  endtask

  // Drive every input and sample every output at the falling edge. Outputs are registers, so the
  // transfers of the next rising edge are known here without a race against the design.
  always @(negedge clk) begin : cycle_driver
    cycle++;
    check_ports();
    if (rpt_trigger === 1'b1)
      trigger_count++;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d cycles passed", watchdog_cycles));
      finish_run();
    end

    // watch in_ready
    if (in_ready === 1'b1 && !in_ready_was_high)
      in_ready_rise_cycle = cycle;
    in_ready_was_high = in_ready === 1'b1;

    // offer an input word
    if (!source_holding && source_queue.size() > 0 && int'(source_queue[0].release_cycle) <= cycle &&
        chance(valid_percent))
      source_holding = 1'b1;
    if (source_holding) begin
      in_valid = 1'b1;
      in_first = source_queue[0].word[64];
      in_data = source_queue[0].word[63:0];
    end else begin
      in_valid = 1'b0;
      in_first = random_word() % 2 == 1;
      in_data = {random_word(), random_word()};
    end
    if (in_valid && in_ready !== 1'b1)
      held_off_cycles++;
    if (expect_in_ready_high && in_valid && in_ready !== 1'b1)
      fail("in_ready low while the core is stopped");

    // start a requested reset
    if (reset_armed_edges > 0 &&
        (!reset_when_busy || (in_valid && in_first && in_ready === 1'b1 && rpt_valid === 1'b1))) begin
      reset_edges_left = reset_armed_edges;
      reset_armed_edges = 0;
      reset_start_cycle = cycle;
      reset_started = 1'b1;
      watch_first_ready = 1'b1;
    end
    if (reset_edges_left > 0) begin
      rst_n = 1'b0;
      reset_edges_left--;
      parse_left = 0;
    end else begin
      rst_n = 1'b1;
    end

    // first transfer after reset
    if (watch_first_ready && rst_n && reset_history == 2'b11 && in_ready === 1'b1) begin
      watch_first_ready = 1'b0;
      first_ready_cycle = cycle;
      first_ready_offered = in_valid;
    end

    // take the offered word
    if (in_valid && in_ready === 1'b1) begin
      note_taken(source_queue[0].word, rst_n);
      void'(source_queue.pop_front());
      source_holding = 1'b0;
    end

    // report sink
    rpt_ready = rst_n ? choose_ready() : 1'b0;
    if (rpt_valid === 1'b1 && rpt_ready)
      take_report(rpt_data);
    hold_pending = rpt_valid === 1'b1 && !rpt_ready && rst_n;
    hold_data = rpt_data;

    reset_history = {reset_history[0], rst_n};
  end

  // waits of the main sequence, all at the rising edge
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_source(input string what, input int limit);
    int start;
    start = cycle;
    while (!source_empty()) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: input words still waiting after %0d cycles (%0d left, in_ready %b)", what, limit,
                       source_queue.size(), in_ready));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  task automatic wait_reports(input string what, input int limit);
    int start;
    start = cycle;
    while (expect_words.size() > 0) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d reports missing after %0d cycles (%0d matched, rpt_valid %b, in_ready %b)", what,
                       expect_words.size(), limit, matched_reports, rpt_valid, in_ready));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  // reset the block; returns at the first edge that samples rst_n low
  task automatic reset_block(input int edges, input bit busy, input bit flush);
    reset_started = 1'b0;
    reset_when_busy = busy;
    reset_armed_edges = edges;
    while (!reset_started)
      @(posedge clk);
    if (flush) begin
      source_queue.delete();
      source_holding = 1'b0;
    end
    expect_in_ready_high = 1'b0;
    clear_checks();
  endtask

  task automatic wait_reset_done(input string what);
    int start;
    start = cycle;
    while (watch_first_ready) begin
      if (cycle - start > 64) begin
        fail($sformatf("%s: in_ready did not rise within 64 cycles of reset", what));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  // run a case from reset with the stream order parameters, program, samples
  task automatic expect_case(input vector_case c);
    clear_checks();
    foreach (c.reports[i])
      expect_report(c.reports[i], '1);
  endtask

  task automatic start_case(input vector_case c);
    expect_case(c);
    push_words(c.parameter_words, 0);
    push_words(c.program_words, 0);
  endtask

  task automatic end_case(input vector_case c, input string what, input int limit);
    wait_reports(what, limit);
    wait_cycles(300);
    if (trigger_count != c.info[4])
      fail($sformatf("%s: %0d trigger pulses, expected %0d", what, trigger_count, c.info[4]));
    $display("%s: %0d reports matched, %0d trigger pulses, cycle %0d", what, matched_reports, trigger_count, cycle);
  endtask

  function automatic int case_limit(input vector_case c);
    return 20000 + 400 * c.payload.size() + 200 * c.reports.size();
  endfunction

  // probe program: reads stat and par values into registers and reports them in pairs
  int probe_ops[$];
  int probe_keys[$];
  logic [15:0] probe_values[$];
  bit probe_known[$];
  int probe_first;

  task automatic probe_add(input int op, input int key, input logic [15:0] value, input bit known);
    probe_ops.push_back(op);
    probe_keys.push_back(key);
    probe_values.push_back(value);
    probe_known.push_back(known);
  endtask

  task automatic probe_send(input int release_cycle);
    logic [95:0] bundles[$];
    logic [67:0] words[$];
    logic [23:0] s1;
    logic [23:0] s2;
    logic [63:0] word;
    logic [63:0] mask;
    int pairs;
    pairs = (probe_ops.size() + 1) / 2;

    // load the values
    for (int p = 0; p < pairs; p++) begin
      s1 = scalar_slot(probe_ops[2 * p], 2 * p + 1, 0, probe_keys[2 * p]);
      s2 = 2 * p + 1 < probe_ops.size() ? scalar_slot(probe_ops[2 * p + 1], 2 * p + 2, 0, probe_keys[2 * p + 1]) : '0;
      bundles.push_back(scalar_bundle(s1, s2));
    end

    // report them, then stop on a self loop
    for (int p = 0; p < pairs; p++)
      bundles.push_back(scalar_bundle(report_slot(2 * p + 1, 2 * p + 1 < probe_ops.size() ? 2 * p + 2 : 0), '0));
    bundles.push_back(scalar_bundle(scalar_slot(OP_JUMP, 0, 0, 2 * pairs), '0));
    bundles.push_back('0);
    bundles.push_back('0);

    // send it
    program_packet(bundles, 1'b1, words);
    push_words(words, release_cycle);

    // expected words
    probe_first = history_words.size() + expect_words.size();
    for (int p = 0; p < pairs; p++) begin
      word = '0;
      mask = {32'hffff_ffff, 32'h0};
      word[31:16] = probe_values[2 * p];
      mask[31:16] = probe_known[2 * p] ? 16'hffff : 16'h0;
      if (2 * p + 1 < probe_ops.size()) begin
        word[15:0] = probe_values[2 * p + 1];
        mask[15:0] = probe_known[2 * p + 1] ? 16'hffff : 16'h0;
      end else begin
        mask[15:0] = 16'hffff;
      end
      expect_report(word, mask);
    end
  endtask

  function automatic logic [15:0] probe_result(input int item);
    logic [63:0] word;
    word = history_words[probe_first + item / 2];
    return item % 2 == 0 ? word[31:16] : word[15:0];
  endfunction

  task automatic probe_clear();
    probe_ops.delete();
    probe_keys.delete();
    probe_values.delete();
    probe_known.delete();
  endtask

  task automatic probe_finish(input string what);
    string line;
    string source;
    wait_reports(what, 2000);
    line = "";
    foreach (probe_ops[i]) begin
      source = probe_ops[i] == OP_STAT ? "stat" : "par";
      line = {line, $sformatf(" %0s%0d=%0d", source, probe_keys[i], probe_result(i))};
    end
    $display("%s:%s", what, line);
  endtask

  // core monitor, required where the bench is built with it
`ifdef CORE_MONITOR
  localparam bit MONITOR_BUILT = 1'b1;
`else
  localparam bit MONITOR_BUILT = 1'b0;
`endif

  bit monitor_on = 1'b0;
  int traced_restarts = 0;
  int traced_addresses = 0;
  int traced_writes = 0;

  function automatic string describe_record(input logic [RECORD_BITS-1:0] entry);
    logic [3:0] kind;
    logic [3:0] register;
    kind = entry[RECORD_BITS-1 -: 4];
    register = entry[RECORD_BITS-5 -: 4];
    case (kind)
      RECORD_BUNDLE: return $sformatf("bundle %0d", entry[VALUE_BITS +: 8]);
      RECORD_SCALAR: return $sformatf("r%0d = %h", register, entry[15:0]);
      RECORD_VECTOR: return $sformatf("v%0d.%0d = %h", register[3:2], register[1:0], entry[VALUE_BITS-1:0]);
      RECORD_NO_BUNDLE: return "writes with no bundle in EX";
      default: return $sformatf("record %h", entry);
    endcase
  endfunction

  // compare the bundles and register writes since the last restart with the model's trace
  task automatic check_trace(input vector_case c, input string what);
    int start;
    int bundle;
    int mismatches;
    int writes;
    if (c.trace.size() == 0) begin
      fail($sformatf("%s: %s has no trace to check against", what, c.name));
      return;
    end
    start = cycle;
    while (traced_bundles <= c.trace_bundles) begin
      if (cycle - start > 2000) begin
        fail($sformatf("%s: %0d bundles left EX after the restart, the trace of %s has %0d", what, traced_bundles,
                       c.name, c.trace_bundles));
        return;
      end
      @(posedge clk);
    end
    bundle = 0;
    mismatches = 0;
    writes = 0;
    foreach (c.trace[i]) begin
      if (c.trace[i][RECORD_BITS-1 -: 4] == RECORD_BUNDLE)
        bundle++;
      else
        writes++;
      if (trace[i] !== c.trace[i]) begin
        if (mismatches < 4)
          fail($sformatf("%s: trace record %0d, in bundle %0d after the restart: %0s, the model gives %0s", what, i,
                         bundle, describe_record(trace[i]), describe_record(c.trace[i])));
        mismatches++;
      end
    end
    if (trace[c.trace.size()][RECORD_BITS-1 -: 4] != RECORD_BUNDLE) begin
      fail($sformatf("%s: %0s after the last traced bundle, where the model writes nothing more", what,
                     describe_record(trace[c.trace.size()])));
      mismatches++;
    end
    if (mismatches > 0) begin
      fail($sformatf("%s: %0d trace records differ from %s.trace.hex", what, mismatches, c.name));
      return;
    end
    traced_restarts++;
    traced_addresses += c.trace_bundles;
    traced_writes += writes;
    $display("%s: the first %0d bundles and their %0d register writes match the trace of %s", what, c.trace_bundles,
             writes, c.name);
  endtask

  // wait lengths of the pinlds from a record on, as cycles x count
  function automatic string wait_summary(input int first);
    int count[int];
    string line;
    for (int i = first; i < waits.size(); i++)
      count[int'(waits[i].cycles)]++;
    line = "";
    foreach (count[length]) begin
      if (line.len() > 0)
        line = {line, ", "};
      line = {line, $sformatf("%0d x%0d", length, count[length])};
    end
    return line;
  endfunction

  // run: workload
  task automatic run_workload();
    vector_case c;
    int tag_count[int];
    int best_tag;
    int best_count;
    int beats[$];
    int first;
    int last;
    int sample_span;
    int cycle_span;
    int lanes_measured;
    real cycles_per_vector;
    real input_cycles_per_vector;

    load_case("detector", c);
    $display("workload: detector at full input rate, rpt_ready high");
    ready_mode = READY_HIGH;
    start_case(c);
    push_words(c.sample_words, 0);
    end_case(c, "workload detector", case_limit(c));

    // find the heartbeat, the most frequent rs tag
    foreach (history_words[i])
      tag_count[int'(history_words[i][31:16])]++;
    best_count = 0;
    best_tag = 0;
    foreach (tag_count[tag])
      if (tag_count[tag] > best_count) begin
        best_count = tag_count[tag];
        best_tag = tag;
      end
    foreach (history_words[i])
      if (int'(history_words[i][31:16]) == best_tag)
        beats.push_back(i);
    if (beats.size() < 3) begin
      fail($sformatf("workload: %0d heartbeat reports, at least 3 needed to measure throughput", beats.size()));
      finish_run();
    end

    // measure between the first and last heartbeat
    first = beats[0];
    last = beats[beats.size() - 1];
    sample_span = int'(history_words[last][63:32]) - int'(history_words[first][63:32]);
    cycle_span = history_cycles[last] - history_cycles[first];
    lanes_measured = sample_span / (HEARTBEAT_VECTORS * (beats.size() - 1));
    if (lanes_measured * HEARTBEAT_VECTORS * (beats.size() - 1) != sample_span || lanes_measured != LANES)
      fail($sformatf("workload: heartbeats %0d samples apart over %0d intervals, not %0d vectors of %0d lanes",
                     sample_span, beats.size() - 1, HEARTBEAT_VECTORS, LANES));
    cycles_per_vector = real'(cycle_span) * real'(lanes_measured) / real'(sample_span);
    input_cycles_per_vector = real'(cycle_span) * real'(LANES) /
                              real'(2 * (history_samples[last] - history_samples[first]));
    $display("workload: %0d heartbeats (tag %h), %0d samples in %0d cycles, input side %0.2f cycles a vector",
             beats.size(), best_tag[15:0], sample_span, cycle_span, input_cycles_per_vector);
    $display("workload: kernel loop of %0d bundles a vector", c.info[6]);
    $display("FIGURE cycles_per_vector %0.2f", cycles_per_vector);
    $display("FIGURE lanes %0d", lanes_measured);
    $display("FIGURE steady_start_ns %0.1f", real'(history_cycles[first]) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", real'(history_cycles[last]) * period_ns);
    if (cycles_per_vector > real'(MAX_CYCLES_PER_VECTOR))
      fail($sformatf("workload: %0.2f cycles a vector, at most %0d allowed", cycles_per_vector,
                     MAX_CYCLES_PER_VECTOR));

    // read the counters through a restarted program
    clear_checks();
    probe_clear();
    probe_add(OP_STAT, STAT_CONFLICTS, 16'h0, 1'b1);
    probe_add(OP_STAT, STAT_DROPPED, 16'h0, 1'b1);
    probe_add(OP_STAT, STAT_FLAGS, 16'h0, 1'b0);
    probe_add(OP_STAT, STAT_SKIPPED, 16'h0, 1'b1);
    probe_send(0);
    probe_finish("workload counters");
    $display("FIGURE conflict_freezes %0d", probe_result(0));
  endtask

  // run: rate80
  task automatic run_rate80();
    vector_case c;
    int release_cycles[$];
    int base;
    int start;
    int burst_cycles;
    real rate;

    load_case("detector", c);
    burst_cycles = int'(256.0 * 1000.0 / (80.0 * period_ns));
    $display("rate80: detector at 80 MS/s, two 64-word packets back to back every %0d cycles", burst_cycles);
    ready_mode = READY_HIGH;
    start_case(c);
    wait_source("rate80 program", 2000);
    start = cycle;
    base = cycle + 10;
    sample_words_taken = 0;
    held_off_cycles = 0;
    for (int i = 0; i < c.payload.size(); i++)
      release_cycles.push_back(i % 128 == 0 ? base + (i / 128) * burst_cycles : 0);
    push_sample_packets(c.payload, 0, c.payload.size(), 64, release_cycles);
    wait_source("rate80 samples", 4000 * c.payload.size());
    rate = 2.0 * real'(sample_words_taken) / (real'(cycle - start) * period_ns) * 1000.0;
    $display("rate80: %0d samples taken in %0d cycles, %0.1f MS/s, words held off for %0d cycles",
             2 * sample_words_taken, cycle - start, rate, held_off_cycles);
    end_case(c, "rate80 detector", case_limit(c));

    // no sample was dropped
    clear_checks();
    probe_clear();
    probe_add(OP_STAT, STAT_DROPPED, 16'd0, 1'b1);
    probe_add(OP_STAT, STAT_SKIPPED, 16'd0, 1'b1);
    probe_add(OP_STAT, STAT_CONFLICTS, 16'd0, 1'b1);
    probe_send(0);
    probe_finish("rate80 counters");
  endtask

  // run: random
  task automatic run_random();
    vector_case c;
    string names[3];
    names = '{"random_1", "random_2", "random_3"};
    foreach (names[i]) begin
      load_case(names[i], c);
      reset_block(3, 1'b0, 1'b1);
      ready_mode = i == 0 ? READY_HIGH : i == 1 ? READY_TOGGLE : READY_RANDOM;
      ready_percent = 60;
      $display("random: %s with rpt_ready mode %0d", names[i], ready_mode);
      start_case(c);
      push_words(c.sample_words, 0);
      end_case(c, names[i], case_limit(c));
    end
  endtask

  // run: directed
  task automatic run_directed();
    vector_case c;
    string names[6];
    int release_cycles[$];
    int period;
    int base;
    load_case("directed", c);
    reset_block(3, 1'b0, 1'b1);
    ready_mode = READY_HIGH;
    $display("directed: operations, collisions, conflicts, forwarding and branches");
    start_case(c);
    push_words(c.sample_words, 0);
    end_case(c, "directed", case_limit(c));

    // metric plateau of the ideal short preamble
    load_case("detector_plateau", c);
    reset_block(3, 1'b0, 1'b1);
    $display("directed: detector metric on every vector");
    start_case(c);
    push_words(c.sample_words, 0);
    end_case(c, "detector_plateau", case_limit(c));

    // vlsl on every lane in both slots, forwarding into every file, conflicts behind a load
    names = '{"shift_v1", "shift_v2", "forward_1", "forward_2", "forward_3", "conflicts"};
    foreach (names[i]) begin
      load_case(names[i], c);
      reset_block(3, 1'b0, 1'b1);
      start_case(c);
      if (c.info[6] == 0) begin
        $display("directed: %s", names[i]);
        push_words(c.sample_words, 0);
      end else begin
        // a loop over 64 bundles would let the full sample queue drop words, so send a vector a loop
        period = c.info[6] + 4;
        $display("directed: %s, a vector every %0d cycles", names[i], period);
        wait_source($sformatf("%s program", names[i]), 2000);
        base = cycle + 10;
        release_cycles.delete();
        for (int w = 0; w < c.payload.size(); w++)
          release_cycles.push_back(w % WORDS_PER_VECTOR == 0 ? base + (w / WORDS_PER_VECTOR) * period : 0);
        push_sample_packets(c.payload, 0, c.payload.size(), 64, release_cycles);
      end
      end_case(c, names[i], case_limit(c));
    end
  endtask

  // run: stall
  task automatic stall_measure(input vector_case c, output int loop_cycles);
    int first_paced;
    int spans;

    // measure the cycles between vectors at full input rate
    reset_block(3, 1'b0, 1'b1);
    ready_mode = READY_HIGH;
    start_case(c);
    wait_source($sformatf("%s program", c.name), 2000);
    sample_take_cycles.delete();
    record_sample_takes = 1'b1;
    push_words(c.sample_words, 0);
    end_case(c, $sformatf("%s at full rate", c.name), case_limit(c));
    record_sample_takes = 1'b0;
    first_paced = QUEUE_SAMPLES / 2 + WORDS_PER_VECTOR;
    spans = (sample_take_cycles.size() - 1 - first_paced) / WORDS_PER_VECTOR;
    if (spans >= 2)
      loop_cycles = (sample_take_cycles[first_paced + spans * WORDS_PER_VECTOR] - sample_take_cycles[first_paced] +
                     spans / 2) / spans;
    else
      loop_cycles = 0;
    $display("stall: %s, about %0d cycles between pinld at full rate", c.name, loop_cycles);
  endtask

  // deliver one vector every period so that each pinld waits period - loop cycles
  task automatic stall_paced(input vector_case c, input int period, input int loop_cycles);
    int release_cycles[$];
    int base;
    int first;
    reset_block(2, 1'b0, 1'b1);
    first = waits.size();
    start_case(c);
    wait_source($sformatf("%s program", c.name), 2000);
    base = cycle + 40;
    for (int i = 0; i < c.payload.size(); i++)
      release_cycles.push_back(i % WORDS_PER_VECTOR == 0 ? base + (i / WORDS_PER_VECTOR) * period : 0);
    push_sample_packets(c.payload, 0, c.payload.size(), c.payload.size(), release_cycles);
    end_case(c, $sformatf("%s with a vector every %0d cycles (pinld waits about %0d)", c.name, period,
                          period - loop_cycles), case_limit(c) + 100 * c.payload.size());
    if (monitor_on)
      $display("stall: pinld waits in cycles: %0s", wait_summary(first));
  endtask

  // Release each vector a fixed delay after the pinld before it leaves EX. A vector released d cycles after
  // that edge lets the next pinld leave EX d + WORDS_PER_VECTOR + 2 edges after it, because the sequence sees
  // the monitor's count one edge late, the first word is taken d edges after that and the others one an edge,
  // the last enters the queue at the next edge, and the freeze ends at the edge after. Without a wait the
  // next pinld leaves EX the model's cycles a vector (info word 6) after the one before, so every pinld from
  // the second waits exactly the target.
  task automatic stall_exact(input vector_case c, input int target, input bit load, input bit multiply);
    int vectors;
    int first;
    int delay;
    int start;
    int exact;
    int queued;
    string what;
    string inflight;
    string unit;

    vectors = c.payload.size() / WORDS_PER_VECTOR;
    unit = "cycles";
    if (target == 1)
      unit = "cycle";
    what = $sformatf("%s with pinld waits of exactly %0d %s", c.name, target, unit);
    delay = target + c.info[6] - WORDS_PER_VECTOR - 2;
    if (c.info[6] == 0 || delay < 0) begin
      fail($sformatf("%s: no release delay for a loop of %0d cycles a vector", what, c.info[6]));
      return;
    end

    // send each vector once the pinld before it has left EX
    reset_block(2, 1'b0, 1'b1);
    start_case(c);
    wait_source($sformatf("%s program", c.name), 2000);
    first = waits.size();
    push_word(header_word(KIND_SAMPLES, 1'b0, c.payload.size(), 0), 0);
    for (int v = 0; v < vectors; v++) begin
      if (v > 0) begin
        start = cycle;
        while (pinld_done < first + v) begin
          if (cycle - start > 20000) begin
            fail($sformatf("%s: pinld %0d never completed", what, v - 1));
            finish_run();
          end
          @(posedge clk);
        end
      end
      for (int w = 0; w < WORDS_PER_VECTOR; w++)
        push_word({4'h0, c.payload[v * WORDS_PER_VECTOR + w]}, w == 0 && v > 0 ? cycle + delay : 0);
    end
    end_case(c, what, case_limit(c) + 100 * c.payload.size());

    // every pinld from the second waited exactly, with the loads and multiplies of the program in flight
    if (waits.size() < first + vectors) begin
      fail($sformatf("%s: %0d pinld completed, %0d expected", what, waits.size() - first, vectors));
      return;
    end
    queued = target < WORDS_PER_VECTOR ? 2 * (WORDS_PER_VECTOR - target) : 0;
    exact = 0;
    for (int i = 1; i < vectors; i++) begin
      if (int'(waits[first + i].cycles) != target || int'(waits[first + i].queued) != queued ||
          waits[first + i].load != load || waits[first + i].multiply != multiply)
        fail($sformatf("%s: pinld %0d at %0d waited %0d cycles from %0d samples queued, load %0b and multiply %0b in flight",
                       what, i, waits[first + i].address, waits[first + i].cycles, waits[first + i].queued,
                       waits[first + i].load, waits[first + i].multiply));
      else
        exact++;
    end
    inflight = load ? "a load and multiplies" : "multiplies alone";
    $display("stall: %0d pinld waited exactly %0d %s from %0d samples queued, %s in flight, released %0d cycles after the pinld before",
             exact, target, unit, queued, inflight, delay);
    $display("stall: pinld waits in cycles: %0s", wait_summary(first));
  endtask

  task automatic run_stall();
    vector_case c;
    vector_case stall_case;
    int periods[$];
    int multiply_waits[$];
    int targets[$];
    int loop_cycles;

    load_case("stall", c);
    stall_case = c;
    stall_measure(c, loop_cycles);
    if (loop_cycles > 0)
      for (int p = loop_cycles - 1; p <= loop_cycles + 4; p++)
        periods.push_back(p);
    else
      for (int p = 8; p <= 30; p++)
        periods.push_back(p);
    periods.push_back(periods[0] + 51);
    periods.push_back(periods[0] + 52);
    foreach (periods[k])
      stall_paced(c, periods[k], loop_cycles);

    // multiplies in flight while each pinld waits 0, 1, 2, 5 and 50 cycles
    load_case("stall_multiply", c);
    stall_measure(c, loop_cycles);
    if (loop_cycles == 0) begin
      fail("stall: no loop period measured for stall_multiply");
      finish_run();
    end
    multiply_waits = '{0, 1, 2, 5, 50};
    foreach (multiply_waits[k])
      stall_paced(c, loop_cycles + multiply_waits[k], loop_cycles);
    if (!monitor_on)
      return;

    // exact waits behind a load and a multiply, and behind multiplies alone
    targets = '{1, 2, 50};
    foreach (targets[k])
      stall_exact(stall_case, targets[k], 1'b1, 1'b1);
    targets = '{1, 2, 5, 50};
    foreach (targets[k])
      stall_exact(c, targets[k], 1'b0, 1'b1);

    // each covered wait occurred
    for (int k = 0; k < COVERED_WAITS; k++) begin
      if (load_hits[k] == 0)
        fail($sformatf("stall: the cover of an exact %0d-cycle pinld wait with a load in flight was never hit",
                       COVERED_WAIT[k]));
      if (multiply_hits[k] == 0)
        fail($sformatf("stall: the cover of an exact %0d-cycle pinld wait with multiplies alone in flight was never hit",
                       COVERED_WAIT[k]));
    end
    $display("stall: exact pinld waits of 1, 2 and 50 cycles, %0d, %0d and %0d behind a load, %0d, %0d and %0d behind multiplies alone",
             load_hits[0], load_hits[1], load_hits[2], multiply_hits[0], multiply_hits[1], multiply_hits[2]);
  endtask

  // run: restart
  task automatic sweep_restart(input vector_case old_case, input vector_case new_case, input int lead_words,
                               input int offset, output int stop_address);
    int stop_cycle;
    int start;
    int header_cycle;
    int first_stop;
    int first_restart;
    string what;

    reset_block(2, 1'b0, 1'b1);
    foreach (old_case.reports[i])
      prefix_words.push_back(old_case.reports[i]);
    for (int i = 0; i < new_case.reports.size() && i < 30; i++)
      expect_report(new_case.reports[i], '1);
    ignore_extra = 1'b1;
    push_words(old_case.parameter_words, 0);
    push_words(old_case.program_words, 0);

    // without samples the loop runs freely; with samples, stop them and count from the next pinld
    if (lead_words == 0) begin
      wait_source("restart old program", 2000);
      header_cycle = last_take_cycle + 100 + offset;
    end else begin
      push_sample_packets(old_case.payload, 0, lead_words, lead_words, no_release);
      wait_source("restart lead samples", 4000 + 100 * lead_words);
      stop_cycle = last_take_cycle;
      start = cycle;
      while (in_ready_rise_cycle <= stop_cycle && cycle - start < 200)
        @(posedge clk);
      if (in_ready_rise_cycle <= stop_cycle) begin
        fail("restart: in_ready did not rise after the lead samples");
        finish_run();
      end
      header_cycle = in_ready_rise_cycle + 2 + offset;
    end
    first_stop = stop_addresses.size();
    what = $sformatf("%s stopped at offset %0d", old_case.name, offset);
    push_words(new_case.program_words, header_cycle);
    push_words(new_case.sample_words, 0);

    // count the restarts from the stop, which comes long before the new program's last word
    start = cycle;
    while (monitor_on && stop_addresses.size() == first_stop && cycle - start < 2000)
      @(posedge clk);
    first_restart = restarts;
    wait_reports(what, case_limit(new_case));
    wait_cycles(50);
    $display("restart: %s stopped at cycle %0d (offset %0d), %0d old and %0d new reports matched", old_case.name,
             header_cycle, offset, prefix_reports, matched_reports);

    // the stop position and the new program's bundles and writes
    stop_address = -1;
    if (!monitor_on)
      return;
    if (stop_addresses.size() != first_stop + 1 || restarts != first_restart + 1) begin
      fail($sformatf("%s: %0d stops and %0d restarts seen, 1 of each expected", what,
                     stop_addresses.size() - first_stop, restarts - first_restart));
      return;
    end
    stop_address = stop_addresses[first_stop];
    if (stop_bundles[first_stop] == 0)
      fail($sformatf("%s: no bundle of the old program left EX before the stop", what));
    $display("restart: the last old bundle to leave EX was %0d, after %0d bundles", stop_address,
             stop_bundles[first_stop]);
    check_trace(new_case, what);
  endtask

  // print the stop positions of a sweep, as address x count
  function automatic string position_summary(input int positions[int]);
    string line;
    line = "";
    foreach (positions[address]) begin
      if (line.len() > 0)
        line = {line, ", "};
      line = {line, $sformatf("%0d x%0d", address, positions[address])};
    end
    return line;
  endfunction

  task automatic run_restart();
    vector_case old_case;
    vector_case new_case;
    vector_case detector;
    logic [67:0] words[$];
    int position;
    int positions[int];
    int lowest;
    int highest;
    int first_stop;
    int first_restart;

    load_case("restart_old", old_case);
    load_case("restart_new", new_case);
    load_case("detector", detector);
    ready_mode = READY_HIGH;

    // stop the free-running old loop at 20 consecutive cycles
    for (int offset = 0; offset < 20; offset++) begin
      sweep_restart(old_case, new_case, 0, offset, position);
      positions[position]++;
    end

    // every bundle of the old loop was the last to leave EX before exactly one stop
    if (monitor_on) begin
      void'(positions.first(lowest));
      void'(positions.last(highest));
      if (old_case.info[6] == 0 || positions.num() != old_case.info[6] || highest - lowest + 1 != old_case.info[6])
        fail($sformatf("restart: stops after %0d of the %0d loop bundles (%0s)", positions.num(), old_case.info[6],
                       position_summary(positions)));
      $display("restart: the old loop stopped after each of its %0d bundles, %0d to %0d", positions.num(), lowest,
               highest);
    end

    // stop the detector loop at 20 consecutive cycles after a pinld
    positions.delete();
    for (int offset = 0; offset < 20; offset++) begin
      sweep_restart(detector, new_case, 48, offset, position);
      positions[position]++;
    end
    if (monitor_on)
      $display("restart: the detector stopped after bundles %0s", position_summary(positions));

    // write the new program without a restart, then restart it with an empty program packet
    $display("restart: program write without restart in the loop, then a restart packet");
    reset_block(2, 1'b0, 1'b1);
    foreach (old_case.reports[i])
      prefix_words.push_back(old_case.reports[i]);
    push_words(old_case.program_words, 0);
    wait_source("restart old program", 2000);
    first_stop = stop_addresses.size();
    words = new_case.program_words;
    words[0][59] = 1'b0;
    push_words(words, last_take_cycle + 107);
    push_sample_packets(detector.payload, 0, 10, 10, no_release);
    while (monitor_on && stop_addresses.size() == first_stop && !source_empty())
      @(posedge clk);
    first_restart = restarts;
    wait_source("restart stopped core", 2000);
    wait_cycles(400);
    if (prefix_closed || matched_reports > 0)
      fail("restart: the core reported after a program write without restart");
    if (monitor_on && restarts != first_restart)
      fail("restart: the core restarted after a program write without restart");
    trigger_count = 0;
    foreach (new_case.reports[i])
      expect_report(new_case.reports[i], '1);
    push_word(header_word(KIND_PROGRAM, 1'b1, 0, 0), 0);
    push_words(new_case.sample_words, 0);
    end_case(new_case, "restart_new after a restart packet", case_limit(new_case));
    if (monitor_on)
      check_trace(new_case, "restart_new after a restart packet");

    // samples sent while stopped are counted
    clear_checks();
    probe_clear();
    probe_add(OP_STAT, STAT_DROPPED, 16'd20, 1'b1);
    probe_add(OP_STAT, STAT_SKIPPED, 16'd0, 1'b1);
    probe_add(OP_STAT, STAT_INDEX, 16'd0, 1'b1);
    probe_send(0);
    probe_finish("restart counters");
    run_flush();
  endtask

  // stop a program whose last bundle waits on samples or on a full report path
  task automatic run_flush();
    vector_case dump;
    vector_case c;
    string names[4];
    string what;

    load_case("flush_dump", dump);
    names = '{"flush_1", "flush_2", "flush_3", "flush_4"};
    foreach (names[i]) begin
      load_case(names[i], c);
      for (int report_wait = 0; report_wait < 2; report_wait++) begin
        what = $sformatf("%s waiting on %0s", names[i], report_wait ? "the report path" : "samples");
        reset_block(2, 1'b0, 1'b1);
        ready_mode = report_wait ? READY_LOW : READY_HIGH;
        expect_case(c);
        foreach (dump.reports[k])
          expect_report(dump.reports[k], '1);
        push_words(c.program_words, 0);
        if (report_wait)
          push_words(c.sample_words, 0);
        wait_source(what, 2000);

        // the waiting bundle stays frozen in EX, then the dump program stops the core
        wait_cycles(200);
        if (matched_reports != (report_wait ? 0 : c.reports.size()))
          fail($sformatf("%s: %0d reports taken before the stop", what, matched_reports));
        push_words(dump.program_words, 0);
        wait_source($sformatf("%s, dump program", what), 2000);
        ready_mode = READY_HIGH;
        end_case(dump, $sformatf("%s, then stopped", what), case_limit(dump));
        if (monitor_on)
          check_trace(dump, $sformatf("%s, then stopped", what));
      end
    end
    if (monitor_on)
      $display("restart: %0d restarts traced, %0d executed addresses and %0d register writes checked against the model",
               traced_restarts, traced_addresses, traced_writes);
  endtask

  // run: report
  task automatic run_report();
    vector_case c;
    vector_case plateau;
    int release_cycles[$];
    int ready_low_start;
    int sent_words;
    int header_offer;
    int samples_taken;
    int expected_dropped;

    load_case("reports_burst", c);
    for (int mode = 0; mode < 4; mode++) begin
      reset_block(2, 1'b0, 1'b1);
      ready_mode = mode == 0 ? READY_HIGH : mode == 1 ? READY_TOGGLE : mode == 2 ? READY_RANDOM : READY_PULSE;
      ready_percent = 30;
      ready_pulse_low = 24;
      $display("report: reports_burst with rpt_ready %0s",
               mode == 0 ? "high" : mode == 1 ? "toggling" : mode == 2 ? "random" : "pulsed once in 25 cycles");
      start_case(c);
      if (mode < 3) begin
        push_words(c.sample_words, 0);
      end else begin
        // pace the vectors so that the full sample queue never waits 64 cycles and drops
        wait_source("reports_burst program", 2000);
        release_cycles.delete();
        for (int i = 0; i < c.payload.size(); i++)
          release_cycles.push_back(i % WORDS_PER_VECTOR == 0 ? cycle + 10 + (i / WORDS_PER_VECTOR) * 240 : 0);
        push_sample_packets(c.payload, 0, c.payload.size(), 64, release_cycles);
      end
      end_case(c, "reports_burst", case_limit(c) + 100 * c.reports.size());
    end
    release_cycles.delete();

    // hold rpt_ready low for 10,000 cycles with samples at 80 MS/s and a program write behind them
    load_case("detector_plateau", plateau);
    sent_words = plateau.payload.size() < 320 ? plateau.payload.size() : 320;
    if (plateau.reports.size() < 5 || sent_words < 128) begin
      fail("report: detector_plateau needs 5 reports and 256 samples");
      finish_run();
    end
    reset_block(2, 1'b0, 1'b1);
    ready_mode = READY_LOW;
    $display("report: rpt_ready low for 10000 cycles, samples at 80 MS/s, then a program write");
    for (int i = 0; i < 4; i++)
      expect_report(plateau.reports[i], '1);
    push_words(plateau.parameter_words, 0);
    push_words(plateau.program_words, 0);
    wait_source("report program", 2000);
    ready_low_start = cycle;
    sample_words_taken = 0;
    for (int i = 0; i < sent_words; i++)
      release_cycles.push_back(ready_low_start + 10 + int'(real'(i) * 2.0 * 1000.0 / (80.0 * period_ns)));
    push_sample_packets(plateau.payload, 0, sent_words, 64, release_cycles);
    wait_source("report samples", 9000);
    samples_taken = 2 * sample_words_taken;
    header_offer = cycle;
    expected_dropped = samples_taken - int'(plateau.reports[4][63:32]) - QUEUE_SAMPLES;
    probe_clear();
    probe_add(OP_STAT, STAT_DROPPED, expected_dropped[15:0], 1'b1);
    probe_add(OP_STAT, STAT_SKIPPED, 16'd0, 1'b1);
    probe_add(OP_STAT, STAT_INDEX, 16'd0, 1'b1);
    probe_add(OP_STAT, STAT_CONFLICTS, 16'd0, 1'b0);
    probe_send(0);
    wait_source("program write behind samples", 200);
    $display("report: program write taken %0d cycles after the last sample word, %0d samples sent",
             last_take_cycle - header_offer, samples_taken);
    if (cycle - ready_low_start > 10000)
      fail("report: samples and program write took longer than the 10000 cycles");
    while (cycle - ready_low_start < 10000)
      @(posedge clk);
    if (matched_reports != 0)
      fail("report: a word moved while rpt_ready was low");
    ready_mode = READY_HIGH;
    probe_finish("report counters after 10000 cycles");
    $display("report: %0d samples dropped, %0d expected from %0d taken, %0d processed, %0d flushed",
             probe_result(0), expected_dropped, samples_taken, plateau.reports[4][63:32], QUEUE_SAMPLES);
  endtask

  // run: reset
  task automatic run_reset();
    vector_case c;
    vector_case detector;
    logic [67:0] words[$];
    logic [63:0] decoys[$];
    int lengths[2];
    int spare;
    int taken_before;
    int reports_before;
    int discarded_before;

    load_case("detector_plateau", c);
    lengths = '{1, 5};

    // reset in mid-traffic with a report pending and a header being taken, which must not cut the next packet
    foreach (lengths[k]) begin
      reset_block(2, 1'b0, 1'b1);
      taken_before = words_taken;
      ready_mode = READY_HIGH;
      start_case(c);
      push_words(c.sample_words, 0);
      wait_cycles(400);
      ready_mode = READY_LOW;
      wait_cycles(300);
      discarded_before = words_discarded_at_reset;
      reports_before = matched_reports;
      reset_block(lengths[k], 1'b1, 1'b1);
      $display("reset: %0d-cycle reset at cycle %0d, rpt_valid high, %0d words taken (last one discarded), %0d reports",
               lengths[k], reset_start_cycle, words_taken - taken_before, reports_before);
      ready_mode = READY_HIGH;
      start_case(c);
      push_words(c.sample_words, 0);
      wait_reset_done("reset");
      if (!first_ready_offered)
        fail("reset: no word offered when in_ready rose");
      if (words_discarded_at_reset != discarded_before + 1)
        fail("reset: no header was taken at the reset edge");
      $display("reset: in_ready rose at cycle %0d, %0d cycles after the reset started, first word taken then",
               first_ready_cycle, first_ready_cycle - reset_start_cycle);
      end_case(c, $sformatf("detector_plateau after a %0d-cycle reset", lengths[k]), case_limit(c));

      // counters were cleared by the reset
      clear_checks();
      probe_clear();
      probe_add(OP_STAT, STAT_DROPPED, 16'd0, 1'b1);
      probe_add(OP_STAT, STAT_SKIPPED, 16'd0, 1'b1);
      for (int p = 0; p < 16 && probe_ops.size() < 14; p++)
        if (c.parameter_written[p])
          probe_add(OP_PAR, p, c.parameter_values[p], 1'b1);
      probe_send(0);
      probe_finish("reset counters");
    end

    // reset in a sample packet whose source goes on
    load_case("detector", detector);
    spare = 9;
    for (int p = 15; p >= 0; p--)
      if (!detector.parameter_written[p])
        spare = p;
    for (int i = 0; i < 64; i++)
      decoys.push_back(i % 2 == 0 ? {4'h6, 12'h0, 16'h0, 16'h0, 16'hc500} :
                                    {KIND_PARAMETERS, 12'h0, 16'h1, 16'h0, 8'h0, 8'(spare)});
    reset_block(2, 1'b0, 1'b1);
    ready_mode = READY_HIGH;
    start_case(detector);
    push_sample_packets(detector.payload, 0, 64, 64, no_release);
    push_sample_packets(decoys, 0, 64, 64, no_release);
    while (source_queue.size() > 44)
      @(posedge clk);
    reset_block(3, 1'b0, 1'b0);
    $display("reset: 3-cycle reset inside a sample packet at cycle %0d, source goes on", reset_start_cycle);
    stray_words_taken = 0;
    expect_case(detector);
    push_sample_packets(detector.payload, 64, 64, 64, no_release);
    push_words(detector.parameter_words, 0);
    push_words(detector.program_words, 0);
    push_words(detector.sample_words, 0);
    wait_reset_done("reset in a packet");
    end_case(detector, "detector after a reset inside a packet", case_limit(detector));
    $display("reset: %0d payload words discarded after the reset", stray_words_taken);
    clear_checks();
    probe_clear();
    probe_add(OP_STAT, STAT_DROPPED, 16'd128, 1'b1);
    probe_add(OP_STAT, STAT_SKIPPED, 16'd0, 1'b1);
    probe_add(OP_PAR, spare, detector.parameter_values[spare], 1'b1);
    probe_send(0);
    probe_finish("reset counters after the packet");
  endtask

  // run: stream
  task automatic run_stream();
    vector_case c;
    logic [95:0] bundles[$];
    logic [67:0] words[$];
    logic [15:0] values[16];
    int base;

    // back-pressure on both streams
    load_case("detector", c);
    reset_block(2, 1'b0, 1'b1);
    valid_percent = 70;
    ready_mode = READY_BURSTS;
    ready_burst_max = 24;
    $display("stream: detector with in_valid 70%% and rpt_ready in random bursts");
    start_case(c);
    push_words(c.sample_words, 0);
    end_case(c, "stream detector", case_limit(c) + 100 * c.reports.size());

    // low runs of at most 4 cycles keep every wait for pinld under 64 cycles, so no sample is dropped
    load_case("reports_burst", c);
    reset_block(2, 1'b0, 1'b1);
    ready_burst_max = 4;
    $display("stream: reports_burst with in_valid 70%% and rpt_ready in short random bursts");
    start_case(c);
    push_words(c.sample_words, 0);
    end_case(c, "stream reports_burst", case_limit(c) + 100 * c.reports.size());
    valid_percent = 100;
    ready_mode = READY_HIGH;

    // parameter writes while a loop reads p5
    reset_block(2, 1'b0, 1'b1);
    check_mode = CHECK_WALK;
    walk_values.push_back(16'h0);
    bundles.push_back(scalar_bundle(scalar_slot(OP_JUMP, 0, 0, 0), scalar_slot(OP_PAR, 1, 0, 5)));
    bundles.push_back(scalar_bundle(report_slot(1, 0), scalar_slot(OP_PAR, 1, 0, 5)));
    bundles.push_back(scalar_bundle(report_slot(1, 0), scalar_slot(OP_PAR, 1, 0, 5)));
    program_packet(bundles, 1'b1, words);
    push_words(words, 0);
    base = cycle + 80;
    for (int i = 1; i <= 8; i++) begin
      walk_values.push_back(16'(i * 16'h1357));
      words.delete();
      words.push_back(header_word(KIND_PARAMETERS, 1'b0, 3, 4));
      words.push_back({4'h0, 48'h0, 16'(random_word())});
      words.push_back({4'h0, 48'h0, 16'(i * 16'h1357)});
      words.push_back({4'h0, 48'h0, 16'(random_word())});
      push_words(words, base + 40 * i);
    end
    wait_source("parameter writes", 2000);
    wait_cycles(100);
    if (walk_index != 8 || matched_reports < 200)
      fail($sformatf("stream: par saw %0d of 8 written values in %0d reports", walk_index, matched_reports));
    $display("stream: par followed %0d parameter writes over %0d reports", walk_index, matched_reports);

    // packets that are skipped, cut or stray while the core is stopped
    reset_block(2, 1'b0, 1'b1);
    wait_reset_done("stream");
    expect_in_ready_high = 1'b1;
    valid_percent = 70;
    $display("stream: unknown kinds, cut packets and stray words while stopped");
    for (int i = 0; i < 16; i++)
      values[i] = 16'h0;
    words.delete();
    words.push_back(header_word(4'h0, 1'b0, 3, 0));
    words.push_back({4'h0, KIND_PARAMETERS, 12'h0, 16'h1, 24'h0, 8'h7});
    words.push_back({4'h0, 48'h0, 16'h7777});
    words.push_back({4'h0, KIND_SAMPLES, 12'h0, 16'h2, 32'h0});
    words.push_back(header_word(4'h5, 1'b0, 0, 0));
    words.push_back(header_word(4'hf, 1'b0, 2, 7));
    words.push_back({4'h0, KIND_PARAMETERS, 12'h0, 16'h1, 24'h0, 8'h7});
    words.push_back({4'h0, 48'h0, 16'h7777});
    words.push_back(header_word(KIND_SAMPLES, 1'b0, 5, 0));
    for (int i = 0; i < 5; i++)
      words.push_back({4'h0, random_word(), random_word()});
    words.push_back(header_word(KIND_PARAMETERS, 1'b0, 4, 14));
    for (int i = 0; i < 4; i++) begin
      values[(14 + i) % 16] = 16'(16'h0a11 * (i + 1));
      words.push_back({4'h0, 48'h0, values[(14 + i) % 16]});
    end
    words.push_back({4'h0, KIND_PARAMETERS, 12'h0, 16'h1, 24'h0, 8'h7});
    words.push_back({4'h0, 48'h0, 16'h7777});
    words.push_back({4'h0, 4'h6, 60'h0});
    words.push_back(header_word(KIND_SAMPLES, 1'b0, 6, 0));
    for (int i = 0; i < 3; i++)
      words.push_back({4'h0, random_word(), random_word()});
    words.push_back(header_word(KIND_PARAMETERS, 1'b0, 3, 3));
    values[3] = 16'h3c3c;
    values[4] = 16'h4b4b;
    words.push_back({4'h0, 48'h0, values[3]});
    words.push_back({4'h0, 48'h0, values[4]});
    push_words(words, 0);
    probe_clear();
    probe_add(OP_STAT, STAT_DROPPED, 16'd16, 1'b1);
    probe_add(OP_STAT, STAT_SKIPPED, 16'd5, 1'b1);
    probe_add(OP_STAT, STAT_FLAGS, 16'd0, 1'b1);
    probe_add(OP_STAT, STAT_INDEX, 16'd0, 1'b1);
    probe_add(OP_PAR, 14, values[14], 1'b1);
    probe_add(OP_PAR, 15, values[15], 1'b1);
    probe_add(OP_PAR, 0, values[0], 1'b1);
    probe_add(OP_PAR, 1, values[1], 1'b1);
    probe_add(OP_PAR, 3, values[3], 1'b1);
    probe_add(OP_PAR, 4, values[4], 1'b1);
    probe_add(OP_PAR, 5, 16'h0, 1'b1);
    probe_add(OP_PAR, 7, 16'h0, 1'b1);
    probe_add(OP_STAT, STAT_CONFLICTS, 16'h0, 1'b1);
    probe_send(0);
    wait_source("stream packets", 2000);
    expect_in_ready_high = 1'b0;
    valid_percent = 100;
    probe_finish("stream counters");
  endtask

  // main sequence
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vector_folder));
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    $display("%s: seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    // power-on reset of four edges
    while (reset_edges_left > 0 || reset_history != 2'b11)
      @(posedge clk);

    // the core monitor, bound in where the bench is built with it
    monitor_on = bound;
    if (MONITOR_BUILT && !monitor_on)
      fail("the bench was built with CORE_MONITOR, but no core monitor is bound into misima_sync");
    if (!monitor_on)
      $display("%s: no core monitor, so pinld waits and restart traces are not checked", test_name);

    case (test_name)
      "workload": run_workload();
      "rate80": run_rate80();
      "random": run_random();
      "directed": run_directed();
      "stall": run_stall();
      "restart": run_restart();
      "report": run_report();
      "reset": run_reset();
      "stream": run_stream();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(10);
    finish_run();
  end

endmodule
