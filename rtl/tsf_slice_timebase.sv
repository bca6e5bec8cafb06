// Port-cycle counter and page state of a slice. The tb_* inputs come from the
// pin registers, so tb_sync is seen here in port cycle 4 and the counter is
// loaded with 5 for the next cycle. The page flips at port cycle 0 of the
// switchover boundary B and is checked against tb_page at every tb_sync, and
// both pages stay locked for ring writes until port cycle 32 of period B+1.
module tsf_slice_timebase (
  input  logic       clk,
  input  logic       rst,
  input  logic       tb_sync,
  input  logic       tb_page,
  input  logic       tb_switch,
  output logic [8:0] port_cycle,
  output logic       started,
  output logic       page,
  output logic       switch_next,
  output logic [1:0] page_locked
);

  localparam logic [8:0] SYNC_CYCLE = 9'd4;
  localparam logic [8:0] LAST_CYCLE = 9'd511;
  localparam logic [8:0] DRAIN_END_CYCLE = 9'd31;

  typedef enum logic [1:0] {
    SWITCH_IDLE,
    SWITCH_NOTICE,
    SWITCH_FIRST,
    SWITCH_DRAIN
  } switch_state_t;

  switch_state_t switch_state;
  logic          period_end;
  logic          notice_seen;
  logic          pending;

  // Port-cycle counter
  // The counter runs from reset so that the units see alternating cycles
  // before the start as well.
  always_ff @(posedge clk) begin
    if (rst) begin
      port_cycle <= '0;
    end else if (tb_sync) begin
      port_cycle <= SYNC_CYCLE + 9'd1;
    end else begin
      port_cycle <= port_cycle + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (tb_sync) begin
      started <= 1'b1;
    end
  end

  assign period_end = started && (port_cycle == LAST_CYCLE);

  // Switchover sequence
  // NOTICE is period B-1 from port cycle 5, FIRST is period B, DRAIN is
  // period B+1 up to port cycle 31.
  assign notice_seen = started && tb_switch;

  always_ff @(posedge clk) begin
    if (rst) begin
      switch_state <= SWITCH_IDLE;
    end else begin
      case (switch_state)
        SWITCH_IDLE: begin
          if (notice_seen) begin
            switch_state <= SWITCH_NOTICE;
          end
        end
        SWITCH_NOTICE: begin
          if (period_end) begin
            switch_state <= SWITCH_FIRST;
          end
        end
        SWITCH_FIRST: begin
          if (period_end) begin
            switch_state <= SWITCH_DRAIN;
          end
        end
        default: begin
          if (port_cycle == DRAIN_END_CYCLE) begin
            switch_state <= SWITCH_IDLE;
          end
        end
      endcase
    end
  end

  // Page of the current period
  always_ff @(posedge clk) begin
    if (rst) begin
      page <= 1'b0;
    end else if (tb_sync) begin
      page <= tb_page;
    end else if (period_end && (switch_state == SWITCH_NOTICE)) begin
      page <= !page;
    end
  end

  // Notice and locks
  // In port cycle 4 of period B-1 the state is still IDLE, so the
  // registered tb_switch is used directly for that one cycle.
  assign switch_next = (switch_state == SWITCH_NOTICE) || ((switch_state == SWITCH_IDLE) && notice_seen);
  assign pending = (switch_state != SWITCH_IDLE) || notice_seen;

  assign page_locked[0] = pending || !page;
  assign page_locked[1] = pending || page;

endmodule
