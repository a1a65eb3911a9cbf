// Two-bank vector scratchpad

module scratchpad #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  input  logic                freeze,
  input  logic                core_flush,

  // Requests of the bundle in EX, addresses from the operand registers
  input  logic                load,
  input  logic                load_write,
  input  logic [3:0]          load_destination,
  input  logic [7:0]          load_address,
  input  logic                store,
  input  logic [7:0]          store_address,
  input  logic [32*LANES-1:0] store_data,
  output logic                bank_conflict,

  // Load data in EX2
  output logic                load_valid,
  output logic [3:0]          load_result_destination,
  output logic [32*LANES-1:0] load_data
);

  // Keep two halves per bank at two lanes, so the macros keep the names they have at four lanes and
  // use 32 bits of each word
  localparam int PARTS = LANES < 4 ? 2 : LANES / 2;
  localparam int PART_BITS = 32 * LANES / PARTS;

  logic       conflict_done;
  logic       load_access;
  logic       store_access;
  logic [1:0] bank_access;
  logic [1:0] bank_write;
  logic [1:0][6:0] bank_address;
  logic [1:0] bank_read_done;
  logic [1:0] capture;
  logic       use_hold;
  logic       hold_selected;
  logic [1:0][32*LANES-1:0] bank_data;
  logic       load_moves;
  logic       stage_clock;
  logic       load_bank;

  // Serialise a load and a store on one bank, with the load in the frozen cycle and the store in the next
  assign bank_conflict = load && store && (load_address[0] == store_address[0]) && !conflict_done;
  assign load_access = load && (bank_conflict || (!freeze && !conflict_done));
  assign store_access = store && !freeze;

  always_ff @(posedge clk) begin
    if (reset || core_flush) begin
      conflict_done <= 1'b0;
    end else begin
      conflict_done <= bank_conflict || (conflict_done && freeze);
    end
  end

  // Choose each bank's address without the freeze, because a frozen bank is not accessed
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic load_here;
    logic store_here;
    logic loads_here;
    logic stores_here;

    assign load_here = load && (load_address[0] == 1'(bank));
    assign store_here = store && (store_address[0] == 1'(bank));
    assign loads_here = load_here && load_access;
    assign stores_here = store_here && store_access;
    assign bank_access[bank] = loads_here || stores_here;
    assign bank_write[bank] = stores_here;
    assign bank_address[bank] = (store_here && !(load_here && !conflict_done)) ? store_address[7:1]
                              : load_address[7:1];

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_read_done[bank] <= 1'b0;
      end else begin
        bank_read_done[bank] <= loads_here;
      end
    end

    // Keep the word read when its load cannot take it at the next edge
    assign capture[bank] = bank_read_done[bank] && (freeze || conflict_done);
  end

  assign use_hold = (freeze && load_valid) || conflict_done;

  // Select the held words one cycle later, for every macro
  always_ff @(posedge clk) begin
    hold_selected <= use_hold;
  end

  // Macros, low half of the vector in the low macro
  for (genvar bank = 0; bank < 2; bank++) begin : g_data
    logic [PARTS-1:0][63:0] write_word;
    logic [PARTS-1:0][63:0] read_word;

    for (genvar part = 0; part < PARTS; part++) begin : g_part
      assign write_word[part] = 64'(store_data[PART_BITS*part +: PART_BITS]);
      assign bank_data[bank][PART_BITS*part +: PART_BITS] = read_word[part][PART_BITS-1:0];
    end
  end

  sram_128x64 u_bank0_low (
    .clk       (clk),
    .access    (bank_access[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(g_data[0].write_word[0]),
    .capture   (capture[0]),
    .hold_selected(hold_selected),
    .scan_en   (scan_en),
    .read_data (g_data[0].read_word[0])
  );

  sram_128x64 u_bank0_high (
    .clk       (clk),
    .access    (bank_access[0]),
    .write     (bank_write[0]),
    .address   (bank_address[0]),
    .write_data(g_data[0].write_word[PARTS-1]),
    .capture   (capture[0]),
    .hold_selected(hold_selected),
    .scan_en   (scan_en),
    .read_data (g_data[0].read_word[PARTS-1])
  );

  sram_128x64 u_bank1_low (
    .clk       (clk),
    .access    (bank_access[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(g_data[1].write_word[0]),
    .capture   (capture[1]),
    .hold_selected(hold_selected),
    .scan_en   (scan_en),
    .read_data (g_data[1].read_word[0])
  );

  sram_128x64 u_bank1_high (
    .clk       (clk),
    .access    (bank_access[1]),
    .write     (bank_write[1]),
    .address   (bank_address[1]),
    .write_data(g_data[1].write_word[PARTS-1]),
    .capture   (capture[1]),
    .hold_selected(hold_selected),
    .scan_en   (scan_en),
    .read_data (g_data[1].read_word[PARTS-1])
  );

  // Middle parts at eight lanes
  for (genvar part = 1; part < PARTS - 1; part++) begin : g_middle
    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
      sram_128x64 u_part (
        .clk       (clk),
        .access    (bank_access[bank]),
        .write     (bank_write[bank]),
        .address   (bank_address[bank]),
        .write_data(g_data[bank].write_word[part]),
        .capture   (capture[bank]),
        .hold_selected(hold_selected),
        .scan_en   (scan_en),
        .read_data (g_data[bank].read_word[part])
      );
    end
  end

  // Move the load to EX2 with its bank and destination
  assign load_moves = load && !freeze;

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (load_moves),
    .test_enable(scan_en),
    .gated_clock(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    load_bank <= load_address[0];
    load_result_destination <= load_destination;
  end

  always_ff @(posedge clk) begin
    if (reset || core_flush) begin
      load_valid <= 1'b0;
    end else if (!freeze) begin
      load_valid <= load && load_write;
    end
  end

  assign load_data = bank_data[load_bank];

endmodule
