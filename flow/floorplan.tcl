# ============================================================================
# floorplan.tcl : outline, SRAMs, pins, taps and power grid
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_physical_views
read_timing_views
read_verilog $flow_dir/1_synth/$design.v
link_design $design
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Outline from the synthesized netlist
# ============================================================================

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

set site       [[lindex [[ord::get_db] getLibs] 0] findSite asap7sc7p5t]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The outline was derived at RTL freeze from that netlist, in whole rows and
# sites at the target ratio, and is kept since (Iriomote-MMU design plan,
# section 5.1).
set width      $frozen_width
set height     $frozen_height

# The shrink keeps the fewest whole sites of the west part that hold the
# netlist at 56% utilization
set shrink_area [expr {($cell_area + $sram_area) / $shrink_utilization}]
set base_sites  [expr {int(ceil($shrink_area / $height / $site_width))}]
set base_width  [expr {$base_sites * $site_width}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $platform/openRoad/make_tracks.tcl
set_layout_rules

# ============================================================================
# SRAMs
# ============================================================================

proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -dictionary -command compare_instance_names $found
}

proc compare_instance_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

# Moves a placed macro by less than one track, so that its pins sit on the
# routing tracks of the layers that reach them, and keeps it inside the die.
proc put_pins_on_tracks {inst} {
  global block
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      break
    }
  }
  set die [$block getDieArea]
  set box [$inst getBBox]
  set moves {}
  foreach axis {x y} grid_layer {M5 M4} {
    set grid [$block findTrackGrid [[$block getTech] findLayer $grid_layer]]
    if {$axis eq "x"} {
      set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      lassign [$grid getGridPatternX 0] origin count pitch
      set room_low  [expr {[$box xMin] - [$die xMin]}]
      set room_high [expr {[$die xMax] - [$box xMax]}]
    } else {
      set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      lassign [$grid getGridPatternY 0] origin count pitch
      set room_low  [expr {[$box yMin] - [$die yMin]}]
      set room_high [expr {[$die yMax] - [$box yMax]}]
    }
    set down [expr {($centre - $origin) % $pitch}]
    set up   [expr {($pitch - $down) % $pitch}]
    if {($down <= $up || $up > $room_high) && $down <= $room_low} {
      lappend moves [expr {-$down}]
    } else {
      lappend moves $up
    }
  }
  set location [$inst getLocation]
  $inst setLocation [expr {[lindex $location 0] + [lindex $moves 0]}] \
                    [expr {[lindex $location 1] + [lindex $moves 1]}]
}

