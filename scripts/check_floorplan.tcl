# ============================================================================
# check_floorplan.tcl : placed design against the floorplan and scan targets
# ============================================================================

source flow/settings.tcl
source flow/netlist_queries.tcl

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

# A deliberately broken case edits the design here
if {[info exists ::env(CHECK_EDITS)]} {
  source $::env(CHECK_EDITS)
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

# The shrink is checked against the base's routed DEF, whose die, SRAMs and
# signal pins are read from its text.
set shrink [info exists ::env(CHECK_BASE_DEF)]
set base_srams {}
set base_pins  {}
if {$shrink} {
  set base_def [open $::env(CHECK_BASE_DEF)]
  set section ""
  set pin ""
  while {[gets $base_def line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> base_dbu] && $base_dbu != $dbu} {
      error "the base DEF has $base_dbu units per micron, the shrink $dbu"
    } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set base_die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^(COMPONENTS|PINS) } $line -> section]} {
      continue
    } elseif {[regexp {^END (COMPONENTS|PINS)} $line -> ended]} {
      set section ""
      if {$ended eq "PINS"} {
        break
      }
    } elseif {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (fakeram\S*) .*\( (-?\d+) (-?\d+) \) (\S+) ;} $line -> name master x y orient]} {
      dict set base_srams [string map {\\ ""} $name] [list $x $y $orient]
    } elseif {$section eq "PINS"} {
      if {[regexp {^\s*- (\S+) .*\+ USE (\S+)} $line -> name use]} {
        set pin [expr {$use eq "SIGNAL" ? [string map {\\ ""} $name] : ""}]
      } elseif {$pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        dict set base_pins $pin [list $layer $x0 $y0 $x1 $y1]
      } elseif {$pin ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
        if {$orient ne "N"} {
          error "base pin $pin has orientation $orient, which this check does not read"
        }
        lassign [dict get $base_pins $pin] layer x0 y0 x1 y1
        dict set base_pins $pin [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
        set pin ""
      }
    }
  }
  close $base_def
  if {![info exists base_die] || [dict size $base_srams] == 0 || [dict size $base_pins] == 0} {
    error "no die, SRAM or signal pin read from $::env(CHECK_BASE_DEF)"
  }
}

proc verdict {passed text} {
  global failures
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc box_area {box} {
  expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

set die_width  [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]

# ============================================================================
# Outline and utilization
# ============================================================================

# Utilization by the plan's definition: cells of the synthesized netlist,
# before scan, buffering and the clock tree, with the SRAMs, over the core.
set cell_area 0.0
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+(\w+)\s+\S+\s*\($} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master ne "NULL" && ![$master isBlock]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $netlist

set tlb_rams   {}
set cache_rams {}
set sram_area  0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $tlb_ram_master} {
    lappend tlb_rams $inst
  } elseif {$master_name eq $cache_ram_master} {
    lappend cache_rams $inst
  } else {
    continue
  }
  set sram_area [expr {$sram_area + [box_area [$inst getBBox]]}]
}

set wanted_utilization [expr {$shrink ? $shrink_utilization : $target_utilization}]
set utilization [expr {($cell_area + $sram_area) / [box_area $core]}]
verdict [expr {abs($utilization - $wanted_utilization) < 0.005}] \
  [format "utilization %.2f%% (synthesized cells %.0f um2, SRAMs %.0f um2), target %.0f%%" \
    [expr {100 * $utilization}] $cell_area $sram_area [expr {100 * $wanted_utilization}]]

