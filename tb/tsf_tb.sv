// Top-level testbench of tsf_top, driven and checked from the vectors in tb/vectors
module tsf_tb;

  import tsf_pkg::*;

  localparam int CONTROL_MAX = 256;
  localparam int INGRESS_MAX = 32768;
  localparam int EGRESS_MAX = 16384;
  localparam int RING_MAX = 8192;

  // The reset reaches the ring nodes through a synchronizer and a registered distribution,
  // so flits already in the ring may still show for a few ring cycles.
  localparam int RING_RESET_REACH = 4;

  localparam longint RING_HALF_PS = 5000;
  localparam longint RING_PHASE_PS = 2500;

  localparam int KIND_RST = 1;
  localparam int KIND_RING_RST = 2;
  localparam int KIND_FRAME = 3;
  localparam int KIND_END = 4;
  localparam int KIND_MEASURE_FROM = 5;
  localparam int KIND_MEASURE_TO = 6;
  localparam int KIND_JUDGE = 7;

  localparam int PASS_NEW = 1;
  localparam int PASS_ACCEPTED = 2;
  localparam int PASS_RETRY = 4;
  localparam int PASS_VANISH = 8;
  localparam int RESPONSE_NONE = 1;
  localparam int RESPONSE_DONE = 2;
  localparam int RESPONSE_RETRY = 4;
  localparam int DATA_LINKED = 2;

  // Run selection
  string test = "traffic";
  real period_ns = 0.953674;
  longint period_fs = 953674;

  // Clocks and counters
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int cycle = -1;
  int ring_cycle = -1;

  initial begin : clock_generator
    longint half;
    longint now_ps;
    longint next_ps;
    half = 0;
    now_ps = 0;
    forever begin
      half = half + 1;
      next_ps = (half * period_fs / 2 + 500) / 1000;
      #((next_ps - now_ps) * 1ps);
      now_ps = next_ps;
      clk = ~clk;
    end
  end

  initial begin : ring_clock_generator
    #(RING_PHASE_PS * 1ps);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_PS * 1ps);
      ring_clk = 1'b0;
      #(RING_HALF_PS * 1ps);
    end
  end

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Design ports
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic frame_ref = 1'b0;
  logic [3:0] ing_valid = '0;
  logic [3:0] ing_first = '0;
  logic [5:0] ing_ctx [4];
  logic [255:0] ing_data [4];
  wire [3:0] egr_valid;
  wire [3:0] egr_first;
  wire [5:0] egr_ctx [4];
  wire [255:0] egr_data [4];
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  wire [15:0] scan_out;

  tsf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .frame_ref(frame_ref),
    .ing0_valid(ing_valid[0]),
    .ing0_first(ing_first[0]),
    .ing0_ctx(ing_ctx[0]),
    .ing0_data(ing_data[0]),
    .ing1_valid(ing_valid[1]),
    .ing1_first(ing_first[1]),
    .ing1_ctx(ing_ctx[1]),
    .ing1_data(ing_data[1]),
    .ing2_valid(ing_valid[2]),
    .ing2_first(ing_first[2]),
    .ing2_ctx(ing_ctx[2]),
    .ing2_data(ing_data[2]),
    .ing3_valid(ing_valid[3]),
    .ing3_first(ing_first[3]),
    .ing3_ctx(ing_ctx[3]),
    .ing3_data(ing_data[3]),
    .egr0_valid(egr_valid[0]),
    .egr0_first(egr_first[0]),
    .egr0_ctx(egr_ctx[0]),
    .egr0_data(egr_data[0]),
    .egr1_valid(egr_valid[1]),
    .egr1_first(egr_first[1]),
    .egr1_ctx(egr_ctx[1]),
    .egr1_data(egr_data[1]),
    .egr2_valid(egr_valid[2]),
    .egr2_first(egr_first[2]),
    .egr2_ctx(egr_ctx[2]),
    .egr2_data(egr_data[2]),
    .egr3_valid(egr_valid[3]),
    .egr3_first(egr_first[3]),
    .egr3_ctx(egr_ctx[3]),
    .egr3_data(egr_data[3]),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // Vectors
  logic [63:0] control_vector [CONTROL_MAX];
  logic [63:0] ingress_vector [INGRESS_MAX];
  logic [63:0] egress_vector [EGRESS_MAX];
  logic [255:0] ring_vector [RING_MAX];
  int control_count = 0;
  int ingress_count = 0;
  int egress_count = 0;
  int ring_count = 0;
  int end_cycle = 0;

  // Results
  int report_limit = 20;
  int errors = 0;
  bit judging = 1'b0;
  bit measuring = 1'b0;
  longint measured_beats = 0;
  int measure_from = 0;
  int measure_to = 0;
  bit finished = 1'b0;

  task automatic report(input string message);
    errors = errors + 1;
    if (errors <= report_limit) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // Beat contents name their cell, so a beat in the wrong place or a mixed cell shows
  function automatic logic [255:0] beat_data(input logic [1:0] port, input logic [5:0] ctx,
                                             input logic [15:0] seq, input logic beat);
    logic [31:0] label;
    logic [31:0] mix;
    logic [255:0] data;
    label = {port, ctx, seq, 7'h53, beat};
    mix = label;
    data[31:0] = label;
    for (int word = 1; word < 8; word++) begin
      mix = mix ^ (mix << 13);
      mix = mix ^ (mix >> 17);
      mix = mix ^ (mix << 5);
      data[32 * word +: 32] = mix;
    end
    return data;
  endfunction

  initial begin : load
    string folder;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      // The cast rounds already. The period must equal the vector generator's to the
      // femtosecond, or ring_clk drifts against clk over a run.
      period_fs = longint'(period_ns * 1.0e6);
    end
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("report_limit=%d", report_limit));
    folder = {"tb/vectors/", test};
    $readmemh({folder, "_control.hex"}, control_vector);
    $readmemh({folder, "_ingress.hex"}, ingress_vector);
    $readmemh({folder, "_egress.hex"}, egress_vector);
    $readmemh({folder, "_ring.hex"}, ring_vector);
    control_count = int'(control_vector[0]);
    ingress_count = int'(ingress_vector[0]);
    egress_count = int'(egress_vector[0]);
    ring_count = int'(ring_vector[0]);
    for (int index = 1; index <= control_count; index++) begin
      if (control_vector[index][31:24] == 8'(KIND_END)) begin
        end_cycle = int'(control_vector[index][63:32]);
      end
    end
    if (end_cycle == 0) begin
      $display("BENCH FAIL no vectors for test %s", test);
      $finish;
    end
    $display("test %s: %0d cells in, %0d cells out, %0d ring requests, %0d cycles", test, ingress_count / 2,
             egress_count, ring_count, end_cycle);
  end

  initial begin : watchdog
    #(1us);
    #(real'(end_cycle + 4000) * period_ns * 1ns);
    if (!finished) begin
      $display("BENCH FAIL watchdog: the run did not end by cycle %0d", end_cycle + 4000);
      $finish;
    end
  end

  // Stimulus and egress checks, one clk cycle at a time
  int control_index = 1;
  int ingress_index = 1;
  int egress_next [4] = '{default: 1};
  bit previous_first [4] = '{default: 1'b0};
  logic [5:0] previous_ctx [4];
  logic [31:0] previous_label [4];

  function automatic int next_egress(input int port, input int from);
    int index = from;
    while (index <= egress_count && int'(egress_vector[index][31:30]) != port) begin
      index = index + 1;
    end
    return index;
  endfunction

  initial begin
    for (int port = 0; port < 4; port++) begin
      ing_ctx[port] = '0;
      ing_data[port] = '0;
    end
    #(1ps);
    for (int port = 0; port < 4; port++) begin
      egress_next[port] = next_egress(port, 1);
    end
  end

  always @(negedge clk) begin : cycle_step
    logic [63:0] word;
    int port;

    // Outputs of this cycle
    if (judging) begin
      for (int p = 0; p < 4; p++) begin
        check_egress(p);
      end
    end
    if (measuring) begin
      for (int p = 0; p < 4; p++) begin
        measured_beats = measured_beats + (egr_valid[p] === 1'b1 ? 1 : 0);
      end
    end

    // Controls of this cycle
    frame_ref = 1'b0;
    while (control_index <= control_count && int'(control_vector[control_index][63:32]) <= cycle) begin
      word = control_vector[control_index];
      case (int'(word[31:24]))
        KIND_RST: rst_n = word[0];
        KIND_FRAME: frame_ref = 1'b1;
        KIND_JUDGE: judging = 1'b1;
        KIND_MEASURE_FROM: begin
          measuring = 1'b1;
          measure_from = cycle;
        end
        KIND_MEASURE_TO: begin
          measuring = 1'b0;
          measure_to = cycle;
        end
        KIND_END: finish_run();
        default: ;
      endcase
      control_index = control_index + 1;
    end

    // Ingress beats of this cycle
    ing_valid = '0;
    ing_first = '0;
    while (ingress_index <= ingress_count && int'(ingress_vector[ingress_index][63:32]) == cycle) begin
      word = ingress_vector[ingress_index];
      port = int'(word[31:30]);
      ing_valid[port] = 1'b1;
      ing_first[port] = word[29];
      ing_ctx[port] = word[28:23];
      ing_data[port] = beat_data(word[31:30], word[28:23], word[15:0], !word[29]);
      ingress_index = ingress_index + 1;
    end
    for (int p = 0; p < 4; p++) begin
      if (!ing_valid[p]) begin
        ing_data[p] = '0;
        ing_ctx[p] = '0;
      end
    end
  end

  task automatic check_egress(input int port);
    logic [63:0] word;
    int index;
    int due;
    bit expect_first;
    bit expect_last;
    logic [255:0] want;
    index = egress_next[port];
    word = index <= egress_count ? egress_vector[index] : '0;
    due = index <= egress_count ? int'(word[63:32]) : -1;
    expect_first = due == cycle;
    expect_last = due + 1 == cycle;

    // Whole cells
    if (egr_valid[port] === 1'b1 && egr_first[port] === 1'b0) begin
      assert (previous_first[port] && egr_ctx[port] == previous_ctx[port]
              && egr_data[port][31:1] == previous_label[port][31:1] && egr_data[port][0])
        else $error("port %0d cycle %0d: egress last beat %h does not complete the cell started by %h",
                    port, cycle, egr_data[port][31:0], previous_label[port]);
    end
    if (previous_first[port]) begin
      assert (egr_valid[port] === 1'b1 && egr_first[port] === 1'b0)
        else $error("port %0d cycle %0d: egress cell %h stops after its first beat", port, cycle,
                    previous_label[port]);
    end
    previous_first[port] = egr_valid[port] === 1'b1 && egr_first[port] === 1'b1;
    previous_ctx[port] = egr_ctx[port];
    previous_label[port] = egr_data[port][31:0];

    if (expect_first || expect_last) begin
      want = beat_data(word[23:22], word[21:16], word[15:0], expect_last);
      if (egr_valid[port] !== 1'b1 || egr_first[port] !== expect_first || egr_ctx[port] !== word[29:24]
          || egr_data[port] !== want) begin
        report($sformatf("port %0d: expected %s beat of cell %0d/%0d/%0d with context %0d, got valid %b first %b context %0d label %h",
                         port, expect_first ? "first" : "last", word[23:22], word[21:16], word[15:0],
                         word[29:24], egr_valid[port], egr_first[port], egr_ctx[port], egr_data[port][31:0]));
      end
      if (expect_last) begin
        egress_next[port] = next_egress(port, index + 1);
      end
    end else if (egr_valid[port] !== 1'b0) begin
      report($sformatf("port %0d: egress valid %b with no cell due (label %h context %0d)", port,
                       egr_valid[port], egr_data[port][31:0], egr_ctx[port]));
    end
  endtask

  // Egress outputs hold from the falling edge, where they are checked, to the next rising edge
  logic [263:0] egress_at_fall [4];

  always @(negedge clk) begin
    for (int p = 0; p < 4; p++) begin
      egress_at_fall[p] = {egr_valid[p], egr_first[p], egr_ctx[p], egr_data[p]};
    end
  end

  always @(posedge clk) begin
    if (judging) begin
      for (int p = 0; p < 4; p++) begin
        if ({egr_valid[p], egr_first[p], egr_ctx[p], egr_data[p]} !== egress_at_fall[p]) begin
          report($sformatf("port %0d: egress outputs change before the rising edge (valid %b label %h)", p,
                           egr_valid[p], egr_data[p][31:0]));
        end
      end
    end
  end

  // Ring driver and monitor, one ring_clk cycle at a time
  int ring_next = 1;
  int ring_last_sent = -100;
  int sent_request [8] = '{default: 0};
  int open_from = 1;
  int ring_rst_index = 1;
  int ring_reset_cycles = 0;
  int ring_reset_count = 0;
  bit ring_level = 1'b0;
  int pass_seen [RING_MAX];
  int response_seen [RING_MAX];
  int ring_sent_at [RING_MAX];
  int ring_epoch [RING_MAX];

  initial begin
    for (int index = 0; index < RING_MAX; index++) begin
      pass_seen[index] = -1;
      response_seen[index] = -1;
      ring_sent_at[index] = -1;
      ring_epoch[index] = -1;
    end
  end

  function automatic bit allowed(input int mask, input int bit_value);
    return (mask & bit_value) != 0;
  endfunction

  always @(negedge ring_clk) begin : ring_step
    logic [63:0] word;
    int slot;

    // Ring output of this cycle
    slot = ring_cycle % 8;
    if (ring_level && ring_reset_cycles == 0 && ring_cycle >= 3) begin
      if (ring_out_valid === 1'b1) begin
        if (ring_out_data[47] === 1'b0) begin
          check_pass(sent_request[slot]);
        end else begin
          check_response(ring_out_data);
        end
      end else if (ring_out_valid !== 1'b0) begin
        report($sformatf("ring_out_valid is %b", ring_out_valid));
      end else if (sent_request[slot] != 0) begin
        note_vanished(sent_request[slot]);
      end
    end else if (!ring_level && ring_reset_cycles > RING_RESET_REACH && ring_out_valid !== 1'b0) begin
      report($sformatf("ring_out_valid is %b during the ring reset", ring_out_valid));
    end
    sent_request[slot] = 0;

    // Ring reset of this cycle
    while (ring_rst_index <= control_count && int'(control_vector[ring_rst_index][63:32]) <= cycle) begin
      word = control_vector[ring_rst_index];
      if (int'(word[31:24]) == KIND_RING_RST && ring_level != word[0]) begin
        ring_level = word[0];
        ring_rst_n = word[0];
        if (!ring_level) begin
          close_ring_epoch();
        end
        ring_reset_cycles = 0;
      end
      ring_rst_index = ring_rst_index + 1;
    end
    ring_reset_cycles = ring_reset_cycles + 1;
    if (ring_level) begin
      ring_reset_cycles = 0;
    end

    // Ring input of this cycle
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    if (ring_level && ring_next <= ring_count && cycle >= int'(ring_vector[ring_next][255:224])
        && ring_cycle - ring_last_sent >= int'(ring_vector[ring_next][223:216])) begin
      if (cycle > int'(ring_vector[ring_next][255:224]) + 40) begin
        report($sformatf("ring request %0d went out late, at cycle %0d", ring_next - 1, cycle));
      end
      ring_in_valid = 1'b1;
      ring_in_data = ring_vector[ring_next][215:168];
      sent_request[(ring_cycle + 6) % 8] = ring_next;
      ring_sent_at[ring_next] = ring_cycle;
      ring_epoch[ring_next] = ring_reset_count;
      ring_last_sent = ring_cycle;
      ring_next = ring_next + 1;
    end
  end

  task automatic check_pass(input int index);
    logic [47:0] sent;
    int status;
    int mask;
    if (index == 0) begin
      report($sformatf("ring flit %h comes back with no request sent six ring cycles before", ring_out_data));
      return;
    end
    sent = ring_vector[index][215:168];
    mask = int'(ring_vector[index][167:164]);
    status = int'(ring_out_data[45:44]);
    if ((ring_out_data & ~48'h3000_0000_0000) !== sent) begin
      report($sformatf("ring request %0d comes back altered: sent %h, got %h", index - 1, sent, ring_out_data));
    end
    if (!allowed(mask, status == ST_NEW ? PASS_NEW : status == ST_ACCEPTED ? PASS_ACCEPTED :
                 status == ST_RETRY ? PASS_RETRY : 0)) begin
      report($sformatf("ring request %0d (node %0d address %h) comes back with status %0d, allowed mask %0d",
                       index - 1, sent[43:40], sent[31:16], status, mask));
    end
    pass_seen[index] = status;
  endtask

  task automatic note_vanished(input int index);
    if (!allowed(int'(ring_vector[index][167:164]), PASS_VANISH)) begin
      report($sformatf("ring request %0d (node %0d address %h) did not come back six ring cycles after it was sent",
                       index - 1, ring_vector[index][211:208], ring_vector[index][199:184]));
    end
    pass_seen[index] = 4;
  endtask

  task automatic check_response(input logic [47:0] flit);
    int found;
    logic [47:0] sent;
    logic [255:0] word;
    int status;
    logic [15:0] data;
    logic [15:0] want_a;
    logic [15:0] want_b;
    logic [15:0] mask;
    int mode;
    int link;
    bit good;
    found = 0;
    for (int index = open_from; index < ring_next; index++) begin
      sent = ring_vector[index][215:168];
      if (found == 0 && pass_seen[index] == ST_ACCEPTED && response_seen[index] < 0
          && ring_epoch[index] == ring_reset_count && sent[43:36] == flit[43:36] && sent[31:16] == flit[31:16]
          && {1'b1, sent[46]} == flit[47:46]) begin
        found = index;
      end
    end
    if (found == 0) begin
      report($sformatf("ring response %h matches no open request", flit));
      return;
    end
    word = ring_vector[found];
    status = int'(flit[45:44]);
    response_seen[found] = status;
    if (!allowed(int'(word[163:160]), status == ST_DONE ? RESPONSE_DONE : status == ST_RETRY ? RESPONSE_RETRY : 0)) begin
      report($sformatf("ring request %0d (node %0d address %h) answered with status %0d, allowed mask %0d",
                       found - 1, flit[43:40], flit[31:16], status, word[163:160]));
    end
    if (flit[35:32] !== 4'h0) begin
      report($sformatf("ring response %h has reserved bits set", flit));
    end
    data = flit[15:0];
    want_a = word[159:144];
    want_b = word[143:128];
    mask = word[127:112];
    mode = int'(word[111:108]);
    if (status == ST_DONE || word[215:214] == OP_WRITE) begin
      good = (data & mask) == (want_a & mask);
      // A linked write that came back retry, at the node or from the core, never took effect
      if (mode == DATA_LINKED) begin
        link = int'(word[107:92]) + 1;
        if (response_seen[link] == ST_DONE) begin
          good = data == want_b;
        end else if (pass_seen[link] == ST_RETRY || response_seen[link] == ST_RETRY) begin
          good = data == want_a;
        end else begin
          good = data == want_a || data == want_b;
        end
      end
      if (!good) begin
        report($sformatf("ring request %0d (node %0d address %h) answered data %h, expected %h (mask %h%s)",
                         found - 1, flit[43:40], flit[31:16], data, want_a, mask,
                         mode != 0 ? $sformatf(" or %h", want_b) : ""));
      end
    end
    while (open_from < ring_next && (response_seen[open_from] >= 0 || pass_seen[open_from] >= 0
                                     && pass_seen[open_from] != ST_ACCEPTED)) begin
      open_from = open_from + 1;
    end
  endtask

  task automatic close_ring_epoch();
    for (int slot = 0; slot < 8; slot++) begin
      if (sent_request[slot] != 0) begin
        note_vanished(sent_request[slot]);
      end
    end
    for (int index = open_from; index < ring_next; index++) begin
      if (response_seen[index] < 0 && pass_seen[index] == ST_ACCEPTED
          && !allowed(int'(ring_vector[index][163:160]), RESPONSE_NONE)) begin
        report($sformatf("ring request %0d lost its response in the ring reset", index - 1));
      end
    end
    for (int slot = 0; slot < 8; slot++) begin
      sent_request[slot] = 0;
    end
    ring_reset_count = ring_reset_count + 1;
  endtask

  task automatic finish_run();
    real gbps;
    logic [255:0] word;
    for (int index = 1; index <= ring_count; index++) begin
      word = ring_vector[index];
      if (ring_sent_at[index] < 0) begin
        report($sformatf("ring request %0d was never sent", index - 1));
      end else if (pass_seen[index] < 0) begin
        report($sformatf("ring request %0d never came back", index - 1));
      end else if (pass_seen[index] == ST_ACCEPTED && response_seen[index] < 0
                   && !allowed(int'(word[163:160]), RESPONSE_NONE)) begin
        report($sformatf("ring request %0d (node %0d address %h) got no response", index - 1, word[211:208],
                         word[199:184]));
      end
    end
    for (int port = 0; port < 4; port++) begin
      if (egress_next[port] <= egress_count) begin
        report($sformatf("port %0d: egress cell at cycle %0d never checked", port,
                         egress_vector[egress_next[port]][63:32]));
      end
    end
    if (measure_to > measure_from) begin
      gbps = real'(measured_beats) * 256.0 / (real'(measure_to - measure_from) * period_ns);
      $display("measured %0d egress beats in cycles %0d to %0d", measured_beats, measure_from, measure_to);
      if (test == "workload") begin
        $display("FIGURE egress_gbps %.2f", gbps);
      end
      $display("FIGURE window_from_ns %.1f", real'(measure_from) * period_ns);
      $display("FIGURE window_to_ns %.1f", real'(measure_to) * period_ns);
    end
    finished = 1'b1;
    if (errors > 0) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

endmodule
