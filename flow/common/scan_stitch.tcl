# ============================================================================
# scan_stitch.tcl  Stitch the scan chains by location, one clock domain each
# ============================================================================

proc scan_clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set iterm [lindex $inputs 0]
  }
  return ""
}

proc scan_port_net {block bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$bterm getName]_chain"]
    $bterm connect $net
  }
  return $net
}

# Driver of a net, or "" for none
proc scan_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return ""
}

# A scan output the RTL ties off: a tie cell, possibly behind buffers
proc scan_is_tied {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return 1
    }
    set master [[$driver getInst] getMaster]
    if {[string match TIE* [$master getName]]} {
      return 1
    }
    if {![string match BUF* [$master getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Move a scan output onto a new net, and remove the tie-off left driving nothing
proc scan_replace_port_net {block out net} {
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
  }
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] <= 1} {
    set driver [scan_driver $old]
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        break
      }
      if {[string match BUF* $master]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $old
    set old $next
  }
  $out connect $net
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# First placement without the pins, unless the flow has run one
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst getPlacementStatus] eq "PLACED"} {
    set placed 1
    break
  }
}
if {!$placed} {
  log_cmd global_placement -skip_io -density [place_density_with_lb_addon]
}

# Chains of hardened blocks: a scan input that reaches a block's scan_in[j]
# leaves through the block's scan_out[j] on the port's twin
set block_chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain] || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach term [[$bterm getNet] getITerms] {
    set inst [$term getInst]
    if {![[$inst getMaster] isBlock] || ![regexp {^scan_in\[([0-9]+)\]$} [[$term getMTerm] getName] -> inner]} {
      continue
    }
    set inner_out [$inst findITerm "scan_out\[$inner\]"]
    set net [$inner_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out_$inner"]
      $inner_out connect $net
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {[$out getNet] ne $net} {
      scan_replace_port_net $block $out $net
    }
    incr block_chains
  }
}

# Free chain ports: scan inputs that drive nothing, scan outputs tied off
set free_chains {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$out eq "NULL"} {
    utl::error FLW 911 "scan_stitch: scan_in\[$chain\] has no scan_out twin"
  }
  set out_net [$out getNet]
  set tied [expr {$out_net eq "NULL" || [scan_is_tied $out_net]}]
  if {$tied} {
    lappend free_chains $chain
  }
}
set free_chains [lsort -integer $free_chains]
set domains $::env(DWF_SCAN_CHAINS)
if {[llength $free_chains] != [llength $domains]} {
  utl::error FLW 912 "scan_stitch: [llength $free_chains] free chain ports ($free_chains) for [llength $domains] chains ($domains)"
}

# Scan flip-flops by clock domain
array unset flops
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [scan_clock_root [$inst findITerm CLK]]
  if {[lsearch -exact $domains $root] < 0} {
    utl::error FLW 913 "scan_stitch: [$inst getName] is clocked from '$root', which has no chain"
  }
  lappend flops($root) $inst
}

# Serpentine order over 10 um strips, cut into equal chains
set strip [expr {10.0 * $dbu}]
set sync_pattern $::env(DWF_SYNC_FIRST_STAGE)
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach domain [lsort -unique $domains] {
  set ports {}
  foreach chain $free_chains clock $domains {
    if {$clock eq $domain} {
      lappend ports $chain
    }
  }
  if {![info exists flops($domain)]} {
    utl::error FLW 914 "scan_stitch: no scan flip-flops on $domain"
  }
  set keyed {}
  foreach inst $flops($domain) {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $strip)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }

  set total [llength $ordered]
  set count [llength $ports]
  set first 0
  set number 0
  foreach chain $ports {
    incr number
    set last [expr {$number * $total / $count - 1}]
    set members [lrange $ordered $first $last]
    set first [expr {$last + 1}]

    # No chain may end on a synchroniser's first stage: its output would
    # reach a port unsynchronised
    set end [expr {[llength $members] - 1}]
    if {[string match $sync_pattern [[lindex $members $end] getName]]} {
      for {set other [expr {$end - 1}]} {$other >= 0} {incr other -1} {
        if {![string match $sync_pattern [[lindex $members $other] getName]]} {
          set moved [lindex $members $other]
          set members [lreplace $members $other $other [lindex $members $end]]
          set members [lreplace $members $end $end $moved]
          break
        }
      }
    }

    set previous [scan_port_net $block [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $output connect $previous
      }
    }

    scan_replace_port_net $block [$block findBTerm "scan_out\[$chain\]"] $previous
    puts $report [format "chain %2d  %-9s %6d flip-flops  %s -> %s" $chain $domain [llength $members] \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
}
close $report
utl::info FLW 915 "scan_stitch: [llength $free_chains] chains stitched, $block_chains through blocks, see scan_chains.rpt"
