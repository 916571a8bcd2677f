// Hulun-PLR slice.
// A tile job is handed to the list fetch, whose words the range expander turns
// into primitive IDs, and the index requester turns those into index triples
// in list order. The vertex cache units add the three records and slots, and
// the raster output register sends the beats. After reset and before the
// first tile of a draw, the slice runs the vertex cache's invalidation walk
// and holds job_ready low until the walk has ended.
module plr_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic [34:0]  job_list_addr,
  input  logic [15:0]  job_list_words,
  input  logic [34:0]  job_vtx_base,
  input  logic         job_draw_start,

  output logic         mreq_valid,
  input  logic         mreq_ready,
  output logic [34:0]  mreq_addr,
  output logic [4:0]   mreq_tag,

  input  logic         fill_valid,
  input  logic [4:0]   fill_tag,
  input  logic [255:0] fill_data,

  output logic         ireq_valid,
  input  logic         ireq_ready,
  output logic [15:0]  ireq_id,
  output logic [3:0]   ireq_tag,

  input  logic         irsp_valid,
  input  logic [3:0]   irsp_tag,
  input  logic         irsp_retry,
  input  logic [63:0]  irsp_data,

  output logic         rast_valid,
  input  logic         rast_ready,
  output logic [419:0] rast_tri,

  input  logic         ft_in_valid,
  output logic         ft_in_ready,
  input  logic [287:0] ft_in_data,
  output logic         ft_out_valid,
  input  logic         ft_out_ready,
  output logic [287:0] ft_out_data,

  output logic         stat_idle,
  output logic         stat_tri,
  output logic         stat_tile,
  output logic         stat_vc_miss
);

  typedef enum logic [1:0] {
    WALK_NONE,
    WALK_DRAIN,
    WALK_START,
    WALK_RUN
  } walk_state_t;

  // Reset and job control
  logic         reset_n;
  logic         job_held;
  logic [34:0]  held_list_addr;
  logic [15:0]  held_list_words;
  logic [34:0]  held_vtx_base;
  logic [34:0]  vtx_base;
  walk_state_t  walk_state;
  walk_state_t  walk_next;
  logic         job_take;
  logic         job_pass;
  logic         job_held_next;
  logic         pipeline_idle;
  logic         walk_start;
  logic         walk_busy;

  // List fetch to range expander
  logic         fetch_job_valid;
  logic         fetch_job_ready;
  logic         tile_valid;
  logic         tile_ready;
  logic [15:0]  tile_words;
  logic         list_wen;
  logic [6:0]   list_waddr;
  logic [63:0]  list_wdata;
  logic [7:0]   list_written;
  logic         list_ren;
  logic [6:0]   list_raddr;
  logic [63:0]  list_rdata;
  logic         list_free;

  // Fabric requests and fills
  logic         lreq_valid;
  logic         lreq_ready;
  logic [34:0]  lreq_addr;
  logic [1:0]   lreq_tag;
  logic         vreq_valid;
  logic         vreq_ready;
  logic [34:0]  vreq_addr;
  logic [3:0]   vreq_tag;
  logic         lfill_valid;
  logic [1:0]   lfill_tag;
  logic [255:0] lfill_data;
  logic         vfill_valid;
  logic [3:0]   vfill_tag;
  logic [255:0] vfill_data;

  // Primitive IDs and index triples
  logic         id_valid;
  logic         id_ready;
  logic [15:0]  id;
  logic         id_last;
  logic         id_empty;
  logic         tri_valid;
  logic         tri_ready;
  logic [15:0]  tri_idx0;
  logic [15:0]  tri_idx1;
  logic [15:0]  tri_idx2;
  logic [3:0]   tri_attr;
  logic         tri_last;
  logic         tri_empty;

  // Vertex cache internals
  logic         entry_valid;
  logic         entry_first;
  logic         entry_final;
  logic [2:0]   entry_corner;
  logic [9:0]   entry_slot0;
  logic [9:0]   entry_slot1;
  logic [9:0]   entry_slot2;
  logic [2:0]   entry_wait;
  logic [2:0]   entry_dup;
  logic [3:0]   entry_attr;
  logic         entry_last;
  logic         entry_empty;
  logic [3:0]   queue_free;
  logic [23:0]  hold_set;
  logic [23:0]  next_set;
  logic [15:0]  hold_used;
  logic [15:0]  next_used;
  logic [3:0]   alloc_valid;
  logic [63:0]  alloc_index;
  logic [7:0]   alloc_way;
  logic [4:0]   miss_free;
  logic [15:0]  fill_pending;
  logic         record_valid;
  logic [3:0]   record_bank;
  logic [9:0]   record_slot;
  logic [127:0] record_data;
  logic         vc_alloc;

  // Assembled beats
  logic         out_valid;
  logic         out_ready;
  logic [419:0] out_tri;

  // Unit status
  logic         fetch_idle;
  logic         expand_idle;
  logic         index_idle;
  logic         lookup_idle;
  logic         miss_idle;
  logic         queue_idle;
  logic         rast_idle;
  logic         arb_idle;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Reset register
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Tile jobs and the invalidation walk
  assign job_take = job_valid & job_ready;
  assign fetch_job_valid = job_held & (walk_state == WALK_NONE);
  assign job_pass = fetch_job_valid & fetch_job_ready;
  assign job_held_next = job_take | (job_held & ~job_pass);
  assign walk_start = reset_n & (walk_state == WALK_START);
  assign pipeline_idle = fetch_idle & expand_idle & index_idle & lookup_idle & miss_idle & queue_idle & rast_idle & arb_idle;

  always_comb begin
    walk_next = walk_state;
    case (walk_state)
      WALK_NONE: begin
        if (job_take & job_draw_start) begin
          walk_next = WALK_DRAIN;
        end
      end
      WALK_DRAIN: begin
        if (pipeline_idle) begin
          walk_next = WALK_START;
        end
      end
      WALK_START: begin
        walk_next = WALK_RUN;
      end
      WALK_RUN: begin
        if (!walk_busy) begin
          walk_next = WALK_NONE;
        end
      end
      default: begin
        walk_next = WALK_NONE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_state <= WALK_START;
      job_held <= 1'b0;
      job_ready <= 1'b0;
      stat_idle <= 1'b0;
      stat_vc_miss <= 1'b0;
    end else begin
      walk_state <= walk_next;
      job_held <= job_held_next;
      job_ready <= ~job_held_next & (walk_next == WALK_NONE);
      stat_idle <= ~job_held & (walk_state == WALK_NONE) & pipeline_idle;
      stat_vc_miss <= vc_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      held_list_addr <= job_list_addr;
      held_list_words <= job_list_words;
      held_vtx_base <= job_vtx_base;
    end
    if (job_pass) begin
      vtx_base <= held_vtx_base;
    end
  end

  // List fetch and list buffer
  plr_list_fetch u_list_fetch (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .job_valid      (fetch_job_valid),
    .job_ready      (fetch_job_ready),
    .job_list_addr  (held_list_addr),
    .job_list_words (held_list_words),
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
    .idle           (fetch_idle)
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

  // Range expansion
  plr_range_expand u_range_expand (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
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
    .idle         (expand_idle)
  );

  // Index requests
  plr_index_req u_index_req (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .id_valid   (id_valid),
    .id_ready   (id_ready),
    .id         (id),
    .id_last    (id_last),
    .id_empty   (id_empty),
    .ireq_valid (ireq_valid),
    .ireq_ready (ireq_ready),
    .ireq_id    (ireq_id),
    .ireq_tag   (ireq_tag),
    .irsp_valid (irsp_valid),
    .irsp_tag   (irsp_tag),
    .irsp_retry (irsp_retry),
    .irsp_data  (irsp_data),
    .tri_valid  (tri_valid),
    .tri_ready  (tri_ready),
    .tri_idx0   (tri_idx0),
    .tri_idx1   (tri_idx1),
    .tri_idx2   (tri_idx2),
    .tri_attr   (tri_attr),
    .tri_last   (tri_last),
    .tri_empty  (tri_empty),
    .idle       (index_idle)
  );

  // Vertex cache
  plr_vc_lookup #(
    .WAYS (4)
  ) u_vc_lookup (
    .clk          (clk),
    .rst_n        (reset_n),
    .tri_valid    (tri_valid),
    .tri_ready    (tri_ready),
    .tri_idx0     (tri_idx0),
    .tri_idx1     (tri_idx1),
    .tri_idx2     (tri_idx2),
    .tri_attr     (tri_attr),
    .tri_last     (tri_last),
    .tri_empty    (tri_empty),
    .walk_start   (walk_start),
    .walk_busy    (walk_busy),
    .entry_valid  (entry_valid),
    .entry_first  (entry_first),
    .entry_final  (entry_final),
    .entry_corner (entry_corner),
    .entry_slot0  (entry_slot0),
    .entry_slot1  (entry_slot1),
    .entry_slot2  (entry_slot2),
    .entry_wait   (entry_wait),
    .entry_dup    (entry_dup),
    .entry_attr   (entry_attr),
    .entry_last   (entry_last),
    .entry_empty  (entry_empty),
    .queue_free   (queue_free),
    .hold_set     (hold_set),
    .next_set     (next_set),
    .hold_used    (hold_used),
    .next_used    (next_used),
    .alloc_valid  (alloc_valid),
    .alloc_index  (alloc_index),
    .alloc_way    (alloc_way),
    .miss_free    (miss_free),
    .fill_pending (fill_pending),
    .idle         (lookup_idle)
  );

  plr_vc_miss u_vc_miss (
    .clk          (clk),
    .rst_n        (reset_n),
    .test_mode    (test_mode),
    .alloc_valid  (alloc_valid),
    .alloc_index  (alloc_index),
    .alloc_way    (alloc_way),
    .miss_free    (miss_free),
    .probe_set    (hold_set),
    .fill_pending (fill_pending),
    .vtx_base     (vtx_base),
    .vreq_valid   (vreq_valid),
    .vreq_ready   (vreq_ready),
    .vreq_addr    (vreq_addr),
    .vreq_tag     (vreq_tag),
    .vfill_valid  (vfill_valid),
    .vfill_tag    (vfill_tag),
    .vfill_data   (vfill_data),
    .record_valid (record_valid),
    .record_bank  (record_bank),
    .record_slot  (record_slot),
    .record_data  (record_data),
    .vc_alloc     (vc_alloc),
    .idle         (miss_idle)
  );

  plr_tri_queue #(
    .DEPTH (8)
  ) u_tri_queue (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .entry_valid     (entry_valid),
    .entry_first     (entry_first),
    .entry_final     (entry_final),
    .entry_corner    (entry_corner),
    .entry_slot0     (entry_slot0),
    .entry_slot1     (entry_slot1),
    .entry_slot2     (entry_slot2),
    .entry_wait      (entry_wait),
    .entry_dup       (entry_dup),
    .entry_attr      (entry_attr),
    .entry_last      (entry_last),
    .entry_empty     (entry_empty),
    .queue_free      (queue_free),
    .probe_hold_set  (hold_set),
    .probe_next_set  (next_set),
    .probe_hold_used (hold_used),
    .probe_next_used (next_used),
    .record_valid    (record_valid),
    .record_bank     (record_bank),
    .record_slot     (record_slot),
    .record_data     (record_data),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_tri         (out_tri),
    .idle            (queue_idle)
  );

  // Raster output
  plr_rast_out u_rast_out (
    .clk           (clk),
    .rst_n         (reset_n),
    .test_mode     (test_mode),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_tri       (out_tri),
    .rast_valid    (rast_valid),
    .rast_ready    (rast_ready),
    .rast_tri      (rast_tri),
    .accepted_tri  (stat_tri),
    .accepted_last (stat_tile),
    .idle          (rast_idle)
  );

  // Fabric request merge and fill routing
  plr_mreq_arb u_mreq_arb (
    .clk         (clk),
    .rst_n       (reset_n),
    .test_mode   (test_mode),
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
    .idle        (arb_idle)
  );

  // Attribute bus station
  plr_ft_station #(
    .WIDTH (288)
  ) u_ft_station (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .in_valid  (ft_in_valid),
    .in_ready  (ft_in_ready),
    .in_data   (ft_in_data),
    .out_valid (ft_out_valid),
    .out_ready (ft_out_ready),
    .out_data  (ft_out_data)
  );

endmodule
