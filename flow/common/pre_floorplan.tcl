# ============================================================================
# pre_floorplan.tcl  Scan flip-flops, then the outline from the scan netlist
# ============================================================================

source $::env(DWF_ROOT)/flow/common/scan_swap.tcl

# Outline
set plan_dir $::env(OBJECTS_DIR)/floorplan
file mkdir $plan_dir
write_db $plan_dir/scan_netlist.odb
exec $::env(OPENROAD_EXE) -python -exit -threads 1 $::env(DWF_ROOT)/flow/floorplan.py \
  $::env(DESIGN_NAME) $plan_dir/scan_netlist.odb $plan_dir >@ stdout 2>@ stderr
source $plan_dir/outline.tcl
