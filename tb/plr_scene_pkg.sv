// Draw generator: tile tables, primitive lists and index entries written into the bench's memory image
package plr_scene_pkg;

  import plr_model_pkg::*;
  import plr_random_pkg::*;

  typedef enum int {
    STYLE_MIXED,
    STYLE_ROW,
    STYLE_BANK,
    STYLE_STRIP,
    STYLE_EMPTY,
    STYLE_SINGLE,
    STYLE_WORKLOAD
  } style_e;

  class plr_scene;
    plr_memory   memory;
    plr_random   random;
    bit          taken [logic [15:0]];
    logic [39:0] list_next;
    bit          assigned [logic [15:0]];
    logic [15:0] pool_base;
    int          pool_size;
    int          pool_percent;
    int          strip_vertex;

    function new(plr_memory image, logic [63:0] seed);
      memory = image;
      random = new(seed);
      strip_vertex = 0;
    endfunction

    // A 16 MB window of the address space that no earlier region uses
    function logic [39:0] window();
      logic [15:0] number;
      do begin
        number = 16'(random.below(65536));
      end while (taken.exists(number) || number == '0);
      taken[number] = 1'b1;
      return {number, 24'd0};
    endfunction

    function logic [39:0] region(int align_bits);
      logic [39:0] offset;
      offset = 40'(random.below(1 << 22)) << align_bits;
      return window() + (offset & 40'h0000_7F_FFFF & ~((40'd1 << align_bits) - 40'd1));
    endfunction

    // Fresh bases, each in its own window, and an empty index buffer
    function draw_t bases(int tile_count);
      draw_t draw;
      draw.tile_base = region(5);
      draw.index_base = region(6);
      draw.vtx_base = region(5);
      draw.tile_count = tile_count;
      list_next = region(5);
      assigned.delete();
      pool_base = 16'(random.below(65536));
      pool_size = random.between(48, 600);
      pool_percent = random.between(50, 95);
      return draw;
    endfunction

    function logic [39:0] new_vtx_base();
      return region(5);
    endfunction

    function logic [63:0] range_word(logic [15:0] first, int count);
      logic [63:0] noise;
      noise = random.next();
      return {2'b00, noise[13:0], 16'(count), noise[31:16], first};
    endfunction

    function logic [63:0] mask_word(logic [15:0] base, logic [31:0] mask);
      logic [63:0] noise;
      noise = random.next();
      return {2'b01, noise[13:0], base, mask};
    endfunction

    // A word that emits no ID
    function logic [63:0] nothing_word();
      logic [63:0] noise;
      noise = random.next();
      case (random.below(3))
        0: return range_word(noise[15:0], 0);
        1: return mask_word(noise[15:0], '0);
        default: return {1'b1, noise[62:0]};
      endcase
    endfunction

    function logic [34:0] put_list(logic [63:0] words[$]);
      logic [39:0] addr;
      list_next = list_next + 40'(32 * random.below(3));
      addr = list_next;
      foreach (words[w]) begin
        memory.write64(addr + 40'(8 * w), words[w]);
      end
      list_next = list_next + 40'(32 * ((words.size() + 3) / 4));
      return addr[39:5];
    endfunction

    function void put_tile(draw_t draw, int tile, logic [34:0] list_beat, int words);
      logic [63:0] noise;
      noise = random.next();
      memory.write64(draw.tile_base + 40'(8 * tile), {16'(words), noise[12:0], list_beat});
    endfunction

    function void put_entry(draw_t draw, logic [15:0] id, logic [15:0] index0, logic [15:0] index1, logic [15:0] index2);
      logic [63:0] noise;
      noise = random.next();
      memory.write64(draw.index_base + {21'd0, id, 3'd0}, {noise[15:0], index2, index1, index0});
      assigned[id] = 1'b1;
    endfunction

    function logic [15:0] pool_vertex();
      if (random.chance(pool_percent)) begin
        return pool_base + 16'(random.below(pool_size));
      end
      return 16'(random.below(65536));
    endfunction

    // Index entry from the vertex pool, sometimes with repeated indices
    function void pool_entry(draw_t draw, logic [15:0] id);
      logic [15:0] index0;
      logic [15:0] index1;
      logic [15:0] index2;
      index0 = pool_vertex();
      index1 = pool_vertex();
      index2 = pool_vertex();
      case (random.below(20))
        0: index1 = index0;
        1: index2 = index1;
        2: begin
          index1 = index0;
          index2 = index0;
        end
        default: ;
      endcase
      put_entry(draw, id, index0, index1, index2);
    endfunction

    function void pool_entries(draw_t draw, logic [63:0] words[$]);
      logic [15:0] ids [$];
      ids.delete();
      foreach (words[w]) begin
        expand_word(words[w], ids);
      end
      foreach (ids[p]) begin
        if (!assigned.exists(ids[p])) begin
          pool_entry(draw, ids[p]);
        end
      end
    endfunction

    function void mixed_words(ref logic [63:0] words[$], logic [15:0] id_low, int id_span);
      int count;
      count = random.between(1, 10);
      for (int w = 0; w < count; w++) begin
        int kind;
        kind = random.below(100);
        if (kind < 45) begin
          words.push_back(range_word(id_low + 16'(random.below(id_span)), random.below(11)));
        end else if (kind < 80) begin
          logic [31:0] mask;
          int density;
          density = random.between(5, 60);
          for (int i = 0; i < 32; i++) begin
            mask[i] = random.chance(density);
          end
          words.push_back(mask_word(id_low + 16'(random.below(id_span)), mask));
        end else if (kind < 85) begin
          // IDs wrap modulo 65536
          words.push_back(range_word(16'hFFFF - 16'(random.below(4)), random.between(2, 8)));
        end else begin
          words.push_back(nothing_word());
        end
      end
    endfunction

    // Same-set runs: every index of a triangle in one bank and set, with fresh tags
    function void same_set_entries(draw_t draw, logic [15:0] first, int count);
      logic [1:0] bank;
      logic [5:0] set;
      logic [7:0] tag;
      bank = 2'(random.below(4));
      set = 6'(random.below(64));
      tag = 8'(random.below(256));
      for (int p = 0; p < count; p++) begin
        logic [15:0] index [3];
        for (int j = 0; j < 3; j++) begin
          index[j] = {tag, set, bank};
          tag = tag + 8'd1;
        end
        put_entry(draw, first + 16'(p), index[0], index[1], index[2]);
      end
    endfunction

    // Strip (4,5,6), (6,5,7), (6,7,8), ... over consecutive vertices
    function void strip_entries(draw_t draw, logic [15:0] first, int count);
      logic [15:0] start;
      start = 16'(strip_vertex);
      for (int p = 0; p < count; p++) begin
        logic [15:0] a;
        logic [15:0] b;
        logic [15:0] c;
        a = start + 16'(p);
        b = start + 16'(p + 1);
        c = start + 16'(p + 2);
        if (p % 2 == 0) begin
          put_entry(draw, first + 16'(p), a, b, c);
        end else begin
          put_entry(draw, first + 16'(p), b, a, c);
        end
      end
      strip_vertex = strip_vertex + count + 2 + random.below(3);
    endfunction

    // The case (0x0105, 0x0106, 0x0205) and its neighbours: two indices of one set and bank
    function void pair_entries(draw_t draw, logic [15:0] first, int count);
      logic [15:0] base;
      base = 16'(random.below(64)) << 2;
      for (int p = 0; p < count; p++) begin
        put_entry(draw, first + 16'(p), base + 16'h0105 + 16'(p << 8), base + 16'h0106, base + 16'h0205 + 16'(p << 8));
      end
    endfunction

    function void workload_entry(draw_t draw, int slice, logic [15:0] id);
      int banks [$];
      logic [15:0] index [3];
      banks = '{0, 1, 2, 3};
      for (int j = 0; j < 3; j++) begin
        int pick;
        pick = random.below(banks.size());
        index[j] = 16'(((slice + 1) << 12) | (random.below(64) << 2) | banks[pick]);
        banks.delete(pick);
      end
      put_entry(draw, id, index[0], index[1], index[2]);
    endfunction

    // Tile table, lists and index entries of one draw in the given style
    function void build(draw_t draw, style_e style, int long_words = 0);
      logic [15:0] id_low;
      int id_span;
      logic [15:0] next_id;
      logic [34:0] shared_list;
      int shared_words;
      id_low = 16'(random.below(65536));
      id_span = random.between(64, 2048);
      next_id = 16'(random.below(65536));
      shared_list = '0;
      shared_words = 0;
      for (int t = 0; t < draw.tile_count; t++) begin
        logic [63:0] words [$];
        int slice;
        words.delete();
        slice = t % 4;
        case (style)
          STYLE_MIXED: begin
            mixed_words(words, id_low, id_span);
            pool_entries(draw, words);
          end
          STYLE_ROW: begin
            // Four tiles in a row share one list, so the slices meet on the same rows
            if (slice == 0) begin
              int count;
              logic [15:0] first;
              count = random.between(3, 10);
              for (int w = 0; w < count; w++) begin
                first = id_low + 16'(random.below(64));
                words.push_back(range_word(first, random.between(1, 6)));
              end
              pool_entries(draw, words);
              shared_list = put_list(words);
              shared_words = words.size();
            end
            put_tile(draw, t, shared_list, shared_words);
            continue;
          end
          STYLE_BANK: begin
            // One bank for the whole group of four, a different set for each slice
            int count;
            logic [1:0] bank;
            bank = 2'((t / 4) % 4);
            count = random.between(2, 8);
            for (int w = 0; w < count; w++) begin
              logic [5:0] set;
              logic [2:0] row;
              int length;
              set = 6'((slice * 16 + random.below(16)) % 64);
              row = 3'(random.below(8));
              length = random.between(1, 8 - int'(row));
              words.push_back(range_word({id_low[15:11], set, bank, row}, length));
            end
            pool_entries(draw, words);
          end
          STYLE_STRIP: begin
            int segments;
            segments = random.between(2, 5);
            for (int g = 0; g < segments; g++) begin
              int count;
              count = random.between(2, 10);
              case (random.below(4))
                0, 1: strip_entries(draw, next_id, count);
                2: same_set_entries(draw, next_id, count);
                default: pair_entries(draw, next_id, count);
              endcase
              while (count > 0) begin
                int piece;
                piece = random.between(1, count);
                words.push_back(range_word(next_id, piece));
                next_id = next_id + 16'(piece);
                count -= piece;
              end
            end
          end
          STYLE_EMPTY: begin
            case (random.below(5))
              0: ;
              1: begin
                for (int w = random.between(1, 6); w > 0; w--) begin
                  words.push_back(nothing_word());
                end
              end
              2: begin
                mixed_words(words, id_low, id_span);
                words.push_back(nothing_word());
              end
              3: words.push_back(range_word(id_low + 16'(random.below(id_span)), 1));
              default: begin
                mixed_words(words, id_low, id_span);
                words.push_back(mask_word(id_low, 32'h8000_0000));
              end
            endcase
            pool_entries(draw, words);
          end
          STYLE_SINGLE: begin
            for (int w = random.between(8, 24); w > 0; w--) begin
              words.push_back(range_word(id_low + 16'(random.below(id_span)), 1));
            end
            pool_entries(draw, words);
          end
          STYLE_WORKLOAD: begin
            // IDs 32m + 8s + j stay in bank s of the index cache
            int lines;
            int count;
            lines = 16;
            count = (t < 4) ? lines : long_words;
            for (int w = 0; w < count; w++) begin
              words.push_back(range_word(16'(32 * (w % lines) + 8 * slice), 8));
            end
            if (t < 4) begin
              for (int p = 0; p < 8 * lines; p++) begin
                workload_entry(draw, slice, 16'(32 * (p / 8) + 8 * slice + p % 8));
              end
            end
          end
          default: ;
        endcase
        put_tile(draw, t, (words.size() > 0) ? put_list(words) : 35'(random.next()), words.size());
      end
    endfunction

    // A tile of the given triangles in list order. Slice k's IDs stay in index bank k, eight to a line from line
    // first_line on, so that the slices of one draw do not meet on an index bank.
    function void put_triangles(draw_t draw, int tile, logic [47:0] triangles[$], int first_line);
      logic [63:0] words [$];
      words.delete();
      for (int p = 0; p < triangles.size(); p += 8) begin
        logic [15:0] first;
        int count;
        first = 16'(32 * (first_line + p / 8) + 8 * (tile % 4));
        count = (triangles.size() - p < 8) ? triangles.size() - p : 8;
        words.push_back(range_word(first, count));
        for (int j = 0; j < count; j++) begin
          put_entry(draw, first + 16'(j), triangles[p+j][15:0], triangles[p+j][31:16], triangles[p+j][47:32]);
        end
      end
      put_tile(draw, tile, put_list(words), words.size());
    endfunction

    // A tile of no words, or of words that emit nothing
    function void put_empty(draw_t draw, int tile);
      logic [63:0] words [$];
      words.delete();
      if (random.chance(50)) begin
        put_tile(draw, tile, 35'(random.next()), 0);
      end else begin
        for (int w = random.between(1, 3); w > 0; w--) begin
          words.push_back(nothing_word());
        end
        put_tile(draw, tile, put_list(words), words.size());
      end
    endfunction

    // Index bank hold: slice 0 reads the sixteen lines of sets 0 to 15 of index bank b over and over, while slice 1
    // misses on new lines from set 16 on in the same bank between runs of hits in the next bank. Slices 2 and 3 get
    // empty tiles.
    function void bank_hold(draw_t draw, int bank, int passes, int misses);
      logic [63:0] words [$];
      words.delete();
      for (int pass = 0; pass < passes; pass++) begin
        for (int m = 0; m < 16; m++) begin
          words.push_back(range_word(16'(32 * m + 8 * bank), 8));
        end
      end
      for (int p = 0; p < 128; p++) begin
        workload_entry(draw, 0, 16'(32 * (p / 8) + 8 * bank + p % 8));
      end
      put_tile(draw, 0, put_list(words), words.size());

      words.delete();
      for (int q = 0; q < misses; q++) begin
        words.push_back(range_word(16'(32 * (16 + q) + 8 * bank), 8));
        for (int r = 0; r < 5; r++) begin
          words.push_back(range_word(16'(32 * (40 + r) + 8 * ((bank + 1) % 4)), 8));
        end
      end
      for (int q = 0; q < misses; q++) begin
        for (int j = 0; j < 8; j++) begin
          workload_entry(draw, 1, 16'(32 * (16 + q) + 8 * bank + j));
        end
      end
      for (int p = 0; p < 40; p++) begin
        workload_entry(draw, 1, 16'(32 * (40 + p / 8) + 8 * ((bank + 1) % 4) + p % 8));
      end
      put_tile(draw, 1, put_list(words), words.size());

      put_empty(draw, 2);
      put_empty(draw, 3);
    endfunction

    // New entries for every ID of the last build, at a new index base
    function draw_t reindex(draw_t draw);
      draw_t moved;
      bit ids [logic [15:0]];
      moved = draw;
      moved.index_base = region(6);
      ids = assigned;
      foreach (ids[id]) begin
        pool_entry(moved, id);
      end
      return moved;
    endfunction
  endclass

endpackage
