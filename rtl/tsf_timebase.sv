// Top timebase and the top node's registers. After reset it waits 512 cycles,
// starts at the next frame_ref pulse and then counts port cycles and periods
// on its own; later pulses are only checked. It drives tb_sync, tb_page and
// tb_switch to the partitions from registers, so they are at the partition
// pins in port cycle 3, and it runs the switchover from CONTROL.ARM to the end
// of the pending window at port cycle 32 of period B + 1.
module tsf_timebase
  import tsf_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_ref,
  input  logic        spare,

  output logic        tb_sync,
  output logic        tb_page,
  output logic        tb_switch,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [15:0] req_wdata,
  output logic        req_ready,
  output logic        rsp_valid,
  output logic        rsp_retry,
  output logic [15:0] rsp_rdata
);

  // The reset reaches this logic three cycles after the rst_n pin (two
  // synchronizer stages and the distribution register) and a pulse reaches
  // frame_ref_q one cycle after its pin, so a hold-off of 510 cycles accepts
  // pulses from 512 cycles after the release at the pin.
  localparam logic [8:0] HOLD_OFF_CYCLES = 9'd510;
  localparam logic [15:0] TOP_ID = 16'h1000;

  typedef enum logic [2:0] {
    SWITCH_IDLE,
    SWITCH_ARMED,
    SWITCH_NOTICE,
    SWITCH_FLIPPED,
    SWITCH_DRAIN
  } switch_state_t;

  logic          frame_ref_q;
  logic [8:0]    hold_off;
  logic          hold_off_done;
  logic          start;
  logic          started;
  logic          started_next;
  logic [8:0]    cycle;
  logic [8:0]    cycle_next;
  logic [7:0]    period;
  logic          boundary;
  logic          page;
  logic          frame_error;
  logic          off_boundary;
  logic [15:0]   frame_errors;
  switch_state_t switch_state;
  logic          pending;

  logic          holding;
  logic          decoded;
  logic          write_q;
  logic [15:0]   addr_q;
  logic [15:0]   wdata_q;
  logic          control_write;
  logic          arm;
  logic          arm_refused;
  logic [15:0]   register_value;

  // Pin register and hold-off
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_ref_q <= 1'b0;
      hold_off <= '0;
    end else begin
      frame_ref_q <= frame_ref;
      if (!hold_off_done) begin
        hold_off <= hold_off + 9'd1;
      end
    end
  end

  assign hold_off_done = hold_off == HOLD_OFF_CYCLES;

  // Port cycle and period
  // The pin register puts a pulse in port cycle 1, so the count starts at 2.
  assign start = !started && hold_off_done && frame_ref_q;
  assign started_next = started | start;
  assign cycle_next = start ? 9'd2 : cycle + 9'd1;
  assign boundary = started && cycle_next == 9'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      cycle <= '0;
      period <= '0;
    end else begin
      started <= started_next;
      cycle <= cycle_next;
      if (start) begin
        period <= '0;
      end else if (boundary) begin
        period <= period + 8'd1;
      end
    end
  end

  // Frame reference check
  assign off_boundary = started && frame_ref_q && !(cycle == 9'd1 && period == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error <= 1'b0;
    end else if (off_boundary) begin
      frame_error <= 1'b1;
    end else if (control_write && wdata_q[1]) begin
      frame_error <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_errors <= '0;
    end else if (decoded && write_q && addr_q == TOP_FRAME_ERRORS) begin
      frame_errors <= wdata_q;
    end else if (off_boundary) begin
      frame_errors <= frame_errors + 16'd1;
    end
  end

  // Switchover
  // An arm in period j makes B = j + 2. An arm that executes in the last
  // cycle of j goes straight to the notice state at that boundary.
  always_ff @(posedge clk) begin
    if (rst) begin
      switch_state <= SWITCH_IDLE;
      page <= 1'b0;
    end else begin
      case (switch_state)
        SWITCH_IDLE: begin
          if (arm) begin
            switch_state <= boundary ? SWITCH_NOTICE : SWITCH_ARMED;
          end
        end
        SWITCH_ARMED: begin
          if (boundary) begin
            switch_state <= SWITCH_NOTICE;
          end
        end
        SWITCH_NOTICE: begin
          if (boundary) begin
            switch_state <= SWITCH_FLIPPED;
            page <= ~page;
          end
        end
        SWITCH_FLIPPED: begin
          if (boundary) begin
            switch_state <= SWITCH_DRAIN;
          end
        end
        SWITCH_DRAIN: begin
          if (cycle_next == 9'd32) begin
            switch_state <= SWITCH_IDLE;
          end
        end
        default: begin
          switch_state <= SWITCH_IDLE;
        end
      endcase
    end
  end

  assign pending = switch_state != SWITCH_IDLE;

  // Partition timebase outputs, at the pins in port cycle 3
  always_ff @(posedge clk) begin
    if (rst) begin
      tb_sync <= 1'b0;
      tb_page <= 1'b0;
      tb_switch <= 1'b0;
    end else begin
      tb_sync <= started_next && cycle_next == 9'd3;
      if (started_next && cycle_next == 9'd3) begin
        tb_page <= page;
        tb_switch <= switch_state == SWITCH_NOTICE;
      end
    end
  end

  // Register requests, one at a time
  assign req_ready = req_valid && !holding;

  always_ff @(posedge clk) begin
    if (req_ready) begin
      write_q <= req_write;
      addr_q <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= 1'b0;
      decoded <= 1'b0;
    end else begin
      decoded <= req_ready;
      if (req_ready) begin
        holding <= 1'b1;
      end else if (rsp_valid) begin
        holding <= 1'b0;
      end
    end
  end

  // An arm before the timebase has started has no period to count from, so
  // it is refused like an arm during a pending switchover.
  assign control_write = decoded && write_q && addr_q == TOP_CONTROL && !arm_refused;
  assign arm_refused = decoded && write_q && addr_q == TOP_CONTROL && wdata_q[0] && (pending || !started);
  assign arm = control_write && wdata_q[0];

  always_comb begin
    case (addr_q)
      REG_ID: register_value = TOP_ID;
      REG_STATUS: register_value = {spare, 11'd0, frame_error, pending, page, started};
      TOP_FRAME_ERRORS: register_value = frame_errors;
      TOP_PERIOD: register_value = {8'd0, period};
      default: register_value = 16'h0000;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_retry <= 1'b0;
    end else begin
      rsp_valid <= decoded;
      rsp_retry <= arm_refused;
    end
  end

  always_ff @(posedge clk) begin
    if (decoded) begin
      rsp_rdata <= write_q ? 16'h0000 : register_value;
    end
  end

endmodule
