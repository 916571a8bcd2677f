// Four-state reset run of plr_top: no control output unknown once a reset has been held for its minimum length
`timescale 1ns / 1ps

module plr_fourstate_tb;

  localparam int RST_CYCLES = 16;
  localparam int RST_AXI_EDGES = 8;
  localparam int WINDOW_CYCLES = 200;

  logic         clk = 1'b0;
  logic         clk_axi_en = 1'b0;
  logic         rst_n;
  logic         rst_axi_n;
  logic [7:0]   scan_out;
  logic         fab_req_valid;
  logic         fab_req_ready = 1'b1;
  logic [34:0]  fab_req_addr;
  logic [7:0]   fab_req_tag;
  logic         fab_rsp_valid = 1'b0;
  logic         fab_rsp_ready;
  logic [7:0]   fab_rsp_tag = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata = '0;
  logic         axi_bvalid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [11:0]  axi_araddr = '0;
  logic         axi_rvalid;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         irq;
  logic [3:0]   rast_valid;
  logic [419:0] rast_tri [4];
  logic         ft_in_valid = 1'b0;
  logic         ft_in_ready;
  logic [287:0] ft_in_data = '0;
  logic         ft_out_valid;
  logic [287:0] ft_out_data;

  plr_top dut (
    .clk           (clk),
    .clk_axi_en    (clk_axi_en),
    .rst_n         (rst_n),
    .rst_axi_n     (rst_axi_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .fab_req_valid (fab_req_valid),
    .fab_req_ready (fab_req_ready),
    .fab_req_addr  (fab_req_addr),
    .fab_req_tag   (fab_req_tag),
    .fab_rsp_valid (fab_rsp_valid),
    .fab_rsp_ready (fab_rsp_ready),
    .fab_rsp_tag   (fab_rsp_tag),
    .fab_rsp_data  (256'd0),
    .fab_rsp_err   (1'b0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (4'hF),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (1'b1),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (1'b1),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq           (irq),
    .rast0_valid   (rast_valid[0]),
    .rast0_ready   (1'b1),
    .rast0_tri     (rast_tri[0]),
    .rast1_valid   (rast_valid[1]),
    .rast1_ready   (1'b1),
    .rast1_tri     (rast_tri[1]),
    .rast2_valid   (rast_valid[2]),
    .rast2_ready   (1'b1),
    .rast2_tri     (rast_tri[2]),
    .rast3_valid   (rast_valid[3]),
    .rast3_ready   (1'b1),
    .rast3_tri     (rast_tri[3]),
    .ft_in_valid   (ft_in_valid),
    .ft_in_ready   (ft_in_ready),
    .ft_in_data    (ft_in_data),
    .ft_out_valid  (ft_out_valid),
    .ft_out_ready  (1'b1),
    .ft_out_data   (ft_out_data)
  );

  // clk, and clk_axi_en high in even cycles, so that the even clk edges are clk_axi edges
  always #0.5 clk = ~clk;

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_axi_en <= cycle[0];
  end

  // clk_axi edges that rise cleanly from 0, counted while rst_axi_n is low
  logic axi_clock_before = 1'b0;
  int   axi_edges = 0;

  always @(dut.clk_axi) begin
    if (axi_clock_before === 1'b0 && dut.clk_axi === 1'b1 && rst_axi_n === 1'b0) begin
      axi_edges++;
    end
    axi_clock_before = dut.clk_axi;
  end

  // Control outputs, checked in the middle of every cycle from the first release on
  wire [21:0] control = {fab_req_valid, fab_rsp_ready, axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, irq,
                         rast_valid, ft_in_ready, ft_out_valid, scan_out};

  function automatic string control_name(int position);
    string names [14];
    names = '{"fab_req_valid", "fab_rsp_ready", "axi_awready", "axi_wready", "axi_bvalid", "axi_arready", "axi_rvalid",
              "irq", "rast3_valid", "rast2_valid", "rast1_valid", "rast0_valid", "ft_in_ready", "ft_out_valid"};
    if (position < 8) begin
      return $sformatf("scan_out[%0d]", position);
    end
    return names[21 - position];
  endfunction

  bit checking = 1'b0;
  int checked = 0;
  int unknown = 0;
  int errors = 0;

  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ((^control) === 1'bx) begin
        unknown++;
        for (int position = 0; position < 22; position++) begin
          if (control[position] !== 1'b0 && control[position] !== 1'b1 && errors < 20) begin
            errors++;
            $display("ERROR cycle %0d: %s is %b", cycle, control_name(position), control[position]);
          end
        end
      end
    end
  end

  // Fabric: every read returns a zero beat two cycles later, so tiles read from the table are empty
  logic [7:0] return_tag [2];
  logic [1:0] return_due = '0;

  always @(posedge clk) begin
    return_due <= {return_due[0], fab_req_valid === 1'b1 && fab_req_ready};
    return_tag[0] <= fab_req_tag;
    return_tag[1] <= return_tag[0];
  end

  always @(negedge clk) begin
    fab_rsp_valid = return_due[1];
    fab_rsp_tag = return_tag[1];
  end

  // Feedthrough words in bursts, each held until the west edge takes it
  bit ft_taken = 1'b0;

  always @(negedge clk) begin
    if (ft_taken) begin
      ft_in_data = ft_in_data + 288'd1;
      ft_in_valid = cycle[3];
    end else if (!ft_in_valid) begin
      ft_in_valid = cycle[3];
    end
    ft_taken = ft_in_valid && ft_in_ready === 1'b1;
  end

  // AXI4-Lite accesses on clk_axi, with the inputs changed after its edge
  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(posedge dut.clk_axi);
    #0.2;
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    waited = 0;
    do begin
      @(posedge dut.clk_axi);
      waited++;
    end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < 20);
    #0.2;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (2) @(posedge dut.clk_axi);
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;
    @(posedge dut.clk_axi);
    #0.2;
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    waited = 0;
    do begin
      @(posedge dut.clk_axi);
      waited++;
    end while (axi_arready !== 1'b1 && waited < 20);
    #0.2;
    axi_arvalid = 1'b0;
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < 20) begin
      @(posedge dut.clk_axi);
      waited++;
    end
    data = axi_rdata;
  endtask

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // A draw of four empty tiles, with its DONE seen on irq
  task automatic start_draw();
    axi_write(12'h00C, 32'h2);
    axi_write(12'h008, 32'hE);
    axi_write(12'h028, 32'd4);
    axi_write(12'h004, 32'h1);
  endtask

  task automatic empty_draw();
    int waited;
    start_draw();
    waited = 0;
    while (irq !== 1'b1 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (irq !== 1'b1) begin
      fail("no DONE interrupt after a draw of four empty tiles");
    end
  endtask

  task automatic wait_walk();
    logic [31:0] status;
    int waited;
    waited = 0;
    do begin
      repeat (8) @(posedge clk);
      axi_read(12'h008, status);
      waited++;
    end while (status[0] !== 1'b1 && waited < 30);
    if (status[0] !== 1'b1) begin
      fail($sformatf("IDLE still low, STATUS %b", status));
    end
  endtask

  int released;

  initial begin
    // Power-up: both resets asserted, held for exactly their minimum lengths and released
    #0.2;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #0.2;
        rst_n = 1'b1;
      end
      begin
        wait (axi_edges == RST_AXI_EDGES);
        #0.2;
        rst_axi_n = 1'b1;
      end
    join
    checking = 1'b1;
    released = cycle;
    $display("FOURSTATE both resets released in cycle %0d", cycle);
    wait_walk();
    empty_draw();
    while (cycle < released + WINDOW_CYCLES) @(posedge clk);

    // rst_n alone, in the middle of the next draw
    start_draw();
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
    released = cycle;
    $display("FOURSTATE rst_n released in cycle %0d", cycle);
    wait_walk();
    empty_draw();
    while (cycle < released + WINDOW_CYCLES) @(posedge clk);

    // rst_axi_n alone
    #0.2;
    rst_axi_n = 1'b0;
    axi_edges = 0;
    wait (axi_edges == RST_AXI_EDGES);
    #0.2;
    rst_axi_n = 1'b1;
    released = cycle;
    $display("FOURSTATE rst_axi_n released in cycle %0d", cycle);
    wait_walk();
    empty_draw();
    while (cycle < released + WINDOW_CYCLES) @(posedge clk);

    $display("FOURSTATE %0d cycles checked, %0d with a control output unknown", checked, unknown);
    $display("FOURSTATE %s", (errors == 0) ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #5000;
    $display("ERROR watchdog");
    $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
