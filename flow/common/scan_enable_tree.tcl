# ============================================================================
# scan_enable_tree.tcl  Buffer tree of scan_en by location
# ============================================================================
#
# Placement buffers scan_en for load and slew only, since the flow leaves
# its setup untimed at the functional period, and it strings the buffers in
# series: 34 deep on the tile (4.0 ns at SS) and 46 on the top (5.0 ns) in
# run 021, against a 10 ns shift clock with 5 ns of port budget, and the
# top's path runs on through the tile's. The buffers behind the port are
# taken out here and the loads regrouped by location under a shallow tree.

set block  [ord::get_db_block]
set db     [ord::get_db]
set port   [$block findBTerm scan_en]
if {$port eq "NULL"} {
  utl::error FLW 1001 "scan_enable_tree: no scan_en port"
}
set port_net [$port getNet]

set leaf_master  [$db findMaster BUFx4f_ASAP7_75t_R]
set inner_master [$db findMaster BUFx12f_ASAP7_75t_R]
if {$leaf_master eq "NULL" || $inner_master eq "NULL"} {
  utl::error FLW 1002 "scan_enable_tree: buffer masters missing"
}

# Loads on a leaf buffer, and children of each buffer above the leaves
set leaf_fanout  24
set inner_fanout 4

# ----------------------------------------------------------------------------
# Loads behind the placement's buffers
# ----------------------------------------------------------------------------
set buffers {}
set loads   {}
set nets    [list $port_net]
while {[llength $nets]} {
  set net  [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst   [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend buffers $inst
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[regexp {^INV} $master]} {
      utl::error FLW 1003 "scan_enable_tree: inverter [$inst getName] on the enable"
    } else {
      lappend loads $term
    }
  }
}
if {![llength $loads]} {
  utl::error FLW 1004 "scan_enable_tree: scan_en has no load"
}

# ----------------------------------------------------------------------------
# Old buffers out, loads on the port's net
# ----------------------------------------------------------------------------
foreach inst $buffers {
  set out_net [[$inst findITerm Y] getNet]
  foreach term [$inst getITerms] {
    $term disconnect
  }
  odb::dbInst_destroy $inst
  if {$out_net ne "NULL" && $out_net ne $port_net} {
    foreach term [$out_net getITerms] {
      $term disconnect
    }
    odb::dbNet_destroy $out_net
  }
}
foreach term $loads {
  if {[$term getNet] ne "NULL"} {
    $term disconnect
  }
  $term connect $port_net
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# A node is {x y term}: a load's input pin, or a new buffer's input. Each
# level halves the nodes along the wider side of their spread until a group
# holds no more than the fanout, and drives each group with a buffer placed
# at the node nearest to the group's centre, which already stands on a row.
proc dwf_enable_groups {nodes fanout} {
  if {[llength $nodes] <= $fanout} {
    return [list $nodes]
  }
  set xs [lsort -integer [lmap node $nodes {lindex $node 0}]]
  set ys [lsort -integer [lmap node $nodes {lindex $node 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $nodes]
  set half [expr {[llength $sorted] / 2}]
  return [concat [dwf_enable_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [dwf_enable_groups [lrange $sorted $half end] $fanout]]
}

proc dwf_enable_level {nodes fanout master level} {
  set block [ord::get_db_block]
  set parents {}
  set index 0
  foreach group [dwf_enable_groups $nodes $fanout] {
    set sum_x 0
    set sum_y 0
    foreach node $group {
      incr sum_x [lindex $node 0]
      incr sum_y [lindex $node 1]
    }
    set centre_x [expr {$sum_x / [llength $group]}]
    set centre_y [expr {$sum_y / [llength $group]}]
    set best ""
    foreach node $group {
      set distance [expr {abs([lindex $node 0] - $centre_x) + abs([lindex $node 1] - $centre_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [lindex $node 0] [lindex $node 1]]
      }
    }
    lassign $best distance x y

    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    foreach node $group {
      set term [lindex $node 2]
      $term disconnect
      $term connect $net
    }
    lappend parents [list $x $y [$buffer findITerm A]]
    incr index
  }
  return $parents
}

set nodes {}
foreach term $loads {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    utl::error FLW 1005 "scan_enable_tree: no location for [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  lappend nodes [list [expr {int($x)}] [expr {int($y)}] $term]
}

set nodes [dwf_enable_level $nodes $leaf_fanout $leaf_master leaf]
set level 1
while {[llength $nodes] > $inner_fanout} {
  set nodes [dwf_enable_level $nodes $inner_fanout $inner_master "inner$level"]
  incr level
}

# The port's own buffer stands inside the core next to the pin
set core    [$block getCoreArea]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x   [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_x   [expr {min(max($pin_x, [$core xMin]), [$core xMax] - 2000)}]
set pin_y   [expr {min(max($pin_y, [$core yMin]), [$core yMax] - 2000)}]

set root [odb::dbInst_create $block $inner_master scan_enable_port]
$root setLocation $pin_x $pin_y
$root setPlacementStatus PLACED
[$root findITerm A] connect $port_net
set root_net [odb::dbNet_create $block scan_enable_port_net]
[$root findITerm Y] connect $root_net
foreach node $nodes {
  set term [lindex $node 2]
  $term disconnect
  $term connect $root_net
}
global_connect

utl::info FLW 1006 "scan_enable_tree: [llength $buffers] buffers taken out, [llength $loads] loads under [expr {$level + 1}] levels of new buffers"
