# ============================================================================
# flat_timing.tcl  Flat timing of the top with its eight tile netlists
# ============================================================================
#
#   TIMING_MODE=func TIMING_CORNER=slow sta -no_splash -threads 3 -exit scripts/flat_timing.tcl
#
# Prints a summary, writes the report and exits with 1 on any miss, or on
# anything that it cannot read.

set root [file dirname [file dirname [file normalize [info script]]]]
set failed 0
set summary {}
set details {}

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc item {name passed value target} {
  lappend ::summary [format "%-4s  %-26s %12s   %s" [expr {$passed ? "PASS" : "FAIL"}] $name $value $target]
  if {!$passed} {
    incr ::failed
  }
}

proc need {path} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  return $text
}

# Worst setup slack of the paths that the arguments select, in seconds
proc worst_setup {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay max -group_path_count 1] {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq "" || abs($worst) > 1e-3} {
    error "no constrained path for [lmap {option objects} $args {list $option [llength $objects]}]"
  }
  return $worst
}

# Eight banks down, eight tiles across
proc matrix {title slacks} {
  set lines [list $title [format "%-22s%s" "" [join [lmap tile {0 1 2 3 4 5 6 7} {format "%9s" "tile $tile"}] ""]]]
  foreach bank {0 1 2 3 4 5 6 7} {
    lappend lines [format "%-22s%s" "bank $bank" [join [lmap tile {0 1 2 3 4 5 6 7} {format "%9s" [ps [dict get $slacks $bank,$tile]]}] ""]]
  }
  return [join $lines "\n"]
}

proc instances_of {pins} {
  set cells {}
  foreach pin $pins {
    lappend cells [$pin instance]
  }
  return [lsort -unique $cells]
}

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
set mode   [setting TIMING_MODE func]
set corner [setting TIMING_CORNER slow]
if {$mode ni {func shift} || $corner ni {slow fast}} {
  puts "FAIL  mode '$mode' or corner '$corner' unknown"
  exit 1
}

set tile_results $root/build/flow/dwf_tile/results/asap7/dwf_tile/base
set top_results  $root/build/flow/dwf_top/results/asap7/dwf_top/base
set report [setting TIMING_REPORT $root/build/checks/flat_timing_${mode}_${corner}.rpt]

# Without parasitics the figures are estimates, which never pass (exit status
# 2 at best): only for netlists written from a placed database in development
set estimate [expr {[setting TIMING_ESTIMATE 0] eq "1"}]

set latency_limit 595.0
set skew_limit    100.0

