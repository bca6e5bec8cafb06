// Neepawa-TSF top: four port slices, the fabric, the timebase, node 0 of the control ring and the reset distribution
module tsf_top
  import tsf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_ref,

  input  logic         ing0_valid,
  input  logic         ing0_first,
  input  logic [5:0]   ing0_ctx,
  input  logic [255:0] ing0_data,
  output logic         egr0_valid,
  output logic         egr0_first,
  output logic [5:0]   egr0_ctx,
  output logic [255:0] egr0_data,

  input  logic         ing1_valid,
  input  logic         ing1_first,
  input  logic [5:0]   ing1_ctx,
  input  logic [255:0] ing1_data,
  output logic         egr1_valid,
  output logic         egr1_first,
  output logic [5:0]   egr1_ctx,
  output logic [255:0] egr1_data,

  input  logic         ing2_valid,
  input  logic         ing2_first,
  input  logic [5:0]   ing2_ctx,
  input  logic [255:0] ing2_data,
  output logic         egr2_valid,
  output logic         egr2_first,
  output logic [5:0]   egr2_ctx,
  output logic [255:0] egr2_data,

  input  logic         ing3_valid,
  input  logic         ing3_first,
  input  logic [5:0]   ing3_ctx,
  input  logic [255:0] ing3_data,
  output logic         egr3_valid,
  output logic         egr3_first,
  output logic [5:0]   egr3_ctx,
  output logic [255:0] egr3_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic              rst_n_sync;
  logic              ring_rst_n_sync;
  logic              core_rst_n;
  logic              ring_core_rst_n;
  logic              rst;
  logic              ring_rst;

  logic              tb_sync;
  logic              tb_page;
  logic              tb_switch;

  logic              req_valid;
  logic              req_write;
  logic [15:0]       req_addr;
  logic [15:0]       req_wdata;
  logic              req_ready;
  logic              rsp_valid;
  logic              rsp_retry;
  logic [15:0]       rsp_rdata;
  logic              spare;

  logic [3:0][255:0] ftx_data;
  logic [3:0][15:0]  ftx_side;
  logic [3:0][255:0] frx_data;
  logic [3:0][15:0]  frx_side;
  logic [3:0]        grant_valid;
  logic [3:0][7:0]   grant_slot;

  // Ring order: top, slice 0, slice 1, fabric, slice 3, slice 2
  logic              top_ring_valid;
  logic [47:0]       top_ring_data;
  logic [3:0]        slice_ring_valid;
  logic [3:0][47:0]  slice_ring_data;
  logic              fabric_ring_valid;
  logic [47:0]       fabric_ring_data;

  // Reset synchronizers and distribution
  tsf_reset_sync u_rst_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (rst_n_sync)
  );

  tsf_reset_sync u_ring_rst_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_sync  (ring_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n_sync;
  end

  always_ff @(posedge ring_clk) begin
    ring_core_rst_n <= ring_rst_n_sync;
  end

  assign rst = !core_rst_n;
  assign ring_rst = !ring_core_rst_n;

  // The top's own chains are stitched after placement
  assign scan_out[15:14] = 2'b00;

  // Timebase and top node
  tsf_timebase u_timebase (
    .clk       (clk),
    .rst       (rst),
    .frame_ref (frame_ref),
    .spare     (spare),
    .tb_sync   (tb_sync),
    .tb_page   (tb_page),
    .tb_switch (tb_switch),
    .req_valid (req_valid),
    .req_write (req_write),
    .req_addr  (req_addr),
    .req_wdata (req_wdata),
    .req_ready (req_ready),
    .rsp_valid (rsp_valid),
    .rsp_retry (rsp_retry),
    .rsp_rdata (rsp_rdata)
  );

  tsf_spare_bit u_spare (
    .clk (clk),
    .q   (spare)
  );

  tsf_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .node_id        (NODE_TOP),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (top_ring_valid),
    .ring_out_data  (top_ring_data),
    .clk            (clk),
    .core_busy      (rst),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_ready      (req_ready),
    .rsp_valid      (rsp_valid),
    .rsp_retry      (rsp_retry),
    .rsp_rdata      (rsp_rdata)
  );

  // Slice 0
  tsf_slice u_slice0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_core_rst_n),
    .slice_id       (2'd0),
    .ing_valid      (ing0_valid),
    .ing_first      (ing0_first),
    .ing_ctx        (ing0_ctx),
    .ing_data       (ing0_data),
    .egr_valid      (egr0_valid),
    .egr_first      (egr0_first),
    .egr_ctx        (egr0_ctx),
    .egr_data       (egr0_data),
    .ftx_data       (ftx_data[0]),
    .ftx_side       (ftx_side[0]),
    .frx_data       (frx_data[0]),
    .frx_side       (frx_side[0]),
    .grant_valid    (grant_valid[0]),
    .grant_slot     (grant_slot[0]),
    .tb_sync        (tb_sync),
    .tb_page        (tb_page),
    .tb_switch      (tb_switch),
    .ring_in_valid  (top_ring_valid),
    .ring_in_data   (top_ring_data),
    .ring_out_valid (slice_ring_valid[0]),
    .ring_out_data  (slice_ring_data[0]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[2:0]),
    .scan_out       (scan_out[2:0])
  );

  // Slice 1
  tsf_slice u_slice1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_core_rst_n),
    .slice_id       (2'd1),
    .ing_valid      (ing1_valid),
    .ing_first      (ing1_first),
    .ing_ctx        (ing1_ctx),
    .ing_data       (ing1_data),
    .egr_valid      (egr1_valid),
    .egr_first      (egr1_first),
    .egr_ctx        (egr1_ctx),
    .egr_data       (egr1_data),
    .ftx_data       (ftx_data[1]),
    .ftx_side       (ftx_side[1]),
    .frx_data       (frx_data[1]),
    .frx_side       (frx_side[1]),
    .grant_valid    (grant_valid[1]),
    .grant_slot     (grant_slot[1]),
    .tb_sync        (tb_sync),
    .tb_page        (tb_page),
    .tb_switch      (tb_switch),
    .ring_in_valid  (slice_ring_valid[0]),
    .ring_in_data   (slice_ring_data[0]),
    .ring_out_valid (slice_ring_valid[1]),
    .ring_out_data  (slice_ring_data[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[5:3]),
    .scan_out       (scan_out[5:3])
  );

  // Slice 2
  tsf_slice u_slice2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_core_rst_n),
    .slice_id       (2'd2),
    .ing_valid      (ing2_valid),
    .ing_first      (ing2_first),
    .ing_ctx        (ing2_ctx),
    .ing_data       (ing2_data),
    .egr_valid      (egr2_valid),
    .egr_first      (egr2_first),
    .egr_ctx        (egr2_ctx),
    .egr_data       (egr2_data),
    .ftx_data       (ftx_data[2]),
    .ftx_side       (ftx_side[2]),
    .frx_data       (frx_data[2]),
    .frx_side       (frx_side[2]),
    .grant_valid    (grant_valid[2]),
    .grant_slot     (grant_slot[2]),
    .tb_sync        (tb_sync),
    .tb_page        (tb_page),
    .tb_switch      (tb_switch),
    .ring_in_valid  (slice_ring_valid[3]),
    .ring_in_data   (slice_ring_data[3]),
    .ring_out_valid (slice_ring_valid[2]),
    .ring_out_data  (slice_ring_data[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[8:6]),
    .scan_out       (scan_out[8:6])
  );

  // Slice 3
  tsf_slice u_slice3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_core_rst_n),
    .slice_id       (2'd3),
    .ing_valid      (ing3_valid),
    .ing_first      (ing3_first),
    .ing_ctx        (ing3_ctx),
    .ing_data       (ing3_data),
    .egr_valid      (egr3_valid),
    .egr_first      (egr3_first),
    .egr_ctx        (egr3_ctx),
    .egr_data       (egr3_data),
    .ftx_data       (ftx_data[3]),
    .ftx_side       (ftx_side[3]),
    .frx_data       (frx_data[3]),
    .frx_side       (frx_side[3]),
    .grant_valid    (grant_valid[3]),
    .grant_slot     (grant_slot[3]),
    .tb_sync        (tb_sync),
    .tb_page        (tb_page),
    .tb_switch      (tb_switch),
    .ring_in_valid  (fabric_ring_valid),
    .ring_in_data   (fabric_ring_data),
    .ring_out_valid (slice_ring_valid[3]),
    .ring_out_data  (slice_ring_data[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:9]),
    .scan_out       (scan_out[11:9])
  );

  // Fabric
  tsf_fabric u_fabric (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_core_rst_n),
    .in0_data       (ftx_data[0]),
    .in0_side       (ftx_side[0]),
    .in1_data       (ftx_data[1]),
    .in1_side       (ftx_side[1]),
    .in2_data       (ftx_data[2]),
    .in2_side       (ftx_side[2]),
    .in3_data       (ftx_data[3]),
    .in3_side       (ftx_side[3]),
    .out0_data      (frx_data[0]),
    .out0_side      (frx_side[0]),
    .out1_data      (frx_data[1]),
    .out1_side      (frx_side[1]),
    .out2_data      (frx_data[2]),
    .out2_side      (frx_side[2]),
    .out3_data      (frx_data[3]),
    .out3_side      (frx_side[3]),
    .grant0_valid   (grant_valid[0]),
    .grant0_slot    (grant_slot[0]),
    .grant1_valid   (grant_valid[1]),
    .grant1_slot    (grant_slot[1]),
    .grant2_valid   (grant_valid[2]),
    .grant2_slot    (grant_slot[2]),
    .grant3_valid   (grant_valid[3]),
    .grant3_slot    (grant_slot[3]),
    .tb_sync        (tb_sync),
    .tb_page        (tb_page),
    .tb_switch      (tb_switch),
    .ring_in_valid  (slice_ring_valid[1]),
    .ring_in_data   (slice_ring_data[1]),
    .ring_out_valid (fabric_ring_valid),
    .ring_out_data  (fabric_ring_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  assign ring_out_valid = slice_ring_valid[2];
  assign ring_out_data = slice_ring_data[2];

endmodule
