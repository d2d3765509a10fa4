# ============================================================================
# spares.tcl : spare cell groups on a staggered pattern
# ============================================================================

# Sourced by the scan stitch after global placement, with the scan flip-flops
# of each clock in domain_flops. The groups are fixed where they land, and
# their flip-flops join domain_flops, so that the chains pass through them.

set spare_site  [[lindex [$block getRows] 0] getSite]
set spare_step  [$spare_site getWidth]
set spare_row_h [$spare_site getHeight]
set spare_reach_dbu [expr {round($spare_reach * $dbu)}]

# ----------------------------------------------------------------------------
# Rows, fixed cells and the strip
# ----------------------------------------------------------------------------

# Row segments by height: {x0 x1 orient origin}
set row_segments {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * [$row getSpacing]}]
  dict lappend row_segments $row_y [list $row_x $row_end [$row getOrient] $row_x]
}
set row_heights [lsort -integer [dict keys $row_segments]]

# Intervals taken in each row by fixed cells, the taps among them
set row_taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $spare_row_h} {
    dict lappend row_taken $y [list [$box xMin] [$box xMax]]
  }
}

# No group may cross the shrink's new edge or stand on its end caps, so the
# shrink moves a strip group whole or not at all.
set strip_edge [[$block getDieArea] xMax]
foreach blockage [$block getBlockages] {
  set strip_edge [expr {min($strip_edge, [[$blockage getBBox] xMin])}]
}
set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
set keep_out_x0 [expr {$strip_edge - $tap_width - $spare_step}]

# ----------------------------------------------------------------------------
# Free room
# ----------------------------------------------------------------------------

# Intervals of a row less the taken ones
proc free_intervals {row_y} {
  global row_segments row_taken spare_step
  if {![dict exists $row_segments $row_y]} {
    return {}
  }
  set taken {}
  if {[dict exists $row_taken $row_y]} {
    set taken [lsort -integer -index 0 [dict get $row_taken $row_y]]
  }
  set free {}
  foreach segment [dict get $row_segments $row_y] {
    lassign $segment x0 x1
    set start $x0
    foreach interval $taken {
      lassign $interval t0 t1
      if {$t1 <= $start || $t0 >= $x1} {
        continue
      }
      if {$t0 > $start} {
        lappend free [list $start $t0]
      }
      set start [expr {max($start, $t1)}]
    }
    if {$start < $x1} {
      lappend free [list $start $x1]
    }
  }
  return $free
}

proc overlap_intervals {first second} {
  set both {}
  foreach a $first {
    foreach b $second {
      set x0 [expr {max([lindex $a 0], [lindex $b 0])}]
      set x1 [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$x1 > $x0} {
        lappend both [list $x0 $x1]
      }
    }
  }
  return $both
}

