// Fabric request arbiter: tags, order per requester, round robin, back-pressure and idle
`timescale 1ns / 1ps

module plr_fab_arb_tb;

  logic             clk;
  logic             rst_n;
  logic             test_mode;
  logic [3:0]       slice_valid;
  logic [3:0]       slice_ready;
  logic [3:0][34:0] slice_addr;
  logic [3:0][4:0]  slice_tag;
  logic [3:0]       bank_valid;
  logic [3:0]       bank_ready;
  logic [3:0][34:0] bank_addr;
  logic [3:0]       bank_half;
  logic             table_valid;
  logic             table_ready;
  logic [34:0]      table_addr;
  logic             table_slot;
  logic             fab_req_valid;
  logic             fab_req_ready;
  logic [34:0]      fab_req_addr;
  logic [7:0]       fab_req_tag;
  logic             return_taken;
  logic             idle;

  plr_fab_arb dut (.*);

  typedef struct packed {
    logic [34:0] addr;
    logic [7:0]  tag;
  } request_t;

  // Sized to 16 because Verilator 5.046 mixes up the queues of a 9-entry array
  request_t queue [16][$];
  request_t expected [16][$];
  int       returns_due [$];
  int       errors = 0;
  int       cycle = 0;
  int       issued = 0;
  int       ready_percent;
  int       grant_sequence [$];

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  function automatic int requester_of(input logic [7:0] tag);
    if (!tag[7]) begin
      return tag[6:5];
    end else if (!tag[6]) begin
      return 4 + tag[5:4];
    end
    return 8;
  endfunction

  task automatic add_requests(input int count);
    for (int r = 0; r < 9; r++) begin
      for (int i = 0; i < count; i++) begin
        request_t request;
        request.addr = {3'($urandom), $urandom};
        if (r < 4) begin
          request.tag = {1'b0, 2'(r), 5'($urandom)};
        end else if (r < 8) begin
          request.tag = {2'b10, 2'(r - 4), 3'b000, 1'($urandom)};
        end else begin
          request.tag = {2'b11, 5'b00000, 1'($urandom)};
        end
        queue[r].push_back(request);
        expected[r].push_back(request);
      end
    end
  endtask

  // Requesters keep valid and payload until the transfer
  task automatic drive_requesters();
    for (int r = 0; r < 9; r++) begin
      logic valid;
      request_t head;
      valid = queue[r].size() > 0;
      head = valid ? queue[r][0] : '0;
      if (r < 4) begin
        slice_valid[r] = valid;
        slice_addr[r] = head.addr;
        slice_tag[r] = head.tag[4:0];
      end else if (r < 8) begin
        bank_valid[r - 4] = valid;
        bank_addr[r - 4] = head.addr;
        bank_half[r - 4] = head.tag[0];
      end else begin
        table_valid = valid;
        table_addr = head.addr;
        table_slot = head.tag[0];
      end
    end
  endtask

  task automatic step();
    logic [8:0] valid;
    logic [8:0] ready;
    drive_requesters();
    fab_req_ready = $urandom_range(0, 99) < ready_percent;
    return_taken = 1'b0;
    if (returns_due.size() > 0 && returns_due[0] <= cycle) begin
      void'(returns_due.pop_front());
      return_taken = 1'b1;
    end
    #0.4;
    valid = {table_valid, bank_valid, slice_valid};
    ready = {table_ready, bank_ready, slice_ready};
    if (fab_req_valid && fab_req_ready) begin
      int r;
      r = requester_of(fab_req_tag);
      grant_sequence.push_back(r);
      issued++;
      returns_due.push_back(cycle + 5 + $urandom_range(0, 10));
      if (expected[r].size() == 0) begin
        errors++;
        $display("ERROR cycle %0d: request with tag %h from requester %0d that has none", cycle, fab_req_tag, r);
      end else begin
        request_t want;
        want = expected[r].pop_front();
        if (fab_req_addr !== want.addr || fab_req_tag !== want.tag) begin
          errors++;
          $display("ERROR cycle %0d: requester %0d sent %h/%h, expected %h/%h", cycle, r, fab_req_addr, fab_req_tag,
                   want.addr, want.tag);
        end
      end
    end
    @(posedge clk);
    cycle++;
    for (int r = 0; r < 9; r++) begin
      if (valid[r] && ready[r]) begin
        void'(queue[r].pop_front());
      end
    end
    @(negedge clk);
  endtask

  function automatic logic all_sent();
    for (int r = 0; r < 9; r++) begin
      if (expected[r].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    test_mode = 1'b0;
    rst_n = 1'b0;
    slice_valid = '0;
    bank_valid = '0;
    table_valid = 1'b0;
    slice_addr = '0;
    slice_tag = '0;
    bank_addr = '0;
    bank_half = '0;
    table_addr = '0;
    table_slot = 1'b0;
    fab_req_ready = 1'b0;
    return_taken = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    if ({table_ready, bank_ready, slice_ready} !== '0 || fab_req_valid !== 1'b0) begin
      errors++;
      $display("ERROR readies or valid high in reset");
    end
    @(negedge clk);
    rst_n = 1'b1;

    // Random back-pressure: every request once, in order per requester
    ready_percent = 50;
    add_requests(200);
    while (!all_sent() && cycle < 20000) begin
      step();
    end
    if (!all_sent()) begin
      errors++;
      $display("ERROR requests left after %0d cycles", cycle);
    end

    // All requesters busy and the fabric always ready: a fair rotation
    ready_percent = 100;
    grant_sequence.delete();
    add_requests(40);
    while (!all_sent() && cycle < 40000) begin
      step();
    end
    for (int i = 20; i + 1 < 300; i++) begin
      if (grant_sequence[i + 1] != (grant_sequence[i] + 1) % 9) begin
        errors++;
        $display("ERROR rotation: requester %0d followed %0d", grant_sequence[i + 1], grant_sequence[i]);
        break;
      end
    end

    // Idle only once every read has returned
    while (returns_due.size() > 0) begin
      if (idle) begin
        errors++;
        $display("ERROR idle with %0d reads outstanding", returns_due.size());
        break;
      end
      step();
    end
    step();
    if (!idle) begin
      errors++;
      $display("ERROR not idle after the last return");
    end

    $display("%0d requests issued", issued);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
