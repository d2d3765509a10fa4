# ============================================================================
# eco.tcl : narrowed outline cut from the routed base
# ============================================================================

source flow/common.tcl
source flow/settings.tcl
source flow/closing_settings.tcl
source flow/timing_report.tcl

read_corner_views
read_db $::env(SHRINK_START)
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_layout_rules

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set result_dir $flow_dir/5_route
file mkdir $result_dir

remove_fillers

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

# ============================================================================
# Outline from the frozen netlist
# ============================================================================

# Utilization counts the synthesized cells and the SRAMs over the core. The
# shrink keeps the base's height and the fewest whole sites that hold them
# at 56%.
set cell_area 0.0
set netlist [open $::env(SHRINK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\w+)\s+\S+\s*\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master ne "NULL" && ![$master isBlock]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $netlist

set srams {}
set sram_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    set box [$inst getBBox]
    set sram_area [expr {$sram_area + [microns [$box dx]] * [microns [$box dy]]}]
  }
}

set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]

set die    [$block getDieArea]
set old_x  [$die xMax]
set height [$die yMax]
if {abs([microns $old_x] - $frozen_width) > 0.001 || abs([microns $height] - $frozen_height) > 0.001} {
  error "the base is [microns $old_x] x [microns $height] um, not the frozen outline of $frozen_width x $frozen_height um"
}

set shrink_area [expr {($cell_area + $sram_area) / $shrink_utilization}]
set sites       [expr {int(ceil($shrink_area / [microns $height] / [microns $site_width]))}]
set edge        [expr {$sites * $site_width}]

# ============================================================================
# Strip contents
# ============================================================================

# The SRAMs stay where they are, so none may reach the strip
foreach inst $srams {
  if {[[$inst getBBox] xMax] > $edge} {
    error "[$inst getName] reaches into the strip east of [microns $edge] um"
  }
}

# The base closes each row with a tap cell as its end cap. The shrink's rows
# get one at the new edge too, so cells on that site move with the strip's.
set tap      [$db findMaster $tap_master]
set cap_x    [expr {$edge - [$tap getWidth]}]
set end_caps {}
set dropped  {}
set movers   {}
set strip_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq $tap_master} {
    if {[$box xMax] == $old_x} {
      dict set end_caps [$box yMin] [$inst getOrient]
    }
    if {[$box xMax] > $edge} {
      lappend dropped $inst
    }
  } elseif {[$box xMax] > $cap_x} {
    lappend movers $inst
    if {[$box xMax] > $edge} {
      incr strip_cells
    }
  }
}
set dropped_count [llength $dropped]
foreach inst $dropped {
  odb::dbInst_destroy $inst
}

# Placement blockages of the strip
set blockage_count 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] >= $edge} {
    odb::dbBlockage_destroy $blockage
    incr blockage_count
  } elseif {[$box xMax] > $edge} {
    error "a blockage crosses the new edge at [microns [$box xMin]] um"
  }
}

# ============================================================================
# Die, core, rows and tracks
# ============================================================================

set outline [odb::new_Rect 0 0 $edge $height]
$block setDieArea  $outline
$block setCoreArea $outline

set cut_rows {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set spacing [$row getSpacing]
  set row_end [expr {$row_x + [$row getSiteCount] * $spacing}]
  if {$row_end <= $edge} {
    continue
  }
  set name   [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$row_x < $edge} {
    odb::dbRow_create $block $name $site $row_x $row_y $orient HORIZONTAL \
      [expr {($edge - $row_x) / $spacing}] $spacing
    lappend cut_rows [list $name $row_y]
  }
}

foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}
source $platform/openRoad/make_tracks.tcl

# ============================================================================
# Pins
# ============================================================================

# East pins keep their shapes and heights on the new edge, so their order
# stays. North and south pins stay where they are, and none lies in the strip.
set shift [expr {$old_x - $edge}]
set east_nets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set pin_x_max [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    if {$pin_x_max < $old_x} {
      if {$pin_x_max > $edge} {
        error "pin [$bterm getName] lies in the strip"
      }
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      odb::dbBox_create $bpin $layer [expr {$x0 - $shift}] $y0 [expr {$x1 - $shift}] $y1
    }
    $bpin setPlacementStatus $status
    dict set east_nets [$bterm getNet] 1
  }
}

# ============================================================================
# Cells of the strip and of the new row ends
# ============================================================================

# Movers are set just west of the new end cap in their own row. Every other
# cell is locked while they are legalized, so only they move.
# The strip's spare cells move too, and are fixed again once legal.
set start_places {}
set moved_spares {}
foreach inst $movers {
  set box [$inst getBBox]
  dict set start_places $inst [$inst getLocation]
  if {[$inst getPlacementStatus] eq "FIRM"} {
    if {![string match spare_* [$inst getName]]} {
      error "fixed cell [$inst getName] stands in the strip"
    }
    $inst setPlacementStatus PLACED
    lappend moved_spares $inst
  }
  $inst setLocation [expr {$cap_x - [$box dx]}] [$box yMin]
}

