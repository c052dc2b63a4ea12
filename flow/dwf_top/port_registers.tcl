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
