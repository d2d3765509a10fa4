# ============================================================================
# shrink_bad_edits.tcl : shrink broken against its floorplan targets
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

# Redraws the first pin shape of a port, moved by dx and dy
proc move_pin {name dx dy} {
  global block
  set bterm [$block findBTerm $name]
  set bpin  [lindex [$bterm getBPins] 0]
  set box   [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set shape [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer {*}$shape
  $bpin setPlacementStatus PLACED
}

# The outline ten rows taller than the base's, so utilization falls
set tall [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 2700}]]
$block setDieArea $tall
$block setCoreArea $tall

# A tap cell left in the strip
set tap [odb::dbInst_create $block [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] strip_tap]
$tap setLocation [expr {[$die xMax] + 2160}] 108000
$tap setPlacementStatus PLACED

# The last TLB SRAM one micron west of its base place
foreach inst [$block getInsts] {
  if {[string match {g_port?\[7?\]*} [$inst getName]] && [[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x - 1000}] $y
  }
}

# A south pin one M5 track east of its base place
move_pin {xl_req_valid[0]} 48 0

# Two east pins that trade places on the edge
set east {}
foreach bterm [$block getBTerms] {
  if {[string match cfg_* [$bterm getName]]} {
    lappend east [list [$bterm getName] [[[lindex [$bterm getBPins] 0] getBBox] yMin]]
  }
}
lassign [lsort -integer -index 1 $east] low high
set rise [expr {[lindex $high 1] - [lindex $low 1]}]
move_pin [lindex $low 0] 0 $rise
move_pin [lindex $high 0] 0 [expr {-$rise}]
