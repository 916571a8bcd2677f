// Raster pipe: ready pattern and comparison of every beat against the reference model
module plr_rast_sink
  import plr_model_pkg::*;
  import plr_random_pkg::*;
  import plr_log_pkg::*;
#(
  parameter int PIPE = 0
) (
  input  logic         drive_tick,
  input  logic         sample_tick,
  input  longint       cycle,
  input  logic         rst_n,
  input  logic         rast_valid,
  output logic         rast_ready,
  input  logic [419:0] rast_tri
);

  plr_random    random;
  beat_t        expected [$];
  bit           waiting = 1'b0;
  logic         valid_before = 1'b0;
  logic [419:0] waiting_tri = '0;

  // Knobs
  int     ready_percent = 100;
  longint stall_from = -1;
  longint stall_to = -1;

  // Counts since the last load
  int     beats = 0;
  int     triangles = 0;
  int     tiles = 0;
  longint last_beat = -1;
  int     current_tile = -1;
  bit     tile_open = 1'b0;
  longint taken [$];

  initial begin
    rast_ready = 1'b0;
  end

  function void attach(logic [63:0] seed);
    random = new(seed);
  endfunction

  function void load(plr_model model);
    if (expected.size() != 0) begin
      plr_log::error($sformatf("rast%0d: %0d beats of the previous draw never arrived", PIPE, expected.size()));
    end
    expected = model.expected[PIPE];
    beats = 0;
    triangles = 0;
    tiles = 0;
    tile_open = 1'b0;
    current_tile = -1;
    taken.delete();
  endfunction

  // Beats that a draw will no longer send, after an abort or a START that was not taken
  function int discard();
    int count;
    count = expected.size();
    expected.delete();
    return count;
  endfunction

  function int remaining();
    return expected.size();
  endfunction

  function void stall(longint from_cycle, longint to_cycle);
    stall_from = from_cycle;
    stall_to = to_cycle;
  endfunction

  always @(posedge drive_tick) begin
    if (!rst_n) begin
      rast_ready = 1'b0;
      expected.delete();
      waiting = 1'b0;
    end else if (random != null) begin
      valid_before = rast_valid;
      if (cycle >= stall_from && cycle < stall_to) begin
        rast_ready = 1'b0;
      end else begin
        rast_ready = random.chance(ready_percent);
      end
    end
  end

  always @(posedge sample_tick) begin
    if (rst_n && random != null) begin
      if (rast_valid !== valid_before) begin
        plr_log::error($sformatf("rast%0d: valid went %0b when ready went %0b in the same cycle", PIPE, rast_valid, rast_ready));
      end
      if (waiting && (!rast_valid || rast_tri !== waiting_tri)) begin
        plr_log::error($sformatf("rast%0d: beat changed or withdrawn before its transfer (valid %0b)", PIPE, rast_valid));
      end
      waiting = rast_valid && !rast_ready;
      waiting_tri = rast_tri;
      if (rast_valid && rast_ready) begin
        if (expected.size() == 0) begin
          plr_log::error($sformatf("rast%0d: unexpected beat %h", PIPE, rast_tri));
        end else begin
          string problem;
          problem = compare_beat(rast_tri, expected[0]);
          if (problem != "") begin
            plr_log::error($sformatf("rast%0d beat %0d (%s): got/expected%s", PIPE, beats, describe_beat(expected[0]), problem));
          end
          if (!expected[0].empty) begin
            triangles++;
          end
          if (expected[0].last) begin
            tiles++;
            tile_open = 1'b0;
          end else begin
            tile_open = 1'b1;
          end
          current_tile = expected[0].tile;
          void'(expected.pop_front());
        end
        beats++;
        last_beat = cycle;
        taken.push_back(cycle);
      end
    end
  end

endmodule
