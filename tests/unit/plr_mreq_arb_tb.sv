// Unit testbench for plr_mreq_arb: request merge, tags, fairness and fill routing
`timescale 1ns/1ps
module plr_mreq_arb_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         lreq_valid = 1'b0;
  logic         lreq_ready;
  logic [34:0]  lreq_addr = '0;
  logic [1:0]   lreq_tag = '0;
  logic         vreq_valid = 1'b0;
  logic         vreq_ready;
  logic [34:0]  vreq_addr = '0;
  logic [3:0]   vreq_tag = '0;
  logic         mreq_valid;
  logic         mreq_ready = 1'b0;
  logic [34:0]  mreq_addr;
  logic [4:0]   mreq_tag;
  logic         fill_valid = 1'b0;
  logic [4:0]   fill_tag = '0;
  logic [255:0] fill_data = '0;
  logic         lfill_valid;
  logic [1:0]   lfill_tag;
  logic [255:0] lfill_data;
  logic         vfill_valid;
  logic [3:0]   vfill_tag;
  logic [255:0] vfill_data;
  logic         idle;

  plr_mreq_arb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (1'b0),
    .lreq_valid  (lreq_valid),
    .lreq_ready  (lreq_ready),
    .lreq_addr   (lreq_addr),
    .lreq_tag    (lreq_tag),
    .vreq_valid  (vreq_valid),
    .vreq_ready  (vreq_ready),
    .vreq_addr   (vreq_addr),
    .vreq_tag    (vreq_tag),
    .mreq_valid  (mreq_valid),
    .mreq_ready  (mreq_ready),
    .mreq_addr   (mreq_addr),
    .mreq_tag    (mreq_tag),
    .fill_valid  (fill_valid),
    .fill_tag    (fill_tag),
    .fill_data   (fill_data),
    .lfill_valid (lfill_valid),
    .lfill_tag   (lfill_tag),
    .lfill_data  (lfill_data),
    .vfill_valid (vfill_valid),
    .vfill_tag   (vfill_tag),
    .vfill_data  (vfill_data),
    .idle        (idle)
  );

  always #0.5 clk = ~clk;

  logic [39:0]  list_expected [$];
  logic [39:0]  vertex_expected [$];
  logic         running = 1'b0;
  logic         fill_pending = 1'b0;
  logic [4:0]   fill_pending_tag;
  logic [255:0] fill_pending_data;
  logic         stalled = 1'b0;
  logic [39:0]  stalled_request;
  bit           list_taken = 1'b0;
  bit           vertex_taken = 1'b0;
  bit           check_bypass = 1'b0;
  bit           bypass_due = 1'b0;
  int           list_percent = 50;
  int           vertex_percent = 50;
  int           ready_percent = 70;
  int           list_wait = 0;
  int           vertex_wait = 0;
  int           list_sent = 0;
  int           vertex_sent = 0;
  int           fills = 0;
  int           errors = 0;
  int           cycle = 0;

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    running <= rst_n;
  end

  always @(negedge clk) begin
    cycle++;

    // Checks on this cycle's outputs
    if (running) begin
      if (stalled && (!mreq_valid || {mreq_tag, mreq_addr} !== stalled_request)) begin
        fail("request changed before its transfer");
      end
      if (bypass_due && !mreq_valid) begin
        fail("lone request not sent in the next cycle");
      end
      if (fill_pending) begin
        if (fill_pending_tag[4]) begin
          if (!vfill_valid || lfill_valid || vfill_tag !== fill_pending_tag[3:0] || vfill_data !== fill_pending_data) begin
            fail("vertex fill not routed");
          end
        end else begin
          if (!lfill_valid || vfill_valid || lfill_tag !== fill_pending_tag[1:0] || lfill_data !== fill_pending_data) begin
            fail("list fill not routed");
          end
        end
      end else if (lfill_valid || vfill_valid) begin
        fail("fill without a return");
      end
      if (list_wait > 2 || vertex_wait > 2) begin
        fail("a source passed over more than twice");
      end
    end else if (mreq_valid || lfill_valid || vfill_valid) begin
      fail("valid high in reset");
    end

    // Stimulus for the coming edge
    if (!lreq_valid || list_taken) begin
      lreq_valid = ($urandom % 100) < list_percent;
      lreq_addr = {$urandom, $urandom};
      lreq_tag = $urandom;
    end
    if (!vreq_valid || vertex_taken) begin
      vreq_valid = ($urandom % 100) < vertex_percent;
      vreq_addr = {$urandom, $urandom};
      vreq_tag = $urandom;
    end
    mreq_ready = ($urandom % 100) < ready_percent;
    fill_valid = ($urandom % 100) < 50;
    fill_tag = ($urandom % 2) ? {1'b1, 4'($urandom)} : {3'b000, 2'($urandom)};
    for (int i = 0; i < 256; i += 32) begin
      fill_data[i +: 32] = $urandom;
    end

    // Transfers on the coming edge
    if (!rst_n) begin
      list_expected.delete();
      vertex_expected.delete();
    end
    list_taken = lreq_valid && lreq_ready && rst_n;
    vertex_taken = vreq_valid && vreq_ready && rst_n;
    bypass_due = check_bypass && list_taken && !mreq_valid;
    stalled = mreq_valid && !mreq_ready && rst_n;
    stalled_request = {mreq_tag, mreq_addr};
    fill_pending = fill_valid && rst_n;
    fill_pending_tag = fill_tag;
    fill_pending_data = fill_data;
    if (mreq_valid && mreq_ready && rst_n) begin
      if (mreq_tag[4]) begin
        if (vertex_expected.size() == 0 || vertex_expected[0] !== {1'b0, mreq_tag, mreq_addr}) begin
          fail("vertex request lost, repeated or out of order");
        end else begin
          void'(vertex_expected.pop_front());
        end
      end else begin
        if (mreq_tag[3:2] != 2'b00 || list_expected.size() == 0 || list_expected[0] !== {1'b0, mreq_tag, mreq_addr}) begin
          fail("list request lost, repeated or out of order");
        end else begin
          void'(list_expected.pop_front());
        end
      end
    end
    if (list_taken) begin
      list_expected.push_back({1'b0, 3'b000, lreq_tag, lreq_addr});
      list_sent++;
    end
    if (vertex_taken) begin
      vertex_expected.push_back({1'b0, 1'b1, vreq_tag, vreq_addr});
      vertex_sent++;
    end
    if (fill_pending) begin
      fills++;
    end
    // Grants to the other source while one waits
    if (!(lreq_valid && !list_taken && rst_n)) begin
      list_wait = 0;
    end else if (mreq_valid && mreq_ready && mreq_tag[4]) begin
      list_wait++;
    end
    if (!(vreq_valid && !vertex_taken && rst_n)) begin
      vertex_wait = 0;
    end else if (mreq_valid && mreq_ready && !mreq_tag[4]) begin
      vertex_wait++;
    end
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic set_reset(input logic value);
    @(posedge clk);
    #0.2;
    rst_n = value;
  endtask

  initial begin
    run(4);
    set_reset(1'b1);

    // One source alone goes straight through
    vertex_percent = 0;
    ready_percent = 100;
    check_bypass = 1'b1;
    run(300);
    check_bypass = 1'b0;

    // Both sources with a stalling fabric
    vertex_percent = 60;
    list_percent = 60;
    ready_percent = 60;
    run(3000);

    // Both sources always asking, fabric always ready
    vertex_percent = 100;
    list_percent = 100;
    ready_percent = 100;
    run(500);

    // Reset in mid traffic
    ready_percent = 30;
    run(50);
    set_reset(1'b0);
    run(16);
    set_reset(1'b1);
    ready_percent = 70;
    list_percent = 50;
    vertex_percent = 50;
    run(1000);
    list_percent = 0;
    vertex_percent = 0;
    run(20);

    if (list_expected.size() != 0 || vertex_expected.size() != 0) begin
      fail("requests left inside after the end");
    end
    if (errors == 0) begin
      $display("plr_mreq_arb_tb: %0d list, %0d vertex requests, %0d fills, BENCH PASS", list_sent, vertex_sent, fills);
    end else begin
      $display("plr_mreq_arb_tb: %0d errors, BENCH FAIL", errors);
    end
    $finish;
  end

endmodule
