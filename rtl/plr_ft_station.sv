// Attribute bus station: a two-entry buffer with registered ready and outputs
module plr_ft_station #(
  parameter int WIDTH = 288
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             take;
  logic             out_free;
  logic             out_load;
  logic             spare_load;
  logic             spare_valid_next;
  logic             out_clk;
  logic             spare_clk;

  // Load enables
  assign take = in_valid & in_ready;
  assign out_free = ~out_valid | out_ready;
  assign out_load = out_free & (spare_valid | take);
  assign spare_load = ~out_free & take;
  assign spare_valid_next = out_free ? 1'b0 : (spare_valid | take);

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= spare_valid | take;
      end
      spare_valid <= spare_valid_next;
      in_ready <= ~spare_valid_next;
    end
  end

  // Data registers on gated clocks
  plr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  plr_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load),
    .test_enable (test_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= in_data;
  end

endmodule
