// Transaction-level reference model of plr_top: memory image, raster beats, fabric rules and registers
package plr_model_pkg;

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_IRQ_EN        = 12'h00C;
  localparam logic [11:0] REG_TILE_BASE_LO  = 12'h010;
  localparam logic [11:0] REG_TILE_BASE_HI  = 12'h014;
  localparam logic [11:0] REG_INDEX_BASE_LO = 12'h018;
  localparam logic [11:0] REG_INDEX_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_VTX_BASE_LO   = 12'h020;
  localparam logic [11:0] REG_VTX_BASE_HI   = 12'h024;
  localparam logic [11:0] REG_TILE_COUNT    = 12'h028;
  localparam logic [11:0] REG_TRI_COUNT     = 12'h030;
  localparam logic [11:0] REG_TILES_DONE    = 12'h034;
  localparam logic [11:0] REG_FAB_ERR_COUNT = 12'h038;
  localparam logic [11:0] REG_VC_MISS_COUNT = 12'h03C;
  localparam logic [11:0] REG_IC_MISS_COUNT = 12'h040;
  localparam logic [11:0] REG_BUSY_CYCLES   = 12'h044;

  localparam logic [31:0] BLOCK_ID = 32'h504C_5201;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // STATUS bits
  localparam int STATUS_IDLE      = 0;
  localparam int STATUS_DONE      = 1;
  localparam int STATUS_FAB_ERR   = 2;
  localparam int STATUS_START_ERR = 3;

  // Fabric requesters, decoded from the tag
  typedef enum int {
    REQ_LIST,
    REQ_VERTEX,
    REQ_INDEX,
    REQ_TILE,
    REQ_BAD
  } requester_e;

  typedef struct {
    logic [383:0] records;
    logic [47:0]  indices;
    logic [3:0]   attr;
    bit           last;
    bit           empty;
    int           tile;
    int           position;
    logic [15:0]  prim_id;
  } beat_t;

  typedef struct {
    logic [39:0] tile_base;
    logic [39:0] index_base;
    logic [39:0] vtx_base;
    int          tile_count;
  } draw_t;

  typedef struct {
    logic [34:0] first;
    logic [34:0] beats;
  } span_t;

  // splitmix64 finalizer, also the bench's hash for unwritten memory
  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Sparse little-endian memory of 64-bit words. A word never written reads as a hash of its address.
  class plr_memory;
    logic [63:0] words [logic [36:0]];
    logic [63:0] background;

    function new(logic [63:0] seed);
      background = seed;
    endfunction

    function void write64(logic [39:0] addr, logic [63:0] data);
      words[addr[39:3]] = data;
    endfunction

    function logic [63:0] read64(logic [39:0] addr);
      if (words.exists(addr[39:3])) begin
        return words[addr[39:3]];
      end
      return mix64({27'd0, addr[39:3]} ^ background);
    endfunction

    function logic [127:0] read128(logic [39:0] addr);
      return {read64(addr + 40'd8), read64(addr)};
    endfunction

    function logic [255:0] read_beat(logic [34:0] beat);
      logic [255:0] data;
      for (int j = 0; j < 4; j++) begin
        data[64*j +: 64] = read64({beat, 5'd0} + 40'(8 * j));
      end
      return data;
    endfunction
  endclass

  // Primitive IDs of one list word, in emission order
  function automatic void expand_word(logic [63:0] word, ref logic [15:0] ids[$]);
    case (word[63:62])
      2'b00: begin
        for (int i = 0; i < int'(word[47:32]); i++) begin
          ids.push_back(word[15:0] + 16'(i));
        end
      end
      2'b01: begin
        for (int i = 0; i < 32; i++) begin
          if (word[i]) begin
            ids.push_back(word[47:32] + 16'(i));
          end
        end
      end
      default: ;
    endcase
  endfunction

  // A slot's bank and set, bits [9:2]
  function automatic logic [7:0] slot_place(logic [15:0] index);
    return {index[1:0], index[7:2]};
  endfunction

  // Ways of a vertex cache set, from the two way bits of a slot
  localparam int VC_WAYS = 4;

  // Empty string when the raster beat matches, else what differs
  function automatic string compare_beat(logic [419:0] got, beat_t want);
    string text;
    logic [9:0] slot [3];
    logic [15:0] index [3];
    text = "";
    if (got[415] !== want.empty) begin
      text = {text, $sformatf(" empty %0b/%0b", got[415], want.empty)};
    end
    if (got[414] !== want.last) begin
      text = {text, $sformatf(" last %0b/%0b", got[414], want.last)};
    end
    if (want.empty) begin
      if (got[413:0] !== '0 || got[419:416] !== '0) begin
        text = {text, " empty beat with bits set"};
      end
      return text;
    end
    if (got[419:416] !== want.attr) begin
      text = {text, $sformatf(" attr %h/%h", got[419:416], want.attr)};
    end
    for (int j = 0; j < 3; j++) begin
      slot[j] = got[384 + 10*j +: 10];
      index[j] = want.indices[16*j +: 16];
      if (got[128*j +: 128] !== want.records[128*j +: 128]) begin
        text = {text, $sformatf(" rec%0d %h/%h", j, got[128*j +: 128], want.records[128*j +: 128])};
      end
      if (slot[j][9:2] !== slot_place(index[j])) begin
        text = {text, $sformatf(" slot%0d %h for index %h", j, slot[j], index[j])};
      end
    end
    for (int j = 0; j < 3; j++) begin
      for (int k = j + 1; k < 3; k++) begin
        if ((slot[j] == slot[k]) != (index[j] == index[k])) begin
          text = {text, $sformatf(" slot%0d=%h slot%0d=%h for indices %h %h", j, slot[j], k, slot[k], index[j], index[k])};
        end
      end
    end
    return text;
  endfunction

  function automatic string describe_beat(beat_t want);
    if (want.empty) begin
      return $sformatf("tile %0d empty last", want.tile);
    end
    return $sformatf("tile %0d beat %0d prim %h idx %h %h %h attr %h last %0b", want.tile, want.position, want.prim_id,
                     want.indices[15:0], want.indices[31:16], want.indices[47:32], want.attr, want.last);
  endfunction

  function automatic requester_e requester(logic [7:0] tag);
    if (!tag[7]) begin
      if (tag[4:0] <= 5'd3) begin
        return REQ_LIST;
      end
      if (tag[4]) begin
        return REQ_VERTEX;
      end
      return REQ_BAD;
    end
    if (!tag[6]) begin
      return (tag[3:1] == 3'b000) ? REQ_INDEX : REQ_BAD;
    end
    return (tag[5:1] == 5'd0) ? REQ_TILE : REQ_BAD;
  endfunction

  // Prediction of one draw from the memory image
  class plr_model;
    plr_memory   memory;
    draw_t       draw;
    beat_t       expected [4][$];
    span_t       lists [4][$];
    int          tri_count;
    int          beat_count;
    int          vc_miss_min;
    int          ic_miss_min;

    // Vertex reads a slice may make, by beat address. A count of -1 leaves the beat unbounded.
    int          vertex_reads [4][logic [34:0]];

    function new(plr_memory image);
      memory = image;
    endfunction

    function void predict(draw_t config_in);
      bit seen_vertex [4][logic [15:0]];
      bit seen_line [logic [33:0]];
      int triangles_using [4][logic [15:0]];
      bit set_members [4][logic [7:0]][logic [15:0]];
      draw = config_in;
      tri_count = 0;
      beat_count = 0;
      for (int k = 0; k < 4; k++) begin
        expected[k].delete();
        lists[k].delete();
      end
      for (int t = 0; t < draw.tile_count; t++) begin
        logic [63:0] entry;
        logic [34:0] list_addr;
        int list_words;
        int final_count;
        int pipe;
        logic [15:0] ids [$];
        ids.delete();
        entry = memory.read64(draw.tile_base + 40'(8 * t));
        list_addr = entry[34:0];
        list_words = int'(entry[63:48]);
        pipe = t % 4;
        final_count = 0;
        if (list_words > 0) begin
          span_t span;
          span.first = list_addr;
          span.beats = 35'((list_words + 3) / 4);
          lists[pipe].push_back(span);
        end
        for (int w = 0; w < list_words; w++) begin
          int earlier;
          earlier = ids.size();
          expand_word(memory.read64({list_addr, 5'd0} + 40'(8 * w)), ids);
          final_count = ids.size() - earlier;
        end
        for (int p = 0; p < ids.size(); p++) begin
          beat_t beat;
          logic [63:0] index_entry;
          logic [39:0] entry_addr;
          entry_addr = draw.index_base + {21'd0, ids[p], 3'd0};
          index_entry = memory.read64(entry_addr);
          seen_line[entry_addr[39:6]] = 1'b1;
          beat.indices = index_entry[47:0];
          beat.attr = index_entry[51:48];
          for (int j = 0; j < 3; j++) begin
            logic [15:0] index;
            index = index_entry[16*j +: 16];
            seen_vertex[pipe][index] = 1'b1;
            beat.records[128*j +: 128] = memory.read128(draw.vtx_base + {20'd0, index, 4'd0});
            if (j == 0 || (j == 1 && index != index_entry[15:0])
                || (j == 2 && index != index_entry[15:0] && index != index_entry[31:16])) begin
              triangles_using[pipe][index] = triangles_using[pipe].exists(index) ? triangles_using[pipe][index] + 1 : 1;
              set_members[pipe][slot_place(index)][index] = 1'b1;
            end
          end
          beat.last = (p == ids.size() - 1) && (final_count > 0);
          beat.empty = 1'b0;
          beat.tile = t;
          beat.position = p;
          beat.prim_id = ids[p];
          expected[pipe].push_back(beat);
          tri_count++;
        end
        if (list_words == 0 || final_count == 0) begin
          beat_t beat;
          beat.records = '0;
          beat.indices = '0;
          beat.attr = '0;
          beat.last = 1'b1;
          beat.empty = 1'b1;
          beat.tile = t;
          beat.position = ids.size();
          beat.prim_id = '0;
          expected[pipe].push_back(beat);
        end
      end
      vc_miss_min = 0;
      for (int k = 0; k < 4; k++) begin
        vc_miss_min += seen_vertex[k].num();
        beat_count += expected[k].size();
      end
      ic_miss_min = seen_line.num();

      // An index is read once when one triangle uses it, since its corners share one lookup, or when its set sees no
      // more distinct indices in the draw than it has ways, since nothing in that set is then ever replaced
      for (int k = 0; k < 4; k++) begin
        vertex_reads[k].delete();
        foreach (triangles_using[k][index]) begin
          logic [34:0] beat;
          bit once;
          beat = draw.vtx_base[39:5] + {20'd0, index[15:1]};
          once = triangles_using[k][index] == 1 || set_members[k][slot_place(index)].num() <= VC_WAYS;
          if (!vertex_reads[k].exists(beat)) begin
            vertex_reads[k][beat] = 0;
          end
          if (!once) begin
            vertex_reads[k][beat] = -1;
          end else if (vertex_reads[k][beat] >= 0) begin
            vertex_reads[k][beat]++;
          end
        end
      end
    endfunction

    // Empty string when the vertex reads of each slice match the bounds of the draw
    function string check_vertex_reads(int reads [4][logic [34:0]]);
      string text;
      text = "";
      for (int k = 0; k < 4; k++) begin
        foreach (vertex_reads[k][beat]) begin
          int count;
          count = reads[k].exists(beat) ? reads[k][beat] : 0;
          if (vertex_reads[k][beat] >= 0 && count != vertex_reads[k][beat]) begin
            text = {text, $sformatf(" slice %0d read vertex beat %h %0d times, not %0d;", k, beat, count, vertex_reads[k][beat])};
          end
        end
      end
      return text;
    endfunction

    // Empty string when a fabric request keeps to the tag map and reads where its requester may read
    function string check_request(logic [7:0] tag, logic [34:0] addr);
      logic [34:0] offset;
      case (requester(tag))
        REQ_LIST: begin
          foreach (lists[tag[6:5]][i]) begin
            offset = addr - lists[tag[6:5]][i].first;
            if (offset < lists[tag[6:5]][i].beats) begin
              return "";
            end
          end
          return $sformatf("list read of slice %0d outside its tiles' lists", tag[6:5]);
        end
        REQ_VERTEX: begin
          offset = addr - draw.vtx_base[39:5];
          if (offset >= 35'd32768) begin
            return "vertex read outside the vertex-record buffer";
          end
          if (!vertex_reads[tag[6:5]].exists(addr)) begin
            return $sformatf("vertex read of slice %0d for a beat that holds none of its indices", tag[6:5]);
          end
          return "";
        end
        REQ_INDEX: begin
          offset = addr - draw.index_base[39:5];
          if (offset >= 35'd16384) begin
            return "index read outside the index buffer";
          end
          if (offset[0] != tag[0] || offset[2:1] != tag[5:4]) begin
            return $sformatf("index read of bank %0d half %0d at line offset %h", tag[5:4], tag[0], offset >> 1);
          end
          return "";
        end
        REQ_TILE: begin
          offset = addr - draw.tile_base[39:5];
          if (draw.tile_count > 0 && offset <= 35'((8 * draw.tile_count - 1) / 32)) begin
            return "";
          end
          return "tile-table read outside the tile table";
        end
        default: return "tag outside the tag map";
      endcase
    endfunction
  endclass

  // Programmable registers on clk_axi
  class plr_registers;
    logic [31:0] value [logic [11:0]];

    function new();
      reset();
    endfunction

    function void reset();
      value[REG_IRQ_EN] = '0;
      value[REG_TILE_BASE_LO] = '0;
      value[REG_TILE_BASE_HI] = '0;
      value[REG_INDEX_BASE_LO] = '0;
      value[REG_INDEX_BASE_HI] = '0;
      value[REG_VTX_BASE_LO] = '0;
      value[REG_VTX_BASE_HI] = '0;
      value[REG_TILE_COUNT] = '0;
    endfunction

    static function bit listed(logic [11:0] addr);
      return addr inside {REG_ID, REG_CTRL, REG_STATUS, REG_IRQ_EN, REG_TILE_BASE_LO, REG_TILE_BASE_HI, REG_INDEX_BASE_LO,
                          REG_INDEX_BASE_HI, REG_VTX_BASE_LO, REG_VTX_BASE_HI, REG_TILE_COUNT, REG_TRI_COUNT, REG_TILES_DONE,
                          REG_FAB_ERR_COUNT, REG_VC_MISS_COUNT, REG_IC_MISS_COUNT, REG_BUSY_CYCLES};
    endfunction

    // Writable bits of a read-write register, 0 for every other address
    static function logic [31:0] writable(logic [11:0] addr);
      case (addr)
        REG_IRQ_EN: return 32'h0000_000E;
        REG_TILE_BASE_LO: return 32'hFFFF_FFE0;
        REG_INDEX_BASE_LO: return 32'hFFFF_FFC0;
        REG_VTX_BASE_LO: return 32'hFFFF_FFE0;
        REG_TILE_BASE_HI, REG_INDEX_BASE_HI, REG_VTX_BASE_HI: return 32'h0000_00FF;
        REG_TILE_COUNT: return 32'h0000_FFFF;
        default: return '0;
      endcase
    endfunction

    static function logic [31:0] strobe_mask(logic [3:0] strb);
      return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    endfunction

    function void write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
      logic [31:0] mask;
      mask = writable(addr) & strobe_mask(strb);
      if (mask != '0) begin
        value[addr] = (value[addr] & ~mask) | (data & mask);
      end
    endfunction

    function bit read_write(logic [11:0] addr);
      return writable(addr) != '0;
    endfunction

    function logic [31:0] read(logic [11:0] addr);
      if (read_write(addr)) begin
        return value[addr];
      end
      return '0;
    endfunction

    function draw_t draw();
      draw_t latched;
      latched.tile_base = {value[REG_TILE_BASE_HI][7:0], value[REG_TILE_BASE_LO][31:5], 5'd0};
      latched.index_base = {value[REG_INDEX_BASE_HI][7:0], value[REG_INDEX_BASE_LO][31:6], 6'd0};
      latched.vtx_base = {value[REG_VTX_BASE_HI][7:0], value[REG_VTX_BASE_LO][31:5], 5'd0};
      latched.tile_count = int'(value[REG_TILE_COUNT][15:0]);
      return latched;
    endfunction
  endclass

endpackage
