// Register access of the ingress unit, on the ungated clock. A request is
// held here until the unit that owns the address finishes it, and is answered
// with retry when it writes a locked page or runs out of its 512 cycles.
module tsf_ingress_config
  import tsf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [1:0]           page_locked,

  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [15:0]          cfg_addr,
  input  logic [15:0]          cfg_wdata,
  output logic                 cfg_done,
  output logic                 cfg_retry,
  output logic [15:0]          cfg_rdata,

  output logic                 busy,
  output logic                 request_write,
  output logic [15:0]          request_wdata,
  output logic                 request_page,
  output logic [SLOT_BITS-1:0] request_slot,
  output logic [CTX_BITS-1:0]  request_ctx,
  output logic [1:0]           request_kind,

  output logic                 map_request,
  input  logic                 map_done,
  input  logic                 map_retry,
  input  logic [15:0]          map_rdata,

  output logic                 pointer_request,
  input  logic                 pointer_done,
  input  logic                 pointer_retry,
  input  logic [15:0]          pointer_rdata,

  output logic                 count_request,
  input  logic                 count_done,
  input  logic [15:0]          count_rdata,

  output logic                 error_write,
  output logic                 error_select,
  input  logic [15:0]          bus_errors,
  input  logic [15:0]          context_errors,
  input  logic                 staged
);

  // The answer leaves in the 512th cycle after the request. No memory or
  // counter access starts in the last three cycles, so none can finish after
  // a retry.
  localparam logic [8:0] LAST_CYCLE = 9'd510;
  localparam logic [8:0] LAST_START = 9'd507;

  typedef enum logic [2:0] {
    TARGET_NONE,
    TARGET_BUS_ERRORS,
    TARGET_CONTEXT_ERRORS,
    TARGET_SLOT_MAP,
    TARGET_POINTER,
    TARGET_COUNTER,
    TARGET_STAGED
  } target_t;

  target_t        target;
  target_t        decoded;
  logic [8:0]     elapsed;
  logic           refused;
  logic           finish;
  logic           timeout;
  logic           late;
  logic [3:0]     register_number;
  logic [15:0]    finish_rdata;
  logic           finish_retry;

  // Decode
  assign register_number = cfg_addr[3:0];

  always_comb begin
    decoded = TARGET_NONE;
    if (cfg_addr == SLICE_BUS_ERRORS) begin
      decoded = TARGET_BUS_ERRORS;
    end else if (cfg_addr == SLICE_CONTEXT_ERRORS) begin
      decoded = TARGET_CONTEXT_ERRORS;
    end else if (cfg_addr[15:9] == SLICE_SLOT_MAP[15:9]) begin
      decoded = TARGET_SLOT_MAP;
    end else if ((cfg_addr[15:10] == SLICE_CONTEXT[15:10]) && (32'(cfg_addr[9:4]) < CONTEXTS)) begin
      case (register_number)
        CTX_POINTER0[3:0],
        CTX_POINTER1[3:0]: decoded = TARGET_POINTER;
        CTX_INGRESS_CELLS[3:0],
        CTX_OVERRUNS[3:0],
        CTX_UNDERRUNS[3:0]: decoded = TARGET_COUNTER;
        CTX_STAGED[3:0]: decoded = TARGET_STAGED;
        default: decoded = TARGET_NONE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      target <= TARGET_NONE;
    end else if (cfg_valid && !busy) begin
      target <= decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid && !busy) begin
      request_write <= cfg_write;
      request_wdata <= cfg_wdata;
      request_slot <= cfg_addr[SLOT_BITS-1:0];
      request_ctx <= cfg_addr[9:4];
      request_kind <= 2'(register_number - 4'(CTX_INGRESS_CELLS));
      if (decoded == TARGET_SLOT_MAP) begin
        request_page <= cfg_addr[8];
      end else begin
        request_page <= cfg_addr[0];
      end
    end
  end

  // Completion
  assign refused = request_write && ((target == TARGET_SLOT_MAP) || (target == TARGET_POINTER)) && page_locked[request_page];
  assign timeout = elapsed == LAST_CYCLE;
  assign late = elapsed > LAST_START;

  always_comb begin
    finish = 1'b1;
    finish_retry = refused;
    finish_rdata = '0;
    case (target)
      TARGET_BUS_ERRORS: finish_rdata = bus_errors;
      TARGET_CONTEXT_ERRORS: finish_rdata = context_errors;
      TARGET_STAGED: finish_rdata = {15'h0000, staged};
      TARGET_SLOT_MAP: begin
        if (!refused) begin
          finish = map_done || timeout;
          finish_retry = map_retry || !map_done;
          finish_rdata = map_rdata;
        end
      end
      TARGET_POINTER: begin
        if (!refused) begin
          finish = pointer_done || timeout;
          finish_retry = pointer_retry || !pointer_done;
          finish_rdata = pointer_rdata;
        end
      end
      TARGET_COUNTER: begin
        finish = count_done || timeout;
        finish_retry = !count_done;
        finish_rdata = count_rdata;
      end
      default: finish_rdata = '0;
    endcase
    if (request_write || finish_retry) begin
      finish_rdata = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      cfg_done <= 1'b0;
    end else begin
      cfg_done <= busy && finish;
      if (cfg_valid && !busy) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!busy) begin
      elapsed <= '0;
    end else begin
      elapsed <= elapsed + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_retry <= 1'b0;
      cfg_rdata <= '0;
    end else if (busy && finish) begin
      cfg_retry <= finish_retry;
      cfg_rdata <= finish_rdata;
    end
  end

  // Requests to the units
  assign map_request = busy && (target == TARGET_SLOT_MAP) && !refused && !late;
  assign pointer_request = busy && (target == TARGET_POINTER) && !refused;
  assign count_request = busy && (target == TARGET_COUNTER) && !late;
  assign error_write = busy && request_write && ((target == TARGET_BUS_ERRORS) || (target == TARGET_CONTEXT_ERRORS));
  assign error_select = target == TARGET_CONTEXT_ERRORS;

endmodule
