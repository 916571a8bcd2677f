// Draw counters on clk, cleared at START and read by the register block
module plr_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        clear,
  input  logic        busy,
  input  logic [3:0]  tri_pulse,
  input  logic [3:0]  tile_pulse,
  input  logic [3:0]  vc_miss_pulse,
  input  logic [3:0]  ic_fill_pulse,
  input  logic        fab_err_pulse,

  output logic [31:0] tri_count,
  output logic [31:0] tiles_done,
  output logic [31:0] fab_err_count,
  output logic [31:0] vc_miss_count,
  output logic [31:0] ic_miss_count,
  output logic [31:0] busy_cycles
);

  function automatic logic [31:0] ones(input logic [3:0] pulses);
    return 32'(pulses[0]) + 32'(pulses[1]) + 32'(pulses[2]) + 32'(pulses[3]);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      tri_count <= '0;
      tiles_done <= '0;
      fab_err_count <= '0;
      vc_miss_count <= '0;
      ic_miss_count <= '0;
      busy_cycles <= '0;
    end else begin
      tri_count <= tri_count + ones(tri_pulse);
      tiles_done <= tiles_done + ones(tile_pulse);
      fab_err_count <= fab_err_count + 32'(fab_err_pulse);
      vc_miss_count <= vc_miss_count + ones(vc_miss_pulse);
      ic_miss_count <= ic_miss_count + ones(ic_fill_pulse);
      busy_cycles <= busy_cycles + 32'(busy);
    end
  end

endmodule
