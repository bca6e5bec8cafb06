// Egress slot tag, one 256x32 word per slot with page 1 in [31:16] and page 0
// in [15:0]. The replay reads each slot's word once and selects the half by the
// slot's stored page. Ring accesses take the other cycles, and a write to one
// half is a read-modify-write that keeps the other. After reset a walk clears
// every word, and the number of assigned halves is kept for each page.
module tsf_egress_slot_tag
  import tsf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Replay read of the next cycle, and its page in the cycle after it
  input  logic                 replay_read,
  input  logic [SLOT_BITS-1:0] replay_slot,
  input  logic                 replay_page,
  output logic                 replay_assigned,
  output logic [CTX_BITS-1:0]  replay_context,

  // Ring access
  input  logic                 access_start,
  input  logic                 access_write,
  input  logic                 access_page,
  input  logic [SLOT_BITS-1:0] access_slot,
  input  logic                 access_assigned,
  input  logic [CTX_BITS-1:0]  access_context,
  output logic                 access_done,
  output logic [15:0]          access_rdata,

  output logic                 walk_busy,
  output logic                 assigned,
  output logic                 busy
);

  localparam int COUNT_BITS = SLOT_BITS + 1;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_READ,
    ACCESS_WAIT,
    ACCESS_DATA
  } access_state_t;

  access_state_t        access_state;
  logic                 held_write;
  logic                 held_page;
  logic [SLOT_BITS-1:0] held_slot;
  logic                 held_assigned;
  logic [CTX_BITS-1:0]  held_context;

  logic [SLOT_BITS-1:0] walk_slot;

  logic                 tag_ce;
  logic                 tag_we;
  logic [SLOT_BITS-1:0] tag_addr;
  logic [31:0]          tag_wdata;
  logic [31:0]          tag_rdata;
  logic                 replay_data;

  logic                 read_grant;
  logic                 write_grant;
  logic [15:0]          stored_half;
  logic [15:0]          old_half;
  logic [31:0]          merged_word;
  logic                 old_assigned;
  logic                 new_assigned;
  logic [COUNT_BITS-1:0] assigned_count [2];

  // Clearing walk
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_busy <= 1'b1;
      walk_slot <= '0;
    end else if (walk_busy) begin
      walk_slot <= walk_slot + 1'b1;
      if (walk_slot == SLOT_BITS'(SLOTS - 1)) begin
        walk_busy <= 1'b0;
      end
    end
  end

  // Macro access
  // The walk goes first, then the replay read. A ring access waits for a
  // cycle that neither uses, which comes at most one cycle later.
  assign read_grant = (access_state == ACCESS_READ) && !walk_busy && !replay_read;
  assign write_grant = (access_state == ACCESS_DATA) && held_write && !walk_busy && !replay_read;

  assign stored_half = {held_assigned, 1'b0, held_context, 8'h00};
  assign old_half = held_page ? tag_rdata[31:16] : tag_rdata[15:0];
  assign merged_word = held_page ? {stored_half, tag_rdata[15:0]} : {tag_rdata[31:16], stored_half};

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_ce <= 1'b0;
      tag_we <= 1'b0;
      replay_data <= 1'b0;
    end else begin
      tag_ce <= walk_busy || replay_read || read_grant || write_grant;
      tag_we <= walk_busy || write_grant;
      replay_data <= tag_ce && !tag_we && (access_state != ACCESS_WAIT);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_busy) begin
      tag_addr <= walk_slot;
      tag_wdata <= '0;
    end else if (replay_read) begin
      tag_addr <= replay_slot;
    end else if (write_grant) begin
      tag_addr <= held_slot;
      tag_wdata <= merged_word;
    end else if (read_grant) begin
      tag_addr <= held_slot;
    end
  end

  tsf_sram_256x32 u_sram (
    .clk   (clk),
    .ce    (tag_ce),
    .we    (tag_we),
    .addr  (tag_addr),
    .wdata (tag_wdata),
    .rdata (tag_rdata)
  );

  // Replay tag
  always_ff @(posedge clk) begin
    if (replay_data) begin
      replay_assigned <= replay_page ? tag_rdata[31] : tag_rdata[15];
      replay_context <= replay_page ? tag_rdata[29:24] : tag_rdata[13:8];
    end
  end

  // Ring access
  // A write whose cycle is taken by a replay read after its own read goes
  // back and reads the word again, since the replay read replaces the data.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      access_done <= 1'b0;
    end else begin
      access_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (access_start) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          if (read_grant) begin
            access_state <= ACCESS_WAIT;
          end
        end
        ACCESS_WAIT: begin
          access_state <= ACCESS_DATA;
        end
        default: begin
          if (!held_write || write_grant) begin
            access_state <= ACCESS_IDLE;
            access_done <= 1'b1;
          end else begin
            access_state <= ACCESS_READ;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_start && (access_state == ACCESS_IDLE)) begin
      held_write <= access_write;
      held_page <= access_page;
      held_slot <= access_slot;
      held_assigned <= access_assigned;
      held_context <= access_context;
    end
  end

  always_ff @(posedge clk) begin
    if ((access_state == ACCESS_DATA) && !held_write) begin
      access_rdata <= old_half;
    end
  end

  // Assigned halves per page
  assign old_assigned = old_half[15];
  assign new_assigned = held_assigned;

  for (genvar g = 0; g < 2; g++) begin : g_count
    always_ff @(posedge clk) begin
      if (rst) begin
        assigned_count[g] <= '0;
      end else if (write_grant && (held_page == 1'(g))) begin
        if (new_assigned && !old_assigned) begin
          assigned_count[g] <= assigned_count[g] + 1'b1;
        end else if (!new_assigned && old_assigned) begin
          assigned_count[g] <= assigned_count[g] - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assigned <= 1'b0;
    end else begin
      assigned <= (assigned_count[0] != '0) || (assigned_count[1] != '0);
    end
  end

  assign busy = tag_ce;

endmodule
