# ============================================================================
# scan_enable_timing.tcl  scan_en setup and hold in the shift mode
# ============================================================================
#
#   LEVEL=dwf_tile CORNER=slow DATABASE=<odb> SDC=constraints/dwf_tile.shift.sdc \
#     openroad -exit -no_splash -threads 4 scripts/scan_enable_timing.tcl
#
# Every SE pin of a scan flip-flop or clock gate must carry a setup and a
# hold check under the SDC, and both must be met. Exits with 1 on a miss, an
# untimed pin or anything that cannot be read.

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# Pin slacks come in the library's unit (ps); an unchecked pin gives INF
proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e20}]
}

if {[catch {
  set level    [setting LEVEL]
  set corner   [setting CORNER slow]
  set database [need [setting DATABASE]]
  set sdc      [need [setting SDC]]
  if {$level ni {dwf_tile dwf_top} || $corner ni {slow fast}} {
    error "level '$level' or corner '$corner' unknown"
  }

  # --------------------------------------------------------------------------
  # Libraries, database and parasitics
  # --------------------------------------------------------------------------
  set flow_home [setting FLOW_HOME /opt/orfs/flow]
  set list_name [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  set printer "include \$(DESIGN_CONFIG)\ninclude \$(PLATFORM_DIR)/config.mk\nprint: ; @echo \$($list_name)\n"
  set libraries [exec make -s -f - DESIGN_CONFIG=$root/flow/$level/config.mk \
                   WORK_HOME=$root/build/flow/$level PLATFORM_DIR=$flow_home/platforms/asap7 \
                   print << $printer]
  if {[llength $libraries] < 4} {
    error "platform gives only '$libraries'"
  }
  suppress_msg 1212
  foreach library $libraries {
    read_liberty [need $library]
  }
  read_db $database

  source $flow_home/platforms/asap7/setRC.tcl
  set spef [setting SPEF none]
  if {$spef eq "none"} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  } else {
    read_spef [need $spef]
    set parasitics [file tail $spef]
  }

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  # The port budgets count from the mean clock arrival, which needs the tree
  if {[setting CLOCK_TREE 0]} {
    set ::clock_tree_built 1
  }
  read_sdc $sdc
  if {[setting CLOCK_TREE 0]} {
    set_propagated_clock [all_clocks]
  }
  suppress_msg 1010

  # --------------------------------------------------------------------------
  # Enable pins
  # --------------------------------------------------------------------------
  set pins {}
  foreach instance [get_cells -hierarchical *] {
    set master [get_property $instance ref_name]
    if {[regexp {^(SDF|ICG)} $master]} {
      set pin [get_pins -quiet [get_full_name $instance]/SE]
      if {$pin eq ""} {
        error "$master [get_full_name $instance] has no SE pin"
      }
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "no scan flip-flop or clock gate in $database"
  }

  set untimed {}
  set setup_worst 1e20
  set hold_worst  1e20
  set setup_pin   ""
  set hold_pin    ""
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    if {![timed $setup] || ![timed $hold]} {
      lappend untimed [get_full_name $pin]
      continue
    }
    if {$setup < $setup_worst} {
      set setup_worst $setup
      set setup_pin $pin
    }
    if {$hold < $hold_worst} {
      set hold_worst $hold
      set hold_pin $pin
    }
  }

  # --------------------------------------------------------------------------
  # Verdict
  # --------------------------------------------------------------------------
  puts "scan_enable_timing: $level, [file tail $sdc], $corner corner, $parasitics"
  puts [format "%-28s %d" "SE pins" [llength $pins]]
  puts [format "%-28s %d" "SE pins without a check" [llength $untimed]]
  foreach name [lrange $untimed 0 4] {
    puts "  untimed: $name"
  }
  set failed [expr {[llength $untimed] > 0}]
  if {$setup_pin ne ""} {
    puts [format "%-28s %.1f ps at %s" "worst setup slack" $setup_worst [get_full_name $setup_pin]]
    puts [format "%-28s %.1f ps at %s" "worst hold slack" $hold_worst [get_full_name $hold_pin]]
    if {$setup_worst < 0 || $hold_worst < 0} {
      set failed 1
    }
    report_checks -path_delay max -through [get_ports scan_en] -to $setup_pin -format full_clock_expanded -digits 1
    report_checks -path_delay min -through [get_ports scan_en] -to $hold_pin -format full_clock_expanded -digits 1
  }
  puts [expr {$failed ? "FAIL" : "PASS"}]
} message]} {
  puts "FAIL  $message"
  exit 1
}
exit $failed
