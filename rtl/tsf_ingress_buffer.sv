// Ingress buffer of 256 cells with a valid and a page flop for each entry.
// Cells wait in a five-entry delay line until the placement pipeline writes
// them, bank A in an even cycle together with the entry flags and bank B in
// the next. A grant reads bank A in the odd cycle 2s+9 and bank B in 2s+10,
// so it always sees a whole cell, and the transmit register sends the beats
// in 2s+11 and 2s+12.
module tsf_ingress_buffer
  import tsf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 even_cycle,

  input  logic                 capture,
  input  logic [BEAT_BITS-1:0] beat0,
  input  logic [BEAT_BITS-1:0] beat1,

  input  logic                 place_valid,
  input  logic [SLOT_BITS-1:0] place_slot,
  input  logic                 place_page,

  input  logic [SLOT_BITS-1:0] flag_index,
  output logic                 flag_valid,

  input  logic                 grant_valid,
  input  logic [SLOT_BITS-1:0] grant_slot,

  output logic [BEAT_BITS-1:0] ftx_data,
  output logic [SIDE_BITS-1:0] ftx_side
);

  localparam int DELAY_ENTRIES = 5;

  logic [BEAT_BITS-1:0] delay_beat0 [DELAY_ENTRIES];
  logic [BEAT_BITS-1:0] delay_beat1 [DELAY_ENTRIES];
  logic [2:0]           delay_index;
  logic [BEAT_BITS-1:0] delay_out0;
  logic [BEAT_BITS-1:0] delay_out1;

  logic [SLOTS-1:0]     entry_valid;
  logic [SLOTS-1:0]     entry_page;

  logic                 grant_q;
  logic [SLOT_BITS-1:0] grant_slot_q;
  logic                 read_a;
  logic                 send_first;
  logic                 send_last;
  logic                 first_valid;
  logic                 first_page;
  logic                 last_valid;
  logic                 last_page;

  logic                 bank_a_ce;
  logic                 bank_a_we;
  logic [SLOT_BITS-1:0] bank_a_addr;
  logic                 bank_a_page;
  logic                 bank_b_ce;
  logic                 bank_b_we;
  logic [SLOT_BITS-1:0] bank_b_addr;
  logic [BEAT_BITS-1:0] bank_a_rdata;
  logic [BEAT_BITS-1:0] bank_b_rdata;
  logic                 read_valid;
  logic                 read_page;

  logic [7:0]           parity_a;
  logic [7:0]           parity_b;

  // Delay line
  // The index advances in every odd cycle, so a cell captured at 2m-1 is
  // under the index again for its bank writes at 2m+8 and 2m+9.
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_index <= '0;
    end else if (!even_cycle) begin
      delay_index <= (delay_index == 3'(DELAY_ENTRIES - 1)) ? '0 : delay_index + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DELAY_ENTRIES; e++) begin
      if (capture && (delay_index == 3'(e))) begin
        delay_beat0[e] <= beat0;
        delay_beat1[e] <= beat1;
      end
    end
  end

  always_comb begin
    delay_out0 = '0;
    delay_out1 = '0;
    for (int e = 0; e < DELAY_ENTRIES; e++) begin
      if (delay_index == 3'(e)) begin
        delay_out0 = delay_beat0[e];
        delay_out1 = delay_beat1[e];
      end
    end
  end

  // Grant pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_q <= 1'b0;
    end else begin
      grant_q <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_valid) begin
      grant_slot_q <= grant_slot;
    end
  end

  // Bank A port
  // Placement writes in even cycles and grants read in odd ones.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_a_ce <= 1'b0;
      bank_a_we <= 1'b0;
    end else if (even_cycle) begin
      bank_a_ce <= grant_q;
      bank_a_we <= 1'b0;
    end else begin
      bank_a_ce <= place_valid;
      bank_a_we <= place_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (even_cycle) begin
      bank_a_addr <= grant_slot_q;
    end else begin
      bank_a_addr <= place_slot;
      bank_a_page <= place_page;
    end
  end

  assign read_a = bank_a_ce && !bank_a_we;

  // Bank B port
  // Placement writes in odd cycles and grants read in even ones.
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_b_ce <= 1'b0;
      bank_b_we <= 1'b0;
    end else if (even_cycle) begin
      bank_b_ce <= bank_a_we;
      bank_b_we <= bank_a_we;
    end else begin
      bank_b_ce <= read_a && read_valid;
      bank_b_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    bank_b_addr <= bank_a_addr;
  end

  tsf_sram_256x128 u_bank_a_low (
    .clk   (clk),
    .ce    (bank_a_ce),
    .we    (bank_a_we),
    .addr  (bank_a_addr),
    .wdata (delay_out0[127:0]),
    .rdata (bank_a_rdata[127:0])
  );

  tsf_sram_256x128 u_bank_a_high (
    .clk   (clk),
    .ce    (bank_a_ce),
    .we    (bank_a_we),
    .addr  (bank_a_addr),
    .wdata (delay_out0[255:128]),
    .rdata (bank_a_rdata[255:128])
  );

  tsf_sram_256x128 u_bank_b_low (
    .clk   (clk),
    .ce    (bank_b_ce),
    .we    (bank_b_we),
    .addr  (bank_b_addr),
    .wdata (delay_out1[127:0]),
    .rdata (bank_b_rdata[127:0])
  );

  tsf_sram_256x128 u_bank_b_high (
    .clk   (clk),
    .ce    (bank_b_ce),
    .we    (bank_b_we),
    .addr  (bank_b_addr),
    .wdata (delay_out1[255:128]),
    .rdata (bank_b_rdata[255:128])
  );

  // Entry flags
  // Set with the bank A write (end of an even cycle) and cleared by the grant
  // that reads bank A (end of an odd cycle), so the two never meet.
  assign read_valid = entry_valid[bank_a_addr];
  assign read_page = entry_page[bank_a_addr];
  assign flag_valid = entry_valid[flag_index];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        entry_valid[s] <= 1'b0;
        entry_page[s] <= 1'b0;
      end else if (bank_a_we && (bank_a_addr == 8'(s))) begin
        entry_valid[s] <= 1'b1;
        entry_page[s] <= bank_a_page;
      end else if (read_a && (bank_a_addr == 8'(s))) begin
        entry_valid[s] <= 1'b0;
      end
    end
  end

  // Transmit register
  always_ff @(posedge clk) begin
    if (rst) begin
      send_first <= 1'b0;
      send_last <= 1'b0;
      first_valid <= 1'b0;
      last_valid <= 1'b0;
    end else begin
      send_first <= read_a;
      send_last <= send_first;
      first_valid <= read_a && read_valid;
      last_valid <= first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_a) begin
      first_page <= read_page;
    end
    if (send_first) begin
      last_page <= first_page;
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      parity_a[i] = ^bank_a_rdata[32*i +: 32];
      parity_b[i] = ^bank_b_rdata[32*i +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ftx_side <= '0;
    end else if (send_first && first_valid) begin
      ftx_side <= {parity_a, 5'b00000, 1'b0, first_page, 1'b1};
    end else if (send_last && last_valid) begin
      ftx_side <= {parity_b, 5'b00000, 1'b1, last_page, 1'b1};
    end else begin
      ftx_side <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_first && first_valid) begin
      ftx_data <= bank_a_rdata;
    end else if (send_last && last_valid) begin
      ftx_data <= bank_b_rdata;
    end
  end

endmodule
