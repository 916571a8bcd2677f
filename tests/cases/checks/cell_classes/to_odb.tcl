# Stage database of a small level with one cell of each kind, and one name that no class knows
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $lef/fakeram_256x64.lef
read_def [file dirname [info script]]/plr_slice.def
write_db $::env(CHECK_ODB)
