# ============================================================================
# post_macro_place.tcl  Placement blockages from the floorplan plan
# ============================================================================

source $::env(OBJECTS_DIR)/floorplan/blockages.tcl
