// Unit testbench for plr_range_expand with the list buffer: word expansion,
// last and empty beats, ring reads, and one ID a cycle on single-primitive lists
`timescale 1ns/1ps
module plr_range_expand_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        tile_valid = 1'b0;
  logic        tile_ready;
  logic [15:0] tile_words = '0;
  logic [7:0]  list_written = '0;
  logic        list_ren;
  logic [6:0]  list_raddr;
  logic [63:0] list_rdata;
  logic        list_free;
  logic        id_valid;
  logic        id_ready = 1'b0;
  logic [15:0] id;
  logic        id_last;
  logic        id_empty;
  logic        idle;
  logic        list_wen = 1'b0;
  logic [6:0]  list_waddr = '0;
  logic [63:0] list_wdata = '0;

  plr_range_expand dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .tile_valid   (tile_valid),
    .tile_ready   (tile_ready),
    .tile_words   (tile_words),
    .list_written (list_written),
    .list_ren     (list_ren),
    .list_raddr   (list_raddr),
    .list_rdata   (list_rdata),
    .list_free    (list_free),
    .id_valid     (id_valid),
    .id_ready     (id_ready),
    .id           (id),
    .id_last      (id_last),
    .id_empty     (id_empty),
    .idle         (idle)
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

  // Beat as the interface specification defines it: {empty, last, id}
  logic [17:0] beats_expected [$];
  logic [15:0] tiles_queued [$];
  logic [63:0] words_queued [$];
  logic        running = 1'b0;
  logic        tile_taken = 1'b0;
  logic        stalled = 1'b0;
  logic [17:0] stalled_beat;
  int          ring_used = 0;
  int          write_percent = 100;
  int          ready_percent = 100;
  int          tile_percent = 100;
  int          beats = 0;
  int          tiles = 0;
  int          first_id_cycle = 0;
  int          last_id_cycle = 0;
  int          errors = 0;
  int          cycle = 0;

  task automatic fail(input string message);
    $display("FAIL cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // Expected beats of one tile
  task automatic add_tile(input logic [63:0] words [$]);
    int emitted;
    logic [15:0] first;
    logic [15:0] count;
    logic [31:0] mask;
    tiles_queued.push_back(16'(words.size()));
    emitted = 0;
    foreach (words[w]) begin
      words_queued.push_back(words[w]);
      emitted = 0;
      first = words[w][15:0];
      count = words[w][47:32];
      mask = words[w][31:0];
      if (words[w][63:62] == 2'b00) begin
        for (int i = 0; i < count; i++) begin
          beats_expected.push_back({1'b0, 1'b0, 16'(first + 16'(i))});
          emitted++;
        end
      end else if (words[w][63:62] == 2'b01) begin
        for (int i = 0; i < 32; i++) begin
          if (mask[i]) begin
            beats_expected.push_back({1'b0, 1'b0, 16'(count + 16'(i))});
            emitted++;
          end
        end
      end
    end
    if (words.size() != 0 && emitted != 0) begin
      beats_expected[beats_expected.size() - 1][16] = 1'b1;
    end else begin
      beats_expected.push_back({1'b1, 1'b1, 16'd0});
    end
  endtask

  function automatic logic [63:0] random_word(input int kind);
    logic [63:0] word;
    word = {$urandom, $urandom};
    case (kind)
      0: word = {2'b00, word[61:48], 16'($urandom % 6), word[31:0]};
      1: word = {2'b00, word[61:48], 16'($urandom % 60), word[31:0]};
      2: word = {2'b00, word[61:48], 16'd1, word[31:0]};
      3: word = {2'b01, word[61:0]};
      4: word = {2'b01, word[61:32], 32'd1 << ($urandom % 32)};
      5: word = {2'b01, word[61:32], 32'd0};
      6: word = {2'b01, word[61:32], 32'hFFFF_FFFF};
      7: word = {2'b00, word[61:48], 16'd0, word[31:0]};
      8: word = {1'b1, word[62:0]};
      default: word = {2'b01, word[61:32], word[31:0] & {$urandom, $urandom}[31:0]};
    endcase
    return word;
  endfunction

  task automatic add_random_tile();
    logic [63:0] words [$];
    int length;
    int kind;
    case ($urandom % 6)
      0: length = 0;
      1: length = 1;
      2: length = 2 + $urandom % 200;
      default: length = 2 + $urandom % 12;
    endcase
    for (int w = 0; w < length; w++) begin
      kind = $urandom % 10;
      words.push_back(random_word(kind));
    end
    add_tile(words);
  endtask

  task automatic add_single_tile(input int length);
    logic [63:0] words [$];
    for (int w = 0; w < length; w++) begin
      words.push_back(random_word((w % 3 == 0) ? 4 : 2));
    end
    add_tile(words);
  endtask

  always @(posedge clk) begin
    running <= rst_n;
  end

  // The bench writes the ring as the list fetch does: the count moves on the write edge
  always @(posedge clk) begin
    #0.05;
    if (!running) begin
      list_written = 8'd0;
    end else if (list_wen) begin
      list_written = list_written + 8'd1;
    end
  end

  always @(negedge clk) begin
    cycle++;

    // Output register checks
    if (running) begin
      if (stalled && (!id_valid || {id_empty, id_last, id} !== stalled_beat)) begin
        fail("beat changed before its transfer");
      end
      if (list_free) begin
        ring_used--;
      end
    end else if (id_valid || list_ren) begin
      fail("valid or read in reset");
    end

    // Tile lengths and ring writes
    if (!tile_valid || tile_taken) begin
      tile_valid = 1'b0;
      if (tiles_queued.size() != 0 && ($urandom % 100) < tile_percent) begin
        tile_valid = 1'b1;
        tile_words = tiles_queued.pop_front();
      end
    end
    list_wen = 1'b0;
    if (words_queued.size() != 0 && ring_used < 128 && ($urandom % 100) < write_percent && running) begin
      list_wen = 1'b1;
      list_waddr = list_written[6:0];
      list_wdata = words_queued.pop_front();
      ring_used++;
    end
    id_ready = ($urandom % 100) < ready_percent;

    // Transfers on the coming edge
    if (!rst_n) begin
      beats_expected.delete();
      tiles_queued.delete();
      words_queued.delete();
      list_wen = 1'b0;
      tile_valid = 1'b0;
      ring_used = 0;
    end
    tile_taken = tile_valid && tile_ready && rst_n;
    stalled = id_valid && !id_ready && rst_n;
    stalled_beat = {id_empty, id_last, id};
    if (id_valid && id_ready && rst_n) begin
      if (beats_expected.size() == 0) begin
        fail("beat that was never expected");
      end else begin
        if ({id_empty, id_last, id} !== beats_expected[0]) begin
          fail($sformatf("beat empty %b last %b id %h, expected %h", id_empty, id_last, id, beats_expected[0]));
        end
        void'(beats_expected.pop_front());
      end
      if (beats == 0) begin
        first_id_cycle = cycle;
      end
      last_id_cycle = cycle;
      beats++;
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

  task automatic wait_empty();
    int guard;
    guard = 0;
    while ((beats_expected.size() != 0 || !idle) && guard < 200000) begin
      run(1);
      guard++;
    end
    if (guard == 200000) begin
      fail($sformatf("%0d beats, %0d tiles, %0d words still expected after the watchdog, idle %b", beats_expected.size(), tiles_queued.size(), words_queued.size(), idle));
    end
  endtask

  initial begin
    logic [63:0] words [$];
    run(4);
    set_reset(1'b1);

    // Example of the specification
    words = '{64'h0000_0003_0000_0010, 64'h4000_0100_8000_0001};
    add_tile(words);
    wait_empty();

    // A tile whose final word emits nothing, and an empty tile
    words = '{64'h0000_0002_0000_FFFF, 64'h4000_0007_0000_0000};
    add_tile(words);
    words.delete();
    add_tile(words);
    wait_empty();

    // Single-primitive words run at one ID a cycle
    tile_percent = 0;
    add_single_tile(120);
    add_single_tile(8);
    add_single_tile(1);
    add_single_tile(60);
    beats = 0;
    run(130);
    tile_percent = 100;
    wait_empty();
    if (beats != 189 || last_id_cycle - first_id_cycle != 188) begin
      fail($sformatf("%0d single-primitive IDs took %0d cycles", beats, last_id_cycle - first_id_cycle + 1));
    end

    // Random lists with stalls at both ends
    write_percent = 70;
    ready_percent = 60;
    tile_percent = 50;
    for (int t = 0; t < 150; t++) begin
      add_random_tile();
    end
    wait_empty();

    // Reset in mid traffic, then a tile in the first cycle after it
    for (int t = 0; t < 20; t++) begin
      add_random_tile();
    end
    run(300);
    set_reset(1'b0);
    run(16);
    set_reset(1'b1);
    write_percent = 100;
    ready_percent = 100;
    tile_percent = 100;
    for (int t = 0; t < 100; t++) begin
      add_random_tile();
    end
    wait_empty();

    if (errors == 0) begin
      $display("plr_range_expand_tb: %0d beats checked, BENCH PASS", beats);
    end else begin
      $display("plr_range_expand_tb: %0d errors, BENCH FAIL", errors);
    end
    $finish;
  end

endmodule
