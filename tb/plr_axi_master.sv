// AXI4-Lite master on the SoC's 533 MHz clock, one access at a time, with the slave's handshake timing checked
module plr_axi_master
  import plr_axi_pkg::*;
  import plr_random_pkg::*;
  import plr_log_pkg::*;
(
  input  logic        drive_tick,
  input  logic        sample_tick,
  input  longint      cycle,
  input  logic        rst_axi_n,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [11:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [11:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp,
  input  logic        irq
);

  // Cycles of clk_axi after the release of rst_axi_n in which the slave may still hold its readies low
  localparam int RELEASE_CYCLES = 4;

  plr_random random;
  axi_op_t       queue [$];
  axi_result_t   results [int];
  axi_op_t       current;
  axi_result_t   result;
  bit        busy = 1'b0;
  int        next_id = 0;
  int        gap = 0;
  bit        aw_done = 1'b0;
  bit        w_done = 1'b0;
  bit        ar_done = 1'b0;
  bit        b_done = 1'b0;
  bit        r_done = 1'b0;
  bit        lower_aw = 1'b0;
  bit        lower_w = 1'b0;
  bit        lower_ar = 1'b0;
  int        aw_wait = 0;
  int        w_wait = 0;
  bit        b_waiting = 1'b0;
  bit        r_waiting = 1'b0;
  logic [1:0]  b_waiting_resp = '0;
  logic [33:0] r_waiting_word = '0;
  longint    b_due = -1;
  longint    r_due = -1;
  longint    released = 0;
  longint    last_write_edge = -1;
  bit        was_reset = 1'b1;

  // Knobs
  int bready_percent = 100;
  int rready_percent = 100;
  int gap_most = 0;

  initial begin
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
  end

  function void attach(logic [63:0] seed);
    random = new(seed);
  endfunction

  function int post(bit write, bit read, logic [11:0] waddr, logic [31:0] wdata, logic [3:0] wstrb, logic [11:0] raddr);
    axi_op_t op;
    op.id = next_id;
    op.write = write;
    op.read = read;
    op.waddr = waddr;
    op.wdata = wdata;
    op.wstrb = wstrb;
    op.raddr = raddr;
    op.aw_delay = 0;
    op.w_delay = 0;
    queue.push_back(op);
    next_id++;
    return op.id;
  endfunction

  task automatic collect(input int id, output axi_result_t answer);
    while (!results.exists(id)) begin
      @(posedge sample_tick);
    end
    answer = results[id];
    results.delete(id);
  endtask

  // A delay raises the address or the data that many SoC cycles after the start of the access
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb, output axi_result_t answer,
                       input int aw_delay = 0, input int w_delay = 0);
    int id;
    id = post(1'b1, 1'b0, addr, data, strb, '0);
    queue[$].aw_delay = aw_delay;
    queue[$].w_delay = w_delay;
    collect(id, answer);
  endtask

  task automatic read(input logic [11:0] addr, output axi_result_t answer);
    collect(post(1'b0, 1'b1, '0, '0, '0, addr), answer);
  endtask

  // Write and read presented in the same cycle
  task automatic write_read(input logic [11:0] waddr, input logic [31:0] data, input logic [3:0] strb, input logic [11:0] raddr,
                            output axi_result_t answer);
    collect(post(1'b1, 1'b1, waddr, data, strb, raddr), answer);
  endtask

  function void abort(int id);
    axi_result_t gone;
    gone.aborted = 1'b1;
    gone.bresp = '0;
    gone.rresp = '0;
    gone.rdata = '0;
    gone.write_edge = -1;
    gone.read_edge = -1;
    gone.irq_after_read = 1'b0;
    gone.done = cycle;
    results[id] = gone;
  endfunction

  always @(posedge drive_tick) begin
    if (!rst_axi_n) begin
      // The master is reset with the slave and gives up every access
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;
      if (busy) begin
        abort(current.id);
      end
      foreach (queue[i]) begin
        abort(queue[i].id);
      end
      queue.delete();
      busy = 1'b0;
      lower_aw = 1'b0;
      lower_w = 1'b0;
      lower_ar = 1'b0;
      aw_wait = 0;
      w_wait = 0;
      b_waiting = 1'b0;
      r_waiting = 1'b0;
      b_due = -1;
      r_due = -1;
      was_reset = 1'b1;
    end else if (random != null) begin
      if (was_reset) begin
        released = cycle;
        was_reset = 1'b0;
      end
      // A write apart shows the inverse of its address or data whenever that channel is not valid, so that the
      // slave must use what it took
      if (lower_aw) begin
        axi_awvalid = 1'b0;
        lower_aw = 1'b0;
        if (current.aw_delay != current.w_delay) begin
          axi_awaddr = ~current.waddr;
        end
      end
      if (lower_w) begin
        axi_wvalid = 1'b0;
        lower_w = 1'b0;
        if (current.aw_delay != current.w_delay) begin
          axi_wdata = ~current.wdata;
          axi_wstrb = ~current.wstrb;
        end
      end
      if (lower_ar) begin
        axi_arvalid = 1'b0;
        lower_ar = 1'b0;
      end
      if (aw_wait > 0) begin
        aw_wait--;
        axi_awvalid = aw_wait == 0;
        axi_awaddr = axi_awvalid ? current.waddr : ~current.waddr;
      end
      if (w_wait > 0) begin
        w_wait--;
        axi_wvalid = w_wait == 0;
        axi_wdata = axi_wvalid ? current.wdata : ~current.wdata;
        axi_wstrb = axi_wvalid ? current.wstrb : ~current.wstrb;
      end
      if (!busy && queue.size() > 0) begin
        if (gap > 0) begin
          gap--;
        end else begin
          current = queue.pop_front();
          busy = 1'b1;
          result.aborted = 1'b0;
          result.bresp = '0;
          result.rresp = '0;
          result.rdata = '0;
          result.write_edge = -1;
          result.read_edge = -1;
          result.irq_after_read = 1'b0;
          aw_done = !current.write;
          w_done = !current.write;
          b_done = !current.write;
          ar_done = !current.read;
          r_done = !current.read;
          if (current.write) begin
            aw_wait = current.aw_delay;
            w_wait = current.w_delay;
            axi_awvalid = aw_wait == 0;
            axi_awaddr = axi_awvalid ? current.waddr : ~current.waddr;
            axi_wvalid = w_wait == 0;
            axi_wdata = axi_wvalid ? current.wdata : ~current.wdata;
            axi_wstrb = axi_wvalid ? current.wstrb : ~current.wstrb;
          end
          if (current.read) begin
            axi_arvalid = 1'b1;
            axi_araddr = current.raddr;
          end
        end
      end
      axi_bready = random.chance(bready_percent);
      axi_rready = random.chance(rready_percent);
    end
  end

  always @(posedge sample_tick) begin
    if (rst_axi_n && random != null) begin
      bit settled;
      settled = cycle >= released + 2 * RELEASE_CYCLES;

      // Address and data
      if (axi_awvalid && axi_wvalid && settled) begin
        if (axi_awready !== axi_wready) begin
          plr_log::error($sformatf("axi: awready %0b and wready %0b differ with both valid", axi_awready, axi_wready));
        end
        if (!axi_bvalid && !(axi_awready && axi_wready)) begin
          plr_log::error($sformatf("axi: write to %h not taken with no write response waiting", axi_awaddr));
        end
      end
      if (axi_awvalid && !axi_wvalid && settled && !axi_bvalid && !axi_awready) begin
        plr_log::error($sformatf("axi: write address %h alone not taken with no write response waiting", axi_awaddr));
      end
      if (axi_wvalid && !axi_awvalid && settled && !axi_bvalid && !axi_wready) begin
        plr_log::error($sformatf("axi: write data %h alone not taken with no write response waiting", axi_wdata));
      end
      if (axi_arvalid && settled && !axi_rvalid && !axi_arready) begin
        plr_log::error($sformatf("axi: read of %h not taken with no read data waiting", axi_araddr));
      end
      if (axi_awvalid && axi_awready) begin
        aw_done = 1'b1;
        lower_aw = 1'b1;
      end
      if (axi_wvalid && axi_wready) begin
        w_done = 1'b1;
        lower_w = 1'b1;
      end
      if (busy && current.write && (lower_aw || lower_w) && aw_done && w_done && result.write_edge < 0) begin
        result.write_edge = cycle + 2;
        last_write_edge = cycle + 2;
        b_due = cycle + 2;
      end
      if (axi_arvalid && axi_arready) begin
        ar_done = 1'b1;
        lower_ar = 1'b1;
        result.read_edge = cycle + 2;
        r_due = cycle + 2;
      end

      // Write response
      if (b_waiting && (!axi_bvalid || axi_bresp !== b_waiting_resp)) begin
        plr_log::error("axi: write response changed or withdrawn before its transfer");
      end
      if (cycle == b_due) begin
        b_due = -1;
        if (!axi_bvalid) begin
          plr_log::error($sformatf("axi: bvalid did not rise in the clk_axi cycle after the write to %h", current.waddr));
        end
      end
      if (axi_bvalid) begin
        if (!busy || !current.write || result.write_edge < 0 || result.write_edge > cycle || b_done) begin
          plr_log::error("axi: bvalid with no write waiting for it");
        end else if (axi_bready) begin
          b_done = 1'b1;
          result.bresp = axi_bresp;
        end
      end
      b_waiting = axi_bvalid && !axi_bready;
      b_waiting_resp = axi_bresp;

      // Read data
      if (r_waiting && (!axi_rvalid || {axi_rresp, axi_rdata} !== r_waiting_word)) begin
        plr_log::error("axi: read data changed or withdrawn before its transfer");
      end
      if (cycle == r_due) begin
        r_due = -1;
        result.irq_after_read = irq;
        if (!axi_rvalid) begin
          plr_log::error($sformatf("axi: rvalid did not rise in the clk_axi cycle after the read of %h", current.raddr));
        end
      end
      if (axi_rvalid) begin
        if (!busy || !current.read || result.read_edge < 0 || result.read_edge > cycle || r_done) begin
          plr_log::error("axi: rvalid with no read waiting for it");
        end else if (axi_rready) begin
          r_done = 1'b1;
          result.rresp = axi_rresp;
          result.rdata = axi_rdata;
        end
      end
      r_waiting = axi_rvalid && !axi_rready;
      r_waiting_word = {axi_rresp, axi_rdata};

      if (busy && aw_done && w_done && ar_done && b_done && r_done) begin
        result.done = cycle;
        results[current.id] = result;
        busy = 1'b0;
        gap = random.below(gap_most + 1);
      end
    end
  end

endmodule
