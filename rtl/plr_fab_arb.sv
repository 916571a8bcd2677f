// Fabric request arbiter for the four slices, the four index banks and the tile-table reader.
// Each requester lands in its own two-entry station, so every ready it sees comes from a
// flop and no combinational path runs along the spine. A round-robin choice over the
// station heads loads a two-entry output station, whose head register drives the fabric
// request, and the requester's number and tag are packed into the fabric tag so that
// returns route without a lookup. The output station takes the fabric's ready at the west
// end: the arbiter sees only its registered ready, so fab_req_ready reaches no station
// along the spine. We also count the reads in flight, so that dispatch can tell when the
// fabric has gone quiet.
module plr_fab_arb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic [3:0]       slice_valid,
  output logic [3:0]       slice_ready,
  input  logic [3:0][34:0] slice_addr,
  input  logic [3:0][4:0]  slice_tag,

  input  logic [3:0]       bank_valid,
  output logic [3:0]       bank_ready,
  input  logic [3:0][34:0] bank_addr,
  input  logic [3:0]       bank_half,

  input  logic             table_valid,
  output logic             table_ready,
  input  logic [34:0]      table_addr,
  input  logic             table_slot,

  output logic             fab_req_valid,
  input  logic             fab_req_ready,
  output logic [34:0]      fab_req_addr,
  output logic [7:0]       fab_req_tag,

  input  logic             return_taken,
  output logic             idle
);

  localparam int REQUESTERS = 9;
  localparam int WIDTH = 43;

  logic [REQUESTERS-1:0]            in_valid;
  logic [REQUESTERS-1:0]            in_ready;
  logic [REQUESTERS-1:0][WIDTH-1:0] in_request;
  logic [REQUESTERS-1:0]            head_valid;
  logic [REQUESTERS-1:0]            head_ready;
  logic [REQUESTERS-1:0][WIDTH-1:0] head_request;

  logic [REQUESTERS-1:0] priority_mask;
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] masked_first;
  logic [REQUESTERS-1:0] plain_first;
  logic [REQUESTERS-1:0] grant;
  logic [WIDTH-1:0]      granted_request;
  logic                  output_free;
  logic                  issue;
  logic [WIDTH-1:0]      out_request;
  logic [7:0]            outstanding;

  // Requests with their fabric tags
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      in_valid[s] = slice_valid[s];
      in_request[s] = {slice_addr[s], 1'b0, 2'(s), slice_tag[s]};
      in_valid[4 + s] = bank_valid[s];
      in_request[4 + s] = {bank_addr[s], 2'b10, 2'(s), 3'b000, bank_half[s]};
    end
    in_valid[8] = table_valid;
    in_request[8] = {table_addr, 2'b11, 5'b00000, table_slot};
  end

  assign slice_ready = in_ready[3:0];
  assign bank_ready = in_ready[7:4];
  assign table_ready = in_ready[8];

  // Input stations
  for (genvar i = 0; i < REQUESTERS; i++) begin : g_input
    plr_link_station #(
      .WIDTH (WIDTH)
    ) u_station (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .in_valid  (in_valid[i]),
      .in_ready  (in_ready[i]),
      .in_data   (in_request[i]),
      .out_valid (head_valid[i]),
      .out_ready (head_ready[i]),
      .out_data  (head_request[i])
    );
  end

  // Round robin from the requester after the last grant, into the output station when it
  // has room; its ready is a register, so a grant waits for no fabric ready
  assign masked = head_valid & priority_mask;
  assign masked_first = masked & (~masked + 1'b1);
  assign plain_first = head_valid & (~head_valid + 1'b1);
  assign grant = (masked != '0) ? masked_first : plain_first;
  assign issue = output_free & (head_valid != '0);
  assign head_ready = output_free ? grant : '0;

  always_comb begin
    granted_request = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      granted_request = granted_request | (grant[i] ? head_request[i] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '1;
    end else if (issue) begin
      priority_mask <= ~((grant << 1) - 1'b1);
    end
  end

  // Output station: its head is the fabric request register. A grant in one cycle is on
  // the fabric in the next, as it was with a plain register, and the spare entry keeps
  // the full rate while the fabric's ready is low for a cycle.
  plr_link_station #(
    .WIDTH (WIDTH)
  ) u_out_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .in_valid  (head_valid != '0),
    .in_ready  (output_free),
    .in_data   (granted_request),
    .out_valid (fab_req_valid),
    .out_ready (fab_req_ready),
    .out_data  (out_request)
  );

  assign fab_req_addr = out_request[WIDTH-1:8];
  assign fab_req_tag = out_request[7:0];

  // Reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 8'(fab_req_valid & fab_req_ready) - 8'(return_taken);
    end
  end

  assign idle = (outstanding == '0) & ~fab_req_valid & (head_valid == '0);

endmodule
