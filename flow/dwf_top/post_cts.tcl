# ============================================================================
# post_cts.tcl  The top's steps after the tree: balance, then the common ones
# ============================================================================
#
# The register root and the link and scratch SRAMs are first delayed to the
# tiles' flip-flops (clock_balance.tcl); then the spinor banks are hung on
# register leaves, the SDC is read again and timing is repaired
# (flow/common/post_cts.tcl).

source $::env(DWF_ROOT)/flow/dwf_top/clock_balance.tcl

# ----------------------------------------------------------------------------
# Input sample delay: seq_start and seq_stall reach their sample registers
# beside the pins through the gate that applies the synchronous reset. With
# the registers clocked at the mean, the inputs' zero minimum delay misses
# hold by 50 ps at FF, and hold repair at the register's D pin would delay
# the reset path, which has 15 ps of setup slack, so it stops (RSZ-0064).
# Buffers go ahead of the gate's input from the pin instead.
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $::env(DWF_INPUT_DELAY_BUF)]
if {$delay_master eq "NULL"} {
  utl::error FLW 963 "post_cts: no master $::env(DWF_INPUT_DELAY_BUF)"
}
foreach port {seq_start seq_stall} {
  set net [[$block findBTerm $port] getNet]
  set target ""
  for {set depth 0} {$depth < 12 && $target eq ""} {incr depth} {
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads $term
      }
    }
    if {[llength $loads] != 1} {
      utl::error FLW 964 "post_cts: [$net getName] from $port has [llength $loads] loads, not one"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Y] getNet]
    } else {
      set target $load
    }
  }
  if {$target eq ""} {
    utl::error FLW 965 "post_cts: no gate found after $port"
  }
  lassign [$target getAvgXY] found x y
  for {set i 0} {$i < $::env(DWF_INPUT_DELAY_COUNT)} {incr i} {
    set name ${port}_delay_$i
    set buffer [odb::dbInst_create $block $delay_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set out [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set net $out
  }
  $target disconnect
  $target connect $net
  utl::info FLW 966 "post_cts: $::env(DWF_INPUT_DELAY_COUNT) buffers ahead of [[$target getInst] getName] from $port"
}
global_connect

source $::env(DWF_ROOT)/flow/common/post_cts.tcl
