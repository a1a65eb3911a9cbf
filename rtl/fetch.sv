// Program counter and program memory

module fetch (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        freeze,
  input  logic        core_flush,
  input  logic        core_restart,
  input  logic        branch_taken,
  input  logic [7:0]  branch_target,
  input  logic        program_write,
  input  logic [7:0]  program_address,
  input  logic [95:0] program_data,
  output logic [95:0] fetch_word,
  output logic        fetch_valid
);

  logic [7:0]  fetch_address;
  logic [7:0]  next_address;
  logic        fetch_read;
  logic        access;
  logic [7:0]  address;
  logic        read_done;
  logic        fetched;
  logic        capture;
  logic        use_hold;
  logic        hold_selected;
  logic        address_clock;

  // Select the next address in FE1, with a taken branch in EX last
  assign fetch_read = core_restart || !freeze;
  assign next_address = core_restart ? 8'd0 : fetch_address + 8'd1;
  assign access = program_write || fetch_read;
  assign address = branch_taken ? branch_target : program_write ? program_address : next_address;

  clock_gate u_address_gate (
    .clk        (clk),
    .enable     (fetch_read),
    .test_enable(scan_en),
    .gated_clock(address_clock)
  );

  always_ff @(posedge address_clock) begin
    fetch_address <= address;
  end

  // Hold the word in the wrapper while FE2 is frozen
  always_ff @(posedge clk) begin
    if (reset || core_flush) begin
      fetched <= 1'b0;
      read_done <= 1'b0;
    end else begin
      fetched <= fetched || core_restart;
      read_done <= fetch_read && !program_write;
    end
  end

  assign capture = read_done && freeze;
  assign use_hold = fetched && freeze;

  // Select the held word one cycle later, for both macros
  always_ff @(posedge clk) begin
    hold_selected <= use_hold;
  end

  sram_256x64 u_program_low (
    .clk       (clk),
    .access    (access),
    .write     (program_write),
    .address   (address),
    .write_data(program_data[63:0]),
    .capture   (capture),
    .hold_selected(hold_selected),
    .scan_en   (scan_en),
    .read_data (fetch_word[63:0])
  );

  sram_256x32 u_program_high (
    .clk       (clk),
    .access    (access),
    .write     (program_write),
    .address   (address),
    .write_data(program_data[95:64]),
    .capture   (capture),
    .hold_selected(hold_selected),
    .scan_en   (scan_en),
    .read_data (fetch_word[95:64])
  );

  assign fetch_valid = fetched;

endmodule
