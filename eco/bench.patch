--- a/model/gen_vectors.py
+++ b/model/gen_vectors.py
@@ -33,6 +33,7 @@
 TRACE_BUNDLES = 30
 STOP_SWEEP = 20
 TRACE_KINDS = {"bundle": 1, "scalar": 2, "vector": 3}
+TRIGGER_SPACING = 3
 
 # Short training sequence, IEEE Std 802.11a clause 17.3.3 (PLCP preamble),
 # subcarriers -26 to 26, scaled by sqrt(13/6) and multiplied by (1+j)
@@ -269,6 +270,13 @@
         if trace_lines(other.trace, TRACE_BUNDLES) != trace:
             raise GenerationError("the trace depends on state that reset leaves undefined")
 
+    # Each trig raises rpt_trigger for two cycles, and the bench counts separate pulses of two cycles, so trig
+    # bundles closer than three bundles, whose pulses would join, are refused
+    spacing = [b - a for a, b in zip(core.trigger_steps, core.trigger_steps[1:])]
+    if spacing and min(spacing) < TRIGGER_SPACING:
+        raise GenerationError("trig bundles %d bundles apart, whose pulses join; at least %d are needed"
+                              % (min(spacing), TRIGGER_SPACING))
+
     # Collisions and broadcast conflicts only where the case means them
     if "flags" in case and core.flags != case["flags"]:
         raise GenerationError("status flags %d, the program means %d" % (core.flags, case["flags"]))
--- a/model/misima.py
+++ b/model/misima.py
@@ -217,6 +217,7 @@
         self.reports = []
         self.report_vectors = []
         self.triggers = 0
+        self.trigger_steps = []
         self.vectors_taken = 0
         self.pinld_steps = []
         self.events = None
@@ -451,6 +452,7 @@
                 self.report_space -= 1
         if trigger:
             self.triggers += 1
+            self.trigger_steps.append(self.step_count)
         if self.events is not None:
             self.events.append((address, collision, broadcast_conflict, bank_conflict))
 
--- a/tb/core_monitor.sv
+++ b/tb/core_monitor.sv
@@ -14,6 +14,7 @@
   input logic                         bundle_valid,
   input logic                         ex_valid,
   input logic                         pinld_op,
+  input logic [4:0]                   s1_op,
   input logic [$clog2(4*LANES+1)-1:0] sample_count,
   input logic                         load_valid,
   input logic                         multiply_valid_2,
@@ -97,6 +98,14 @@
     traced_bundles <= bundles_since_restart;
   end
 
+  // Trig bundles that leave EX, a trig that a stop flushes from EX, and the edge at which the stop clears
+  // the pipeline
+  always @(posedge clk) begin
+    trigger_left <= executes && s1_op == 5'd27;
+    trigger_flushed <= core_flush && ex_valid && s1_op == 5'd27;
+    stop_flushed <= core_flush;
+  end
+
   // Length of every pinld wait for samples, the samples queued when it began and what was in flight
   // throughout
   int unsigned wait_cycles = 0;
@@ -183,6 +192,7 @@
   .bundle_valid        (u_decode.bundle_valid),
   .ex_valid            (ex_valid),
   .pinld_op            (u_decode.pinld_op),
+  .s1_op               (u_decode.s1_op),
   .sample_count        (sample_count),
   .load_valid          (load_valid),
   .multiply_valid_2    (u_decode.multiply_valid_2),
--- a/tb/misima_sync_tb.sv
+++ b/tb/misima_sync_tb.sv
@@ -40,6 +40,11 @@
   int pinld_done = 0;
   int load_hits[COVERED_WAITS] = '{0, 0, 0};
   int multiply_hits[COVERED_WAITS] = '{0, 0, 0};
+
+  // Set at each edge: a trig bundle left EX, a stop flushed a trig from EX, a stop cleared the pipeline
+  bit trigger_left = 1'b0;
+  bit trigger_flushed = 1'b0;
+  bit stop_flushed = 1'b0;
 endpackage
 
 module misima_sync_tb;
@@ -56,6 +61,7 @@
   localparam int HEX_DEPTH = 65536;
   localparam logic [67:0] HEX_EMPTY = 68'h8_0000_0000_0000_0000;
   localparam int MAX_ERRORS = 20;
