// Raster output register: two entries, registered ready, valid and beat
module plr_rast_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         out_valid,
  output logic         out_ready,
  input  logic [419:0] out_tri,

  output logic         rast_valid,
  input  logic         rast_ready,
  output logic [419:0] rast_tri,

  output logic         accepted_tri,
  output logic         accepted_last,
  output logic         idle
);

  logic         spare_valid;
  logic [419:0] spare_tri;
  logic         take;
  logic         rast_free;
  logic         rast_load;
  logic         spare_load;
  logic         spare_valid_next;
  logic         rast_clk;
  logic         spare_clk;

  // Load enables
  assign take = out_valid & out_ready;
  assign rast_free = ~rast_valid | rast_ready;
  assign rast_load = rast_free & (spare_valid | take);
  assign spare_load = ~rast_free & take;
  assign spare_valid_next = rast_free ? 1'b0 : (spare_valid | take);

  // Control and accepted-beat pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rast_valid <= 1'b0;
      spare_valid <= 1'b0;
      out_ready <= 1'b0;
      accepted_tri <= 1'b0;
      accepted_last <= 1'b0;
    end else begin
      if (rast_free) begin
        rast_valid <= spare_valid | take;
      end
      spare_valid <= spare_valid_next;
      out_ready <= ~spare_valid_next;
      accepted_tri <= rast_valid & rast_ready & ~rast_tri[415];
      accepted_last <= rast_valid & rast_ready & rast_tri[414];
    end
  end

  // Beat registers on gated clocks
  plr_clock_gate u_rast_gate (
    .clk         (clk),
    .enable      (rast_load),
    .test_enable (test_mode),
    .gated_clk   (rast_clk)
  );

  plr_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge rast_clk) begin
    rast_tri <= spare_valid ? spare_tri : out_tri;
  end

  always_ff @(posedge spare_clk) begin
    spare_tri <= out_tri;
  end

  assign idle = ~rast_valid;

endmodule
