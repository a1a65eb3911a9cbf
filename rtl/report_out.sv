// Report stream output

module report_out (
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

  logic [QUEUE_DEPTH*64-1:0] queue_bus;
  logic [1:0]                write_pointer;
  logic [1:0]                read_pointer;
  logic [1:0]                queue_count;
  logic                      queue_nonempty;
  logic                      accepted_push;
  logic [63:0]               head_data;
  logic                      candidate_valid;
  logic [63:0]               candidate_data;
  logic                      output_free;
  logic                      output_load;
  logic                      queue_pop;
  logic                      queue_push;
  logic [1:0]                queue_count_next;

  // Queue state
  assign queue_nonempty = queue_count != 2'd0;
  assign accepted_push = push && !full;

  always_comb begin
    case (read_pointer)
      2'd1:    head_data = queue_bus[64 +: 64];
      2'd2:    head_data = queue_bus[128 +: 64];
      default: head_data = queue_bus[0 +: 64];
    endcase
  end

  // Next word for the output register
  assign candidate_valid = queue_nonempty || accepted_push;
  assign candidate_data = queue_nonempty ? head_data : push_data;

  // Output register load, the only logic behind rpt_ready
  assign output_free = !rpt_valid || rpt_ready;
  assign output_load = output_free && candidate_valid;
  assign queue_pop = output_free && queue_nonempty;
  assign queue_push = accepted_push && (queue_nonempty || !output_free);

  // Queue entries
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic        gated_clock;
    logic [63:0] word;

    // Write the pushed word even when it bypasses the queue, since that entry is free then
    clock_gate u_gate (
      .clk         (clk),
      .enable      (accepted_push && (write_pointer == 2'(entry))),
      .test_enable (scan_en),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      word <= push_data;
    end

    assign queue_bus[64*entry +: 64] = word;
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
      rpt_data <= candidate_data;
    end
  end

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