# Utilization of the cells in the layout itself, after scan, buffering, the
# clock tree and repair, without fill, decap and tap cells. It is reported
# beside the plan's figure and has no target of its own.
set layout_cells 0
set layout_area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr layout_cells
    set layout_area [expr {$layout_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "  layout utilization %.2f%% (%d standard cells of %.1f um2 without fill and taps, SRAMs %.0f um2)" \
  [expr {100 * ($layout_area + $sram_area) / [box_area $core]}] $layout_cells $layout_area $sram_area]

set aspect [expr {$die_width / $die_height}]
if {$shrink} {
  # The shrink keeps the base's height and the fewest whole sites that hold
  # the netlist at 56%
  lassign $base_die base_x0 base_y0 base_x1 base_y1
  set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
  set shrink_dy   [expr {$base_y1 - $base_y0}]
  set shrink_dx   [expr {int(ceil(($cell_area + $sram_area) / $shrink_utilization / [microns $shrink_dy] / [microns $site_width])) * $site_width}]
  set wanted_aspect [expr {double($shrink_dx) / $shrink_dy}]
  verdict [expr {[$die dx] == $shrink_dx && [$die dy] == $shrink_dy && [$die xMin] == $base_x0 && [$die yMin] == $base_y0}] \
    [format "outline %.3f x %.3f um, width over height %.3f, target %.3f x %.3f um and %.3f (the fewest sites at %.0f%%)" \
      $die_width $die_height $aspect [microns $shrink_dx] [microns $shrink_dy] $wanted_aspect [expr {100 * $shrink_utilization}]]
} else {
  verdict [expr {abs($die_width - $frozen_width) < 0.001 && abs($die_height - $frozen_height) < 0.001 && abs($aspect - $target_aspect) < 0.01}] \
    [format "outline %.3f x %.3f um, width over height %.3f, frozen at %.3f x %.3f um, target ratio %.1f" \
      $die_width $die_height $aspect $frozen_width $frozen_height $target_aspect]
}

verdict [expr {[llength $tlb_rams] == 8 && [llength $cache_rams] == 2}] \
  "SRAMs: [llength $tlb_rams] TLB and [llength $cache_rams] walk-cache instances"

# ============================================================================
# Shrink strip
# ============================================================================

if {$shrink} {
  set strip_x0   [expr {$base_x0 + $shrink_dx}]
  set base_width [microns $strip_x0]
} else {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set strip_x0   [expr {int(ceil(($cell_area + $sram_area) / $shrink_utilization / $die_height / [microns $site_width])) * $site_width}]
  set base_width [microns $strip_x0]
}

set macros_in_strip 0
foreach inst [concat $tlb_rams $cache_rams] {
  if {[[$inst getBBox] xMax] > $strip_x0} {
    incr macros_in_strip
  }
}
verdict [expr {$macros_in_strip == 0}] [format "no SRAM east of %.3f um (the shrink strip)" $base_width]

if {!$shrink} {
  set capped_width 0.0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] >= $strip_x0 && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $strip_max_density} {
      set capped_width [expr {$capped_width + [microns [expr {[$box xMax] - [$box xMin]}]]}]
    }
  }
  set strip_width [expr {$die_width - $base_width}]
  verdict [expr {$capped_width >= 0.9 * $strip_width}] \
    [format "density cap of %d%% over %.1f of the strip's %.1f um" $strip_max_density $capped_width $strip_width]
}

# Largest x of a routed wire's centre line. The router's patches lie within
# a few nanometres of it and are left out.
proc wire_x_max {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set x_max -1
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set x_max [expr {max($x_max, [lindex [$decoder getPoint] 0])}]
    }
  }
  return $x_max
}

# The shrink leaves nothing east of its edge: no instance, fill or tap, no
# row or blockage, no signal wire, no supply shape and no pin shape.
if {$shrink} {
  set in_strip {}
  foreach inst [$block getInsts] {
    if {[[$inst getBBox] xMax] > $strip_x0} {
      dict lappend in_strip instances [$inst getName]
    }
  }
  foreach row [$block getRows] {
    if {[[$row getBBox] xMax] > $strip_x0} {
      dict lappend in_strip rows [$row getName]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMax] > $strip_x0} {
      dict lappend in_strip blockages $blockage
    }
  }
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_x_max $wire] > $strip_x0} {
      dict lappend in_strip wires [$net getName]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box xMax] > $strip_x0} {
          dict lappend in_strip "supply shapes" [$net getName]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMax] > $strip_x0} {
          dict lappend in_strip "pin shapes" [$bterm getName]
        }
      }
    }
  }
  set strip_faults {}
  dict for {kind names} $in_strip {
    lappend strip_faults "[llength $names] $kind such as [lindex $names 0]"
  }
  verdict [expr {[dict size $in_strip] == 0}] \
    [format "empty strip east of %.3f um %s" $base_width [join $strip_faults ", "]]

  # SRAMs where the base has them
  set moved_srams {}
  foreach inst [concat $tlb_rams $cache_rams] {
    set name [string map {\\ ""} [$inst getName]]
    set place [list {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $base_srams $name]} {
      lappend moved_srams "$name not in the base"
    } else {
      lassign [dict get $base_srams $name] x y orient
      set orient [dict get {N R0 S R180 FN MY FS MX} $orient]
      if {$place ne [list $x $y $orient]} {
        lappend moved_srams "$name at $place, base $x $y $orient"
      }
    }
  }
  verdict [expr {[llength $moved_srams] == 0 && [llength [concat $tlb_rams $cache_rams]] == [dict size $base_srams]}] \
    "SRAM places equal to the base's [lrange $moved_srams 0 2]"
}

