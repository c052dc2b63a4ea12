# ============================================================================
# post_floorplan.tcl  Pins, macros and blockages from the floorplan plan
# ============================================================================

source $::env(OBJECTS_DIR)/floorplan/placement.tcl
