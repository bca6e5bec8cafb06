// Fabric datapath: input registers at the pins, the 4x4 crossbar register and
// the output registers at the pins. Beat 0 of slot s is in the input register
// in port cycle 2s + 12, where it is checked against the page of its slot's
// period and steered by the slot's decoded calendar entries, and it leaves the
// output pins in 2s + 14. Every slot leaves with the period's page stamped on
// its sideband, cell or empty.
module tsf_fabric_crossbar
  import tsf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic              odd_cycle,
  input  logic              walk_busy,
  input  logic              access_busy,
  input  logic [3:0]        port_used,

  input  logic [3:0][255:0] in_data,
  input  logic [3:0][15:0]  in_side,
  output logic [3:0][255:0] out_data,
  output logic [3:0][15:0]  out_side,

  input  logic              slot_active,
  input  logic              slot_page,
  input  logic [3:0]        slot_granted,
  input  logic [3:0][1:0]   slot_port,
  input  logic [3:1]        slot_lost,
  input  logic [3:0]        slot_any,
  input  logic [3:0][1:0]   slot_select,

  output logic [3:0]        page_errors,
  output logic [3:0][1:0]   collisions
);

  typedef struct packed {
    logic            active;
    logic            page;
    logic [3:0]      granted;
    logic [3:0][1:0] port;
    logic [3:1]      lost;
    logic [3:0]      any;
    logic [3:0][1:0] select;
  } slot_control_t;

  slot_control_t      slot_decoded;
  slot_control_t      slot_delay [3];
  slot_control_t      slot_now;

  logic [3:0]         gated_clk;
  logic [3:0]         gate_enable;

  logic [3:0][255:0]  in_data_q;
  logic [3:0][15:0]   in_side_q;
  logic [3:0]         cell_present;
  logic [3:0]         page_ok;
  logic [3:0]         deliver_now;
  logic [3:0]         deliver_hold;
  logic [3:0]         deliver;
  logic [3:0][1:0]    lost_cells;

  logic [3:0][255:0]  cross_data;
  logic [3:0]         cross_valid;
  logic               cross_active;
  logic               cross_page;
  logic               cross_beat;
  logic [3:0][7:0]    cross_parity;

  // Coarse clock gates, one per port, open during reset, the walk and
  // configuration so that every register behind them sees the reset
  for (genvar p = 0; p < 4; p++) begin : gen_gate
    assign gate_enable[p] = rst | scan_mode | walk_busy | access_busy | port_used[p];

    tsf_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[p]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[p])
    );
  end

  // Slot control delay, 2s + 6 to 2s + 12
  // Each stage loads at the end of an odd cycle and holds for the two cycles
  // of one slot.
  assign slot_decoded = '{
    active:  slot_active,
    page:    slot_page,
    granted: slot_granted,
    port:    slot_port,
    lost:    slot_lost,
    any:     slot_any,
    select:  slot_select
  };

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 3; i++) begin
        slot_delay[i].active <= 1'b0;
      end
    end else if (odd_cycle) begin
      slot_delay[0] <= slot_decoded;
      slot_delay[1] <= slot_delay[0];
      slot_delay[2] <= slot_delay[1];
    end
  end

  assign slot_now = slot_delay[2];

  // Input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      in_side_q <= '0;
    end else begin
      in_side_q <= in_side;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : gen_input
    logic [255:0] data_q;

    // Loaded in every cycle so that no logic stands between the pin and the
    // register. The coarse gate stops it while the port is unused.
    always_ff @(posedge gated_clk[p]) begin
      data_q <= in_data[p];
    end

    assign in_data_q[p] = data_q;
  end

  // Page check and steering, decided on beat 0
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      cell_present[p] = slot_now.active && slot_now.granted[p] && in_side_q[p][SIDE_VALID];
      page_ok[p] = in_side_q[p][SIDE_PAGE] == slot_now.page;
    end

    for (int q = 0; q < 4; q++) begin
      deliver_now[q] = slot_now.any[q] && cell_present[slot_now.select[q]] && page_ok[slot_now.select[q]];
      deliver[q] = odd_cycle ? deliver_hold[q] : deliver_now[q];
    end

    for (int q = 0; q < 4; q++) begin
      lost_cells[q] = '0;
      for (int p = 1; p < 4; p++) begin
        lost_cells[q] = lost_cells[q] + 2'(slot_now.lost[p] && slot_now.port[p] == 2'(q) && cell_present[p] && page_ok[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      deliver_hold <= '0;
      page_errors <= '0;
      collisions <= '0;
    end else if (odd_cycle) begin
      page_errors <= '0;
      collisions <= '0;
    end else begin
      deliver_hold <= deliver_now;
      page_errors <= cell_present & ~page_ok;
      collisions <= lost_cells;
    end
  end

  // Crossbar register
  always_ff @(posedge clk) begin
    if (rst) begin
      cross_valid <= '0;
      cross_active <= 1'b0;
      cross_page <= 1'b0;
      cross_beat <= 1'b0;
      cross_parity <= '0;
    end else begin
      cross_valid <= deliver;
      cross_active <= slot_now.active;
      cross_page <= slot_now.page;
      cross_beat <= odd_cycle;
      for (int q = 0; q < 4; q++) begin
        cross_parity[q] <= in_side_q[slot_now.select[q]][15:8];
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : gen_cross
    logic [255:0] data_q;

    always_ff @(posedge gated_clk[q]) begin
      if (deliver[q]) begin
        data_q <= in_data_q[slot_now.select[q]];
      end
    end

    assign cross_data[q] = data_q;
  end

  // Output registers
  always_ff @(posedge clk) begin
    if (rst) begin
      out_side <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        out_side[q] <= '0;
        if (cross_active) begin
          out_side[q][SIDE_VALID] <= cross_valid[q];
          out_side[q][SIDE_PAGE] <= cross_page;
          out_side[q][SIDE_BEAT] <= cross_beat;
          out_side[q][15:8] <= cross_valid[q] ? cross_parity[q] : 8'd0;
        end
      end
    end
  end

  for (genvar q = 0; q < 4; q++) begin : gen_output
    logic [255:0] data_q;

    always_ff @(posedge gated_clk[q]) begin
      if (cross_valid[q]) begin
        data_q <= cross_data[q];
      end
    end

    assign out_data[q] = data_q;
  end

endmodule
