// Unit testbench for plr_vc_lookup: every L1 decision and stall against a reference of the cache rules
`timescale 1ns/1ps
module plr_vc_lookup_tb;

  localparam int DEPTH = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tri_valid = 1'b0;
  logic        tri_ready;
  logic [15:0] tri_idx [3] = '{16'd0, 16'd0, 16'd0};
  logic [3:0]  tri_attr = 4'd0;
  logic        tri_last = 1'b0;
  logic        tri_empty = 1'b0;
  logic        walk_start = 1'b0;
  logic        walk_busy;
  logic        entry_valid;
  logic        entry_first;
  logic        entry_final;
  logic [2:0]  entry_corner;
  logic [9:0]  entry_slot [3];
  logic [2:0]  entry_wait;
  logic [2:0]  entry_dup;
  logic [3:0]  entry_attr;
  logic        entry_last;
  logic        entry_empty;
  logic [3:0]  queue_free = 4'(DEPTH);
  logic [23:0] hold_set;
  logic [23:0] next_set;
  logic [15:0] hold_used = 16'd0;
  logic [15:0] next_used = 16'd0;
  logic [3:0]  alloc_valid;
  logic [63:0] alloc_index;
  logic [7:0]  alloc_way;
  logic [4:0]  miss_free = 5'd16;
  logic [15:0] fill_pending = 16'd0;
  logic        idle;

  plr_vc_lookup dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tri_valid    (tri_valid),
    .tri_ready    (tri_ready),
    .tri_idx0     (tri_idx[0]),
    .tri_idx1     (tri_idx[1]),
    .tri_idx2     (tri_idx[2]),
    .tri_attr     (tri_attr),
    .tri_last     (tri_last),
    .tri_empty    (tri_empty),
    .walk_start   (walk_start),
    .walk_busy    (walk_busy),
    .entry_valid  (entry_valid),
    .entry_first  (entry_first),
    .entry_final  (entry_final),
    .entry_corner (entry_corner),
    .entry_slot0  (entry_slot[0]),
    .entry_slot1  (entry_slot[1]),
    .entry_slot2  (entry_slot[2]),
    .entry_wait   (entry_wait),
    .entry_dup    (entry_dup),
    .entry_attr   (entry_attr),
    .entry_last   (entry_last),
    .entry_empty  (entry_empty),
    .queue_free   (queue_free),
    .hold_set     (hold_set),
    .next_set     (next_set),
    .hold_used    (hold_used),
    .next_used    (next_used),
    .alloc_valid  (alloc_valid),
    .alloc_index  (alloc_index),
    .alloc_way    (alloc_way),
    .miss_free    (miss_free),
    .fill_pending (fill_pending),
    .idle         (idle)
  );

  always #0.5 clk = ~clk;

  // Triangles as driven, and their lookup groups in issue order
  typedef struct {
    logic [15:0] idx [3];
    logic [3:0]  attr;
    logic        last;
    logic        empty;
    logic [2:0]  dup;
    logic [2:0]  owner;
    int          first_group;
    int          group_count;
    logic [9:0]  slot [3];
    int          looked;
    int          released;
    int          corner_written [3];
    int          complete;
    int          taken;
  } tri_t;

  typedef struct {
    int          triangle;
    bit          first;
    bit          closes;
    logic [2:0]  corner;
    logic [2:0]  lead;
    logic [3:0]  look;
    logic [15:0] index [4];
    // decision
    logic [3:0]  miss;
    logic [1:0]  way [4];
    logic [3:0]  wait_fill;
    int          decided;
    int          stalls;
  } group_t;

  tri_t        tris [$];
  group_t      groups [$];
  int          next_drive = 0;
  int          next_decide = 0;
  int          next_check = 0;

  // Reference state of the cache
  logic        tag_valid [4][64][4];
  logic [7:0]  tag_value [4][64][4];
  logic [2:0]  plru [4][64];
  int          refs [1024];
  int          alloc_cycle [1024];
  int          fill_cycle [1024];

  // Triangle queue and miss queue around the unit
  int          queue [$];
  int          queue_written_cycle [$];
  int          releasing = -1;
  int          busy_fills [$];
  int          alloc_l2_cycle [1024];
  int          l2_misses = 0;
  int          fills_done = 0;
  int          release_percent = 60;
  int          max_fill = 12;
  int          min_fill = 0;
  int          index_allocations [logic [15:0]];
  bit          hold_queue = 1'b0;

  int          errors = 0;
  int          cycle = 0;
  int          stalls = 0;
  int          full_stalls = 0;
  int          space_stalls = 0;
  int          allocations = 0;
  int          hits = 0;
  int          window_tris = 0;
  int          window_cycles = 0;
  bit          window = 1'b0;
  logic        running = 1'b0;
  bit          tri_taken = 1'b0;
  int          min_latency = 1 << 30;

  always @(posedge clk) begin
    running <= rst_n;
  end

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [9:0] slot_id(input logic [15:0] index, input logic [1:0] way);
    return {index[1:0], index[7:2], way};
  endfunction

  function automatic logic [2:0] touched(input logic [2:0] tree, input logic [1:0] way);
    logic [2:0] result;
    result = tree;
    result[0] = ~way[1];
    result[1 + way[1]] = ~way[0];
    return result;
  endfunction

  // Victim as the pipeline model chooses it: a free invalid way, lowest
  // first, or else the tree, turning away from referenced halves and ways
  function automatic int victim(input logic [1:0] bank, input logic [5:0] set);
    bit used [4];
    bit right;
    int w;
    for (int v = 0; v < 4; v++) begin
      used[v] = refs[{bank, set, 2'(v)}] > 0;
    end
    for (int v = 0; v < 4; v++) begin
      if (!tag_valid[bank][set][v] && !used[v]) begin
        return v;
      end
    end
    if (used[0] && used[1] && used[2] && used[3]) begin
      return 4;
    end
    right = plru[bank][set][0];
    if (right && used[2] && used[3]) begin
      right = 1'b0;
    end else if (!right && used[0] && used[1]) begin
      right = 1'b1;
    end
    if (right) begin
      w = plru[bank][set][2] ? 3 : 2;
      if (used[w]) begin
        w = 5 - w;
      end
    end else begin
      w = plru[bank][set][1] ? 1 : 0;
      if (used[w]) begin
        w = 1 - w;
      end
    end
    return w;
  endfunction

  // Groups as the lookup forms them: owners in corner order, one a bank
  task automatic add_triangle(input logic [15:0] a, input logic [15:0] b, input logic [15:0] c, input bit empty);
    tri_t t;
    logic [2:0] left;
    t.idx[0] = empty ? 16'd0 : a;
    t.idx[1] = empty ? 16'd0 : b;
    t.idx[2] = empty ? 16'd0 : c;
    t.attr = empty ? 4'd0 : 4'($urandom);
    t.last = empty ? 1'b1 : (($urandom % 6) == 0);
    t.empty = empty;
    t.dup = {t.idx[2] == t.idx[1], t.idx[2] == t.idx[0], t.idx[1] == t.idx[0]};
    t.owner = empty ? 3'd0 : {~t.dup[1] & ~t.dup[2], ~t.dup[0], 1'b1};
    t.first_group = groups.size();
    t.group_count = 0;
    t.looked = 0;
    t.released = -1;
    t.corner_written = '{1 << 30, 1 << 30, 1 << 30};
    t.complete = 1 << 30;
    left = t.owner;
    do begin
      group_t g;
      logic [3:0] used_banks;
      g.triangle = tris.size();
      g.first = t.group_count == 0;
      g.look = 4'd0;
      g.lead = 3'd0;
      used_banks = 4'd0;
      for (int k = 0; k < 3; k++) begin
        if (left[k] && !used_banks[t.idx[k][1:0]]) begin
          g.lead[k] = 1'b1;
          used_banks[t.idx[k][1:0]] = 1'b1;
          g.look[t.idx[k][1:0]] = 1'b1;
          g.index[t.idx[k][1:0]] = t.idx[k];
        end
      end
      left = left & ~g.lead;
      g.corner = g.lead;
      for (int k = 1; k < 3; k++) begin
        for (int j = 0; j < k; j++) begin
          if (g.lead[j] && t.idx[k] == t.idx[j] && !empty) begin
            g.corner[k] = 1'b1;
          end
        end
      end
      g.closes = left == 3'd0;
      g.decided = -1;
      g.stalls = 0;
      groups.push_back(g);
      t.group_count++;
    end while (left != 3'd0);
    tris.push_back(t);
  endtask

  // Referenced slots of the queue after this cycle, for a probe
  function automatic logic [15:0] queue_used(input logic [23:0] sets);
    logic [15:0] used;
    used = 16'd0;
    foreach (queue[i]) begin
      if (queue[i] != releasing && queue_written_cycle[i] < cycle) begin
        for (int k = 0; k < 3; k++) begin
          logic [9:0] s;
          s = tris[queue[i]].slot[k];
          if (tris[queue[i]].corner_written[k] < cycle && !tris[queue[i]].empty && s[7:2] == sets[6 * s[9:8] +: 6]) begin
            used[{s[9:8], s[1:0]}] = 1'b1;
          end
        end
      end
    end
    return used;
  endfunction

  always @(negedge clk) begin
    cycle++;

    if (!running) begin
      if (tri_ready || entry_valid || alloc_valid != 4'd0) begin
        fail("ready or valid in reset");
      end
    end

    // Outputs of L2: the decision of the group that left L1 last cycle
    l2_misses = 0;
    if (running && entry_valid) begin
      group_t g;
      if (next_check >= groups.size() || groups[next_check].decided != cycle - 1) begin
        fail($sformatf("entry with no group decided in the cycle allocations_before (group %0d)", next_check));
      end else begin
        g = groups[next_check];
        if (entry_first != g.first || entry_final != g.closes || entry_corner !== (tris[g.triangle].empty ? 3'd0 : g.corner)) begin
          fail($sformatf("group %0d flags first %b final %b corner %b, expected %b %b %b", next_check, entry_first, entry_final, entry_corner, g.first, g.closes, g.corner));
        end
        if (entry_empty !== tris[g.triangle].empty || entry_last !== tris[g.triangle].last || entry_attr !== tris[g.triangle].attr) begin
          fail("triangle flags wrong");
        end
        if (!tris[g.triangle].empty && entry_dup !== tris[g.triangle].dup) begin
          fail("dup flags wrong");
        end
        for (int k = 0; k < 3; k++) begin
          if (g.corner[k] && !tris[g.triangle].empty) begin
            logic [1:0] b;
            b = tris[g.triangle].idx[k][1:0];
            if (entry_slot[k] !== slot_id(tris[g.triangle].idx[k], g.way[b])) begin
              fail($sformatf("corner %0d slot %h, expected %h", k, entry_slot[k], slot_id(tris[g.triangle].idx[k], g.way[b])));
            end
            if (entry_wait[k] !== g.wait_fill[b]) begin
              fail($sformatf("corner %0d wait %b, expected %b", k, entry_wait[k], g.wait_fill[b]));
            end
            tris[g.triangle].slot[k] = entry_slot[k];
            tris[g.triangle].corner_written[k] = cycle;
          end
        end
        if (g.closes) begin
          tris[g.triangle].complete = cycle;
        end
        for (int b = 0; b < 4; b++) begin
          if (alloc_valid[b] !== (g.look[b] & g.miss[b])) begin
            fail($sformatf("alloc_valid[%0d] %b, expected %b", b, alloc_valid[b], g.look[b] & g.miss[b]));
          end else if (alloc_valid[b]) begin
            if (alloc_index[16 * b +: 16] !== g.index[b] || alloc_way[2 * b +: 2] !== g.way[b]) begin
              fail("allocation index or way wrong");
            end
            allocations++;
            l2_misses++;
            alloc_l2_cycle[slot_id(g.index[b], g.way[b])] = cycle;
            fill_cycle[slot_id(g.index[b], g.way[b])] = cycle + 1 + min_fill + int'($urandom % (max_fill + 1));
            if (index_allocations.exists(g.index[b])) begin
              index_allocations[g.index[b]]++;
            end else begin
              index_allocations[g.index[b]] = 1;
            end
            busy_fills.push_back(int'(slot_id(g.index[b], g.way[b])));
          end
        end
        // The queue takes the slots on this edge
        if (g.first && cycle - tris[g.triangle].taken < min_latency) begin
          min_latency = cycle - tris[g.triangle].taken;
        end
        if (g.first) begin
          if (queue.size() >= DEPTH) begin
            fail("triangle queue entry written with the queue full");
          end
          queue.push_back(g.triangle);
          queue_written_cycle.push_back(cycle);
        end
        next_check++;
      end
    end else if (running && next_check < groups.size() && groups[next_check].decided == cycle - 1) begin
      fail($sformatf("group %0d decided but no entry", next_check));
      next_check++;
    end

    // Triangle queue: the head releases once complete and filled
    releasing = -1;
    if (running && queue.size() != 0 && !hold_queue && queue_written_cycle[0] < cycle) begin
      int t;
      bit ready;
      t = queue[0];
      ready = tris[t].complete < cycle;
      for (int k = 0; k < 3; k++) begin
        if (!tris[t].empty && fill_cycle[tris[t].slot[k]] + 1 >= cycle) begin
          ready = 1'b0;
        end
      end
      if (ready && ($urandom % 100) < release_percent) begin
        releasing = t;
      end
    end

    // Inputs that follow the queue and miss models
    begin
      int held;
      int busy;
      held = 0;
      foreach (queue[i]) begin
        if (queue_written_cycle[i] < cycle) begin
          held++;
        end
      end
      queue_free = running ? 4'(DEPTH - held) : 4'(DEPTH);
      busy = 0;
      fill_pending = 16'd0;
      foreach (busy_fills[i]) begin
        logic [9:0] s;
        s = 10'(busy_fills[i]);
        // Busy from the edge after the allocation through the fill cycle
        if (alloc_l2_cycle[s] < cycle && fill_cycle[s] >= cycle) begin
          busy++;
          if (s[7:2] == hold_set[6 * s[9:8] +: 6]) begin
            fill_pending[{s[9:8], s[1:0]}] = 1'b1;
          end
        end
      end
      miss_free = 5'(16 - busy);
      hold_used = queue_used(hold_set);
      next_used = queue_used(next_set);
    end

    // Triangle input
    if (!tri_valid || tri_taken) begin
      tri_valid = 1'b0;
      if (running && next_drive < tris.size() && !walk_busy) begin
        tri_valid = 1'b1;
        tri_idx = tris[next_drive].idx;
        tri_attr = tris[next_drive].attr;
        tri_last = tris[next_drive].last;
        tri_empty = tris[next_drive].empty;
        next_drive++;
      end
    end
    tri_taken = tri_valid && tri_ready && running;
    if (tri_taken) begin
      tris[next_drive - 1].taken = cycle;
    end

    #0.2;

    // L1: the group must stall exactly when the rules say, and its choice
    // must be the reference's
    if (running && dut.l1_valid) begin
      group_t g;
      int k1;
      int k2;
      int space;
      bit full;
      logic [3:0] miss;
      int way [4];
      if (next_decide >= groups.size()) begin
        fail("L1 holds a group that was never issued");
      end else begin
        g = groups[next_decide];
        if (dut.l1_look !== g.look) begin
          fail($sformatf("L1 group %0d banks %b, expected %b", next_decide, dut.l1_look, g.look));
        end
        full = 1'b0;
        k1 = 0;
        for (int b = 0; b < 4; b++) begin
          miss[b] = 1'b0;
          way[b] = 0;
          if (g.look[b]) begin
            logic [5:0] set;
            set = g.index[b][7:2];
            miss[b] = 1'b1;
            for (int w = 0; w < 4; w++) begin
              if (tag_valid[b][set][w] && tag_value[b][set][w] == g.index[b][15:8]) begin
                miss[b] = 1'b0;
                way[b] = w;
              end
            end
            if (miss[b]) begin
              way[b] = victim(2'(b), set);
              k1++;
              if (way[b] == 4) begin
                full = 1'b1;
              end
            end
          end
        end
        k2 = l2_misses;
        space = int'(miss_free) - k2;
        if (dut.stall !== (full || k1 > space)) begin
          fail($sformatf("group %0d stall %b, expected %b (set full %b, %0d misses for %0d entries)", next_decide, dut.stall, full || k1 > space, full, k1, space));
        end
        if (!(full || k1 > space)) begin
          for (int b = 0; b < 4; b++) begin
            g.miss[b] = miss[b];
            g.way[b] = 2'(way[b]);
            g.wait_fill[b] = 1'b0;
            if (g.look[b]) begin
              logic [5:0] set;
              logic [9:0] s;
              set = g.index[b][7:2];
              s = slot_id(g.index[b], 2'(way[b]));
              if (miss[b]) begin
                tag_valid[b][set][way[b]] = 1'b1;
                tag_value[b][set][way[b]] = g.index[b][15:8];
                alloc_cycle[s] = cycle;
                fill_cycle[s] = 1 << 30;
                g.wait_fill[b] = 1'b1;
              end else begin
                g.wait_fill[b] = alloc_cycle[s] < cycle && fill_cycle[s] >= cycle;
                hits++;
              end
              plru[b][set] = touched(plru[b][set], 2'(way[b]));
              refs[s]++;
            end
          end
          g.decided = cycle;
          groups[next_decide] = g;
          tris[g.triangle].looked++;
          if (window && g.closes) begin
            window_tris++;
          end
          next_decide++;
        end else begin
          stalls++;
          groups[next_decide].stalls++;
          if (full) begin
            full_stalls++;
          end else begin
            space_stalls++;
          end
        end
      end
    end
    if (window) begin
      window_cycles++;
    end

    // The head's release takes effect after this cycle
    if (releasing >= 0) begin
      int t;
      t = queue.pop_front();
      void'(queue_written_cycle.pop_front());
      for (int k = 0; k < 3; k++) begin
        if (tris[t].owner[k]) begin
          refs[tris[t].slot[k]]--;
        end
      end
      tris[t].released = cycle;
    end
    for (int i = busy_fills.size() - 1; i >= 0; i--) begin
      if (fill_cycle[busy_fills[i]] < cycle) begin
        busy_fills.delete(i);
        fills_done++;
      end
    end

    if (!rst_n) begin
      tri_valid = 1'b0;
    end
  end

  task automatic run(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic walk();
    int length;
    @(negedge clk);
    walk_start = 1'b1;
    @(negedge clk);
    walk_start = 1'b0;
    length = 0;
    while (walk_busy) begin
      if (tri_ready) begin
        fail("tri_ready during the walk");
      end
      @(negedge clk);
      length++;
    end
    if (length != 64) begin
      fail($sformatf("walk took %0d cycles", length));
    end
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < 64; s++) begin
        plru[b][s] = 3'd0;
        for (int w = 0; w < 4; w++) begin
          tag_valid[b][s][w] = 1'b0;
          tag_value[b][s][w] = 8'd0;
        end
      end
    end
  endtask

  task automatic drain(input string phase);
    int guard;
    guard = 0;
    hold_queue = 1'b0;
    while ((next_drive < tris.size() || next_check < groups.size() || queue.size() != 0 || !idle) && guard < 20000) begin
      run(1);
      guard++;
    end
    run(3);
    if (next_check != groups.size() || queue.size() != 0 || !idle) begin
      fail($sformatf("%s: %0d of %0d groups through, %0d triangles queued", phase, next_check, groups.size(), queue.size()));
    end
    for (int s = 0; s < 1024; s++) begin
      if (refs[s] != 0) begin
        fail($sformatf("%s: slot %h still referenced", phase, s));
        refs[s] = 0;
      end
    end
    $display("%s: %0d triangles, %0d groups, %0d hits, %0d allocations, %0d stalls (%0d full set, %0d miss queue)", phase, tris.size(), groups.size(), hits, allocations, stalls, full_stalls, space_stalls);
  endtask

  // Index with a chosen bank, set and tag
  function automatic logic [15:0] vertex(input int tag, input int set, input int bank);
    return {8'(tag), 6'(set), 2'(bank)};
  endfunction

  task automatic random_triangles(input int n, input int tags, input int sets);
    for (int i = 0; i < n; i++) begin
      logic [15:0] v [3];
      int pattern;
      pattern = $urandom % 10;
      for (int k = 0; k < 3; k++) begin
        v[k] = vertex($urandom % tags, $urandom % sets, $urandom % 4);
      end
      if (pattern == 0) begin
        v[1] = v[0];
      end else if (pattern == 1) begin
        v[2] = v[1];
      end
      add_triangle(v[0], v[1], v[2], pattern == 9);
    end
  endtask

  // Run until the unit has taken every triangle so far and the groups are
  // decided, while the queue keeps its references
  task automatic until_decided(input int count);
    int guard;
    guard = 0;
    while (next_decide < count && guard < 2000) begin
      run(1);
      guard++;
    end
  endtask

  function automatic logic [9:0] slot_of_vertex(input logic [15:0] v);
    for (int w = 0; w < 4; w++) begin
      if (tag_valid[v[1:0]][v[7:2]][w] && tag_value[v[1:0]][v[7:2]][w] == v[15:8]) begin
        return slot_id(v, 2'(w));
      end
    end
    return 10'h3FF;
  endfunction

  // The group that looks up corner k of triangle t
  function automatic int group_of(input int t, input int k);
    for (int g = tris[t].first_group; g < tris[t].first_group + tris[t].group_count; g++) begin
      if (groups[g].lead[k]) begin
        return g;
      end
    end
    return -1;
  endfunction

  function automatic int allocations_of(input logic [15:0] v);
    return index_allocations.exists(v) ? index_allocations[v] : 0;
  endfunction

  // Traces of the model check, with A to E in bank 0, set 1, each from a
  // fresh walk
  localparam logic [15:0] VA = 16'h0004;
  localparam logic [15:0] VB = 16'h0104;
  localparam logic [15:0] VC = 16'h0204;
  localparam logic [15:0] VD = 16'h0304;
  localparam logic [15:0] VE = 16'h0404;

  task automatic model_traces();
    int t;
    int g;

    // Stalled lookup with a stale row: D waits with every way in use, then
    // misses instead of hitting E's way
    walk();
    index_allocations.delete();
    add_triangle(VD, VD, VD, 1'b0);
    drain("trace stale row stall, setup");
    min_fill = 10;
    add_triangle(VA, VB, VC, 1'b0);
    add_triangle(VE, VD, VA, 1'b0);
    t = tris.size() - 1;
    drain("trace stale row stall");
    g = group_of(t, 1);
    if (groups[g].stalls == 0 || groups[g].miss[0] !== 1'b1 || tris[t].slot[1] === tris[t].slot[0]) begin
      fail($sformatf("trace stale row stall: D stalled %0d cycles, miss %b, slot %h, E's slot %h", groups[g].stalls, groups[g].miss[0], tris[t].slot[1], tris[t].slot[0]));
    end

    // Stale row on a hold: the second A sits in L1 while another bank stalls
    walk();
    index_allocations.delete();
    add_triangle(16'h0005, 16'h0105, 16'h0205, 1'b0);
    add_triangle(VA, VB, 16'h0305, 1'b0);
    add_triangle(VA, 16'h0405, VB, 1'b0);
    drain("trace stale row hold");
    if (allocations_of(VA) != 1 || allocations_of(VB) != 1) begin
      fail($sformatf("trace stale row hold: A allocated %0d times, B %0d times", allocations_of(VA), allocations_of(VB)));
    end
    if (groups[group_of(tris.size() - 1, 1)].stalls == 0) begin
      fail("trace stale row hold: 0x0405 did not stall");
    end
    min_fill = 0;

    // Strips with the raster pipe ready, in three banks and in one
    walk();
    index_allocations.delete();
    add_triangle(16'h0004, 16'h0005, 16'h0006, 1'b0);
    add_triangle(16'h0006, 16'h0005, 16'h0007, 1'b0);
    add_triangle(16'h0006, 16'h0007, 16'h0008, 1'b0);
    add_triangle(VA, VB, VB, 1'b0);
    add_triangle(VA, VB, VA, 1'b0);
    drain("trace strips");
    if (allocations_of(16'h0006) != 1 || allocations_of(VA) != 1 || allocations_of(VB) != 1) begin
      fail("trace strips: an index of a strip was fetched twice");
    end

    // New allocation left unprotected: E must wait instead of taking D's
    // new way
    walk();
    index_allocations.delete();
    min_fill = 10;
    add_triangle(VA, VB, VC, 1'b0);
    add_triangle(VD, VE, VA, 1'b0);
    t = tris.size() - 1;
    drain("trace unprotected allocation");
    if (groups[group_of(t, 1)].stalls == 0 || tris[t].slot[0] === tris[t].slot[1]) begin
      fail("trace unprotected allocation: E did not wait or shares D's slot");
    end
    min_fill = 0;

    // Two misses into a set of four resident, unused indices
    add_triangle(16'h1005, 16'h1105, 16'h1205, 1'b0);
    add_triangle(16'h1305, 16'h0001, 16'h0002, 1'b0);
    drain("trace full set, setup");
    add_triangle(16'h0105, 16'h0106, 16'h0205, 1'b0);
    t = tris.size() - 1;
    drain("trace full set");
    if (tris[t].slot[0] === tris[t].slot[2]) begin
      fail("trace full set: 0x0105 and 0x0205 share a slot");
    end

    // Three misses into a full set of unused ways take three ways
    add_triangle(16'h0504, 16'h0604, 16'h0704, 1'b0);
    t = tris.size() - 1;
    drain("trace three misses");
    if (tris[t].slot[0] === tris[t].slot[1] || tris[t].slot[0] === tris[t].slot[2] || tris[t].slot[1] === tris[t].slot[2]) begin
      fail("trace three misses: two misses share a way");
    end

    // Merged corners release once, so every triangle leaves
    add_triangle(VA, VA, VA, 1'b0);
    add_triangle(VB, VB, VB, 1'b0);
    add_triangle(VC, VC, VC, 1'b0);
    add_triangle(VD, VD, VD, 1'b0);
    add_triangle(VE, VE, VE, 1'b0);
    add_triangle(VA, VB, VB, 1'b0);
    drain("trace merged corners");
  endtask

  initial begin
    for (int s = 0; s < 1024; s++) begin
      refs[s] = 0;
      alloc_cycle[s] = -10;
      alloc_l2_cycle[s] = -10;
      fill_cycle[s] = -10;
    end
    run(4);
    @(negedge clk);
    rst_n = 1'b1;
    run(2);
    walk();

    // Strip (4,5,6), (6,5,7), (6,7,8) back to back with the queue held:
    // vertex 6 is fetched once and found through L2 and then L3
    begin
      int allocations_before;
      int first;
      allocations_before = allocations;
      first = groups.size();
      hold_queue = 1'b1;
      add_triangle(16'd4, 16'd5, 16'd6, 1'b0);
      add_triangle(16'd6, 16'd5, 16'd7, 1'b0);
      add_triangle(16'd6, 16'd7, 16'd8, 1'b0);
      until_decided(groups.size());
      run(4);
      if (allocations - allocations_before != 5) begin
        fail($sformatf("strip: %0d allocations for five vertices", allocations - allocations_before));
      end
      if (tris[tris.size() - 3].slot[2] !== tris[tris.size() - 2].slot[0] || tris[tris.size() - 2].slot[0] !== tris[tris.size() - 1].slot[0]) begin
        fail("strip: vertex 6 got two slots");
      end
      if (groups[first + 1].decided != groups[first].decided + 1 || groups[first + 2].decided != groups[first + 1].decided + 1) begin
        fail("strip: triangles not looked up in consecutive cycles");
      end
      drain("strip");
    end

    // Same-set triangles in consecutive cycles with the queue held
    begin
      int allocations_before;
      allocations_before = allocations;
      hold_queue = 1'b1;
      add_triangle(16'h0105, 16'h0106, 16'h0205, 1'b0);
      add_triangle(16'h0305, 16'h0405, 16'h0107, 1'b0);
      add_triangle(16'h0205, 16'h0305, 16'h0505, 1'b0);
      until_decided(groups.size());
      run(4);
      if (slot_of_vertex(16'h0105) == slot_of_vertex(16'h0205) || slot_of_vertex(16'h0305) == slot_of_vertex(16'h0405)) begin
        fail("same set: two vertices share one slot");
      end
      drain("same set");
    end

    // Stalled-lookup eviction: the set holds A, B, C, D with A, B, C in
    // use, E takes D's way, and D one cycle later must wait for a release
    // and must not hit its old tag
    begin
      logic [15:0] va;
      logic [15:0] vb;
      logic [15:0] vc;
      logic [15:0] vd;
      logic [15:0] ve;
      int decided_d;
      va = vertex(1, 9, 2);
      vb = vertex(2, 9, 2);
      vc = vertex(3, 9, 2);
      vd = vertex(4, 9, 2);
      ve = vertex(5, 9, 2);
      add_triangle(va, vertex(1, 1, 0), vertex(1, 1, 1), 1'b0);
      add_triangle(vb, vertex(2, 1, 0), vertex(2, 1, 1), 1'b0);
      add_triangle(vc, vertex(3, 1, 0), vertex(3, 1, 1), 1'b0);
      add_triangle(vd, vertex(4, 1, 0), vertex(4, 1, 1), 1'b0);
      drain("eviction, set filled");
      hold_queue = 1'b1;
      add_triangle(va, vb, vc, 1'b0);
      add_triangle(ve, vertex(5, 1, 0), vertex(5, 1, 1), 1'b0);
      add_triangle(vd, vertex(6, 1, 0), vertex(6, 1, 1), 1'b0);
      until_decided(groups.size() - 1);
      run(30);
      if (groups[groups.size() - 1].decided >= 0) begin
        fail("eviction: D went ahead with every way in use");
      end
      if (slot_of_vertex(vd) != 10'h3FF) begin
        fail("eviction: D still in the set after E took its way");
      end
      hold_queue = 1'b0;
      until_decided(groups.size());
      decided_d = groups[groups.size() - 1].decided;
      run(4);
      if (groups[groups.size() - 1].miss[2] !== 1'b1) begin
        fail("eviction: D hit after its way was taken");
      end
      drain("eviction");
      $display("eviction: D decided in cycle %0d after a stall", decided_d);
    end

    model_traces();

    // Random traffic over a few sets, so that sets fill and lookups stall
    random_triangles(3000, 12, 2);
    drain("random, crowded sets");
    max_fill = 40;
    random_triangles(3000, 40, 8);
    drain("random, slow fills");
    max_fill = 12;
    release_percent = 15;
    random_triangles(2000, 8, 1);
    drain("random, slow releases");
    release_percent = 60;

    // Sustained hits in distinct banks: one triangle a cycle
    begin
      logic [15:0] v [8][3];
      for (int i = 0; i < 8; i++) begin
        for (int k = 0; k < 3; k++) begin
          v[i][k] = vertex(i, 20 + i, (i + k) % 4);
        end
        add_triangle(v[i][0], v[i][1], v[i][2], 1'b0);
      end
      drain("warm");
      release_percent = 100;
      max_fill = 0;
      for (int n = 0; n < 1500; n++) begin
        int i;
        i = n % 8;
        add_triangle(v[i][0], v[i][1], v[i][2], 1'b0);
      end
      run(20);
      window = 1'b1;
      run(1000);
      window = 1'b0;
      $display("FIGURE lookup_tri_per_cycle %0.3f over %0d cycles", real'(window_tris) / real'(window_cycles), window_cycles);
      if (window_tris < window_cycles - 2) begin
        fail($sformatf("throughput %0d triangles in %0d cycles", window_tris, window_cycles));
      end
      drain("throughput");
      release_percent = 60;
      max_fill = 12;
    end

    // A new walk empties the cache
    walk();
    random_triangles(1000, 12, 2);
    drain("after a walk");

    // Reset in mid traffic, then a walk and traffic again
    random_triangles(500, 12, 2);
    run(300);
    @(negedge clk);
    rst_n = 1'b0;
    run(3);
    tris.delete();
    groups.delete();
    queue.delete();
    queue_written_cycle.delete();
    busy_fills.delete();
    next_drive = 0;
    next_decide = 0;
    next_check = 0;
    tri_taken = 1'b0;
    for (int s = 0; s < 1024; s++) begin
      refs[s] = 0;
      alloc_cycle[s] = -10;
      alloc_l2_cycle[s] = -10;
      fill_cycle[s] = -10;
    end
    @(negedge clk);
    rst_n = 1'b1;
    run(2);
    walk();
    random_triangles(2000, 12, 2);
    drain("after reset");

    $display("minimum latency from a triple to its queue entry: %0d cycles", min_latency);
    if (min_latency != 4) begin
      fail($sformatf("minimum latency %0d, expected 4", min_latency));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
