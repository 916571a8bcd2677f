// Draw control and tile dispatch. START latches the bases and the tile count, and the draw
// first walks the index cache to invalid. The tile table is then read in order with at most
// two beats in flight, each landing in its own slot, and the four tiles of a beat go out in
// parallel, tile 4b+j to slice j. The draw is done when every tile's last beat has been
// accepted and the slices, the index banks and the fabric have gone quiet.
module plr_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  input  logic             start,
  input  logic             start_sample,
  input  logic [34:0]      tile_base_in,
  input  logic [33:0]      index_base_in,
  input  logic [34:0]      vtx_base_in,
  input  logic [15:0]      tile_count_in,
  output logic             idle,
  output logic             done,

  output logic             ic_invalidate,
  input  logic [3:0]       ic_ready,
  output logic [33:0]      index_base,

  output logic             req_valid,
  input  logic             req_ready,
  output logic [34:0]      req_addr,
  output logic             req_slot,

  input  logic             fill_valid,
  input  logic             fill_slot,
  input  logic [255:0]     fill_data,

  output logic [3:0]       job_valid,
  input  logic [3:0]       job_ready,
  output logic [3:0][34:0] job_list_addr,
  output logic [3:0][15:0] job_list_words,
  output logic [3:0]       job_draw_start,
  output logic [34:0]      job_vtx_base,

  input  logic [31:0]      tiles_done,
  input  logic [3:0]       slice_idle,
  input  logic [3:0]       bank_idle,
  input  logic             fabric_idle
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_INVALIDATE,
    STATE_WALK,
    STATE_FETCH,
    STATE_DRAIN
  } state_t;

  state_t      state;
  logic [15:0] tile_count;
  logic [14:0] beat_count;

  logic [14:0] request_beat;
  logic [34:0] request_addr;
  logic        request_free;
  logic        request_next;
  logic [1:0]  slot_busy;
  logic [1:0]  slot_landed;

  logic [1:0][3:0][34:0] landing_addr;
  logic [1:0][3:0][15:0] landing_words;
  logic [3:0][34:0]      beat_addr;
  logic [3:0][15:0]      beat_words;

  logic [14:0] hand_beat;
  logic        hand_slot;
  logic        handing;
  logic        last_beat;
  logic [3:0]  tile_present;
  logic [3:0]  sent;
  logic [3:0]  pending;
  logic [3:0]  job_free;
  logic [3:0]  job_load;
  logic [3:0]  first_tile;
  logic        beat_finished;
  logic        all_handed;
  logic        drained;

  // Draw state
  assign all_handed = hand_beat == beat_count;
  assign drained = (tiles_done == {16'd0, tile_count}) & (job_valid == '0) & (slice_idle == 4'hf) &
                   (bank_idle == 4'hf) & fabric_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_INVALIDATE;
          end
        end
        STATE_INVALIDATE: begin
          state <= STATE_WALK;
        end
        STATE_WALK: begin
          if (ic_ready == 4'hf) begin
            state <= STATE_FETCH;
          end
        end
        STATE_FETCH: begin
          if (all_handed) begin
            state <= STATE_DRAIN;
          end
        end
        default: begin
          if (drained) begin
            state <= STATE_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign idle = state == STATE_IDLE;
  assign ic_invalidate = state == STATE_INVALIDATE;

  // Bases latched on the edge that takes START into clk. That edge is also a clk_axi edge, so
  // the bases of a START still count when rst_axi_n clears the registers on that same edge.
  always_ff @(posedge clk) begin
    if (idle & start_sample) begin
      index_base <= index_base_in;
      job_vtx_base <= vtx_base_in;
      tile_count <= tile_count_in;
      beat_count <= 15'((17'(tile_count_in) + 17'd3) >> 2);
    end
  end

  // Tile-table requests, at most one per landing slot
  assign request_free = ~req_valid | req_ready;
  assign request_next = (state == STATE_FETCH) & (request_beat != beat_count) & ~slot_busy[request_beat[0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (request_free) begin
      req_valid <= request_next;
    end
  end

  always_ff @(posedge clk) begin
    if (idle & start_sample) begin
      request_beat <= '0;
      request_addr <= tile_base_in;
    end else if (request_free & request_next) begin
      request_beat <= request_beat + 15'd1;
      request_addr <= request_addr + 35'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_free & request_next) begin
      req_addr <= request_addr;
      req_slot <= request_beat[0];
    end
  end

  // Landing slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_landed <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (beat_finished & (hand_slot == 1'(d))) begin
          slot_busy[d] <= 1'b0;
          slot_landed[d] <= 1'b0;
        end else begin
          if (request_free & request_next & (request_beat[0] == 1'(d))) begin
            slot_busy[d] <= 1'b1;
          end
          if (fill_valid & (fill_slot == 1'(d))) begin
            slot_landed[d] <= 1'b1;
          end
        end
      end
    end
  end

  for (genvar d = 0; d < 2; d++) begin : g_slot
    logic             slot_clk;
    logic [3:0][34:0] slot_addr;
    logic [3:0][15:0] slot_words;

    plr_clock_gate u_gate (
      .clk         (clk),
      .enable      (fill_valid & (fill_slot == 1'(d))),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      for (int j = 0; j < 4; j++) begin
        slot_addr[j] <= fill_data[64 * j +: 35];
        slot_words[j] <= fill_data[64 * j + 48 +: 16];
      end
    end

    assign landing_addr[d] = slot_addr;
    assign landing_words[d] = slot_words;
  end

  // Handing out the four tiles of the current beat
  assign hand_slot = hand_beat[0];
  assign handing = (state == STATE_FETCH) & slot_landed[hand_slot];
  assign last_beat = hand_beat + 15'd1 == beat_count;
  assign beat_addr = landing_addr[hand_slot];
  assign beat_words = landing_words[hand_slot];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      tile_present[j] = ~last_beat | (tile_count[1:0] == 2'd0) | (2'(j) < tile_count[1:0]);
    end
  end

  assign pending = {4{handing}} & tile_present & ~sent;
  assign job_free = ~job_valid | job_ready;
  assign job_load = pending & job_free;
  assign beat_finished = handing & ((pending & ~job_free) == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
    end else if (beat_finished) begin
      sent <= '0;
    end else begin
      sent <= sent | job_load;
    end
  end

  always_ff @(posedge clk) begin
    if (idle & start) begin
      hand_beat <= '0;
    end else if (beat_finished) begin
      hand_beat <= hand_beat + 15'd1;
    end
  end

  // Job registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
      first_tile <= '0;
    end else begin
      for (int j = 0; j < 4; j++) begin
        if (job_free[j]) begin
          job_valid[j] <= job_load[j];
        end
        if (idle & start) begin
          first_tile[j] <= 1'b1;
        end else if (job_load[j]) begin
          first_tile[j] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (job_load[j]) begin
        job_list_addr[j] <= beat_addr[j];
        job_list_words[j] <= beat_words[j];
        job_draw_start[j] <= first_tile[j];
      end
    end
  end

endmodule