+  localparam int TRIGGER_RULE_SHOWN = 4;
   localparam int TRACE_DEPTH = 4096;
   localparam logic [RECORD_BITS-1:0] TRACE_EMPTY = {4'hf, {(RECORD_BITS - 4){1'b0}}};
 
@@ -63,10 +69,13 @@
   localparam logic [3:0] KIND_SAMPLES = 4'd1;
   localparam logic [3:0] KIND_PROGRAM = 4'd2;
   localparam logic [3:0] KIND_PARAMETERS = 4'd3;
+  localparam int OP_ADDI = 3;
   localparam int OP_PAR = 11;
   localparam int OP_STAT = 12;
+  localparam int OP_PINLD = 19;
   localparam int OP_JUMP = 20;
   localparam int OP_REPORT = 26;
+  localparam int OP_TRIG = 27;
 
   // stat numbers
   localparam int STAT_FLAGS = 0;
@@ -344,6 +353,14 @@
     return scalar_slot(OP_REPORT, 0, rs, rt << 7);
   endfunction
 
+  function automatic logic [95:0] trig_bundle();
+    return scalar_bundle(scalar_slot(OP_TRIG, 0, 0, 0), '0);
+  endfunction
+
+  function automatic logic [95:0] jump_bundle(input int address);
+    return scalar_bundle(scalar_slot(OP_JUMP, 0, 0, address), '0);
+  endfunction
+
   task automatic program_packet(input logic [95:0] bundles[$], input bit restart, output logic [67:0] words[$]);
     words.delete();
     words.push_back(header_word(KIND_PROGRAM, restart, 2 * bundles.size(), 0));
@@ -476,11 +493,34 @@
   int ignored_reports = 0;
   logic [15:0] walk_values[$];
   int walk_index = 0;
-  int trigger_count = 0;
   logic [63:0] history_words[$];
   int history_cycles[$];
   int history_samples[$];
 
+  // trigger pulses since the last clear, and the high cycles, trig exits and stops of the whole run
+  int trigger_count = 0;
+  int trigger_odd_pulses = 0;
+  string trigger_lengths = "";
+  int trigger_run = 0;
+  bit trigger_run_kept = 1'b0;
+  int trigger_pulses = 0;
+  int trigger_high_cycles[$];
+  int trigger_exit_cycles[$];
+  int trigger_flush_cycles[$];
+  int stop_cycles[$];
+  bit trigger_rule_on = 1'b0;
+  bit trigger_left_before = 1'b0;
+  bit reset_edge_before = 1'b1;
+  int trigger_rule_misses = 0;
+
+  // A pulse that is high at the clear is not counted
+  task automatic clear_trigger_pulses();
+    trigger_count = 0;
+    trigger_odd_pulses = 0;
+    trigger_lengths = "";
+    trigger_run_kept = 1'b0;
+  endtask
+
   task automatic clear_checks();
     check_mode = CHECK_LIST;
     expect_words.delete();
@@ -493,7 +533,7 @@
     ignored_reports = 0;
     walk_values.delete();
     walk_index = 0;
-    trigger_count = 0;
+    clear_trigger_pulses();
     history_words.delete();
     history_cycles.delete();
     history_samples.delete();
@@ -546,6 +586,9 @@
   // reset control
   int reset_armed_edges = 0;
   bit reset_when_busy = 1'b0;
+  int reset_pulse_number = 0;
+  int reset_pulse_cycle = 0;
+  int reset_pulse_wait = 0;
   int reset_edges_left = 4;
   bit reset_started = 1'b0;
   int reset_start_cycle = 0;
@@ -585,13 +628,75 @@
                             rpt_data, rpt_valid));
   endtask
 