set cap_count 0
foreach row_entry $cut_rows {
  lassign $row_entry name row_y
  if {![dict exists $end_caps $row_y]} {
    error "row $name has no end cap in the base"
  }
  set cap [odb::dbInst_create $block $tap SHRINK_EDGE_$name]
  $cap setOrient [dict get $end_caps $row_y]
  $cap setLocation $cap_x $row_y
  $cap setPlacementStatus FIRM
  incr cap_count
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movers} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $moved_spares {
  $inst setPlacementStatus FIRM
}
check_placement

set moved_distance 0.0
foreach inst $movers {
  lassign [dict get $start_places $inst] start_x start_y
  lassign [$inst getLocation] x y
  set moved_distance [expr {max($moved_distance, [microns [expr {abs($x - $start_x) + abs($y - $start_y)}]])}]
}

# ============================================================================
# Power grid
# ============================================================================

# The grid is built again on the new core by the base's own script, so it
# ends at the new edge and is otherwise the base's. Shapes well west of the
# edge are compared before and after.
proc grid_shapes {x_limit} {
  global block
  set shapes {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] < $x_limit} {
          set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
          lappend shapes "$net_name $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  lsort $shapes
}

set compare_x   [expr {$edge - round(2 * $m7_pitch * $dbu)}]
set grid_before [grid_shapes $compare_x]

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
source flow/pdn.tcl

set grid_after [grid_shapes $compare_x]
set grid_changes 0
set grid_count {}
foreach shape $grid_before {
  dict incr grid_count $shape
}
foreach shape $grid_after {
  dict incr grid_count $shape -1
}
dict for {shape count} $grid_count {
  incr grid_changes [expr {abs($count)}]
}

# ============================================================================
# Wires to route again
# ============================================================================

# Nets of the moved pins and cells lose their wires, and so does every net
# with wire east of the new edge.
set reroute $east_nets
foreach inst $movers {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute $net 1
    }
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && [[$wire getBBox] xMax] > $edge} {
    dict set reroute $net 1
  }
}
foreach net [dict keys $reroute] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# ============================================================================
# Global routes, timing judged on them
# ============================================================================

# The settings are the base's: a quarter of M2 and M3 and a tenth of M4 to
# M7 are held back, and the router gets the base's rounds against overflow.
set_global_routing_layer_adjustment M2-M3 $routing_adjustment
set_global_routing_layer_adjustment M4-$top_routing_layer $upper_routing_adjustment
global_route \
  -congestion_iterations  500 \
  -congestion_report_file $result_dir/congestion.rpt \
  -verbose

estimate_parasitics -global_routing
write_timing_report $result_dir/timing.rpt 40

set report [open $result_dir/shrink.rpt w]
puts $report [format "%-34s %12.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-34s %12.1f um2" "SRAM area" $sram_area]
puts $report [format "%-34s %12.3f x %.3f um" "base outline" [microns $old_x] [microns $height]]
puts $report [format "%-34s %12.3f x %.3f um" "shrink outline" [microns $edge] [microns $height]]
puts $report [format "%-34s %12.3f um" "strip width" [microns $shift]]
puts $report [format "%-34s %12.3f" "width over height" [expr {double($edge) / $height}]]
puts $report [format "%-34s %12.2f %%" "utilization" \
  [expr {100 * ($cell_area + $sram_area) / ([microns $edge] * [microns $height])}]]
puts $report [format "%-34s %12d" "taps and end caps removed" $dropped_count]
puts $report [format "%-34s %12d" "end caps added" $cap_count]
puts $report [format "%-34s %12d" "blockages removed" $blockage_count]
puts $report [format "%-34s %12d" "rows cut" [llength $cut_rows]]
puts $report [format "%-34s %12d" "cells moved" [llength $movers]]
puts $report [format "%-34s %12d" "of them in the strip" $strip_cells]
puts $report [format "%-34s %12d" "of them spare cells" [llength $moved_spares]]
puts $report [format "%-34s %12.3f um" "largest move" $moved_distance]
puts $report [format "%-34s %12d" "east pins moved" [dict size $east_nets]]
puts $report [format "%-34s %12d" "nets routed again" [dict size $reroute]]
puts $report [format "%-34s %12d of %d" "grid shapes changed west of [format %.1f [microns $compare_x]] um" \
  $grid_changes [llength $grid_before]]
foreach corner {slow fast} {
  puts $report [format "%-34s %12.1f ps" "worst setup slack $corner" [worst_slack -max -scene $corner]]
  puts $report [format "%-34s %12.1f ps" "worst hold slack $corner" [worst_slack -min -scene $corner]]
}
close $report

save_stage 5_route/5_1_global_route
