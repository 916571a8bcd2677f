// Stimulus and checks for the clk_axi divider
module div_check (
  input  logic clk,
  output logic clk_axi_en,
  output logic test_mode,
  input  logic clk_axi,
  input  logic axi_phase,
  output logic done,
  output int   errors
);

  realtime clk_rise;
  realtime axi_rise;
  int      axi_rises;
  int      axi_edges;
  int      count;
  int      captured;
  logic    sampled;
  logic    armed;

  always @(posedge clk) begin
    clk_rise = $realtime;
    count <= count + 1;
  end

  // A clk_axi register must take the clk register's value from before the shared edge
  always @(posedge clk_axi) begin
    axi_rise = $realtime;
    axi_rises++;
    captured <= count;
  end

  // One clk cycle, driven after the falling edge and checked just after the rising edge
  task automatic cycle(input logic enable, input logic test);
    logic edge_expected;
    int   rises_before;
    clk_axi_en = enable;
    test_mode = test;
    rises_before = axi_rises;
    @(posedge clk);
    #0.1;
    edge_expected = sampled | test;
    if (armed) begin
      if (axi_rises != rises_before + int'(edge_expected)) begin
        errors++;
        $display("PRIMS ERROR divider: %0d clk_axi edges at %0t, expected %0d", axi_rises - rises_before, $realtime,
                 int'(edge_expected));
      end else if (edge_expected && axi_rise != clk_rise) begin
        errors++;
        $display("PRIMS ERROR divider: clk_axi rose at %0t, clk at %0t", axi_rise, clk_rise);
      end
      if (edge_expected && captured != count - 1) begin
        errors++;
        $display("PRIMS ERROR divider: clk_axi register took %0d, expected %0d", captured, count - 1);
      end
    end
    if (axi_phase !== enable) begin
      errors++;
      $display("PRIMS ERROR divider: axi_phase %b after clk_axi_en %b", axi_phase, enable);
    end
    axi_edges += int'(edge_expected);
    sampled = enable;
    armed = 1'b1;
    @(negedge clk);
    #0.1;
    if (clk_axi !== 1'b0) begin
      errors++;
      $display("PRIMS ERROR divider: clk_axi %b while clk is low", clk_axi);
    end
  endtask

  initial begin
    done = 1'b0;
    errors = 0;
    axi_rises = 0;
    axi_edges = 0;
    count = 0;
    captured = 0;
    sampled = 1'b0;
    armed = 1'b0;
    clk_axi_en = 1'b0;
    test_mode = 1'b0;
    @(negedge clk);

    // First phase
    for (int step = 0; step < 20; step++) begin
      cycle(step % 2 == 0, 1'b0);
    end

    // Second phase
    cycle(1'b0, 1'b0);
    for (int step = 0; step < 20; step++) begin
      cycle(step % 2 == 0, 1'b0);
    end

    // Gate held open in test mode, whatever clk_axi_en does
    for (int step = 0; step < 12; step++) begin
      cycle(step % 3 == 0, 1'b1);
    end

    // Random enable
    repeat (60) begin
      cycle($urandom_range(0, 1) == 1, $urandom_range(0, 7) == 0);
    end

    if (axi_edges < 40) begin
      errors++;
      $display("PRIMS ERROR divider: only %0d clk_axi edges checked", axi_edges);
    end
    done = 1'b1;
  end

endmodule
