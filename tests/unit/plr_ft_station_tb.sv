// Unit testbench for plr_ft_station: order, ready rule, latency and reset
`timescale 1ns/1ps
module plr_ft_station_tb;

  localparam int WIDTH = 288;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             in_valid = 1'b0;
  logic             in_ready;
  logic [WIDTH-1:0] in_data = '0;
  logic             out_valid;
  logic             out_ready = 1'b0;
  logic [WIDTH-1:0] out_data;

  plr_ft_station #(.WIDTH(WIDTH)) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

  always #0.5 clk = ~clk;

  logic [WIDTH-1:0] expected [$];
  logic [WIDTH-1:0] previous_data;
  logic             previous_stalled = 1'b0;
  int               held = 0;
  int               sent = 0;
  int               received = 0;
  int               errors = 0;
  int               cycle = 0;
  int               in_percent = 70;
  int               out_percent = 70;
  bit               check_latency = 1'b0;
  bit               taken = 1'b0;
  bit               was_empty = 1'b0;
  logic             running = 1'b0;

  // Reset as the station saw it on the last edge
  always @(posedge clk) begin
    running <= rst_n;
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32) begin
      word[i +: 32] = $urandom;
    end
    return word;
  endfunction

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Drive and check in the middle of each cycle
  always @(negedge clk) begin
    cycle++;
    if (running) begin
      if (in_ready !== (held <= 1)) begin
        fail($sformatf("in_ready %b with %0d words held", in_ready, held));
      end
      if (out_valid !== (held != 0)) begin
        fail($sformatf("out_valid %b with %0d words held", out_valid, held));
      end
      if (previous_stalled && (!out_valid || out_data !== previous_data)) begin
        fail("output changed while stalled");
      end
      if (check_latency && was_empty && !out_valid) begin
        fail("word not at the output one cycle after it was taken");
      end
    end else begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        fail("ready or valid high in reset");
      end
    end

    // New stimulus for the coming edge
    if (!in_valid || taken) begin
      in_valid = ($urandom % 100) < in_percent;
      in_data = random_word();
    end
    out_ready = ($urandom % 100) < out_percent;

    // Transfers on the coming edge, none when it resets the station
    if (!rst_n) begin
      expected.delete();
      held = 0;
    end
    taken = in_valid && in_ready && rst_n;
    was_empty = taken && held == 0;
    previous_stalled = out_valid && !out_ready && rst_n;
    previous_data = out_data;
    if (out_valid && out_ready && rst_n) begin
      if (expected.size() == 0) begin
        fail("output with nothing held");
      end else begin
        if (out_data !== expected[0]) begin
          fail("word out of order or corrupted");
        end
        void'(expected.pop_front());
      end
      held--;
      received++;
    end
    if (taken) begin
      expected.push_back(in_data);
      held++;
      sent++;
    end
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Reset changes away from the checking edge
  task automatic set_reset(input logic value);
    @(posedge clk);
    #0.2;
    rst_n = value;
  endtask

  initial begin
    // Reset, then a transfer in the first ready cycle
    in_percent = 100;
    out_percent = 100;
    run(4);
    set_reset(1'b1);
    @(posedge clk);
    #0.1;
    if (in_ready !== 1'b1) begin
      fail("in_ready not high in the first cycle after reset");
    end
    check_latency = 1'b1;
    run(200);

    // Random stalls at both ends
    check_latency = 1'b0;
    in_percent = 70;
    out_percent = 50;
    run(3000);

    // Output held low until both entries fill
    out_percent = 0;
    run(20);
    out_percent = 80;
    run(1000);

    // Reset in mid traffic drops the held words
    set_reset(1'b0);
    run(16);
    set_reset(1'b1);
    run(2000);

    if (sent < 1000 || received < 1000) begin
      fail($sformatf("too little traffic: %0d sent, %0d received", sent, received));
    end
    if (errors == 0) begin
      $display("plr_ft_station_tb: %0d words through, BENCH PASS", received);
    end else begin
      $display("plr_ft_station_tb: %0d errors, BENCH FAIL", errors);
    end
    $finish;
  end

endmodule