+  // Follow the pulses of rpt_trigger at the ports
+  task automatic note_trigger();
+    if (rpt_trigger === 1'b1) begin
+      if (trigger_run == 0) begin
+        trigger_pulses++;
+        trigger_run_kept = 1'b1;
+      end
+      trigger_run++;
+      trigger_high_cycles.push_back(cycle);
+    end else if (trigger_run > 0) begin
+      if (trigger_run_kept) begin
+        trigger_lengths = {trigger_lengths, trigger_count > 0 ? ", " : "", $sformatf("%0d", trigger_run)};
+        trigger_count++;
+        if (trigger_run != 2)
+          trigger_odd_pulses++;
+      end
+      trigger_run = 0;
+    end
+  endtask
+
+  // rpt_trigger is high in the cycle after edge n if a trig bundle left EX at edge n or n - 1 and no edge from
+  // that one to n sampled rst_n low or had the internal reset high. The monitor shows the bundles, and an edge
+  // is in reset when it or the edge before sampled rst_n low.
+  task automatic check_trigger_rule();
+    bit reset_edge;
+    bit expected;
+    string cause;
+    reset_edge = reset_history != 2'b11;
+    if (trigger_left)
+      trigger_exit_cycles.push_back(cycle);
+    if (trigger_flushed)
+      trigger_flush_cycles.push_back(cycle);
+    if (stop_flushed)
+      stop_cycles.push_back(cycle);
+    expected = (trigger_left && !reset_edge) || (trigger_left_before && !reset_edge_before && !reset_edge);
+    if (rpt_trigger !== expected) begin
+      trigger_rule_misses++;
+      cause = trigger_left && trigger_left_before ? "trig bundles left EX at this edge and the one before" :
+              trigger_left ? "a trig bundle left EX at this edge" :
+              trigger_left_before ? "a trig bundle left EX at the edge before" :
+              "no trig bundle left EX at this edge or the one before";
+      if (reset_edge || reset_edge_before)
+        cause = {cause, ", with a reset edge"};
+      if (trigger_rule_misses <= TRIGGER_RULE_SHOWN)
+        fail($sformatf("trigger rule: rpt_trigger %b where %0s, expected %b", rpt_trigger, cause, expected));
+    end
+    trigger_left_before = trigger_left;
+    reset_edge_before = reset_edge;
+  endtask
+
+  task automatic trigger_rule_summary();
+    if (trigger_rule_misses > TRIGGER_RULE_SHOWN) begin
+      error_count++;
+      $display("ERROR cycle %0d: trigger rule: %0d cycles of rpt_trigger in all break it", cycle,
+               trigger_rule_misses);
+    end else if (trigger_rule_on && trigger_rule_misses == 0) begin
+      $display("%s: rpt_trigger followed the trigger rule on every cycle, %0d trig bundles left EX", test_name,
+               trigger_exit_cycles.size());
+    end
+  endtask
+
   // Drive every input and sample every output at the falling edge. Outputs are registers, so the
   // transfers of the next rising edge are known here without a race against the design.
   always @(negedge clk) begin : cycle_driver
     cycle++;
     check_ports();
-    if (rpt_trigger === 1'b1)
-      trigger_count++;
+    note_trigger();
+    if (trigger_rule_on)
+      check_trigger_rule();
     if (cycle > watchdog_cycles) begin
       fail($sformatf("watchdog: %0d cycles passed", watchdog_cycles));
       finish_run();
@@ -620,11 +725,22 @@
     if (expect_in_ready_high && in_valid && in_ready !== 1'b1)
       fail("in_ready low while the core is stopped");
 
-    // start a requested reset
+    // start a requested reset, when busy or in a chosen cycle of a chosen trigger pulse
+    if (reset_armed_edges > 0 && reset_pulse_cycle > 0)
+      reset_pulse_wait++;
+    if (reset_pulse_wait > 1000) begin
+      fail($sformatf("reset: no cycle %0d in trigger pulse %0d to start the reset in, so it starts now",
+                     reset_pulse_cycle, reset_pulse_number));
+      reset_pulse_cycle = 0;
+      reset_pulse_wait = 0;
+    end
     if (reset_armed_edges > 0 &&
-        (!reset_when_busy || (in_valid && in_first && in_ready === 1'b1 && rpt_valid === 1'b1))) begin
+        (!reset_when_busy || (in_valid && in_first && in_ready === 1'b1 && rpt_valid === 1'b1)) &&
+        (reset_pulse_cycle == 0 || (trigger_pulses == reset_pulse_number && trigger_run == reset_pulse_cycle))) begin
       reset_edges_left = reset_armed_edges;
       reset_armed_edges = 0;
+      reset_pulse_cycle = 0;
+      reset_pulse_wait = 0;
       reset_start_cycle = cycle;
       reset_started = 1'b1;
       watch_first_ready = 1'b1;
@@ -719,6 +835,102 @@
     end
   endtask
 
+  // trigger cycles of the directed programs, printed as ranges such as 10 to 12, 15
+  function automatic string cycle_list(input int cycles[$]);
+    string line;
+    int start;
+    if (cycles.size() == 0)
+      return "none";
+    line = "";
+    start = 0;
+    for (int i = 1; i <= cycles.size(); i++) begin
+      if (i < cycles.size() && cycles[i] == cycles[i - 1] + 1)
+        continue;
+      if (line.len() > 0)
+        line = {line, ", "};
+      line = {line, i - 1 > start ? $sformatf("%0d to %0d", cycles[start], cycles[i - 1]) :
+                                    $sformatf("%0d", cycles[start])};
+      start = i;
+    end
+    return line;
+  endfunction
+
+  function automatic string high_list(input int first, input int last);
+    int seen[$];
+    foreach (trigger_high_cycles[i])
+      if (trigger_high_cycles[i] >= first && trigger_high_cycles[i] <= last)
+        seen.push_back(trigger_high_cycles[i]);
+    return cycle_list(seen);
+  endfunction
+
+  function automatic int first_high_after(input int after);
+    foreach (trigger_high_cycles[i])
+      if (trigger_high_cycles[i] > after)
+        return trigger_high_cycles[i];
+    return -1;
+  endfunction
+
+  task automatic exits_between(input int first, input int last, output int exits[$]);
+    exits.delete();
+    foreach (trigger_exit_cycles[i])
+      if (trigger_exit_cycles[i] >= first && trigger_exit_cycles[i] <= last)
+        exits.push_back(trigger_exit_cycles[i]);
+  endtask
+
+  // Between first and last, rpt_trigger must be high in exactly count pulses of length cycles, the first from
+  // start and each period cycles after the one before. The expectations are checked together, so that the
+  // checking code is compiled once for each directed program.
+  string pulse_names[$];
+  int pulse_windows[$][2];
+  int pulse_shapes[$][4];
+
+  task automatic expect_pulses(input string what, input int first, input int last, input int start,
+                               input int length, input int count = 1, input int period = 0);
+    int window[2];
+    int shape[4];
+    window = '{first, last};
+    shape = '{start, length, count, period};
+    pulse_names.push_back(what);
+    pulse_windows.push_back(window);
+    pulse_shapes.push_back(shape);
+  endtask
+
+  task automatic check_pulses();
+    int seen[$];
+    int expected[$];
+    int first;
+    int last;
+    bit same;
+    foreach (pulse_names[k]) begin
+      first = pulse_windows[k][0];
+      last = pulse_windows[k][1];
+      seen.delete();
+      expected.delete();
+      foreach (trigger_high_cycles[i])
+        if (trigger_high_cycles[i] >= first && trigger_high_cycles[i] <= last)
+          seen.push_back(trigger_high_cycles[i]);
+      for (int pulse = 0; pulse < pulse_shapes[k][2]; pulse++)
+        for (int i = 0; i < pulse_shapes[k][1]; i++)
+          expected.push_back(pulse_shapes[k][0] + pulse * pulse_shapes[k][3] + i);
+      same = seen.size() == expected.size();
+      foreach (seen[i])
+        if (same && seen[i] != expected[i])
+          same = 1'b0;
+      if (!same)
+        fail($sformatf("%s: rpt_trigger high in cycles %0s of %0d to %0d, expected %0s", pulse_names[k],
+                       cycle_list(seen), first, last, cycle_list(expected)));
+      else if (pulse_shapes[k][2] > 1)
+        $display("%s: rpt_trigger high in %0d pulses of %0d cycles, %0d cycles apart from cycle %0d, of %0d to %0d",
+                 pulse_names[k], pulse_shapes[k][2], pulse_shapes[k][1], pulse_shapes[k][3], pulse_shapes[k][0], first,
+                 last);
+      else
+        $display("%s: rpt_trigger high in cycles %0s of %0d to %0d", pulse_names[k], cycle_list(seen), first, last);
+    end
+    pulse_names.delete();
+    pulse_windows.delete();
+    pulse_shapes.delete();
+  endtask
+
   // run a case from reset with the stream order parameters, program, samples
   task automatic expect_case(input vector_case c);
     clear_checks();
@@ -732,11 +944,13 @@
     push_words(c.program_words, 0);
   endtask
 
+  // The generator keeps trig bundles three or more bundles apart, so every pulse of a case has two cycles
   task automatic end_case(input vector_case c, input string what, input int limit);
     wait_reports(what, limit);
     wait_cycles(300);
-    if (trigger_count != c.info[4])
-      fail($sformatf("%s: %0d trigger pulses, expected %0d", what, trigger_count, c.info[4]));
+    if (trigger_count != c.info[4] || trigger_odd_pulses > 0)
+      fail($sformatf("%s: %0d trigger pulses of %0s cycles, expected %0d of 2 cycles", what, trigger_count,
+                     trigger_count > 0 ? trigger_lengths : "no", c.info[4]));
     $display("%s: %0d reports matched, %0d trigger pulses, cycle %0d", what, matched_reports, trigger_count, cycle);
   endtask
 
@@ -1094,6 +1308,73 @@
       end
       end_case(c, names[i], case_limit(c));
     end
+    directed_triggers();
+  endtask
+
+  // Trig bundles one and two cycles apart, then a trig frozen in EX in the bundle of a pinld that waits
+  task automatic directed_triggers();
+    logic [95:0] bundles[$];
+    logic [67:0] words[$];
+    logic [63:0] payload[$];
+    int exits[$];
+    int starts[3];
+    int first;
+    int last;
+    int sample_cycle;
+
+    reset_block(3, 1'b0, 1'b1);
+    ready_mode = READY_HIGH;
+    $display("directed: trig bundles one and two cycles apart, then one frozen in EX");
+    for (int address = 0; address < 18; address++)
+      bundles.push_back('0);
+    bundles[0] = trig_bundle();
+    bundles[1] = trig_bundle();
+    bundles[5] = trig_bundle();
+    bundles[7] = trig_bundle();
+    bundles[11] = scalar_bundle(scalar_slot(OP_TRIG, 0, 0, 0), scalar_slot(OP_PINLD, 4, 0, 0));
+    bundles[15] = jump_bundle(15);
+    first = cycle;
+    program_packet(bundles, 1'b1, words);
+    push_words(words, 0);
+    wait_source("directed trig program", 2000);
+
+    // hold the samples back, so that the pinld waits in EX for about 50 cycles
+    wait_cycles(60);
+    payload.push_back(64'h0004_0003_0002_0001);
+    payload.push_back(64'h0008_0007_0006_0005);
+    push_sample_packets(payload, 0, 2, 2, no_release);
+    wait_source("directed trig samples", 200);
+    sample_cycle = last_take_cycle;
+    wait_cycles(40);
+    last = cycle;
+
+    // take the pulse starts from the monitor's exits, else from the first pulse and the program
+    if (trigger_rule_on) begin
+      exits_between(first, last, exits);
+      if (exits.size() != 5 || exits[1] != exits[0] + 1 || exits[2] != exits[0] + 5 || exits[3] != exits[2] + 2) begin
+        fail($sformatf("directed: trig bundles left EX in cycles %0s, not those of bundles 0, 1, 5 and 7 in a row and of 11 after its samples",
+                       cycle_list(exits)));
+        return;
+      end
+      starts = '{exits[0], exits[2], exits[4]};
+    end else begin
+      starts[0] = first_high_after(first);
+      starts[1] = starts[0] + 5;
+      starts[2] = first_high_after(starts[0] + 8);
+    end
+    if (starts[0] < 0 || starts[2] <= sample_cycle) begin
+      fail($sformatf("directed: rpt_trigger high in cycles %0s of %0d to %0d, none after the samples taken in cycle %0d",
+                     high_list(first, last), first, last, sample_cycle));
+      return;
+    end
+    expect_pulses("directed: trig bundles one cycle apart", first, starts[0] + 3, starts[0], 3);
+    expect_pulses("directed: trig bundles two cycles apart", starts[0] + 4, starts[1] + 4, starts[1], 4);
+    expect_pulses("directed: trig in a bundle frozen in EX", starts[1] + 5, last, starts[2], 2);
+    check_pulses();
+    if (monitor_on && (waits.size() == 0 || waits[$].address != 11 || waits[$].cycles == 0))
+      fail("directed: the trig bundle with the pinld was never frozen in EX");
+    else if (monitor_on)
+      $display("directed: the frozen trig bundle waited %0d cycles in EX for its samples", waits[$].cycles);
   endtask
 
   // run: stall
@@ -1412,7 +1693,7 @@
       fail("restart: the core reported after a program write without restart");
     if (monitor_on && restarts != first_restart)
       fail("restart: the core restarted after a program write without restart");
-    trigger_count = 0;
+    clear_trigger_pulses();
     foreach (new_case.reports[i])
       expect_report(new_case.reports[i], '1);
     push_word(header_word(KIND_PROGRAM, 1'b1, 0, 0), 0);
@@ -1430,6 +1711,103 @@
     probe_send(0);
     probe_finish("restart counters");
     run_flush();
+    restart_triggers();
+  endtask
+
+  // Stop a loop that runs a trig every five bundles at ten consecutive cycles, so that the stop falls in
+  // either cycle of a pulse and flushes a trig from EX
+  task automatic restart_triggers();
+    logic [95:0] bundles[$];
+    logic [67:0] words[$];
+    int exits[$];
+    int hits[3];
+    int first;
+    int last;
+    int start;
+    int count;
+    int stop;
+    int stops;
+    int flushed;
+    int previous;
+    string what;
+
+    hits = '{0, 0, 0};
+    bundles.push_back(trig_bundle());
+    bundles.push_back('0);
+    bundles.push_back(jump_bundle(0));
+    bundles.push_back('0);
+    bundles.push_back('0);
+    $display("restart: a program packet stops a trig loop at 10 consecutive cycles");
+    for (int offset = 0; offset < 10; offset++) begin
+      reset_block(2, 1'b0, 1'b1);
+      ready_mode = READY_HIGH;
+      program_packet(bundles, 1'b1, words);
+      push_words(words, 0);
+      wait_source("restart trig loop", 2000);
+      first = last_take_cycle;
+      push_word(header_word(KIND_PROGRAM, 1'b0, 0, 0), last_take_cycle + 40 + offset);
+      wait_source("restart stop of the trig loop", 200);
+      wait_cycles(30);
+      last = cycle;
+
+      // pulses every five cycles up to the stop, from the monitor's exits, else from the port
+      what = "restart: trig loop stopped by a program packet";
+      if (trigger_rule_on) begin
+        exits_between(first, last, exits);
+        stops = 0;
+        foreach (stop_cycles[i])
+          if (stop_cycles[i] >= first && stop_cycles[i] <= last) begin
+            stop = stop_cycles[i];
+            stops++;
+          end
+        flushed = 0;
+        foreach (trigger_flush_cycles[i])
+          if (trigger_flush_cycles[i] == stop)
+            flushed++;
+        if (exits.size() == 0 || stops != 1 || exits[exits.size() - 1] >= stop) begin
+          fail($sformatf("restart: trig bundles left EX in cycles %0s with %0d stops", cycle_list(exits), stops));
+          continue;
+        end
+        foreach (exits[i])
+          if (exits[i] != exits[0] + 5 * i)
+            fail($sformatf("restart: trig bundles left EX in cycles %0s, not every five cycles", cycle_list(exits)));
+        if (flushed > 0) begin
+          what = "restart: trig in EX flushed by a program packet";
+          hits[2]++;
+        end else if (stop == exits[exits.size() - 1] + 1) begin
+          what = "restart: program packet that stops the core in the first cycle of a pulse";
+          hits[0]++;
+        end else if (stop == exits[exits.size() - 1] + 2) begin
+          what = "restart: program packet that stops the core in the second cycle of a pulse";
+          hits[1]++;
+        end
+        start = exits[0];
+        count = exits.size();
+      end else begin
+        start = first_high_after(first);
+        count = 0;
+        previous = -2;
+        foreach (trigger_high_cycles[i])
+          if (trigger_high_cycles[i] >= first && trigger_high_cycles[i] <= last) begin
+            if (trigger_high_cycles[i] != previous + 1)
+              count++;
+            previous = trigger_high_cycles[i];
+          end
+      end
+      if (start < 0) begin
+        fail("restart: the trig loop gave no pulse");
+        continue;
+      end
+      expect_pulses($sformatf("%s, offset %0d", what, offset), first, last, start, 2, count, 5);
+      check_pulses();
+    end
+    if (trigger_rule_on) begin
+      if (hits[0] == 0 || hits[1] == 0 || hits[2] == 0)
+        fail($sformatf("restart: stops in the first cycle of a pulse %0d, in the second %0d, flushing a trig %0d; each must occur",
+                       hits[0], hits[1], hits[2]));
+      $display("restart: %0d stops in the first cycle of a pulse, %0d in the second, %0d flushed a trig from EX",
+               hits[0], hits[1], hits[2]);
+    end
   endtask
 
   // stop a program whose last bundle waits on samples or on a full report path
@@ -1549,6 +1927,77 @@
     probe_finish("report counters after 10000 cycles");
     $display("report: %0d samples dropped, %0d expected from %0d taken, %0d processed, %0d flushed",
              probe_result(0), expected_dropped, samples_taken, plateau.reports[4][63:32], QUEUE_SAMPLES);
+    report_triggers();
+  endtask
+
+  // Trig while rpt_ready is low, with the report path empty and then full, and behind a report that waited
+  task automatic report_triggers();
+    logic [95:0] bundles[$];
+    logic [67:0] words[$];
+    int exits[$];
+    int starts[3];
+    int first;
+    int last;
+    int ready_cycle;
+
+    reset_block(2, 1'b0, 1'b1);
+    ready_mode = READY_LOW;
+    $display("report: trig with rpt_ready low, on an empty and on a full report path");
+    for (int address = 0; address < 18; address++)
+      bundles.push_back('0);
+    bundles[0] = scalar_bundle(scalar_slot(OP_ADDI, 1, 0, 'h111), scalar_slot(OP_ADDI, 2, 0, 'h222));
+    bundles[1] = trig_bundle();
+    bundles[4] = scalar_bundle(report_slot(1, 2), '0);
+    bundles[5] = scalar_bundle(report_slot(2, 1), '0);
+    bundles[6] = scalar_bundle(report_slot(1, 1), '0);
+    bundles[7] = scalar_bundle(report_slot(2, 2), '0);
+    bundles[8] = trig_bundle();
+    bundles[11] = scalar_bundle(report_slot(1, 2), '0);
+    bundles[12] = trig_bundle();
+    bundles[15] = jump_bundle(15);
+    expect_report(64'h0000_0000_0111_0222, '1);
+    expect_report(64'h0000_0000_0222_0111, '1);
+    expect_report(64'h0000_0000_0111_0111, '1);
+    expect_report(64'h0000_0000_0222_0222, '1);
+    expect_report(64'h0000_0000_0111_0222, '1);
+    first = cycle;
+    program_packet(bundles, 1'b1, words);
+    push_words(words, 0);
+    wait_source("report trig program", 2000);
+
+    // the four reports fill the path, so the fifth waits in EX until rpt_ready rises
+    wait_cycles(100);
+    if (matched_reports != 0)
+      fail("report: a word moved while rpt_ready was low");
+    ready_cycle = cycle;
+    ready_mode = READY_HIGH;
+    wait_reports("report trig program", 500);
+    wait_cycles(40);
+    last = cycle;
+
+    if (trigger_rule_on) begin
+      exits_between(first, last, exits);
+      if (exits.size() != 3 || exits[1] != exits[0] + 7 || exits[2] <= ready_cycle) begin
+        fail($sformatf("report: trig bundles left EX in cycles %0s, not those of bundles 1 and 8 in a row and of 12 after cycle %0d",
+                       cycle_list(exits), ready_cycle));
+        return;
+      end
+      starts = '{exits[0], exits[1], exits[2]};
+    end else begin
+      starts[0] = first_high_after(first);
+      starts[1] = starts[0] + 7;
+      starts[2] = first_high_after(starts[1] + 1);
+    end
+    if (starts[0] < 0 || starts[2] <= ready_cycle) begin
+      fail($sformatf("report: rpt_trigger high in cycles %0s of %0d to %0d, none after rpt_ready rose in cycle %0d",
+                     high_list(first, last), first, last, ready_cycle));
+      return;
+    end
+    expect_pulses("report: trig while rpt_ready is low", first, starts[0] + 2, starts[0], 2);
+    expect_pulses("report: trig while rpt_ready is low and the report path is full", starts[0] + 3, starts[1] + 2,
+                  starts[1], 2);
+    expect_pulses("report: trig behind a report that waited on the full path", starts[1] + 3, last, starts[2], 2);
+    check_pulses();
   endtask
 
   // run: reset
@@ -1639,6 +2088,82 @@
     probe_add(OP_PAR, spare, detector.parameter_values[spare], 1'b1);
     probe_send(0);
     probe_finish("reset counters after the packet");
+    reset_triggers();
+  endtask
+
+  // Resets that start in the first or the second cycle of a pulse, of one trig or of two joined, each
+  // followed at once by a program whose first bundle is a trig
+  task automatic reset_triggers();
+    string names[4];
+    logic [95:0] bundles[$];
+    logic [67:0] words[$];
+    int exits[$];
+    int taken;
+    int start;
+    int cut_start;
+    int cut_cycles;
+
+    names = '{"reset: reset in the first cycle of a pulse", "reset: reset in the second cycle of a pulse",
+              "reset: reset in the first cycle of a joined pulse", "reset: reset in the second cycle of a joined pulse"};
+    reset_block(2, 1'b0, 1'b1);
+    ready_mode = READY_HIGH;
+    $display("reset: resets in either cycle of a trigger pulse, each followed by a trig in the first bundle");
+    for (int k = 0; k <= 4; k++) begin
+      bundles.delete();
+      for (int address = 0; address < 10; address++)
+        bundles.push_back('0);
+      bundles[0] = trig_bundle();
+      bundles[4] = trig_bundle();
+      if (k == 2 || k == 3)
+        bundles[5] = trig_bundle();
+      bundles[7] = jump_bundle(7);
+
+      // start the reset in the chosen cycle of the second pulse
+      if (k < 4) begin
+        reset_pulse_number = trigger_pulses + 2;
+        reset_pulse_cycle = k % 2 + 1;
+      end
+      program_packet(bundles, 1'b1, words);
+      push_words(words, 0);
+      wait_source("reset trig program", 2000);
+      taken = last_take_cycle;
+      if (k < 4) begin
+        reset_block(2, 1'b0, 1'b1);
+        wait_cycles(1);
+      end else begin
+        wait_cycles(40);
+      end
+
+      // first pulse from the monitor's exit, else from the port
+      if (trigger_rule_on) begin
+        exits_between(taken, cycle, exits);
+        if (exits.size() < 2 || exits[1] != exits[0] + 4) begin
+          fail($sformatf("reset: trig bundles left EX in cycles %0s, not at 0 and 4 of the program",
+                         cycle_list(exits)));
+          return;
+        end
+        start = exits[0];
+      end else begin
+        start = first_high_after(taken);
+      end
+      if (start < 0) begin
+        fail("reset: no trigger pulse from the program after the reset");
+        return;
+      end
+
+      // the pulse cut by the reset before, and nothing after it until this program's first trig
+      if (k > 0)
+        expect_pulses(names[k - 1], cut_start - 1, start - 1, cut_start, cut_cycles);
+      expect_pulses("reset: trig in the first bundle after a reset", start - 1, start + 2, start, 2);
+      cut_start = start + 4;
+      cut_cycles = k % 2 + 1;
+      if (k < 4 && reset_start_cycle != cut_start + cut_cycles - 1)
+        fail($sformatf("%s: the reset started in cycle %0d, the pulse in cycle %0d", names[k], reset_start_cycle,
+                       cut_start));
+      if (k == 4)
+        expect_pulses("reset: trig pulse with no reset", cut_start - 1, cycle, cut_start, 2);
+      check_pulses();
+    end
   endtask
 
   // run: stream
@@ -1768,10 +2293,12 @@
 
     // the core monitor, bound in where the bench is built with it
     monitor_on = bound;
+    trigger_rule_on = bound;
     if (MONITOR_BUILT && !monitor_on)
       fail("the bench was built with CORE_MONITOR, but no core monitor is bound into misima_sync");
     if (!monitor_on)
-      $display("%s: no core monitor, so pinld waits and restart traces are not checked", test_name);
+      $display("%s: no core monitor, so pinld waits, restart traces and the trigger rule of every cycle are not checked",
+               test_name);
 
     case (test_name)
       "workload": run_workload();
@@ -1786,6 +2313,7 @@
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(10);
+    trigger_rule_summary();
     finish_run();
   end
 
