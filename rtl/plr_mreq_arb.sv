// Fabric request merge and fill return routing for one slice.
// List and vertex requests each pass a one-entry holding register, so that
// their readies come from flops, and a round-robin choice loads the request
// register. A request that finds its holding register empty and the request
// register free goes straight through. Fill beats are registered once at the
// slice input and routed by tag: 0 to 3 to the list fetch, 16 to 31 to the
// vertex miss unit.
module plr_mreq_arb (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         lreq_valid,
  output logic         lreq_ready,
  input  logic [34:0]  lreq_addr,
  input  logic [1:0]   lreq_tag,

  input  logic         vreq_valid,
  output logic         vreq_ready,
  input  logic [34:0]  vreq_addr,
  input  logic [3:0]   vreq_tag,

  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic [34:0]  mreq_addr,
  output logic [4:0]   mreq_tag,

  input  logic         fill_valid,
  input  logic [4:0]   fill_tag,
  input  logic [255:0] fill_data,

  output logic         lfill_valid,
  output logic [1:0]   lfill_tag,
  output logic [255:0] lfill_data,
  output logic         vfill_valid,
  output logic [3:0]   vfill_tag,
  output logic [255:0] vfill_data,

  output logic         idle
);

  logic         list_held;
  logic [34:0]  list_held_addr;
  logic [1:0]   list_held_tag;
  logic         vertex_held;
  logic [34:0]  vertex_held_addr;
  logic [3:0]   vertex_held_tag;
  logic         vertex_turn;

  logic         list_pending;
  logic [34:0]  list_addr;
  logic         vertex_pending;
  logic [34:0]  vertex_addr;
  logic [3:0]   vertex_tag;
  logic         request_free;
  logic         grant_list;
  logic         grant_vertex;
  logic         list_take;
  logic         vertex_take;

  logic         fill_held;
  logic [4:0]   fill_held_tag;
  logic [255:0] fill_held_data;
  logic         fill_clk;

  // Pending request of each source
  assign lreq_ready = ~list_held;
  assign vreq_ready = ~vertex_held;
  assign list_take = lreq_valid & ~list_held;
  assign vertex_take = vreq_valid & ~vertex_held;
  assign list_pending = list_held | lreq_valid;
  assign vertex_pending = vertex_held | vreq_valid;
  assign list_addr = list_held ? list_held_addr : lreq_addr;
  assign vertex_addr = vertex_held ? vertex_held_addr : vreq_addr;
  assign vertex_tag = vertex_held ? vertex_held_tag : vreq_tag;

  // Round-robin grant
  assign request_free = ~mreq_valid | mreq_ready;
  assign grant_list = request_free & list_pending & (~vertex_pending | ~vertex_turn);
  assign grant_vertex = request_free & vertex_pending & (~list_pending | vertex_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mreq_valid <= 1'b0;
      list_held <= 1'b0;
      vertex_held <= 1'b0;
      vertex_turn <= 1'b0;
    end else begin
      if (request_free) begin
        mreq_valid <= list_pending | vertex_pending;
      end
      if (grant_list) begin
        list_held <= 1'b0;
      end else if (list_take) begin
        list_held <= 1'b1;
      end
      if (grant_vertex) begin
        vertex_held <= 1'b0;
      end else if (vertex_take) begin
        vertex_held <= 1'b1;
      end
      if (grant_list) begin
        vertex_turn <= 1'b1;
      end else if (grant_vertex) begin
        vertex_turn <= 1'b0;
      end
    end
  end

  // Request and holding registers
  always_ff @(posedge clk) begin
    if (grant_list) begin
      mreq_addr <= list_addr;
      mreq_tag <= {3'b000, list_held ? list_held_tag : lreq_tag};
    end else if (grant_vertex) begin
      mreq_addr <= vertex_addr;
      mreq_tag <= {1'b1, vertex_tag};
    end
    if (list_take) begin
      list_held_addr <= lreq_addr;
      list_held_tag <= lreq_tag;
    end
    if (vertex_take) begin
      vertex_held_addr <= vreq_addr;
      vertex_held_tag <= vreq_tag;
    end
  end

  // Fill input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_held <= 1'b0;
    end else begin
      fill_held <= fill_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      fill_held_tag <= fill_tag;
    end
  end

  plr_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (test_mode),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_held_data <= fill_data;
  end

  // Routing by tag
  assign lfill_valid = fill_held & ~fill_held_tag[4];
  assign lfill_tag = fill_held_tag[1:0];
  assign lfill_data = fill_held_data;
  assign vfill_valid = fill_held & fill_held_tag[4];
  assign vfill_tag = fill_held_tag[3:0];
  assign vfill_data = fill_held_data;

  assign idle = ~mreq_valid & ~list_held & ~vertex_held & ~fill_held;

endmodule
