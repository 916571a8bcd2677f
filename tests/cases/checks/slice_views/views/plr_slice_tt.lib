library (plr_slice_tt) {
  cell (plr_slice) {
    pin (clk) { direction : input ; clock : true ; capacitance : 0.5 ; }
  }
}
