# Netlist and estimated parasitics of a placed level, for developing the checks before routing

source [file dirname [info script]]/check_common.tcl

# Placed level
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_db $::env(DEV_ODB)
read_sdc $::env(DEV_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Netlist and parasitics. Placement estimates stand in for extraction, and
# only the development switch points the checks at them.
file mkdir [file dirname $::env(DEV_NETLIST)]
write_verilog $::env(DEV_NETLIST)
estimate_parasitics -placement -spef_file $::env(DEV_SPEF)
