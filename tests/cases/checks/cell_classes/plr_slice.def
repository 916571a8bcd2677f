VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN plr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 11 ;
- _1234_ INVx1_ASAP7_75t_L + UNPLACED ;
- u_index_req.answer_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + UNPLACED ;
- _56__2 TIEHIx1_ASAP7_75t_L + UNPLACED ;
- TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + UNPLACED ;
- place12 BUFx2_ASAP7_75t_L + UNPLACED ;
- input3 BUFx2_ASAP7_75t_L + UNPLACED ;
- clkbuf_0_clk BUFx8_ASAP7_75t_L + UNPLACED ;
- hold45 HB4xp67_ASAP7_75t_L + UNPLACED ;
- FILLER_0_7 DECAPx4_ASAP7_75t_L + UNPLACED ;
- u_memory fakeram_256x64 + UNPLACED ;
- mystery_7 BUFx2_ASAP7_75t_L + UNPLACED ;
END COMPONENTS
END DESIGN
