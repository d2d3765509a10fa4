# ============================================================================
# trial_edits.tcl : edit list of the metal-only trial
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_corner_views
read_db $::env(TRIAL_START)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(TRIAL_SPEF)
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_layout_rules

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Groups spliced, of which the two farthest apart also take the chain
# through every kind
set splice_count 10

# Spliced nets lie within this distance of their group, and leave these
# slacks, in ps, since the inverter pair and its detour add delay
set reach         12.0
set setup_reserve 150
set hold_reserve  5
set chain_reserve 300

# Regions of the north band by the unit whose cells stand around a group
set region_units {
  g_walker     "walker band"
  u_walk_cache "walker band"
  u_alloc      crossbars
  u_axi        AXI
  u_cfg        configuration
}
set regions {"south channel" "walker band" crossbars AXI east}

# The chain passes the gates whose tied inputs let it through first, and
# ends in the flip-flop's D and the clock gate's ENA
set chain_pins {
  buf A  xor2 A  xnor2 A  nor2 A  or2 A  aoi21 B
  nand2 A  and2 A  oai21 A1  aoi22 A1  oai22 A1
}
set kinds {inv_0 inv_1 buf nand2 nor2 and2 or2 aoi21 oai21 aoi22 oai22 xor2 xnor2 dff_0 icg}

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_names {clocks} {
  lsort [lmap clock $clocks {get_full_name $clock}]
}

# ============================================================================
# Spare groups
# ============================================================================

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_(\w+)$} [$inst getName] -> group kind]} {
    dict set groups $group $kind $inst
  }
}
if {[dict size $groups] < $splice_count} {
  error "[dict size $groups] spare groups in $::env(TRIAL_START), the trial needs $splice_count"
}

set centres {}
dict for {group members} $groups {
  foreach kind $kinds {
    if {![dict exists $members $kind]} {
      error "$group has no $kind"
    }
  }
  set x 0.0
  set y 0.0
  dict for {kind inst} $members {
    lassign [centre $inst] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  dict set centres $group [list [expr {$x / [dict size $members]}] [expr {$y / [dict size $members]}]]
}

# Cells of the design, their units and places
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || [[$inst getMaster] isBlock]} {
    continue
  }
  foreach {unit region} $region_units {
    if {[string match $unit* $name]} {
      lappend cells [list $region [centre $inst]]
      break
    }
  }
}

# Groups below the top of the TLB SRAMs stand in the south channels, and
# those east of the east walk-cache SRAM in the east region. The rest are
# named by the unit of most cells within 15 um.
set tlb_top   0.0
set east_edge 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] \
    $tlb_ram_master   {set tlb_top   [expr {max($tlb_top, [microns [$box yMax]])}]} \
    $cache_ram_master {set east_edge [expr {max($east_edge, [microns [$box xMax]])}]}
}

set group_regions {}
set group_votes {}
dict for {group place} $centres {
  lassign $place x y
  if {$y < $tlb_top} {
    dict set group_regions $group "south channel"
    dict set group_votes $group 0
    continue
  }
  if {$x > $east_edge} {
    dict set group_regions $group east
    dict set group_votes $group 0
    continue
  }
  set votes {}
  foreach cell $cells {
    lassign $cell region cell_place
    if {[distance $place $cell_place] <= 15.0} {
      dict incr votes $region
    }
  }
  set best "north band"
  set best_votes 0
  dict for {region count} $votes {
    if {$count > $best_votes} {
      set best $region
      set best_votes $count
    }
  }
  dict set group_regions $group $best
  dict set group_votes $group $best_votes
}

# ============================================================================
# Nets that a splice may take
# ============================================================================

proc splice_candidate {net place} {
  global reach setup_reserve hold_reserve
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
    return ""
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      return ""
    }
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[[$iterm getMTerm] getName] in {SI SE CLK ENA}} {
      return ""
    } else {
      lappend loads $iterm
    }
    if {[distance $place [centre $inst]] > $reach} {
      return ""
    }
  }
  if {$driver eq "" || ![llength $loads] || [llength $loads] > 3} {
    return ""
  }
  set pin [get_pins [pin_name $driver]]
  if {[get_property $pin is_clock] || [llength [get_property $pin clock_domains]] != 1} {
    return ""
  }
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {$setup eq "" || $hold eq "" || $setup < $setup_reserve || $hold < $hold_reserve} {
    return ""
  }
  return [list $driver $loads $setup $hold]
}

# Nets by the place of their driver
set nets_near {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict lappend nets_near [lmap value [centre [$iterm getInst]] {expr {int($value / 10)}}] $net
    }
  }
}

proc nets_around {place} {
  global nets_near
  lassign $place x y
  set found {}
  for {set column [expr {int($x / 10) - 2}]} {$column <= int($x / 10) + 2} {incr column} {
    for {set row [expr {int($y / 10) - 2}]} {$row <= int($y / 10) + 2} {incr row} {
      if {[dict exists $nets_near [list $column $row]]} {
        lappend found {*}[dict get $nets_near [list $column $row]]
      }
    }
  }
  return $found
}

# The nearest net of the group's own unit, else the nearest of any
proc best_splice {group} {
  global centres group_regions region_units
  set place [dict get $centres $group]
  set units {}
  foreach {unit region} $region_units {
    if {$region eq [dict get $group_regions $group]} {
      lappend units $unit
    }
  }
  set best ""
  foreach net [nets_around $place] {
    set candidate [splice_candidate $net $place]
    if {$candidate eq ""} {
      continue
    }
    set score 0.0
    foreach iterm [list [lindex $candidate 0] {*}[lindex $candidate 1]] {
      set score [expr {$score + [distance $place [centre [$iterm getInst]]]}]
    }
    set own 0
    foreach unit $units {
      if {[string match $unit* [[[lindex $candidate 0] getInst] getName]]} {
        set own 1
      }
    }
    if {!$own} {
      set score [expr {$score + 1000.0}]
    }
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net {*}$candidate]
    }
  }
  return $best
}

