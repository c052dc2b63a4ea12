# ============================================================================
# port_registers.tcl  Move pin-driving registers beside their pins
# ============================================================================
#
# Global placement leaves a register that sits between one far register and
# one pin anywhere on the line between them, and put the seq_done output
# register in the centre band (run 007). It is moved here, after global
# placement and ahead of repair and legalisation, to the row beside its pin
# with the inverters and buffers between it and the pin, so that the long
# wire is on its input, which has the whole period. The registers that
# sample seq_start and seq_stall are moved beside their pins the same way:
# those inputs leave 428 ps inside the block, and the wire from the south
# edge took 263 ps of it after the tree (run 012).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(2.0 * $dbu)}]

# The cells from a register's output through inverters and buffers to the
# port, or an empty list
proc port_chain {inst port depth} {
  if {$depth > 12} {
    return {}
  }
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq [$port getName]} {
        return [list $inst]
      }
    }
    foreach load [$net getITerms] {
      set cell [$load getInst]
      if {![$load isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$cell getMaster] getName]]} {
        continue
      }
      set rest [port_chain $cell $port [expr {$depth + 1}]]
      if {[llength $rest] > 0} {
        return [concat [list $inst] $rest]
      }
    }
  }
  return {}
}

foreach {pattern port} {{seq_done$*} seq_done} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    utl::error FLW 951 "port_registers: no placed port $port"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - $inset, [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - $inset, [$pin yMin]))}]

  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend registers $inst
    }
  }
  if {[llength $registers] != 1} {
    utl::error FLW 952 "port_registers: [llength $registers] registers match $pattern, not one"
  }

  # The register, then the inverters and buffers on its way to the pin
  set chain [port_chain [lindex $registers 0] $bterm 0]
  if {[llength $chain] == 0} {
    utl::error FLW 954 "port_registers: no path of buffers from $pattern to $port"
  }
  set moved {}
  foreach inst $chain {
    $inst setLocation $x $y
    lappend moved [$inst getName]
  }
  utl::info FLW 953 "port_registers: [join $moved {, }] moved beside $port"
}

# The cells from an input port's net to the first register, through buffers,
# inverters and the gate that applies the synchronous reset, or an empty list
proc sample_chain {net depth} {
  if {$depth > 12} {
    return {}
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[string match "*DFF*" $master] || [string match "SDF*" $master]} {
      return [list $inst]
    }
    if {![regexp {^(BUF|INV|HB|AND|NAND|OR|NOR)} $master]} {
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        set rest [sample_chain [$term getNet] [expr {$depth + 1}]]
        if {[llength $rest] > 0} {
          return [concat [list $inst] $rest]
        }
      }
    }
  }
  return {}
}

foreach port {seq_start seq_stall} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0 || [$bterm getNet] eq "NULL"} {
    utl::error FLW 955 "port_registers: no placed port $port"
  }
  set loads 0
  foreach term [[$bterm getNet] getITerms] {
    if {[$term isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    utl::error FLW 956 "port_registers: $port has $loads loads, not one"
  }
  set chain [sample_chain [$bterm getNet] 0]
  if {[llength $chain] == 0} {
    utl::error FLW 957 "port_registers: no register samples $port"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - $inset, [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - $inset, [$pin yMin]))}]
  set moved {}
  foreach inst $chain {
    $inst setLocation $x $y
    lappend moved [$inst getName]
  }
  utl::info FLW 958 "port_registers: [join $moved {, }] moved beside $port"
}

# ----------------------------------------------------------------------------
# The egress port beside its pins
# ----------------------------------------------------------------------------
# egress_ready arrives 425 ps into the cycle at the east edge and reaches
# the egress output registers' data inputs through the pop, load and enable
# gates. Global placement put those 64 data registers 236 to 247 um west of
# their pins (x = 406 to 417 um), and the path from egress_ready had 229 ps
# of wire buffers ahead of its first gate: -46.8 ps at the tree's estimate
# (run 018, a trial tree on a scratch copy). The registers that drive
# egress_data, egress_first and egress_valid are moved beside their pins,
# the other registers that sample egress_ready and feed them (the skid
# entry's valid) beside the egress_ready pin, and with them every cell on
# a path from egress_ready or from a moved register to a moved register's
# inputs, each to the mean place of the moved registers that it reaches.
# Moving the output registers alone left the skid entry's valid in the
# centre band and its input 240 um from the pop (-215 ps with ideal clocks,
# run 018). The long wires are then on the registers' inputs from the
# collection side, on the ready that goes back to it and on the pop's way
# to the word counter, each with the whole period or the input's budget.

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "*DFF*" $master] || [string match "SDF*" $master]}]
}

# The register that drives a port through buffers and inverters, then those
# cells, or an empty list
proc port_driver_chain {bterm depth} {
  set net [$bterm getNet]
  set chain {}
  while {$net ne "NULL" && $depth <= 12} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set chain [concat [list $driver] $chain]
    if {[is_register $driver]} {
      return $chain
    }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return {}
    }
    set net "NULL"
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        set net [$term getNet]
      }
    }
    incr depth
  }
  return {}
}

