# Layer parasitics of the top: the platform's, and M8 and M9 for the supply

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis (PSM-0021). The values are the kit's extraction rules' at minimum
# width, and no signal routes there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
