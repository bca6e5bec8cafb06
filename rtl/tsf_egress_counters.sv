// Egress counters: EGRESS_CELLS and EMPTY_SLOTS per context, PARITY_ERRORS and
// UNASSIGNED. The context counters share one read mux and one incrementer.
// In the odd cycle of a slot's decision the mux reads the counter that its
// event will bump, and the sum is written back in the following even cycle.
// Ring accesses use the even cycles, and a ring write wins over an event that
// lands on the same counter in the same cycle.
module tsf_egress_counters
  import tsf_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                odd_cycle,

  // Counter that the next event will bump, in the odd cycle before it
  input  logic [CTX_BITS-1:0] replay_context,
  input  logic                replay_empty,

  // Events, one-cycle pulses in even cycles
  input  logic                cell_event,
  input  logic                empty_event,
  input  logic [CTX_BITS-1:0] event_context,
  input  logic                unassigned_event,
  input  logic                parity_event,

  // Ring access, taken in an even cycle, read data in the cycle after it
  input  logic                access,
  input  logic                access_write,
  input  logic [1:0]          access_kind,
  input  logic [CTX_BITS-1:0] access_context,
  input  logic [15:0]         access_wdata,
  output logic                access_taken,
  output logic [15:0]         read_data
);

  localparam logic [1:0] KIND_CELLS = 2'd0;
  localparam logic [1:0] KIND_EMPTY = 2'd1;
  localparam logic [1:0] KIND_PARITY = 2'd2;
  localparam logic [1:0] KIND_UNASSIGNED = 2'd3;

  logic [15:0]         egress_cells [CONTEXTS];
  logic [15:0]         empty_slots [CONTEXTS];
  logic [15:0]         parity_errors;
  logic [15:0]         unassigned;
  logic                ring_write;
  logic [CTX_BITS-1:0] select_context;
  logic                select_empty;
  logic [15:0]         selected;
  logic [15:0]         selected_q;
  logic [15:0]         increment;
  logic                port_read;
  logic [15:0]         port_value;

  assign access_taken = access && !odd_cycle;
  assign ring_write = access_taken && access_write;

  // Shared read
  assign select_context = odd_cycle ? replay_context : access_context;
  assign select_empty = odd_cycle ? replay_empty : (access_kind == KIND_EMPTY);

  always_comb begin
    selected = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (select_context == CTX_BITS'(c)) begin
        selected = select_empty ? empty_slots[c] : egress_cells[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    selected_q <= selected;
  end

  assign increment = selected_q + 1'b1;

  // Per-context counters
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    logic ring_hit;
    logic event_hit;

    assign ring_hit = ring_write && (access_context == CTX_BITS'(c));
    assign event_hit = event_context == CTX_BITS'(c);

    always_ff @(posedge clk) begin
      if (rst) begin
        egress_cells[c] <= '0;
      end else if (ring_hit && (access_kind == KIND_CELLS)) begin
        egress_cells[c] <= access_wdata;
      end else if (cell_event && event_hit) begin
        egress_cells[c] <= increment;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        empty_slots[c] <= '0;
      end else if (ring_hit && (access_kind == KIND_EMPTY)) begin
        empty_slots[c] <= access_wdata;
      end else if (empty_event && event_hit) begin
        empty_slots[c] <= increment;
      end
    end
  end

  // Port counters
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_errors <= '0;
    end else if (ring_write && (access_kind == KIND_PARITY)) begin
      parity_errors <= access_wdata;
    end else if (parity_event) begin
      parity_errors <= parity_errors + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unassigned <= '0;
    end else if (ring_write && (access_kind == KIND_UNASSIGNED)) begin
      unassigned <= access_wdata;
    end else if (unassigned_event) begin
      unassigned <= unassigned + 1'b1;
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (access_taken) begin
      port_read <= access_kind[1];
      port_value <= (access_kind == KIND_PARITY) ? parity_errors : unassigned;
    end
  end

  assign read_data = port_read ? port_value : selected_q;

endmodule
