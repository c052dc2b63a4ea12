# ============================================================================
# clock_balance.tcl  Clock the top's registers with the tiles' flip-flops
# ============================================================================
#
# Sourced by post_cts.tcl once the tree is built and the spinor banks hang on
# it. A tile's flip-flops are clocked at its clock pin's arrival plus the
# insertion delay that the tile's slow Liberty view gives (midway between
# its min_clock_tree_path and max_clock_tree_path). The top's registers are
# clocked at the register root's arrival plus the tree below it. Buffers go
# in series ahead of the register root, or ahead of the tiles' H-tree, until
# the two mean arrivals at the slow corner lie within half a buffer's delay.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# The tile's insertion delay, from its slow view
# ----------------------------------------------------------------------------
set tile_lib ""
foreach file $::env(SLOW_LIB_FILES) {
  if {[string match "*$::env(DWF_TILE_MASTER)_slow.lib" $file]} {
    set tile_lib $file
  }
}
if {$tile_lib eq ""} {
  utl::error FLW 950 "clock_balance: no slow view of $::env(DWF_TILE_MASTER) in SLOW_LIB_FILES"
}
set handle [open $tile_lib]
set text [read $handle]
close $handle
set insertion {}
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $pattern] $text -> value]} {
    utl::error FLW 951 "clock_balance: no ${kind}_clock_tree_path in $tile_lib"
  }
  dict set insertion $kind $value
}
set ::dwf_tile_insertion [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]

