// Register decode of a slice. A request taken from the ring node goes to the
// unit that owns its address, and the unit's cfg_done becomes the response.
// ID and STATUS are answered here, and any other address is done with data 0.
// A core reset drops the request in progress, which the node then answers with
// retry because core_busy is high.
module tsf_slice_registers
  import tsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  slice_id,

  // Status sources
  input  logic        walk_busy,
  input  logic        port_active,
  input  logic        page,

  // Ring node, core side
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [15:0] req_wdata,
  output logic        req_ready,
  output logic        rsp_valid,
  output logic        rsp_retry,
  output logic [15:0] rsp_rdata,
  output logic        core_busy,

  // Requests to both units
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [15:0] cfg_wdata,

  output logic        ingress_cfg_valid,
  input  logic        ingress_cfg_done,
  input  logic        ingress_cfg_retry,
  input  logic [15:0] ingress_cfg_rdata,

  output logic        egress_cfg_valid,
  input  logic        egress_cfg_done,
  input  logic        egress_cfg_retry,
  input  logic [15:0] egress_cfg_rdata
);

  localparam logic [3:0] LEVEL_SLICE = 4'h2;

  typedef enum logic [1:0] {
    TARGET_NONE,
    TARGET_LOCAL,
    TARGET_INGRESS,
    TARGET_EGRESS
  } target_t;

  logic        busy;
  logic        take;
  target_t     target;
  target_t     target_q;
  logic        local_pending;
  logic [3:0]  node_number;
  logic        context_range;
  logic [5:0]  context_number;
  logic [3:0]  context_register;
  logic        context_exists;
  logic        unit_done;
  logic [15:0] status_word;
  logic [15:0] local_rdata;
  logic        spare;

  assign core_busy = rst || walk_busy;
  assign take = req_valid && !busy && !core_busy;

  // Address decode
  assign context_range = req_addr[15:10] == SLICE_CONTEXT[15:10];
  assign context_number = req_addr[9:4];
  assign context_register = req_addr[3:0];
  assign context_exists = context_range && (32'(context_number) < CONTEXTS);

  always_comb begin
    target = TARGET_NONE;
    if ((req_addr == REG_ID) || (req_addr == REG_STATUS)) begin
      target = TARGET_LOCAL;
    end else if ((req_addr == SLICE_BUS_ERRORS) || (req_addr == SLICE_CONTEXT_ERRORS)) begin
      target = TARGET_INGRESS;
    end else if ((req_addr == SLICE_PARITY_ERRORS) || (req_addr == SLICE_UNASSIGNED)) begin
      target = TARGET_EGRESS;
    end else if (req_addr[15:9] == SLICE_SLOT_MAP[15:9]) begin
      target = TARGET_INGRESS;
    end else if (req_addr[15:9] == SLICE_SLOT_TAG[15:9]) begin
      target = TARGET_EGRESS;
    end else if (context_exists) begin
      case (context_register)
        CTX_POINTER0[3:0],
        CTX_POINTER1[3:0],
        CTX_INGRESS_CELLS[3:0],
        CTX_OVERRUNS[3:0],
        CTX_UNDERRUNS[3:0],
        CTX_STAGED[3:0]: target = TARGET_INGRESS;
        CTX_EGRESS_CELLS[3:0],
        CTX_EMPTY_SLOTS[3:0]: target = TARGET_EGRESS;
        default: target = TARGET_NONE;
      endcase
    end
  end

  // Take and issue
  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      req_ready <= 1'b0;
      ingress_cfg_valid <= 1'b0;
      egress_cfg_valid <= 1'b0;
      local_pending <= 1'b0;
    end else begin
      req_ready <= take;
      ingress_cfg_valid <= take && (target == TARGET_INGRESS);
      egress_cfg_valid <= take && (target == TARGET_EGRESS);
      local_pending <= take && ((target == TARGET_LOCAL) || (target == TARGET_NONE));
      if (take) begin
        busy <= 1'b1;
      end else if (rsp_valid) begin
        busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      target_q <= target;
      cfg_write <= req_write;
      cfg_addr <= req_addr;
      cfg_wdata <= req_wdata;
    end
  end

  // Local registers
  tsf_spare_bit u_spare_bit (
    .clk (clk),
    .q   (spare)
  );

  assign node_number = NODE_SLICE0 + {2'b00, slice_id};
  assign status_word = {spare, 12'h000, page, port_active, walk_busy};

  always_comb begin
    local_rdata = 16'h0000;
    if (target_q == TARGET_LOCAL) begin
      if (cfg_addr == REG_ID) begin
        local_rdata = {LEVEL_SLICE, 8'h00, node_number};
      end else begin
        local_rdata = status_word;
      end
    end
  end

  // Response
  assign unit_done = ((target_q == TARGET_INGRESS) && ingress_cfg_done) || ((target_q == TARGET_EGRESS) && egress_cfg_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= busy && (local_pending || unit_done);
    end
  end

  always_ff @(posedge clk) begin
    if (local_pending) begin
      rsp_retry <= 1'b0;
      rsp_rdata <= local_rdata;
    end else if (target_q == TARGET_INGRESS) begin
      rsp_retry <= ingress_cfg_retry;
      rsp_rdata <= ingress_cfg_rdata;
    end else begin
      rsp_retry <= egress_cfg_retry;
      rsp_rdata <= egress_cfg_rdata;
    end
  end

endmodule
