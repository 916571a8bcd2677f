// Four-state check of plr_top on Icarus: no control output unknown once reset has acted,
// through the walk and one draw with no tiles.
`timescale 1ns / 1ps

module plr_top_reset_tb;

  logic         clk;
  logic         clk_axi_en;
  logic         rst_n;
  logic         rst_axi_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         fab_req_valid;
  logic         fab_req_ready;
  logic [34:0]  fab_req_addr;
  logic [7:0]   fab_req_tag;
  logic         fab_rsp_valid;
  logic         fab_rsp_ready;
  logic [7:0]   fab_rsp_tag;
  logic [255:0] fab_rsp_data;
  logic         fab_rsp_err;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [11:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [11:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         irq;
  logic         rast0_valid;
  logic         rast0_ready;
  logic [419:0] rast0_tri;
  logic         rast1_valid;
  logic         rast1_ready;
  logic [419:0] rast1_tri;
  logic         rast2_valid;
  logic         rast2_ready;
  logic [419:0] rast2_tri;
  logic         rast3_valid;
  logic         rast3_ready;
  logic [419:0] rast3_tri;
  logic         ft_in_valid;
  logic         ft_in_ready;
  logic [287:0] ft_in_data;
  logic         ft_out_valid;
  logic         ft_out_ready;
  logic [287:0] ft_out_data;

  plr_top dut (
    .clk          (clk),
    .clk_axi_en   (clk_axi_en),
    .rst_n        (rst_n),
    .rst_axi_n    (rst_axi_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_addr (fab_req_addr),
    .fab_req_tag  (fab_req_tag),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_tag  (fab_rsp_tag),
    .fab_rsp_data (fab_rsp_data),
    .fab_rsp_err  (fab_rsp_err),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .irq          (irq),
    .rast0_valid  (rast0_valid),
    .rast0_ready  (rast0_ready),
    .rast0_tri    (rast0_tri),
    .rast1_valid  (rast1_valid),
    .rast1_ready  (rast1_ready),
    .rast1_tri    (rast1_tri),
    .rast2_valid  (rast2_valid),
    .rast2_ready  (rast2_ready),
    .rast2_tri    (rast2_tri),
    .rast3_valid  (rast3_valid),
    .rast3_ready  (rast3_ready),
    .rast3_tri    (rast3_tri),
    .ft_in_valid  (ft_in_valid),
    .ft_in_ready  (ft_in_ready),
    .ft_in_data   (ft_in_data),
    .ft_out_valid (ft_out_valid),
    .ft_out_ready (ft_out_ready),
    .ft_out_data  (ft_out_data)
  );

  int errors = 0;
  int checked = 0;
  logic armed = 1'b0;
  int cycle = 0;

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_axi_en <= cycle[0];
  end

  wire [15:0] control = {fab_req_valid, fab_rsp_ready, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid,
                         irq, rast0_valid, rast1_valid, rast2_valid, rast3_valid, ft_in_ready, ft_out_valid,
                         dut.draw_idle, dut.dispatch_idle};

  always @(negedge clk) begin
    if (armed) begin
      checked++;
      if ((^control) === 1'bx) begin
        errors++;
        if (errors < 10) begin
          $display("ERROR cycle %0d: control outputs %b", cycle, control);
        end
      end
    end
  end

  // Tile-table reads return empty tiles two cycles later
  logic [7:0] pending_tag [0:1];
  logic       pending_valid [0:1];

  always @(posedge clk) begin
    pending_valid[1] <= pending_valid[0];
    pending_tag[1] <= pending_tag[0];
    pending_valid[0] <= fab_req_valid & fab_req_ready;
    pending_tag[0] <= fab_req_tag;
  end

  always @(negedge clk) begin
    fab_rsp_valid = pending_valid[1] === 1'b1;
    fab_rsp_tag = pending_tag[1];
  end

  task axi_write(input [11:0] addr, input [31:0] data);
    begin
      @(negedge clk);
      axi_awvalid = 1'b1;
      axi_awaddr = addr;
      axi_wvalid = 1'b1;
      axi_wdata = data;
      axi_wstrb = 4'hf;
      while (axi_bvalid !== 1'b1) begin
        @(negedge clk);
        if (axi_awready === 1'b1 && axi_wready === 1'b1) begin
          @(negedge clk);
          @(negedge clk);
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
        end
      end
      repeat (4) @(negedge clk);
    end
  endtask

  initial begin
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'h00;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = 12'h000;
    axi_wvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 12'h000;
    axi_rready = 1'b1;
    fab_req_ready = 1'b1;
    fab_rsp_data = 256'h0;
    fab_rsp_err = 1'b0;
    rast0_ready = 1'b1;
    rast1_ready = 1'b1;
    rast2_ready = 1'b1;
    rast3_ready = 1'b1;
    ft_in_valid = 1'b0;
    ft_in_data = 288'h0;
    ft_out_ready = 1'b1;
    pending_valid[0] = 1'b0;
    pending_valid[1] = 1'b0;

    // Reset held for the specification's minimum lengths, then released
    repeat (4) @(posedge clk);
    armed = 1'b1;
    repeat (16) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (100) @(posedge clk);
    if (dut.draw_idle !== 1'b1) begin
      errors++;
      $display("ERROR block not idle after the walk");
    end
    axi_write(12'h00C, 32'h2);
    axi_write(12'h028, 32'd4);
    axi_write(12'h004, 32'h1);
    repeat (300) @(posedge clk);
    if (irq !== 1'b1) begin
      errors++;
      $display("ERROR no DONE interrupt after the draw");
    end
    if (errors == 0) begin
      $display("%0d cycles checked", checked);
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
