// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps
module scan_shift_tb;
  import scan_shift_plan::*;

  localparam real HALF_NS = 5.0;
  localparam int WALK = 64;
  localparam int ALTERNATE = 64;
  localparam int RANDOM = 256;
  localparam int TAIL = 16;
  localparam int STREAM = WALK + ALTERNATE + RANDOM + TAIL;
  localparam int REPORT_LIMIT = 5;

  // ring_clk rises on the falling edge of clk. A chain that runs from a flop
  // of one clock into a flop of the other without a lockup latch then passes a
  // bit through two stages in one cycle and comes out one cycle early.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #(HALF_NS) clk = !clk;

  initial begin
    #(HALF_NS);
    forever #(HALF_NS) ring_clk = !ring_clk;
  end

  scan_shift_dut dut (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Bit n of the stream on port p: a walking one at a place of its own, an
  // alternating run, a pseudo-random run and a tail of zeros. Each port gets
  // its own stream, so crossed chains show too.
  function automatic logic stream_bit(int port, int n);
    logic [31:0] state;
    if (n < WALK) begin
      return n == port + 1;
    end
    if (n < WALK + ALTERNATE) begin
      return ((n + port) % 2) == 1;
    end
    if (n < WALK + ALTERNATE + RANDOM) begin
      state = 32'h1234_5678 ^ (32'(port) << 20);
      for (int step = WALK + ALTERNATE; step <= n; step++) begin
        state = state[0] ? ((state >> 1) ^ 32'h8020_0003) : (state >> 1);
      end
      return state[0];
    end
    return 1'b0;
  endfunction

  int mismatches [16];
  int checked [16];
  int finished [16];

  for (genvar p = 0; p < 16; p++) begin : g_port
    if (USED[p] != 0) begin : g_chain
      logic chain_clk;
      logic expected;

      assign chain_clk = (RING[p] != 0) ? ring_clk : clk;

      // Bit n enters before rising edge n + 1 and, after LENGTH stages, is on
      // scan_out after rising edge n + LENGTH, where it is sampled.
      initial begin
        mismatches[p] = 0;
        checked[p] = 0;
        finished[p] = 0;
        scan_in[p] = stream_bit(p, 0);
        for (int edge_count = 1; edge_count < LENGTH[p] + STREAM; edge_count++) begin
          @(negedge chain_clk);
          if (edge_count >= LENGTH[p]) begin
            expected = stream_bit(p, edge_count - LENGTH[p]) ^ (INVERT[p] != 0);
            checked[p]++;
            if (scan_out[p] !== expected) begin
              mismatches[p]++;
              if (mismatches[p] <= REPORT_LIMIT) begin
                $display("FAIL scan_out[%0d] = %b, expected %b, bit %0d of the stream after %0d edges",
                         p, scan_out[p], expected, edge_count - LENGTH[p], edge_count);
              end
            end
          end
          scan_in[p] = stream_bit(p, edge_count);
        end
        finished[p] = 1;
      end
    end
  end

  // Verdict
  initial begin
    int longest;
    int failing;
    int chains;
    longest = 0;
    failing = 0;
    chains = 0;
    foreach (LENGTH[p]) begin
      if (USED[p] != 0 && LENGTH[p] > longest) begin
        longest = LENGTH[p];
      end
    end
    #((longest + STREAM + 4) * 2.0 * HALF_NS);
    foreach (USED[p]) begin
      if (USED[p] != 0) begin
        chains++;
        $display("chain on port %0d: %0d flops, output %s, %0d bits checked, %0d wrong%s", p, LENGTH[p],
                 (INVERT[p] != 0) ? "inverted" : "true", checked[p], mismatches[p],
                 (finished[p] != 0) ? "" : ", not finished");
        if (mismatches[p] != 0 || finished[p] == 0 || checked[p] != STREAM) begin
          failing++;
        end
      end
    end
    if (chains > 0 && failing == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $error("%0d of %0d chains fail", failing, chains);
      $display("SCAN-SHIFT FAIL");
    end
    $finish;
  end

endmodule
