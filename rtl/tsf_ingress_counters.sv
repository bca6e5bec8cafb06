// Per-context INGRESS_CELLS, OVERRUNS and UNDERRUNS behind one read and
// increment port. The placement pipeline owns the port in the cycles it
// requests, and a ring access takes any other cycle. A read in the first
// stage takes the value that the second stage is writing to the same counter.
module tsf_ingress_counters
  import tsf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                count_valid,
  input  logic [1:0]          count_kind,
  input  logic [CTX_BITS-1:0] count_ctx,

  input  logic                access_request,
  input  logic                access_write,
  input  logic [1:0]          access_kind,
  input  logic [CTX_BITS-1:0] access_ctx,
  input  logic [15:0]         access_wdata,
  output logic                access_done,
  output logic [15:0]         access_rdata
);

  localparam int KINDS = 3;

  logic [15:0]         counter [KINDS][CONTEXTS];

  logic                access_taken;
  logic                first_valid;
  logic [1:0]          first_kind;
  logic [CTX_BITS-1:0] first_ctx;
  logic [15:0]         first_value;

  logic                second_valid;
  logic                second_increment;
  logic                second_write;
  logic                second_access;
  logic [1:0]          second_kind;
  logic [CTX_BITS-1:0] second_ctx;
  logic [15:0]         second_value;
  logic [15:0]         second_result;
  logic                second_stores;

  // Read stage
  assign first_valid = count_valid || (access_request && !access_taken);
  assign first_kind = count_valid ? count_kind : access_kind;
  assign first_ctx = count_valid ? count_ctx : access_ctx;

  always_comb begin
    first_value = '0;
    for (int k = 0; k < KINDS; k++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if ((first_kind == 2'(k)) && (32'(first_ctx) == c)) begin
          first_value = counter[k][c];
        end
      end
    end
    if (second_stores && (second_kind == first_kind) && (second_ctx == first_ctx)) begin
      first_value = second_result;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !access_request) begin
      access_taken <= 1'b0;
    end else if (!count_valid) begin
      access_taken <= 1'b1;
    end
  end

  // Increment and write stage
  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid <= 1'b0;
      second_increment <= 1'b0;
      second_write <= 1'b0;
      second_access <= 1'b0;
    end else begin
      second_valid <= first_valid;
      second_increment <= count_valid;
      second_write <= !count_valid && access_request && !access_taken && access_write;
      second_access <= !count_valid && access_request && !access_taken;
    end
  end

  always_ff @(posedge clk) begin
    if (first_valid) begin
      second_kind <= first_kind;
      second_ctx <= first_ctx;
      second_value <= (!count_valid && access_write) ? access_wdata : first_value;
    end
  end

  assign second_result = second_increment ? second_value + 16'd1 : second_value;
  assign second_stores = second_valid && (second_increment || second_write);

  always_ff @(posedge clk) begin
    for (int k = 0; k < KINDS; k++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (rst) begin
          counter[k][c] <= '0;
        end else if (second_stores && (second_kind == 2'(k)) && (32'(second_ctx) == c)) begin
          counter[k][c] <= second_result;
        end
      end
    end
  end

  assign access_done = second_access;
  assign access_rdata = second_access && !second_write ? second_value : '0;

endmodule
