// clk_axi divider, gated in the phase that clk_axi_en marks
module plr_clk_div2 (
  input  logic clk,
  input  logic clk_axi_en,
  input  logic test_mode,
  output logic clk_axi,
  output logic axi_phase
);

  // No reset, so that clk_axi keeps running through either reset
  always_ff @(posedge clk) begin
    axi_phase <= clk_axi_en;
  end

  plr_clock_gate u_gate (
    .clk         (clk),
    .enable      (axi_phase),
    .test_enable (test_mode),
    .gated_clk   (clk_axi)
  );

endmodule
