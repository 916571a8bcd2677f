// Unit testbench for plr_vc_miss: tags, requests, record writes, pending fills, pulses and reset
`timescale 1ns/1ps
module plr_vc_miss_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [3:0]   alloc_valid = 4'd0;
  logic [63:0]  alloc_index = 64'd0;
  logic [7:0]   alloc_way = 8'd0;
  logic [4:0]   miss_free;
  logic [23:0]  probe_set = 24'd0;
  logic [15:0]  fill_pending;
  logic [34:0]  vtx_base = 35'h1_2345_6780;
  logic         vreq_valid;
  logic         vreq_ready = 1'b0;
  logic [34:0]  vreq_addr;
  logic [3:0]   vreq_tag;
  logic         vfill_valid = 1'b0;
  logic [3:0]   vfill_tag = 4'd0;
  logic [255:0] vfill_data = 256'd0;
  logic         record_valid;
  logic [3:0]   record_bank;
  logic [9:0]   record_slot;
  logic [127:0] record_data;
  logic         vc_alloc;
  logic         idle;

  plr_vc_miss dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .alloc_valid  (alloc_valid),
    .alloc_index  (alloc_index),
    .alloc_way    (alloc_way),
    .miss_free    (miss_free),
    .probe_set    (probe_set),
    .fill_pending (fill_pending),
    .vtx_base     (vtx_base),
    .vreq_valid   (vreq_valid),
    .vreq_ready   (vreq_ready),
    .vreq_addr    (vreq_addr),
    .vreq_tag     (vreq_tag),
    .vfill_valid  (vfill_valid),
    .vfill_tag    (vfill_tag),
    .vfill_data   (vfill_data),
    .record_valid (record_valid),
    .record_bank  (record_bank),
    .record_slot  (record_slot),
    .record_data  (record_data),
    .vc_alloc     (vc_alloc),
    .idle         (idle)
  );

  always #0.5 clk = ~clk;

  // One allocation as the bench tracks it
  typedef struct {
    logic [15:0] index;
    logic [1:0]  way;
    bit          sent;
    int          tag;
    int          due;
    int          freed;
    int          made;
  } miss_t;

  miss_t       misses [$];
  int          tag_owner [16];
  logic [255:0] beat_of_tag [16];
  int          expect_record = -1;
  logic [9:0]  expect_slot;
  logic [127:0] expect_data;
  int          errors = 0;
  int          cycle = 0;
  int          allocations = 0;
  int          pulses = 0;
  int          requests = 0;
  int          records = 0;
  int          alloc_percent = 30;
  int          ready_percent = 70;
  int          max_delay = 20;
  int          spurious_percent = 0;
  int          spurious = 0;
  bit          real_fill = 1'b0;
  bit          stop_alloc = 1'b0;
  bit          directed = 1'b0;
  logic        running = 1'b0;
  logic        last_vreq_valid = 1'b0;
  logic        last_vreq_ready = 1'b0;
  logic [34:0] last_vreq_addr;
  logic [3:0]  last_vreq_tag;
  int          model_free = 16;
  int          alloc_now = 0;
  int          max_in_cycle = 0;
  int          min_free = 16;
  int          min_latency = 1 << 30;

  always @(posedge clk) begin
    running <= rst_n;
  end

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  function automatic bit index_in_use(input logic [15:0] index);
    foreach (misses[i]) begin
      if (misses[i].freed < 0 && (misses[i].index == index || misses[i].index[15:1] == index[15:1])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [9:0] slot_of(input logic [15:0] index, input logic [1:0] way);
    return {index[1:0], index[7:2], way};
  endfunction

  // Drive in the middle of each cycle, check the outputs of the last edge
  always @(negedge clk) begin
    cycle++;
    if (!directed) begin
      random_cycle();
    end
  end

  task automatic random_cycle();
    if (!running) begin
      if (vreq_valid || record_valid || vc_alloc) begin
        fail("valid output in reset");
      end
      if (rst_n && cycle > 2 && miss_free !== 5'd16) begin
        fail("miss_free not 16 after reset");
      end
    end else begin
      // Free count
      if (miss_free !== 5'(model_free)) begin
        fail($sformatf("miss_free %0d, expected %0d", miss_free, model_free));
      end

      // Pulses
      if (vc_alloc) begin
        pulses++;
      end

      // Record writes
      if (expect_record >= 0) begin
        if (!record_valid) begin
          fail("record write missing");
        end else if (record_bank !== 4'(1) << expect_slot[9:8]) begin
          fail($sformatf("record bank %b for slot %h", record_bank, expect_slot));
        end else if (record_slot !== expect_slot || record_data !== expect_data) begin
          fail($sformatf("record slot %h, expected %h, or data wrong", record_slot, expect_slot));
        end
        records++;
      end else if (record_valid || record_bank != 4'd0) begin
        fail("record write not expected");
      end
      expect_record = -1;

      // Request link rules
      if (last_vreq_valid && !last_vreq_ready) begin
        if (!vreq_valid || vreq_addr !== last_vreq_addr || vreq_tag !== last_vreq_tag) begin
          fail("request dropped or changed before it was taken");
        end
      end
    end

    // Fills due in this cycle, at most one
    vfill_valid = 1'b0;
    real_fill = 1'b0;
    if (running) begin
      foreach (misses[i]) begin
        if (!vfill_valid && misses[i].sent && misses[i].freed < 0 && misses[i].due <= cycle) begin
          vfill_valid = 1'b1;
          vfill_tag = 4'(misses[i].tag);
          for (int w = 0; w < 8; w++) begin
            vfill_data[32 * w +: 32] = $urandom;
          end
          expect_record = i;
          real_fill = 1'b1;
          expect_slot = slot_of(misses[i].index, misses[i].way);
          expect_data = misses[i].index[0] ? vfill_data[255:128] : vfill_data[127:0];
          misses[i].freed = cycle;
          tag_owner[misses[i].tag] = -1;
        end
      end
    end

    // A beat for an idle entry must be dropped
    if (running && !vfill_valid && spurious_percent != 0 && ($urandom % 100) < spurious_percent) begin
      int t;
      t = $urandom % 16;
      if (!dut.entry_busy[t]) begin
        vfill_valid = 1'b1;
        vfill_tag = 4'(t);
        vfill_data = {8{$urandom}};
        spurious++;
      end
    end

    // Allocations, never more than the free count allows
    alloc_valid = 4'd0;
    alloc_now = 0;
    if (running && !stop_alloc) begin
      for (int b = 0; b < 4; b++) begin
        if (($urandom % 100) < alloc_percent && alloc_now < 3 && alloc_now < model_free) begin
          logic [15:0] index;
          miss_t m;
          index = 16'($urandom);
          index[1:0] = 2'(b);
          if (!index_in_use(index)) begin
            alloc_valid[b] = 1'b1;
            alloc_index[16 * b +: 16] = index;
            alloc_way[2 * b +: 2] = 2'($urandom);
            m.index = index;
            m.way = alloc_way[2 * b +: 2];
            m.sent = 1'b0;
            m.tag = -1;
            m.due = 0;
            m.freed = -1;
            m.made = cycle;
            misses.push_back(m);
            alloc_now++;
          end
        end
      end
    end
    allocations += alloc_now;
    if (alloc_now > max_in_cycle) begin
      max_in_cycle = alloc_now;
    end
    model_free = model_free - alloc_now + int'(real_fill);
    if (model_free < min_free) begin
      min_free = model_free;
    end

    // Pending fills for random sets, checked after they settle
    for (int b = 0; b < 4; b++) begin
      int pick;
      if (misses.size() != 0 && ($urandom % 2) != 0) begin
        pick = $urandom % misses.size();
        probe_set[6 * b +: 6] = misses[pick].index[7:2];
      end else begin
        probe_set[6 * b +: 6] = 6'($urandom);
      end
    end

    vreq_ready = ($urandom % 100) < ready_percent;
    last_vreq_valid = vreq_valid;
    last_vreq_ready = vreq_ready;
    last_vreq_addr = vreq_addr;
    last_vreq_tag = vreq_tag;

    #0.2;
    if (running) begin
      logic [15:0] expected;
      expected = 16'd0;
      foreach (misses[i]) begin
        // Pending from the edge after the allocation through the fill cycle
        if ((misses[i].freed < 0 || misses[i].freed == cycle) && !(alloc_valid != 4'd0 && i >= misses.size() - alloc_now)) begin
          logic [1:0] bank;
          bank = misses[i].index[1:0];
          if (probe_set[6 * bank +: 6] == misses[i].index[7:2]) begin
            expected[{bank, misses[i].way}] = 1'b1;
          end
        end
      end
      if (fill_pending !== expected) begin
        fail($sformatf("fill_pending %h, expected %h", fill_pending, expected));
      end
    end

    // Request taken on the coming edge
    if (running && vreq_valid && vreq_ready) begin
      bit found;
      found = 1'b0;
      requests++;
      if (tag_owner[vreq_tag] >= 0) begin
        fail($sformatf("tag %0d sent while still outstanding", vreq_tag));
      end
      foreach (misses[i]) begin
        if (!found && !misses[i].sent && misses[i].freed < 0 && vtx_base + 35'(misses[i].index[15:1]) == vreq_addr) begin
          found = 1'b1;
          misses[i].sent = 1'b1;
          if (cycle - misses[i].made < min_latency) begin
            min_latency = cycle - misses[i].made;
          end
          misses[i].tag = int'(vreq_tag);
          misses[i].due = cycle + 2 + int'($urandom % max_delay);
          tag_owner[vreq_tag] = i;
        end
      end
      if (!found) begin
        fail($sformatf("request for %h matches no allocation", vreq_addr));
      end
    end

    if (!rst_n) begin
      vfill_valid = 1'b0;
      alloc_valid = 4'd0;
    end
  endtask

  task automatic run(input int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic int outstanding();
    int open;
    open = 0;
    foreach (misses[i]) begin
      if (misses[i].freed < 0) begin
        open++;
      end
    end
    return open;
  endfunction

  task automatic drain();
    int guard;
    stop_alloc = 1'b1;
    guard = 0;
    while ((!idle || outstanding() != 0) && guard < 5000) begin
      run(1);
      guard++;
    end
    run(4);
    stop_alloc = 1'b0;
  endtask

  task automatic check_counts(input string phase);
    int open;
    open = outstanding();
    if (open != 0) begin
      fail($sformatf("%s: %0d allocations never returned", phase, open));
    end
    if (pulses != allocations) begin
      fail($sformatf("%s: %0d vc_alloc pulses for %0d allocations", phase, pulses, allocations));
    end
    if (requests != allocations || records != allocations) begin
      fail($sformatf("%s: %0d requests and %0d records for %0d allocations", phase, requests, records, allocations));
    end
    if (!idle) begin
      fail($sformatf("%s: not idle", phase));
    end
    $display("%s: %0d allocations, up to %0d in a cycle, free count down to %0d", phase, allocations, max_in_cycle, min_free);
    min_free = 16;
    misses.delete();
  endtask

  // Eight allocations in two cycles after a reset. From the third request
  // on, both rows wait, and each request takes the first waiting entry after
  // the one before it.
  task automatic requests_follow_round_robin();
    logic [3:0] tags [$];
    bit         waiting [16];
    int         guard;

    directed = 1'b1;
    vreq_ready = 1'b1;
    vfill_valid = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    run(3);

    // Two full rows of allocations
    for (int row = 0; row < 2; row++) begin
      @(negedge clk);
      alloc_valid = 4'hf;
      for (int b = 0; b < 4; b++) begin
        alloc_index[16 * b +: 16] = {8'h40 + 8'(row), 6'(b), 2'(b)};
        alloc_way[2 * b +: 2] = 2'(row);
      end
    end
    @(negedge clk);
    alloc_valid = 4'd0;

    // Requests in the order they leave
    guard = 0;
    while (tags.size() < 8 && guard < 40) begin
      if (vreq_valid) begin
        tags.push_back(vreq_tag);
      end
      @(negedge clk);
      guard++;
    end
    if (tags.size() != 8) begin
      fail($sformatf("%0d requests for 8 allocations", tags.size()));
    end

    // Round robin over the entries still waiting
    foreach (waiting[t]) begin
      waiting[t] = 1'b0;
    end
    foreach (tags[i]) begin
      waiting[tags[i]] = 1'b1;
    end
    for (int i = 1; i < tags.size(); i++) begin
      logic [3:0] next;
      waiting[tags[i - 1]] = 1'b0;
      next = tags[i - 1] + 4'd1;
      for (int step = 0; step < 16 && !waiting[next]; step++) begin
        next++;
      end
      if (i >= 2 && tags[i] !== next) begin
        fail($sformatf("request %0d has tag %0d after tag %0d, expected %0d", i + 1, tags[i], tags[i - 1], next));
      end
    end

    // The entries stay taken until the reset
    @(negedge clk);
    rst_n = 1'b0;
    run(4);
    directed = 1'b0;
  endtask

  initial begin
    for (int t = 0; t < 16; t++) begin
      tag_owner[t] = -1;
    end
    run(4);
    requests_follow_round_robin();
    @(negedge clk);
    rst_n = 1'b1;
    run(3);

    // Random traffic with a slow fabric
    run(3000);
    drain();
    check_counts("random");

    // Bursts of three allocations a cycle that fill all sixteen entries
    alloc_percent = 100;
    ready_percent = 100;
    max_delay = 60;
    run(400);
    drain();
    check_counts("full queue");

    // A request held by the fabric for many cycles
    alloc_percent = 20;
    ready_percent = 5;
    max_delay = 5;
    run(1500);
    drain();
    check_counts("held requests");

    // Returns for idle entries in between real ones
    alloc_percent = 30;
    ready_percent = 70;
    max_delay = 20;
    spurious_percent = 20;
    run(2000);
    spurious_percent = 0;
    drain();
    check_counts("spurious returns");
    if (spurious == 0) begin
      fail("no spurious return was sent");
    end

    // Reset in mid traffic, then traffic again
    alloc_percent = 40;
    ready_percent = 80;
    run(200);
    @(negedge clk);
    rst_n = 1'b0;
    run(4);
    misses.delete();
    for (int t = 0; t < 16; t++) begin
      tag_owner[t] = -1;
    end
    model_free = 16;
    allocations = 0;
    pulses = 0;
    requests = 0;
    records = 0;
    expect_record = -1;
    @(negedge clk);
    rst_n = 1'b1;
    run(3);
    run(2000);
    drain();
    check_counts("after reset");

    // The request is taken in the cycle it first shows, at the earliest
    $display("minimum latency from an allocation to its request: %0d cycles", min_latency);
    if (min_latency != 3) begin
      fail($sformatf("minimum latency %0d, expected 3", min_latency));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
