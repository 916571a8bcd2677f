library (plr_slice_ff) {
  cell (plr_slice) {
    pin (clk) { direction : input ; clock : true ; capacitance : 0.5 ; }
  }
}
