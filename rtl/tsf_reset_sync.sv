// Reset synchronizer: asynchronous assertion, release after two clock edges
module tsf_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan mode hands the pin straight through so the tester controls reset
  assign rst_n_sync = scan_mode ? async_rst_n : second_stage;

endmodule
