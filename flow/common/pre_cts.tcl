# ============================================================================
# pre_cts.tcl  Take the SRAM clock pins off the tree builder's net
# ============================================================================
#
# The tree builder puts SRAMs and hardened blocks on one macro tree, which
# clocks the SRAMs well before the registers around them. Their clock pins
# are disconnected here and hung on the register tree after it is built
# (post_cts.tcl).

set ::dwf_sram_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match $::env(DWF_SRAM_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 921 "pre_cts: [$inst getName]/clk is not connected"
  }
  lappend ::dwf_sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::info FLW 922 "pre_cts: [llength $::dwf_sram_clocks] SRAM clock pins taken off the tree"