if {[catch {
  # --------------------------------------------------------------------------
  # Libraries
  # --------------------------------------------------------------------------
  # The platform builds its lists from the VT choice of each level's config.mk
  set flow_home [setting FLOW_HOME /opt/orfs/flow]
  set list_name [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
  set printer "include \$(DESIGN_CONFIG)\ninclude \$(PLATFORM_DIR)/config.mk\nprint: ; @echo \$($list_name) \$(DWF_SRAM_LIBS)\n"
  set libraries {}
  foreach level {dwf_tile dwf_top} {
    lappend libraries {*}[exec make -s -f - DESIGN_CONFIG=$root/flow/$level/config.mk \
                            PLATFORM_DIR=$flow_home/platforms/asap7 print << $printer]
  }
  set libraries [lsort -unique $libraries]
  if {[llength $libraries] < 4} {
    error "platform gives only '$libraries'"
  }

  suppress_msg 1212
  foreach library $libraries {
    read_liberty [need $library]
  }

  # --------------------------------------------------------------------------
  # Netlists
  # --------------------------------------------------------------------------
  set tile_netlist [setting TILE_NETLIST $tile_results/6_final.v]
  set top_netlist  [setting TOP_NETLIST  $top_results/6_final.v]
  read_verilog [need $tile_netlist]
  read_verilog [need $top_netlist]
  link_design -no_black_boxes dwf_top

  set tiles {}
  foreach cell [get_cells * -filter "ref_name == dwf_tile"] {
    if {![regexp {g_tile\[(\d)\]} [get_full_name $cell] -> index] || ![get_property $cell is_hierarchical]} {
      error "tile instance [get_full_name $cell] is not a linked netlist"
    }
    dict set tiles $index $cell
  }
  if {[lsort [dict keys $tiles]] ne {0 1 2 3 4 5 6 7}} {
    error "tile instances [dict keys $tiles], expected 0 to 7"
  }

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  if {$estimate} {
    set parasitics "none, ESTIMATE"
  } else {
    set tile_spef [need [setting TILE_SPEF $tile_results/6_final.spef]]
    set top_spef  [need [setting TOP_SPEF  $top_results/6_final.spef]]
    read_spef $top_spef
    dict for {index cell} $tiles {
      read_spef -path [get_full_name $cell] $tile_spef
    }
    # A driver whose pin is on no net (the clock tree's dummy loads, whose
    # outputs are left open) has no wire to annotate, and is counted apart
    set annotation [captured {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
            $annotation -> listed names partial]} {
      error "unparsed annotation report: [string range $annotation 0 400]"
    }
    set open 0
    set unconnected 0
    foreach name [split [string trim $names] "\n"] {
      set name [string trim $name]
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        error "annotation report names no pin: $name"
      }
      # get_nets gives NULL, not an empty list, for a pin on no net
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        incr unconnected
      } else {
        incr open
      }
    }
    if {$open + $unconnected != $listed} {
      error "annotation report lists [expr {$open + $unconnected}] drivers, counts $listed"
    }
    if {$open || $partial} {
      error "$open drivers without parasitics and $partial partly annotated"
    }
    set parasitics "[file tail $top_spef], [file tail $tile_spef] on 8 tiles ($unconnected outputs on no net)"
  }

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  # The port budgets count from the mean clock arrival, which needs the tree
  if {!$estimate} {
    set ::clock_tree_built 1
  }
  read_sdc [need $root/constraints/dwf_top.$mode.sdc]
  set_propagated_clock [all_clocks]

  # The crossings between core_clk and ring_clk are bounded by set_max_delay,
  # so the missing common period of the two clocks is not reported
  suppress_msg 1010

  # --------------------------------------------------------------------------
  # Setup and hold
  # --------------------------------------------------------------------------
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  foreach {name slack} [list "setup slack" $setup "hold slack" $hold] {
    if {abs($slack) > 1e-3} {
      error "$name has no constrained path"
    }
    item $name [expr {$slack >= 0}] "[ps $slack] ps" ">= 0 ps"
  }
  lappend details "Worst setup path" [captured {report_checks -path_delay max -format full_clock_expanded -digits 1}]
  lappend details "Worst hold path"  [captured {report_checks -path_delay min -format full_clock_expanded -digits 1}]

  if {$mode eq "func"} {
    # ------------------------------------------------------------------------
    # Bank-to-tile routes
    # ------------------------------------------------------------------------
    # A route is three register stages: the SRAM to the bank output register,
    # through the crossbar to its output register, and into the tile. Its
    # slack is the worst of the three.
    set banks {}
    foreach cell [get_cells * -filter "ref_name == fakeram_256x128"] {
      if {![regexp {g_bank\[(\d)\]} [get_full_name $cell] -> index]} {
        error "spinor SRAM [get_full_name $cell] has no bank index"
      }
      dict set banks $index $cell
    }
    if {[lsort [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
      error "spinor banks [dict keys $banks], expected 0 to 7"
    }

    set bank_registers {}
    set bank_read {}
    dict for {bank sram} $banks {
      set outputs [get_pins -of_objects $sram -filter "direction == output"]
      set registers [instances_of [get_fanout -from $outputs -endpoints_only -flat]]
      dict set bank_registers $bank $registers
      dict set bank_read $bank [worst_setup -from $sram -to $registers]
    }

    set crossbar_registers {}
    set tile_input {}
    dict for {tile cell} $tiles {
      set inputs [get_pins -of_objects $cell -filter "name =~ net_data*"]
      set registers [instances_of [get_fanin -to $inputs -startpoints_only -flat]]
      dict set crossbar_registers $tile $registers
      dict set tile_input $tile [worst_setup -from $registers -through $inputs]
    }

    set routes {}
    set crossbar {}
    dict for {bank registers} $bank_registers {
      dict for {tile receivers} $crossbar_registers {
        dict set crossbar $bank,$tile [worst_setup -from $registers -to $receivers]
        dict set routes $bank,$tile [tcl::mathfunc::min [dict get $bank_read $bank] \
                                       [dict get $crossbar $bank,$tile] [dict get $tile_input $tile]]
      }
    }
    set worst_route [tcl::mathfunc::min {*}[dict values $routes]]
    item "bank-to-tile routes" [expr {$worst_route >= 0}] "[ps $worst_route] ps" ">= 0 ps, worst of 64"

    set table [list [matrix "Route setup slack (ps), bank SRAM to tile registers" $routes] "" \
                 [matrix "Crossbar stage alone (ps)" $crossbar] "" "Other stages (ps), by bank and by tile"]
    lappend table [format "%-22s%s" "SRAM to bank register" [join [lmap bank {0 1 2 3 4 5 6 7} {format %9s [ps [dict get $bank_read $bank]]}] ""]]
    lappend table [format "%-22s%s" "crossbar to tile" [join [lmap tile {0 1 2 3 4 5 6 7} {format %9s [ps [dict get $tile_input $tile]]}] ""]]
    lappend details "Bank-to-tile routes" [join $table "\n"]

    # ------------------------------------------------------------------------
    # Clock latency and skew
    # ------------------------------------------------------------------------
    # Each flip-flop's latency is midway between its early and late arrival,
    # which takes the derates of the SDC out. SRAM clock pins are left out.
    set groups {}
    set memories {}
    foreach pin [all_registers -rise_clock core_clk -clock_pins -edge_triggered] {
      set master [[$pin instance] liberty_cell]
      if {![dict exists $memories $master]} {
        dict set memories $master [get_property $master is_memory]
      }
      if {[dict get $memories $master]} {
        continue
      }
      set vertex [lindex [$pin vertices] 0]
      set times {}
      foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {[catch {$path arrival} arrival] || abs($arrival) > 1e-3} {
          error "no clock arrival at [get_full_name $pin]"
        }
        lappend times $arrival
      }
      set latency [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
      set group top
      regexp {^g_tile\[(\d)\]\.u_tile/} [get_full_name $pin] -> group
      dict lappend groups $group $latency
    }
    if {[lsort [dict keys $groups]] ne {0 1 2 3 4 5 6 7 top}} {
      error "flip-flops found in [dict keys $groups] only"
    }

    set table [list "Clock latency of core_clk flip-flops (ps)" \
                 [format "%-10s %8s %8s %8s %8s" group count min max skew]]
    set all {}
    foreach group [lsort [dict keys $groups]] {
      set times [dict get $groups $group]
      lappend all {*}$times
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set name [expr {$group eq "top" ? "top" : "tile $group"}]
      lappend table [format "%-10s %8d %8s %8s %8s" $name [llength $times] [ps $low] [ps $high] [ps [expr {$high - $low}]]]
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    lappend table [format "%-10s %8d %8s %8s %8s" block [llength $all] [ps $low] [ps $high] [ps [expr {$high - $low}]]]
    item "clock latency" [expr {[ps $high] <= $latency_limit}] "[ps $high] ps" "<= $latency_limit ps, [llength $all] flip-flops"
    item "clock skew" [expr {[ps [expr {$high - $low}]] <= $skew_limit}] "[ps [expr {$high - $low}]] ps" "<= $skew_limit ps"
    lappend details "Clock latency" [join $table "\n"]
  }
} error]} {
  item "flat timing" 0 "no result" $error
  lappend details "Error" $::errorInfo
}

# ----------------------------------------------------------------------------
# Summary and report
# ----------------------------------------------------------------------------
set verdict [expr {$failed ? "FAIL ($failed missed)" : ($estimate ? "ESTIMATE, not a pass" : "PASS")}]
set heading "Flat timing of dwf_top, mode $mode, corner $corner"
set lines [list $heading "parasitics: [expr {[info exists parasitics] ? $parasitics : {not read}}]" {*}$summary \
             "FLAT TIMING $verdict"]
puts [join $lines "\n"]

file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines "\n"]
foreach {title text} $details {
  puts $handle "\n$title\n[string repeat - [string length $title]]\n$text"
}
close $handle
puts "report: $report"

exit [expr {$failed ? 1 : ($estimate ? 2 : 0)}]
