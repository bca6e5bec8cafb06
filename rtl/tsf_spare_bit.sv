// Reserved status bit: a kept flop fed by a tie cell, for a later metal-only change
module tsf_spare_bit (
  input  logic clk,
  output logic q
);

  logic tie_low;

  (* keep *) logic spare_flop;

  TIELOx1_ASAP7_75t_R u_tie (
    .L (tie_low)
  );

  always_ff @(posedge clk) begin
    spare_flop <= tie_low;
  end

  assign q = spare_flop;

endmodule
