// Primitive list fetch.
// A tile's list is read beat by beat, each request reserving one of four
// landing slots whose number is the request's tag, so at most four beats are
// outstanding or held. Returned beats may land in any order, but the slots
// drain in request order into the list buffer ring, one word a cycle, and the
// final beat of a list writes only its valid words.
module plr_list_fetch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [34:0]  job_list_addr,
  input  logic [15:0]  job_list_words,

  output logic         tile_valid,
  input  logic         tile_ready,
  output logic [15:0]  tile_words,

  output logic         lreq_valid,
  input  logic         lreq_ready,
  output logic [34:0]  lreq_addr,
  output logic [1:0]   lreq_tag,

  input  logic         lfill_valid,
  input  logic [1:0]   lfill_tag,
  input  logic [255:0] lfill_data,

  output logic         list_wen,
  output logic [6:0]   list_waddr,
  output logic [63:0]  list_wdata,
  output logic [7:0]   list_written,
  input  logic         list_free,

  output logic         idle
);

  // Tile being requested
  logic        issuing;
  logic [34:0] beat_addr;
  logic [14:0] beats_left;
  logic [1:0]  final_words;
  logic        job_take;
  logic        issue;
  logic        final_beat;

  // Tile length queue toward the range expander
  logic [15:0] length_queue [2];
  logic        length_head;
  logic        length_tail;
  logic [1:0]  length_count;

  // Landing slots
  logic [3:0]   slot_busy;
  logic [3:0]   slot_full;
  logic [1:0]   slot_last_word [4];
  logic [255:0] slot_data [4];
  logic [3:0]   slot_clk;
  logic [1:0]   issue_slot;
  logic [1:0]   drain_slot;
  logic [1:0]   drain_word;

  // List buffer ring
  logic [7:0]  ring_count;
  logic        drain;
  logic        drain_done;

  // Job intake
  assign job_ready = ~issuing & ~length_count[1];
  assign job_take = job_valid & job_ready;

  // Beat requests
  assign issue = issuing & ~slot_busy[issue_slot] & (~lreq_valid | lreq_ready);
  assign final_beat = beats_left == 15'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      lreq_valid <= 1'b0;
      issue_slot <= 2'd0;
    end else begin
      if (job_take) begin
        issuing <= job_list_words != 16'd0;
      end else if (issue & final_beat) begin
        issuing <= 1'b0;
      end
      if (issue) begin
        lreq_valid <= 1'b1;
        issue_slot <= issue_slot + 2'd1;
      end else if (lreq_ready) begin
        lreq_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      beat_addr <= job_list_addr;
      beats_left <= {1'b0, job_list_words[15:2]} + {14'd0, job_list_words[1:0] != 2'd0};
      final_words <= job_list_words[1:0] - 2'd1;
    end else if (issue) begin
      beat_addr <= beat_addr + 35'd1;
      beats_left <= beats_left - 15'd1;
    end
    if (issue) begin
      lreq_addr <= beat_addr;
      lreq_tag <= issue_slot;
      slot_last_word[issue_slot] <= final_beat ? final_words : 2'd3;
    end
  end

  // Tile length queue
  assign tile_valid = length_count != 2'd0;
  assign tile_words = length_queue[length_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_head <= 1'b0;
      length_tail <= 1'b0;
      length_count <= 2'd0;
    end else begin
      if (job_take) begin
        length_tail <= ~length_tail;
      end
      if (tile_valid & tile_ready) begin
        length_head <= ~length_head;
      end
      length_count <= length_count + {1'b0, job_take} - {1'b0, tile_valid & tile_ready};
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      length_queue[length_tail] <= job_list_words;
    end
  end

  // Landing slot state
  assign drain = slot_full[drain_slot] & ~ring_count[7];
  assign drain_done = drain & (drain_word == slot_last_word[drain_slot]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 4'd0;
      slot_full <= 4'd0;
      drain_slot <= 2'd0;
      drain_word <= 2'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (issue && issue_slot == 2'(i)) begin
          slot_busy[i] <= 1'b1;
        end else if (drain_done && drain_slot == 2'(i)) begin
          slot_busy[i] <= 1'b0;
        end
        if (lfill_valid && lfill_tag == 2'(i)) begin
          slot_full[i] <= 1'b1;
        end else if (drain_done && drain_slot == 2'(i)) begin
          slot_full[i] <= 1'b0;
        end
      end
      if (drain_done) begin
        drain_slot <= drain_slot + 2'd1;
        drain_word <= 2'd0;
      end else if (drain) begin
        drain_word <= drain_word + 2'd1;
      end
    end
  end

  // Landing slot data, one gated clock a slot
  for (genvar s = 0; s < 4; s++) begin : g_slot
    plr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (lfill_valid && lfill_tag == 2'(s)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk[s])
    );

    logic [255:0] data;

    always_ff @(posedge slot_clk[s]) begin
      data <= lfill_data;
    end

    assign slot_data[s] = data;
  end

  // List buffer write, registered ahead of the macro. The written count
  // moves on the edge that writes the row, so a reader that sees it can
  // read the row on the next edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_wen <= 1'b0;
      list_written <= 8'd0;
      ring_count <= 8'd0;
    end else begin
      list_wen <= drain;
      list_written <= list_written + {7'd0, list_wen};
      ring_count <= ring_count + {7'd0, drain} - {7'd0, list_free};
    end
  end

  assign list_waddr = list_written[6:0];

  always_ff @(posedge clk) begin
    if (drain) begin
      list_wdata <= slot_data[drain_slot][64 * drain_word +: 64];
    end
  end

  assign idle = ~issuing & ~lreq_valid & (slot_busy == 4'd0) & ~tile_valid & ~list_wen;

endmodule
