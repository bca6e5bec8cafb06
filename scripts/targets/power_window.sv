// Runs the top-level testbench and dumps switching activity for one window of it
module power_window;

  tsf_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  // The simulator starts the dump at the first $dumpvars and ignores $dumpoff, so the run is
  // ended at the window's end, and the bench's own verdict comes from a run without a dump.
  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $display("POWER WINDOW FAIL: dump_from_ns and dump_to_ns are needed");
        $finish;
      end
      $dumpfile(file);
      #(from_ns * 1ns);
      $dumpvars(0, bench.dut);
      $display("POWER WINDOW from %.1f ns", $realtime);
      #((to_ns - from_ns) * 1ns);
      $display("POWER WINDOW to %.1f ns", $realtime);
      $finish;
    end
  end

endmodule
