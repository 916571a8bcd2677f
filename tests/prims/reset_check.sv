// Stimulus and checks for the reset synchronizer, on a clock that can be stopped
module reset_check (
  input  logic clk,
  output logic sync_clk,
  output logic rst_n_in,
  output logic test_mode,
  input  logic rst_n_out,
  output logic done,
  output int   errors
);

  logic running;

  assign sync_clk = clk & running;

  task automatic expect_out(input logic value, input string what);
    if (rst_n_out !== value) begin
      errors++;
      $display("PRIMS ERROR reset: %s: rst_n_out %b at %0t", what, rst_n_out, $realtime);
    end
  endtask

  // Release on a falling edge, then low after one rising edge and high after the second
  task automatic release_and_check(input string what);
    rst_n_in = 1'b1;
    #0.1;
    expect_out(1'b0, {what, ", before the first edge"});
    @(negedge clk);
    expect_out(1'b0, {what, ", after the first edge"});
    @(negedge clk);
    expect_out(1'b1, {what, ", after the second edge"});
    repeat (4) begin
      @(negedge clk);
      expect_out(1'b1, {what, ", released"});
    end
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    running = 1'b1;
    test_mode = 1'b0;
    rst_n_in = 1'b0;
    repeat (3) @(negedge clk);
    expect_out(1'b0, "in reset");
    release_and_check("first release");

    // Asserted in the high phase, away from any edge
    @(posedge clk);
    #2;
    rst_n_in = 1'b0;
    #0.1;
    expect_out(1'b0, "asynchronous assertion");
    @(negedge clk);
    release_and_check("release after a high-phase assertion");

    // Asserted and released with the clock stopped
    running = 1'b0;
    #3;
    rst_n_in = 1'b0;
    #0.1;
    expect_out(1'b0, "assertion without a clock");
    #20;
    rst_n_in = 1'b1;
    #20;
    expect_out(1'b0, "release without a clock");
    @(negedge clk);
    running = 1'b1;
    @(negedge clk);
    expect_out(1'b0, "first edge after the clock restarts");
    @(negedge clk);
    expect_out(1'b1, "second edge after the clock restarts");

    // Pulse shorter than a clock phase
    @(negedge clk);
    #1;
    rst_n_in = 1'b0;
    #1;
    rst_n_in = 1'b1;
    #0.1;
    expect_out(1'b0, "short pulse");
    @(negedge clk);
    expect_out(1'b0, "short pulse, after the first edge");
    @(negedge clk);
    expect_out(1'b1, "short pulse, after the second edge");

    // Test mode holds the output released
    test_mode = 1'b1;
    rst_n_in = 1'b0;
    #0.1;
    expect_out(1'b1, "test mode in reset");
    repeat (3) begin
      @(negedge clk);
      expect_out(1'b1, "test mode in reset");
    end
    test_mode = 1'b0;
    #0.1;
    expect_out(1'b0, "test mode left in reset");
    @(negedge clk);
    release_and_check("release after test mode");

    done = 1'b1;
  end

endmodule
