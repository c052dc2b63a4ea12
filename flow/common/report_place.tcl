# ============================================================================
# report_place.tcl  Placed timing at the slow corner, cells and a picture
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(DWF_ROOT)/constraints/$::env(DESIGN_NAME).func.sdc
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report_file $::env(REPORTS_DIR)/place_timing.rpt
set report [open $report_file w]

# Cells
set block [ord::get_db_block]
set counts [dict create total 0 flops 0 gates 0 slvt 0 taps 0 macros 0]
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts total
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts $report "Design            $::env(DESIGN_NAME)"
puts $report "Cells             [dict get $counts total] (taps [dict get $counts taps], macros [dict get $counts macros])"
puts $report "Flip-flops        [dict get $counts flops]"
puts $report "Clock gates       [dict get $counts gates]"
puts $report [format "SLVT share        %.1f%%" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts total])}]]
puts $report [format "Cell area         %.1f um2" $area]
puts $report [format "Core area         %.1f um2" $core_area]

# Setup at the slow corner, functional mode
close $report
sta::redirect_file_append_begin $report_file
puts "\nSetup at the slow corner, functional mode"
report_worst_slack -max -digits 1
report_tns -max -digits 1
sta::redirect_file_end

# Worst paths by start and end point, for re-pipelining
set report [open $report_file a]
puts $report "\nWorst paths at the slow corner (slack ps, start point -> end point)"
foreach path [find_timing_paths -scenes slow -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  puts $report [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
# Port paths against their budgets
set report [open $report_file a]
puts $report "\nWorst port paths at the slow corner"
foreach label {inputs outputs} {
  if {$label eq "inputs"} {
    set ends [list -from [all_inputs]]
  } else {
    set ends [list -to [all_outputs]]
  }
  foreach path [find_timing_paths -scenes slow -path_delay max {*}$ends -group_path_count 5 -sort_by_slack] {
    puts $report [format "%8.1f  %-7s %s -> %s" [get_property $path slack] $label \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout capacitance slew} \
  -digits 1 >> $report_file
puts [exec cat $report_file]
