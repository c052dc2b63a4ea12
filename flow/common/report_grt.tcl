# ============================================================================
# report_grt.tcl  Globally routed timing and slew under functional constraints
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(LAYER_PARASITICS_FILE)

# The database keeps the global route's guides. Loading route.guide on top
# of them leaves every net without wire parasitics (GRT-0008).
estimate_parasitics -global_routing

# Port budgets count from the built tree's mean arrival, as in sign-off
set ::clock_tree_built 1
read_sdc $::env(DWF_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
set_propagated_clock [all_clocks]

set report_file $::env(REPORTS_DIR)/grt_timing.rpt
sta::redirect_file_begin $report_file
puts "Global route of $::env(DESIGN_NAME), functional constraints, propagated clocks"
puts "\nSetup at the slow corner"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "\nHold at the fast corner"
report_worst_slack -min -digits 1
report_tns -min -digits 1
puts "\nPins over their slew limit: [sta::max_slew_violation_count]"
sta::redirect_file_end

# Worst end points, setup and hold
set report [open $report_file a]
foreach {kind scene} {max slow min fast} {
  puts $report "\nWorst $kind paths at the $scene corner (slack ps, start point -> end point)"
  foreach path [find_timing_paths -scenes $scene -path_delay $kind -group_path_count 20 \
      -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "%8.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

report_check_types -max_slew -violators -digits 1 >> $report_file
report_checks -scenes slow -path_delay max -fields {fanout capacitance slew} -digits 1 >> $report_file
puts [exec cat $report_file]
