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

// The program memory clocked by a program write while the core is stopped
module fetch_gated_probe (
  input logic clk,
  input logic freeze,
  input logic program_write,
  input logic access
);
  int unsigned stopped_writes = 0;

  always_ff @(posedge clk) begin
    if (freeze && program_write && access) begin
      stopped_writes <= stopped_writes + 1;
    end
  end

  final $display("PROBE stopped_program_write %0d", stopped_writes);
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
  .access        (access)
);
