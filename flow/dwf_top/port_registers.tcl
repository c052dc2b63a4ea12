# ============================================================================
# port_registers.tcl  Move pin-driving registers beside their pins
# ============================================================================
#
# Global placement leaves a register that sits between one far register and
# one pin anywhere on the line between them, and put the seq_done output
# register in the centre band (run 007). It is moved here, after global
# placement and ahead of repair and legalisation, to the row beside its pin
# with the inverters and buffers between it and the pin, so that the long
# wire is on its input, which has the whole period.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {round(2.0 * $dbu)}]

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

  # The register, then each single inverter or buffer on the way to the pin
  set inst [lindex $registers 0]
  set moved {}
  for {set depth 0} {$depth < 8} {incr depth} {
    $inst setLocation $x $y
    lappend moved [$inst getName]
    set net ""
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal]} {
        set net [$term getNet]
      }
    }
    if {$net eq "" || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
      break
    }
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|INV|HB)} [[[lindex $loads 0] getMaster] getName]]} {
      break
    }
    set inst [lindex $loads 0]
  }
  utl::info FLW 953 "port_registers: [join $moved {, }] moved beside $port"
}
