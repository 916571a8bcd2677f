// Index return crossbar: each slice's answer from the bank that granted it.
// The bank-side register takes the selected half row and the retry flag in the cycle after
// the SRAM read, and the register toward the slice drives irsp, so every answer reaches
// its slice exactly three cycles after the grant.
module plr_irsp_xbar (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [3:0][3:0]   lookup_grant,
  input  logic [3:0]        lookup_half,
  input  logic [3:0][3:0]   lookup_tag,
  input  logic [3:0][3:0]   bank_hit,
  input  logic [3:0][127:0] bank_row,

  output logic [3:0]        irsp_valid,
  output logic [3:0][3:0]   irsp_tag,
  output logic [3:0]        irsp_retry,
  output logic [3:0][63:0]  irsp_data
);

  logic [3:0]       answer;
  logic [3:0]       answer_hit;
  logic [3:0][63:0] answer_data;

  logic [3:0]       bank_side_valid;

  // Selection by the granting bank
  for (genvar s = 0; s < 4; s++) begin : g_select
    logic [3:0]       granted_by;
    logic [3:0][63:0] half_row;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign granted_by[b] = lookup_grant[b][s];
      assign half_row[b] = lookup_half[s] ? bank_row[b][127:64] : bank_row[b][63:0];
    end

    assign answer[s] = granted_by != '0;
    assign answer_hit[s] = (granted_by & {bank_hit[3][s], bank_hit[2][s], bank_hit[1][s], bank_hit[0][s]}) != '0;
    assign answer_data[s] = ({64{granted_by[0]}} & half_row[0]) | ({64{granted_by[1]}} & half_row[1]) |
                            ({64{granted_by[2]}} & half_row[2]) | ({64{granted_by[3]}} & half_row[3]);
  end

  // Valid flags of both stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_side_valid <= '0;
      irsp_valid <= '0;
    end else begin
      bank_side_valid <= answer;
      irsp_valid <= bank_side_valid;
    end
  end

  // Payload of both stages on gated clocks
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic        bank_side_clk;
    logic        slice_side_clk;
    logic [3:0]  near_tag;
    logic        near_retry;
    logic [63:0] near_data;
    logic [3:0]  far_tag;
    logic        far_retry;
    logic [63:0] far_data;

    plr_clock_gate u_bank_side_gate (
      .clk         (clk),
      .enable      (answer[s]),
      .test_enable (test_mode),
      .gated_clk   (bank_side_clk)
    );

    plr_clock_gate u_slice_side_gate (
      .clk         (clk),
      .enable      (bank_side_valid[s]),
      .test_enable (test_mode),
      .gated_clk   (slice_side_clk)
    );

    always_ff @(posedge bank_side_clk) begin
      near_tag <= lookup_tag[s];
      near_retry <= ~answer_hit[s];
      near_data <= answer_data[s];
    end

    always_ff @(posedge slice_side_clk) begin
      far_tag <= near_tag;
      far_retry <= near_retry;
      far_data <= near_data;
    end

    assign irsp_tag[s] = far_tag;
    assign irsp_retry[s] = far_retry;
    assign irsp_data[s] = far_data;
  end

endmodule
