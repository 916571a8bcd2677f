// Dispatch: invalidation handshake, tile-table reads, tile order per slice, draw done
`timescale 1ns / 1ps

module plr_dispatch_tb;

  logic             clk;
  logic             rst_n;
  logic             test_mode;
  logic             start;
  logic             start_sample;

  // the top samples the bases on the edge that takes START, which this bench merges with START
  assign start_sample = start;
  logic [34:0]      tile_base_in;
  logic [33:0]      index_base_in;
  logic [34:0]      vtx_base_in;
  logic [15:0]      tile_count_in;
  logic             idle;
  logic             done;
  logic             ic_invalidate;
  logic [3:0]       ic_ready;
  logic [33:0]      index_base;
  logic             req_valid;
  logic             req_ready;
  logic [34:0]      req_addr;
  logic             req_slot;
  logic             fill_valid;
  logic             fill_slot;
  logic [255:0]     fill_data;
  logic [3:0]       job_valid;
  logic [3:0]       job_ready;
  logic [3:0][34:0] job_list_addr;
  logic [3:0][15:0] job_list_words;
  logic [3:0]       job_draw_start;
  logic [34:0]      job_vtx_base;
  logic [31:0]      tiles_done;
  logic [3:0]       slice_idle;
  logic [3:0]       bank_idle;
  logic             fabric_idle;

  plr_dispatch dut (.*);

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  // Tile table and draw
  logic [63:0] tile_table [int];
  int          tile_count;
  int          next_tile [4];
  int          done_pulses;
  int          walk_left;
  int          outstanding;
  int          most_outstanding;
  int          next_beat;
  logic        walked;

  // Fabric model for table reads
  typedef struct packed {
    logic [34:0] addr;
    logic        slot;
    int          due;
  } read_t;

  read_t reads [$];

  // Slices: accepted tiles finish after a while
  int slice_finish [4][$];
  int bank_busy_until;
  int fabric_busy_until;
  int job_ready_percent;

  function automatic logic [63:0] make_entry();
    logic [63:0] entry;
    entry = {$urandom, $urandom};
    if ($urandom_range(0, 4) == 0) begin
      entry[63:48] = '0;
    end
    return entry;
  endfunction

  task automatic drive();
    int pick;
    req_ready = $urandom_range(0, 2) != 0;
    fill_valid = 1'b0;
    pick = -1;
    foreach (reads[i]) begin
      if (pick < 0 && reads[i].due <= cycle) begin
        pick = i;
      end
    end
    if (pick >= 0) begin
      int beat;
      beat = int'(reads[pick].addr - tile_base_in);
      fill_valid = 1'b1;
      fill_slot = reads[pick].slot;
      for (int j = 0; j < 4; j++) begin
        fill_data[64 * j +: 64] = tile_table.exists(4 * beat + j) ? tile_table[4 * beat + j] : {$urandom, $urandom};
      end
      reads.delete(pick);
      outstanding--;
    end
    for (int k = 0; k < 4; k++) begin
      job_ready[k] = $urandom_range(0, 99) < job_ready_percent;
      slice_idle[k] = slice_finish[k].size() == 0;
    end
    ic_ready = walk_left > 0 ? 4'h0 : 4'hf;
    bank_idle = cycle >= bank_busy_until ? 4'hf : 4'h7;
    fabric_idle = cycle >= fabric_busy_until && reads.size() == 0;
  endtask

  task automatic sample();
    if (ic_invalidate) begin
      walk_left = 65;
      walked = 1'b1;
    end
    if (req_valid && req_ready) begin
      read_t read;
      if (walk_left > 0 || !walked) begin
        errors++;
        $display("ERROR cycle %0d: table read before the index cache walk ended", cycle);
      end
      if (req_addr !== tile_base_in + 35'(next_beat) || req_slot !== 1'(next_beat)) begin
        errors++;
        $display("ERROR cycle %0d: table read %h slot %b, expected beat %0d", cycle, req_addr, req_slot, next_beat);
      end
      next_beat++;
      read.addr = req_addr;
      read.slot = req_slot;
      read.due = cycle + 3 + $urandom_range(0, 15);
      reads.push_back(read);
      outstanding++;
      if (outstanding > most_outstanding) begin
        most_outstanding = outstanding;
      end
      if (outstanding > 2) begin
        errors++;
        $display("ERROR cycle %0d: %0d table reads outstanding", cycle, outstanding);
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (job_valid[k] && job_ready[k]) begin
        int t;
        t = next_tile[k];
        if (t >= tile_count || t % 4 != k) begin
          errors++;
          $display("ERROR cycle %0d: slice %0d got a tile beyond the draw", cycle, k);
        end else if (job_list_addr[k] !== tile_table[t][34:0] || job_list_words[k] !== tile_table[t][63:48] ||
                     job_draw_start[k] !== (t < 4) || job_vtx_base !== vtx_base_in) begin
          errors++;
          $display("ERROR cycle %0d: slice %0d tile %0d fields wrong (start %b)", cycle, k, t, job_draw_start[k]);
        end
        next_tile[k] += 4;
        slice_finish[k].push_back(cycle + 2 + $urandom_range(0, 12));
      end
      if (slice_finish[k].size() > 0 && slice_finish[k][0] <= cycle) begin
        void'(slice_finish[k].pop_front());
        tiles_done++;
      end
    end
    if (done) begin
      done_pulses++;
      if (tiles_done != tile_count || slice_idle != 4'hf || bank_idle != 4'hf || !fabric_idle) begin
        errors++;
        $display("ERROR cycle %0d: done with %0d of %0d tiles, slices %b banks %b fabric %b", cycle, tiles_done,
                 tile_count, slice_idle, bank_idle, fabric_idle);
      end
    end
  endtask

  task automatic step();
    drive();
    #0.4;
    sample();
    @(posedge clk);
    cycle++;
    if (walk_left > 0) begin
      walk_left--;
    end
    @(negedge clk);
  endtask

  task automatic run_draw(input int count, input int ready_percent, input int abort_after = 0);
    int started;
    tile_count = count;
    job_ready_percent = ready_percent;
    tile_table.delete();
    for (int t = 0; t < count; t++) begin
      tile_table[t] = make_entry();
    end
    tile_base_in = {3'($urandom), $urandom};
    index_base_in = {2'($urandom), $urandom};
    vtx_base_in = {3'($urandom), $urandom};
    tile_count_in = 16'(count);
    tiles_done = '0;
    done_pulses = 0;
    next_beat = 0;
    walked = 1'b0;
    most_outstanding = 0;
    for (int k = 0; k < 4; k++) begin
      next_tile[k] = k;
    end
    if (!idle) begin
      errors++;
      $display("ERROR draw of %0d tiles: not idle before START", count);
    end
    start = 1'b1;
    step();
    start = 1'b0;
    if (idle || index_base !== index_base_in) begin
      errors++;
      $display("ERROR draw of %0d tiles: START not taken", count);
    end

    // Registers written after START must not reach the draw
    index_base_in = ~index_base_in;
    started = cycle;
    bank_busy_until = cycle + $urandom_range(0, 300);
    fabric_busy_until = cycle + $urandom_range(0, 300);
    while (!idle && cycle - started < 20000) begin
      // A second START during the draw is ignored
      start = $urandom_range(0, 50) == 0;
      step();
      if (abort_after > 0 && cycle - started == abort_after) begin
        return;
      end
    end
    start = 1'b0;
    step();
    if (!idle || done_pulses != 1) begin
      errors++;
      $display("ERROR draw of %0d tiles: idle %b after %0d cycles, %0d done pulses", count, idle, cycle - started,
               done_pulses);
    end
    for (int k = 0; k < 4; k++) begin
      if (next_tile[k] < count) begin
        errors++;
        $display("ERROR draw of %0d tiles: slice %0d stopped at tile %0d", count, k, next_tile[k]);
      end
    end
    if (index_base === index_base_in) begin
      errors++;
      $display("ERROR draw of %0d tiles: index base followed a later register write", count);
    end
    $display("draw of %4d tiles: %5d cycles, %0d table reads, at most %0d in flight", count, cycle - started, next_beat,
             most_outstanding);
    repeat (3) step();
  endtask

  initial begin
    test_mode = 1'b0;
    rst_n = 1'b0;
    start = 1'b0;
    tile_base_in = '0;
    index_base_in = '0;
    vtx_base_in = '0;
    tile_count_in = '0;
    fill_valid = 1'b0;
    fill_slot = 1'b0;
    fill_data = '0;
    req_ready = 1'b0;
    job_ready = '0;
    tiles_done = '0;
    walk_left = 0;
    outstanding = 0;
    bank_busy_until = 0;
    fabric_busy_until = 0;
    repeat (3) @(posedge clk);
    #0.1;
    if (req_valid !== 1'b0 || job_valid !== 4'h0 || done !== 1'b0 || idle !== 1'b1) begin
      errors++;
      $display("ERROR outputs in reset: req %b jobs %b done %b idle %b", req_valid, job_valid, done, idle);
    end
    @(negedge clk);
    rst_n = 1'b1;
    step();

    run_draw(0, 80);
    run_draw(1, 80);
    run_draw(3, 50);
    run_draw(4, 100);
    run_draw(5, 30);
    run_draw(7, 80);
    run_draw(8, 10);
    run_draw(37, 60);
    run_draw(400, 100);
    run_draw(401, 40);

    // A reset in mid-draw drops everything
    run_draw(100, 70, 150);
    start = 1'b0;
    rst_n = 1'b0;
    step();
    if (job_valid !== 4'h0 || req_valid !== 1'b0 || !idle) begin
      errors++;
      $display("ERROR reset in mid-draw: jobs %b req %b idle %b", job_valid, req_valid, idle);
    end
    reads.delete();
    outstanding = 0;
    walk_left = 0;
    for (int k = 0; k < 4; k++) begin
      slice_finish[k].delete();
    end
    rst_n = 1'b1;
    step();
    run_draw(9, 70);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
