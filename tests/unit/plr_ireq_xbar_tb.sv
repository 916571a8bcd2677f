// Index request arbitration against a model of the rules in the interface specification
`timescale 1ns / 1ps

module plr_ireq_xbar_tb;

  logic            clk;
  logic            rst_n;
  logic [3:0]      ireq_valid;
  logic [3:0]      ireq_ready;
  logic [3:0][15:0] ireq_id;
  logic [3:0][3:0] ireq_tag;
  logic [3:0]      bank_ready;
  logic [3:0]      bank_read;
  logic [3:0][7:0] bank_row;
  logic [3:0][3:0] lookup_grant;
  logic [3:0][4:0] lookup_line;
  logic [3:0]      lookup_half;
  logic [3:0][3:0] lookup_tag;

  plr_ireq_xbar dut (.*);

  int errors = 0;
  int cycle = 0;
  int model_pointer [4];
  logic [3:0][3:0] expected_grant;
  int wait_cycles [4];
  int longest_wait;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  function automatic logic [7:0] row_of(input logic [15:0] id);
    return {id[10:5], id[2:1]};
  endfunction

  // Expected grants from the specification's wording
  task automatic model_decide(output logic [3:0][3:0] grant, output logic [3:0] read, output logic [3:0][7:0] row);
    for (int b = 0; b < 4; b++) begin
      int winner;
      winner = -1;
      for (int offset = 0; offset < 4; offset++) begin
        int s;
        s = (model_pointer[b] + offset) % 4;
        if (winner < 0 && ireq_valid[s] && bank_ready[b] && ireq_id[s][4:3] == 2'(b)) begin
          winner = s;
        end
      end
      grant[b] = '0;
      read[b] = winner >= 0;
      row[b] = '0;
      if (winner >= 0) begin
        row[b] = row_of(ireq_id[winner]);
        for (int s = 0; s < 4; s++) begin
          if (ireq_valid[s] && ireq_id[s][4:3] == 2'(b) && row_of(ireq_id[s]) == row_of(ireq_id[winner])) begin
            grant[b][s] = 1'b1;
          end
        end
        model_pointer[b] = (winner + 1) % 4;
      end
    end
  endtask

  task automatic check_cycle();
    logic [3:0][3:0] grant;
    logic [3:0] read;
    logic [3:0][7:0] row;
    logic [3:0] ready;
    model_decide(grant, read, row);
    for (int s = 0; s < 4; s++) begin
      ready[s] = grant[0][s] | grant[1][s] | grant[2][s] | grant[3][s];
    end
    if (ready !== ireq_ready) begin
      errors++;
      $display("ERROR cycle %0d: ireq_ready %b, expected %b", cycle, ireq_ready, ready);
    end
    if (read !== bank_read) begin
      errors++;
      $display("ERROR cycle %0d: bank_read %b, expected %b", cycle, bank_read, read);
    end
    for (int b = 0; b < 4; b++) begin
      if (read[b] && row[b] !== bank_row[b]) begin
        errors++;
        $display("ERROR cycle %0d: bank %0d row %h, expected %h", cycle, b, bank_row[b], row[b]);
      end
    end
    expected_grant = grant;
  endtask

  // Registered grant fields, just after the edge that took the grant
  task automatic check_lookup();
    if (lookup_grant !== expected_grant) begin
      errors++;
      $display("ERROR cycle %0d: lookup_grant %h, expected %h", cycle, lookup_grant, expected_grant);
    end
    for (int s = 0; s < 4; s++) begin
      if ((expected_grant[0][s] | expected_grant[1][s] | expected_grant[2][s] | expected_grant[3][s]) &&
          (lookup_line[s] !== ireq_id[s][15:11] || lookup_half[s] !== ireq_id[s][0] ||
           lookup_tag[s] !== ireq_tag[s])) begin
        errors++;
        $display("ERROR cycle %0d: slice %0d lookup fields wrong", cycle, s);
      end
    end
  endtask

  task automatic release_granted(input logic [3:0] granted);
    for (int s = 0; s < 4; s++) begin
      if (granted[s]) begin
        ireq_valid[s] = 1'b0;
      end
    end
  endtask

  // One clock: inputs settle at the falling edge, checks just before the rising edge
  task automatic step(output logic [3:0] granted);
    #0.4;
    step_late(granted);
  endtask

  task automatic step_late(output logic [3:0] granted);
    granted = ireq_ready;
    check_cycle();
    @(posedge clk);
    #0.05;
    cycle++;
    check_lookup();
    for (int s = 0; s < 4; s++) begin
      if (ireq_valid[s] && !ireq_ready[s]) begin
        wait_cycles[s]++;
      end else begin
        wait_cycles[s] = 0;
      end
      if (wait_cycles[s] > longest_wait) begin
        longest_wait = wait_cycles[s];
      end
    end
    @(negedge clk);
  endtask

  task automatic request(input int s, input logic [15:0] id, input logic [3:0] tag);
    ireq_valid[s] = 1'b1;
    ireq_id[s] = id;
    ireq_tag[s] = tag;
  endtask

  // Holds every request until its grant, like a slice
  task automatic run_until_granted(input int limit);
    for (int i = 0; i < limit && ireq_valid != '0; i++) begin
      logic [3:0] granted;
      step(granted);
      for (int s = 0; s < 4; s++) begin
        if (granted[s]) begin
          ireq_valid[s] = 1'b0;
        end
      end
    end
  endtask

  task automatic directed_tests();
    logic [3:0] granted;
    int grant_cycle [4];
    int start;

    // Four slices on bank 0, different rows: one a cycle from the pointer
    start = cycle;
    for (int s = 0; s < 4; s++) begin
      request(s, 16'((s << 5) | 16'h0000), 4'(s));
    end
    for (int s = 0; s < 4; s++) begin
      grant_cycle[s] = -1;
    end
    for (int i = 0; i < 6 && ireq_valid != '0; i++) begin
      int now;
      now = cycle - start;
      step(granted);
      for (int s = 0; s < 4; s++) begin
        if (granted[s]) begin
          grant_cycle[s] = now;
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (grant_cycle[s] >= 0) begin
          ireq_valid[s] = 1'b0;
        end
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (grant_cycle[s] != s) begin
        errors++;
        $display("ERROR different rows: slice %0d granted after %0d cycles, expected %0d", s, grant_cycle[s], s);
      end
    end

    // The pointer is now 0 again; slices 1 and 3 meet on bank 2, 1 wins, then 3
    request(1, 16'h0010, 4'd1);
    request(3, 16'h0030, 4'd3);
    step(granted);
    if (granted !== 4'b0010) begin
      errors++;
      $display("ERROR pointer: first grant %b, expected 0010", granted);
    end
    release_granted(granted);
    run_until_granted(4);

    // Bank 2 pointer is now 0 after slice 3; slices 0 and 2 meet, 0 wins
    request(2, 16'h0050, 4'd2);
    request(0, 16'h0070, 4'd0);
    step(granted);
    if (granted !== 4'b0001) begin
      errors++;
      $display("ERROR pointer wrap: first grant %b, expected 0001", granted);
    end
    release_granted(granted);
    run_until_granted(4);

    // Four slices on one row of bank 1: all in the same cycle, the row multicast
    for (int s = 0; s < 4; s++) begin
      request(s, 16'h0128 | 16'(s & 1) | 16'((s >> 1) << 11), 4'(8 + s));
    end
    #0.2;
    if (bank_row[1] !== 8'h24) begin
      errors++;
      $display("ERROR one row: row %h", bank_row[1]);
    end
    #0.2;
    step_late(granted);
    if (granted !== 4'b1111) begin
      errors++;
      $display("ERROR one row: ready %b", granted);
    end
    release_granted(granted);

    // A bank that is not ready grants nothing and keeps its pointer
    bank_ready = 4'b1110;
    request(0, 16'h0000, 4'd0);
    request(1, 16'h0020, 4'd1);
    for (int i = 0; i < 3; i++) begin
      step(granted);
      if (granted !== 4'b0000) begin
        errors++;
        $display("ERROR bank not ready: ready %b", granted);
      end
    end
    bank_ready = 4'b1111;
    run_until_granted(4);
  endtask

  // Random traffic with requests held until granted
  task automatic random_tests(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      logic [3:0] granted;
      bank_ready = ($urandom_range(0, 15) == 0) ? 4'($urandom) : 4'hf;
      for (int s = 0; s < 4; s++) begin
        if (!ireq_valid[s] && $urandom_range(0, 3) != 0) begin
          logic [15:0] id;
          id = 16'($urandom);
          // Narrow the spread so that banks, rows and lines collide often
          id[15:11] = 5'($urandom_range(0, 2));
          id[10:5] = 6'($urandom_range(0, 2));
          request(s, id, 4'($urandom));
        end
      end
      step(granted);
      for (int s = 0; s < 4; s++) begin
        if (granted[s]) begin
          ireq_valid[s] = 1'b0;
        end
      end
    end
  endtask

  initial begin
    rst_n = 1'b0;
    ireq_valid = '0;
    ireq_id = '0;
    ireq_tag = '0;
    bank_ready = 4'hf;
    expected_grant = '0;
    longest_wait = 0;
    for (int b = 0; b < 4; b++) begin
      model_pointer[b] = 0;
      wait_cycles[b] = 0;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    directed_tests();
    longest_wait = 0;
    random_tests(20000);
    $display("longest wait with random bank stalls: %0d cycles", longest_wait);

    // Every slice asking for ever on one bank, different rows: at most three cycles
    bank_ready = 4'hf;
    longest_wait = 0;
    for (int i = 0; i < 200; i++) begin
      logic [3:0] granted;
      for (int s = 0; s < 4; s++) begin
        if (!ireq_valid[s]) begin
          request(s, {5'($urandom), 6'(s + 4 * $urandom_range(0, 15)), 2'b01, 3'($urandom)}, 4'(s));
        end
      end
      step(granted);
      for (int s = 0; s < 4; s++) begin
        if (granted[s]) begin
          ireq_valid[s] = 1'b0;
        end
      end
    end
    if (longest_wait > 3) begin
      errors++;
      $display("ERROR a slice waited %0d cycles on one bank", longest_wait);
    end
    $display("longest wait, four slices on one bank: %0d cycles", longest_wait);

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
