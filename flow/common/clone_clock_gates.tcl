# ============================================================================
# clone_clock_gates.tcl  Split wide clock gates into local clones
# ============================================================================
#
# A clock gate that drives thousands of registers gets a deep tree of its
# own below it, which the tree builder balances against the free registers
# only coarsely. Each such gate is cloned here, before the tree is built, so
# that every clone drives a local group of registers: the groups come from
# halving the sinks along the longer side of their box until each holds at
# most DWF_GATE_SINKS. A clone has the gate's own clock, enable and test
# enable, so every register keeps its gating function.

set block [ord::get_db_block]
set group_limit $::env(DWF_GATE_SINKS)

proc gate_groups {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [$sink getAvgXY] $axis] [$sink getId] $sink]
  }
  set sorted {}
  foreach entry [lsort -real -index 0 [lsort -integer -index 1 $keyed]] {
    lappend sorted [lindex $entry 2]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [gate_groups [lrange $sorted $half end] $limit]]
}

proc group_centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $sinks]
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set sinks {}
  set nested 0
  foreach term [$gated getITerms] {
    if {[$term isInputSignal] || [$term isClocked]} {
      if {[string match ICG* [[[$term getInst] getMaster] getName]]} {
        set nested 1
      }
      lappend sinks $term
    }
  }
  if {$nested || [llength $sinks] <= $group_limit} {
    continue
  }

  set groups [gate_groups $sinks $group_limit]
  set master [$gate getMaster]
  set inputs {}
  foreach pin {CLK ENA SE} {
    lappend inputs $pin [[$gate findITerm $pin] getNet]
  }

  # The first group stays on the gate itself, moved to its centre
  lassign [group_centre [lindex $groups 0]] x y
  $gate setLocation $x $y
  for {set index 1} {$index < [llength $groups]} {incr index} {
    set name "[$gate getName]_clone$index"
    set clone [odb::dbInst_create $block $master $name]
    foreach {pin net} $inputs {
      [$clone findITerm $pin] connect $net
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink [lindex $groups $index] {
      $sink disconnect
      $sink connect $net
    }
    lassign [group_centre [lindex $groups $index]] x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr clones
  }
  utl::info FLW 931 "clone_clock_gates: [$gate getName] with [llength $sinks] sinks split into [llength $groups] gates"
}

global_connect
detailed_placement
utl::info FLW 932 "clone_clock_gates: $clones clones added"