# Lower-left corner of the free two-row place nearest a target centre, within
# the search distance, or an empty list
proc nearest_place {target_x target_y width} {
  global row_heights spare_row_h spare_step spare_search dbu strip_edge keep_out_x0 row_segments
  set search [expr {round($spare_search * $dbu)}]
  set best {}
  set best_cost [expr {2 * $search + 1}]
  foreach row_y $row_heights {
    set centre_y [expr {$row_y + $spare_row_h}]
    set cost_y [expr {abs($centre_y - $target_y)}]
    if {$cost_y >= $best_cost} {
      continue
    }
    set pair [overlap_intervals [free_intervals $row_y] [free_intervals [expr {$row_y + $spare_row_h}]]]
    foreach interval $pair {
      lassign $interval x0 x1
      set origin [lindex [lindex [dict get $row_segments $row_y] 0] 3]
      set low  [expr {$origin + int(ceil(double($x0 - $origin) / $spare_step)) * $spare_step}]
      set high [expr {$x1 - $width}]
      if {$high < $low} {
        continue
      }
      set x [expr {$target_x - $width / 2}]
      set x [expr {$origin + round(double($x - $origin) / $spare_step) * $spare_step}]
      set x [expr {min(max($x, $low), $low + (($high - $low) / $spare_step) * $spare_step)}]
      if {$x + $width > $keep_out_x0 && $x < $strip_edge} {
        continue
      }
      set cost [expr {$cost_y + abs($x + $width / 2 - $target_x)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $x $row_y]
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Each group fills two rows, its cells abutted. A tied input takes the
# nearest tie cell of its own row. No net takes its cell's name, which
# extraction would write as a pin of that cell. The flip-flop's SI is left for the
# stitch, and its SE and the clock gate's SE join scan_en. The flip-flops and
# the clock gate carry no dont_touch, since the clock tree and the scan_en
# tree connect their pins again.
set group_width 0
foreach cells $spare_rows {
  set width 0
  foreach {role master_name} $cells {
    incr width [[[ord::get_db] findMaster $master_name] getWidth]
  }
  set group_width [expr {max($group_width, $width)}]
}

set scan_enable [[$block findBTerm scan_en] getNet]

proc make_group {index x row_y domain} {
  global block spare_rows spare_row_h scan_enable row_segments
  set name [format spare_g%02d $index]
  set made {}
  set row_index 0
  foreach cells $spare_rows {
    set y [expr {$row_y + $row_index * $spare_row_h}]
    set orient [lindex [lindex [dict get $row_segments $y] 0] 2]
    set cursor $x
    set ties {}
    set tied {}
    foreach {role master_name} $cells {
      set master [[ord::get_db] findMaster $master_name]
      set inst [odb::dbInst_create $block $master ${name}_$role]
      $inst setOrient $orient
      $inst setLocation $cursor $y
      $inst setPlacementStatus FIRM
      set centre [expr {$cursor + [$master getWidth] / 2}]
      incr cursor [$master getWidth]
      dict set made $role $inst
      if {[string match dff_* $role]} {
        [$inst findITerm QN] connect [odb::dbNet_create $block ${name}_${role}_qn]
      }
      if {[string match tie_* $role]} {
        set net [odb::dbNet_create $block ${name}_${role}_low]
        [$inst findITerm L] connect $net
        lappend ties [list $centre $net]
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect [[$block findBTerm $domain] getNet]}
          SE  {$iterm connect $scan_enable}
          SI  {}
          default {lappend tied [list $centre $iterm]}
        }
      }
    }
    foreach entry $tied {
      lassign $entry centre iterm
      set nearest [lindex [lsort -integer -index 0 [lmap tie $ties {
        list [expr {abs([lindex $tie 0] - $centre)}] [lindex $tie 1]
      }]] 0 1]
      $iterm connect $nearest
    }
    incr row_index
  }
  dict for {role inst} $made {
    if {[string match tie_* $role]} {
      [[$inst findITerm L] getNet] setDoNotTouch 1
    }
    if {![regexp {^(dff_|icg)} $role]} {
      $inst setDoNotTouch 1
    }
  }
  return $made
}

# ----------------------------------------------------------------------------
# Pattern
# ----------------------------------------------------------------------------

# Groups stand on a lattice of pitch_x by pitch_y whose rows are offset by
# half a pitch, and each lattice point takes the nearest free place. Points
# over an SRAM find none and are dropped.
set core [$block getCoreArea]
set pitch_x [expr {round($spare_pitch_x * $dbu)}]
set pitch_y [expr {round($spare_pitch_y * $dbu)}]
set group_places {}
set taken_rows {}

proc take_place {place} {
  global group_places row_taken spare_row_h group_width spare_step
  lassign $place x row_y
  lappend group_places $place
  foreach y [list $row_y [expr {$row_y + $spare_row_h}]] {
    dict lappend row_taken $y [list [expr {$x - $spare_step}] [expr {$x + $group_width + $spare_step}]]
  }
}

for {set lattice_row 0} {[$core yMin] + ($lattice_row + 0.5) * $pitch_y < [$core yMax]} {incr lattice_row} {
  set y [expr {round([$core yMin] + ($lattice_row + 0.5) * $pitch_y)}]
  set offset [expr {($lattice_row % 2) * $pitch_x / 2 + $pitch_x / 4}]
  for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {incr x $pitch_x} {
    set place [nearest_place $x $y $group_width]
    if {[llength $place]} {
      take_place $place
    }
  }
}
set lattice_groups [llength $group_places]

# ----------------------------------------------------------------------------
# Holes in the pattern
# ----------------------------------------------------------------------------

# Centre of each kind in a group, from the group's lower-left corner. A
# kind with two members counts the nearer one.
set kind_offsets {}
set row_index 0
foreach cells $spare_rows {
  set cursor 0
  foreach {role master_name} $cells {
    set width [[[ord::get_db] findMaster $master_name] getWidth]
    if {![string match tie_* $role]} {
      regsub {_\d+$} $role {} kind
      dict lappend kind_offsets $kind [list [expr {$cursor + $width / 2}] \
        [expr {$row_index * $spare_row_h + $spare_row_h / 2}]]
    }
    incr cursor $width
  }
  incr row_index
}

# Placeable room by row centre, in the base and in the shrink, where the
# strip is gone and its groups are not counted on
set room_base   {}
set room_shrink {}
foreach row_y $row_heights {
  set centre_y [expr {$row_y + $spare_row_h / 2}]
  foreach segment [dict get $row_segments $row_y] {
    lassign $segment x0 x1
    dict lappend room_base $centre_y [list $x0 $x1]
    if {$x0 < $strip_edge} {
      dict lappend room_shrink $centre_y [list $x0 [expr {min($x1, $strip_edge)}]]
    }
  }
}

proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

proc subtract_intervals {intervals taken} {
  set left {}
  foreach interval $intervals {
    lassign $interval start x1
    foreach cut $taken {
      lassign $cut c0 c1
      if {$c1 <= $start || $c0 >= $x1} {
        continue
      }
      if {$c0 > $start} {
        lappend left [list $start $c0]
      }
      set start [expr {max($start, $c1)}]
    }
    if {$start < $x1} {
      lappend left [list $start $x1]
    }
  }
  return $left
}

# Stretches of each row centre that lie beyond the reach of some kind
proc uncovered {places rows} {
  global kind_offsets spare_reach_dbu
  set holes {}
  dict for {centre_y intervals} $rows {
    set near {}
    foreach place $places {
      if {abs([lindex $place 1] - $centre_y) <= $spare_reach_dbu + 600} {
        lappend near $place
      }
    }
    set row_holes {}
    dict for {kind offsets} $kind_offsets {
      set reached {}
      foreach place $near {
        lassign $place x y
        foreach offset $offsets {
          lassign $offset dx dy
          set half [expr {$spare_reach_dbu - abs($y + $dy - $centre_y)}]
          if {$half >= 0} {
            lappend reached [list [expr {$x + $dx - $half}] [expr {$x + $dx + $half}]]
          }
        }
      }
      lappend row_holes {*}[subtract_intervals $intervals [merge_intervals $reached]]
    }
    if {[llength $row_holes]} {
      dict set holes $centre_y [merge_intervals $row_holes]
    }
  }
  return $holes
}

proc hole_length {holes} {
  set length 0
  dict for {centre_y intervals} $holes {
    foreach interval $intervals {
      incr length [expr {[lindex $interval 1] - [lindex $interval 0]}]
    }
  }
  return $length
}

# Each hole takes the free place, among those near its widest stretch, that
# leaves the least uncovered room.
foreach {configuration counted} {base all shrink west} {
  set rows [set room_$configuration]
  while 1 {
    set places $group_places
    if {$counted eq "west"} {
      set places [lmap place $group_places {
        if {[lindex $place 0] >= $strip_edge} continue
        set place
      }]
    }
    set holes [uncovered $places $rows]
    if {![dict size $holes]} {
      break
    }
    set widest {}
    set widest_length -1
    dict for {centre_y intervals} $holes {
      foreach interval $intervals {
        lassign $interval x0 x1
        if {$x1 - $x0 > $widest_length} {
          set widest_length [expr {$x1 - $x0}]
          set widest [list [expr {($x0 + $x1) / 2}] $centre_y]
        }
      }
    }
    lassign $widest hole_x hole_y
    set best {}
    set best_left [hole_length $holes]
    set step [expr {3 * $dbu}]
    for {set dx [expr {-4 * $step}]} {$dx <= 4 * $step} {incr dx $step} {
      for {set dy [expr {-4 * $step}]} {$dy <= 4 * $step} {incr dy $step} {
        set target_x [expr {$hole_x + $dx}]
        if {$counted eq "west"} {
          set target_x [expr {min($target_x, $keep_out_x0 - $group_width / 2)}]
        }
        set place [nearest_place $target_x [expr {$hole_y + $dy}] $group_width]
        if {![llength $place]} {
          continue
        }
        set left [hole_length [uncovered [concat $places [list $place]] $rows]]
        if {$left < $best_left} {
          set best_left $left
          set best $place
        }
      }
    }
    if {![llength $best]} {
      error "no spare group closes the hole at [expr {double($hole_x) / $dbu}], [expr {double($hole_y) / $dbu}] um\
        in the $configuration"
    }
    take_place $best
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# The NoC clock feeds the groups among the AXI logic, where at least a third
# of the scan flip-flops within reach of the group's centre are on it.
set flop_places {}
dict for {clock flops} $domain_flops {
  foreach inst $flops {
    lappend flop_places [list $clock {*}[centre $inst]]
  }
}

proc group_domain {place} {
  global flop_places spare_reach_dbu group_width spare_row_h
  lassign $place x row_y
  set centre_x [expr {$x + $group_width / 2}]
  set centre_y [expr {$row_y + $spare_row_h}]
  set counts {clk_core 0 clk_noc 0}
  foreach flop $flop_places {
    lassign $flop clock x y
    if {abs($x - $centre_x) + abs($y - $centre_y) <= $spare_reach_dbu} {
      dict incr counts $clock
    }
  }
  list [expr {3 * [dict get $counts clk_noc] >= [dict get $counts clk_core] + [dict get $counts clk_noc] \
    && [dict get $counts clk_noc] ? "clk_noc" : "clk_core"}] \
    [dict get $counts clk_core] [dict get $counts clk_noc]
}

set group_places [lsort -integer -index 0 [lsort -integer -index 1 $group_places]]
set spare_report [open $flow_dir/3_place/spares.rpt w]
puts $spare_report [format "%-12s %10s %10s  %-9s %10s %10s" group "x um" "y um" clock "core ffs" "noc ffs"]
set spare_area 0.0
set spare_flops {}
set index 0
foreach place $group_places {
  lassign [group_domain $place] domain core_flops noc_flops
  set made [make_group $index {*}$place $domain]
  dict for {role inst} $made {
    set box [$inst getBBox]
    set spare_area [expr {$spare_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
    if {[string match dff_* $role]} {
      lappend spare_flops $domain $inst
    }
  }
  lassign $place x y
  puts $spare_report [format "spare_g%02d   %10.3f %10.3f  %-9s %10d %10d" $index [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] $domain $core_flops $noc_flops]
  incr index
}
foreach {domain inst} $spare_flops {
  dict lappend domain_flops $domain $inst
}

# A fixed cell may not stand under a placement blockage, even a partial one,
# so the strip's density blockages are cut around its groups. Fill stops at
# a blockage too, which left each strip group a well island without a tap,
# so the cut runs on from the group to the end caps at the east edge, whose
# wells the fill then joins.
set cut_blockages 0
foreach place $group_places {
  lassign $place group_x0 group_y0
  set group_x1 [expr {$group_x0 + $group_width}]
  if {$group_x0 >= $strip_edge} {
    set group_x1 [[$block getDieArea] xMax]
  }
  set group_y1 [expr {$group_y0 + 2 * $spare_row_h}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] <= $group_x0 || [$box xMin] >= $group_x1 || [$box yMax] <= $group_y0 || [$box yMin] >= $group_y1} {
      continue
    }
    set density [$blockage getMaxDensity]
    set pieces [list \
      [list [$box xMin] [$box yMin] $group_x0 [$box yMax]] \
      [list $group_x1 [$box yMin] [$box xMax] [$box yMax]] \
      [list [expr {max($group_x0, [$box xMin])}] [$box yMin] [expr {min($group_x1, [$box xMax])}] $group_y0] \
      [list [expr {max($group_x0, [$box xMin])}] $group_y1 [expr {min($group_x1, [$box xMax])}] [$box yMax]]]
    odb::dbBlockage_destroy $blockage
    foreach piece $pieces {
      lassign $piece x0 y0 x1 y1
      if {$x1 > $x0 && $y1 > $y0} {
        create_blockage -region [lmap value $piece {expr {double($value) / $dbu}}] -max_density $density
      }
    }
    incr cut_blockages
  }
}

puts $spare_report [format "\n%-44s %8d" "groups" $index]
puts $spare_report [format "%-44s %8d" "of them on the lattice" $lattice_groups]
puts $spare_report [format "%-44s %8.1f um2" "spare area" $spare_area]
puts $spare_report [format "%-44s %8d" "strip blockages cut around groups" $cut_blockages]
puts $spare_report [format "%-44s %8.2f um" "reach of every kind from every site" $spare_reach]
close $spare_report
