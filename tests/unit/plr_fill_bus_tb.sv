// Fill bus: every return at its one destination, slices and banks in cycle n+2, table in n+1
`timescale 1ns / 1ps

module plr_fill_bus_tb;

  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [7:0]   fab_rsp_tag;
  logic [255:0] fab_rsp_data;
  logic         fab_rsp_err;
  logic [3:0]   slice_fill_valid;
  logic [4:0]   slice_fill_tag;
  logic [3:0]   bank_fill_valid;
  logic         bank_fill_half;
  logic [255:0] fill_data;
  logic         table_fill_valid;
  logic         table_fill_slot;
  logic [255:0] table_fill_data;
  logic         return_taken;
  logic         return_error;
  logic         idle;

  plr_fill_bus dut (.*);

  typedef struct {
    int           cycle;
    logic [7:0]   tag;
    logic [255:0] data;
    logic         err;
  } beat_t;

  beat_t sent [$];
  int errors = 0;
  int cycle = 0;
  int delivered [3];

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  function automatic logic [7:0] random_tag();
    case ($urandom_range(0, 2))
      0: return {1'b0, 2'($urandom), 5'($urandom)};
      1: return {2'b10, 2'($urandom), 3'b000, 1'($urandom)};
      default: return {2'b11, 5'b00000, 1'($urandom)};
    endcase
  endfunction

  // Outputs of the cycle just begun, against the beats taken one and two cycles before
  task automatic check_outputs();
    logic [3:0] slice_expected;
    logic [3:0] bank_expected;
    logic       table_expected;
    logic       taken_expected;
    logic       error_expected;
    slice_expected = '0;
    bank_expected = '0;
    table_expected = 1'b0;
    taken_expected = 1'b0;
    error_expected = 1'b0;
    foreach (sent[i]) begin
      if (sent[i].cycle == cycle - 1) begin
        taken_expected = 1'b1;
        error_expected = sent[i].err;
        if (sent[i].tag[7:6] == 2'b11) begin
          table_expected = 1'b1;
          delivered[2]++;
          if (table_fill_slot !== sent[i].tag[0] || table_fill_data !== sent[i].data) begin
            errors++;
            $display("ERROR cycle %0d: table beat wrong", cycle);
          end
        end
      end
      if (sent[i].cycle == cycle - 2) begin
        if (!sent[i].tag[7]) begin
          slice_expected[sent[i].tag[6:5]] = 1'b1;
          delivered[0]++;
          if (slice_fill_tag !== sent[i].tag[4:0] || fill_data !== sent[i].data) begin
            errors++;
            $display("ERROR cycle %0d: slice beat tag %h, expected %h", cycle, slice_fill_tag, sent[i].tag[4:0]);
          end
        end else if (sent[i].tag[6] == 1'b0) begin
          bank_expected[sent[i].tag[5:4]] = 1'b1;
          delivered[1]++;
          if (bank_fill_half !== sent[i].tag[0] || fill_data !== sent[i].data) begin
            errors++;
            $display("ERROR cycle %0d: bank beat wrong", cycle);
          end
        end
      end
    end
    if (slice_fill_valid !== slice_expected || bank_fill_valid !== bank_expected ||
        table_fill_valid !== table_expected || return_taken !== taken_expected || return_error !== error_expected) begin
      errors++;
      $display("ERROR cycle %0d: valids slice %b bank %b table %b taken %b error %b, expected %b %b %b %b %b", cycle,
               slice_fill_valid, bank_fill_valid, table_fill_valid, return_taken, return_error, slice_expected,
               bank_expected, table_expected, taken_expected, error_expected);
    end
    while (sent.size() > 0 && sent[0].cycle < cycle - 2) begin
      void'(sent.pop_front());
    end
  endtask

  initial begin
    int low_after_release;
    test_mode = 1'b0;
    rst_n = 1'b0;
    fab_rsp_valid = 1'b0;
    fab_rsp_tag = '0;
    fab_rsp_data = '0;
    fab_rsp_err = 1'b0;
    delivered = '{0, 0, 0};
    repeat (4) @(posedge clk);
    #0.1;
    if (fab_rsp_ready !== 1'b0 || slice_fill_valid !== '0 || bank_fill_valid !== '0) begin
      errors++;
      $display("ERROR outputs active in reset");
    end

    // Ready rises in the first cycle after release
    @(negedge clk);
    rst_n = 1'b1;
    low_after_release = 0;
    while (!fab_rsp_ready) begin
      @(posedge clk);
      #0.1;
      low_after_release++;
    end
    if (low_after_release != 1) begin
      errors++;
      $display("ERROR fab_rsp_ready rose %0d edges after release", low_after_release);
    end

    // Random returns at up to one a cycle
    for (int i = 0; i < 6000; i++) begin
      @(negedge clk);
      fab_rsp_valid = $urandom_range(0, 3) != 0;
      fab_rsp_tag = random_tag();
      for (int w = 0; w < 8; w++) begin
        fab_rsp_data[32 * w +: 32] = $urandom;
      end
      fab_rsp_err = $urandom_range(0, 15) == 0;
      if (fab_rsp_valid) begin
        beat_t beat;
        beat.cycle = cycle;
        beat.tag = fab_rsp_tag;
        beat.data = fab_rsp_data;
        beat.err = fab_rsp_err;
        sent.push_back(beat);
      end
      @(posedge clk);
      #0.1;
      cycle++;
      check_outputs();
    end
    @(negedge clk);
    fab_rsp_valid = 1'b0;
    repeat (3) begin
      @(posedge clk);
      #0.1;
      cycle++;
      check_outputs();
    end
    if (idle !== 1'b1) begin
      errors++;
      $display("ERROR not idle after the last beat");
    end
    $display("beats delivered: slices %0d, banks %0d, table %0d", delivered[0], delivered[1], delivered[2]);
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
