// Four-state reset check of tsf_top from an unknown start
`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLK_HALF_NS = 0.476837;
  localparam real RING_HALF_NS = 5.0;

  // Both resets are held for six ring_clk cycles. The valid outputs must be low
  // from cycle 48, four ring_clk edges in, since the ring's reset reaches its
  // output register in three.
  localparam int RESET_CYCLES = 64;
  localparam int RESET_SETTLE = 48;

  // The core reset leaves the synchronizer and distribution register 3 cycles
  // after the pin and the partitions' pin registers 2 later. The walk then takes
  // 256 cycles and the egress pins are 3 registers behind it.
  localparam int KNOWN_AFTER = 3 + 2 + 256 + 3;

  // The timebase starts at a frame_ref at least 512 cycles after release. With
  // no slot assigned the ingress gates shut after the walk and the egress gates
  // 1023 cycles after the replay goes live, early in the fourth period, so six
  // periods leave about 1,500 cycles with the slices' gates shut.
  localparam int FRAME_AFTER = 520;
  localparam int IDLE_CYCLES = 6 * 512;

  localparam int RELEASE = RESET_CYCLES;
  localparam int LAST_CYCLE = RELEASE + FRAME_AFTER + IDLE_CYCLES;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic frame_ref = 1'b0;
  int cycle = 0;

  // Clocks
  always #(CLK_HALF_NS) clk = !clk;

  initial begin
    #1.3;
    forever #(RING_HALF_NS) ring_clk = !ring_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Design
  logic [3:0]        egr_valid;
  logic [3:0]        egr_first;
  logic [3:0][5:0]   egr_ctx;
  logic [3:0][255:0] egr_data;
  logic              ring_out_valid;
  logic [47:0]       ring_out_data;
  logic [15:0]       scan_out;

  tsf_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_ref      (frame_ref),
    .ing0_valid     (1'b0),
    .ing0_first     (1'b0),
    .ing0_ctx       (6'd0),
    .ing0_data      (256'd0),
    .egr0_valid     (egr_valid[0]),
    .egr0_first     (egr_first[0]),
    .egr0_ctx       (egr_ctx[0]),
    .egr0_data      (egr_data[0]),
    .ing1_valid     (1'b0),
    .ing1_first     (1'b0),
    .ing1_ctx       (6'd0),
    .ing1_data      (256'd0),
    .egr1_valid     (egr_valid[1]),
    .egr1_first     (egr_first[1]),
    .egr1_ctx       (egr_ctx[1]),
    .egr1_data      (egr_data[1]),
    .ing2_valid     (1'b0),
    .ing2_first     (1'b0),
    .ing2_ctx       (6'd0),
    .ing2_data      (256'd0),
    .egr2_valid     (egr_valid[2]),
    .egr2_first     (egr_first[2]),
    .egr2_ctx       (egr_ctx[2]),
    .egr2_data      (egr_data[2]),
    .ing3_valid     (1'b0),
    .ing3_first     (1'b0),
    .ing3_ctx       (6'd0),
    .ing3_data      (256'd0),
    .egr3_valid     (egr_valid[3]),
    .egr3_first     (egr_first[3]),
    .egr3_ctx       (egr_ctx[3]),
    .egr3_data      (egr_data[3]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // Check windows
  logic settled;
  logic known;

  assign settled = cycle >= RESET_SETTLE;
  assign known = cycle >= RELEASE + KNOWN_AFTER;

  // Monitors
  int failures [15];
  int last_unknown [15];

  for (genvar p = 0; p < 4; p++) begin : g_port
    reset_x_monitor #(.NAME($sformatf("egr%0d_valid", p))) u_valid (
      .clk (clk), .value (egr_valid[p]), .check_known (known), .check_zero (settled), .cycle (cycle),
      .failures (failures[3 * p]), .last_unknown (last_unknown[3 * p]));
    reset_x_monitor #(.NAME($sformatf("egr%0d_first", p))) u_first (
      .clk (clk), .value (egr_first[p]), .check_known (known), .check_zero (settled), .cycle (cycle),
      .failures (failures[3 * p + 1]), .last_unknown (last_unknown[3 * p + 1]));
    reset_x_monitor #(.NAME($sformatf("egr%0d_ctx", p)), .WIDTH(6)) u_ctx (
      .clk (clk), .value (egr_ctx[p]), .check_known (known), .check_zero (1'b0), .cycle (cycle),
      .failures (failures[3 * p + 2]), .last_unknown (last_unknown[3 * p + 2]));
  end

  reset_x_monitor #(.NAME("ring_out_valid")) u_ring_valid (
    .clk (clk), .value (ring_out_valid), .check_known (known), .check_zero (settled), .cycle (cycle),
    .failures (failures[12]), .last_unknown (last_unknown[12]));
  reset_x_monitor #(.NAME("ring_out_data"), .WIDTH(48)) u_ring_data (
    .clk (clk), .value (ring_out_data), .check_known (known), .check_zero (1'b0), .cycle (cycle),
    .failures (failures[13]), .last_unknown (last_unknown[13]));
  reset_x_monitor #(.NAME("scan_out"), .WIDTH(16)) u_scan_out (
    .clk (clk), .value (scan_out), .check_known (known), .check_zero (1'b0), .cycle (cycle),
    .failures (failures[14]), .last_unknown (last_unknown[14]));

  // Reset, timebase start and idle run
  initial begin
    wait (cycle == RELEASE);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    wait (cycle == RELEASE + FRAME_AFTER);
    @(negedge clk);
    frame_ref = 1'b1;
    @(negedge clk);
    frame_ref = 1'b0;

    wait (cycle == LAST_CYCLE);
    @(negedge clk);
    report();
    $finish;
  end

  task automatic report();
    int total = 0;
    int latest = -1;
    foreach (failures[i]) begin
      total += failures[i];
      if (last_unknown[i] > latest) begin
        latest = last_unknown[i];
      end
    end
    $display("released in cycle %0d, outputs checked from cycle %0d to %0d", RELEASE, RELEASE + KNOWN_AFTER, LAST_CYCLE);
    $display("last unknown control output in cycle %0d", latest);
    if (total == 0) begin
      $display("RESET-X PASS");
    end else begin
      $error("%0d failing samples", total);
      $display("RESET-X FAIL");
    end
  endtask

endmodule
