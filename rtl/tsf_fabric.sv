// Fabric partition: calendars, grants and the 4x4 crossbar, with node 1 of the control ring
module tsf_fabric
  import tsf_pkg::*;
(
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,

  input  logic [255:0] in0_data,
  input  logic [15:0]  in0_side,
  input  logic [255:0] in1_data,
  input  logic [15:0]  in1_side,
  input  logic [255:0] in2_data,
  input  logic [15:0]  in2_side,
  input  logic [255:0] in3_data,
  input  logic [15:0]  in3_side,
  output logic [255:0] out0_data,
  output logic [15:0]  out0_side,
  output logic [255:0] out1_data,
  output logic [15:0]  out1_side,
  output logic [255:0] out2_data,
  output logic [15:0]  out2_side,
  output logic [255:0] out3_data,
  output logic [15:0]  out3_side,
  output logic         grant0_valid,
  output logic [7:0]   grant0_slot,
  output logic         grant1_valid,
  output logic [7:0]   grant1_slot,
  output logic         grant2_valid,
  output logic [7:0]   grant2_slot,
  output logic         grant3_valid,
  output logic [7:0]   grant3_slot,

  input  logic         tb_sync,
  input  logic         tb_page,
  input  logic         tb_switch,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic [1:0]        rst_n_q;
  logic              rst;
  logic              ring_rst;

  logic              odd_cycle;
  logic [8:0]        cycle_next;
  logic              started_next;
  logic              page;
  logic              read_page_next;
  logic [1:0]        page_locked;

  logic              req_valid;
  logic              req_write;
  logic [15:0]       req_addr;
  logic [15:0]       req_wdata;
  logic              req_ready;
  logic              rsp_valid;
  logic              rsp_retry;
  logic [15:0]       rsp_rdata;
  logic              spare;

  logic              access_valid;
  logic              access_write;
  logic [1:0]        access_port;
  logic              access_page;
  logic [7:0]        access_slot;
  logic              access_assigned;
  logic [1:0]        access_target;
  logic              access_done;
  logic [15:0]       access_rdata;
  logic              access_busy;

  logic              walk_busy;
  logic [3:0]        port_used;
  logic [3:0]        grant_valid;
  logic [3:0][7:0]   grant_slot;

  logic              slot_active;
  logic              slot_page;
  logic [3:0]        slot_granted;
  logic [3:0][1:0]   slot_port;
  logic [3:1]        slot_lost;
  logic [3:0]        slot_any;
  logic [3:0][1:0]   slot_select;
  logic [2:0]        parity_errors;
  logic [3:0]        page_errors;
  logic [3:0][1:0]   collisions;

  logic [3:0][255:0] in_data;
  logic [3:0][15:0]  in_side;
  logic [3:0][255:0] out_data;
  logic [3:0][15:0]  out_side;

  // Resets
  always_ff @(posedge clk) begin
    rst_n_q <= {rst_n_q[0], rst_n};
  end

  assign rst = !rst_n_q[1];

  always_ff @(posedge ring_clk) begin
    ring_rst <= !ring_rst_n;
  end

  // Scan chains are stitched after placement
  assign scan_out = 2'b00;

  // Timebase
  tsf_fabric_timebase u_timebase (
    .clk            (clk),
    .rst            (rst),
    .tb_sync        (tb_sync),
    .tb_page        (tb_page),
    .tb_switch      (tb_switch),
    .odd_cycle      (odd_cycle),
    .cycle_next     (cycle_next),
    .started_next   (started_next),
    .page           (page),
    .read_page_next (read_page_next),
    .page_locked    (page_locked)
  );

  // Ring node and registers
  tsf_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .node_id        (NODE_FABRIC),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .core_busy      (rst | walk_busy),
    .req_valid      (req_valid),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .req_ready      (req_ready),
    .rsp_valid      (rsp_valid),
    .rsp_retry      (rsp_retry),
    .rsp_rdata      (rsp_rdata)
  );

  tsf_spare_bit u_spare (
    .clk (clk),
    .q   (spare)
  );

  tsf_fabric_registers u_registers (
    .clk             (clk),
    .rst             (rst),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_ready       (req_ready),
    .rsp_valid       (rsp_valid),
    .rsp_retry       (rsp_retry),
    .rsp_rdata       (rsp_rdata),
    .walk_busy       (walk_busy),
    .page            (page),
    .page_locked     (page_locked),
    .spare           (spare),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_port     (access_port),
    .access_page     (access_page),
    .access_slot     (access_slot),
    .access_assigned (access_assigned),
    .access_target   (access_target),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .access_busy     (access_busy),
    .page_errors     (page_errors),
    .collisions      (collisions),
    .parity_errors   (parity_errors)
  );

  // Calendars and grants
  tsf_fabric_calendar u_calendar (
    .clk             (clk),
    .rst             (rst),
    .cycle_next      (cycle_next),
    .started_next    (started_next),
    .read_page_next  (read_page_next),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_port     (access_port),
    .access_page     (access_page),
    .access_slot     (access_slot),
    .access_assigned (access_assigned),
    .access_target   (access_target),
    .access_done     (access_done),
    .access_rdata    (access_rdata),
    .walk_busy       (walk_busy),
    .port_used       (port_used),
    .grant_valid     (grant_valid),
    .grant_slot      (grant_slot),
    .slot_active     (slot_active),
    .slot_page       (slot_page),
    .slot_granted    (slot_granted),
    .slot_port       (slot_port),
    .slot_lost       (slot_lost),
    .slot_any        (slot_any),
    .slot_select     (slot_select),
    .parity_errors   (parity_errors)
  );

  // Crossbar
  tsf_fabric_crossbar u_crossbar (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .odd_cycle    (odd_cycle),
    .walk_busy    (walk_busy),
    .access_busy  (access_busy),
    .port_used    (port_used),
    .in_data      (in_data),
    .in_side      (in_side),
    .out_data     (out_data),
    .out_side     (out_side),
    .slot_active  (slot_active),
    .slot_page    (slot_page),
    .slot_granted (slot_granted),
    .slot_port    (slot_port),
    .slot_lost    (slot_lost),
    .slot_any     (slot_any),
    .slot_select  (slot_select),
    .page_errors  (page_errors),
    .collisions   (collisions)
  );

  // Port bundles
  assign in_data[0] = in0_data;
  assign in_side[0] = in0_side;
  assign out0_data = out_data[0];
  assign out0_side = out_side[0];
  assign grant0_valid = grant_valid[0];
  assign grant0_slot = grant_slot[0];

  assign in_data[1] = in1_data;
  assign in_side[1] = in1_side;
  assign out1_data = out_data[1];
  assign out1_side = out_side[1];
  assign grant1_valid = grant_valid[1];
  assign grant1_slot = grant_slot[1];

  assign in_data[2] = in2_data;
  assign in_side[2] = in2_side;
  assign out2_data = out_data[2];
  assign out2_side = out_side[2];
  assign grant2_valid = grant_valid[2];
  assign grant2_slot = grant_slot[2];

  assign in_data[3] = in3_data;
  assign in_side[3] = in3_side;
  assign out3_data = out_data[3];
  assign out3_side = out_side[3];
  assign grant3_valid = grant_valid[3];
  assign grant3_slot = grant_slot[3];

endmodule
