// Fill bus: the fabric edge register at the spine's west end and one station at its centre.
// A return taken in cycle n is in the edge register in cycle n+1 and in the centre station,
// already decoded by tag, in cycle n+2, where it drives the fill inputs of every slice and
// index bank alike. The tile-table reader sits beside the edge register and takes its beats
// from there. Both data registers run on gated clocks that open only for a return.
module plr_fill_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         fab_rsp_valid,
  output logic         fab_rsp_ready,
  input  logic [7:0]   fab_rsp_tag,
  input  logic [255:0] fab_rsp_data,
  input  logic         fab_rsp_err,

  output logic [3:0]   slice_fill_valid,
  output logic [4:0]   slice_fill_tag,
  output logic [3:0]   bank_fill_valid,
  output logic         bank_fill_half,
  output logic [255:0] fill_data,

  output logic         table_fill_valid,
  output logic         table_fill_slot,
  output logic [255:0] table_fill_data,

  output logic         return_taken,
  output logic         return_error,
  output logic         idle
);

  logic         take;
  logic         edge_valid;
  logic [7:0]   edge_tag;
  logic [255:0] edge_data;
  logic         edge_err;
  logic         edge_clk;
  logic [3:0]   slice_hit;
  logic [3:0]   bank_hit;
  logic [4:0]   centre_tag;
  logic         centre_load;
  logic         centre_clk;

  // Ready from the cycle after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_rsp_ready <= 1'b0;
    end else begin
      fab_rsp_ready <= 1'b1;
    end
  end

  assign take = fab_rsp_valid & fab_rsp_ready;

  // Edge register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid <= 1'b0;
    end else begin
      edge_valid <= take;
    end
  end

  plr_clock_gate u_edge_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_mode),
    .gated_clk   (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    edge_tag <= fab_rsp_tag;
    edge_data <= fab_rsp_data;
    edge_err <= fab_rsp_err;
  end

  assign table_fill_valid = edge_valid & (edge_tag[7:6] == 2'b11);
  assign table_fill_slot = edge_tag[0];
  assign table_fill_data = edge_data;
  assign return_taken = edge_valid;
  assign return_error = edge_valid & edge_err;

  // Destination decode
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slice_hit[k] = edge_valid & ~edge_tag[7] & (edge_tag[6:5] == 2'(k));
      bank_hit[k] = edge_valid & (edge_tag[7:6] == 2'b10) & (edge_tag[5:4] == 2'(k));
    end
  end

  // Centre station
  assign centre_load = (slice_hit != '0) | (bank_hit != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_fill_valid <= '0;
      bank_fill_valid <= '0;
    end else begin
      slice_fill_valid <= slice_hit;
      bank_fill_valid <= bank_hit;
    end
  end

  plr_clock_gate u_centre_gate (
    .clk         (clk),
    .enable      (centre_load),
    .test_enable (test_mode),
    .gated_clk   (centre_clk)
  );

  always_ff @(posedge centre_clk) begin
    centre_tag <= edge_tag[4:0];
    fill_data <= edge_data;
  end

  assign slice_fill_tag = centre_tag;
  assign bank_fill_half = centre_tag[0];

  assign idle = ~edge_valid & (slice_fill_valid == '0) & (bank_fill_valid == '0);

endmodule
