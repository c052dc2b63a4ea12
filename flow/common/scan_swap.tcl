# ============================================================================
# scan_swap.tcl  Replace DFFHQN flip-flops by SDFH scan flip-flops
# ============================================================================

# The kit's scan_replace crashes on ASAP7, and odb's swapMaster refuses a
# master with more pins, so each flip-flop is rebuilt under its own name.
# DFFHQN and SDFH share D, CLK and QN, and SE goes to scan_en at once. The
# scan inputs are stitched by location after the first global placement.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_swap: the design has no scan_en port"
}
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $enable_net
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(SL|L|R)$} $name -> drive flavour]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
      utl::error FLW 902 "scan_swap: no scan twin for $name"
    }
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $name]} {
    lappend kept "[$inst getName] ($name)"
  }
}

utl::info FLW 903 "scan_swap: $swapped flip-flops swapped to SDFH"
if {[llength $kept]} {
  utl::error FLW 904 "scan_swap: flip-flops without a scan twin: [join [lrange $kept 0 9] {, }]"
}
