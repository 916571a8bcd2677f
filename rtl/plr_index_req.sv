// Index requests with a sixteen-entry reorder buffer.
// Every ID takes the next slot in list order, and the slot number is the
// request's tag. Waiting slots are picked in turn into a pick register
// and from there into the request register, which holds its ID until the
// bank grants it, and a retry answer makes its slot wait out a timer first.
// Answers fill their slots in any order, and the head slot leaves as an
// index triple once it is filled, so triples keep the list order.
module plr_index_req (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        id_valid,
  output logic        id_ready,
  input  logic [15:0] id,
  input  logic        id_last,
  input  logic        id_empty,

  output logic        ireq_valid,
  input  logic        ireq_ready,
  output logic [15:0] ireq_id,
  output logic [3:0]  ireq_tag,

  input  logic        irsp_valid,
  input  logic [3:0]  irsp_tag,
  input  logic        irsp_retry,
  input  logic [63:0] irsp_data,

  output logic        tri_valid,
  input  logic        tri_ready,
  output logic [15:0] tri_idx0,
  output logic [15:0] tri_idx1,
  output logic [15:0] tri_idx2,
  output logic [3:0]  tri_attr,
  output logic        tri_last,
  output logic        tri_empty,

  output logic        idle
);

  // A retry answer is registered one edge after the port and sets the timer
  // on the next. Four more edges to the pending flag, one to the pick
  // register and one to the request register put the repeat request at the
  // port exactly eight cycles after the answer at the earliest.
  localparam logic [2:0] RETRY_WAIT = 3'd4;

  // Answer register
  logic        answer_valid;
  logic [3:0]  answer_tag;
  logic        answer_retry;
  logic [51:0] answer_data;

  // Slots
  logic [15:0] slot_pending;
  logic [15:0] slot_done;
  logic [2:0]  slot_timer [16];
  logic [15:0] slot_id [16];
  logic [15:0] slot_last;
  logic [15:0] slot_empty;
  logic [51:0] slot_data [16];
  logic [15:0] slot_clk;
  logic [15:0] head_select;
  logic [3:0]  tail;
  logic [4:0]  count;

  logic        allocate;
  logic        release_head;
  (* keep *) logic request_free;
  logic        pick_valid;
  logic [3:0]  pick_slot;
  (* keep *) logic pick_free;
  (* keep *) logic pick_load;
  logic        pending_any;
  logic [15:0] pending_again;
  logic [15:0] pending_unpicked;
  logic [15:0] picked;
  logic        pick_load_early;
  logic [15:0] from_start;
  logic [15:0] pick_start;
  logic [15:0] pick_from_start;
  logic [15:0] pick_any;
  logic [15:0] pick;
  logic [3:0]  pick_next;
  logic        answer_fills;
  logic [51:0] triple;
  logic [51:0] head_data;
  logic        head_last;
  logic        head_empty;

  // Intake and release
  assign id_ready = ~count[4];
  assign allocate = id_valid & id_ready;
  assign release_head = ((slot_done & head_select) != 16'd0) & (~tri_valid | tri_ready);
  assign answer_fills = answer_valid & ~answer_retry;

  // Pending slots in turn, from the one after the last pick. Oldest first would let older
  // slots that keep retrying misses starve a younger slot whose line is being filled, and
  // the bank needs that slot's requests to finish the fill.
  always_comb begin
    from_start = pick_start;
    for (int level = 0; level < 4; level++) begin
      from_start = from_start | (from_start << (1 << level));
    end
    pick_from_start = 16'd0;
    pick_any = 16'd0;
    for (int i = 15; i >= 0; i--) begin
      if (slot_pending[i] && from_start[i]) begin
        pick_from_start = 16'd1 << i;
      end
      if (slot_pending[i]) begin
        pick_any = 16'd1 << i;
      end
    end
    pick = ((slot_pending & from_start) != 16'd0) ? pick_from_start : pick_any;
    pick_next = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (pick[i]) begin
        pick_next = pick_next | 4'(i);
      end
    end
  end

  // Pick and request registers
  // ireq_ready is the bank's grant and arrives late in the cycle, so it enters each enable
  // in one gate, and the kept nets stop synthesis from folding it deep into the pick logic
  assign pending_any = slot_pending != 16'd0;
  assign pick_load_early = pending_any & (~pick_valid | ~ireq_valid);
  assign request_free = ~ireq_valid | ireq_ready;
  assign pick_free = ~pick_valid | request_free;
  assign pick_load = pick_load_early | (pending_any & ireq_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_start <= 16'd1;
    end else if (pick_load) begin
      pick_start <= {pick[14:0], pick[15]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      ireq_valid <= 1'b0;
    end else begin
      if (pick_free) begin
        pick_valid <= pending_any;
      end
      if (request_free) begin
        ireq_valid <= pick_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_slot <= pick_next;
    end
    if (request_free & pick_valid) begin
      ireq_id <= slot_id[pick_slot];
      ireq_tag <= pick_slot;
    end
  end

  // Answer register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= irsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (irsp_valid) begin
      answer_tag <= irsp_tag;
      answer_retry <= irsp_retry;
      answer_data <= irsp_data[51:0];
    end
  end

  // Slot state. The pick clears a slot's pending flag through one gate after the late grant.
  assign pending_unpicked = slot_pending | pending_again;
  assign picked = pick & {16{pick_load}};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pending_again[i] = slot_timer[i] == 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_pending <= 16'd0;
      slot_done <= 16'd0;
      head_select <= 16'd1;
      tail <= 4'd0;
      count <= 5'd0;
      for (int i = 0; i < 16; i++) begin
        slot_timer[i] <= 3'd0;
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        // An empty beat is done at once and never sent
        if (allocate && tail == 4'(i)) begin
          slot_pending[i] <= ~id_empty;
          slot_done[i] <= id_empty;
        end else begin
          if (release_head && head_select[i]) begin
            slot_done[i] <= 1'b0;
          end else if (answer_fills && answer_tag == 4'(i)) begin
            slot_done[i] <= 1'b1;
          end
          slot_pending[i] <= picked[i] ? 1'b0 : pending_unpicked[i];
        end
        if (answer_valid && answer_retry && answer_tag == 4'(i)) begin
          slot_timer[i] <= RETRY_WAIT;
        end else if (slot_timer[i] != 3'd0) begin
          slot_timer[i] <= slot_timer[i] - 3'd1;
        end
      end
      if (allocate) begin
        tail <= tail + 4'd1;
      end
      // The head is one-hot, so that the wide select below spreads its
      // fanout over sixteen flops.
      if (release_head) begin
        head_select <= {head_select[14:0], head_select[15]};
      end
      count <= count + {4'd0, allocate} - {4'd0, release_head};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (allocate && tail == 4'(i)) begin
        slot_id[i] <= id;
        slot_last[i] <= id_last;
        slot_empty[i] <= id_empty;
      end
    end
  end

  // Answer data, one gated clock a slot
  for (genvar s = 0; s < 16; s++) begin : g_slot
    plr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (answer_fills && answer_tag == 4'(s)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[s])
    );

    logic [51:0] data;

    always_ff @(posedge slot_clk[s]) begin
      data <= answer_data;
    end

    assign slot_data[s] = data;
  end

  // Triple register. The zeros of an empty beat are put in after the
  // register, to keep the empty flag's fanout off the wide select path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_valid <= 1'b0;
    end else begin
      if (release_head) begin
        tri_valid <= 1'b1;
      end else if (tri_ready) begin
        tri_valid <= 1'b0;
      end
    end
  end

  always_comb begin
    head_data = 52'd0;
    head_last = 1'b0;
    head_empty = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (head_select[i]) begin
        head_data = head_data | slot_data[i];
        head_last = head_last | slot_last[i];
        head_empty = head_empty | slot_empty[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_head) begin
      triple <= head_data;
      tri_last <= head_last;
      tri_empty <= head_empty;
    end
  end

  assign tri_idx0 = tri_empty ? 16'd0 : triple[15:0];
  assign tri_idx1 = tri_empty ? 16'd0 : triple[31:16];
  assign tri_idx2 = tri_empty ? 16'd0 : triple[47:32];
  assign tri_attr = tri_empty ? 4'd0 : triple[51:48];

  assign idle = (count == 5'd0) & ~pick_valid & ~ireq_valid & ~answer_valid & ~tri_valid;

endmodule
