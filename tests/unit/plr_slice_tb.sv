`timescale 1ns/1ps
module plr_slice_tb;

  localparam logic [34:0]  LIST_ADDR = 35'h0_1234_5670;
  localparam logic [34:0]  VTX_BASE = 35'h0_0abc_de00;
  localparam logic [63:0]  RESERVED_WORD = 64'hc000_0000_0000_0000;
  localparam logic [419:0] EMPTY_LAST_BEAT = {4'd0, 1'b1, 1'b1, 414'd0};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [34:0]  job_list_addr = 35'd0;
  logic [15:0]  job_list_words = 16'd0;
  logic [34:0]  job_vtx_base = 35'd0;
  logic         job_draw_start = 1'b0;
  logic         mreq_valid;
  logic         mreq_ready = 1'b0;
  logic [34:0]  mreq_addr;
  logic [4:0]   mreq_tag;
  logic         fill_valid = 1'b0;
  logic [4:0]   fill_tag = 5'd0;
  logic [255:0] fill_data = 256'd0;
  logic         ireq_valid;
  logic [15:0]  ireq_id;
  logic [3:0]   ireq_tag;
  logic         rast_valid;
  logic         rast_ready = 1'b0;
  logic [419:0] rast_tri;
  logic         ft_in_ready;
  logic         ft_out_valid;
  logic [287:0] ft_out_data;
  logic         stat_idle;
  logic         stat_tri;
  logic         stat_tile;
  logic         stat_vc_miss;

  plr_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_list_addr  (job_list_addr),
    .job_list_words (job_list_words),
    .job_vtx_base   (job_vtx_base),
    .job_draw_start (job_draw_start),
    .mreq_valid     (mreq_valid),
    .mreq_ready     (mreq_ready),
    .mreq_addr      (mreq_addr),
    .mreq_tag       (mreq_tag),
    .fill_valid     (fill_valid),
    .fill_tag       (fill_tag),
    .fill_data      (fill_data),
    .ireq_valid     (ireq_valid),
    .ireq_ready     (1'b0),
    .ireq_id        (ireq_id),
    .ireq_tag       (ireq_tag),
    .irsp_valid     (1'b0),
    .irsp_tag       (4'd0),
    .irsp_retry     (1'b0),
    .irsp_data      (64'd0),
    .rast_valid     (rast_valid),
    .rast_ready     (rast_ready),
    .rast_tri       (rast_tri),
    .ft_in_valid    (1'b0),
    .ft_in_ready    (ft_in_ready),
    .ft_in_data     (288'd0),
    .ft_out_valid   (ft_out_valid),
    .ft_out_ready   (1'b1),
    .ft_out_data    (ft_out_data),
    .stat_idle      (stat_idle),
    .stat_tri       (stat_tri),
    .stat_tile      (stat_tile),
    .stat_vc_miss   (stat_vc_miss)
  );

  always #0.5 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(negedge clk) begin
    cycle++;
  end

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  task automatic run(input int n);
    repeat (n) @(posedge clk);
  endtask

  // Waits at a negedge until the condition holds there, at most limit cycles
  task automatic wait_for(ref logic condition, input int limit, input string what);
    int guard;
    guard = 0;
    @(negedge clk);
    while (condition !== 1'b1 && guard < limit) begin
      @(negedge clk);
      guard++;
    end
    if (condition !== 1'b1) begin
      fail($sformatf("no %s within %0d cycles", what, limit));
    end
  endtask

  // A one-word tile whose word emits nothing. While its list beat is out on
  // the fabric, and until its empty beat is taken, the slice is not idle.
  task automatic busy_while_list_outstanding();
    logic [4:0] tag;
    int         guard;

    // Draw start
    wait_for(job_ready, 100, "job_ready");
    job_valid = 1'b1;
    job_list_addr = LIST_ADDR;
    job_list_words = 16'd1;
    job_vtx_base = VTX_BASE;
    job_draw_start = 1'b1;
    @(negedge clk);
    job_valid = 1'b0;

    // List beat request
    mreq_ready = 1'b1;
    wait_for(mreq_valid, 100, "list request");
    if (mreq_addr !== LIST_ADDR || mreq_tag > 5'd3) begin
      fail($sformatf("list request address %h tag %0d", mreq_addr, mreq_tag));
    end
    tag = mreq_tag;

    // Fabric holds the beat back
    repeat (20) begin
      @(negedge clk);
      if (stat_idle !== 1'b0) begin
        fail("stat_idle high while the list beat is outstanding");
      end
    end

    fill_valid = 1'b1;
    fill_tag = tag;
    fill_data = {192'd0, RESERVED_WORD};
    @(negedge clk);
    fill_valid = 1'b0;

    // The tile ends with an empty last beat
    rast_ready = 1'b1;
    guard = 0;
    while (rast_valid !== 1'b1 && guard < 50) begin
      if (stat_idle !== 1'b0) begin
        fail("stat_idle high before the tile's beat is taken");
      end
      @(negedge clk);
      guard++;
    end
    if (rast_valid !== 1'b1) begin
      fail("no raster beat");
    end else if (rast_tri !== EMPTY_LAST_BEAT) begin
      fail($sformatf("beat flags %h, expected an empty last beat", rast_tri[419:414]));
    end

    wait_for(stat_idle, 10, "stat_idle after the tile");
  endtask

  initial begin
    run(4);
    @(negedge clk);
    rst_n = 1'b1;

    busy_while_list_outstanding();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
