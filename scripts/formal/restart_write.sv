// Program writes against FE2's valid bit and the restart

module restart_write_harness (
  input logic        clk,
  input logic        rst_n,
  input logic        reset,
  input logic        in_valid,
  input logic        in_first,
  input logic [63:0] in_data,
  input logic        sample_pop,
  input logic        other_freeze,
  input logic        branch_taken,
  input logic [7:0]  branch_target
);

  logic         in_ready;
  logic [4:0]   sample_count;
  logic [127:0] sample_vector;
  logic         core_run;
  logic         core_flush;
  logic         core_restart;
  logic         program_write;
  logic [7:0]   program_address;
  logic [95:0]  program_data;
  logic [255:0] parameters;
  logic [15:0]  dropped_count;
  logic [15:0]  skipped_count;
  logic         freeze;
  logic [95:0]  fetch_word;
  logic         fetch_valid;
  logic         started = 1'b0;

  stream_in #(.LANES(4)) u_stream_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_first        (in_first),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .sample_count    (sample_count),
    .sample_vector   (sample_vector),
    .sample_pop      (sample_pop),
    .core_run        (core_run),
    .core_flush      (core_flush),
    .core_restart    (core_restart),
    .program_write   (program_write),
    .program_address (program_address),
    .program_data    (program_data),
    .parameters      (parameters),
    .dropped_count   (dropped_count),
    .skipped_count   (skipped_count)
  );

  // Any other cause of a freeze, in any cycle
  assign freeze = !core_run || other_freeze;

  fetch u_fetch (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .freeze          (freeze),
    .core_flush      (core_flush),
    .core_restart    (core_restart),
    .branch_taken    (branch_taken),
    .branch_target   (branch_target),
    .program_write   (program_write),
    .program_address (program_address),
    .program_data    (program_data),
    .fetch_word      (fetch_word),
    .fetch_valid     (fetch_valid)
  );

  // Start in reset, then let reset and every input run free
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset && !rst_n);
    end
  end

  always_comb begin
    if (started) begin
      assert (!(program_write && fetch_valid));
      assert (!(program_write && core_restart));
      assert (!(program_write && core_run));
    end
  end

endmodule
