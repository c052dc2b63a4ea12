# ============================================================================
# post_cts.tcl  Port budgets from the built tree, then setup and hold repair
# ============================================================================
#
# The SDC's port budgets count from the mean clock arrival at the registers
# (at_mean_arrival), which needs the tree: read the level's flow SDC again
# with the tree marked built, so that every input and output delay takes its
# -reference_pin, then repair setup and hold and legalise.

# SRAMs taken off the tree (pre_cts.tcl) join the nearest leaf net that
# clocks registers
if {[info exists ::dwf_sram_clocks] && [llength $::dwf_sram_clocks] > 0} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    foreach term [$net getITerms] {
      set master [[$term getInst] getMaster]
      if {[$term isOutputSignal]} {
        set driver $term
      } elseif {[string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0} {
      lappend leaves [list $net {*}[$driver getAvgXY]]
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 923 "post_cts: no leaf clock net found for the SRAMs"
  }
  foreach entry $::dwf_sram_clocks {
    set inst [$block findInst [lindex $entry 0]]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $pin connect $best
    utl::info FLW 924 "post_cts: [$inst getName]/clk on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
  }
}

set ::clock_tree_built 1
read_sdc $::env(DWF_ROOT)/flow/$::env(DESIGN_NAME)/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
