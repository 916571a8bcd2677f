// Index return crossbar: selection by granting bank and half, and two cycles to irsp
`timescale 1ns / 1ps

module plr_irsp_xbar_tb;

  logic              clk;
  logic              rst_n;
  logic              test_mode;
  logic [3:0][3:0]   lookup_grant;
  logic [3:0]        lookup_half;
  logic [3:0][3:0]   lookup_tag;
  logic [3:0][3:0]   bank_hit;
  logic [3:0][127:0] bank_row;
  logic [3:0]        irsp_valid;
  logic [3:0][3:0]   irsp_tag;
  logic [3:0]        irsp_retry;
  logic [3:0][63:0]  irsp_data;

  plr_irsp_xbar dut (.*);

  typedef struct {
    logic        valid;
    logic [3:0]  tag;
    logic        retry;
    logic [63:0] data;
  } answer_t;

  answer_t expected [4][$];
  int errors = 0;
  int answers = 0;
  int multicast = 0;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  task automatic drive_random();
    logic [3:0] bank_of_slice [4];
    lookup_grant = '0;
    for (int s = 0; s < 4; s++) begin
      if ($urandom_range(0, 2) != 0) begin
        int b;
        b = $urandom_range(0, 3);
        lookup_grant[b][s] = 1'b1;
      end
      lookup_half[s] = 1'($urandom);
      lookup_tag[s] = 4'($urandom);
    end
    for (int b = 0; b < 4; b++) begin
      bank_hit[b] = 4'($urandom);
      for (int w = 0; w < 4; w++) begin
        bank_row[b][32 * w +: 32] = $urandom;
      end
      if ($countones(lookup_grant[b]) > 1) begin
        multicast++;
      end
    end
  endtask

  // Model: the answer of the inputs of this cycle, two edges later
  task automatic record();
    for (int s = 0; s < 4; s++) begin
      answer_t answer;
      answer.valid = 1'b0;
      answer.tag = lookup_tag[s];
      answer.retry = 1'b1;
      answer.data = '0;
      for (int b = 0; b < 4; b++) begin
        if (lookup_grant[b][s]) begin
          answer.valid = 1'b1;
          answer.retry = ~bank_hit[b][s];
          answer.data = lookup_half[s] ? bank_row[b][127:64] : bank_row[b][63:0];
        end
      end
      expected[s].push_back(answer);
    end
  endtask

  task automatic check();
    for (int s = 0; s < 4; s++) begin
      answer_t answer;
      if (expected[s].size() < 2) begin
        continue;
      end
      answer = expected[s].pop_front();
      if (irsp_valid[s] !== answer.valid) begin
        errors++;
        $display("ERROR slice %0d: irsp_valid %b, expected %b", s, irsp_valid[s], answer.valid);
      end else if (answer.valid) begin
        answers++;
        if (irsp_tag[s] !== answer.tag || irsp_retry[s] !== answer.retry ||
            (!answer.retry && irsp_data[s] !== answer.data)) begin
          errors++;
          $display("ERROR slice %0d: tag %0d retry %b data %h, expected %0d %b %h", s, irsp_tag[s], irsp_retry[s],
                   irsp_data[s], answer.tag, answer.retry, answer.data);
        end
      end
    end
  endtask

  initial begin
    test_mode = 1'b0;
    rst_n = 1'b0;
    lookup_grant = '0;
    lookup_half = '0;
    lookup_tag = '0;
    bank_hit = '0;
    bank_row = '0;
    repeat (3) @(posedge clk);
    #0.1;
    if (irsp_valid !== 4'h0) begin
      errors++;
      $display("ERROR irsp_valid %b in reset", irsp_valid);
    end
    rst_n = 1'b1;
    for (int i = 0; i < 5000; i++) begin
      @(negedge clk);
      drive_random();
      record();
      @(posedge clk);
      #0.1;
      check();
    end
    $display("%0d answers checked, %0d cycles with one bank answering several slices", answers, multicast);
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