# ============================================================================
# Pins
# ============================================================================

proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} {
    return bottom
  } elseif {[$box yMax] >= [$die yMax]} {
    return top
  } elseif {[$box xMin] <= [$die xMin]} {
    return left
  } elseif {[$box xMax] >= [$die xMax]} {
    return right
  }
  return inside
}

proc pin_x {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

set sides {
  xl_*       bottom
  clk_core   bottom
  rst_core_n bottom
  axi_*      top
  clk_noc    top
  rst_noc_n  top
  cfg_*      right
  scan_*     right
  test_mode  right
}
set misplaced {}
set strip_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set wanted unknown
  dict for {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name ($side, not $wanted)"
  }
  if {$side in {top bottom} && [pin_x $bterm] > $strip_x0} {
    lappend strip_pins $name
  }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides by prefix [lrange $misplaced 0 4]"
verdict [expr {[llength $strip_pins] == 0}] "no north or south pin in the strip [lrange $strip_pins 0 4]"

# North and south pins keep the base's shapes, and the east pins its order
if {$shrink} {
  set pin_boxes {}
  foreach bterm [$block getBTerms] {
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin ne ""} {
      set box [lindex [$bpin getBoxes] 0]
      dict set pin_boxes [string map {\\ ""} [$bterm getName]] \
        [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved_pins {}
  set edge_pin_count 0
  set base_east {}
  dict for {name shape} $base_pins {
    lassign $shape layer x0 y0 x1 y1
    if {$y0 <= $base_y0 || $y1 >= $base_y1} {
      incr edge_pin_count
      if {![dict exists $pin_boxes $name] || [dict get $pin_boxes $name] ne $shape} {
        lappend moved_pins $name
      }
    } elseif {$x1 >= $base_x1} {
      lappend base_east [list $name $y0]
    }
  }
  verdict [expr {[llength $moved_pins] == 0}] \
    "north and south pins at the base's places, $edge_pin_count pins [lrange $moved_pins 0 4]"

  set shrink_east {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [pin_side $bterm] eq "right"} {
      lappend shrink_east [list [string map {\\ ""} [$bterm getName]] [[[lindex [$bterm getBPins] 0] getBBox] yMin]]
    }
  }
  set base_order   [lmap pin [lsort -integer -index 1 $base_east] {lindex $pin 0}]
  set shrink_order [lmap pin [lsort -integer -index 1 $shrink_east] {lindex $pin 0}]
  set first_change [lsearch -exact -not [lmap base $base_order shrink $shrink_order {expr {$base eq $shrink}}] 1]
  verdict [expr {$base_order eq $shrink_order}] \
    [format "east pin order of the base, %d pins on the east edge, base %d%s" [llength $shrink_order] [llength $base_order] \
      [expr {$first_change < 0 ? "" : ", first change at [lindex $base_order $first_change]"}]]
}

# ============================================================================
# SRAM orientation and the sides their pins face
# ============================================================================

proc pin_centre {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}

# Mean x of each translation port's pins: port p holds bits [p*W, (p+1)*W)
# of every xl_ bus of width 8*W.
set bus_width {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(xl_\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict incr bus_width $bus
  }
}
set port_x_sum {}
set port_pin_count {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(xl_\w+)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    set port [expr {$bit / ([dict get $bus_width $bus] / 8)}]
    dict incr port_x_sum $port [pin_x $bterm]
    dict incr port_pin_count $port
  }
}

# Each TLB SRAM stands upright on the south edge, its pins facing the
# channel that holds its own port's pins.
set tlb_faults {}
foreach inst $tlb_rams {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [pin_centre $inst] pin_x
  if {[$inst getOrient] ni {R0 MY} || [$box yMin] != [$core yMin]} {
    lappend tlb_faults "[$inst getName] [$inst getOrient]"
    continue
  }
  if {![regexp {g_port\\?\[(\d+)\\?\]} [$inst getName] -> port] || ![dict exists $port_pin_count $port]} {
    lappend tlb_faults "[$inst getName] has no port pins"
    continue
  }
  set port_x [expr {[dict get $port_x_sum $port] / [dict get $port_pin_count $port]}]
  if {($pin_x > $centre_x) != ($port_x > $centre_x)} {
    lappend tlb_faults "[$inst getName] faces away from its port's pins"
  }
}
verdict [expr {[llength $tlb_faults] == 0}] "TLB SRAMs upright on the south edge, pins facing their channel $tlb_faults"

# Each walk-cache SRAM stands upright on the north edge, its pins facing
# the middle of the die.
set die_centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set cache_faults {}
foreach inst $cache_rams {
  set box [$inst getBBox]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [pin_centre $inst] pin_x
  set north_gap [microns [expr {[$core yMax] - [$box yMax]}]]
  if {[$inst getOrient] ni {R0 MY} || $north_gap > 0.27 ||
      ($pin_x > $centre_x) != ($die_centre_x > $centre_x)} {
    lappend cache_faults "[$inst getName] [$inst getOrient] [format %.3f $north_gap] um below the edge"
  }
}
verdict [expr {[llength $cache_faults] == 0}] "walk-cache SRAMs upright on the north edge, pins facing the middle $cache_faults"

# ============================================================================
# Orientations
# ============================================================================

# The kit's fins run in one direction, so no instance may take a quarter turn
set turned {}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
  if {[$inst getOrient] ni {R0 R180 MX MY}} {
    lappend turned "[$inst getName] [$inst getOrient]"
  }
}
verdict [expr {[llength $turned] == 0}] \
  "orientations R0, R180, MX or MY only, $macro_count SRAMs and every cell [lrange $turned 0 4]"

