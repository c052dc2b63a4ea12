# ============================================================================
# port_regions.tcl  Regions that hold the top's port registers by their pins
# ============================================================================
#
# Timing-driven placement left the seq_done output register and the egress
# port unit beside their fan-in in the centre band, 300 um and more from
# their pins (run 007). Each group is kept in a region beside its pins: the
# egress port unit at the band's east end, and the sequencer's registers
# with the core reset synchroniser in the southwest corner.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {round(30.0 * $dbu)}]
set margin [expr {round(8.0 * $dbu)}]
set core [$block getCoreArea]

# Band and west column from the tile rows
set tile_west ""
set band_low ""
set band_high ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dwf_tile"} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  if {$tile_west eq "" || [$box xMin] < $tile_west} {
    set tile_west [$box xMin]
  }
  if {[$box yMax] < $middle && ($band_low eq "" || [$box yMax] > $band_low)} {
    set band_low [$box yMax]
  }
  if {[$box yMin] > $middle && ($band_high eq "" || [$box yMin] < $band_high)} {
    set band_high [$box yMin]
  }
}
if {$tile_west eq "" || $band_low eq "" || $band_high eq ""} {
  utl::error FLW 941 "port_regions: no tile rows found"
}

set regions [list \
  egress_port [list {u_egress_port.*}] \
    [list [expr {[$core xMax] - $side}] [expr {$band_low + $margin}] [$core xMax] [expr {$band_high - $margin}]] \
  sequencer_port [list {seq_done$*} {u_scheduler.start_sample*} {u_scheduler.stall_sample*} {u_core_reset_sync.*}] \
    [list [$core xMin] [$core yMin] $tile_west [expr {[$core yMin] + $side}]]]

foreach {name patterns box} $regions {
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}$box
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $region addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 942 "port_regions: region $name matches no instance"
  }
  utl::info FLW 943 "port_regions: $members instances in region $name"
}
