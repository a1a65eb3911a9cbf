// Core monitor of the testbench

module core_monitor #(
  parameter int LANES = 4
) (
  input logic                         clk,
  input logic                         reset,
  input logic                         freeze,
  input logic                         core_run,
  input logic                         core_flush,
  input logic                         core_restart,
  input logic [7:0]                   fetch_address,
  input logic                         fetch_valid,
  input logic                         bundle_valid,
  input logic                         ex_valid,
  input logic                         pinld_op,
  input logic [$clog2(4*LANES+1)-1:0] sample_count,
  input logic                         load_valid,
  input logic                         multiply_valid_2,
  input logic                         multiply_valid_3,
  input logic [1:0]                   scalar_write_enable,
  input logic [1:0][3:0]              scalar_write_address,
  input logic [15:0]                  s1_result,
  input logic [15:0]                  s2_result,
  input logic [2:0]                   write_enable,
  input logic [2:0][1:0]              write_address,
  input logic [2:0][32*LANES-1:0]     write_data
);

  import core_monitor_results::*;

  localparam int VECTOR_BITS = 32 * LANES;
  localparam int PRINTED_HITS = 8;

  // Addresses of the bundles in DE and EX, moved with the pipeline's own enables
  logic [7:0] decode_address;
  logic [7:0] execute_address;
  logic       executes;

  assign executes = ex_valid && !freeze;

  always_ff @(posedge clk) begin
    if (!freeze && fetch_valid)
      decode_address <= fetch_address;
    if (!freeze && bundle_valid)
      execute_address <= decode_address;
  end

  // Trace of the bundles that leave EX and the register writes at the same edge
  int unsigned bundles_since_restart = 0;
  int          last_address = -1;

  function automatic logic [RECORD_BITS-1:0] record(input logic [3:0] kind, input logic [3:0] register,
                                                    input logic [7:0] address, input logic [VECTOR_BITS-1:0] value);
    return {kind, register, address, VALUE_BITS'(value)};
  endfunction

  task automatic keep(input logic [RECORD_BITS-1:0] entry);
    if (bundles_since_restart <= TRACE_LIMIT)
      trace.push_back(entry);
  endtask

  always @(posedge clk) begin
    if (reset) begin
      bundles_since_restart = 0;
      last_address = -1;
      trace.delete();
    end else if (core_restart) begin
      restarts <= restarts + 1;
      bundles_since_restart = 0;
      last_address = -1;
      trace.delete();
    end else begin
      if (executes) begin
        bundles_since_restart++;
        last_address = int'(execute_address);
        keep(record(RECORD_BUNDLE, 4'd0, execute_address, '0));
      end else if ((|scalar_write_enable) || (|write_enable)) begin
        keep(record(RECORD_NO_BUNDLE, 4'd0, 8'd0, '0));
      end

      // Keep the S2 write alone where both slots write one register
      if (scalar_write_enable[0] && !(scalar_write_enable[1] && scalar_write_address[1] == scalar_write_address[0]))
        keep(record(RECORD_SCALAR, scalar_write_address[0], 8'd0, VECTOR_BITS'(s1_result)));
      if (scalar_write_enable[1])
        keep(record(RECORD_SCALAR, scalar_write_address[1], 8'd0, VECTOR_BITS'(s2_result)));
      for (int file = 0; file < 3; file++)
        if (write_enable[file])
          keep(record(RECORD_VECTOR, {2'(file + 1), write_address[file]}, 8'd0, write_data[file]));

      // Note the last bundle before a stop
      if (core_flush) begin
        stop_addresses.push_back(last_address);
        stop_bundles.push_back(bundles_since_restart);
      end
    end
    traced_bundles <= bundles_since_restart;
  end

  // Length of every pinld wait for samples, the samples queued when it began and what was in flight
  // throughout
  int unsigned wait_cycles = 0;
  int unsigned wait_queued;
  bit          wait_load;
  bit          wait_multiply;
  bit          wait_done = 1'b0;
  int unsigned done_cycles;
  bit          done_load;
  bit          done_multiply;
  pinld_wait_t entry;
  string       unit;

  always @(posedge clk) begin
    wait_done <= 1'b0;
    if (reset || core_flush) begin
      wait_cycles = 0;
    end else if (ex_valid && pinld_op && core_run && sample_count < LANES) begin
      if (wait_cycles == 0) begin
        wait_queued = sample_count;
        wait_load = load_valid;
        wait_multiply = multiply_valid_2 || multiply_valid_3;
      end else begin
        wait_load = wait_load && load_valid;
        wait_multiply = wait_multiply && (multiply_valid_2 || multiply_valid_3);
      end
      wait_cycles++;
    end else if (executes && pinld_op) begin
      entry.cycles = 16'(wait_cycles);
      entry.address = execute_address;
      entry.queued = wait_cycles > 0 ? 8'(wait_queued) : 8'(sample_count);
      entry.load = wait_cycles > 0 && wait_load;
      entry.multiply = wait_cycles > 0 && wait_multiply;
      waits.push_back(entry);
      pinld_done <= pinld_done + 1;
      wait_done <= 1'b1;
      done_cycles <= wait_cycles;
      done_load <= entry.load;
      done_multiply <= entry.multiply;

      // Count the covered waits behind a load, and behind multiplies alone
      unit = "cycles";
      if (wait_cycles == 1)
        unit = "cycle";
      for (int target = 0; target < COVERED_WAITS; target++) begin
        if (wait_cycles == COVERED_WAIT[target] && entry.load) begin
          load_hits[target] <= load_hits[target] + 1;
          if (load_hits[target] < PRINTED_HITS)
            $display("core monitor: pinld at %0d waited exactly %0d %s from %0d samples queued, a load in flight (%0d so far)",
                     execute_address, wait_cycles, unit, entry.queued, load_hits[target] + 1);
        end
        if (wait_cycles == COVERED_WAIT[target] && entry.multiply && !entry.load) begin
          multiply_hits[target] <= multiply_hits[target] + 1;
          if (multiply_hits[target] < PRINTED_HITS)
            $display("core monitor: pinld at %0d waited exactly %0d %s from %0d samples queued, multiplies alone in flight (%0d so far)",
                     execute_address, wait_cycles, unit, entry.queued, multiply_hits[target] + 1);
        end
      end
      wait_cycles = 0;
    end
  end

  // Cover points of the exact waits
  for (genvar target = 0; target < COVERED_WAITS; target++) begin : g_cover
    cover property (@(posedge clk) wait_done && done_cycles == COVERED_WAIT[target] && done_load);
    cover property (@(posedge clk) wait_done && done_cycles == COVERED_WAIT[target] && done_multiply && !done_load);
  end

  initial bound = 1'b1;

endmodule

bind misima_sync core_monitor #(
  .LANES(LANES)
) u_core_monitor (
  .clk                 (clk),
  .reset               (reset),
  .freeze              (freeze),
  .core_run            (core_run),
  .core_flush          (core_flush),
  .core_restart        (core_restart),
  .fetch_address       (u_fetch.fetch_address),
  .fetch_valid         (fetch_valid),
  .bundle_valid        (u_decode.bundle_valid),
  .ex_valid            (ex_valid),
  .pinld_op            (u_decode.pinld_op),
  .sample_count        (sample_count),
  .load_valid          (load_valid),
  .multiply_valid_2    (u_decode.multiply_valid_2),
  .multiply_valid_3    (u_decode.multiply_valid_3),
  .scalar_write_enable (scalar_write_enable),
  .scalar_write_address(scalar_write_address),
  .s1_result           (s1_result),
  .s2_result           (s2_result),
  .write_enable        (write_enable),
  .write_address       (write_address),
  .write_data          (write_data)
);
