// Report stream output

module report_out #(
  parameter int ZERO_LSB = 32,
  parameter int ZERO_BITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic        trigger,
  input  logic        rpt_ready,
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  output logic        rpt_trigger,
  output logic        full
);

  localparam int QUEUE_DEPTH = 3;
  localparam int KEPT_BITS = 64 - ZERO_BITS;

  logic [KEPT_BITS-1:0]      push_kept;
  logic [QUEUE_DEPTH*KEPT_BITS-1:0] queue_bus;
  logic [1:0]                write_pointer;
  logic [1:0]                read_pointer;
  logic [1:0]                queue_count;
  logic                      queue_nonempty;
  logic                      accepted_push;
  logic [KEPT_BITS-1:0]      head_data;
  logic                      candidate_valid;
  logic [KEPT_BITS-1:0]      candidate_data;
  logic [KEPT_BITS-1:0]      report_word;
  logic                      output_free;
  logic                      output_load;
  logic                      queue_pop;
  logic                      queue_push;
  logic [1:0]                queue_count_next;

  // Store only the word bits that can change, since the low sample-index bits are always 0
  assign push_kept = {push_data[63:ZERO_LSB+ZERO_BITS], push_data[ZERO_LSB-1:0]};

  // Queue state
  assign queue_nonempty = queue_count != 2'd0;
  assign accepted_push = push && !full;

  always_comb begin
    case (read_pointer)
      2'd1:    head_data = queue_bus[KEPT_BITS +: KEPT_BITS];
      2'd2:    head_data = queue_bus[2*KEPT_BITS +: KEPT_BITS];
      default: head_data = queue_bus[0 +: KEPT_BITS];
    endcase
  end

  // Next word for the output register
  assign candidate_valid = queue_nonempty || accepted_push;
  assign candidate_data = queue_nonempty ? head_data : push_kept;

  // Output register load, the only logic behind rpt_ready
  assign output_free = !rpt_valid || rpt_ready;
  assign output_load = output_free && candidate_valid;
  assign queue_pop = output_free && queue_nonempty;
  assign queue_push = accepted_push && (queue_nonempty || !output_free);

  // Queue entries
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        gated_clock;
    logic [KEPT_BITS-1:0] word;

    // Write the pushed word even when it bypasses the queue, since that entry is free then
    clock_gate u_gate (
      .clk         (clk),
      .enable      (accepted_push && (write_pointer == 2'(entry))),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      word <= push_kept;
    end

    assign queue_bus[KEPT_BITS*entry +: KEPT_BITS] = word;
  end

  // Pointers and count
  assign queue_count_next = queue_count + 2'(queue_push) - 2'(queue_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      queue_count <= 2'd0;
      full <= 1'b0;
    end else begin
      if (queue_push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (queue_pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      queue_count <= queue_count_next;
      full <= queue_count_next == 2'(QUEUE_DEPTH);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (output_load) begin
      report_word <= candidate_data;
    end
  end

  assign rpt_data = {report_word[KEPT_BITS-1:ZERO_LSB], ZERO_BITS'(0), report_word[ZERO_LSB-1:0]};

  // Port flags, held low from the raw reset to one cycle after the internal reset
  always_ff @(posedge clk) begin
    if (!rst_n || reset) begin
      rpt_valid <= 1'b0;
      rpt_trigger <= 1'b0;
    end else begin
      rpt_valid <= !output_free || candidate_valid;
      rpt_trigger <= trigger;
    end
  end

endmodule