proc place_sram {inst x y orient} {
  global dbu
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  put_pins_on_tracks $inst
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# TLB SRAMs: four facing pairs along the south edge
# ----------------------------------------------------------------------------

# Each pair serves ports 2k and 2k+1 from the channel between its SRAMs. Their
# pins lie on the channel side, so the left SRAM is mirrored. The pairs stand
# at a pitch of a quarter of the base outline from the west edge, back to back
# and a little apart, so that the shift onto the tracks cannot make them
# overlap. The outer SRAMs have no pins on their far sides: rows beside them
# were too short for taps and stayed empty, so that room goes to the channels.
set tlb_master [[ord::get_db] findMaster $tlb_ram_master]
set tlb_width  [expr {double([$tlb_master getWidth]) / $dbu}]
set tlb_height [expr {double([$tlb_master getHeight]) / $dbu}]
set pair_count 4
set pair_width [expr {$base_width / $pair_count}]
set channel    [expr {$pair_width - 2 * $tlb_width - $tlb_back_gap}]

set tlb_rams [instances_of $tlb_ram_master]
set channels {}
for {set pair 0} {$pair < $pair_count} {incr pair} {
  set left_x  [expr {$pair * $pair_width}]
  set right_x [expr {$left_x + $tlb_width + $channel}]
  lappend channels [list [expr {$left_x + $tlb_width}] $right_x]

  set left_ram  [lindex $tlb_rams [expr {2 * $pair}]]
  set right_ram [lindex $tlb_rams [expr {2 * $pair + 1}]]
  if {$left_ram ne ""} {
    place_sram $left_ram $left_x 0 MY
  }
  if {$right_ram ne ""} {
    place_sram $right_ram $right_x 0 R0
  }
}

# ----------------------------------------------------------------------------
# Walk-cache SRAMs: upright at the north edge, pins facing the middle
# ----------------------------------------------------------------------------

# Upright, their pins leave along M4 as the TLB SRAMs' do. Turned, every pin
# edge ran along M4, and the router's minimum-area patch on each pin reached
# into the SRAM's own M4 obstruction. Each one stands over the head of an
# outer channel, so the middle of the band stays free for the nets that
# cross it, and the AXI pins lie between the two. The west SRAM is mirrored,
# so that both face the middle of the die.
set cache_master [[ord::get_db] findMaster $cache_ram_master]
set cache_width  [expr {double([$cache_master getWidth]) / $dbu}]
set cache_height [expr {double([$cache_master getHeight]) / $dbu}]
set cache_y      [expr {$height - $cache_height}]

lassign [lindex $channels 0] west_channel_x0 west_channel_x1
lassign [lindex $channels end] east_channel_x0 east_channel_x1
set cache_west_x [expr {($west_channel_x0 + $west_channel_x1 - $cache_width) / 2}]
set cache_east_x [expr {($east_channel_x0 + $east_channel_x1 - $cache_width) / 2}]

set cache_rams  [instances_of $cache_ram_master]
set cache_west  [lindex $cache_rams 0]
set cache_east  [lindex $cache_rams 1]
if {$cache_west ne ""} {
  place_sram $cache_west $cache_west_x $cache_y MY
}
if {$cache_east ne ""} {
  place_sram $cache_east $cache_east_x $cache_y R0
}
set axi_x0 [expr {$cache_west_x + $cache_width + $axi_pin_margin}]
set axi_x1 [expr {$cache_east_x - $axi_pin_margin}]

# ============================================================================
# Keep-outs
# ============================================================================

# Rows stop short of every SRAM by the halo, and rows too short for a tap
# are dropped.
tapcell \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -distance       $tap_distance \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# Caps the cell density over a rectangle in microns. The taps and end caps
# in it stay clear of the blockages, which lie between their columns.
proc cap_density {x0 y0 x1 y1 density} {
  global block dbu
  set area_x0 [expr {round($x0 * $dbu)}]
  set area_x1 [expr {round($x1 * $dbu)}]
  set area_y0 [expr {round($y0 * $dbu)}]
  set area_y1 [expr {round($y1 * $dbu)}]
  set columns {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] || [$box xMax] <= $area_x0 || [$box xMin] >= $area_x1 ||
        [$box yMax] <= $area_y0 || [$box yMin] >= $area_y1} {
      continue
    }
    lappend columns [list [$box xMin] [$box xMax]]
  }
  set slab_x0 $area_x0
  foreach column [lsort -integer -index 0 -unique $columns] {
    lassign $column column_x0 column_x1
    if {$column_x0 > $slab_x0} {
      create_blockage -region [list [expr {double($slab_x0) / $dbu}] $y0 [expr {double($column_x0) / $dbu}] $y1] \
        -max_density $density
    }
    set slab_x0 [expr {max($slab_x0, $column_x1)}]
  }
  if {$slab_x0 < $area_x1} {
    create_blockage -region [list [expr {double($slab_x0) / $dbu}] $y0 $x1 $y1] -max_density $density
  }
}

# The shrink strip holds no SRAM and no north or south pin. Its density is
# capped, so that the shrink has few cells to move out of it.
cap_density $base_width 0 $width $height $strip_max_density

# ============================================================================
# Power grid
# ============================================================================

source flow/pdn.tcl

# ============================================================================
# Pins
# ============================================================================

