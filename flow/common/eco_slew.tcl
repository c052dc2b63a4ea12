# ============================================================================
# eco_slew.tcl  ECO on a routed level: nets whose extracted slew is over the
#               limit are split into local groups, each with its own buffer
# ============================================================================
#
# Run by the eco stage of flow/flow.mk on the routed and filled database
# (5_3_fillcell.odb); writes 5_route.odb, which the finish stage reads.
#
# The global route's estimate of a wide net misses the resistance of its
# M2 and M3 branches: a BUFx10 with 80 loads in a 30 x 13 um box was at
# 75 ps at its output and at 350 ps at its loads once extracted. Such a net
# keeps its driver, which now drives one buffer for each group of at most
# DWF_ECO_GROUP loads, placed at the group's centre. Groups are cut in
# halves across the longer side of their box until small enough.
#
#   DWF_ECO_SLEW_LIMIT   slew limit in ps: the kit's Liberty default_max_transition
#                        (320), which the SDC does not tighten (default 320)
#   DWF_ECO_SLEW_MARGIN  share of the limit kept free (default 0.1)
#   DWF_ECO_GROUP        most loads a buffer drives (default 16)
#   DWF_ECO_BUFFER       buffer cell (default BUFx6f_ASAP7_75t_L)

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set margin    [eco_setting DWF_ECO_SLEW_MARGIN 0.1]
set group_max [eco_setting DWF_ECO_GROUP 16]
set buffer    [eco_setting DWF_ECO_BUFFER BUFx6f_ASAP7_75t_L]
set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Extracted parasitics of the routed wires
# ----------------------------------------------------------------------------
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  read_spef $spef
}

# The pins over the limit, with the margin: the SDC's limit is lowered
# for this search only (the limit in force is the smaller of the two)
proc eco_slew_pins {limit_ps} {
  set_max_transition $limit_ps [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

eco_extract eco_before
set limit [eco_setting DWF_ECO_SLEW_LIMIT 320]
set search_limit [expr {$limit * (1.0 - $margin)}]
puts "eco_slew: limit $limit, searching above $search_limit"

# ----------------------------------------------------------------------------
# Nets to split
# ----------------------------------------------------------------------------
set nets {}
foreach pin_name [eco_slew_pins $search_limit] {
  set pin [get_pins $pin_name]
  if {$pin eq ""} {
    continue
  }
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  lappend nets [get_full_name $net]
}
set nets [lsort -unique $nets]
puts "eco_slew: [llength $nets] nets over [format %.1f $search_limit]"

# Halves across the longer side, until each group is small enough
proc eco_groups {loads group_max} {
  if {[llength $loads] <= $group_max} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  foreach load $loads {
    lappend xs [lindex $load 1]
    lappend ys [lindex $load 2]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set index 1
  if {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0])} {
    set index 1
  } else {
    set index 2
  }
  set sorted [lsort -real -index $index $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_groups [lrange $sorted 0 [expr {$half - 1}]] $group_max] \
                 [eco_groups [lrange $sorted $half end] $group_max]]
}

set changed {}
set count 0
foreach net_name $nets {
  set db_net [$block findNet $net_name]
  if {$db_net eq "NULL"} {
    error "eco_slew: net $net_name not in the database"
  }
  if {[$db_net getSigType] ne "SIGNAL"} {
    puts "eco_slew: $net_name is [$db_net getSigType], left as it is"
    continue
  }
  set loads {}
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y]
    }
  }
  if {[llength $loads] <= 1} {
    puts "eco_slew: $net_name has [llength $loads] load, left as it is"
    continue
  }
  set groups [eco_groups $loads $group_max]
  puts "eco_slew: $net_name, [llength $loads] loads in [llength $groups] groups"
  foreach group $groups {
    set pins {}
    set sx 0.0
    set sy 0.0
    foreach load $group {
      lappend pins [get_pins [lindex $load 0]]
      set sx [expr {$sx + [lindex $load 1]}]
      set sy [expr {$sy + [lindex $load 2]}]
    }
    set n [llength $group]
    incr count
    insert_buffer -buffer_cell $buffer -net [get_nets $net_name] -load_pins $pins \
      -location [list [expr {$sx / $n}] [expr {$sy / $n}]] \
      -buffer_name eco_slew_buf_$count -net_name eco_slew_net_$count
  }
  lappend changed $net_name
}

# ----------------------------------------------------------------------------
# Place, route and check
# ----------------------------------------------------------------------------
if {$count > 0} {
  # The split nets lose their old wires, and every new net is routed
  foreach net_name $changed {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  remove_fillers
  detailed_placement
  check_placement -verbose
  filler_placement $::env(FILL_CELLS)

  global_route -congestion_iterations 30 -verbose
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }
  detailed_route {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed]} {
    error "eco_slew: the design has unrouted nets after the ECO"
  }
  eco_extract eco_after
}

# What is left over the limit itself
set left [eco_slew_pins $limit]
puts "eco_slew: $count buffers on [llength $changed] nets; [llength $left] pins over $limit after"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[llength $left] > 0} {
  puts "eco_slew: still over the limit: [lrange $left 0 19]"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