# ----------------------------------------------------------------------------
# Arrivals at the slow corner, in ps
# ----------------------------------------------------------------------------
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    # A hardened block's clock pin ends the clock network: take the arrival
    # at the driver of its net
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    set vertex [lindex [$driver vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  }
  if {$path eq "NULL"} {
    utl::error FLW 952 "clock_balance: no clock arrival at [get_full_name $pin]"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc measure {} {
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  set tiles {}
  set registers {}
  foreach pin [all_registers -rise_clock core_clk -clock_pins -edge_triggered] {
    set cell [[$pin instance] liberty_cell]
    if {[get_name $cell] eq $::env(DWF_TILE_MASTER)} {
      lappend tiles [expr {[clock_arrival $pin] + $::dwf_tile_insertion}]
    } elseif {![get_property $cell is_memory]} {
      lappend registers [clock_arrival $pin]
    }
  }
  if {[llength $tiles] != 8 || [llength $registers] == 0} {
    utl::error FLW 953 "clock_balance: [llength $tiles] tiles and [llength $registers] registers measured"
  }
  return [list $tiles $registers]
}

# Puts n buffers in series ahead of the load pins, beside the first of them
# or, for the registers of a leaf, at their centre, where the leaf's own
# buffer stands
proc pad {name_prefix load_terms count {at first}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
  set first [lindex $load_terms 0]
  set net [$first getNet]
  lassign [$first getAvgXY] found x y
  if {$at eq "centre"} {
    set xs {}
    set ys {}
    foreach term $load_terms {
      lassign [$term getAvgXY] found term_x term_y
      lappend xs $term_x
      lappend ys $term_y
    }
    set x [expr {round([mean $xs])}]
    set y [expr {round([mean $ys])}]
  }
  for {set i 0} {$i < $count} {incr i} {
    set name ${name_prefix}_$::dwf_pad_index
    incr ::dwf_pad_index
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    set net $out
  }
  foreach term $load_terms {
    $term disconnect
    $term connect $net
  }
}
set ::dwf_pad_index 0

set root [$block findInst clktrunk_regs]
set halves [list [$block findInst clktrunk_west_mid] [$block findInst clktrunk_east_mid]]
if {$root eq "NULL" || "NULL" in $halves} {
  utl::error FLW 954 "clock_balance: the trunk's buffers are missing"
}

set step 25.0

# ----------------------------------------------------------------------------
# Clock gates: the tree builder clocks each gate near the top of the tree,
# so that its registers, behind the gate and its own small tree, come early.
# Each gate's clock pin is delayed until the mean of its registers equals
# that of the free registers, in two rounds.
# ----------------------------------------------------------------------------
# Register clock pins below a net, through buffers and inverters only
proc gated_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach n $nets {
      foreach term [$n getITerms] {
        if {[$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[string match "*DFF*" $master] || [string match "SDF*" $master]} {
          lappend found $term
        } elseif {[string match "BUF*" $master] || [string match "INV*" $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set core_pins {}
foreach pin [all_registers -rise_clock core_clk -clock_pins -edge_triggered] {
  dict set core_pins [[sta::sta_to_db_pin $pin] getId] $pin
}
set gates {}
set gated_names {}
foreach inst [$block getInsts] {
  if {![string match $::env(DWF_CLOCK_GATE_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  set out ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set out [$term getNet]
    }
  }
  if {$out eq "" || $out eq "NULL"} {
    continue
  }
  set registers [gated_registers $out]
  if {[llength $registers] == 0} {
    continue
  }
  set pins {}
  foreach term $registers {
    if {[dict exists $core_pins [$term getId]]} {
      lappend pins [dict get $core_pins [$term getId]]
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  lappend gates [list $inst $pins]
  foreach term $registers {
    dict set gated_names [$term getId] 1
  }
}
set gate_step 20.0
set gate_before {}
for {set round 0} {$round < 2} {incr round} {
  lassign [measure] tiles registers
  # the free registers: clocked by core_clk and behind no gate
  set free {}
  dict for {id pin} $core_pins {
    set cell [[$pin instance] liberty_cell]
    if {[get_name $cell] eq $::env(DWF_TILE_MASTER) || [get_property $cell is_memory]} {
      continue
    }
    if {![dict exists $gated_names $id]} {
      lappend free [clock_arrival $pin]
    }
  }
  set target [mean $free]
  set moved {}
  set plan {}
  foreach entry $gates {
    lassign $entry inst pins
    set arrival [mean [lmap pin $pins {clock_arrival $pin}]]
    set name [$inst getName]
    if {[dict exists $gate_before $name]} {
      lassign [dict get $gate_before $name] old old_count
      if {$old_count > 0} {
        lappend moved [expr {($arrival - $old) / $old_count}]
      }
    }
    lappend plan $inst $arrival
  }
  if {[llength $moved] > 0 && [mean $moved] > 1.0} {
    set gate_step [mean $moved]
  }
  set padded 0
  set spread {}
  foreach {inst arrival} $plan {
    set count [expr {int(round(($target - $arrival) / $gate_step))}]
    lappend spread [expr {$arrival - $target}]
    dict set gate_before [$inst getName] [list $arrival [expr {max($count, 0)}]]
    if {$count > 0} {
      pad clktrunk_gate_pad [list [$inst findITerm CLK]] $count
      incr padded $count
    }
  }
  utl::info FLW 958 [format "clock_balance: gates, round %d, free registers at %.1f ps, %d gates' registers from %+.1f to %+.1f ps of them, %d buffers ahead of gates" \
    $round $target [llength $plan] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $padded]
  global_connect
  if {$padded == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Free registers: the gated registers stay after the free ones however their
# gates are clocked, since each gate adds its own delay and a small tree.
# The free registers on each leaf net get buffers in series ahead of their
# clock pins until they are clocked with the gated registers' mean.
# ----------------------------------------------------------------------------
if {$::env(DWF_BALANCE_FREE)} {
  # A series buffer ahead of a full leaf is slower than one ahead of a gate,
  # so the first round guesses long and the later rounds learn the step
  set free_step 35.0
  set free_before {}
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    set gated_arrivals {}
    set groups {}
    dict for {id pin} $core_pins {
      set cell [[$pin instance] liberty_cell]
      if {[get_name $cell] eq $::env(DWF_TILE_MASTER) || [get_property $cell is_memory]} {
        continue
      }
      set arrival [clock_arrival $pin]
      if {[dict exists $gated_names $id]} {
        lappend gated_arrivals $arrival
      } else {
        set term [sta::sta_to_db_pin $pin]
        dict lappend groups [[$term getNet] getName] [list $term $arrival]
      }
    }
    set target [mean $gated_arrivals]
    set moved {}
    set padded 0
    set offsets {}
    set plan {}
    dict for {net entries} $groups {
      set arrival [mean [lmap entry $entries {lindex $entry 1}]]
      lappend offsets [expr {$arrival - $target}]
      if {[dict exists $free_before $net]} {
        lassign [dict get $free_before $net] old old_count
        lappend moved [expr {($arrival - $old) / $old_count}]
      }
      lappend plan $net $arrival [lmap entry $entries {lindex $entry 0}]
    }
    if {[llength $moved] > 0 && [mean $moved] > 1.0} {
      set free_step [mean $moved]
    }
    foreach {net arrival terms} $plan {
      set count [expr {int(round(($target - $arrival) / $free_step))}]
      if {$count > 0} {
        pad clktrunk_free_pad $terms $count centre
        dict set free_before [[[lindex $terms 0] getNet] getName] [list $arrival $count]
        incr padded $count
      }
    }
    utl::info FLW 961 [format "clock_balance: free registers, round %d, gated registers at %.1f ps, %d leaf nets from %+.1f to %+.1f ps of them, %d buffers ahead" \
      $round $target [dict size $groups] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $padded]
    global_connect
    if {$padded == 0} {
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Register root and tiles
# ----------------------------------------------------------------------------
for {set round 0} {$round < 5} {incr round} {
  lassign [measure] tiles registers
  set delta [expr {[mean $tiles] - [mean $registers]}]
  utl::info FLW 955 [format "clock_balance: round %d, tiles' flip-flops %.1f ps (%.1f to %.1f), top registers %.1f ps (%.1f to %.1f), difference %+.1f ps" \
    $round [mean $tiles] [tcl::mathfunc::min {*}$tiles] [tcl::mathfunc::max {*}$tiles] \
    [mean $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $delta]
  set count [expr {int(round(abs($delta) / $step))}]
  if {$count == 0} {
    break
  }
  if {$delta > 0} {
    pad clktrunk_regs_pad [list [$root findITerm A]] $count
  } else {
    pad clktrunk_tiles_pad [lmap inst $halves {$inst findITerm A}] $count
  }
  global_connect
  # The next round's step is what this one's buffers gave
  lassign [measure] tiles registers
  set moved [expr {abs($delta - ([mean $tiles] - [mean $registers]))}]
  if {$moved > 1.0} {
    set step [expr {$moved / $count}]
  }
}
if {$count != 0} {
  utl::warn FLW 956 "clock_balance: still [format %+.1f $delta] ps apart after five rounds"
}

# ----------------------------------------------------------------------------
# Link and scratch SRAMs, on their own branches of the trunk: each gets
# buffers in series ahead of its clock pin until it is clocked with the
# tiles' flip-flops. The step per buffer is learned from the first round.
# ----------------------------------------------------------------------------
set sram_step $step
set before {}
for {set round 0} {$round < 4} {incr round} {
  lassign [measure] tiles registers
  set target [mean $tiles]
  set padded {}
  set moved {}
  set arrivals {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match $::env(DWF_TREE_SRAM_MASTERS) $master]} {
      continue
    }
    set name [$inst getName]
    set arrival [clock_arrival [get_pins $name/clk]]
    lappend arrivals $inst $arrival
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] old_arrival old_count
      if {$old_count > 0} {
        lappend moved [expr {($arrival - $old_arrival) / $old_count}]
      }
    }
  }
  if {[llength $moved] > 0 && [mean $moved] > 1.0} {
    set sram_step [mean $moved]
  }
  foreach {inst arrival} $arrivals {
    set name [$inst getName]
    set count [expr {int(round(($target - $arrival) / $sram_step))}]
    utl::info FLW 957 [format "clock_balance: round %d, %s clocked at %.1f ps against %.1f ps, %d buffers ahead" \
      $round $name $arrival $target [expr {max($count, 0)}]]
    dict set before $name [list $arrival [expr {max($count, 0)}]]
    if {$count > 0} {
      lappend padded [list $inst $count]
    }
  }
  if {[llength $padded] == 0} {
    break
  }
  foreach entry $padded {
    lassign $entry inst count
    pad clktrunk_sram_pad [list [$inst findITerm clk]] $count
  }
  global_connect
}

# ----------------------------------------------------------------------------
# Port registers: sign-off holds each register on a port path to within 5%
# of the period of the mean arrival over all the top's registers, and that
# mean lies after the free registers because the gated ones come late. Each
# leaf net's early port registers get buffers in series ahead of their clock
# pins until they are clocked at the mean. Late ones are reported.
# ----------------------------------------------------------------------------
if {$::env(DWF_BALANCE_PORTS)} {
  set port_window [expr {0.05 * 943.0}]
  set port_target 10.0
  # Scan ports are timed in the shift mode only, at 100 MHz, whose window is
  # ten times wider
  set skip_ports {core_clk ring_clk scan_en test_mode scan_in* scan_out*}
  proc port_skipped {name patterns} {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return 1
      }
    }
    return 0
  }

  # Registers reached from an input port, or reaching an output port, through
  # combinational cells only
  proc port_register_terms {block skip} {
    set found {}
    set visited {}
    set nets {}
    foreach bterm [$block getBTerms] {
      if {![port_skipped [$bterm getName] $skip] && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        if {[dict exists $visited [$net getId]]} {
          continue
        }
        dict set visited [$net getId] 1
        foreach term [$net getITerms] {
          if {![$term isInputSignal]} {
            continue
          }
          set inst [$term getInst]
          set master [$inst getMaster]
          if {[$master isBlock] || [string match $::env(DWF_CLOCK_GATE_MASTERS) [$master getName]]} {
            continue
          }
          if {[string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
            dict set found [[$inst findITerm CLK] getId] 1
            continue
          }
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
      set nets $next
    }
    set visited {}
    set nets {}
    foreach bterm [$block getBTerms] {
      if {![port_skipped [$bterm getName] $skip] && [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
        lappend nets [$bterm getNet]
      }
    }
    while {[llength $nets] > 0} {
      set next {}
      foreach net $nets {
        if {[dict exists $visited [$net getId]]} {
          continue
        }
        dict set visited [$net getId] 1
        foreach term [$net getITerms] {
          if {![$term isOutputSignal]} {
            continue
          }
          set inst [$term getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[string match "*DFF*" [$master getName]] || [string match "SDF*" [$master getName]]} {
            dict set found [[$inst findITerm CLK] getId] 1
            continue
          }
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
              lappend next [$in getNet]
            }
          }
        }
      }
      set nets $next
    }
    return [dict keys $found]
  }

  set port_pins {}
  foreach id [port_register_terms $block $skip_ports] {
    if {[dict exists $core_pins $id]} {
      dict set port_pins $id [dict get $core_pins $id]
    }
  }
  foreach id [dict keys $port_pins] {
    set cell [[[dict get $port_pins $id] instance] liberty_cell]
    if {[get_name $cell] eq $::env(DWF_TILE_MASTER) || [get_property $cell is_memory]} {
      dict unset port_pins $id
    }
  }
  if {[dict size $port_pins] == 0} {
    utl::error FLW 959 "clock_balance: no port register found"
  }

  set port_step 20.0
  set port_before {}
  for {set round 0} {$round < 4} {incr round} {
    lassign [measure] tiles registers
    set target [mean $registers]
    set groups {}
    set offsets {}
    dict for {id pin} $port_pins {
      set term [sta::sta_to_db_pin $pin]
      set arrival [clock_arrival $pin]
      lappend offsets [expr {$arrival - $target}]
      dict lappend groups [[$term getNet] getName] [list $term $arrival]
    }
    set moved {}
    set plan {}
    dict for {net entries} $groups {
      set arrival [mean [lmap entry $entries {lindex $entry 1}]]
      if {[dict exists $port_before $net]} {
        lassign [dict get $port_before $net] old old_count
        if {$old_count > 0} {
          lappend moved [expr {($arrival - $old) / $old_count}]
        }
      }
      set early {}
      set early_arrivals {}
      foreach entry $entries {
        lassign $entry term time
        if {$time < $target - $port_target} {
          lappend early $term
          lappend early_arrivals $time
        }
      }
      if {[llength $early] > 0} {
        lappend plan $net [mean $early_arrivals] $early
      }
    }
    if {[llength $moved] > 0 && [mean $moved] > 1.0} {
      set port_step [mean $moved]
    }
    set padded 0
    set late 0
    set late_names {}
    dict for {id pin} $port_pins {
      if {[clock_arrival $pin] - $target > $port_window} {
        incr late
        lappend late_names [get_full_name [$pin instance]]
      }
    }
    foreach {net arrival early} $plan {
      set count [expr {int(round(($target - $arrival) / $port_step))}]
      if {$count > 0} {
        pad clktrunk_port_pad $early $count centre
        dict set port_before [[[lindex $early 0] getNet] getName] [list $arrival $count]
        incr padded $count
      }
    }
    utl::info FLW 960 [format "clock_balance: ports, round %d, mean %.1f ps, %d port registers from %+.1f to %+.1f ps of it, %d late by over %.0f ps, %d buffers ahead" \
      $round $target [dict size $port_pins] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $late $port_window $padded]
    global_connect
    if {$padded == 0} {
      break
    }
  }
  foreach name [lrange $late_names 0 9] {
    utl::warn FLW 962 "clock_balance: port register $name is clocked over [format %.0f $port_window] ps after the mean"
  }
}
