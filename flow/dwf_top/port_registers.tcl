# ============================================================================
# port_registers.tcl  Move pin-driving registers beside their pins
# ============================================================================
#
# Global placement leaves a register that sits between one far register and
# one pin anywhere on the line between them, and put the seq_done output
# register in the centre band (run 007). It is moved here, after global
# placement and ahead of repair and legalisation, to the row beside its pin,
# so that the long wire is on its input, which has the whole period.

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

  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  if {$moved != 1} {
    utl::error FLW 952 "port_registers: $moved registers match $pattern, not one"
  }
  utl::info FLW 953 "port_registers: $pattern moved beside $port"
}
