// Calendars of the four inputs, one macro per input and page, with the grant
// registers. The active page of every input is read in odd port cycles, one
// slot ahead (slot s in 2s + 3), decoded with its parity and the output
// collisions, and granted at the pins in 2s + 7. Ring accesses use the even
// cycles, and a clearing walk writes zero to all eight macros after reset.
module tsf_fabric_calendar (
  input  logic            clk,
  input  logic            rst,
  input  logic [8:0]      cycle_next,
  input  logic            started_next,
  input  logic            read_page_next,

  input  logic            access_valid,
  input  logic            access_write,
  input  logic [1:0]      access_port,
  input  logic            access_page,
  input  logic [7:0]      access_slot,
  input  logic            access_assigned,
  input  logic [1:0]      access_target,
  output logic            access_done,
  output logic [15:0]     access_rdata,

  output logic            walk_busy,
  output logic [3:0]      port_used,

  output logic [3:0]      grant_valid,
  output logic [3:0][7:0] grant_slot,

  output logic            slot_active,
  output logic            slot_page,
  output logic [3:0]      slot_granted,
  output logic [3:0][1:0] slot_port,
  output logic [3:1]      slot_lost,
  output logic [3:0]      slot_any,
  output logic [3:0][1:0] slot_select,
  output logic [2:0]      parity_errors
);

  // Stored word: [31] parity, [15] assigned, [1:0] output port, others zero.
  // The parity bit makes the XOR of these four bits zero, so the cleared
  // word reads as a good unassigned entry.
  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_WAIT_READ,
    ACCESS_READ,
    ACCESS_CAPTURE,
    ACCESS_WAIT_WRITE,
    ACCESS_WRITE
  } access_state_t;

  logic [7:0]       ce_q;
  logic             we_q;
  logic [7:0]       addr_q;
  logic [3:0]       wdata_q;
  logic [31:0]      wdata;
  logic [2:0]       access_view;
  logic [7:0][31:0] rdata;

  logic             walk_running;
  logic             walk_tail;
  logic [7:0]       walk_address;

  logic             read_next;
  logic [7:0]       read_slot_next;
  logic             read_active_q;
  logic [3:0]       read_inputs_q;
  logic [3:0]       input_assigned;
  logic [7:0]       read_slot_q;
  logic             read_page_q;
  logic             read_data_valid;

  access_state_t    access_state;
  logic [2:0]       access_macro;
  logic             access_write_q;
  logic [7:0]       access_slot_q;
  logic             write_assigned;
  logic [1:0]       write_target;
  logic             access_read_next;
  logic             access_write_next;

  logic [3:0]       count_up;
  logic [3:0]       count_down;
  logic [3:0][9:0]  assigned_count;
  logic [3:0][11:0] target_count;

  logic             entry_fresh;
  logic [7:0]       entry_slot;
  logic             entry_page;
  logic [3:0][3:0]  entry;
  logic [3:0]       entry_ok;
  logic [3:0]       entry_assigned;
  logic [3:0][1:0]  entry_port;
  logic [3:0][3:0]  hits;
  logic [3:1]       lost;
  logic [3:0][1:0]  select;
  logic [2:0]       bad_count;

  logic             decoded_fresh;
  logic [7:0]       slot_number;

  // Macros, index 2p + g
  assign wdata = {wdata_q[3], 15'd0, wdata_q[2], 13'd0, wdata_q[1:0]};

  for (genvar m = 0; m < 8; m++) begin : gen_macro
    tsf_sram_256x32 u_sram (
      .clk   (clk),
      .ce    (ce_q[m]),
      .we    (we_q),
      .addr  (addr_q),
      .wdata (wdata),
      .rdata (rdata[m])
    );
  end

  // Clearing walk
  always_ff @(posedge clk) begin
    if (rst) begin
      walk_running <= 1'b1;
      walk_address <= '0;
      walk_tail <= 1'b0;
    end else begin
      walk_tail <= walk_running;
      if (walk_running) begin
        walk_address <= walk_address + 8'd1;
        if (walk_address == 8'd255) begin
          walk_running <= 1'b0;
        end
      end
    end
  end

  assign walk_busy = walk_running | walk_tail;

  // Macro controls for the next cycle
  // Slot reads own the odd cycles and ring accesses the even ones, so one
  // address and data register serves all eight macros.
  assign read_next = started_next && cycle_next[0] && !walk_running;
  assign read_slot_next = 8'((cycle_next - 9'd3) >> 1);
  assign access_read_next = (access_state == ACCESS_WAIT_READ) && !cycle_next[0] && !walk_running;
  assign access_write_next = (access_state == ACCESS_WAIT_WRITE) && !cycle_next[0] && !walk_running;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= '0;
      we_q <= 1'b0;
      read_active_q <= 1'b0;
    end else if (walk_running) begin
      ce_q <= 8'hff;
      we_q <= 1'b1;
      read_active_q <= 1'b0;
    end else if (read_next) begin
      for (int p = 0; p < 4; p++) begin
        ce_q[2*p] <= input_assigned[p] && !read_page_next;
        ce_q[2*p+1] <= input_assigned[p] && read_page_next;
      end
      we_q <= 1'b0;
      read_active_q <= 1'b1;
    end else if (access_read_next || access_write_next) begin
      ce_q <= 8'(1) << access_macro;
      we_q <= access_write_next;
      read_active_q <= 1'b0;
    end else begin
      ce_q <= '0;
      we_q <= 1'b0;
      read_active_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_running) begin
      addr_q <= walk_address;
      wdata_q <= '0;
    end else if (read_next) begin
      addr_q <= read_slot_next;
    end else if (access_read_next || access_write_next) begin
      addr_q <= access_slot_q;
      wdata_q <= {write_assigned ^ write_target[1] ^ write_target[0], write_assigned, write_target};
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      read_slot_q <= read_slot_next;
      read_page_q <= read_page_next;
      read_inputs_q <= input_assigned;
    end
  end

  // Ring access
  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (access_valid) begin
            access_state <= ACCESS_WAIT_READ;
          end
        end
        ACCESS_WAIT_READ: begin
          if (access_read_next) begin
            access_state <= ACCESS_READ;
          end
        end
        ACCESS_READ: begin
          access_state <= ACCESS_CAPTURE;
        end
        ACCESS_CAPTURE: begin
          access_state <= access_write_q ? ACCESS_WAIT_WRITE : ACCESS_IDLE;
        end
        ACCESS_WAIT_WRITE: begin
          if (access_write_next) begin
            access_state <= ACCESS_WRITE;
          end
        end
        ACCESS_WRITE: begin
          access_state <= ACCESS_IDLE;
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_IDLE && access_valid) begin
      access_macro <= {access_port, access_page};
      access_write_q <= access_write;
      access_slot_q <= access_slot;
      write_assigned <= access_assigned;
      write_target <= access_target;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_done <= 1'b0;
    end else begin
      access_done <= (access_state == ACCESS_CAPTURE && !access_write_q) || access_state == ACCESS_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_CAPTURE) begin
      access_view <= {rdata[access_macro][15], rdata[access_macro][1:0]};
    end
  end

  assign access_rdata = {access_view[2], 13'd0, access_view[1:0]};

  // Assigned entries per input and per output, both pages
  // The changes are decoded while the write waits for its cycle.
  always_ff @(posedge clk) begin
    if (access_state == ACCESS_WAIT_WRITE) begin
      for (int q = 0; q < 4; q++) begin
        count_up[q] <= write_assigned && write_target == 2'(q);
        count_down[q] <= access_view[2] && access_view[1:0] == 2'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      assigned_count <= '0;
      target_count <= '0;
    end else if (access_state == ACCESS_WRITE) begin
      assigned_count[access_macro[2:1]] <= assigned_count[access_macro[2:1]] + 10'(write_assigned) - 10'(access_view[2]);
      for (int q = 0; q < 4; q++) begin
        target_count[q] <= target_count[q] + 12'(count_up[q]) - 12'(count_down[q]);
      end
    end
  end

  // An input with no assigned entry in either page is not read at all
  always_ff @(posedge clk) begin
    if (rst) begin
      input_assigned <= '0;
      port_used <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        input_assigned[p] <= assigned_count[p] != '0;
        port_used[p] <= (assigned_count[p] != '0) || (target_count[p] != '0);
      end
    end
  end

  // Entry register, loaded in the cycle after the read with the macro's data.
  // The read slot and page registers still hold their values then.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_data_valid <= 1'b0;
      entry_fresh <= 1'b0;
    end else begin
      read_data_valid <= read_active_q;
      entry_fresh <= read_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_valid) begin
      entry_slot <= read_slot_q;
      entry_page <= read_page_q;
      for (int p = 0; p < 4; p++) begin
        if (!read_inputs_q[p]) begin
          entry[p] <= 4'b0000;
        end else if (read_page_q) begin
          entry[p] <= {rdata[2*p+1][31], rdata[2*p+1][15], rdata[2*p+1][1:0]};
        end else begin
          entry[p] <= {rdata[2*p][31], rdata[2*p][15], rdata[2*p][1:0]};
        end
      end
    end
  end

  // Decode: parity, outputs and collisions
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      entry_ok[p] = ~^entry[p];
      entry_assigned[p] = entry[p][2] && entry_ok[p];
      entry_port[p] = entry[p][1:0];
    end

    for (int q = 0; q < 4; q++) begin
      for (int p = 0; p < 4; p++) begin
        hits[q][p] = entry_assigned[p] && entry_port[p] == 2'(q);
      end
    end

    for (int q = 0; q < 4; q++) begin
      if (hits[q][0]) begin
        select[q] = 2'd0;
      end else if (hits[q][1]) begin
        select[q] = 2'd1;
      end else if (hits[q][2]) begin
        select[q] = 2'd2;
      end else begin
        select[q] = 2'd3;
      end
    end

    // Input 0 always wins its output
    for (int p = 1; p < 4; p++) begin
      lost[p] = entry_assigned[p] && select[entry_port[p]] != 2'(p);
    end

    bad_count = 3'(!entry_ok[0]) + 3'(!entry_ok[1]) + 3'(!entry_ok[2]) + 3'(!entry_ok[3]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decoded_fresh <= 1'b0;
      slot_active <= 1'b0;
      parity_errors <= '0;
    end else begin
      decoded_fresh <= entry_fresh;
      if (entry_fresh) begin
        slot_active <= 1'b1;
      end
      parity_errors <= entry_fresh ? bad_count : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_fresh) begin
      slot_number <= entry_slot;
      slot_page <= entry_page;
      slot_granted <= entry_assigned;
      slot_port <= entry_port;
      slot_lost <= lost;
      slot_select <= select;
      for (int q = 0; q < 4; q++) begin
        slot_any[q] <= |hits[q];
      end
    end
  end

  // Grant registers at the pins, one cycle per slot
  always_ff @(posedge clk) begin
    if (rst) begin
      grant_valid <= '0;
    end else if (decoded_fresh) begin
      grant_valid <= slot_granted;
    end else begin
      grant_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (decoded_fresh) begin
      for (int p = 0; p < 4; p++) begin
        grant_slot[p] <= slot_number;
      end
    end
  end

endmodule
