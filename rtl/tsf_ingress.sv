// The ingress unit of a slice turns client beats into cells, places each
// cell in the buffer entry of its context's next slot, and sends the entry to
// the fabric when the slot is granted. Placement runs at a fixed latency, so a
// cell whose last beat is on the pins by 2s-4 is written at 2s+8 at the
// latest, just before the grant of slot s reads it, and a later one is written
// after that read. Everything but the register access sits behind one coarse
// clock gate that closes when no slot is assigned.
module tsf_ingress
  import tsf_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 scan_mode,
  input  logic [8:0]           port_cycle,
  input  logic                 started,
  input  logic                 page,
  input  logic                 switch_next,
  input  logic [1:0]           page_locked,

  input  logic                 ing_valid,
  input  logic                 ing_first,
  input  logic [CTX_BITS-1:0]  ing_ctx,
  input  logic [BEAT_BITS-1:0] ing_data,

  input  logic                 grant_valid,
  input  logic [SLOT_BITS-1:0] grant_slot,

  output logic [BEAT_BITS-1:0] ftx_data,
  output logic [SIDE_BITS-1:0] ftx_side,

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

  localparam logic [9:0] HOLD_CYCLES = 10'd1023;

  logic                 gated_clk;
  logic                 gate_request;
  logic                 gate_enable;
  logic [9:0]           hold_count;
  logic [8:0]           next_cycle;
  logic                 even_cycle;
  logic                 early_cycle;
  logic [SLOT_BITS-1:0] look_slot;
  logic [SLOT_BITS-1:0] sample_slot;
  logic                 page_prev;
  logic                 switch_prev;
  logic                 look_page;
  logic                 look_switch;
  logic                 accept;

  logic                 config_busy;
  logic                 request_write;
  logic [15:0]          request_wdata;
  logic                 request_page;
  logic [SLOT_BITS-1:0] request_slot;
  logic [CTX_BITS-1:0]  request_ctx;
  logic [1:0]           request_kind;
  logic                 map_request;
  logic                 map_done;
  logic                 map_retry;
  logic [15:0]          map_rdata;
  logic                 pointer_request;
  logic                 pointer_done;
  logic                 pointer_retry;
  logic [15:0]          pointer_rdata;
  logic                 count_request;
  logic                 count_done;
  logic [15:0]          count_rdata;
  logic                 error_write;
  logic                 error_select;
  logic [15:0]          bus_errors;
  logic [15:0]          context_errors;
  logic                 staged;

  logic                 capture;
  logic [BEAT_BITS-1:0] beat0;
  logic [BEAT_BITS-1:0] beat1;
  logic                 cell_valid;
  logic [CTX_BITS-1:0]  cell_ctx;
  logic [SLOT_BITS-1:0] flag_index;
  logic                 flag_valid;
  logic                 place_valid;
  logic [SLOT_BITS-1:0] place_slot;
  logic                 place_page;
  logic                 count_valid;
  logic [1:0]           count_kind;
  logic [CTX_BITS-1:0]  count_ctx;

  // Coarse clock gate
  // Client beats also open the gate, and it stays open for 1024
  // cycles after its last reason. Every cell has then left, so no stale step
  // runs when it opens again.
  assign gate_request = assigned || config_busy || rst || walk_busy || scan_mode || ing_valid;

  always_ff @(posedge clk) begin
    if (gate_request) begin
      hold_count <= HOLD_CYCLES;
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 10'd1;
    end
  end

  assign gate_enable = gate_request || (hold_count != '0);

  tsf_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Slot numbers of the pipeline stages
  // They are registered from the next cycle's number, on the ungated clock,
  // so they are right in the first cycle after the gate opens. The cell step
  // of window m looks up its pointer at 2m+4 and the closing of slot m samples
  // the entry flag at 2m+3.
  assign next_cycle = port_cycle + 9'd1;

  always_ff @(posedge clk) begin
    even_cycle <= !next_cycle[0];
    early_cycle <= next_cycle < 9'd4;
    look_slot <= 8'((next_cycle - 9'd4) >> 1);
    sample_slot <= 8'((next_cycle - 9'd2) >> 1);
  end

  // Page of each slot's own period
  // The last slots of a period are worked on after port cycle 511, when the
  // timebase already shows the next period.
  always_ff @(posedge clk) begin
    if (rst) begin
      page_prev <= 1'b0;
      switch_prev <= 1'b0;
    end else if (port_cycle == 9'd511) begin
      page_prev <= page;
      switch_prev <= switch_next;
    end
  end

  assign look_page = early_cycle ? page_prev : page;
  assign look_switch = early_cycle ? switch_prev : switch_next;
  assign accept = started && !walk_busy;

  // Register access
  tsf_ingress_config u_config (
    .clk             (clk),
    .rst             (rst),
    .page_locked     (page_locked),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_done        (cfg_done),
    .cfg_retry       (cfg_retry),
    .cfg_rdata       (cfg_rdata),
    .busy            (config_busy),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .request_page    (request_page),
    .request_slot    (request_slot),
    .request_ctx     (request_ctx),
    .request_kind    (request_kind),
    .map_request     (map_request),
    .map_done        (map_done),
    .map_retry       (map_retry),
    .map_rdata       (map_rdata),
    .pointer_request (pointer_request),
    .pointer_done    (pointer_done),
    .pointer_retry   (pointer_retry),
    .pointer_rdata   (pointer_rdata),
    .count_request   (count_request),
    .count_done      (count_done),
    .count_rdata     (count_rdata),
    .error_write     (error_write),
    .error_select    (error_select),
    .bus_errors      (bus_errors),
    .context_errors  (context_errors),
    .staged          (staged)
  );

  // Assembler
  tsf_ingress_assembler u_assembler (
    .clk            (gated_clk),
    .rst            (rst),
    .accept         (accept),
    .even_cycle     (even_cycle),
    .ing_valid      (ing_valid),
    .ing_first      (ing_first),
    .ing_ctx        (ing_ctx),
    .ing_data       (ing_data),
    .capture        (capture),
    .beat0          (beat0),
    .beat1          (beat1),
    .cell_valid     (cell_valid),
    .cell_ctx       (cell_ctx),
    .staged_ctx     (request_ctx),
    .staged_read    (staged),
    .error_write    (error_write),
    .error_select   (error_select),
    .error_wdata    (request_wdata),
    .bus_errors     (bus_errors),
    .context_errors (context_errors)
  );

  // Placement
  tsf_ingress_placement u_placement (
    .clk             (gated_clk),
    .rst             (rst),
    .started         (started),
    .even_cycle      (even_cycle),
    .look_slot       (look_slot),
    .sample_slot     (sample_slot),
    .look_page       (look_page),
    .look_switch     (look_switch),
    .page_locked     (page_locked),
    .cell_valid      (cell_valid),
    .cell_ctx        (cell_ctx),
    .flag_index      (flag_index),
    .flag_valid      (flag_valid),
    .place_valid     (place_valid),
    .place_slot      (place_slot),
    .place_page      (place_page),
    .count_valid     (count_valid),
    .count_kind      (count_kind),
    .count_ctx       (count_ctx),
    .map_request     (map_request),
    .map_write       (request_write),
    .map_page        (request_page),
    .map_slot        (request_slot),
    .map_wdata       ({request_wdata[15], 1'b0, request_wdata[13:0]}),
    .map_done        (map_done),
    .map_retry       (map_retry),
    .map_rdata       (map_rdata),
    .pointer_request (pointer_request),
    .pointer_write   (request_write),
    .pointer_page    (request_page),
    .pointer_ctx     (request_ctx),
    .pointer_wdata   ({request_wdata[15], request_wdata[SLOT_BITS-1:0]}),
    .pointer_done    (pointer_done),
    .pointer_retry   (pointer_retry),
    .pointer_rdata   (pointer_rdata),
    .walk_busy       (walk_busy),
    .assigned        (assigned)
  );

  // Context counters
  tsf_ingress_counters u_counters (
    .clk            (gated_clk),
    .rst            (rst),
    .count_valid    (count_valid),
    .count_kind     (count_kind),
    .count_ctx      (count_ctx),
    .access_request (count_request),
    .access_write   (request_write),
    .access_kind    (request_kind),
    .access_ctx     (request_ctx),
    .access_wdata   (request_wdata),
    .access_done    (count_done),
    .access_rdata   (count_rdata)
  );

  // Ingress buffer
  tsf_ingress_buffer u_buffer (
    .clk         (gated_clk),
    .rst         (rst),
    .even_cycle  (even_cycle),
    .capture     (capture),
    .beat0       (beat0),
    .beat1       (beat1),
    .place_valid (place_valid),
    .place_slot  (place_slot),
    .place_page  (place_page),
    .flag_index  (flag_index),
    .flag_valid  (flag_valid),
    .grant_valid (grant_valid),
    .grant_slot  (grant_slot),
    .ftx_data    (ftx_data),
    .ftx_side    (ftx_side)
  );

endmodule
