# Lost reset of the AXI4-Lite write response flag, the bad input of the four-state bench's own test
/if (!rst_n) begin/,/end else begin/{
  /bvalid_state <= 1'b0;/d
}
