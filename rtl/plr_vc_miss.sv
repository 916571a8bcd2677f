// Vertex cache miss queue.
// Every allocation from the lookup takes the next entry of a ring of free
// entries, and the entry number is also the fabric tag of the vertex read.
// Entries waiting to be sent are picked round robin into a pick register and
// then into the request register. A returned beat finds its entry by tag, and
// the half chosen by index bit 0 goes to the triangle queue as a record write,
// which frees the entry.
module plr_vc_miss (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [3:0]   alloc_valid,
  input  logic [63:0]  alloc_index,
  input  logic [7:0]   alloc_way,
  output logic [4:0]   miss_free,

  input  logic [23:0]  probe_set,
  output logic [15:0]  fill_pending,

  input  logic [34:0]  vtx_base,

  output logic         vreq_valid,
  input  logic         vreq_ready,
  output logic [34:0]  vreq_addr,
  output logic [3:0]   vreq_tag,

  input  logic         vfill_valid,
  input  logic [3:0]   vfill_tag,
  input  logic [255:0] vfill_data,

  output logic         record_valid,
  output logic [3:0]   record_bank,
  output logic [9:0]   record_slot,
  output logic [127:0] record_data,

  output logic         vc_alloc,
  output logic         idle
);

  localparam int ENTRIES = 16;

  // Entries
  logic [ENTRIES-1:0] entry_busy;
  logic [ENTRIES-1:0] entry_sent;
  logic [15:0]        entry_index [ENTRIES];
  logic [1:0]         entry_way [ENTRIES];

  // Free ring. Each free entry keeps its own place in the ring, so that
  // an allocation compares places instead of reading the ring.
  logic [3:0]         entry_place [ENTRIES];
  logic [3:0]         free_head;
  logic [3:0]         free_tail;
  logic [1:0]         alloc_rank [4];
  logic [2:0]         alloc_count;
  logic [3:0]         entry_take [ENTRIES];

  // Requests
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] after_pointer;
  logic [ENTRIES-1:0] waiting_after;
  logic [3:0]         pick_next;
  logic [3:0]         rr_pointer;
  logic               pick_valid;
  logic [3:0]         pick_tag;
  logic [14:0]        pick_pair;
  logic               request_free;
  logic               pick_free;
  logic               pick_load;

  // Fill return
  logic               fill_take;
  logic [7:0]         fill_index;
  logic [1:0]         fill_way;
  logic               record_clk;

  // Allocation pulses still owed
  logic [4:0]         owed;
  logic [4:0]         owed_total;

  // Allocating banks take free entries in bank order from the head of the
  // ring. Entry e goes to the bank whose rank is its distance from the head.
  always_comb begin
    alloc_count = 3'd0;
    for (int b = 0; b < 4; b++) begin
      alloc_rank[b] = alloc_count[1:0];
      alloc_count = alloc_count + {2'd0, alloc_valid[b]};
    end
    for (int e = 0; e < ENTRIES; e++) begin
      for (int b = 0; b < 4; b++) begin
        entry_take[e][b] = alloc_valid[b] & ~entry_busy[e] & (entry_place[e] - free_head == {2'd0, alloc_rank[b]});
      end
    end
  end

  assign free_tail = free_head + miss_free[3:0];

  // A beat for an entry that waits for none is dropped, so that it can
  // never write a record into a slot
  assign fill_take = vfill_valid & entry_busy[vfill_tag];

  // Free ring and entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_head <= 4'd0;
      miss_free <= 5'(ENTRIES);
      entry_busy <= '0;
      entry_sent <= '0;
      for (int e = 0; e < ENTRIES; e++) begin
        entry_place[e] <= 4'(e);
      end
    end else begin
      // A fill frees at most one entry a cycle and the ring is never full
      // while a fill is outstanding, so the returned entry takes the
      // place after the last free one.
      for (int e = 0; e < ENTRIES; e++) begin
        if (fill_take && vfill_tag == 4'(e)) begin
          entry_place[e] <= free_tail;
        end
      end
      free_head <= free_head + 4'(alloc_count);
      miss_free <= miss_free - 5'(alloc_count) + {4'd0, fill_take};
      for (int e = 0; e < ENTRIES; e++) begin
        if (fill_take && vfill_tag == 4'(e)) begin
          entry_busy[e] <= 1'b0;
          entry_sent[e] <= 1'b0;
        end
        if (pick_load && pick_next == 4'(e)) begin
          entry_sent[e] <= 1'b1;
        end
        if (entry_take[e] != 4'd0) begin
          entry_busy[e] <= 1'b1;
        end
      end
    end
  end

  // Index and way of each entry, one gated clock an entry
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [15:0] take_index;
    logic [1:0]  take_way;
    logic [15:0] index;
    logic [1:0]  way;

    always_comb begin
      take_index = 16'd0;
      take_way = 2'd0;
      for (int b = 0; b < 4; b++) begin
        take_index = take_index | (alloc_index[16 * b +: 16] & {16{entry_take[e][b]}});
        take_way = take_way | (alloc_way[2 * b +: 2] & {2{entry_take[e][b]}});
      end
    end

    plr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_take[e] != 4'd0),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index <= take_index;
      way <= take_way;
    end

    assign entry_index[e] = index;
    assign entry_way[e] = way;
  end

  // Fills still pending in the sets that the lookup holds in L1
  always_comb begin
    fill_pending = 16'd0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_busy[e] && entry_index[e][7:2] == probe_set[6 * entry_index[e][1:0] +: 6]) begin
        fill_pending[{entry_index[e][1:0], entry_way[e]}] = 1'b1;
      end
    end
  end

  // Round-robin pick of a waiting entry
  assign waiting = entry_busy & ~entry_sent;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      after_pointer[e] = 4'(e) >= rr_pointer;
    end
    waiting_after = waiting & after_pointer;
    pick_next = 4'd0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (waiting_after != '0) begin
        if (waiting_after[e]) begin
          pick_next = 4'(e);
        end
      end else if (waiting[e]) begin
        pick_next = 4'(e);
      end
    end
  end

  assign request_free = ~vreq_valid | vreq_ready;
  assign pick_free = ~pick_valid | request_free;
  assign pick_load = pick_free & (waiting != '0);

  // Pick and request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      vreq_valid <= 1'b0;
      rr_pointer <= 4'd0;
    end else begin
      if (pick_free) begin
        pick_valid <= waiting != '0;
      end
      if (request_free) begin
        vreq_valid <= pick_valid;
      end
      if (pick_load) begin
        rr_pointer <= pick_next + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      pick_tag <= pick_next;
      pick_pair <= entry_index[pick_next][15:1];
    end
    if (request_free && pick_valid) begin
      vreq_addr <= vtx_base + {20'd0, pick_pair};
      vreq_tag <= pick_tag;
    end
  end

  // Record write to the triangle queue
  assign fill_index = entry_index[vfill_tag][7:0];
  assign fill_way = entry_way[vfill_tag];

  // The bank is also sent one-hot from its own flops, because it decides
  // the record reads that the fill keeps out of its bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record_bank <= 4'd0;
    end else begin
      record_valid <= fill_take;
      for (int b = 0; b < 4; b++) begin
        record_bank[b] <= fill_take & (fill_index[1:0] == 2'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_take) begin
      record_slot <= {fill_index[1:0], fill_index[7:2], fill_way};
    end
  end

  plr_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (fill_take),
    .test_enable (test_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_data <= fill_index[0] ? vfill_data[255:128] : vfill_data[127:0];
  end

  // One vc_alloc pulse a cycle, owed pulses counted. The count stays below
  // 32 because allocations outrun the pulses only while free entries last,
  // and entries come back no faster than one a cycle.
  assign owed_total = owed + 5'(alloc_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 5'd0;
      vc_alloc <= 1'b0;
    end else begin
      vc_alloc <= owed_total != 5'd0;
      owed <= (owed_total != 5'd0) ? owed_total - 5'd1 : 5'd0;
    end
  end

  assign idle = (entry_busy == '0) & ~record_valid & ~pick_valid & ~vreq_valid & (owed == 5'd0) & ~vc_alloc;

endmodule
