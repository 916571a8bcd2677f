// Index request crossbar: the four slices' request registers against the four index banks.
// Each bank arbitrates in the cycle of the request itself, so the grant goes back as
// ireq_ready and the winner's row goes straight to the bank's SRAM address. The winner is
// the first candidate from the bank's pointer, and every candidate that reads the same
// row is granted with it and later gets the same row. The grants and the request fields
// that the answer needs are registered here, in step with the SRAM read.
module plr_ireq_xbar (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      ireq_valid,
  output logic [3:0]      ireq_ready,
  input  logic [3:0][15:0] ireq_id,
  input  logic [3:0][3:0] ireq_tag,

  input  logic [3:0]      bank_ready,
  output logic [3:0]      bank_read,
  output logic [3:0][7:0] bank_row,

  output logic [3:0][3:0] lookup_grant,
  output logic [3:0][4:0] lookup_line,
  output logic [3:0]      lookup_half,
  output logic [3:0][3:0] lookup_tag
);

  logic [3:0][1:0] request_bank;
  logic [3:0][7:0] request_row;
  logic [3:0][3:0] same_row;
  logic [3:0][3:0] candidate;
  logic [3:0][3:0] masked;
  logic [3:0][3:0] winner;
  logic [3:0][3:0] grant;
  logic [3:0][1:0] pointer;
  logic [3:0][1:0] winner_index;

  // Bank and row of each request, and row matches ahead of the winner
  for (genvar s = 0; s < 4; s++) begin : g_request
    assign request_bank[s] = ireq_id[s][4:3];
    assign request_row[s] = {ireq_id[s][10:5], ireq_id[s][2:1]};

    for (genvar t = 0; t < 4; t++) begin : g_match
      assign same_row[s][t] = request_row[s] == request_row[t];
    end
  end

  // Per-bank choice from the pointer
  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar s = 0; s < 4; s++) begin : g_candidate
      assign candidate[b][s] = ireq_valid[s] & bank_ready[b] & (request_bank[s] == 2'(b));
      assign grant[b][s] = candidate[b][s] & ((winner[b] & same_row[s]) != '0);
    end

    assign masked[b] = candidate[b] & ~((4'b0001 << pointer[b]) - 4'b0001);
    assign winner[b] = (masked[b] != '0) ? (masked[b] & (~masked[b] + 4'b0001)) :
                       (candidate[b] & (~candidate[b] + 4'b0001));
    assign winner_index[b] = {winner[b][3] | winner[b][2], winner[b][3] | winner[b][1]};
    assign bank_read[b] = candidate[b] != '0;
    assign bank_row[b] = ({8{winner[b][0]}} & request_row[0]) | ({8{winner[b][1]}} & request_row[1]) |
                         ({8{winner[b][2]}} & request_row[2]) | ({8{winner[b][3]}} & request_row[3]);
  end

  for (genvar s = 0; s < 4; s++) begin : g_ready
    assign ireq_ready[s] = grant[0][s] | grant[1][s] | grant[2][s] | grant[3][s];
  end

  // Pointers move only on a decision
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (bank_read[b]) begin
          pointer[b] <= winner_index[b] + 2'd1;
        end
      end
    end
  end

  // Grants in step with the SRAM read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_grant <= '0;
    end else begin
      lookup_grant <= grant;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_lookup
    always_ff @(posedge clk) begin
      lookup_line[s] <= ireq_id[s][15:11];
      lookup_half[s] <= ireq_id[s][0];
      lookup_tag[s] <= ireq_tag[s];
    end
  end

endmodule
