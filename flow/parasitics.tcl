# ----------------------------------------------------------------------
# parasitics.tcl    Platform wire values, with M8, M9 and clock
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock wires are estimated on M5 (19 ohm/um) in place of the
# platform's 51 ohm/um, which inflated insertion delay
set_wire_rc -clock -layer M5
