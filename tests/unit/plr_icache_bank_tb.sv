// Index cache cluster: request crossbar, four banks and return crossbar, with slice and
// fabric models. Checks answers cycle-exact at three cycles after each grant, hit data,
// retries, one fill per missing line, fill writes only in cycles without a grant, and the
// invalidation walk.
`timescale 1ns / 1ps

module plr_icache_bank_tb;

  logic clk;
  logic rst_n;
  logic test_mode;
  logic invalidate;
  logic [33:0] index_base;

  logic [3:0]       ireq_valid;
  logic [3:0]       ireq_ready;
  logic [3:0][15:0] ireq_id;
  logic [3:0][3:0]  ireq_tag;
  logic [3:0]       irsp_valid;
  logic [3:0][3:0]  irsp_tag;
  logic [3:0]       irsp_retry;
  logic [3:0][63:0] irsp_data;

  logic [3:0]        bank_ready;
  logic [3:0]        bank_read;
  logic [3:0][7:0]   bank_row;
  logic [3:0][3:0]   lookup_grant;
  logic [3:0][4:0]   lookup_line;
  logic [3:0]        lookup_half;
  logic [3:0][3:0]   lookup_tag;
  logic [3:0][3:0]   bank_hit;
  logic [3:0][127:0] bank_row_data;
  logic [3:0]        fill_valid;
  logic              fill_half;
  logic [255:0]      fill_data;
  logic [3:0]        req_valid;
  logic [3:0]        req_ready;
  logic [3:0][34:0]  req_addr;
  logic [3:0]        req_half;
  logic [3:0]        fill_start;
  logic [3:0]        bank_idle;

  plr_ireq_xbar u_ireq_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .ireq_valid   (ireq_valid),
    .ireq_ready   (ireq_ready),
    .ireq_id      (ireq_id),
    .ireq_tag     (ireq_tag),
    .bank_ready   (bank_ready),
    .bank_read    (bank_read),
    .bank_row     (bank_row),
    .lookup_grant (lookup_grant),
    .lookup_line  (lookup_line),
    .lookup_half  (lookup_half),
    .lookup_tag   (lookup_tag)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    plr_icache_bank #(
      .BANK (2'(b))
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .invalidate   (invalidate),
      .ready        (bank_ready[b]),
      .read         (bank_read[b]),
      .read_row     (bank_row[b]),
      .lookup_grant (lookup_grant[b]),
      .lookup_line  (lookup_line),
      .hit          (bank_hit[b]),
      .row_data     (bank_row_data[b]),
      .fill_valid   (fill_valid[b]),
      .fill_half    (fill_half),
      .fill_data    (fill_data),
      .index_base   (index_base),
      .req_valid    (req_valid[b]),
      .req_ready    (req_ready[b]),
      .req_addr     (req_addr[b]),
      .req_half     (req_half[b]),
      .fill_start   (fill_start[b]),
      .idle         (bank_idle[b])
    );
  end

  plr_irsp_xbar u_irsp_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .lookup_grant (lookup_grant),
    .lookup_half  (lookup_half),
    .lookup_tag   (lookup_tag),
    .bank_hit     (bank_hit),
    .bank_row     (bank_row_data),
    .irsp_valid   (irsp_valid),
    .irsp_tag     (irsp_tag),
    .irsp_retry   (irsp_retry),
    .irsp_data    (irsp_data)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  logic [3:0]      write_probe;
  logic [3:0][5:0] fill_set_probe;
  int              shared_writes = 0;

  for (genvar b = 0; b < 4; b++) begin : g_probe
    assign write_probe[b] = g_bank[b].u_bank.data_write;
    assign fill_set_probe[b] = g_bank[b].u_bank.fill_set;
  end

  int errors = 0;
  int cycle = 0;
  logic trace = 1'b0;

  // Memory contents: every index entry is a function of its byte address
  function automatic logic [63:0] entry_of(input logic [33:0] base, input logic [15:0] id);
    logic [39:0] address;
    address = {base, 6'd0} + {21'd0, id, 3'd0};
    return {address[31:0] ^ 32'h9e37_79b9, address[39:8] + 32'h0101_0101};
  endfunction

  // Slice models
  typedef struct {
    logic [15:0] id;
    logic [3:0]  tag;
    int          due;
  } pending_t;

  logic [15:0] work [4][$];
  pending_t    answers [4][$];
  pending_t    retries [4][$];
  logic [15:0] tag_id [4][16];
  logic [15:0] tag_busy [4];
  int          retry_gap_min;
  int          retry_gap_spread;
  int          hits [4];
  int          retry_count [4];
  int          grant_log_cycle [4][$];
  logic        answer_retry_log [4][$];

  // Fabric model
  typedef struct {
    int          bank;
    logic        half;
    logic [34:0] address;
    int          due;
  } fabric_t;

  fabric_t fabric [$];
  int      fabric_requests;
  int      fills_started;
  int      latency_min;
  int      latency_spread;
  logic    fabric_hold;
  int      ready_percent;

  task automatic clear_models();
    for (int s = 0; s < 4; s++) begin
      work[s].delete();
      answers[s].delete();
      retries[s].delete();
      tag_busy[s] = '0;
      hits[s] = 0;
      retry_count[s] = 0;
      grant_log_cycle[s].delete();
      answer_retry_log[s].delete();
    end
    ireq_valid = '0;
  endtask

  function automatic int free_tag(input int s);
    for (int t = 0; t < 16; t++) begin
      if (!tag_busy[s][t]) begin
        return t;
      end
    end
    return -1;
  endfunction

  // Answers in this cycle, from registered outputs
  task automatic check_answers();
    for (int s = 0; s < 4; s++) begin
      logic expected;
      expected = answers[s].size() > 0 && answers[s][0].due == cycle;
      if (irsp_valid[s] !== expected) begin
        errors++;
        $display("ERROR cycle %0d slice %0d: irsp_valid %b, expected %b", cycle, s, irsp_valid[s], expected);
        if (!expected) begin
          continue;
        end
      end
      if (expected) begin
        pending_t answer;
        answer = answers[s].pop_front();
        if (irsp_tag[s] !== answer.tag) begin
          errors++;
          $display("ERROR cycle %0d slice %0d: irsp_tag %0d, expected %0d", cycle, s, irsp_tag[s], answer.tag);
        end
        answer_retry_log[s].push_back(irsp_retry[s]);
        if (trace) $display("%0d answer slice %0d id %h retry %b", cycle, s, answer.id, irsp_retry[s]);
        if (irsp_retry[s]) begin
          retry_count[s]++;
          answer.due = cycle + retry_gap_min + $urandom_range(0, retry_gap_spread);
          retries[s].push_back(answer);
        end else begin
          hits[s]++;
          tag_busy[s][answer.tag] = 1'b0;
          if (irsp_data[s] !== entry_of(index_base, answer.id)) begin
            errors++;
            $display("ERROR cycle %0d slice %0d: id %h data %h, expected %h", cycle, s, answer.id, irsp_data[s],
                     entry_of(index_base, answer.id));
          end
        end
      end
    end
  endtask

  // Request registers: a retry that is due goes first, then new work
  task automatic load_requests();
    for (int s = 0; s < 4; s++) begin
      if (!ireq_valid[s]) begin
        int pick;
        pick = -1;
        for (int i = 0; i < retries[s].size(); i++) begin
          if (pick < 0 && retries[s][i].due <= cycle) begin
            pick = i;
          end
        end
        if (pick >= 0) begin
          ireq_valid[s] = 1'b1;
          ireq_id[s] = retries[s][pick].id;
          ireq_tag[s] = retries[s][pick].tag;
          retries[s].delete(pick);
        end else if (work[s].size() > 0 && free_tag(s) >= 0) begin
          int t;
          t = free_tag(s);
          tag_busy[s][t] = 1'b1;
          ireq_valid[s] = 1'b1;
          ireq_id[s] = work[s].pop_front();
          ireq_tag[s] = 4'(t);
        end
      end
    end
  endtask

  // Fabric: bank requests, and one returned beat a cycle
  task automatic drive_fabric();
    int pick;
    for (int b = 0; b < 4; b++) begin
      req_ready[b] = $urandom_range(0, 99) < ready_percent;
    end
    fill_valid = '0;
    pick = -1;
    if (!fabric_hold) begin
      for (int i = 0; i < fabric.size(); i++) begin
        if (fabric[i].due <= cycle && (pick < 0 || fabric[i].due < fabric[pick].due)) begin
          pick = i;
        end
      end
    end
    if (pick >= 0) begin
      logic [33:0] line;
      fill_valid[fabric[pick].bank] = 1'b1;
      fill_half = fabric[pick].half;
      line = fabric[pick].address[34:1] - index_base;
      for (int j = 0; j < 4; j++) begin
        fill_data[64 * j +: 64] = entry_of(index_base, 16'({line[12:0], fabric[pick].half, 2'(j)}));
      end
      fabric.delete(pick);
    end
  endtask

  // Just before the edge: grants, bank requests, and the no-write-under-grant rule
  task automatic sample_before_edge(output logic [3:0] granted);
    granted = ireq_valid & ireq_ready;
    for (int s = 0; s < 4; s++) begin
      if (granted[s]) begin
        pending_t answer;
        answer.id = ireq_id[s];
        answer.tag = ireq_tag[s];
        answer.due = cycle + 3;
        answers[s].push_back(answer);
        grant_log_cycle[s].push_back(cycle);
        if (trace) $display("%0d grant slice %0d id %h tag %0d", cycle, s, answer.id, answer.tag);
      end
    end
    for (int b = 0; b < 4; b++) begin
      if (req_valid[b] && req_ready[b]) begin
        fabric_t request;
        logic [33:0] line;
        line = req_addr[b][34:1] - index_base;
        if (req_addr[b][0] !== req_half[b] || line[1:0] !== 2'(b) || line[33:13] !== '0) begin
          errors++;
          $display("ERROR cycle %0d bank %0d: request address %h half %b", cycle, b, req_addr[b], req_half[b]);
        end
        request.bank = b;
        request.half = req_half[b];
        request.address = req_addr[b];
        request.due = cycle + latency_min + $urandom_range(0, latency_spread);
        fabric.push_back(request);
        fabric_requests++;
        if (trace) $display("%0d fabric bank %0d half %b line %h", cycle, b, req_half[b], line);
      end
      fills_started += int'(fill_start[b]);
    end
    // A fill row may share a cycle only with grants for the set being filled
    for (int b = 0; b < 4; b++) begin
      if (write_probe[b] && bank_read[b] && bank_row[b][7:2] !== fill_set_probe[b]) begin
        errors++;
        $display("ERROR cycle %0d bank %0d: a fill row written under a grant for another set", cycle, b);
      end
      shared_writes += int'(write_probe[b] & bank_read[b]);
    end
  endtask

  task automatic step();
    logic [3:0] granted;
    #0.4;
    sample_before_edge(granted);
    @(posedge clk);
    #0.05;
    cycle++;
    ireq_valid = ireq_valid & ~granted;
    @(negedge clk);
    check_answers();
    load_requests();
    drive_fabric();
  endtask

  function automatic logic models_empty();
    for (int s = 0; s < 4; s++) begin
      if (work[s].size() > 0 || answers[s].size() > 0 || retries[s].size() > 0 || ireq_valid[s]) begin
        return 1'b0;
      end
    end
    return fabric.size() == 0;
  endfunction

  task automatic run_until_empty(input int limit, input string name);
    int start;
    start = cycle;
    while (!models_empty() && cycle - start < limit) begin
      step();
    end
    if (!models_empty()) begin
      errors++;
      $display("ERROR %s: work left after %0d cycles", name, limit);
    end
  endtask

  function automatic logic [15:0] make_id(input int line_high, input int set, input int bank, input int entry);
    return {5'(line_high), 6'(set), 2'(bank), 3'(entry)};
  endfunction

  task automatic expect_walk(input string name);
    int low;
    low = 0;
    while (bank_ready !== 4'hf && low < 200) begin
      if (bank_ready !== 4'h0) begin
        errors++;
        $display("ERROR %s: banks leave the walk apart, ready %b", name, bank_ready);
      end
      low++;
      step();
    end
    if (low != 64) begin
      errors++;
      $display("ERROR %s: banks not ready for %0d cycles, expected 64", name, low);
    end
  endtask

  initial begin
    int start;
    int before_fills;
    int before_requests;
    logic [15:0] line_a;
    logic [15:0] line_b;
    logic [15:0] line_c;

    trace = $test$plusargs("trace");
    test_mode = 1'b0;
    invalidate = 1'b0;
    index_base = 34'h2_1234_5670 >> 2;
    rst_n = 1'b0;
    fill_valid = '0;
    fill_half = 1'b0;
    fill_data = '0;
    req_ready = '0;
    ireq_id = '0;
    ireq_tag = '0;
    retry_gap_min = 8;
    retry_gap_spread = 4;
    latency_min = 6;
    latency_spread = 20;
    fabric_hold = 1'b0;
    ready_percent = 80;
    fabric_requests = 0;
    fills_started = 0;
    clear_models();
    repeat (20) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // Walk after reset: 64 cycles, then every port ready
    expect_walk("reset walk");

    // Four slices on one line and row, cold: one fill, four retries, then four hits
    before_fills = fills_started;
    before_requests = fabric_requests;
    for (int s = 0; s < 4; s++) begin
      work[s].push_back(make_id(3, 9, 1, 2 + (s & 1)));
    end
    step();
    run_until_empty(400, "one line cold");
    for (int s = 0; s < 4; s++) begin
      int answers_seen;
      answers_seen = answer_retry_log[s].size();
      if (answers_seen < 2 || answer_retry_log[s][0] !== 1'b1 || answer_retry_log[s][answers_seen - 1] !== 1'b0) begin
        errors++;
        $display("ERROR one line cold: slice %0d answers %0d", s, answers_seen);
      end else if (grant_log_cycle[s][0] != grant_log_cycle[0][0]) begin
        errors++;
        $display("ERROR one line cold: slice %0d granted apart from slice 0", s);
      end
    end
    if (fills_started - before_fills != 1 || fabric_requests - before_requests != 2) begin
      errors++;
      $display("ERROR one line cold: %0d fills and %0d beats, expected 1 and 2", fills_started - before_fills,
               fabric_requests - before_requests);
    end
    clear_models();

    // Warm four lines of bank 0, then four slices on it with different rows
    for (int s = 0; s < 4; s++) begin
      work[0].push_back(make_id(1, 10 + s, 0, 0));
    end
    step();
    run_until_empty(600, "warm bank 0");
    clear_models();
    for (int s = 0; s < 4; s++) begin
      work[s].push_back(make_id(1, 10 + s, 0, 1 + s));
    end
    step();
    start = cycle;
    run_until_empty(100, "four slices on bank 0");
    for (int s = 0; s < 4; s++) begin
      if (grant_log_cycle[s].size() != 1 || answer_retry_log[s][0] !== 1'b0) begin
        errors++;
        $display("ERROR four slices on bank 0: slice %0d not a single hit", s);
      end
    end
    begin
      int first;
      int last;
      first = grant_log_cycle[0][0];
      last = first;
      for (int s = 1; s < 4; s++) begin
        if (grant_log_cycle[s][0] < first) first = grant_log_cycle[s][0];
        if (grant_log_cycle[s][0] > last) last = grant_log_cycle[s][0];
      end
      if (last - first != 3) begin
        errors++;
        $display("ERROR four slices on bank 0: grants spread over %0d cycles, expected 3 (%0d %0d %0d %0d)", last - first, grant_log_cycle[0][0], grant_log_cycle[1][0], grant_log_cycle[2][0], grant_log_cycle[3][0]);
      end
    end
    clear_models();

    // Set being filled: a cached line of that set retries, a cached line of another set hits
    line_a = make_id(1, 20, 2, 0);
    line_b = make_id(2, 20, 2, 0);
    line_c = make_id(1, 21, 2, 0);
    work[0].push_back(line_a);
    work[0].push_back(line_c);
    step();
    run_until_empty(600, "warm set 20");
    clear_models();
    fabric_hold = 1'b1;
    work[0].push_back(line_b | 16'd5);
    step();
    repeat (4) step();
    if (g_bank[2].u_bank.fill_active !== 1'b1) begin
      errors++;
      $display("ERROR set filling: no fill started for line B");
    end
    work[1].push_back(line_a | 16'd1);
    work[2].push_back(line_c | 16'd3);
    repeat (8) step();
    if (answer_retry_log[1].size() != 1 || answer_retry_log[1][0] !== 1'b1) begin
      errors++;
      $display("ERROR set filling: cached line of the filling set was not retried");
    end
    if (answer_retry_log[2].size() != 1 || answer_retry_log[2][0] !== 1'b0) begin
      errors++;
      $display("ERROR set filling: cached line of another set was not answered");
    end
    fabric_hold = 1'b0;
    before_fills = fills_started;
    run_until_empty(800, "set filling");
    if (fills_started - before_fills < 1) begin
      errors++;
      $display("ERROR set filling: line A was not fetched again after line B replaced it");
    end
    clear_models();

    // Invalidation: 64 cycles not ready, then a cached line misses
    invalidate = 1'b1;
    step();
    invalidate = 1'b0;
    expect_walk("invalidate walk");
    work[3].push_back(line_c);
    step();
    run_until_empty(400, "after invalidate");
    if (answer_retry_log[3].size() < 2 || answer_retry_log[3][0] !== 1'b1) begin
      errors++;
      $display("ERROR after invalidate: cached line answered without a fill");
    end
    clear_models();

    // Random traffic from a small range of lines
    retry_gap_spread = 6;
    ready_percent = 60;
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 300; i++) begin
          work[s].push_back(make_id($urandom_range(0, 1), $urandom_range(0, 5), $urandom_range(0, 3),
                                    $urandom_range(0, 7)));
        end
      end
      index_base = 34'($urandom) << 2;
      invalidate = 1'b1;
      step();
      invalidate = 1'b0;
      expect_walk("random walk");
      run_until_empty(40000, "random");
      $display("random round %0d: hits %0d %0d %0d %0d, retries %0d %0d %0d %0d, fills %0d", round, hits[0], hits[1],
               hits[2], hits[3], retry_count[0], retry_count[1], retry_count[2], retry_count[3], fills_started);
      clear_models();
    end

    $display("fill rows written beside a retried grant: %0d", shared_writes);
    if (fills_started * 2 != fabric_requests) begin
      errors++;
      $display("ERROR %0d fills started against %0d beats requested", fills_started, fabric_requests);
    end
    if (bank_idle !== 4'hf) begin
      errors++;
      $display("ERROR banks not idle at the end");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
