// Vertex cache triangle queue and record store.
// The lookup writes each triangle's slots into the queue in order, one bank
// group at a time, and record writes from the miss unit clear the corners
// that wait for a fill. Once the head triangle is complete and filled, its
// records are read, a bank a cycle and never in a bank that takes a fill in
// that cycle, into a two-entry beat buffer that drives the raster output.
// The queue's slots are the reference table: a slot is in use while a queued
// triangle holds it, from the lookup's L2 until the cycle after the
// triangle's last read, and the probe ports tell the lookup which ways of
// its sets will still be in use in the next cycle.
module plr_tri_queue #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         entry_valid,
  input  logic         entry_first,
  input  logic         entry_final,
  input  logic [2:0]   entry_corner,
  input  logic [9:0]   entry_slot0,
  input  logic [9:0]   entry_slot1,
  input  logic [9:0]   entry_slot2,
  input  logic [2:0]   entry_wait,
  input  logic [2:0]   entry_dup,
  input  logic [3:0]   entry_attr,
  input  logic         entry_last,
  input  logic         entry_empty,
  output logic [$clog2(DEPTH):0] queue_free,

  input  logic [23:0]  probe_hold_set,
  input  logic [23:0]  probe_next_set,
  output logic [15:0]  probe_hold_used,
  output logic [15:0]  probe_next_used,

  input  logic         record_valid,
  input  logic [3:0]   record_bank,
  input  logic [9:0]   record_slot,
  input  logic [127:0] record_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [419:0] out_tri,

  output logic         idle
);

  localparam int PTR = $clog2(DEPTH);

  // The tail pointer wraps at a power of two
  if ((1 << PTR) != DEPTH || DEPTH < 2) begin : g_depth_check
    $error("plr_tri_queue: DEPTH must be a power of two");
  end

  // Queue entries
  logic [DEPTH-1:0] q_valid;
  logic [DEPTH-1:0] q_complete;
  logic [DEPTH-1:0] q_empty;
  logic [DEPTH-1:0] q_last;
  logic [3:0]       q_attr [DEPTH];
  logic [2:0]       q_dup [DEPTH];
  logic [2:0]       q_corner [DEPTH];
  logic [2:0]       q_wait [DEPTH];
  logic [9:0]       q_slot [DEPTH][3];
  logic [DEPTH-1:0] head;
  logic [PTR-1:0]   tail;
  logic [PTR-1:0]   target;
  logic [9:0]       in_slot [3];
  logic [2:0]       in_wait;

  // Reference probes
  logic [DEPTH-1:0] holding;

  // Head triangle, selected by a one-hot head so that the wide select
  // spreads its fanout over the entries
  logic [DEPTH-1:0] ready;
  logic             head_last;
  logic [3:0]       head_attr;
  logic             head_ready;
  logic             head_empty;
  logic [9:0]       head_slot [3];
  logic [1:0]       head_bank [3];
  logic [2:0]       head_dup;
  logic [2:0]       head_read;
  logic [2:0]       left;
  logic             started;
  logic             may_read;
  logic [2:0]       go;
  logic             start_empty;
  logic             start;
  logic             done;
  logic             release_valid;
  logic [DEPTH-1:0] release_entry;
  logic [3:0]       fill_bank;
  logic             conflict01;
  logic             conflict02;
  logic             conflict12;

  // Record banks
  logic [3:0]       read_en;
  logic [7:0]       read_addr [4];
  logic [127:0]     read_data [4];

  // Beat buffer
  logic [1:0]       o_busy;
  logic [2:0]       o_arrived [2];
  logic [35:0]      o_meta [2];
  logic [127:0]     o_record [2][3];
  logic             o_head;
  logic             o_tail;
  logic             out_take;
  logic             out_credit;
  logic [2:0]       capture_valid;
  logic [3:0]       capture_bank [3];
  logic             capture_entry;
  logic [127:0]     capture_data [3];
  logic [35:0]      start_meta;

  // Writes from the lookup. A corner whose fill is being written in this
  // very cycle is entered as filled.
  assign in_slot[0] = entry_slot0;
  assign in_slot[1] = entry_slot1;
  assign in_slot[2] = entry_slot2;
  assign target = entry_first ? tail : tail - PTR'(1);

  for (genvar k = 0; k < 3; k++) begin : g_in
    assign in_wait[k] = entry_wait[k] & ~(record_valid & (record_slot == in_slot[k]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= '0;
      head <= DEPTH'(1);
      tail <= '0;
      queue_free <= (PTR + 1)'(DEPTH);
    end else begin
      for (int e = 0; e < DEPTH; e++) begin
        if (entry_valid && entry_first && tail == PTR'(e)) begin
          q_valid[e] <= 1'b1;
        end
        if (release_valid && release_entry[e]) begin
          q_valid[e] <= 1'b0;
        end
      end
      if (entry_valid && entry_first) begin
        tail <= tail + PTR'(1);
      end
      if (done) begin
        head <= {head[DEPTH-2:0], head[DEPTH-1]};
      end
      queue_free <= queue_free - (PTR + 1)'(entry_valid & entry_first) + (PTR + 1)'(release_valid);
    end
  end

  // Entry contents are qualified by q_valid and need no reset
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < 3; k++) begin
        if (record_valid && record_slot == q_slot[e][k]) begin
          q_wait[e][k] <= 1'b0;
        end
      end
      if (entry_valid && target == PTR'(e)) begin
        if (entry_first) begin
          q_complete[e] <= entry_final;
          q_corner[e] <= entry_corner;
          q_wait[e] <= entry_corner & in_wait;
          q_empty[e] <= entry_empty;
          q_last[e] <= entry_last;
          q_attr[e] <= entry_attr;
          q_dup[e] <= entry_dup;
        end else begin
          q_complete[e] <= q_complete[e] | entry_final;
          q_corner[e] <= q_corner[e] | entry_corner;
          for (int k = 0; k < 3; k++) begin
            if (entry_corner[k]) begin
              q_wait[e][k] <= in_wait[k];
            end
          end
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (entry_valid && entry_corner[k] && target == PTR'(e)) begin
          q_slot[e][k] <= in_slot[k];
        end
      end
    end
  end

  // Ways still in use after this cycle, which leaves out the entry that
  // releases its slots in this cycle
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      holding[e] = q_valid[e] & ~(release_valid & release_entry[e]);
    end
    probe_hold_used = 16'd0;
    probe_next_used = 16'd0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int k = 0; k < 3; k++) begin
        if (holding[e] && q_corner[e][k] && q_slot[e][k][7:2] == probe_hold_set[6 * q_slot[e][k][9:8] +: 6]) begin
          probe_hold_used[{q_slot[e][k][9:8], q_slot[e][k][1:0]}] = 1'b1;
        end
        if (holding[e] && q_corner[e][k] && q_slot[e][k][7:2] == probe_next_set[6 * q_slot[e][k][9:8] +: 6]) begin
          probe_next_used[{q_slot[e][k][9:8], q_slot[e][k][1:0]}] = 1'b1;
        end
      end
    end
  end

  // Head triangle and its record reads
  always_comb begin
    head_ready = 1'b0;
    head_empty = 1'b0;
    head_last = 1'b0;
    head_attr = 4'd0;
    head_dup = 3'd0;
    head_slot = '{10'd0, 10'd0, 10'd0};
    for (int e = 0; e < DEPTH; e++) begin
      ready[e] = q_valid[e] & q_complete[e] & ((q_wait[e] & q_corner[e]) == 3'd0);
      if (head[e]) begin
        head_ready = head_ready | ready[e];
        head_empty = head_empty | q_empty[e];
        head_last = head_last | q_last[e];
        head_attr = head_attr | q_attr[e];
        head_dup = head_dup | q_dup[e];
        for (int k = 0; k < 3; k++) begin
          head_slot[k] = head_slot[k] | q_slot[e][k];
        end
      end
    end
  end

  for (genvar k = 0; k < 3; k++) begin : g_head
    assign head_bank[k] = head_slot[k][9:8];
  end

  // Corners of one bank are read one after another, except that equal
  // indices share one read
  assign conflict01 = (head_bank[0] == head_bank[1]) & ~head_dup[0];
  assign conflict02 = (head_bank[0] == head_bank[2]) & ~head_dup[1];
  assign conflict12 = (head_bank[1] == head_bank[2]) & ~head_dup[2];

  assign fill_bank = record_bank;

  assign out_take = out_valid & out_ready;
  assign out_credit = ~o_busy[o_tail] | out_take;
  assign left = ~head_read;
  assign started = head_read != 3'd0;
  assign may_read = head_ready & ~head_empty & (started | out_credit);

  assign go[0] = may_read & left[0] & ~fill_bank[head_bank[0]];
  assign go[1] = may_read & left[1] & ~fill_bank[head_bank[1]] & ~(left[0] & conflict01);
  assign go[2] = may_read & left[2] & ~fill_bank[head_bank[2]] & ~(left[0] & conflict02) & ~(left[1] & conflict12);

  assign start_empty = head_ready & head_empty & out_credit;
  assign start = start_empty | (~started & (go != 3'd0));
  assign done = start_empty | (may_read & ((head_read | go) == 3'b111));

  // The head moves on once its reads are issued, so that the next triangle
  // can read in the next cycle. Its slots are released one cycle later,
  // once the last read has been latched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= done;
    end
  end

  always_ff @(posedge clk) begin
    release_entry <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_read <= 3'd0;
    end else begin
      if (done) begin
        head_read <= 3'd0;
      end else begin
        head_read <= head_read | go;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      read_en[b] = 1'b0;
      read_addr[b] = 8'd0;
      for (int k = 0; k < 3; k++) begin
        if (go[k] && head_bank[k] == 2'(b)) begin
          read_en[b] = 1'b1;
          read_addr[b] = read_addr[b] | head_slot[k][7:0];
        end
      end
    end
  end

  // Record SRAMs, two side by side a bank, addressed by {set, way}. A fill
  // write always has its bank to itself.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       write;
    logic [7:0] addr;

    assign write = fill_bank[b];
    assign addr = write ? record_slot[7:0] : read_addr[b];

    plr_sram_256x64 u_record_lo (
      .clk   (clk),
      .ce    (write | read_en[b]),
      .we    (write),
      .addr  (addr),
      .wdata (record_data[63:0]),
      .rdata (read_data[b][63:0])
    );

    plr_sram_256x64 u_record_hi (
      .clk   (clk),
      .ce    (write | read_en[b]),
      .we    (write),
      .addr  (addr),
      .wdata (record_data[127:64]),
      .rdata (read_data[b][127:64])
    );
  end

  // Capture of the read data one cycle later. An empty beat captures zeros
  // from no bank.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 3'd0;
    end else begin
      capture_valid <= go | {3{start_empty}};
    end
  end

  always_ff @(posedge clk) begin
    capture_entry <= o_tail;
    for (int k = 0; k < 3; k++) begin
      capture_bank[k] <= go[k] ? 4'(1) << head_bank[k] : 4'd0;
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      capture_data[k] = 128'd0;
      for (int b = 0; b < 4; b++) begin
        capture_data[k] = capture_data[k] | (read_data[b] & {128{capture_bank[k][b]}});
      end
    end
  end

  // Beat buffer. An entry is taken when the head triangle starts its reads
  // and is freed when its beat is accepted.
  assign start_meta = {head_empty ? 4'd0 : head_attr, head_empty, head_last, head_empty ? 30'd0 : {head_slot[2], head_slot[1], head_slot[0]}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      o_busy <= 2'b00;
      o_head <= 1'b0;
      o_tail <= 1'b0;
      o_arrived[0] <= 3'd0;
      o_arrived[1] <= 3'd0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (start && o_tail == 1'(e)) begin
          o_busy[e] <= 1'b1;
          o_arrived[e] <= 3'd0;
        end else begin
          if (out_take && o_head == 1'(e)) begin
            o_busy[e] <= 1'b0;
          end
          for (int k = 0; k < 3; k++) begin
            if (capture_valid[k] && capture_entry == 1'(e)) begin
              o_arrived[e][k] <= 1'b1;
            end
          end
        end
      end
      if (done) begin
        o_tail <= ~o_tail;
      end
      if (out_take) begin
        o_head <= ~o_head;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_beat
    logic        meta_clk;
    logic [35:0] meta;

    plr_clock_gate u_meta_gate (
      .clk         (clk),
      .enable      (start && o_tail == 1'(e)),
      .test_enable (test_mode),
      .gated_clk   (meta_clk)
    );

    always_ff @(posedge meta_clk) begin
      meta <= start_meta;
    end

    assign o_meta[e] = meta;

    for (genvar k = 0; k < 3; k++) begin : g_corner
      logic         record_clk;
      logic [127:0] record;

      plr_clock_gate u_record_gate (
        .clk         (clk),
        .enable      (capture_valid[k] && capture_entry == 1'(e)),
        .test_enable (test_mode),
        .gated_clk   (record_clk)
      );

      always_ff @(posedge record_clk) begin
        record <= capture_data[k];
      end

      assign o_record[e][k] = record;
    end
  end

  assign out_valid = o_busy[o_head] & (o_arrived[o_head] == 3'b111);
  assign out_tri = {o_meta[o_head], o_record[o_head][2], o_record[o_head][1], o_record[o_head][0]};

  assign idle = (q_valid == '0) & (o_busy == 2'b00) & ~release_valid;

endmodule
