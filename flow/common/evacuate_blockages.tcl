# ============================================================================
# evacuate_blockages.tcl  Repair buffers off the tiles before legalising
# ============================================================================

# Repair buffers the nets that cross a tile, and some buffers land over a
# tile, where no site is free. Each is moved to the nearest edge of its
# blockage (the tile and its halo) that lies in the core: a channel beside
# the tile, a column or the band, so that legalisation stays local.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
    continue
  }
  set outline [$inst getBBox]
  set width  [$outline getDX]
  set height [$outline getDY]
  lassign [$inst getLocation] x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} {
      continue
    }
    set best {}
    foreach {nx ny} [list [expr {$x0 - $width}] $y $x1 $y $x [expr {$y0 - $height}] $x $y1] {
      if {$nx < [$core xMin] || $nx + $width > [$core xMax] || $ny < [$core yMin] || $ny + $height > [$core yMax]} {
        continue
      }
      set distance [expr {abs($nx - $x) + abs($ny - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $nx $ny]
      }
    }
    if {$best ne ""} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
    break
  }
}
utl::info FLW 921 "evacuate_blockages: $moved cells moved off the tiles"
