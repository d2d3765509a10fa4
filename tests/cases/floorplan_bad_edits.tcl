# ============================================================================
# floorplan_bad_edits.tcl : placed design broken against the floorplan targets
# ============================================================================

set block [ord::get_db_block]

# A TLB SRAM of the first pair turned to R0, so its pins face the die's end
foreach inst [$block getInsts] {
  if {[string match {g_port?\[0?\]*} [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# The west walk-cache SRAM unmirrored, so its pins face the die's west end
foreach inst [$block getInsts] {
  if {[string match {u_walk_cache.g_way?\[0?\]*} [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
  }
}

# The east walk-cache SRAM moved into the shrink strip, against the east edge
foreach inst [$block getInsts] {
  if {[string match {u_walk_cache.g_way?\[1?\]*} [$inst getName]]} {
    set die [$block getDieArea]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - [[$inst getMaster] getWidth]}] [[$inst getBBox] yMin]
  }
}

# The strip's density cap removed
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# A TLB SRAM of the third pair turned a quarter, which the kit forbids
foreach inst [$block getInsts] {
  if {[string match {g_port?\[5?\]*} [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

# The outline drawn a fifth too narrow, so utilization rises and the ratio
# falls
set die [$block getDieArea]
set narrow [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + 4 * [$die dx] / 5}] [$die yMax]]
$block setDieArea $narrow
$block setCoreArea $narrow

# The configuration link's valid pin moved to the west edge
set bpin [lindex [[$block findBTerm cfg_valid] getBPins] 0]
set pin_box [lindex [$bpin getBoxes] 0]
set pin_layer [$pin_box getTechLayer]
set pin_width [expr {[$pin_box xMax] - [$pin_box xMin]}]
set pin_height [expr {[$pin_box yMax] - [$pin_box yMin]}]
set pin_y [$pin_box yMin]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create [$block findBTerm cfg_valid]]
odb::dbBox_create $bpin $pin_layer 0 $pin_y $pin_width [expr {$pin_y + $pin_height}]
$bpin setPlacementStatus PLACED
