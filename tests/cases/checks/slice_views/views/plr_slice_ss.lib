library (plr_slice_ss) {
  cell (plr_slice) {
    pin (clk) { direction : input ; clock : true ; capacitance : 0.5 ; }
  }
}
