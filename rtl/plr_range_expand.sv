// Range expander.
// Words are read in list order from the list buffer ring into a three-word
// queue, credited so that a word can be read every cycle. The word at the
// head is expanded into primitive IDs one a cycle, and the ID that ends the
// tile carries last. A tile that ends without an ID (no words, or a final
// word that emits nothing) gets one beat with empty and last instead. Each
// word's end is known from flags registered one step ahead, so a list of
// single-primitive words still runs at one ID a cycle.
module plr_range_expand (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        tile_valid,
  output logic        tile_ready,
  input  logic [15:0] tile_words,

  input  logic [7:0]  list_written,
  output logic        list_ren,
  output logic [6:0]  list_raddr,
  input  logic [63:0] list_rdata,
  output logic        list_free,

  output logic        id_valid,
  input  logic        id_ready,
  output logic [15:0] id,
  output logic        id_last,
  output logic        id_empty,

  output logic        idle
);

  // Number of set bits, saturated at 3
  function automatic logic [1:0] set_bits(input logic [31:0] bits);
    logic [1:0] count [32];
    logic [2:0] sum;
    for (int i = 0; i < 32; i++) begin
      count[i] = {1'b0, bits[i]};
    end
    for (int level = 0; level < 5; level++) begin
      for (int i = 0; i < 32; i += 2 << level) begin
        sum = {1'b0, count[i]} + {1'b0, count[i + (1 << level)]};
        count[i] = sum[2] ? 2'd3 : sum[1:0];
      end
    end
    return count[0];
  endfunction

  // Reader
  logic [7:0]  read_pointer;
  logic        in_tile;
  logic [15:0] tile_left;
  logic        fetch_valid;
  logic        fetch_final;
  logic        fetch_nodata;
  logic        credit;
  logic        available;
  logic        tile_take;
  logic        read_in_tile;
  logic        read_on_take;

  // Word queue, without the ignored bits [61:48]
  logic [49:0] queue_word [3];
  logic [2:0]  queue_final;
  logic [2:0]  queue_nodata;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic [2:0]  queue_clk;
  logic        pop;
  logic [49:0] head_word;
  logic        head_range;
  logic        head_mask;

  // Word in expansion
  logic        word_valid;
  logic        word_mask;
  logic        word_final;
  logic        word_null;
  logic        word_single;
  logic [15:0] word_current;
  logic [15:0] word_count;
  logic [31:0] word_bits;
  logic [31:0] below;
  logic [31:0] bits_rest;
  logic [4:0]  lowest;
  logic        item_valid;
  logic        progress;
  logic        word_done;

  // Offset stage
  logic        stage_valid;
  logic [15:0] stage_base;
  logic [4:0]  stage_offset;
  logic        stage_last;
  logic        stage_empty;
  logic        stage_free;
  logic        stage_advance;
  logic        output_free;

  // Reads from the ring
  assign credit = ({1'b0, queue_count} + {2'b00, fetch_valid}) < 3'd3;
  assign available = list_written != read_pointer;
  assign tile_ready = ~in_tile & credit;
  assign tile_take = tile_valid & tile_ready;
  assign read_in_tile = in_tile & available & credit;
  assign read_on_take = tile_take & (tile_words != 16'd0) & available;
  assign list_ren = read_in_tile | read_on_take;
  assign list_raddr = read_pointer[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      in_tile <= 1'b0;
      fetch_valid <= 1'b0;
      list_free <= 1'b0;
    end else begin
      read_pointer <= read_pointer + {7'd0, list_ren};
      list_free <= list_ren;
      fetch_valid <= list_ren | (tile_take & (tile_words == 16'd0));
      if (tile_take) begin
        in_tile <= read_on_take ? (tile_words != 16'd1) : (tile_words != 16'd0);
      end else if (read_in_tile) begin
        in_tile <= tile_left != 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_take) begin
      tile_left <= tile_words - {15'd0, read_on_take};
    end else if (read_in_tile) begin
      tile_left <= tile_left - 16'd1;
    end
    if (tile_take) begin
      fetch_final <= tile_words <= 16'd1;
      fetch_nodata <= tile_words == 16'd0;
    end else begin
      fetch_final <= tile_left == 16'd1;
      fetch_nodata <= 1'b0;
    end
  end

  // Word queue, written straight from the macro output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (fetch_valid) begin
        queue_tail <= (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      queue_count <= queue_count + {1'b0, fetch_valid} - {1'b0, pop};
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_queue
    plr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (fetch_valid && queue_tail == 2'(e)),
      .test_enable (test_mode),
      .gated_clk   (queue_clk[e])
    );

    logic [49:0] word;
    logic        final_word;
    logic        nodata;

    always_ff @(posedge queue_clk[e]) begin
      word <= {list_rdata[63:62], list_rdata[47:0]};
      final_word <= fetch_final;
      nodata <= fetch_nodata;
    end

    assign queue_word[e] = word;
    assign queue_final[e] = final_word;
    assign queue_nodata[e] = nodata;
  end

  // Head word decode
  assign head_word = queue_word[queue_head];
  assign head_range = ~queue_nodata[queue_head] & (head_word[49:48] == 2'b00);
  assign head_mask = ~queue_nodata[queue_head] & (head_word[49:48] == 2'b01);

  // Lowest set bit of the mask and the bits above it
  always_comb begin
    below = {word_bits[30:0], 1'b0};
    for (int level = 0; level < 5; level++) begin
      below = below | (below << (1 << level));
    end
    bits_rest = word_bits & below;
    lowest = 5'd0;
    for (int i = 0; i < 32; i++) begin
      if (word_bits[i] && !below[i]) begin
        lowest = lowest | 5'(i);
      end
    end
  end

  // Word expansion
  assign output_free = ~id_valid | id_ready;
  assign stage_free = ~stage_valid | output_free;
  assign item_valid = word_valid & (~word_null | word_final);
  assign progress = word_valid & (~item_valid | stage_free);
  assign word_done = word_null | word_single;
  assign pop = (queue_count != 2'd0) & (~word_valid | (progress & word_done));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      if (pop) begin
        word_valid <= 1'b1;
      end else if (progress & word_done) begin
        word_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      word_mask <= head_mask;
      word_final <= queue_final[queue_head];
      word_current <= head_range ? head_word[15:0] : head_word[47:32];
      word_count <= head_word[47:32];
      word_bits <= head_word[31:0];
      word_null <= ~(head_range & (head_word[47:32] != 16'd0)) & ~(head_mask & (head_word[31:0] != 32'd0));
      word_single <= head_range ? (head_word[47:32] == 16'd1) : (set_bits(head_word[31:0]) == 2'd1);
    end else if (progress) begin
      word_current <= word_current + {15'd0, ~word_mask};
      word_count <= word_count - 16'd1;
      word_bits <= bits_rest;
      word_single <= word_mask ? (set_bits(word_bits) != 2'd3) : (word_count == 16'd2);
    end
  end

  // Offset stage
  assign stage_advance = stage_valid & output_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      if (progress & item_valid) begin
        stage_valid <= 1'b1;
      end else if (stage_advance) begin
        stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (progress & item_valid) begin
      stage_base <= word_null ? 16'd0 : word_current;
      stage_offset <= word_mask ? lowest : 5'd0;
      stage_last <= word_final & word_done;
      stage_empty <= word_null;
    end
  end

  // ID register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_valid <= 1'b0;
    end else begin
      if (stage_advance) begin
        id_valid <= 1'b1;
      end else if (id_ready) begin
        id_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_advance) begin
      id <= stage_base + {11'd0, stage_offset};
      id_last <= stage_last;
      id_empty <= stage_empty;
    end
  end

  assign idle = ~in_tile & ~fetch_valid & (queue_count == 2'd0) & ~word_valid & ~stage_valid & ~id_valid;

endmodule
