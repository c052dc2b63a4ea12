# ============================================================================
# post_macro_place.tcl  Placement blockages and the rows under them
# ============================================================================

source $::env(OBJECTS_DIR)/floorplan/blockages.tcl

# Rows under a blockage are cut as well, so that no tap or endcap is put
# over a tile and legalisation sees no row there
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set outline [$row getBBox]
    if {[$outline xMax] <= [$box xMin] || [$outline xMin] >= [$box xMax] ||
        [$outline yMax] <= [$box yMin] || [$outline yMin] >= [$box yMax]} {
      continue
    }
    set site   [$row getSite]
    set pitch  [$row getSpacing]
    set name   [$row getName]
    set orient [$row getOrient]
    lassign [$row getOrigin] row_x row_y
    set row_end [$outline xMax]
    odb::dbRow_destroy $row

    set west_sites [expr {([$box xMin] - $row_x) / $pitch}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west_sites $pitch
    }
    set east_x [expr {$row_x + (([$box xMax] - $row_x + $pitch - 1) / $pitch) * $pitch}]
    set east_sites [expr {($row_end - $east_x) / $pitch}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east_sites $pitch
    }
  }
}
