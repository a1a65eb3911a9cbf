// Gated SRAM access probe

// A scratchpad bank clocked in the frozen cycle of a bank conflict, the load reading it
module scratchpad_gated_probe (
  input logic       clk,
  input logic       bank_conflict,
  input logic [1:0] bank_access
);
  int unsigned conflict_accesses = 0;

  always_ff @(posedge clk) begin
    if (bank_conflict && (bank_access != 2'b00)) begin
      conflict_accesses <= conflict_accesses + 1;
    end
  end

  final $display("PROBE bank_conflict_access %0d", conflict_accesses);
endmodule

// Program memory accesses while FE2 waits, and FE2's word against a shadow copy of the program
module fetch_gated_probe (
  input logic        clk,
  input logic        freeze,
  input logic        program_write,
  input logic        fetch_read,
  input logic        access,
  input logic        fetched,
  input logic [7:0]  address,
  input logic [95:0] program_data,
  input logic [95:0] fetch_word
);
  int unsigned stopped_writes = 0;
  int unsigned fetched_writes = 0;
  int unsigned read_writes = 0;
  int unsigned takes = 0;
  int unsigned mismatches = 0;
  logic [95:0] shadow [256];
  logic [7:0]  read_address;

  always_ff @(posedge clk) begin
    if (freeze && program_write && access) begin
      stopped_writes <= stopped_writes + 1;
    end
    if (program_write && fetched) begin
      fetched_writes <= fetched_writes + 1;
    end
    if (program_write && fetch_read) begin
      read_writes <= read_writes + 1;
    end

    // Compare the word that FE2 takes with the last word read
    if (!freeze && fetched) begin
      takes <= takes + 1;
      if (fetch_word !== shadow[read_address]) begin
        mismatches <= mismatches + 1;
      end
    end
    if (access && program_write) begin
      shadow[address] <= program_data;
    end else if (access) begin
      read_address <= address;
    end
  end

  final begin
    $display("PROBE stopped_program_write %0d", stopped_writes);
    $display("PROBE write_while_fetched %0d", fetched_writes);
    $display("PROBE read_with_write %0d", read_writes);
    $display("PROBE fetch_takes %0d", takes);
    $display("PROBE fetch_mismatch %0d", mismatches);
  end
endmodule

// A program header decoded while a restart is pending, which cancels the restart
module restart_cancel_probe (
  input logic clk,
  input logic program_header,
  input logic restart_pending
);
  int unsigned cancelled = 0;

  always_ff @(posedge clk) begin
    if (program_header && restart_pending) begin
      cancelled <= cancelled + 1;
    end
  end

  final $display("PROBE restart_cancelled %0d", cancelled);
endmodule

bind scratchpad scratchpad_gated_probe u_gated_probe (
  .clk           (clk),
  .bank_conflict (bank_conflict),
  .bank_access   (bank_access)
);

bind fetch fetch_gated_probe u_gated_probe (
  .clk           (clk),
  .freeze        (freeze),
  .program_write (program_write),
  .fetch_read    (fetch_read),
  .access        (access),
  .fetched       (fetched),
  .address       (address),
  .program_data  (program_data),
  .fetch_word    (fetch_word)
);

bind stream_in restart_cancel_probe u_restart_probe (
  .clk             (clk),
  .program_header  (program_header),
  .restart_pending (restart_pending)
);

// Edges of a macro clock beyond the cycles that access the macro, outside scan shift
module macro_clock_probe (
  input logic clk,
  input logic macro_clock,
  input logic access,
  input logic scan_en
);
  int unsigned accesses = 0;
  int unsigned edges = 0;
  logic [1:0]  known = 2'd0;

  // Count from the second edge after the enables are known, since the gate's latch starts unknown
  always_ff @(posedge clk) begin
    if ($isunknown({access, scan_en})) begin
      known <= 2'd0;
    end else if (known != 2'd2) begin
      known <= known + 2'd1;
    end
    if (known == 2'd2 && (access || scan_en)) begin
      accesses <= accesses + 1;
    end
  end

  always_ff @(posedge macro_clock) begin
    if (known == 2'd2) begin
      edges <= edges + 1;
    end
  end

  final $display("PROBE idle_macro_edges %0d", edges > accesses ? edges - accesses : 0);
  final $display("PROBE missed_macro_edges %0d", accesses > edges ? accesses - edges : 0);
endmodule

bind sram_128x64 macro_clock_probe u_clock_probe (
  .clk         (clk),
  .macro_clock (macro_clock),
  .access      (access),
  .scan_en     (scan_en)
);

bind sram_256x64 macro_clock_probe u_clock_probe (
  .clk         (clk),
  .macro_clock (macro_clock),
  .access      (access),
  .scan_en     (scan_en)
);

bind sram_256x32 macro_clock_probe u_clock_probe (
  .clk         (clk),
  .macro_clock (macro_clock),
  .access      (access),
  .scan_en     (scan_en)
);
