# ============================================================================
# layer_rc.tcl  Layer parasitics for estimates and drop analysis
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# (PSM-0021). These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are routed on M4 and M5, not at the platform's 51 ohm/um average
set_wire_rc -clock -layer M5