# ============================================================================
# Groups of the trial
# ============================================================================

# One group in each region first, the one with most cells of its unit
# around it, then the group farthest from those already taken, until the
# count is reached
set chosen {}
set splices {}
foreach region $regions {
  set ranked {}
  dict for {group votes} $group_votes {
    if {[dict get $group_regions $group] eq $region} {
      lappend ranked [list $votes $group]
    }
  }
  set found 0
  foreach entry [lsort -integer -decreasing -index 0 $ranked] {
    set group [lindex $entry 1]
    set splice [best_splice $group]
    if {$splice ne ""} {
      lappend chosen $group
      dict set splices $group $splice
      set found 1
      break
    }
  }
  if {!$found} {
    error "no group in the $region region has a net to splice"
  }
}
while {[llength $chosen] < $splice_count} {
  set best ""
  foreach group [dict keys $groups] {
    if {$group in $chosen} {
      continue
    }
    set nearest 1e9
    foreach taken $chosen {
      set nearest [expr {min($nearest, [distance [dict get $centres $group] [dict get $centres $taken]])}]
    }
    if {$best eq "" || $nearest > [lindex $best 0]} {
      set splice [best_splice $group]
      if {$splice ne ""} {
        set best [list $nearest $group $splice]
      }
    }
  }
  if {$best eq ""} {
    error "only [llength $chosen] groups have a net to splice"
  }
  lappend chosen [lindex $best 1]
  dict set splices [lindex $best 1] [lindex $best 2]
}

# The chain groups are the pair that lies farthest apart
# The chain reads a net of its own group's clock domain, driven near the
# group, so that the flip-flop's D and the clock gate's ENA stay within one
# clock and no crossing is added. The two groups farthest apart among those
# with such a net take the chains.
proc chain_read_net {group} {
  global centres splices chain_reserve
  set place [dict get $centres $group]
  set clock [clock_names [get_property [get_pins ${group}_dff_0/CLK] clocks]]
  set best ""
  foreach net [nets_around $place] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [llength [$net getBTerms]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]
        || [lindex [dict get $splices $group] 1] eq $net} {
      continue
    }
    set pin [get_pins [pin_name $driver]]
    if {[get_property $pin is_clock] || [clock_names [get_property $pin clock_domains]] ne $clock} {
      continue
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup < $chain_reserve} {
      continue
    }
    set gap [distance $place [centre $inst]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  if {$best eq ""} {
    return ""
  }
  list [[lindex $best 1] getName] $clock
}

set chain_sources {}
foreach group $chosen {
  set source [chain_read_net $group]
  if {[llength $source]} {
    dict set chain_sources $group $source
  }
}
set chain_groups {}
set widest -1
foreach first [dict keys $chain_sources] {
  foreach second [dict keys $chain_sources] {
    set gap [distance [dict get $centres $first] [dict get $centres $second]]
    if {$gap > $widest} {
      set widest $gap
      set chain_groups [list $first $second]
    }
  }
}
if {[llength [lsort -unique $chain_groups]] < 2} {
  error "fewer than two spliced groups have a net of their clock for a chain"
}

# ============================================================================
# Edit list
# ============================================================================

set edits {}
proc edit {args} {
  global edits
  lappend edits [join $args " "]
}

# A pin is freed before it joins a new net
proc rewire {inst pin net} {
  global block
  if {[[[$block findInst $inst] findITerm $pin] getNet] ne "NULL"} {
    edit disconnect $inst $pin
  }
  edit connect $inst $pin $net
}

set report [open $::env(TRIAL_REPORT) w]
puts $report [format "%-10s %-14s %16s  %-44s %5s %9s %9s" group region "centre um" "spliced net" loads \
  "setup ps" "hold ps"]
foreach group $chosen {
  lassign [dict get $splices $group] spread net driver loads setup hold
  set net_name [$net getName]
  edit "# $group ([dict get $group_regions $group]): inverter pair into $net_name"
  edit net eco_${group}_mid
  edit net eco_${group}_out
  rewire ${group}_inv_0 A $net_name
  rewire ${group}_inv_0 Y eco_${group}_mid
  rewire ${group}_inv_1 A eco_${group}_mid
  rewire ${group}_inv_1 Y eco_${group}_out
  foreach iterm $loads {
    rewire [[$iterm getInst] getName] [[$iterm getMTerm] getName] eco_${group}_out
  }
  lassign [dict get $centres $group] x y
  puts $report [format "%-10s %-14s %7.1f %7.1f  %-44s %5d %9.1f %9.1f" $group [dict get $group_regions $group] \
    $x $y $net_name [llength $loads] $setup $hold]
}

puts $report ""
puts $report [format "%-10s %-14s %-44s %s" "chain" region "read net" clock]
foreach group $chain_groups {
  lassign [dict get $chain_sources $group] read_net clock
  edit "# $group: chain from $read_net through every other kind into dff_0/D and icg/ENA"
  set input $read_net
  set step 0
  foreach {kind pin} $chain_pins {
    set output eco_${group}_chain_[incr step]
    edit net $output
    rewire ${group}_$kind $pin $input
    rewire ${group}_$kind Y $output
    set input $output
  }
  rewire ${group}_dff_0 D $input
  rewire ${group}_icg ENA $input
  puts $report [format "%-10s %-14s %-44s %s" $group [dict get $group_regions $group] $read_net $clock]
}
close $report

set edit_file [open $::env(TRIAL_EDITS) w]
puts $edit_file [join $edits \n]
close $edit_file
