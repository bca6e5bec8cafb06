// Egress replay unit of a slice. Every slot that arrives from the fabric, cell
// or empty, is written into its buffer entry together with a cell, an error
// and a page flag, and is read back in the cycle before the entry is rewritten
// one period later. The slot tag half picked by the stored page decides
// whether the cell goes out on the client bus and which context it carries.
module tsf_egress
  import tsf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 scan_mode,

  // Slice timebase
  input  logic [8:0]           port_cycle,
  input  logic                 started,
  // verilator lint_off UNUSEDSIGNAL
  // The slot tag half follows the page stamped by the fabric, not this one.
  input  logic                 page,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]           page_locked,

  // Fabric, raw from the pins
  input  logic [BEAT_BITS-1:0] frx_data,
  // verilator lint_off UNUSEDSIGNAL
  // The beat number and the zero bits of the sideband are not checked.
  input  logic [SIDE_BITS-1:0] frx_side,
  // verilator lint_on UNUSEDSIGNAL

  // Client egress bus
  output logic                 egr_valid,
  output logic                 egr_first,
  output logic [CTX_BITS-1:0]  egr_ctx,
  output logic [BEAT_BITS-1:0] egr_data,

  // Register access
  input  logic                 cfg_valid,
  input  logic                 cfg_write,
  input  logic [15:0]          cfg_addr,
  input  logic [15:0]          cfg_wdata,
  output logic                 cfg_done,
  output logic                 cfg_retry,
  output logic [15:0]          cfg_rdata,

  output logic                 walk_busy,
  output logic                 assigned
);

  localparam int PARITY_BITS = BEAT_BITS / 32;
  localparam logic [8:0] LIVE_CYCLE = 9'd14;
  localparam int HOLD_BITS = 10;

  // Counter kinds
  localparam logic [1:0] KIND_CELLS = 2'd0;
  localparam logic [1:0] KIND_EMPTY = 2'd1;
  localparam logic [1:0] KIND_PARITY = 2'd2;
  localparam logic [1:0] KIND_UNASSIGNED = 2'd3;

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_DECODE,
    CFG_TAG,
    CFG_COUNTER,
    CFG_COUNTER_DATA
  } cfg_state_t;

  // Ungated
  logic                   gated_clk;
  logic                   gate_enable;
  logic [BEAT_BITS-1:0]   frx_data_q;
  logic                   frx_valid_q;
  logic                   frx_page_q;
  logic [PARITY_BITS-1:0] frx_parity_q;
  logic                   receive_live;
  logic                   replay_live;
  logic [SLOT_BITS-1:0]   slot_lead;
  logic [SLOT_BITS-1:0]   slot_here;
  logic [HOLD_BITS-1:0]   hold;
  logic                   hold_reload;
  logic                   odd_cycle;

  // Receive
  logic                   beat_error_now;
  logic                   rx_live;
  logic                   rx_valid;
  logic                   rx_page;
  logic [15:0]            rx_row;
  logic [15:0]            rx_column;
  logic                   beat_error;
  logic                   cell_error;
  logic                   parity_event;

  // Slot flags
  logic [SLOTS-1:0]       slot_cell;
  logic [SLOTS-1:0]       slot_error;
  logic [SLOTS-1:0]       slot_page;
  logic                   read_cell;
  logic                   read_error;
  logic                   read_page;

  // Replay
  logic                   buffer_ce;
  logic                   buffer_we;
  logic                   buffer_load;
  logic [BEAT_BITS-1:0]   buffer_rdata;
  logic                   buffer_busy;
  logic                   replay_read;
  logic                   replay_assigned;
  logic [CTX_BITS-1:0]    replay_context;
  logic                   send_beat;
  logic [CTX_BITS-1:0]    send_ctx;
  logic                   cell_event;
  logic                   empty_event;
  logic                   unassigned_event;
  logic [CTX_BITS-1:0]    event_context;

  // Register access
  cfg_state_t             cfg_state;
  logic                   held_write;
  logic [15:0]            held_addr;
  logic [15:0]            held_wdata;
  logic                   tag_hit;
  logic                   tag_locked;
  logic                   counter_hit;
  logic [1:0]             counter_kind;
  logic                   tag_start;
  logic                   tag_done;
  logic [15:0]            tag_rdata;
  logic                   tag_busy;
  logic                   counter_access;
  logic                   counter_taken;
  logic [15:0]            counter_rdata;
  logic                   cfg_active;

  assign odd_cycle = port_cycle[0];

  // Coarse clock gate
  // The gate also stays open for 1023 cycles after the last cell, assigned
  // tag, switchover or first period, so that every slot flag holds the current
  // page whenever it shuts. It stays open while an access is in a macro too.
  assign hold_reload = assigned || frx_valid_q || (&page_locked) || (started && !replay_live);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= '0;
    end else if (hold_reload) begin
      hold <= '1;
    end else if (hold != '0) begin
      hold <= hold - 1'b1;
    end
  end

  assign cfg_active = cfg_valid || (cfg_state != CFG_IDLE) || cfg_done;
  assign gate_enable = rst || scan_mode || walk_busy || assigned || cfg_active || frx_valid_q || (hold != '0) || buffer_busy || tag_busy;

  tsf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Fabric pin registers
  // These stay on the root clock so that a cell that arrives while the gate
  // is shut still opens it in time. The data only loads with a valid beat.
  always_ff @(posedge clk) begin
    if (frx_side[SIDE_VALID]) begin
      frx_data_q <= frx_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frx_valid_q <= 1'b0;
    end else begin
      frx_valid_q <= frx_side[SIDE_VALID];
    end
  end

  always_ff @(posedge clk) begin
    frx_page_q <= frx_side[SIDE_PAGE];
    frx_parity_q <= frx_side[SIDE_PARITY_LSB +: PARITY_BITS];
  end

  // Slot schedule
  // In port cycle c, slot_lead is (c - 12) / 2 and slot_here is (c - 14) / 2.
  // A slot's beat 0 is in the pin register in port cycle 2s + 15, so beat 0
  // arrives in odd cycles.
  always_ff @(posedge clk) begin
    slot_lead <= SLOT_BITS'((port_cycle - 9'd11) >> 1);
    slot_here <= SLOT_BITS'((port_cycle - 9'd13) >> 1);
  end

  // Receive starts with slot 0 of the first period after the start, and the
  // replay one period later.
  always_ff @(posedge clk) begin
    if (rst) begin
      receive_live <= 1'b0;
      replay_live <= 1'b0;
    end else if (port_cycle == LIVE_CYCLE) begin
      receive_live <= started;
      replay_live <= receive_live;
    end
  end

  // Parity check
  always_comb begin
    beat_error_now = 1'b0;
    for (int i = 0; i < PARITY_BITS; i++) begin
      beat_error_now = beat_error_now || ((^frx_data_q[32*i +: 32]) != frx_parity_q[i]);
    end
  end

  // Receive pipeline
  // Beat 0 is checked in 2s + 15 and beat 1 in 2s + 16, and the slot flags
  // are written at the end of 2s + 17.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      rx_live <= 1'b0;
      rx_valid <= 1'b0;
    end else if (odd_cycle) begin
      rx_live <= receive_live;
      rx_valid <= receive_live && frx_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (odd_cycle) begin
      rx_page <= frx_page_q;
      rx_row <= 16'b1 << slot_here[7:4];
      rx_column <= 16'b1 << slot_here[3:0];
      beat_error <= beat_error_now;
    end else begin
      cell_error <= beat_error || beat_error_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      parity_event <= 1'b0;
    end else begin
      parity_event <= odd_cycle && rx_live && rx_valid && cell_error;
    end
  end

  // Slot flags
  // The write slot is kept as a one-hot row and column, so that the enable of
  // each flag is one gate from a register.
  for (genvar s = 0; s < SLOTS; s++) begin : g_flag
    always_ff @(posedge gated_clk) begin
      if (rst) begin
        slot_cell[s] <= 1'b0;
        slot_error[s] <= 1'b0;
        slot_page[s] <= 1'b0;
      end else if (odd_cycle && rx_live && rx_row[s / 16] && rx_column[s % 16]) begin
        slot_cell[s] <= rx_valid && !cell_error;
        slot_error[s] <= rx_valid && cell_error;
        slot_page[s] <= rx_page;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_cell <= 1'b0;
      read_error <= 1'b0;
      read_page <= 1'b0;
    end else if (odd_cycle) begin
      read_cell <= slot_cell[slot_lead];
      read_error <= slot_error[slot_lead];
      read_page <= slot_page[slot_lead];
    end
  end

  // Replay buffer
  // Bank A is written in even cycles (2s + 16) and read in odd ones
  // (2s + 15), so the next access follows from the cycle's parity.
  assign buffer_ce = odd_cycle ? (receive_live && frx_valid_q) : read_cell;
  assign buffer_we = odd_cycle;
  assign buffer_load = odd_cycle ? frx_valid_q : rx_valid;

  tsf_egress_buffer u_buffer (
    .clk         (gated_clk),
    .rst         (rst),
    .access_ce   (buffer_ce),
    .access_we   (buffer_we),
    .access_slot (slot_here),
    .write_load  (buffer_load),
    .write_data  (frx_data_q),
    .read_data   (buffer_rdata),
    .busy        (buffer_busy)
  );

  // Slot tag
  // Each slot's word is read in 2s + 13, and its half is chosen in 2s + 14.
  assign replay_read = started && !odd_cycle;

  tsf_egress_slot_tag u_slot_tag (
    .clk             (gated_clk),
    .rst             (rst),
    .replay_read     (replay_read),
    .replay_slot     (slot_lead),
    .replay_page     (read_page),
    .replay_assigned (replay_assigned),
    .replay_context  (replay_context),
    .access_start    (tag_start),
    .access_write    (held_write),
    .access_page     (held_addr[SLOT_BITS]),
    .access_slot     (held_addr[SLOT_BITS-1:0]),
    .access_assigned (held_wdata[15]),
    .access_context  (held_wdata[13:8]),
    .access_done     (tag_done),
    .access_rdata    (tag_rdata),
    .walk_busy       (walk_busy),
    .assigned        (assigned),
    .busy            (tag_busy)
  );

  // Replay decision in 2s + 15
  // An assigned slot replayed with no cell written is the empty-replay event.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cell_event <= 1'b0;
      empty_event <= 1'b0;
      unassigned_event <= 1'b0;
    end else begin
      cell_event <= odd_cycle && replay_live && read_cell && replay_assigned;
      empty_event <= odd_cycle && replay_live && !read_cell && !read_error && replay_assigned;
      unassigned_event <= odd_cycle && replay_live && read_cell && !replay_assigned;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (odd_cycle) begin
      event_context <= replay_context;
    end
  end

  // Client egress pin registers
  // send_beat holds the decision through 2s + 17 and 2s + 18, while the
  // channel register holds beat 0 and then beat 1.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      send_beat <= 1'b0;
    end else if (!odd_cycle) begin
      send_beat <= cell_event;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!odd_cycle) begin
      send_ctx <= event_context;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      egr_valid <= 1'b0;
      egr_first <= 1'b0;
      egr_ctx <= '0;
    end else begin
      egr_valid <= send_beat;
      egr_first <= send_beat && odd_cycle;
      if (send_beat) begin
        egr_ctx <= send_ctx;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (send_beat) begin
      egr_data <= buffer_rdata;
    end
  end

  // Counters
  tsf_egress_counters u_counters (
    .clk              (gated_clk),
    .rst              (rst),
    .odd_cycle        (odd_cycle),
    .replay_context   (replay_context),
    .replay_empty     (!read_cell),
    .cell_event       (cell_event),
    .empty_event      (empty_event),
    .event_context    (event_context),
    .unassigned_event (unassigned_event),
    .parity_event     (parity_event),
    .access           (counter_access),
    .access_write     (held_write),
    .access_kind      (counter_kind),
    .access_context   (held_addr[9:4]),
    .access_wdata     (held_wdata),
    .access_taken     (counter_taken),
    .read_data        (counter_rdata)
  );

  // Register access
  assign tag_hit = held_addr[15:9] == SLICE_SLOT_TAG[15:9];
  assign tag_locked = held_write && page_locked[held_addr[SLOT_BITS]];

  always_comb begin
    counter_hit = 1'b0;
    counter_kind = KIND_CELLS;
    if (held_addr == SLICE_PARITY_ERRORS) begin
      counter_hit = 1'b1;
      counter_kind = KIND_PARITY;
    end else if (held_addr == SLICE_UNASSIGNED) begin
      counter_hit = 1'b1;
      counter_kind = KIND_UNASSIGNED;
    end else if ((held_addr[15:10] == SLICE_CONTEXT[15:10]) && (32'(held_addr[9:4]) < CONTEXTS)) begin
      if (held_addr[3:0] == CTX_EGRESS_CELLS[3:0]) begin
        counter_hit = 1'b1;
        counter_kind = KIND_CELLS;
      end else if (held_addr[3:0] == CTX_EMPTY_SLOTS[3:0]) begin
        counter_hit = 1'b1;
        counter_kind = KIND_EMPTY;
      end
    end
  end

  assign tag_start = (cfg_state == CFG_DECODE) && tag_hit && !tag_locked;
  assign counter_access = cfg_state == CFG_COUNTER;

  always_ff @(posedge gated_clk) begin
    if (cfg_valid && (cfg_state == CFG_IDLE)) begin
      held_write <= cfg_write;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cfg_state <= CFG_IDLE;
      cfg_done <= 1'b0;
      cfg_retry <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= 1'b0;
      cfg_retry <= 1'b0;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_valid) begin
            cfg_state <= CFG_DECODE;
          end
        end
        CFG_DECODE: begin
          if (tag_hit) begin
            if (tag_locked) begin
              cfg_state <= CFG_IDLE;
              cfg_done <= 1'b1;
              cfg_retry <= 1'b1;
              cfg_rdata <= '0;
            end else begin
              cfg_state <= CFG_TAG;
            end
          end else if (counter_hit) begin
            cfg_state <= CFG_COUNTER;
          end else begin
            cfg_state <= CFG_IDLE;
            cfg_done <= 1'b1;
            cfg_rdata <= '0;
          end
        end
        CFG_TAG: begin
          if (tag_done) begin
            cfg_state <= CFG_IDLE;
            cfg_done <= 1'b1;
            cfg_rdata <= held_write ? 16'h0000 : tag_rdata;
          end
        end
        CFG_COUNTER: begin
          if (counter_taken) begin
            if (held_write) begin
              cfg_state <= CFG_IDLE;
              cfg_done <= 1'b1;
              cfg_rdata <= '0;
            end else begin
              cfg_state <= CFG_COUNTER_DATA;
            end
          end
        end
        default: begin
          cfg_state <= CFG_IDLE;
          cfg_done <= 1'b1;
          cfg_rdata <= counter_rdata;
        end
      endcase
    end
  end

endmodule
