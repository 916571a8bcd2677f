// Unit testbench for plr_tri_queue: order, records, fill waits, fill priority, probes, throughput and reset
`timescale 1ns/1ps
module plr_tri_queue_tb;

  localparam int DEPTH = 8;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         entry_valid = 1'b0;
  logic         entry_first = 1'b0;
  logic         entry_final = 1'b0;
  logic [2:0]   entry_corner = 3'd0;
  logic [9:0]   entry_slot [3] = '{10'd0, 10'd0, 10'd0};
  logic [2:0]   entry_wait = 3'd0;
  logic [2:0]   entry_dup = 3'd0;
  logic [3:0]   entry_attr = 4'd0;
  logic         entry_last = 1'b0;
  logic         entry_empty = 1'b0;
  logic [3:0]   queue_free;
  logic [23:0]  probe_hold_set = 24'd0;
  logic [23:0]  probe_next_set = 24'd0;
  logic [15:0]  probe_hold_used;
  logic [15:0]  probe_next_used;
  logic         record_valid = 1'b0;
  logic [3:0]   record_bank;
  logic [9:0]   record_slot = 10'd0;
  logic [127:0] record_data = 128'd0;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic [419:0] out_tri;
  logic         idle;

  plr_tri_queue #(
    .DEPTH (DEPTH)
  ) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .entry_valid     (entry_valid),
    .entry_first     (entry_first),
    .entry_final     (entry_final),
    .entry_corner    (entry_corner),
    .entry_slot0     (entry_slot[0]),
    .entry_slot1     (entry_slot[1]),
    .entry_slot2     (entry_slot[2]),
    .entry_wait      (entry_wait),
    .entry_dup       (entry_dup),
    .entry_attr      (entry_attr),
    .entry_last      (entry_last),
    .entry_empty     (entry_empty),
    .queue_free      (queue_free),
    .probe_hold_set  (probe_hold_set),
    .probe_next_set  (probe_next_set),
    .probe_hold_used (probe_hold_used),
    .probe_next_used (probe_next_used),
    .record_valid    (record_valid),
    .record_bank     (record_bank),
    .record_slot     (record_slot),
    .record_data     (record_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_tri         (out_tri),
    .idle            (idle)
  );

  always #0.5 clk = ~clk;

  // The miss unit sends the bank of a record write one-hot as well
  assign record_bank = record_valid ? 4'(1) << record_slot[9:8] : 4'd0;

  // Slots of the bench's pool: four sets and four ways in every bank
  typedef enum {FILLED, PENDING} slot_state_t;
  slot_state_t  slot_state [1024];
  logic [127:0] slot_value [1024];
  int           slot_due [1024];
  int           slot_refs [1024];

  // A triangle from its first group until it leaves the queue
  typedef struct {
    logic [9:0]  slot [3];
    logic [2:0]  owner;
    logic [2:0]  dup;
    logic [2:0]  wait_at_entry;
    logic [2:0]  groups [3];
    int          group_count;
    int          groups_sent;
    logic [2:0]  written;
    logic        empty;
    logic        last;
    logic [3:0]  attr;
    logic [419:0] beat;
  } tri_t;

  tri_t         building;
  bit           have_building = 1'b0;
  tri_t         queued [$];
  logic [419:0] expected [$];
  int           expected_cycle [$];
  int           min_latency = 1 << 30;
  bit           was_valid = 1'b0;
  logic [2:0]   sent_corners = 3'd0;
  bit           sent_first = 1'b0;
  int           sent_to = -1;
  bit           leaving = 1'b0;
  logic [419:0] held_tri;
  bit           held = 1'b0;

  int           errors = 0;
  int           cycle = 0;
  int           beats = 0;
  int           window_beats = 0;
  int           window_cycles = 0;
  bit           window = 1'b0;
  int           fill_percent = 100;
  int           realloc_percent = 40;
  int           ready_percent = 70;
  int           gap_percent = 20;
  int           pattern_mix = 0;
  int           max_delay = 25;
  bit           stop_new = 1'b0;
  int           collisions = 0;
  int           fill_deferred = 0;
  int           set_range = 4;
  // Random traffic starts after the directed probe test, which runs first
  // after reset; groups sent before it would stay in the model's queue
  bit           directed = 1'b1;
  logic         running = 1'b0;

  always @(posedge clk) begin
    running <= rst_n;
  end

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic logic [127:0] random_record();
    logic [127:0] r;
    for (int i = 0; i < 4; i++) begin
      r[32 * i +: 32] = $urandom;
    end
    return r;
  endfunction

  function automatic logic [9:0] random_slot(input logic [1:0] bank);
    return {bank, 6'($urandom % set_range), 2'($urandom)};
  endfunction

  // A new triangle in one of the bank patterns, split into groups as the
  // lookup splits it
  task automatic make_triangle();
    tri_t t;
    int pattern;
    logic [1:0] banks [3];
    logic [1:0] first_bank;
    t.empty = 1'b0;
    t.last = ($urandom % 8) == 0;
    t.attr = 4'($urandom);
    pattern = (pattern_mix == 0) ? int'($urandom % 10) : (pattern_mix == 1) ? (($urandom % 2) != 0 ? 8 : 0) : 7;
    if (pattern == 9) begin
      // The attribute bits of an empty beat must not reach the beat
      t.empty = 1'b1;
      t.last = 1'b1;
      for (int k = 0; k < 3; k++) begin
        t.slot[k] = 10'd0;
      end
      t.owner = 3'd0;
      t.dup = 3'd0;
      t.group_count = 1;
      t.groups[0] = 3'd0;
    end else begin
      first_bank = 2'($urandom);
      case (pattern)
        6: banks = '{first_bank, first_bank + 2'd1, first_bank};
        7: banks = '{first_bank, first_bank, first_bank};
        default: banks = '{first_bank, first_bank + 2'd1, first_bank + 2'd2};
      endcase
      for (int k = 0; k < 3; k++) begin
        bit fresh;
        fresh = 1'b0;
        while (!fresh) begin
          fresh = 1'b1;
          t.slot[k] = random_slot(banks[k]);
          for (int j = 0; j < k; j++) begin
            if (t.slot[j] == t.slot[k]) begin
              fresh = 1'b0;
            end
          end
        end
      end
      // Equal indices
      if (pattern == 8) begin
        case ($urandom % 3)
          0: t.slot[1] = t.slot[0];
          1: t.slot[2] = t.slot[0];
          default: t.slot[2] = t.slot[1];
        endcase
      end
      t.dup = {t.slot[2] == t.slot[1], t.slot[2] == t.slot[0], t.slot[1] == t.slot[0]};
      t.owner = {~t.dup[1] & ~t.dup[2], ~t.dup[0], 1'b1};
      // Greedy groups of owners in distinct banks, corner order
      t.group_count = 0;
      begin
        logic [2:0] left;
        left = t.owner;
        while (left != 3'd0) begin
          logic [2:0] group;
          logic [3:0] used;
          group = 3'd0;
          used = 4'd0;
          for (int k = 0; k < 3; k++) begin
            if (left[k] && !used[t.slot[k][9:8]]) begin
              group[k] = 1'b1;
              used[t.slot[k][9:8]] = 1'b1;
            end
          end
          left = left & ~group;
          for (int k = 0; k < 3; k++) begin
            for (int j = 0; j < k; j++) begin
              if (group[j] && t.slot[k] == t.slot[j]) begin
                group[k] = 1'b1;
              end
            end
          end
          t.groups[t.group_count] = group;
          t.group_count++;
        end
      end
      // Allocation or hit of each distinct slot
      for (int k = 0; k < 3; k++) begin
        if (t.owner[k]) begin
          if (slot_refs[t.slot[k]] == 0 && ($urandom % 100) < realloc_percent) begin
            slot_state[t.slot[k]] = PENDING;
            slot_value[t.slot[k]] = random_record();
            slot_due[t.slot[k]] = cycle + 1 + int'($urandom % max_delay);
          end
          slot_refs[t.slot[k]]++;
        end
      end
    end
    t.groups_sent = 0;
    t.written = 3'd0;
    t.beat = {t.attr, t.empty, t.last, t.slot[2], t.slot[1], t.slot[0],
              slot_value[t.slot[2]], slot_value[t.slot[1]], slot_value[t.slot[0]]};
    if (t.empty) begin
      t.beat = {4'd0, 1'b1, 1'b1, 414'd0};
    end
    building = t;
    have_building = 1'b1;
  endtask

  function automatic logic [15:0] used_after(input logic [23:0] sets, input bit drop_head);
    logic [15:0] used;
    used = 16'd0;
    foreach (queued[i]) begin
      if (!(drop_head && i == 0)) begin
        for (int k = 0; k < 3; k++) begin
          if (queued[i].written[k] && !queued[i].empty && queued[i].slot[k][7:2] == sets[6 * queued[i].slot[k][9:8] +: 6]) begin
            used[{queued[i].slot[k][9:8], queued[i].slot[k][1:0]}] = 1'b1;
          end
        end
      end
    end
    return used;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (!directed) begin
      random_cycle();
    end
  end

  task automatic random_cycle();
    // What the last edge took
    if (running) begin
      if (sent_to >= 0) begin
        queued[sent_to].written = queued[sent_to].written | sent_corners;
      end
      if (leaving) begin
        for (int k = 0; k < 3; k++) begin
          if (queued[0].owner[k]) begin
            slot_refs[queued[0].slot[k]]--;
          end
        end
        void'(queued.pop_front());
      end
      if (held && (!out_valid || out_tri !== held_tri)) begin
        fail("beat dropped or changed before it was taken");
      end
    end else if (out_valid) begin
      fail("out_valid in reset");
    end
    sent_to = -1;
    sent_corners = 3'd0;
    leaving = 1'b0;

    // Group to the queue
    entry_valid = 1'b0;
    entry_first = 1'b0;
    if (running) begin
      if (!have_building && !stop_new) begin
        make_triangle();
      end
      if (have_building && ($urandom % 100) >= gap_percent && (building.groups_sent != 0 || queue_free != 4'd0)) begin
        int g;
        g = building.groups_sent;
        entry_valid = 1'b1;
        entry_first = g == 0;
        entry_final = g == building.group_count - 1;
        entry_corner = building.empty ? 3'd0 : building.groups[g];
        entry_dup = building.dup;
        entry_attr = building.attr;
        entry_last = building.last;
        entry_empty = building.empty;
        for (int k = 0; k < 3; k++) begin
          entry_slot[k] = entry_corner[k] ? building.slot[k] : 10'($urandom);
          entry_wait[k] = entry_corner[k] && slot_state[building.slot[k]] == PENDING;
        end
        building.groups_sent++;
        if (g == 0) begin
          building.wait_at_entry = 3'd0;
          queued.push_back(building);
        end
        sent_to = queued.size() - 1;
        sent_corners = entry_corner;
        if (building.groups_sent == building.group_count) begin
          expected.push_back(building.beat);
          expected_cycle.push_back(cycle);
          have_building = 1'b0;
        end
      end
    end

    // One record write a cycle, for a due pending slot
    record_valid = 1'b0;
    if (running && ($urandom % 100) < fill_percent) begin
      for (int s = 0; s < 1024; s++) begin
        if (!record_valid && slot_state[s] == PENDING && slot_due[s] <= cycle) begin
          record_valid = 1'b1;
          record_slot = 10'(s);
          record_data = slot_value[s];
          slot_state[s] = FILLED;
        end
      end
    end

    // Probes, biased to the pool's sets
    for (int b = 0; b < 4; b++) begin
      probe_hold_set[6 * b +: 6] = 6'($urandom % (set_range + 1));
      probe_next_set[6 * b +: 6] = 6'($urandom % (set_range + 1));
    end

    out_ready = ($urandom % 100) < ready_percent;

    #0.2;
    if (running) begin
      logic [15:0] expect_hold;
      logic [15:0] expect_next;
      // The head releases its slots in the cycle after its last read
      leaving = dut.release_valid;
      expect_hold = used_after(probe_hold_set, leaving);
      expect_next = used_after(probe_next_set, leaving);
      if (probe_hold_used !== expect_hold || probe_next_used !== expect_next) begin
        fail($sformatf("probe used %h %h, expected %h %h", probe_hold_used, probe_next_used, expect_hold, expect_next));
      end
      if ((dut.read_en & dut.fill_bank) != 4'd0) begin
        fail("record read in a bank that takes a fill");
      end
      for (int b = 0; b < 4; b++) begin
        if (dut.fill_bank[b] && dut.may_read) begin
          for (int k = 0; k < 3; k++) begin
            if (!dut.head_read[k] && dut.head_bank[k] == 2'(b)) begin
              fill_deferred++;
            end
          end
        end
      end
      if (dut.done) begin
        for (int k = 0; k < 3; k++) begin
          if (!dut.head_empty && slot_state[dut.head_slot[k]] == PENDING) begin
            fail("triangle read before its fill");
          end
        end
      end
      if (leaving && dut.done && dut.head == dut.release_entry) begin
        fail("head read again while it releases");
      end
      if (window) begin
        window_cycles++;
      end
    end

    // Latency from the final group to the first cycle of its beat
    if (running && out_valid && !was_valid && expected_cycle.size() != 0) begin
      if (cycle - expected_cycle[0] < min_latency) begin
        min_latency = cycle - expected_cycle[0];
      end
    end
    was_valid = running && out_valid && !out_ready;

    // Beat taken on the coming edge
    held = running && out_valid && !out_ready;
    held_tri = out_tri;
    if (running && out_valid && out_ready) begin
      beats++;
      if (window) begin
        window_beats++;
      end
      if (expected.size() == 0) begin
        fail("beat not expected");
      end else begin
        logic [419:0] e;
        e = expected.pop_front();
        void'(expected_cycle.pop_front());
        if (out_tri !== e) begin
          fail($sformatf("beat %0d wrong: got slots %h flags %h, expected slots %h flags %h", beats, out_tri[413:384], out_tri[419:414], e[413:384], e[419:414]));
        end
      end
    end

    if (!rst_n) begin
      entry_valid = 1'b0;
      record_valid = 1'b0;
    end
  endtask

  task automatic run(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic drain(input string phase);
    int guard;
    stop_new = 1'b1;
    guard = 0;
    while ((have_building || queued.size() != 0 || expected.size() != 0 || !idle) && guard < 20000) begin
      run(1);
      guard++;
    end
    run(3);
    if (queued.size() != 0 || expected.size() != 0 || !idle) begin
      fail($sformatf("%s: %0d triangles and %0d beats left", phase, queued.size(), expected.size()));
    end
    if (queue_free != 4'(DEPTH)) begin
      fail($sformatf("%s: queue_free %0d when empty", phase, queue_free));
    end
    $display("%s: %0d beats so far, %0d reads deferred by fills", phase, beats, fill_deferred);
    stop_new = 1'b0;
  endtask

  // One group from the lookup, taken on the next edge
  task automatic send_group(input logic starts, input logic completes, input logic [2:0] corner,
                            input logic [9:0] slot0, input logic [9:0] slot1, input logic [9:0] slot2,
                            input logic empty);
    @(negedge clk);
    entry_valid = 1'b1;
    entry_first = starts;
    entry_final = completes;
    entry_corner = corner;
    entry_slot = '{slot0, slot1, slot2};
    entry_wait = 3'd0;
    entry_dup = 3'd0;
    entry_attr = 4'd0;
    entry_last = empty;
    entry_empty = empty;
    @(negedge clk);
    entry_valid = 1'b0;
    entry_first = 1'b0;
  endtask

  task automatic expect_used(input logic [15:0] used, input string when);
    #0.2;
    if (probe_hold_used !== used || probe_next_used !== used) begin
      fail($sformatf("%s: probe used %h %h, expected %h", when, probe_hold_used, probe_next_used, used));
    end
  endtask

  // A queued entry holds only the corners that its groups have entered.
  // Every entry first takes a triangle whose corner 2 lies in the probed
  // sets, so that the later groups find that slot left over in the entry.
  task automatic probes_count_entered_corners();
    logic [9:0] other0;
    logic [9:0] other1;
    logic [9:0] stale;
    logic [9:0] corner0;
    logic [9:0] corner1;
    logic [9:0] corner2;
    int         guard;

    other0 = {2'd0, 6'd9, 2'd0};
    other1 = {2'd1, 6'd9, 2'd1};
    stale = {2'd2, 6'd5, 2'd1};
    corner0 = {2'd0, 6'd5, 2'd2};
    corner1 = {2'd1, 6'd5, 2'd3};
    corner2 = {2'd0, 6'd5, 2'd0};
    directed = 1'b1;
    record_valid = 1'b0;
    out_ready = 1'b1;
    probe_hold_set = {4{6'd5}};
    probe_next_set = {4{6'd5}};

    // Stale slots in every entry
    for (int e = 0; e < DEPTH; e++) begin
      send_group(1'b1, 1'b1, 3'b111, other0, other1, stale, 1'b0);
    end
    guard = 0;
    while (!idle && guard < 100) begin
      run(1);
      guard++;
    end
    @(negedge clk);
    expect_used(16'h0000, "queue empty");

    // Empty beats and split triangles through every entry
    for (int e = 0; e < DEPTH; e++) begin
      send_group(1'b1, 1'b1, 3'b000, other0, other1, stale, 1'b1);
      expect_used(16'h0000, "empty beat");
      send_group(1'b1, 1'b0, 3'b011, corner0, corner1, stale, 1'b0);
      expect_used(16'h0084, "first group of a split triangle");
      send_group(1'b0, 1'b1, 3'b100, corner0, corner1, corner2, 1'b0);
      expect_used(16'h0085, "final group of a split triangle");
    end
    guard = 0;
    while (!idle && guard < 100) begin
      run(1);
      guard++;
    end
    if (!idle || queue_free != 4'(DEPTH)) begin
      fail("queue not empty after the directed groups");
    end
    directed = 1'b0;
  endtask

  initial begin
    for (int s = 0; s < 1024; s++) begin
      slot_state[s] = FILLED;
      slot_value[s] = random_record();
      slot_refs[s] = 0;
      slot_due[s] = 0;
    end
    run(4);
    @(negedge clk);
    rst_n = 1'b1;
    run(3);
    probes_count_entered_corners();

    // Every slot written once, then random traffic
    for (int s = 0; s < 1024; s++) begin
      slot_state[s] = PENDING;
      slot_due[s] = 0;
    end
    run(1100);
    drain("initial fills");
    run(4000);
    drain("random");

    // Stalled output with the queue full
    ready_percent = 5;
    run(3000);
    drain("slow output");

    // Fills that keep one bank busy
    ready_percent = 90;
    max_delay = 3;
    realloc_percent = 90;
    run(3000);
    drain("dense fills");

    // Sustained hits in distinct banks, some with equal indices, with the
    // output always ready
    ready_percent = 100;
    realloc_percent = 0;
    gap_percent = 0;
    pattern_mix = 1;
    set_range = 32;
    run(50);
    window = 1'b1;
    run(2000);
    window = 1'b0;
    drain("throughput");
    $display("FIGURE queue_beats_per_cycle %0.3f over %0d cycles", real'(window_beats) / real'(window_cycles), window_cycles);
    if (window_beats < window_cycles - 2) begin
      fail($sformatf("throughput %0d beats in %0d cycles", window_beats, window_cycles));
    end
    // Triangles with three corners in one bank, their groups spread out,
    // behind an empty queue
    pattern_mix = 2;
    gap_percent = 60;
    run(1500);
    drain("split triangles");
    pattern_mix = 0;
    set_range = 4;
    realloc_percent = 40;
    gap_percent = 20;
    max_delay = 25;

    // Reset in mid traffic
    ready_percent = 60;
    run(500);
    @(negedge clk);
    rst_n = 1'b0;
    run(3);
    queued.delete();
    expected.delete();
    expected_cycle.delete();
    was_valid = 1'b0;
    have_building = 1'b0;
    held = 1'b0;
    for (int s = 0; s < 1024; s++) begin
      slot_refs[s] = 0;
      slot_state[s] = PENDING;
      slot_due[s] = 0;
    end
    @(negedge clk);
    rst_n = 1'b1;
    run(3);
    run(3000);
    drain("after reset");
    $display("minimum latency from the final group to the beat: %0d cycles", min_latency);
    if (min_latency != 3) begin
      fail($sformatf("minimum latency %0d, expected 3", min_latency));
    end
    if (fill_deferred == 0) begin
      fail("no record read was ever deferred by a fill");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
