// Control ring node. Every flit leaves one ring_clk cycle after it arrives, and
// a new request for this node is queued to the core and marked accepted, or
// marked retry when the queue is full or the core is busy. The core side
// presents one request at a time and queues the answer back, which the ring
// side inserts into the first idle ring cycle.
module tsf_ring_node
  import tsf_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic [3:0]  node_id,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  input  logic        clk,
  input  logic        core_busy,
  output logic        req_valid,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [15:0] req_wdata,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic        rsp_retry,
  input  logic [15:0] rsp_rdata
);

  localparam int REQUEST_BITS = 1 + 4 + 16 + 16;
  localparam int RESPONSE_BITS = 1 + 1 + 4 + 16 + 16;

  logic                     reset_pending;
  logic                     core_side_reset;
  logic                     core_reset_seen;
  logic                     ring_quiet;
  logic                     core_busy_q;
  logic                     core_busy_ring;

  logic                     request_push;
  logic                     request_full;
  logic                     request_pop;
  logic                     request_empty;
  logic [REQUEST_BITS-1:0]  request_word;

  logic                     response_push;
  logic                     response_full;
  logic                     response_pop;
  logic                     response_empty;
  logic [RESPONSE_BITS-1:0] response_in;
  logic [RESPONSE_BITS-1:0] response_out;

  logic [1:0]               in_op;
  logic [1:0]               in_status;
  logic [3:0]               in_node;
  logic                     addressed;
  logic [47:0]              passed_flit;
  logic [47:0]              response_flit;

  logic                     holding;
  logic                     taken;
  logic [3:0]               held_tag;
  logic                     core_answer;
  logic                     core_refusal;
  logic                     response_retry;
  logic [15:0]              response_data;

  // Reset handshake
  // The ring side clears its queue pointers only once it sees the core side in
  // reset, and the core side leaves reset only after reset_pending drops.
  // Otherwise either side could see the other's Gray pointer jump to zero while
  // it runs and replay stale requests or responses.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      reset_pending <= 1'b1;
    end else if (core_reset_seen) begin
      reset_pending <= 1'b0;
    end
  end

  tsf_sync u_core_reset_sync (
    .clk (clk),
    .rst (1'b0),
    .d   (reset_pending),
    .q   (core_side_reset)
  );

  tsf_sync u_core_reset_seen_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (core_side_reset),
    .q   (core_reset_seen)
  );

  assign ring_quiet = ring_rst | reset_pending | core_reset_seen;

  // Core busy into the ring domain
  always_ff @(posedge clk) begin
    core_busy_q <= core_busy;
  end

  tsf_sync u_busy_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_busy_q),
    .q   (core_busy_ring)
  );

  // Incoming flit
  assign in_op = ring_in_data[47:46];
  assign in_status = ring_in_data[45:44];
  assign in_node = ring_in_data[43:40];

  assign addressed = ring_in_valid && !in_op[1] && (in_status == ST_NEW) && (in_node == node_id);
  assign request_push = addressed && !ring_quiet && !request_full && !core_busy_ring;

  always_comb begin
    passed_flit = ring_in_data;
    if (addressed) begin
      passed_flit[45:44] = request_push ? ST_ACCEPTED : ST_RETRY;
    end
  end

  // Response flit
  assign response_pop = !ring_in_valid && !response_empty && !ring_quiet;

  assign response_flit = {1'b1, response_out[37], response_out[36] ? ST_RETRY : ST_DONE, node_id, response_out[35:32], 4'b0000, response_out[31:0]};

  // Ring output register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else if (ring_in_valid) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= passed_flit;
    end else if (response_pop) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_flit;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  // Queues
  tsf_async_fifo #(
    .WIDTH     (REQUEST_BITS),
    .ADDR_BITS (3)
  ) u_request_fifo (
    .write_clk  (ring_clk),
    .write_rst  (core_reset_seen),
    .push       (request_push),
    .write_data ({in_op[0], ring_in_data[39:36], ring_in_data[31:0]}),
    .full       (request_full),
    .read_clk   (clk),
    .read_rst   (core_side_reset),
    .pop        (request_pop),
    .read_data  (request_word),
    .empty      (request_empty)
  );

  tsf_async_fifo #(
    .WIDTH     (RESPONSE_BITS),
    .ADDR_BITS (3)
  ) u_response_fifo (
    .write_clk  (clk),
    .write_rst  (core_side_reset),
    .push       (response_push),
    .write_data (response_in),
    .full       (response_full),
    .read_clk   (ring_clk),
    .read_rst   (core_reset_seen),
    .pop        (response_pop),
    .read_data  (response_out),
    .empty      (response_empty)
  );

  // Core side
  // A request is taken from the queue only when the response queue has room,
  // so its answer can always be pushed.
  assign request_pop = !holding && !request_empty && !response_full;

  assign req_valid = holding && !taken && !core_busy;

  // The core loses a taken request when it is reset, so a busy core
  // after the take is answered here with retry.
  assign core_answer = holding && rsp_valid && (taken || (req_valid && req_ready));
  assign core_refusal = holding && core_busy && !core_answer;
  assign response_push = core_answer || core_refusal;

  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      holding <= 1'b0;
      taken <= 1'b0;
    end else if (request_pop) begin
      holding <= 1'b1;
      taken <= 1'b0;
    end else if (response_push) begin
      holding <= 1'b0;
      taken <= 1'b0;
    end else if (req_valid && req_ready) begin
      taken <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_pop) begin
      req_write <= request_word[36];
      held_tag <= request_word[35:32];
      req_addr <= request_word[31:16];
      req_wdata <= request_word[15:0];
    end
  end

  assign response_retry = core_answer ? rsp_retry : 1'b1;

  always_comb begin
    if (req_write) begin
      response_data = req_wdata;
    end else if (core_answer && !rsp_retry) begin
      response_data = rsp_rdata;
    end else begin
      response_data = 16'h0000;
    end
  end

  assign response_in = {req_write, response_retry, held_tag, req_addr, response_data};

endmodule
