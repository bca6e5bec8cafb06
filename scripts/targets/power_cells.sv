// Functional models of the kit's clock gates, which the Liberty-derived cell models leave out

`define TSF_CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
  logic enable; \
  always_latch begin \
    if (!CLK) enable = ENA | SE; \
  end \
  assign GCLK = CLK & enable; \
endmodule

`TSF_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`TSF_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`TSF_CLOCK_GATE(ICGx1_ASAP7_75t_SL)
`TSF_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`TSF_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`TSF_CLOCK_GATE(ICGx2_ASAP7_75t_SL)
`TSF_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`TSF_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`TSF_CLOCK_GATE(ICGx3_ASAP7_75t_SL)
`TSF_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`TSF_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`TSF_CLOCK_GATE(ICGx4_ASAP7_75t_SL)
`TSF_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`TSF_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`TSF_CLOCK_GATE(ICGx5_ASAP7_75t_SL)

`undef TSF_CLOCK_GATE