set egress_ports {}
foreach bterm [$block getBTerms] {
  if {[string match {egress_data*} [$bterm getName]] || [$bterm getName] in {egress_first egress_valid}} {
    lappend egress_ports $bterm
  }
}
if {[llength $egress_ports] != 66} {
  utl::error FLW 978 "port_registers: [llength $egress_ports] egress output ports, not 66"
}

# Registers moved, by instance: their place in dbu
set egress_regs {}
foreach bterm $egress_ports {
  if {[llength [$bterm getBPins]] == 0} {
    utl::error FLW 982 "port_registers: no placed port [$bterm getName]"
  }
  set chain [port_driver_chain $bterm 0]
  if {[llength $chain] == 0} {
    utl::error FLW 979 "port_registers: no register drives [$bterm getName] through buffers"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - $inset, [$pin xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - $inset, [$pin yMin]))}]
  foreach inst $chain {
    $inst setLocation $x $y
  }
  dict set egress_regs [[lindex $chain 0] getName] [list $x $y]
}

# Combinational cells reached forward from the given nets, in a dict; with
# sample set, each register reached that is not moved yet is added to
# samplers
proc egress_forward {nets sample} {
  upvar egress_regs egress_regs samplers samplers
  set forward {}
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || [dict exists $forward [$inst getName]]} {
          continue
        }
        set master [$inst getMaster]
        if {$sample && [is_register $inst] && ![dict exists $egress_regs [$inst getName]]} {
          dict set samplers [$inst getName] 1
        }
        if {[$master isBlock] || [is_register $inst] || [string match $::env(DWF_CLOCK_GATE_MASTERS) [$master getName]]} {
          continue
        }
        dict set forward [$inst getName] 1
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $forward
}

# The registers that sample egress_ready, moved beside its pin
set ready [$block findBTerm egress_ready]
if {$ready eq "NULL" || [$ready getNet] eq "NULL" || [llength [$ready getBPins]] == 0} {
  utl::error FLW 980 "port_registers: no placed egress_ready port"
}
set pin [[lindex [$ready getBPins] 0] getBBox]
set ready_x [expr {max([$core xMin], min([$core xMax] - $inset, [$pin xMin]))}]
set ready_y [expr {max([$core yMin], min([$core yMax] - $inset, [$pin yMin]))}]
set samplers {}
egress_forward [list [$ready getNet]] 1

# Of those, the ones whose outputs reach an output register's inputs (the
# skid entry's valid) move beside egress_ready. The word taken feeds only
# the word counter in the centre band: moved, it put 240 um into the
# counter's carry path (-82 ps with ideal clocks, run 018).
set moved_samplers 0
dict for {name unused} $samplers {
  set outputs {}
  foreach term [[$block findInst $name] getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend outputs [$term getNet]
    }
  }
  set reached {}
  set found 0
  set nets $outputs
  for {set depth 0} {$depth < 16 && [llength $nets] > 0 && !$found} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || [dict exists $reached [$inst getName]]} {
          continue
        }
        dict set reached [$inst getName] 1
        if {[dict exists $egress_regs [$inst getName]]} {
          set found 1
        }
        if {[is_register $inst] || [[$inst getMaster] isBlock]} {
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
  if {$found} {
    [$block findInst $name] setLocation $ready_x $ready_y
    lappend sampler_places $name [list $ready_x $ready_y]
    incr moved_samplers
  }
}
if {[info exists sampler_places]} {
  foreach {name place} $sampler_places {
    dict set egress_regs $name $place
  }
}

# Combinational cells reached from egress_ready or from a moved register's
# output: with only those from egress_ready, the skid entry's valid reached
# the output registers through its inverter in the centre band and back
# (-136 ps with ideal clocks, run 018)
set sources [list [$ready getNet]]
dict for {name place} $egress_regs {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend sources [$term getNet]
    }
  }
}
set forward [egress_forward $sources 0]

# Of those, the cells on a way back from a moved register's inputs, each with
# the moved registers it reaches
set reaches {}
dict for {name place} $egress_regs {
  set inst [$block findInst $name]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL" && [$term getSigType] eq "SIGNAL"} {
      lappend nets [$term getNet]
    }
  }
  set seen {}
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isOutputSignal]} {
          continue
        }
        set driver [$term getInst]
        set driver_name [$driver getName]
        if {![dict exists $forward $driver_name] || [dict exists $seen $driver_name]} {
          continue
        }
        dict set seen $driver_name 1
        dict lappend reaches $driver_name $place
        foreach in [$driver getITerms] {
          if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
            lappend next [$in getNet]
          }
        }
      }
    }
    set nets $next
  }
}
dict for {name places} $reaches {
  set sx 0.0
  set sy 0.0
  foreach place $places {
    set sx [expr {$sx + [lindex $place 0]}]
    set sy [expr {$sy + [lindex $place 1]}]
  }
  set n [llength $places]
  [$block findInst $name] setLocation [expr {round($sx / $n)}] [expr {round($sy / $n)}]
}
utl::info FLW 981 "port_registers: [expr {[dict size $egress_regs] - $moved_samplers}] egress output registers, $moved_samplers of the [dict size $samplers] other registers that sample egress_ready and [dict size $reaches] cells on the paths from egress_ready moved beside their pins"
