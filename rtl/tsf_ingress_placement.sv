// Places each cell by its context's pointer and the slot map, and closes
// each slot. Every two cycles the pipeline decides the cell of one closing
// window and then closes that window's slot, where an empty entry whose
// owner's pointer is still at it moves the pointer on and counts an underrun.
// Both steps change pointers, so each decision takes the two results before
// it from forwarding paths. The slot map is read for cells in even cycles and
// for closings in odd ones, and ring accesses and the walk use the rest.
module tsf_ingress_placement
  import tsf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 started,
  input  logic                 even_cycle,
  input  logic [SLOT_BITS-1:0] look_slot,
  input  logic [SLOT_BITS-1:0] sample_slot,
  input  logic                 look_page,
  input  logic                 look_switch,
  input  logic [1:0]           page_locked,

  input  logic                 cell_valid,
  input  logic [CTX_BITS-1:0]  cell_ctx,

  output logic [SLOT_BITS-1:0] flag_index,
  input  logic                 flag_valid,

  output logic                 place_valid,
  output logic [SLOT_BITS-1:0] place_slot,
  output logic                 place_page,

  output logic                 count_valid,
  output logic [1:0]           count_kind,
  output logic [CTX_BITS-1:0]  count_ctx,

  input  logic                 map_request,
  input  logic                 map_write,
  input  logic                 map_page,
  input  logic [SLOT_BITS-1:0] map_slot,
  input  logic [15:0]          map_wdata,
  output logic                 map_done,
  output logic                 map_retry,
  output logic [15:0]          map_rdata,

  input  logic                 pointer_request,
  input  logic                 pointer_write,
  input  logic                 pointer_page,
  input  logic [CTX_BITS-1:0]  pointer_ctx,
  input  logic [SLOT_BITS:0]   pointer_wdata,
  output logic                 pointer_done,
  output logic                 pointer_retry,
  output logic [15:0]          pointer_rdata,

  output logic                 walk_busy,
  output logic                 assigned
);

  localparam logic [1:0] KIND_CELLS = 2'd0;
  localparam logic [1:0] KIND_OVERRUNS = 2'd1;
  localparam logic [1:0] KIND_UNDERRUNS = 2'd2;
  localparam int POINTER_BITS = SLOT_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_READ,
    RING_DATA,
    RING_WRITE,
    RING_FINISH,
    RING_DONE
  } ring_state_t;

  pointer_t             pointer [2][CONTEXTS];

  // Slot map port
  logic                 map_ce;
  logic                 map_we;
  logic [SLOT_BITS-1:0] map_addr;
  logic [31:0]          map_word;
  logic [31:0]          map_rword;
  logic                 cell_read;
  logic                 fetch;
  logic                 port_free;

  // Look stage (2m+4)
  logic [CTX_BITS-1:0]  look_ctx;
  pointer_t             look_pointer0;
  pointer_t             look_pointer1;
  logic                 peek;

  // Decide stage (2m+5)
  logic                 decide_valid;
  logic [CTX_BITS-1:0]  decide_ctx;
  pointer_t             decide_pointer0;
  pointer_t             decide_pointer1;
  logic [SLOT_BITS-1:0] decide_slot;
  logic                 decide_page;
  logic                 decide_switch;
  pointer_t             current0;
  pointer_t             current1;
  pointer_t             old_pointer;
  pointer_t             new_pointer;
  logic                 use_new;
  pointer_t             target;

  // Read stage (2m+6)
  logic                 read_valid;
  logic                 read_try;
  logic [SLOT_BITS-1:0] read_target;
  logic [CTX_BITS-1:0]  read_ctx;
  logic [SLOT_BITS-1:0] read_slot;
  logic                 read_page;
  logic                 read_new;

  // Check stage (2m+7)
  logic                 check_valid;
  logic                 check_try;
  logic [SLOT_BITS-1:0] check_target;
  logic [CTX_BITS-1:0]  check_ctx;
  logic [SLOT_BITS-1:0] check_slot;
  logic                 check_page;
  logic                 check_new;
  logic                 check_flag;
  logic                 check_used_page;
  logic                 used_valid;
  logic [SLOT_BITS-1:0] used_next;
  logic                 old_valid_half;
  logic                 full;
  logic                 allowed;
  logic                 placed;
  pointer_t             check_next;
  logic                 last_placed;
  logic [SLOT_BITS-1:0] last_target;

  // Closing
  logic                 sample_flag;
  logic                 earlier_fill;
  logic                 fetch_valid;
  logic [SLOT_BITS-1:0] fetch_slot;
  logic                 fetch_page;
  logic                 owner_fetched;
  logic [SLOT_BITS-1:0] owner_slot;
  logic                 owner_page;
  logic                 owner_valid;
  logic [CTX_BITS-1:0]  owner_ctx;
  logic [SLOT_BITS-1:0] owner_next;
  logic [CONTEXTS-1:0]  hit;
  logic                 owner_hit;
  logic                 close_ready;
  logic [CTX_BITS-1:0]  close_ctx;
  logic [SLOT_BITS-1:0] close_next;
  logic [SLOT_BITS-1:0] close_slot;
  logic                 close_page;
  logic                 fire;

  // Counter requests
  logic                 cell_count;
  logic                 cell_count_placed;
  logic [CTX_BITS-1:0]  cell_count_ctx;
  logic                 underrun_wait;
  logic                 underrun_count;
  logic [CTX_BITS-1:0]  underrun_wait_ctx;
  logic [CTX_BITS-1:0]  underrun_count_ctx;

  // Ring access and walk
  ring_state_t          ring_state;
  logic                 ring_issue;
  logic [31:0]          ring_word;
  logic                 ring_locked;
  logic                 ring_store;
  logic                 ring_old_valid;
  logic                 pointer_taken;
  logic                 pointer_access;
  logic [SLOT_BITS-1:0] walk_slot;
  logic                 count_change;
  logic [8:0]           assigned_count [2];

  // Pointer lookup (2m+4)
  // Odd cycles lend the multiplexer to ring reads.
  assign look_ctx = even_cycle ? cell_ctx : pointer_ctx;

  always_comb begin
    look_pointer0 = '0;
    look_pointer1 = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (32'(look_ctx) == c) begin
        look_pointer0 = pointer[0][c];
        look_pointer1 = pointer[1][c];
      end
    end
  end

  assign peek = (look_page ? look_pointer1 : look_pointer0) == {1'b1, look_slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= even_cycle && started && cell_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (even_cycle) begin
      decide_ctx <= cell_ctx;
      decide_pointer0 <= look_pointer0;
      decide_pointer1 <= look_pointer1;
      decide_slot <= look_slot;
      decide_page <= look_page;
      decide_switch <= look_switch;
    end
  end

  // Cell decision (2m+5)
  // The cell of the window before and the closing before both write their
  // pointers at the end of this cycle.
  always_comb begin
    current0 = decide_pointer0;
    current1 = decide_pointer1;
    if (placed && (check_ctx == decide_ctx) && !check_used_page) begin
      current0 = check_next;
    end else if (fire && (close_ctx == decide_ctx) && !close_page) begin
      current0 = {1'b1, close_next};
    end
    if (placed && (check_ctx == decide_ctx) && check_used_page) begin
      current1 = check_next;
    end else if (fire && (close_ctx == decide_ctx) && close_page) begin
      current1 = {1'b1, close_next};
    end
  end

  assign old_pointer = decide_page ? current1 : current0;
  assign new_pointer = decide_page ? current0 : current1;

  // In period B-1 a cell takes the new page once its old list has no grant
  // left in this period.
  assign use_new = decide_switch && (!old_pointer[SLOT_BITS] || (old_pointer[SLOT_BITS-1:0] < decide_slot));
  assign target = use_new ? new_pointer : old_pointer;
  assign cell_read = decide_valid && target[SLOT_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_try <= 1'b0;
    end else begin
      read_valid <= decide_valid;
      read_try <= cell_read;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_valid) begin
      read_target <= target[SLOT_BITS-1:0];
      read_ctx <= decide_ctx;
      read_slot <= decide_slot;
      read_page <= decide_page;
      read_new <= use_new;
    end
  end

  // Entry flag index
  // The closing slot is looked up in odd cycles and the cell's target in
  // even ones.
  always_ff @(posedge clk) begin
    if (even_cycle) begin
      flag_index <= sample_slot;
    end else begin
      flag_index <= target[SLOT_BITS-1:0];
    end
  end

  // Slot map and flag read (2m+6)
  always_ff @(posedge clk) begin
    if (rst) begin
      check_valid <= 1'b0;
      check_try <= 1'b0;
    end else begin
      check_valid <= read_valid;
      check_try <= read_try;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      check_target <= read_target;
      check_ctx <= read_ctx;
      check_slot <= read_slot;
      check_page <= read_page;
      check_new <= read_new;
      check_flag <= flag_valid;
    end
  end

  // Placement check (2m+7)
  // The cell is written at 2m+8, after the grant of slot m-1 has read its
  // entry, so that entry counts as free.
  assign check_used_page = check_page ^ check_new;
  assign used_valid = check_used_page ? map_rword[31] : map_rword[15];
  assign used_next = check_used_page ? map_rword[23:16] : map_rword[7:0];
  assign old_valid_half = check_page ? map_rword[31] : map_rword[15];
  assign check_next = {used_valid, used_next};

  assign full = (check_flag || (last_placed && (last_target == check_target))) && (check_target != (check_slot - 8'd1));
  assign allowed = !check_new || (check_target < check_slot) || !old_valid_half;
  assign placed = check_try && !full && allowed;

  assign place_valid = placed;
  assign place_slot = check_target;
  assign place_page = check_used_page;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_placed <= 1'b0;
    end else if (!even_cycle) begin
      last_placed <= placed;
    end
  end

  always_ff @(posedge clk) begin
    if (!even_cycle) begin
      last_target <= check_target;
    end
  end

  // Closing flag sample (2m+3)
  always_ff @(posedge clk) begin
    if (!even_cycle) begin
      sample_flag <= flag_valid;
    end
  end

  // Closing prefetch (2m+4)
  // A cell of this window whose pointer is already at the slot fills it or
  // finds it full, so the closing cannot fire and the read is saved. A
  // new-page cell of window m-1 aimed at slot m is dropped when the old page
  // still owns the slot, so it does not save the read.
  assign earlier_fill = (last_placed && (last_target == look_slot)) || (read_try && !read_new && (read_target == look_slot));
  assign fetch = even_cycle && started && !sample_flag && !earlier_fill && !(cell_valid && peek);

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      owner_fetched <= 1'b0;
    end else begin
      fetch_valid <= fetch;
      owner_fetched <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_slot <= look_slot;
      fetch_page <= look_page;
    end
    if (fetch_valid) begin
      owner_slot <= fetch_slot;
      owner_page <= fetch_page;
    end
  end

  // Closing owner lookup (2m+6)
  assign owner_valid = owner_page ? map_rword[31] : map_rword[15];
  assign owner_ctx = owner_page ? map_rword[29:24] : map_rword[13:8];
  assign owner_next = owner_page ? map_rword[23:16] : map_rword[7:0];

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      hit[c] = pointer[owner_page][c] == {1'b1, owner_slot};
    end
  end

  always_comb begin
    owner_hit = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (32'(owner_ctx) == c) begin
        owner_hit = hit[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_ready <= 1'b0;
    end else begin
      close_ready <= owner_fetched && owner_valid && owner_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (owner_fetched) begin
      close_ctx <= owner_ctx;
      close_next <= owner_next;
      close_slot <= owner_slot;
      close_page <= owner_page;
    end
  end

  // Closing check (2m+7)
  // The cells of windows m-1 and m are not in the entry flag sample yet. An
  // old-page cell aimed at the slot is placed or finds the entry full, and a
  // new-page one is dropped whenever the old page owns the slot, so only the
  // first holds the closing back.
  assign fire = close_ready && !(last_placed && (last_target == close_slot)) && !(check_try && !check_new && (check_target == close_slot));

  // Pointers
  assign pointer_access = pointer_request && !pointer_taken;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        if (rst) begin
          pointer[g][c] <= '0;
        end else if (placed && (check_used_page == 1'(g)) && (32'(check_ctx) == c)) begin
          pointer[g][c] <= check_next;
        end else if (fire && (close_page == 1'(g)) && (32'(close_ctx) == c)) begin
          pointer[g][c] <= {1'b1, close_next};
        end else if (pointer_access && pointer_write && !page_locked[g] && (pointer_page == 1'(g)) && (32'(pointer_ctx) == c)) begin
          pointer[g][c] <= pointer_wdata;
        end
      end
    end
  end

  // A read waits for an odd cycle, where the look multiplexer is free
  assign pointer_done = pointer_access && (pointer_write || !even_cycle);
  assign pointer_retry = pointer_write && page_locked[pointer_page];

  always_comb begin
    pointer_rdata = '0;
    if (!pointer_write) begin
      pointer_rdata[15] = pointer_page ? look_pointer1[SLOT_BITS] : look_pointer0[SLOT_BITS];
      pointer_rdata[SLOT_BITS-1:0] = pointer_page ? look_pointer1[SLOT_BITS-1:0] : look_pointer0[SLOT_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !pointer_request) begin
      pointer_taken <= 1'b0;
    end else if (pointer_done) begin
      pointer_taken <= 1'b1;
    end
  end

  // Counter requests
  // Cells use the counter port in even cycles and underruns in odd ones.
  always_ff @(posedge clk) begin
    if (rst) begin
      cell_count <= 1'b0;
      underrun_wait <= 1'b0;
      underrun_count <= 1'b0;
    end else begin
      cell_count <= check_valid;
      underrun_wait <= fire;
      underrun_count <= underrun_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (check_valid) begin
      cell_count_placed <= placed;
      cell_count_ctx <= check_ctx;
    end
    if (fire) begin
      underrun_wait_ctx <= close_ctx;
    end
    if (underrun_wait) begin
      underrun_count_ctx <= underrun_wait_ctx;
    end
  end

  assign count_valid = cell_count || underrun_count;
  assign count_kind = underrun_count ? KIND_UNDERRUNS : (cell_count_placed ? KIND_CELLS : KIND_OVERRUNS);
  assign count_ctx = underrun_count ? underrun_count_ctx : cell_count_ctx;

  // Clearing walk
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b1;
      walk_slot <= '0;
    end else if (walk_busy) begin
      walk_slot <= walk_slot + 8'd1;
      if (walk_slot == 8'(SLOTS - 1)) begin
        walk_busy <= 1'b0;
      end
    end
  end

  // Ring access to the slot map
  // A write is a read-modify-write, because the macro has no write mask. A
  // cell decision claims its read cycle even when its pointer turns out
  // invalid, which keeps the late pointer logic off this path.
  assign port_free = !walk_busy && !decide_valid && !fetch;
  assign ring_issue = port_free && map_request && ((ring_state == RING_IDLE) || (ring_state == RING_WRITE));
  assign ring_locked = map_write && page_locked[map_page];
  assign ring_store = ring_issue && (ring_state == RING_WRITE) && !ring_locked;

  always_ff @(posedge clk) begin
    if (rst || !map_request) begin
      ring_state <= RING_IDLE;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (ring_issue) begin
            ring_state <= RING_READ;
          end
        end
        RING_READ: begin
          ring_state <= RING_DATA;
        end
        RING_DATA: begin
          ring_state <= map_write ? RING_WRITE : RING_FINISH;
        end
        RING_WRITE: begin
          if (ring_issue) begin
            ring_state <= RING_FINISH;
          end
        end
        default: begin
          ring_state <= RING_DONE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (ring_state == RING_DATA) begin
      ring_old_valid <= map_page ? map_rword[31] : map_rword[15];
      map_rdata <= '0;
      if (map_page) begin
        ring_word <= {map_wdata, map_rword[15:0]};
      end else begin
        ring_word <= {map_rword[31:16], map_wdata};
      end
      if (!map_write) begin
        map_rdata[15] <= map_page ? map_rword[31] : map_rword[15];
        map_rdata[13:0] <= map_page ? map_rword[29:16] : map_rword[13:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_state != RING_FINISH) begin
      map_retry <= ring_locked;
    end
  end

  assign map_done = ring_state == RING_FINISH;

  // Valid halves for each page
  // The count follows the write by a cycle, off the port's arbitration path.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_change <= 1'b0;
    end else begin
      count_change <= ring_store && (ring_old_valid != map_wdata[15]);
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 2; g++) begin
      if (rst) begin
        assigned_count[g] <= '0;
      end else if (count_change && (map_page == 1'(g))) begin
        assigned_count[g] <= map_wdata[15] ? assigned_count[g] + 9'd1 : assigned_count[g] - 9'd1;
      end
    end
  end

  assign assigned = (assigned_count[0] != '0) || (assigned_count[1] != '0);

  // Slot map port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      map_ce <= 1'b0;
      map_we <= 1'b0;
    end else begin
      map_ce <= walk_busy || cell_read || fetch || (ring_issue && ((ring_state == RING_IDLE) || !ring_locked));
      map_we <= walk_busy || ring_store;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_busy) begin
      map_addr <= walk_slot;
      map_word <= '0;
    end else if (cell_read) begin
      map_addr <= target[SLOT_BITS-1:0];
    end else if (fetch) begin
      map_addr <= look_slot;
    end else if (ring_issue) begin
      map_addr <= map_slot;
      map_word <= ring_word;
    end
  end

  tsf_sram_256x32 u_slot_map (
    .clk   (clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_addr),
    .wdata (map_word),
    .rdata (map_rword)
  );

endmodule
