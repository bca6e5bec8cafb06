// Pairs client beats into cells. A first beat is written into the staging
// memory at its context's address, and the cell's last beat reads it back.
// A completed cell is aligned to the even cycle that ends its closing
// window (the skid absorbs a last beat in an odd cycle) and is handed to the
// delay line at the following odd cycle, while its context moves on to the
// placement pipeline.
module tsf_ingress_assembler
  import tsf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 accept,
  input  logic                 even_cycle,

  input  logic                 ing_valid,
  input  logic                 ing_first,
  input  logic [CTX_BITS-1:0]  ing_ctx,
  input  logic [BEAT_BITS-1:0] ing_data,

  output logic                 capture,
  output logic [BEAT_BITS-1:0] beat0,
  output logic [BEAT_BITS-1:0] beat1,
  output logic                 cell_valid,
  output logic [CTX_BITS-1:0]  cell_ctx,

  input  logic [CTX_BITS-1:0]  staged_ctx,
  output logic                 staged_read,
  input  logic                 error_write,
  input  logic                 error_select,
  input  logic [15:0]          error_wdata,
  output logic [15:0]          bus_errors,
  output logic [15:0]          context_errors
);

  logic                 beat_valid;
  logic                 beat_first;
  logic [CTX_BITS-1:0]  beat_ctx;
  logic [BEAT_BITS-1:0] beat_data;

  logic                 in_range;
  logic                 staged_hit;
  logic                 first_beat;
  logic                 last_beat;
  logic                 previous_last;
  logic                 complete;
  logic                 bus_error;
  logic                 context_error;
  logic                 bus_error_q;
  logic                 context_error_q;
  logic [CONTEXTS-1:0]  staged;

  logic                 staging_ce;
  logic                 staging_we;
  logic [CTX_BITS-1:0]  staging_addr;
  logic [BEAT_BITS-1:0] staging_wdata;

  logic                 cell_read;
  logic [CTX_BITS-1:0]  cell_read_ctx;
  logic                 cell_wait;
  logic [CTX_BITS-1:0]  cell_wait_ctx;
  logic                 aligned;
  logic [CTX_BITS-1:0]  aligned_ctx;
  logic                 queued;
  logic [CTX_BITS-1:0]  queued_ctx;

  // Pin registers
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ing_valid) begin
      beat_first <= ing_first;
      beat_ctx <= ing_ctx;
      beat_data <= ing_data;
    end
  end

  // Bus rules
  // Any last beat counts for the back-to-back rule, whatever became of it.
  assign in_range = 32'(beat_ctx) < CONTEXTS;

  always_comb begin
    staged_hit = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (32'(beat_ctx) == c) begin
        staged_hit = staged[c];
      end
    end
  end

  assign first_beat = beat_valid && accept && in_range && beat_first;
  assign last_beat = beat_valid && accept && in_range && !beat_first;
  assign complete = last_beat && !previous_last && staged_hit;
  assign bus_error = (first_beat && staged_hit) || (last_beat && (previous_last || !staged_hit));
  assign context_error = beat_valid && accept && !in_range;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous_last <= 1'b0;
    end else begin
      previous_last <= beat_valid && accept && !beat_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CONTEXTS; c++) begin
      if (rst) begin
        staged[c] <= 1'b0;
      end else if ((first_beat || last_beat) && (32'(beat_ctx) == c)) begin
        staged[c] <= first_beat;
      end
    end
  end

  always_comb begin
    staged_read = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (32'(staged_ctx) == c) begin
        staged_read = staged[c];
      end
    end
  end

  // Error counters
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_error_q <= 1'b0;
      context_error_q <= 1'b0;
    end else begin
      bus_error_q <= bus_error;
      context_error_q <= context_error;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_errors <= '0;
    end else if (error_write && !error_select) begin
      bus_errors <= error_wdata;
    end else if (bus_error_q) begin
      bus_errors <= bus_errors + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      context_errors <= '0;
    end else if (error_write && error_select) begin
      context_errors <= error_wdata;
    end else if (context_error_q) begin
      context_errors <= context_errors + 16'd1;
    end
  end

  // Staging memory
  always_ff @(posedge clk) begin
    if (rst) begin
      staging_ce <= 1'b0;
      staging_we <= 1'b0;
    end else begin
      staging_ce <= first_beat || complete;
      staging_we <= first_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      staging_addr <= beat_ctx;
      staging_wdata <= beat_data;
    end
  end

  tsf_sram_64x256 u_staging (
    .clk   (clk),
    .ce    (staging_ce),
    .we    (staging_we),
    .addr  (staging_addr),
    .wdata (staging_wdata),
    .rdata (beat0)
  );

  always_ff @(posedge clk) begin
    if (cell_read) begin
      beat1 <= staging_wdata;
    end
  end

  // Skid and alignment
  // A cell whose last beat was in an even cycle is taken from the read stage,
  // one from an odd cycle a cycle later from the wait stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      cell_read <= 1'b0;
      cell_wait <= 1'b0;
    end else begin
      cell_read <= complete;
      cell_wait <= cell_read;
    end
  end

  always_ff @(posedge clk) begin
    cell_read_ctx <= beat_ctx;
    cell_wait_ctx <= cell_read_ctx;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
      queued <= 1'b0;
      cell_valid <= 1'b0;
    end else if (even_cycle) begin
      aligned <= cell_read || cell_wait;
      queued <= aligned;
      cell_valid <= queued;
    end
  end

  always_ff @(posedge clk) begin
    if (even_cycle) begin
      aligned_ctx <= cell_read ? cell_read_ctx : cell_wait_ctx;
      queued_ctx <= aligned_ctx;
      cell_ctx <= queued_ctx;
    end
  end

  assign capture = aligned && !even_cycle;

endmodule
