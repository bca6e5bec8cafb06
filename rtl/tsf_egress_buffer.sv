// Egress replay buffer. Bank A (macros 0 and 1) holds beat 0 and bank B (macros
// 2 and 3) beat 1. The caller gives bank A's access for the next cycle, and
// bank B repeats it one cycle later, so a slot's two beats are always read or
// written in consecutive cycles. Read data goes through one channel register.
module tsf_egress_buffer
  import tsf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Bank A access of the next cycle
  input  logic                 access_ce,
  input  logic                 access_we,
  input  logic [SLOT_BITS-1:0] access_slot,

  // Write data, one beat a cycle
  input  logic                 write_load,
  input  logic [BEAT_BITS-1:0] write_data,

  output logic [BEAT_BITS-1:0] read_data,
  output logic                 busy
);

  localparam int HALF_BITS = BEAT_BITS / 2;

  logic                 bank_a_ce;
  logic                 bank_a_we;
  logic [SLOT_BITS-1:0] bank_a_addr;
  logic                 bank_b_ce;
  logic                 bank_b_we;
  logic [SLOT_BITS-1:0] bank_b_addr;
  logic [BEAT_BITS-1:0] wdata;
  logic                 bank_a_read;
  logic                 bank_b_read;
  logic [BEAT_BITS-1:0] bank_a_rdata;
  logic [BEAT_BITS-1:0] bank_b_rdata;

  // Address and control
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_a_ce <= 1'b0;
      bank_b_ce <= 1'b0;
      bank_a_read <= 1'b0;
      bank_b_read <= 1'b0;
    end else begin
      bank_a_ce <= access_ce;
      bank_b_ce <= bank_a_ce;
      bank_a_read <= bank_a_ce && !bank_a_we;
      bank_b_read <= bank_b_ce && !bank_b_we;
    end
  end

  always_ff @(posedge clk) begin
    bank_a_we <= access_we;
    bank_a_addr <= access_slot;
    bank_b_we <= bank_a_we;
    bank_b_addr <= bank_a_addr;
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      wdata <= write_data;
    end
  end

  assign busy = bank_a_ce || bank_b_ce;

  // Macros
  tsf_sram_256x128 u_bank_a0 (
    .clk   (clk),
    .ce    (bank_a_ce),
    .we    (bank_a_we),
    .addr  (bank_a_addr),
    .wdata (wdata[HALF_BITS-1:0]),
    .rdata (bank_a_rdata[HALF_BITS-1:0])
  );

  tsf_sram_256x128 u_bank_a1 (
    .clk   (clk),
    .ce    (bank_a_ce),
    .we    (bank_a_we),
    .addr  (bank_a_addr),
    .wdata (wdata[BEAT_BITS-1:HALF_BITS]),
    .rdata (bank_a_rdata[BEAT_BITS-1:HALF_BITS])
  );

  tsf_sram_256x128 u_bank_b0 (
    .clk   (clk),
    .ce    (bank_b_ce),
    .we    (bank_b_we),
    .addr  (bank_b_addr),
    .wdata (wdata[HALF_BITS-1:0]),
    .rdata (bank_b_rdata[HALF_BITS-1:0])
  );

  tsf_sram_256x128 u_bank_b1 (
    .clk   (clk),
    .ce    (bank_b_ce),
    .we    (bank_b_we),
    .addr  (bank_b_addr),
    .wdata (wdata[BEAT_BITS-1:HALF_BITS]),
    .rdata (bank_b_rdata[BEAT_BITS-1:HALF_BITS])
  );

  // Channel register
  always_ff @(posedge clk) begin
    if (bank_a_read) begin
      read_data <= bank_a_rdata;
    end else if (bank_b_read) begin
      read_data <= bank_b_rdata;
    end
  end

endmodule
