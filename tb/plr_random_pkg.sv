// Bench random numbers, a xorshift64* generator per stream
package plr_random_pkg;

  import plr_model_pkg::mix64;

  class plr_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = mix64(seed ^ 64'h9E37_79B9_7F4A_7C15);
      if (state == '0) begin
        state = 64'd1;
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Uniform in 0 to count-1
    function int below(int count);
      logic [63:0] value;
      if (count <= 1) begin
        return 0;
      end
      value = next();
      return int'(value[62:31] % 32'(count));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
