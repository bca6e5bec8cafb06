// One output under the reset check, sampled at the falling clock edge
module reset_x_monitor #(
  parameter string NAME = "output",
  parameter int WIDTH = 1,
  parameter int REPORT_LIMIT = 3
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] value,
  input  logic             check_known,
  input  logic             check_zero,
  input  int               cycle,
  output int               failures,
  output int               last_unknown
);

  initial begin
    failures = 0;
    last_unknown = -1;
  end

  final begin
    $display("%s last unknown in cycle %0d", NAME, last_unknown);
  end

  always @(negedge clk) begin
    if ($isunknown(value)) begin
      last_unknown = cycle;
    end
    if ((check_known && $isunknown(value)) || (check_zero && value !== '0)) begin
      failures = failures + 1;
      if (failures <= REPORT_LIMIT) begin
        if (WIDTH <= 16) begin
          $display("FAIL %s = %b in cycle %0d", NAME, value, cycle);
        end else begin
          $display("FAIL %s = %h in cycle %0d", NAME, value, cycle);
        end
      end
    end
  end

endmodule
