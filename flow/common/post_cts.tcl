# ============================================================================
# post_cts.tcl  Port budgets from the built tree, then setup and hold repair
# ============================================================================
#
# The SDC's port budgets count from the mean clock arrival at the registers
# (at_mean_arrival), which needs the tree: read the level's flow SDC again
# with the tree marked built, so that every input and output delay takes its
# -reference_pin, then repair setup and hold and legalise.

# Names of the nets that a clock net hangs from through buffers only: a
# clock gate, an inverter or a port ends the walk
proc dwf_clock_sources {net} {
  set names [list [$net getName]]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return $names
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend names [$net getName]
  }
}

# SRAMs taken off the tree (pre_cts.tcl) join the nearest leaf net that
# clocks registers and hangs from their own clock through buffers only. A
# leaf behind a clock gate would pass the SRAM only the gate's edges (run
# 014 hung six spinor banks on write-buffer and ingress gates, and every
# bench run failed on the final netlist).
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
      lappend leaves [list $net [dwf_clock_sources $net] {*}[$driver getAvgXY]]
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 923 "post_cts: no leaf clock net found for the SRAMs"
  }
  foreach entry $::dwf_sram_clocks {
    lassign $entry inst_name clock_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net sources found leaf_x leaf_y
      if {[lsearch -exact $sources $clock_name] < 0} {
        continue
      }
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 925 "post_cts: no leaf net hangs from $clock_name through buffers only, for $inst_name"
    }
    $pin connect $best
    utl::info FLW 924 "post_cts: [$inst getName]/clk on [$best getName], [expr {$best_distance / 1000.0}] um from its driver"
  }
}

source $::env(DWF_ROOT)/flow/common/scan_enable_tree.tcl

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
