// Functional model of the kit's tie-low cell for the bench's own runs; sign-off supplies its own
module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
