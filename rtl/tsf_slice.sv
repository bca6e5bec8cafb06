// Port slice partition: ingress, egress, their timebase and register decode,
// and the slice's ring node.
module tsf_slice
  import tsf_pkg::*;
(
  input  logic                 clk,
  input  logic                 ring_clk,
  input  logic                 rst_n,
  input  logic                 ring_rst_n,
  input  logic [1:0]           slice_id,

  // Client buses
  input  logic                 ing_valid,
  input  logic                 ing_first,
  input  logic [CTX_BITS-1:0]  ing_ctx,
  input  logic [BEAT_BITS-1:0] ing_data,
  output logic                 egr_valid,
  output logic                 egr_first,
  output logic [CTX_BITS-1:0]  egr_ctx,
  output logic [BEAT_BITS-1:0] egr_data,

  // Fabric
  output logic [BEAT_BITS-1:0] ftx_data,
  output logic [SIDE_BITS-1:0] ftx_side,
  input  logic [BEAT_BITS-1:0] frx_data,
  input  logic [SIDE_BITS-1:0] frx_side,
  input  logic                 grant_valid,
  input  logic [SLOT_BITS-1:0] grant_slot,

  // Timebase
  input  logic                 tb_sync,
  input  logic                 tb_page,
  input  logic                 tb_switch,

  // Control ring
  input  logic                 ring_in_valid,
  input  logic [47:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [47:0]          ring_out_data,

  // Scan
  input  logic                 scan_en,
  input  logic                 scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  // The chains are stitched after placement.
  input  logic [2:0]           scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [2:0]           scan_out
);

  logic        rst_n_q;
  logic        rst;
  logic        ring_rst;
  logic        tb_sync_q;
  logic        tb_page_q;
  logic        tb_switch_q;

  logic [8:0]  port_cycle;
  logic        started;
  logic        page;
  logic        switch_next;
  logic [1:0]  page_locked;

  logic        req_valid;
  logic        req_write;
  logic [15:0] req_addr;
  logic [15:0] req_wdata;
  logic        req_ready;
  logic        rsp_valid;
  logic        rsp_retry;
  logic [15:0] rsp_rdata;
  logic        core_busy;

  logic        cfg_write;
  logic [15:0] cfg_addr;
  logic [15:0] cfg_wdata;
  logic        ingress_cfg_valid;
  logic        ingress_cfg_done;
  logic        ingress_cfg_retry;
  logic [15:0] ingress_cfg_rdata;
  logic        egress_cfg_valid;
  logic        egress_cfg_done;
  logic        egress_cfg_retry;
  logic [15:0] egress_cfg_rdata;

  logic        ingress_walk_busy;
  logic        egress_walk_busy;
  logic        ingress_assigned;
  logic        egress_assigned;

  // Reset and timebase pin registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
    rst <= !rst_n_q;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= !ring_rst_n;
  end

  always_ff @(posedge clk) begin
    tb_sync_q <= tb_sync;
    tb_page_q <= tb_page;
    tb_switch_q <= tb_switch;
  end

  tsf_slice_timebase u_timebase (
    .clk         (clk),
    .rst         (rst),
    .tb_sync     (tb_sync_q),
    .tb_page     (tb_page_q),
    .tb_switch   (tb_switch_q),
    .port_cycle  (port_cycle),
    .started     (started),
    .page        (page),
    .switch_next (switch_next),
    .page_locked (page_locked)
  );

  // Units
  tsf_ingress u_ingress (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .port_cycle   (port_cycle),
    .started      (started),
    .page         (page),
    .switch_next  (switch_next),
    .page_locked  (page_locked),
    .ing_valid    (ing_valid),
    .ing_first    (ing_first),
    .ing_ctx      (ing_ctx),
    .ing_data     (ing_data),
    .grant_valid  (grant_valid),
    .grant_slot   (grant_slot),
    .ftx_data     (ftx_data),
    .ftx_side     (ftx_side),
    .cfg_valid    (ingress_cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (ingress_cfg_done),
    .cfg_retry    (ingress_cfg_retry),
    .cfg_rdata    (ingress_cfg_rdata),
    .walk_busy    (ingress_walk_busy),
    .assigned     (ingress_assigned)
  );

  tsf_egress u_egress (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .port_cycle  (port_cycle),
    .started     (started),
    .page        (page),
    .page_locked (page_locked),
    .frx_data    (frx_data),
    .frx_side    (frx_side),
    .egr_valid   (egr_valid),
    .egr_first   (egr_first),
    .egr_ctx     (egr_ctx),
    .egr_data    (egr_data),
    .cfg_valid   (egress_cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_done    (egress_cfg_done),
    .cfg_retry   (egress_cfg_retry),
    .cfg_rdata   (egress_cfg_rdata),
    .walk_busy   (egress_walk_busy),
    .assigned    (egress_assigned)
  );

  // Registers and ring node
  tsf_slice_registers u_registers (
    .clk               (clk),
    .rst               (rst),
    .slice_id          (slice_id),
    .walk_busy         (ingress_walk_busy || egress_walk_busy),
    .port_active       (ingress_assigned || egress_assigned),
    .page              (page),
    .req_valid         (req_valid),
    .req_write         (req_write),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_ready         (req_ready),
    .rsp_valid         (rsp_valid),
    .rsp_retry         (rsp_retry),
    .rsp_rdata         (rsp_rdata),
    .core_busy         (core_busy),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .ingress_cfg_valid (ingress_cfg_valid),
    .ingress_cfg_done  (ingress_cfg_done),
    .ingress_cfg_retry (ingress_cfg_retry),
    .ingress_cfg_rdata (ingress_cfg_rdata),
    .egress_cfg_valid  (egress_cfg_valid),
    .egress_cfg_done   (egress_cfg_done),
    .egress_cfg_retry  (egress_cfg_retry),
    .egress_cfg_rdata  (egress_cfg_rdata)
  );

  tsf_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .node_id        (NODE_SLICE0 + {2'b00, slice_id}),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_busy      (core_busy),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_ready      (req_ready),
    .rsp_valid      (rsp_valid),
    .rsp_retry      (rsp_retry),
    .rsp_rdata      (rsp_rdata)
  );

  assign scan_out = '0;

endmodule
