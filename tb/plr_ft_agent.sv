// Attribute bus source at the west edge and sink at the east edge, with a model of the four stations
module plr_ft_agent
  import plr_model_pkg::mix64;
  import plr_random_pkg::*;
  import plr_log_pkg::*;
(
  input  logic         drive_tick,
  input  logic         sample_tick,
  input  longint       cycle,
  input  logic         rst_n,
  output logic         ft_in_valid,
  input  logic         ft_in_ready,
  output logic [287:0] ft_in_data,
  input  logic         ft_out_valid,
  output logic         ft_out_ready,
  input  logic [287:0] ft_out_data
);

  localparam int STATIONS = 4;
  localparam int LATENCY = 4;

  typedef struct {
    logic [287:0] data;
    longint       entered;
  } word_t;

  plr_random    random;
  word_t        flight [$];
  logic [287:0] station [STATIONS][$];
  bit           model_on = 1'b0;
  bit           model_broken = 1'b0;
  bit           out_waiting = 1'b0;
  bit           in_taken = 1'b0;
  logic         valid_before = 1'b0;
  logic [287:0] out_waiting_data = '0;
  int           sequence_number = 0;
  longint       last_exit = -1;
  longint       last_ready_low = 0;

  // Knobs
  int     in_percent = 50;
  int     out_percent = 100;
  longint stall_from = -1;
  longint stall_to = -1;

  // Counts
  int words_out = 0;
  int exact_checks = 0;

  initial begin
    ft_in_valid = 1'b0;
    ft_in_data = '0;
    ft_out_ready = 1'b0;
  end

  function void attach(logic [63:0] seed);
    random = new(seed);
  endfunction

  function void stall(longint from_cycle, longint to_cycle);
    stall_from = from_cycle;
    stall_to = to_cycle;
  endfunction

  function logic [287:0] word_of(int number);
    logic [287:0] data;
    for (int j = 0; j < 4; j++) begin
      data[64*j +: 64] = mix64(64'(number) ^ (64'(j) << 56) ^ random.state);
    end
    data[287:256] = 32'(number);
    return data;
  endfunction

  function void reset_model();
    flight.delete();
    for (int k = 0; k < STATIONS; k++) begin
      station[k].delete();
    end
    model_on = 1'b0;
    out_waiting = 1'b0;
    in_taken = 1'b0;
    last_exit = -1;
  endfunction

  always @(posedge drive_tick) begin
    if (!rst_n) begin
      // The peers on clk are reset with the block, and every word in flight is dropped
      ft_in_valid = 1'b0;
      ft_out_ready = 1'b0;
      reset_model();
    end else if (random != null) begin
      if (in_taken) begin
        ft_in_valid = 1'b0;
        in_taken = 1'b0;
      end
      if (!ft_in_valid && random.chance(in_percent)) begin
        ft_in_valid = 1'b1;
        ft_in_data = word_of(sequence_number);
        sequence_number++;
      end
      valid_before = ft_out_valid;
      if (cycle >= stall_from && cycle < stall_to) begin
        ft_out_ready = 1'b0;
      end else begin
        ft_out_ready = random.chance(out_percent);
      end
    end
  end

  always @(posedge sample_tick) begin
    if (rst_n && random != null) begin
      bit into;
      bit out;
      bit move [STATIONS];
      if (!ft_out_ready) begin
        last_ready_low = cycle;
      end

      // Station model, from the first cycle after a reset in which the bus takes a word
      if (!model_on && ft_in_ready) begin
        model_on = 1'b1;
      end
      if (model_on && !model_broken) begin
        bit want_ready;
        bit want_valid;
        want_ready = station[0].size() <= 1;
        want_valid = station[STATIONS-1].size() > 0;
        if (ft_in_ready !== want_ready || ft_out_valid !== want_valid
            || (want_valid && ft_out_data !== station[STATIONS-1][0])) begin
          plr_log::error($sformatf("feedthrough: ft_in_ready %0b ft_out_valid %0b, the two-entry stations give %0b %0b (occupancy %0d %0d %0d %0d)",
                                   ft_in_ready, ft_out_valid, want_ready, want_valid,
                                   station[0].size(), station[1].size(), station[2].size(), station[3].size()));
          model_broken = 1'b1;
        end
      end

      // Link rules at the east edge
      if (ft_out_valid !== valid_before) begin
        plr_log::error($sformatf("feedthrough: ft_out_valid went %0b when ft_out_ready went %0b in the same cycle", ft_out_valid, ft_out_ready));
      end
      if (out_waiting && (!ft_out_valid || ft_out_data !== out_waiting_data)) begin
        plr_log::error("feedthrough: ft_out word changed or withdrawn before its transfer");
      end
      out_waiting = ft_out_valid && !ft_out_ready;
      out_waiting_data = ft_out_data;

      into = ft_in_valid && ft_in_ready;
      out = ft_out_valid && ft_out_ready;
      if (out) begin
        if (flight.size() == 0) begin
          plr_log::error($sformatf("feedthrough: unexpected word %h", ft_out_data[287:256]));
        end else begin
          if (ft_out_data !== flight[0].data) begin
            plr_log::error($sformatf("feedthrough: word %0d out of order, expected %0d", ft_out_data[287:256], flight[0].data[287:256]));
          end
          if (cycle - flight[0].entered < LATENCY) begin
            plr_log::error($sformatf("feedthrough: word %0d left after %0d cycles", flight[0].data[287:256], cycle - flight[0].entered));
          end
          // Unstalled: east ready high since before the word entered and the word ahead gone in time
          if (last_ready_low < flight[0].entered && last_exit <= flight[0].entered + LATENCY - 1) begin
            exact_checks++;
            if (cycle != flight[0].entered + LATENCY) begin
              plr_log::error($sformatf("feedthrough: word %0d took %0d cycles unstalled, not %0d",
                                       flight[0].data[287:256], cycle - flight[0].entered, LATENCY));
            end
          end
          void'(flight.pop_front());
        end
        last_exit = cycle;
        words_out++;
      end
      if (into) begin
        word_t word;
        word.data = ft_in_data;
        word.entered = cycle;
        flight.push_back(word);
        in_taken = 1'b1;
      end

      // Advance the model, east station first
      if (model_on) begin
        for (int k = 0; k < STATIONS; k++) begin
          move[k] = station[k].size() > 0 && ((k == STATIONS - 1) ? ft_out_ready : (station[k+1].size() <= 1));
        end
        for (int k = STATIONS - 1; k >= 0; k--) begin
          if (move[k]) begin
            if (k < STATIONS - 1) begin
              station[k+1].push_back(station[k][0]);
            end
            void'(station[k].pop_front());
          end
        end
        if (into) begin
          station[0].push_back(ft_in_data);
        end
      end
    end
  end

endmodule
