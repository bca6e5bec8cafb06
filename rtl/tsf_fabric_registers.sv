// Fabric node registers: takes one request at a time from the ring node,
// answers ID, STATUS and the counters itself and passes calendar accesses to
// the calendar unit. Counter writes take the written value and win over an
// increment in the same cycle.
module tsf_fabric_registers
  import tsf_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            req_valid,
  input  logic            req_write,
  input  logic [15:0]     req_addr,
  input  logic [15:0]     req_wdata,
  output logic            req_ready,
  output logic            rsp_valid,
  output logic            rsp_retry,
  output logic [15:0]     rsp_rdata,

  input  logic            walk_busy,
  input  logic            page,
  input  logic [1:0]      page_locked,
  input  logic            spare,

  output logic            access_valid,
  output logic            access_write,
  output logic [1:0]      access_port,
  output logic            access_page,
  output logic [7:0]      access_slot,
  output logic            access_assigned,
  output logic [1:0]      access_target,
  input  logic            access_done,
  input  logic [15:0]     access_rdata,
  output logic            access_busy,

  input  logic [3:0]      page_errors,
  input  logic [3:0][1:0] collisions,
  input  logic [2:0]      parity_errors
);

  localparam logic [15:0] FABRIC_ID = 16'h3001;

  logic            holding;
  logic            decoded;
  logic            write_q;
  logic [15:0]     addr_q;
  logic [15:0]     wdata_q;
  logic            calendar_hit;
  logic            counter_write;

  logic [3:0][15:0] page_error_count;
  logic [3:0][15:0] collision_count;
  logic [15:0]      parity_error_count;
  logic [15:0]      register_value;

  // Request intake
  assign req_ready = req_valid && !holding;

  always_ff @(posedge clk) begin
    if (req_ready) begin
      write_q <= req_write;
      addr_q <= req_addr;
      wdata_q <= req_wdata;
    end
  end

  assign calendar_hit = addr_q[15:11] == 5'b00010;

  // One request in progress; decoded is high for its first cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      holding <= 1'b0;
      decoded <= 1'b0;
      access_busy <= 1'b0;
    end else begin
      decoded <= req_ready;
      if (req_ready) begin
        holding <= 1'b1;
      end else if (rsp_valid) begin
        holding <= 1'b0;
      end
      if (access_valid) begin
        access_busy <= 1'b1;
      end else if (access_done) begin
        access_busy <= 1'b0;
      end
    end
  end

  // Calendar access
  assign access_valid = decoded && calendar_hit && !(write_q && page_locked[addr_q[8]]);
  assign access_write = write_q;
  assign access_port = addr_q[10:9];
  assign access_page = addr_q[8];
  assign access_slot = addr_q[7:0];
  assign access_assigned = wdata_q[15];
  assign access_target = wdata_q[1:0];

  // Register read mux
  always_comb begin
    register_value = 16'h0000;
    case (addr_q)
      REG_ID: register_value = FABRIC_ID;
      REG_STATUS: register_value = {spare, 13'd0, page, walk_busy};
      16'h0002: register_value = page_error_count[0];
      16'h0003: register_value = page_error_count[1];
      16'h0004: register_value = page_error_count[2];
      16'h0005: register_value = page_error_count[3];
      16'h0006: register_value = collision_count[0];
      16'h0007: register_value = collision_count[1];
      16'h0008: register_value = collision_count[2];
      16'h0009: register_value = collision_count[3];
      FABRIC_PARITY_ERRORS: register_value = parity_error_count;
      default: register_value = 16'h0000;
    endcase
  end

  // Response
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_retry <= 1'b0;
    end else begin
      rsp_valid <= (decoded && !access_valid) || access_done;
      rsp_retry <= decoded && calendar_hit && !access_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_done) begin
      rsp_rdata <= access_rdata;
    end else if (decoded) begin
      rsp_rdata <= (calendar_hit || write_q) ? 16'h0000 : register_value;
    end
  end

  // Counters
  assign counter_write = decoded && write_q && !calendar_hit;

  always_ff @(posedge clk) begin
    if (rst) begin
      page_error_count <= '0;
      collision_count <= '0;
      parity_error_count <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (counter_write && addr_q == FABRIC_PAGE_ERRORS + 16'(p)) begin
          page_error_count[p] <= wdata_q;
        end else begin
          page_error_count[p] <= page_error_count[p] + 16'(page_errors[p]);
        end
      end
      for (int q = 0; q < 4; q++) begin
        if (counter_write && addr_q == FABRIC_COLLISIONS + 16'(q)) begin
          collision_count[q] <= wdata_q;
        end else begin
          collision_count[q] <= collision_count[q] + 16'(collisions[q]);
        end
      end
      if (counter_write && addr_q == FABRIC_PARITY_ERRORS) begin
        parity_error_count <= wdata_q;
      end else begin
        parity_error_count <= parity_error_count + 16'(parity_errors);
      end
    end
  end

endmodule