# Bits of each translation port, found by name: port p holds bits
# [p*W, (p+1)*W) of every xl_ bus of width 8*W.
proc port_bits {port} {
  global block
  set bus_width {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(xl_\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
      dict incr bus_width $bus
    } elseif {[regexp {^xl_\w+$} [$bterm getName]]} {
      dict set bus_width [$bterm getName] 1
    }
  }
  set names {}
  dict for {bus bits} $bus_width {
    set per_port [expr {$bits / 8}]
    for {set bit 0} {$bit < $per_port} {incr bit} {
      lappend names "$bus\[[expr {$port * $per_port + $bit}]\]"
    }
  }
  return $names
}

# Translation ports: each port below its half of its pair's channel
for {set pair 0} {$pair < $pair_count} {incr pair} {
  lassign [lindex $channels $pair] channel_x0 channel_x1
  set channel_mid [expr {($channel_x0 + $channel_x1) / 2}]
  set_io_pin_constraint -pin_names [port_bits [expr {2 * $pair}]] \
    -region bottom:[expr {$channel_x0 + $macro_halo}]-[expr {$channel_mid - 0.5}]
  set_io_pin_constraint -pin_names [port_bits [expr {2 * $pair + 1}]] \
    -region bottom:[expr {$channel_mid + 0.5}]-[expr {$channel_x1 - $macro_halo}]
}

# AXI port and the NoC clock and reset: north, spread between the walk-cache
# SRAMs. Every AXI signal is registered at the port, so the pins need not
# stand together.
set noc_pins [concat [get_ports axi_*] [get_ports {clk_noc rst_noc_n}]]
set_io_pin_constraint -pin_names $noc_pins -region top:$axi_x0-$axi_x1

# Configuration, fault interrupt and scan: east
set east_pins [concat [get_ports cfg_*] [get_ports scan_*] [get_ports test_mode]]
set_io_pin_constraint -pin_names $east_pins -region right:*

# Core clock and reset: south, in the gap between the middle pairs
set middle_gap_x [expr {$base_width / 2 - $tlb_back_gap / 2}]
place_pin -pin_name clk_core   -layer $pin_layer_ver -location [list [expr {$middle_gap_x - 0.24}] 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer_ver -location [list [expr {$middle_gap_x + 0.24}] 0] -force_to_die_boundary

place_pins \
  -hor_layers $pin_layer_hor \
  -ver_layers $pin_layer_ver \
  -exclude    bottom:$base_width-$width \
  -exclude    top:$base_width-$width

# ============================================================================
# Checks and records
# ============================================================================

set result_dir $flow_dir/2_floorplan
file mkdir $result_dir

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

set report [open $result_dir/floorplan.rpt w]
puts $report [format "%-28s %12.1f um2" "synthesized cell area" $cell_area]
puts $report [format "%-28s %12.1f um2" "SRAM area" $sram_area]
puts $report [format "%-28s %12.3f x %.3f um" "core and die" $width $height]
puts $report [format "%-28s %12.3f" "width over height" [expr {$width / $height}]]
puts $report [format "%-28s %12.2f %%" "utilization" [expr {100 * ($cell_area + $sram_area) / ($width * $height)}]]
puts $report [format "%-28s %12.3f um" "shrink strip starts at" $base_width]
puts $report [format "%-28s %12.3f um" "TLB channel" $channel]
foreach inst [concat $tlb_rams $cache_rams] {
  set box [$inst getBBox]
  puts $report [format "%-28s %12.3f %8.3f um  %s" "SRAM at" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getName]]
}

# Cells by unit, from the module path that starts each name
set unit_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set unit [lindex [split [$inst getName] "."] 0]
  if {$unit eq [$inst getName]} {
    set unit (top)
  }
  regsub {\\?\[\d+\\?\]$} $unit {[*]} unit
  dict incr unit_cells $unit
}
puts $report "\nCells by unit"
dict for {unit cells} $unit_cells {
  puts $report [format "  %-26s %8d" $unit $cells]
}
close $report

save_stage 2_floorplan/$design
