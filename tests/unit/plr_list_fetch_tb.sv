// Unit testbench for plr_list_fetch with the list buffer: beat requests,
// landing slots, out-of-order returns, ring order and back-pressure
`timescale 1ns/1ps
module plr_list_fetch_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         job_valid = 1'b0;
  logic         job_ready;
  logic [34:0]  job_list_addr = '0;
  logic [15:0]  job_list_words = '0;
  logic         tile_valid;
  logic         tile_ready = 1'b0;
  logic [15:0]  tile_words;
  logic         lreq_valid;
  logic         lreq_ready = 1'b0;
  logic [34:0]  lreq_addr;
  logic [1:0]   lreq_tag;
  logic         lfill_valid = 1'b0;
  logic [1:0]   lfill_tag = '0;
  logic [255:0] lfill_data = '0;
  logic         list_wen;
  logic [6:0]   list_waddr;
  logic [63:0]  list_wdata;
  logic [7:0]   list_written;
  logic         list_free = 1'b0;
  logic         idle;
  logic         list_ren = 1'b0;
  logic [6:0]   list_raddr = '0;
  logic [63:0]  list_rdata;

  plr_list_fetch dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (1'b0),
    .job_valid      (job_valid),
    .job_ready      (job_ready),
    .job_list_addr  (job_list_addr),
    .job_list_words (job_list_words),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_words     (tile_words),
    .lreq_valid     (lreq_valid),
    .lreq_ready     (lreq_ready),
    .lreq_addr      (lreq_addr),
    .lreq_tag       (lreq_tag),
    .lfill_valid    (lfill_valid),
    .lfill_tag      (lfill_tag),
    .lfill_data     (lfill_data),
    .list_wen       (list_wen),
    .list_waddr     (list_waddr),
    .list_wdata     (list_wdata),
    .list_written   (list_written),
    .list_free      (list_free),
    .idle           (idle)
  );

  plr_rf_128x64 u_list_buffer (
    .clk   (clk),
    .ren   (list_ren),
    .raddr (list_raddr),
    .rdata (list_rdata),
    .wen   (list_wen),
    .waddr (list_waddr),
    .wdata (list_wdata),
    .wmask ({64{1'b1}})
  );

  always #0.5 clk = ~clk;

  // List memory: a word is a hash of its word address
  function automatic logic [63:0] list_word(input logic [39:0] word_address);
    logic [31:0] low;
    low = word_address[31:0] * 32'h9E37_79B1;
    return {word_address[31:0] ^ 32'h5A5A_C3C3, low};
  endfunction

  typedef struct {
    logic [1:0]  tag;
    logic [34:0] addr;
    int          due;
  } read_t;

  logic [63:0]  words_expected [$];
  logic [15:0]  lengths_expected [$];
  logic [34:0]  beats_expected [$];
  read_t        outstanding [$];
  logic         running = 1'b0;
  logic         job_taken = 1'b0;
  logic         stalled = 1'b0;
  logic [36:0]  stalled_request;
  logic         read_pending = 1'b0;
  logic [7:0]   read_pointer = '0;
  int           words_left = 0;
  int           job_percent = 50;
  int           ready_percent = 80;
  int           consume_percent = 100;
  int           latency_max = 20;
  int           long_tiles = 10;
  int           jobs = 0;
  int           words_checked = 0;
  int           tiles_checked = 0;
  int           max_outstanding = 0;
  int           errors = 0;
  int           cycle = 0;
  bit           feed = 1'b1;

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  always @(posedge clk) begin
    running <= rst_n;
  end

  // Read data of the previous cycle's read
  always @(negedge clk) begin
    if (read_pending && running) begin
      if (words_expected.size() == 0) begin
        fail("word read that was never expected");
      end else begin
        if (list_rdata !== words_expected[0]) begin
          fail($sformatf("list word %h, expected %h", list_rdata, words_expected[0]));
        end
        void'(words_expected.pop_front());
        words_checked++;
      end
    end
  end

  always @(negedge clk) begin
    cycle++;
    #0.1;

    // Request register checks
    if (running) begin
      if (stalled && (!lreq_valid || {lreq_tag, lreq_addr} !== stalled_request)) begin
        fail("request changed before its transfer");
      end
    end else if (lreq_valid || list_wen || tile_valid) begin
      fail("valid high in reset");
    end

    // Jobs
    if (!job_valid || job_taken) begin
      job_valid = feed && (($urandom % 100) < job_percent);
      job_list_addr = {$urandom, $urandom};
      case ($urandom % 8)
        0: job_list_words = 16'd0;
        1: job_list_words = 16'(1 + $urandom % 4);
        2: job_list_words = (($urandom % 100) < long_tiles) ? 16'(150 + $urandom % 300) : 16'(4 + $urandom % 8);
        default: job_list_words = 16'($urandom % 40);
      endcase
    end

    // Fabric: one return a cycle, in any order, after a random latency
    lreq_ready = ($urandom % 100) < ready_percent;
    lfill_valid = 1'b0;
    if (outstanding.size() != 0) begin
      int pick;
      pick = $urandom % outstanding.size();
      if (outstanding[pick].due <= cycle) begin
        lfill_valid = 1'b1;
        lfill_tag = outstanding[pick].tag;
        for (int j = 0; j < 4; j++) begin
          lfill_data[64 * j +: 64] = list_word({outstanding[pick].addr, 2'(j)});
        end
        outstanding.delete(pick);
      end
    end

    // Consumer in place of the range expander
    tile_ready = (words_left == 0) && (($urandom % 100) < 80);
    list_ren = (words_left != 0) && (list_written != read_pointer) && (($urandom % 100) < consume_percent);
    list_raddr = read_pointer[6:0];

    // Transfers on the coming edge
    if (!rst_n) begin
      words_expected.delete();
      lengths_expected.delete();
      beats_expected.delete();
      outstanding.delete();
      lfill_valid = 1'b0;
      list_ren = 1'b0;
      tile_ready = 1'b0;
      words_left = 0;
    end
    job_taken = job_valid && job_ready && rst_n;
    stalled = lreq_valid && !lreq_ready && rst_n;
    stalled_request = {lreq_tag, lreq_addr};
    if (job_taken) begin
      jobs++;
      lengths_expected.push_back(job_list_words);
      for (int w = 0; w < job_list_words; w++) begin
        words_expected.push_back(list_word({job_list_addr, 2'b00} + 40'(w)));
      end
      for (int b = 0; b < (job_list_words + 3) / 4; b++) begin
        beats_expected.push_back(job_list_addr + 35'(b));
      end
    end
    if (lreq_valid && lreq_ready && rst_n) begin
      read_t read;
      foreach (outstanding[i]) begin
        if (outstanding[i].tag == lreq_tag) begin
          fail("tag reused while its read is outstanding");
        end
      end
      if (beats_expected.size() == 0 || lreq_addr !== beats_expected[0]) begin
        fail("beat address out of order");
      end else begin
        void'(beats_expected.pop_front());
      end
      read.tag = lreq_tag;
      read.addr = lreq_addr;
      read.due = cycle + 1 + int'($urandom % latency_max);
      outstanding.push_back(read);
      if (outstanding.size() > max_outstanding) begin
        max_outstanding = outstanding.size();
      end
      if (outstanding.size() > 4) begin
        fail("more than four reads outstanding");
      end
    end
    if (tile_valid && tile_ready && rst_n) begin
      if (lengths_expected.size() == 0 || tile_words !== lengths_expected[0]) begin
        fail("tile length out of order");
      end else begin
        void'(lengths_expected.pop_front());
      end
      words_left = tile_words;
      tiles_checked++;
    end else if (list_ren) begin
      words_left--;
    end
    read_pending = list_ren;
    list_free = list_ren;
    if (!rst_n) begin
      read_pointer = 8'd0;
    end else begin
      read_pointer = read_pointer + 8'(list_ren);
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

  task automatic drain();
    feed = 1'b0;
    run(3000);
    feed = 1'b1;
  endtask

  initial begin
    run(4);
    set_reset(1'b1);

    // Mixed tiles, quick fabric
    latency_max = 4;
    run(3000);

    // Slow fabric returning out of order
    latency_max = 40;
    run(4000);

    // Slow consumer, so the ring fills and stops the fetch
    consume_percent = 10;
    long_tiles = 60;
    run(4000);
    consume_percent = 100;
    long_tiles = 10;
    drain();
    if (!idle) begin
      fail("not idle after the tiles drained");
    end

    // Reset in mid traffic, then a job in the first cycle after it
    job_percent = 100;
    run(200);
    set_reset(1'b0);
    run(16);
    set_reset(1'b1);
    run(3000);
    drain();

    if (words_expected.size() != 0 || lengths_expected.size() != 0) begin
      fail("words or tiles left over");
    end
    if (!idle) begin
      fail("not idle at the end");
    end
    if (max_outstanding != 4) begin
      fail($sformatf("at most %0d reads outstanding, four expected", max_outstanding));
    end
    if (errors == 0) begin
      $display("plr_list_fetch_tb: %0d jobs, %0d tiles, %0d words checked, BENCH PASS", jobs, tiles_checked, words_checked);
    end else begin
      $display("plr_list_fetch_tb: %0d errors, BENCH FAIL", errors);
    end
    $finish;
  end

endmodule