# ============================================================================
# Keep-outs around the SRAMs
# ============================================================================

set halo [expr {round($macro_halo * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  foreach sram [concat $tlb_rams $cache_rams] {
    set keep_out [$sram getBBox]
    if {[$box xMin] < [$keep_out xMax] + $halo && [$keep_out xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep_out yMax] + $halo && [$keep_out yMin] - $halo < [$box yMax]} {
      incr crowded
    }
  }
}
verdict [expr {$crowded == 0}] [format "no cell within the %.1f um halo of an SRAM (%d found)" $macro_halo $crowded]

# ============================================================================
# Scan chains
# ============================================================================

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Clock port behind a clock pin, through buffers and clock gates. Each net's
# answer is kept, since before the tree one clock net holds thousands of pins
# and the search for its driver would repeat for every one of them.
set clock_of_net {}

proc clock_source {iterm} {
  global clock_of_net
  set start [$iterm getNet]
  if {![dict exists $clock_of_net $start]} {
    dict set clock_of_net $start [net_clock $start]
  }
  dict get $clock_of_net $start
}

proc net_clock {net} {
  while {$net ne "NULL"} {
    set driver [driving_pin $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The scan flip-flop whose SI a net reaches, through repeaters
proc next_stage {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Whether a net reaches the scan output port, through repeaters
proc reaches_port {net port} {
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 0
}

set chain_count [expr {$core_chain_count + $noc_chain_count}]
set chained {}
set chain_faults {}
for {set index 0} {$index < $chain_count} {incr index} {
  set clock [expr {$index < $core_chain_count ? "clk_core" : "clk_noc"}]
  set stage [next_stage [[$block findBTerm "scan_in\[$index\]"] getNet]]
  set length 0
  set last ""
  while {$stage ne ""} {
    if {[dict exists $chained $stage]} {
      lappend chain_faults "chain $index loops at [$stage getName]"
      break
    }
    dict set chained $stage $index
    if {[clock_source [$stage findITerm CLK]] ne $clock} {
      lappend chain_faults "chain $index holds [$stage getName] of another clock"
    }
    incr length
    set last $stage
    set stage [next_stage [[$stage findITerm QN] getNet]]
  }
  if {$length == 0} {
    lappend chain_faults "chain $index is empty"
  } elseif {![reaches_port [[$last findITerm QN] getNet] "scan_out\[$index\]"]} {
    lappend chain_faults "chain $index does not end at scan_out\[$index\]"
  }
  puts [format "  chain %2d  %-8s  %5d flip-flops" $index $clock $length]
}

set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
    incr unchained
  }
}
verdict [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
  "$chain_count chains ($core_chain_count on clk_core, $noc_chain_count on clk_noc), $unchained scan flip-flops left out [lrange $chain_faults 0 3]"

# ============================================================================
# Routing layers
# ============================================================================

set top_level [[[$db getTech] findLayer $top_routing_layer] getRoutingLevel]
set high_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        dict set high_layers [$layer getName] 1
      }
    }
  }
}
set signal_top [lindex [split $signal_layers -] 1]
set clock_top  [lindex [split $clock_layers -] 1]
verdict [expr {![dict size $high_layers] && $signal_top eq $top_routing_layer && $clock_top eq $top_routing_layer}] \
  "routing layers: signals $signal_layers, clocks $clock_layers, supplies up to $top_routing_layer [dict keys $high_layers]"

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "every floorplan check passed"
