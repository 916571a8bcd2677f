// Vertex cache lookup: four tag banks, each running L0 to L3 in lockstep.
// A triangle's distinct indices are split into groups with at most one
// lookup a bank, and a group reads the tag rows of its sets in L0. L1
// compares the four ways with the tags and pseudo-LRU bits that L2 and L3
// write forwarded over the row, and picks a hit or a victim. L2 writes the
// tag row, hands misses to the miss queue and the slots to the triangle
// queue. A miss whose set has every way in use, or that finds too few free
// miss entries, holds L0 and L1, and L1 reads its rows again every cycle.
module plr_vc_lookup #(
  parameter int WAYS = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tri_valid,
  output logic        tri_ready,
  input  logic [15:0] tri_idx0,
  input  logic [15:0] tri_idx1,
  input  logic [15:0] tri_idx2,
  input  logic [3:0]  tri_attr,
  input  logic        tri_last,
  input  logic        tri_empty,

  input  logic        walk_start,
  output logic        walk_busy,

  output logic        entry_valid,
  output logic        entry_first,
  output logic        entry_final,
  output logic [2:0]  entry_corner,
  output logic [9:0]  entry_slot0,
  output logic [9:0]  entry_slot1,
  output logic [9:0]  entry_slot2,
  output logic [2:0]  entry_wait,
  output logic [2:0]  entry_dup,
  output logic [3:0]  entry_attr,
  output logic        entry_last,
  output logic        entry_empty,
  input  logic [3:0]  queue_free,

  output logic [23:0] hold_set,
  output logic [23:0] next_set,
  input  logic [15:0] hold_used,
  input  logic [15:0] next_used,

  output logic [3:0]  alloc_valid,
  output logic [63:0] alloc_index,
  output logic [7:0]  alloc_way,
  input  logic [4:0]  miss_free,
  input  logic [15:0] fill_pending,

  output logic        idle
);

  localparam int WAY_BITS = $clog2(WAYS);
  localparam int TREE = WAYS - 1;

  // One 16-bit entry a way in the 64-bit row, and a 2-bit way in the slot ID
  if (WAYS != 4) begin : g_ways_check
    $error("plr_vc_lookup: the tag row and the slot ID hold exactly four ways");
  end

  // Pseudo-LRU tree, nodes in heap order. A node bit set means that the
  // upper half of its ways goes next, and a touch turns every node on the
  // way's path away from it.
  function automatic logic [TREE-1:0] touched(input logic [TREE-1:0] tree, input logic [WAY_BITS-1:0] way);
    logic [TREE-1:0] result;
    result = tree;
    for (int level = 0; level < WAY_BITS; level++) begin
      result[(1 << level) - 1 + (int'(way) >> (WAY_BITS - level))] = ~way[WAY_BITS - 1 - level];
    end
    return result;
  endfunction

  // The tree is followed from the root, turning away from a half with no
  // free way
  function automatic logic [WAY_BITS-1:0] tree_victim(input logic [TREE-1:0] tree, input logic [WAYS-1:0] free);
    logic [TREE-1:0]     upper;
    logic [WAYS-1:0]     chosen;
    logic [WAY_BITS-1:0] way;
    logic [WAYS-1:0]     low_mask;
    logic [WAYS-1:0]     high_mask;
    int span;
    for (int level = 0; level < WAY_BITS; level++) begin
      span = WAYS >> level;
      for (int i = 0; i < (1 << level); i++) begin
        low_mask = WAYS'(((1 << (span / 2)) - 1) << (i * span));
        high_mask = WAYS'(((1 << (span / 2)) - 1) << (i * span + span / 2));
        upper[(1 << level) - 1 + i] = (tree[(1 << level) - 1 + i] & ((free & high_mask) != '0)) | ((free & low_mask) == '0);
      end
    end
    way = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen[w] = 1'b1;
      for (int level = 0; level < WAY_BITS; level++) begin
        if (upper[(1 << level) - 1 + (w >> (WAY_BITS - level))] != 1'((w >> (WAY_BITS - 1 - level)) & 1)) begin
          chosen[w] = 1'b0;
        end
      end
      if (chosen[w]) begin
        way = way | WAY_BITS'(w);
      end
    end
    return way;
  endfunction

  // Intake: skid register and triangle register
  logic        s_valid;
  logic [15:0] s_idx [3];
  logic [3:0]  s_attr;
  logic        s_last;
  logic        s_empty;
  logic        tri_take;
  logic        t_valid;
  logic [15:0] t_idx [3];
  logic [3:0]  t_attr;
  logic        t_last;
  logic        t_empty;
  logic [2:0]  t_dup;
  logic [2:0]  t_left;
  logic        t_first;
  logic        t_load;
  logic        t_done;
  logic [15:0] in_idx [3];
  logic [3:0]  in_attr;
  logic        in_last;
  logic        in_empty;
  logic [2:0]  in_dup;
  logic        s_valid_next;

  // Group selection from the triangle register
  logic [1:0]  t_bank [3];
  logic [2:0]  select;
  logic [2:0]  select_corner;
  logic [3:0]  select_look;
  logic [13:0] select_index [4];

  // L0 group register
  logic        g_valid;
  logic [3:0]  g_look;
  logic [13:0] g_index [4];
  logic        g_first;
  logic        g_final;
  logic [2:0]  g_corner;
  logic [1:0]  g_bank [3];
  logic [2:0]  g_dup;
  logic [3:0]  g_attr;
  logic        g_last;
  logic        g_empty;
  logic        g_load;
  logic        issue;
  logic        credit;
  logic [4:0]  queue_left;

  // L1
  logic        l1_valid;
  logic [3:0]  l1_look;
  logic [13:0] l1_index [4];
  logic [WAYS-1:0] l1_used [4];
  logic [WAYS-1:0] l1_used_hold [4];
  logic [WAYS-1:0] l1_used_next [4];
  logic        l1_held;
  logic        l1_first;
  logic        l1_final;
  logic [2:0]  l1_corner;
  logic [1:0]  l1_bank [3];
  logic [2:0]  l1_dup;
  logic [3:0]  l1_attr;
  logic        l1_last;
  logic        l1_empty;
  logic [63:0] row [4];
  logic [3:0]  miss;
  logic [3:0]  full_stall;
  logic [WAY_BITS-1:0] way [4];
  logic [TREE-1:0] plru_view [4];
  logic [3:0]  pending;
  logic        stall;
  logic        space_stall;
  logic        advance;
  logic [2:0]  l2_misses;
  logic [5:0]  space_left;
  logic        miss_any;
  logic        miss_two;
  logic        miss_three;

  // L2
  logic        l2_valid;
  logic [3:0]  l2_look;
  logic [13:0] l2_index [4];
  logic [3:0]  l2_miss;
  logic [WAY_BITS-1:0] l2_way [4];
  logic [TREE-1:0] l2_plru [4];
  logic [TREE-1:0] l2_plru_new [4];
  logic [3:0]  l2_wait;
  logic        l2_first;
  logic        l2_final;
  logic [2:0]  l2_corner;
  logic [1:0]  l2_bank [3];
  logic [2:0]  l2_dup;
  logic [3:0]  l2_attr;
  logic        l2_last;
  logic        l2_empty;

  // L3
  logic [3:0]  l3_look;
  logic [13:0] l3_index [4];
  logic [3:0]  l3_miss;
  logic [WAY_BITS-1:0] l3_way [4];
  logic [TREE-1:0] l3_plru [4];

  // Tag register files and the invalidation walk
  logic [3:0]  rf_ren;
  logic [5:0]  rf_raddr [4];
  logic [3:0]  rf_wen;
  logic [5:0]  rf_waddr [4];
  logic [63:0] rf_wdata [4];
  logic [63:0] rf_wmask [4];
  logic [5:0]  walk_row;
  logic        walk_busy_next;

  // Intake. The skid register takes a triple that arrives while the
  // triangle register cannot, so tri_ready comes from a flop.
  assign tri_take = tri_valid & tri_ready;
  assign t_load = ~t_valid | t_done;

  assign in_idx[0] = s_valid ? s_idx[0] : tri_idx0;
  assign in_idx[1] = s_valid ? s_idx[1] : tri_idx1;
  assign in_idx[2] = s_valid ? s_idx[2] : tri_idx2;
  assign in_attr = s_valid ? s_attr : tri_attr;
  assign in_last = s_valid ? s_last : tri_last;
  assign in_empty = s_valid ? s_empty : tri_empty;
  assign in_dup = {in_idx[2] == in_idx[1], in_idx[2] == in_idx[0], in_idx[1] == in_idx[0]};

  assign s_valid_next = (s_valid | tri_take) & ~t_load;
  assign walk_busy_next = walk_start | (walk_busy & (walk_row != 6'd63));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_valid <= 1'b0;
      t_valid <= 1'b0;
      tri_ready <= 1'b0;
    end else begin
      s_valid <= s_valid_next;
      if (t_load) begin
        t_valid <= s_valid | tri_take;
      end
      tri_ready <= ~s_valid_next & ~walk_busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (tri_take & ~t_load) begin
      s_idx[0] <= tri_idx0;
      s_idx[1] <= tri_idx1;
      s_idx[2] <= tri_idx2;
      s_attr <= tri_attr;
      s_last <= tri_last;
      s_empty <= tri_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (t_load) begin
      for (int k = 0; k < 3; k++) begin
        t_idx[k] <= in_idx[k];
      end
      t_attr <= in_attr;
      t_last <= in_last;
      t_empty <= in_empty;
      t_dup <= in_dup;
    end
  end

  // Owners not yet issued. Corner 1 is merged into corner 0 when their
  // indices are equal, and corner 2 into the first equal one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_left <= 3'd0;
      t_first <= 1'b0;
    end else begin
      if (t_load) begin
        t_left <= in_empty ? 3'd0 : {~in_dup[1] & ~in_dup[2], ~in_dup[0], 1'b1};
        t_first <= 1'b1;
      end else if (g_load) begin
        t_left <= t_left & ~select;
        t_first <= 1'b0;
      end
    end
  end

  // Group selection: owners in corner order, at most one a bank, and the
  // merged corners go with their owners
  for (genvar k = 0; k < 3; k++) begin : g_t_bank
    assign t_bank[k] = t_idx[k][1:0];
  end

  assign select[0] = t_left[0];
  assign select[1] = t_left[1] & ~(select[0] & (t_bank[0] == t_bank[1]));
  assign select[2] = t_left[2] & ~(select[0] & (t_bank[0] == t_bank[2])) & ~(select[1] & (t_bank[1] == t_bank[2]));

  assign select_corner[0] = select[0];
  assign select_corner[1] = select[1] | (t_dup[0] & select[0]);
  assign select_corner[2] = select[2] | (t_dup[1] & select[0]) | (t_dup[2] & ~t_dup[1] & select[1]);

  assign t_done = t_valid & g_load & ((t_left & ~select) == 3'd0);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      select_look[b] = 1'b0;
      select_index[b] = 14'd0;
      for (int k = 0; k < 3; k++) begin
        if (select[k] && t_bank[k] == 2'(b)) begin
          select_look[b] = 1'b1;
          select_index[b] = select_index[b] | t_idx[k][15:2];
        end
      end
    end
  end

  // L0 group register. A group that starts a triangle needs a triangle
  // queue entry that no group in L1 or L2 has claimed.
  assign queue_left = {1'b0, queue_free} - {4'd0, l1_valid & l1_first} - {4'd0, l2_valid & l2_first};
  assign credit = ~g_first | ((queue_left != 5'd0) & ~queue_left[4]);
  assign issue = g_valid & ~stall & credit;
  assign g_load = ~g_valid | issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      g_valid <= 1'b0;
    end else begin
      if (g_load) begin
        g_valid <= t_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (g_load) begin
      g_look <= select_look;
      for (int k = 0; k < 4; k++) begin
        g_index[k] <= select_index[k];
      end
      g_first <= t_first;
      g_final <= (t_left & ~select) == 3'd0;
      g_corner <= t_empty ? 3'd0 : select_corner;
      for (int k = 0; k < 3; k++) begin
        g_bank[k] <= t_bank[k];
      end
      g_dup <= t_dup;
      g_attr <= t_attr;
      g_last <= t_last;
      g_empty <= t_empty;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_sets
    assign next_set[6 * b +: 6] = g_index[b][5:0];
    assign hold_set[6 * b +: 6] = l1_index[b][5:0];
  end

  // L1 for each bank: forwarding, compare, victim
  for (genvar b = 0; b < 4; b++) begin : g_l1
    logic [7:0]          tag;
    logic [5:0]          set;
    logic                from_l2;
    logic                from_l3;
    logic                tag_l2;
    logic                tag_l3;
    logic [WAYS-1:0]     alloc_l2;
    logic [WAYS-1:0]     alloc_l3;
    logic [WAYS-1:0]     touch_l2;
    logic [WAYS-1:0]     touch_l3;
    logic [WAYS-1:0]     valid;
    logic [WAYS-1:0]     match_row;
    logic [WAYS-1:0]     match;
    logic [WAYS-1:0]     used;
    logic [WAYS-1:0]     open;
    logic [WAYS-1:0]     waiting;
    logic [WAY_BITS-1:0] hit_way;
    logic [WAY_BITS-1:0] open_way;
    logic [WAY_BITS-1:0] victim;
    logic                hit;

    assign tag = l1_index[b][13:6];
    assign set = l1_index[b][5:0];
    assign from_l2 = l2_valid & l2_look[b] & (l2_index[b][5:0] == set);
    assign from_l3 = l3_look[b] & (l3_index[b][5:0] == set);
    assign tag_l2 = l2_index[b][13:6] == tag;
    assign tag_l3 = l3_index[b][13:6] == tag;

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        touch_l2[w] = from_l2 & (l2_way[b] == WAY_BITS'(w));
        touch_l3[w] = from_l3 & (l3_way[b] == WAY_BITS'(w));
        alloc_l2[w] = touch_l2[w] & l2_miss[b];
        alloc_l3[w] = touch_l3[w] & l3_miss[b];
        // L2 is newer than L3, and both are newer than the row. The row's
        // own compare comes first, because the row arrives last.
        valid[w] = alloc_l2[w] | alloc_l3[w] | row[b][16 * w + 8];
        match_row[w] = row[b][16 * w + 8] & (row[b][16 * w +: 8] == tag);
        match[w] = (match_row[w] & ~alloc_l2[w] & ~alloc_l3[w]) | (alloc_l2[w] & tag_l2) | (alloc_l3[w] & ~alloc_l2[w] & tag_l3);
        used[w] = l1_used[b][w] | touch_l2[w] | touch_l3[w];
        waiting[w] = fill_pending[4 * b + w] | alloc_l2[w];
      end
      if (from_l2) begin
        plru_view[b] = l2_plru_new[b];
      end else if (from_l3) begin
        plru_view[b] = l3_plru[b];
      end else begin
        plru_view[b] = row[b][9 +: TREE];
      end
    end

    // Invalid free ways go first, lowest number first
    assign open = ~valid & ~used;

    always_comb begin
      hit_way = '0;
      open_way = '0;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (match[w]) begin
          hit_way = WAY_BITS'(w);
        end
        if (open[w]) begin
          open_way = WAY_BITS'(w);
        end
      end
    end

    assign victim = (open != '0) ? open_way : tree_victim(plru_view[b], ~used);
    assign hit = match != '0;
    assign miss[b] = l1_look[b] & ~hit;
    assign full_stall[b] = miss[b] & (used == '1);
    assign way[b] = hit ? hit_way : victim;
    assign pending[b] = ~hit | waiting[hit_way];
  end

  // Miss entries: the misses of L1 must fit in what L2 leaves free
  always_comb begin
    l2_misses = 3'd0;
    for (int b = 0; b < 4; b++) begin
      l2_misses = l2_misses + {2'd0, l2_valid & l2_look[b] & l2_miss[b]};
    end
  end

  assign space_left = {1'b0, miss_free} - {3'd0, l2_misses};
  assign miss_any = miss != 4'd0;
  assign miss_two = (miss[0] & miss[1]) | (miss[0] & miss[2]) | (miss[0] & miss[3]) | (miss[1] & miss[2]) | (miss[1] & miss[3]) | (miss[2] & miss[3]);
  assign miss_three = (miss[0] & miss[1] & miss[2]) | (miss[0] & miss[1] & miss[3]) | (miss[0] & miss[2] & miss[3]) | (miss[1] & miss[2] & miss[3]);
  assign space_stall = (miss_any & (space_left == 6'd0)) | (miss_two & (space_left <= 6'd1)) | (miss_three & (space_left <= 6'd2));

  assign stall = l1_valid & ((full_stall != 4'd0) | space_stall);
  assign advance = l1_valid & ~stall;

  // L1 register. A held group keeps its lookups and takes the ways in use
  // for its own sets. Both probe answers are registered and the choice
  // between them is made after the flops, to keep it off the stall.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1_held <= 1'b0;
    end else begin
      if (!stall) begin
        l1_valid <= issue;
      end
      l1_held <= stall;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      l1_used_hold[b] <= hold_used[4 * b +: 4];
      l1_used_next[b] <= next_used[4 * b +: 4];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_used
    assign l1_used[b] = l1_held ? l1_used_hold[b] : l1_used_next[b];
  end

  always_ff @(posedge clk) begin
    if (~stall) begin
      l1_look <= g_look;
      for (int k = 0; k < 4; k++) begin
        l1_index[k] <= g_index[k];
      end
      l1_first <= g_first;
      l1_final <= g_final;
      l1_corner <= g_corner;
      for (int k = 0; k < 3; k++) begin
        l1_bank[k] <= g_bank[k];
      end
      l1_dup <= g_dup;
      l1_attr <= g_attr;
      l1_last <= g_last;
      l1_empty <= g_empty;
    end
  end

  // L2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      l2_look <= l1_look;
      for (int k = 0; k < 4; k++) begin
        l2_index[k] <= l1_index[k];
      end
      l2_miss <= miss;
      for (int k = 0; k < 4; k++) begin
        l2_way[k] <= way[k];
      end
      for (int k = 0; k < 4; k++) begin
        l2_plru[k] <= plru_view[k];
      end
      l2_wait <= pending;
      l2_first <= l1_first;
      l2_final <= l1_final;
      l2_corner <= l1_corner;
      for (int k = 0; k < 3; k++) begin
        l2_bank[k] <= l1_bank[k];
      end
      l2_dup <= l1_dup;
      l2_attr <= l1_attr;
      l2_last <= l1_last;
      l2_empty <= l1_empty;
    end
  end

  // L2: pseudo-LRU touch, tag row write, miss entries, queue entry
  for (genvar b = 0; b < 4; b++) begin : g_l2
    assign l2_plru_new[b] = touched(l2_plru[b], l2_way[b]);
    assign alloc_valid[b] = l2_valid & l2_look[b] & l2_miss[b];
    assign alloc_index[16 * b +: 16] = {l2_index[b], 2'(b)};
    assign alloc_way[2 * b +: 2] = l2_way[b];
  end

  assign entry_valid = l2_valid;
  assign entry_first = l2_first;
  assign entry_final = l2_final;
  assign entry_corner = l2_corner;
  assign entry_slot0 = {l2_bank[0], l2_index[l2_bank[0]][5:0], l2_way[l2_bank[0]]};
  assign entry_slot1 = {l2_bank[1], l2_index[l2_bank[1]][5:0], l2_way[l2_bank[1]]};
  assign entry_slot2 = {l2_bank[2], l2_index[l2_bank[2]][5:0], l2_way[l2_bank[2]]};
  assign entry_wait = {l2_wait[l2_bank[2]], l2_wait[l2_bank[1]], l2_wait[l2_bank[0]]};
  assign entry_dup = l2_dup;
  assign entry_attr = l2_attr;
  assign entry_last = l2_last;
  assign entry_empty = l2_empty;

  // L3 keeps what L1 forwards
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_look <= 4'd0;
    end else begin
      l3_look <= l2_valid ? l2_look : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      l3_index[k] <= l2_index[k];
    end
    l3_miss <= l2_miss;
    for (int k = 0; k < 4; k++) begin
      l3_way[k] <= l2_way[k];
    end
    for (int k = 0; k < 4; k++) begin
      l3_plru[k] <= l2_plru_new[k];
    end
  end

  // Invalidation walk, every bank's row in one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_busy <= 1'b0;
      walk_row <= 6'd0;
    end else begin
      walk_busy <= walk_busy_next;
      if (walk_start) begin
        walk_row <= 6'd0;
      end else if (walk_busy) begin
        walk_row <= walk_row + 6'd1;
      end
    end
  end

  // Tag register files. A held group reads its own rows again, so that
  // the row it compares in the next cycle is never older than L3's write.
  // A bank reads whenever L0 or L1 has a lookup in it, which keeps the
  // stall off the read enable.
  for (genvar b = 0; b < 4; b++) begin : g_tags
    logic [63:0] lookup_data;
    logic [63:0] lookup_mask;

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        lookup_data[16 * w +: 16] = {7'd0, 1'b1, l2_index[b][13:6]};
        lookup_mask[16 * w +: 16] = {7'd0, {9{l2_miss[b] & (l2_way[b] == WAY_BITS'(w))}}};
      end
      lookup_data[9 +: TREE] = l2_plru_new[b];
      lookup_mask[9 +: TREE] = '1;
    end

    assign rf_ren[b] = (l1_valid & l1_look[b]) | (g_valid & g_look[b]);
    assign rf_raddr[b] = stall ? l1_index[b][5:0] : g_index[b][5:0];
    assign rf_wen[b] = walk_busy | (l2_valid & l2_look[b]);
    assign rf_waddr[b] = walk_busy ? walk_row : l2_index[b][5:0];
    assign rf_wdata[b] = walk_busy ? 64'd0 : lookup_data;
    assign rf_wmask[b] = walk_busy ? {64{1'b1}} : lookup_mask;

    plr_rf_64x64 u_tags (
      .clk   (clk),
      .ren   (rf_ren[b]),
      .raddr (rf_raddr[b]),
      .rdata (row[b]),
      .wen   (rf_wen[b]),
      .waddr (rf_waddr[b]),
      .wdata (rf_wdata[b]),
      .wmask (rf_wmask[b])
    );
  end

  assign idle = ~s_valid & ~t_valid & ~g_valid & ~l1_valid & ~l2_valid & (l3_look == 4'd0);

endmodule
