// Reset synchronizer, asserted asynchronously and released on the second clk edge
module plr_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage_n;
  logic sync_n;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      stage_n <= 1'b1;
      sync_n <= stage_n;
    end
  end

  // Released in test mode so that scan alone sets every register
  assign rst_n_out = sync_n | test_mode;

endmodule
