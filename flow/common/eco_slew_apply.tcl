# ============================================================================
# eco_slew_apply.tcl  Apply the slew ECO's plan to the routed database
# ============================================================================
#
# Run by the eco stage of flow/flow.mk after eco_slew.tcl, in a session of
# its own, so that the database it writes was never extracted. Reads
# 5_3_fillcell.odb and eco_slew_plan.tcl (one eco_slew_group command for each
# new buffer), inserts the buffers, legalises, routes the changed nets and
# writes 5_route.odb. The slew left over is judged by sign-off.
#
# With DWF_ECO_VT = 1 it first gives the cells that eco_vt.tcl listed from
# the same extracted wires (eco_vt_swaps.txt) their SLVT twins: the swaps
# move no wire, and the slew plan's buffers are inserted after them. With
# DWF_ECO_SKEW = 1 it then gives the cells of eco_skew.tcl's hold list
# (eco_hold_swaps.txt) their slower twins and inserts the buffers of its
# plan (eco_skew_plan.tcl), whose commands are those of the slew plan.
#
# With DWF_ECO_REROUTE = 1 every signal and clock wire is removed once the
# plan is in, and the whole block is routed again from its global route's
# guides. The top's ECO routes so: each of its routes that kept the old wires
# stopped in a later pass on a pin that the ECO had not touched (DRT-1231 in
# runs 015, 017, 019 and 023): there the router finds the old wire's end on
# the pin, and none of the access points that this session computed for the
# pin inside the pass's window. A route from the guides connects every pin
# through this session's own access points, as the route stage does.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

set block [ord::get_db_block]
set ::eco_changed {}
set ::eco_count 0

source $::env(DWF_ROOT)/flow/common/eco_util.tcl
if {[info exists ::env(DWF_ECO_VT)] && $::env(DWF_ECO_VT) eq "1"} {
  puts "eco_slew_apply: [dwf_apply_vt_swaps $::env(RESULTS_DIR)/eco_vt_swaps.txt] cells to their SLVT twins"
}
if {[info exists ::env(DWF_ECO_SKEW)] && $::env(DWF_ECO_SKEW) eq "1"} {
  puts "eco_slew_apply: [dwf_apply_vt_swaps $::env(RESULTS_DIR)/eco_hold_swaps.txt] cells to slower twins for hold"
}

remove_fillers

# Only the new buffers may move in legalisation: a moved cell leaves its
# wires behind, and the router then stops on pins without access (DRT-1231)
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
global_route -start_incremental

# One group: a new buffer at (x, y) um drives the listed load pins of net;
# its name and its output net's start with the prefix
proc eco_slew_group {net_name pin_names x y buffer index {prefix eco_slew}} {
  set pins {}
  foreach name $pin_names {
    set pin [get_pins $name]
    if {$pin eq ""} {
      error "eco_slew_apply: no pin $name"
    }
    lappend pins $pin
  }
  # The net that the load pins are on now, whose old wires go: with one
  # load pin insert_buffer takes the pin's own net and ignores -net
  # (RSZ-0069), so a hold chain's later steps, planned on the net that the
  # step before made, are found through their pin and not by that name
  set db_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
  if {$db_net eq "NULL"} {
    error "eco_slew_apply: [lindex $pin_names 0] is on no net"
  }
  set net_args {}
  if {[llength $pins] > 1} {
    set net_args [list -net [get_nets $net_name]]
  }
  insert_buffer -buffer_cell $buffer {*}$net_args -load_pins $pins \
    -location [list $x $y] -buffer_name ${prefix}_buf_$index -net_name ${prefix}_net_$index
  dict set ::eco_changed [$db_net getName] 1
  incr ::eco_count
}

# One chain: buffers at the listed points (um, from the driver to the
# load) on a single-load net, inserted from the load back. insert_buffer
# gives each buffer a name of its own and returns it; its input is the
# next insert's load.
proc eco_slew_chain {net_name load_name stations buffer index} {
  set load [get_pins $load_name]
  if {$load eq ""} {
    error "eco_slew_apply: no pin $load_name"
  }
  set step 0
  foreach station [lreverse $stations] {
    incr step
    set inst [insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $load] -load_pins [list $load] \
      -location $station -buffer_name eco_chain_buf_${index}_$step -net_name eco_chain_net_${index}_$step]
    set load [get_pins -of_objects $inst -filter "direction==input"]
    if {[llength $load] != 1} {
      error "eco_slew_apply: chain $index has no input pin at its buffer $step"
    }
    incr ::eco_count
  }
  dict set ::eco_changed $net_name 1
}

# A single load pin is placed by the legaliser as it is inserted, whose
# grid a first legalisation builds (every cell is held here)
detailed_placement

source $::env(RESULTS_DIR)/eco_slew_plan.tcl
if {[info exists ::env(DWF_ECO_SKEW)] && $::env(DWF_ECO_SKEW) eq "1"} {
  source $::env(RESULTS_DIR)/eco_skew_plan.tcl
}
puts "eco_slew_apply: $::eco_count buffers on [dict size $::eco_changed] nets"

# Signal wires of an instance are destroyed, so that the router connects
# its pins again from scratch
proc eco_release {inst kinds} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch -exact $kinds [$net getSigType]] < 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

if {$::eco_count > 0} {
  # The split nets lose their old wires, and every new net is routed
  foreach net_name [dict keys $::eco_changed] {
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_placement

  # The new buffers are the only cells not held
  set rows {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set reroute [expr {[info exists ::env(DWF_ECO_REROUTE)] && $::env(DWF_ECO_REROUTE) eq "1"}]
  if {$reroute} {
    set cleared 0
    foreach net [$block getNets] {
      if {[lsearch -exact {SIGNAL CLOCK} [$net getSigType]] < 0} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
      }
    }
    puts "eco_slew_apply: wires of $cleared nets removed, the block is routed again from its guides"
  }

  # A new buffer beside a routed cell can leave that cell's pins without
  # access (DRT-1231, run 014), so the same-row neighbours are routed again
  set reach [expr {[$block getDbUnitsPerMicron]}]
  set released 0
  foreach inst [expr {$reroute ? {} : $held}] {
    set box [$inst getBBox]
    if {![dict exists $rows [$box yMin]]} {
      continue
    }
    foreach span [dict get $rows [$box yMin]] {
      lassign $span low high
      if {[$box xMax] >= $low - $reach && [$box xMin] <= $high + $reach} {
        incr released [eco_release $inst SIGNAL]
        break
      }
    }
  }
  puts "eco_slew_apply: $released neighbour nets routed again"

  global_route -end_incremental -congestion_iterations 30 -verbose
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  if {[info exists ::env(OR_SEED)]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }

  # A pin that still has no access has its instance's nets, clock included,
  # routed again on the next attempt
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set status [catch {detailed_route {*}$route_args} message]
    set text [utl::teeStringEnd]
    if {!$status} {
      break
    }
    if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} $text -> pin_name]} {
      error "eco_slew_apply: detailed route failed: $message"
    }
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco_slew_apply: no instance for the pin $pin_name"
    }
    puts "eco_slew_apply: attempt $attempt stopped at $pin_name, [eco_release $inst {SIGNAL CLOCK}] nets routed again"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed]} {
    error "eco_slew_apply: the design has unrouted nets after the ECO"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
