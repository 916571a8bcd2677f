// Behavioural stand-in for the kit's SLVT ICGx1 cell in own simulations: the
// same function as the LVT cell, to which the routed ECO may swap a gate
module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
