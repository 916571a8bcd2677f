// Top level: clk_axi transfers (START, DONE, FAB_ERR, IDLE), resets of each domain alone,
// and short draws of empty tiles, which need no slice traffic beyond the job and one beat.
// +phase=0 or +phase=1 selects the clk cycles in which clk_axi_en is high.
`timescale 1ns / 1ps

module plr_top_tb;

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

  plr_top dut (.*);

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] IRQ_EN = 12'h00C;
  localparam logic [11:0] TILE_BASE_LO = 12'h010;
  localparam logic [11:0] TILE_BASE_HI = 12'h014;
  localparam logic [11:0] TILE_COUNT = 12'h028;
  localparam logic [11:0] TILES_DONE = 12'h034;
  localparam logic [11:0] FAB_ERR_COUNT = 12'h038;
  localparam logic [11:0] BUSY_CYCLES = 12'h044;
  localparam logic [31:0] IDLE = 32'h1;
  localparam logic [31:0] DONE = 32'h2;
  localparam logic [31:0] FAB_ERR = 32'h4;
  localparam logic [31:0] START_ERR = 32'h8;

  int errors = 0;
  int phase = 0;
  int clk_cycle = 0;

  // clk, and clk_axi_en high in every other cycle
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
    clk_axi_en <= ((clk_cycle + 1 + phase) % 2) == 0;
  end

  // The master's clock edges: a clk edge after a cycle with clk_axi_en high
  logic master_enable;
  event master_edge;

  always @(posedge clk) begin
    master_enable <= clk_axi_en;
  end

  always @(posedge clk) begin
    if (master_enable) begin
      ->master_edge;
    end
  end

  // START and invalidation pulses seen inside the clk domain
  int starts_seen = 0;
  int invalidates_seen = 0;

  always @(posedge clk) begin
    starts_seen <= starts_seen + int'(dut.start_clk);
    invalidates_seen <= invalidates_seen + int'(dut.ic_invalidate);
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endtask

  // AXI master: drives half a clk cycle after its edge, samples just before the next
  task automatic master_cycle();
    @(master_edge);
    @(negedge clk);
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    int wait_cycles;
    master_cycle();
    axi_awvalid = 1'b1;
    axi_awaddr = addr;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hf;
    axi_bready = 1'b1;
    wait_cycles = 0;
    while (!(axi_awready && axi_wready) && wait_cycles < 100) begin
      master_cycle();
      wait_cycles++;
    end
    master_cycle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    while (!axi_bvalid && wait_cycles < 100) begin
      master_cycle();
      wait_cycles++;
    end
    if (wait_cycles >= 100) begin
      fail($sformatf("write %h timed out", addr));
    end
    master_cycle();
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    int wait_cycles;
    master_cycle();
    axi_arvalid = 1'b1;
    axi_araddr = addr;
    axi_rready = 1'b1;
    wait_cycles = 0;
    while (!axi_arready && wait_cycles < 100) begin
      master_cycle();
      wait_cycles++;
    end
    master_cycle();
    axi_arvalid = 1'b0;
    while (!axi_rvalid && wait_cycles < 100) begin
      master_cycle();
      wait_cycles++;
    end
    if (wait_cycles >= 100) begin
      fail($sformatf("read %h timed out", addr));
    end
    data = axi_rdata;
    master_cycle();
  endtask

  task automatic expect_status(input logic [31:0] value, input string when);
    logic [31:0] data;
    axi_read(STATUS, data);
    if (data !== value) begin
      fail($sformatf("%s: STATUS %h, expected %h", when, data, value));
    end
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] value, input string when);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", when, addr, data, value));
    end
  endtask

  task automatic wait_status_bit(input logic [31:0] bits, input int limit, input string when);
    logic [31:0] data;
    int tries;
    tries = 0;
    data = '0;
    while ((data & bits) != bits && tries < limit) begin
      axi_read(STATUS, data);
      tries++;
    end
    if ((data & bits) != bits) begin
      fail($sformatf("%s: STATUS bits %h never set", when, bits));
    end
  endtask

  // Fabric: tile-table reads return empty tiles after a random latency
  typedef struct packed {
    logic [34:0] addr;
    logic [7:0]  tag;
    int          due;
  } read_t;

  read_t reads [$];
  logic [34:0] tile_base;
  int          error_returns;

  always @(negedge clk) begin
    fab_req_ready = $urandom_range(0, 3) != 0;
    fab_rsp_valid = 1'b0;
    fab_rsp_err = 1'b0;
    if (!rst_n) begin
      reads.delete();
    end else if (reads.size() > 0 && reads[0].due <= clk_cycle) begin
      read_t read;
      read = reads.pop_front();
      fab_rsp_valid = 1'b1;
      fab_rsp_tag = read.tag;
      for (int j = 0; j < 4; j++) begin
        fab_rsp_data[64 * j +: 64] = {16'd0, 13'd0, 35'(read.addr * 4 + 35'(j))};
      end
      if (error_returns > 0) begin
        fab_rsp_err = 1'b1;
        error_returns--;
      end
    end
  end

  always @(posedge clk) begin
    if (fab_req_valid && fab_req_ready) begin
      read_t read;
      if (fab_req_tag[7:6] != 2'b11) begin
        fail($sformatf("unexpected fabric request tag %h", fab_req_tag));
      end
      read.addr = fab_req_addr;
      read.tag = fab_req_tag;
      read.due = clk_cycle + 4 + $urandom_range(0, 12);
      reads.push_back(read);
    end
  end

  // Raster pipes take beats at random
  int last_beats = 0;

  always @(negedge clk) begin
    rast0_ready = $urandom_range(0, 1);
    rast1_ready = $urandom_range(0, 1);
    rast2_ready = $urandom_range(0, 1);
    rast3_ready = $urandom_range(0, 1);
  end

  always @(posedge clk) begin
    last_beats <= last_beats + int'(rast0_valid & rast0_ready & rast0_tri[414]) +
                  int'(rast1_valid & rast1_ready & rast1_tri[414]) + int'(rast2_valid & rast2_ready & rast2_tri[414]) +
                  int'(rast3_valid & rast3_ready & rast3_tri[414]);
  end

  // One draw, started while idle, with its DONE, counters and one START in the clk domain
  task automatic run_draw(input int tiles, input string when);
    logic [31:0] data;
    int starts_before;
    int beats_before;
    starts_before = starts_seen;
    beats_before = last_beats;
    axi_write(TILE_COUNT, 32'(tiles));
    axi_write(STATUS, DONE | FAB_ERR | START_ERR);
    expect_status(IDLE, {when, ", before START"});
    axi_write(CTRL, 32'h1);
    axi_read(STATUS, data);
    if (data[0] !== 1'b0) begin
      fail({when, ": IDLE still set after START"});
    end
    wait_status_bit(DONE | IDLE, 400, when);
    if (starts_seen != starts_before + 1) begin
      fail($sformatf("%s: %0d START pulses in the clk domain", when, starts_seen - starts_before));
    end
    expect_register(TILES_DONE, 32'(tiles), when);
    if (last_beats != beats_before + tiles) begin
      fail($sformatf("%s: %0d last beats, expected %0d", when, last_beats - beats_before, tiles));
    end
    axi_read(BUSY_CYCLES, data);
    if (data < 64) begin
      fail($sformatf("%s: BUSY_CYCLES %0d shorter than the invalidation", when, data));
    end
  endtask

  initial begin
    logic [31:0] data;
    int starts_before;
    int low_cycles;

    if (!$value$plusargs("phase=%d", phase)) begin
      phase = 0;
    end
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    rst_axi_n = 1'b0;
    clk_axi_en = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    fab_rsp_tag = '0;
    fab_rsp_data = '0;
    ft_in_valid = 1'b0;
    ft_in_data = '0;
    ft_out_ready = 1'b1;
    error_returns = 0;

    // Both resets, then IDLE only after the 64-cycle walk
    repeat (20) @(posedge clk);
    if (fab_rsp_ready !== 1'b0 || fab_req_valid !== 1'b0 || axi_awready !== 1'b0 || axi_arready !== 1'b0) begin
      fail("ports active in reset");
    end
    #0.3;
    rst_axi_n = 1'b1;
    rst_n = 1'b1;
    low_cycles = 0;
    while (!dut.draw_idle && low_cycles < 200) begin
      @(posedge clk);
      low_cycles++;
    end
    if (low_cycles < 64) begin
      fail($sformatf("IDLE after %0d cycles, before the walk could end", low_cycles));
    end
    expect_status(IDLE, "after reset");

    // TILE_COUNT of 0, with DONE and its interrupt
    axi_write(IRQ_EN, DONE);
    run_draw(0, "empty draw");
    if (!irq) begin
      fail("irq low with DONE enabled");
    end
    axi_write(STATUS, DONE);
    master_cycle();
    master_cycle();
    if (irq) begin
      fail("irq high after DONE was cleared");
    end
    axi_write(IRQ_EN, 32'h0);

    // Tiles through the four slices, and a second START during the draw
    tile_base = 35'h1_2345_6780 >> 5;
    axi_write(TILE_BASE_LO, {tile_base[26:0], 5'd0});
    axi_write(TILE_BASE_HI, {24'd0, tile_base[34:27]});
    starts_before = starts_seen;
    axi_write(TILE_COUNT, 32'd23);
    axi_write(CTRL, 32'h1);
    axi_write(CTRL, 32'h1);
    wait_status_bit(DONE | IDLE | START_ERR, 600, "draw with a second START");
    if (starts_seen != starts_before + 1 || invalidates_seen != starts_seen) begin
      fail($sformatf("second START: %0d clk pulses, %0d invalidations", starts_seen - starts_before,
                     invalidates_seen));
    end
    expect_register(TILES_DONE, 32'd23, "draw of 23 tiles");
    run_draw(9, "draw of 9 tiles");

    // START, then STATUS read and a second START as early as the channels allow
    axi_write(STATUS, DONE | START_ERR);
    axi_write(TILE_COUNT, 32'd5);
    starts_before = starts_seen;
    master_cycle();
    axi_awvalid = 1'b1;
    axi_awaddr = CTRL;
    axi_wvalid = 1'b1;
    axi_wdata = 32'h1;
    axi_wstrb = 4'hf;
    axi_bready = 1'b1;
    if (!(axi_awready && axi_wready && axi_arready)) begin
      fail("channels not ready before the fast START");
    end
    master_cycle();
    axi_arvalid = 1'b1;
    axi_araddr = STATUS;
    axi_rready = 1'b1;
    master_cycle();
    axi_arvalid = 1'b0;
    if (!axi_rvalid || axi_rdata[0] !== 1'b0) begin
      fail($sformatf("STATUS read in the cycle after START shows %h", axi_rdata));
    end
    if (!(axi_awready && axi_wready)) begin
      fail("write channel not open for the second START");
    end
    master_cycle();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    repeat (2) master_cycle();
    axi_read(STATUS, data);
    if (data[3] !== 1'b1) begin
      fail($sformatf("second START two cycles after the first: STATUS %h without START_ERR", data));
    end
    wait_status_bit(DONE | IDLE, 600, "fast second START");
    if (starts_seen != starts_before + 1) begin
      fail($sformatf("fast second START: %0d START pulses in the clk domain", starts_seen - starts_before));
    end

    // A fabric error is counted and flagged
    error_returns = 1;
    run_draw(4, "draw with a fabric error");
    expect_register(FAB_ERR_COUNT, 32'd1, "fabric error");
    wait_status_bit(FAB_ERR, 4, "fabric error");

    // rst_axi_n alone during a draw: registers reset, the draw goes on, DONE arrives after release
    axi_write(STATUS, DONE | FAB_ERR | START_ERR);
    axi_write(TILE_COUNT, 32'd40);
    axi_write(CTRL, 32'h1);
    repeat (30) @(posedge clk);
    #0.3;
    rst_axi_n = 1'b0;
    #0.1;
    if (irq || axi_awready || axi_arready) begin
      fail("AXI outputs high at rst_axi_n");
    end
    repeat (20) @(posedge clk);
    #0.3;
    rst_axi_n = 1'b1;
    expect_register(TILE_COUNT, 32'd0, "after rst_axi_n");
    wait_status_bit(DONE | IDLE, 600, "draw through rst_axi_n");
    expect_register(TILES_DONE, 32'd40, "draw through rst_axi_n");

    // rst_n alone: draw aborted, registers kept, STATUS kept, counters 0, IDLE after the walk
    axi_write(STATUS, DONE);
    axi_write(TILE_COUNT, 32'd60);
    axi_write(CTRL, 32'h1);
    repeat (40) @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    if (fab_rsp_ready !== 1'b0 || fab_req_valid !== 1'b0) begin
      fail("fabric port active during rst_n");
    end
    // START during the reset is refused
    axi_write(CTRL, 32'h1);
    expect_status(START_ERR, "START during rst_n");
    expect_register(TILE_COUNT, 32'd60, "during rst_n");
    expect_register(TILES_DONE, 32'd0, "during rst_n");
    @(negedge clk);
    rst_n = 1'b1;
    low_cycles = 0;
    while (!fab_rsp_ready) begin
      @(posedge clk);
      #0.1;
      low_cycles++;
    end
    expect_status(START_ERR, "walk after rst_n");
    wait_status_bit(IDLE, 200, "after rst_n");
    expect_status(START_ERR | IDLE, "after rst_n");
    axi_write(STATUS, START_ERR);
    run_draw(6, "draw after rst_n");

    // START caught by rst_axi_n in each clk cycle after the write: still exactly one START
    for (int offset = 0; offset < 4; offset++) begin
      axi_write(TILE_COUNT, 32'd2);
      axi_write(STATUS, DONE);
      starts_before = starts_seen;
      master_cycle();
      axi_awvalid = 1'b1;
      axi_awaddr = CTRL;
      axi_wvalid = 1'b1;
      axi_wdata = 32'h1;
      axi_wstrb = 4'hf;
      axi_bready = 1'b1;
      master_cycle();
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      repeat (offset) @(posedge clk);
      #0.2;
      rst_axi_n = 1'b0;
      repeat (20) @(posedge clk);
      #0.3;
      rst_axi_n = 1'b1;
      repeat (300) @(posedge clk);
      if (starts_seen != starts_before + 1 || !dut.draw_idle) begin
        fail($sformatf("rst_axi_n %0d cycles after START: %0d START pulses", offset, starts_seen - starts_before));
      end
    end

    if (errors == 0) begin
      $display("clk_axi_en phase %0d", phase);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: phase %0d, %0d errors", phase, errors);
    end
    $finish;
  end

  initial begin
    #300000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
