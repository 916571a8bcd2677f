# After the top's power grid: ports, then the fill bus centre station's region
source $::env(PLR_FLOW)/plr_top/pins.tcl
source $::env(PLR_FLOW)/plr_top/station_region.tcl
