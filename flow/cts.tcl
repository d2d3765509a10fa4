# ============================================================================
# cts.tcl : clock trees, SRAM clock taps and the scan enable tree
# ============================================================================

source flow/common.tcl
source flow/settings.tcl
source flow/sram_clock_wires.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Clock trees
# BUFx12f on M5 and up keeps the insertion near 250 ps. Skew is bounded so
# that the port registers stay within 30 ps of the mean arrival.
set clock_buffers        {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set clock_root_buffer    BUFx16f_ASAP7_75t_SL
set clock_max_skew       30
set clock_cluster_size   20
set clock_cluster_span   25

# SRAM clocks
# Each SRAM joins the register tree above the leaves of the registers that
# drive its inputs, 30 to 40 ps ahead of them at FF. The lead serves the
# SRAM's hold and its read path, and is paid from the setup slack into its
# inputs, which had 160 ps at SS. Most of those registers sit behind a clock
# gate, which counts as a level, and the walk-cache SRAMs stand far from
# theirs, so up to four levels are tried.
set sram_clock_lead      35
set sram_lead_window     {30 40}
set sram_lead_scene      fast
set sram_clock_levels    {1 2 3 4}
set sram_tap_tries       6
set sram_clock_drivers   {BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}

# Scan enable tree
set scan_leaf_buffer     BUFx6f_ASAP7_75t_L
set scan_branch_buffer   BUFx12f_ASAP7_75t_L
set scan_leaf_size       24
set scan_branch_size     8

load_closing_stage 3_place/$design 0

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# SRAM clock pins off the tree
# ============================================================================

# The tree builder would put the SRAMs on a tree of their own, balanced apart
# from the registers. They are taken off the clock net here and joined to
# the register tree once it stands.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    dict set srams $inst [$clock_pin getNet]
    $clock_pin disconnect
  }
}

# ============================================================================
# Scan enable tree
# ============================================================================

# The placement's repair left scan_en as a chain of small inverters, built
# while it was held constant. The chain is taken apart and every scan
# flip-flop and clock gate is fed from a tree of buffers clustered by place.
set scan_net [[$block findBTerm scan_en] getNet]
set scan_sinks {}
set doomed_nets {}
set pending [list $scan_net 0]
while {[llength $pending]} {
  set pending [lassign $pending net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master_name]} {
      set output_net [[$inst findITerm Y] getNet]
      lappend pending $output_net [expr {$inverted ^ [string match INV* $master_name]}]
      odb::dbInst_destroy $inst
      if {$output_net ne $net} {
        lappend doomed_nets $output_net
      }
      continue
    }
    if {$inverted} {
      error "[$inst getName]/[[$iterm getMTerm] getName] takes scan_en inverted"
    }
    lappend scan_sinks $iterm
  }
}
foreach net [lsort -unique $doomed_nets] {
  odb::dbNet_destroy $net
}

# Splits items {object x y} into groups of at most size members, each cut
# across the wider side of its group at the median.
proc cluster {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set x_span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$x_span >= $y_span ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  concat [cluster [lrange $sorted 0 $half-1] $size] [cluster [lrange $sorted $half end] $size]
}

set level [lmap iterm $scan_sinks {
  list $iterm {*}[centre [$iterm getInst]]
}]
set level_index 0
set scan_buffer_count 0
while {[llength $level] > 1} {
  if {$level_index == 0} {
    set size   $scan_leaf_size
    set master [$db findMaster $scan_leaf_buffer]
  } else {
    set size   $scan_branch_size
    set master [$db findMaster $scan_branch_buffer]
  }
  set next_level {}
  set group_index 0
  foreach group [cluster $level $size] {
    # A net and a cell of one name stop the sign-off netlist reader
    set name   "scan_en_tree_${level_index}_${group_index}"
    set buffer [odb::dbInst_create $block $master $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach item $group {
      lassign $item load item_x item_y
      $load disconnect
      $load connect $net
      incr x $item_x
      incr y $item_y
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next_level [list [$buffer findITerm A] $x $y]
    incr group_index
    incr scan_buffer_count
  }
  set level $next_level
  incr level_index
}
[lindex $level 0 0] connect $scan_net
puts "scan_en tree: [llength $scan_sinks] loads, $scan_buffer_count buffers in $level_index levels"

# ============================================================================
# Clock trees
# ============================================================================

# Clock wires are estimated on M5 (set_layout_rules), where the router puts
# them, and the skew bound keeps the tree builder from trading skew for slack.
estimate_parasitics -placement
clock_tree_synthesis \
  -root_buf                     $clock_root_buffer \
  -buf_list                     $clock_buffers \
  -max_skew                     $clock_max_skew \
  -sink_clustering_size         $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_span

detailed_placement
estimate_parasitics -placement

# ============================================================================
# SRAM clock taps
# ============================================================================

# Late arrival of a rising clock edge at an instance pin, at the corner
# where the SRAM lead is judged
proc rise_arrival {iterm} {
  global sram_lead_scene
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text {report_arrival -scene $sram_lead_scene -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r [-\d.]+:([-\d.]+)} $text -> clock late]} {
    error "no clock arrival at $pin"
  }
  return $late
}

# Mean late clock arrival at a list of registers
proc mean_arrival {registers} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [rise_arrival [$register findITerm CLK]]}]
  }
  expr {$total / [llength $registers]}
}

# Each SRAM gets a clock driver of its own, so that its clock pin, which
# loads as much as fifty flip-flops, does not slow the tree net that it
# joins.
set taps {}
dict for {sram clock_net} $srams {
  set name [$sram getName]

  # Registers that drive the SRAM's inputs
  set input_pins [get_pins -of_objects [sta::db_to_sta_inst $sram] -filter "direction == input"]
  set registers {}
  foreach pin [get_fanin -to $input_pins -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      dict set registers $inst 1
    }
  }
  set registers [dict keys $registers]
  if {![llength $registers]} {
    error "no register drives the inputs of $name"
  }

  # Nets one to three levels above their leaves that carry the free running
  # clock. The root net, driven by the port, is never taken.
  set clock_pin [$sram findITerm clk]
  set pin_box [$clock_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidates {}
  foreach register $registers {
    set net [[$register findITerm CLK] getNet]
    for {set level 1} {$level <= [lindex $sram_clock_levels end]} {incr level} {
      set net [net_above $net]
      if {$net eq "" || $net eq "NULL"} {
        break
      }
      if {$level ni $sram_clock_levels || ![ungated $net] || [driving_pin $net] eq ""} {
        continue
      }
      lassign [centre [[driving_pin $net] getInst]] driver_x driver_y
      set distance [expr {(abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu)}]
      dict set candidates $net [list $level $distance]
    }
  }
  if {![dict size $candidates]} {
    error "no free running tree net above the registers of $name"
  }

  # The candidates of each level whose drivers stand nearest the SRAM's
  # clock pin are tried
  set nearest {}
  foreach level $sram_clock_levels {
    set of_level {}
    dict for {net entry} $candidates {
      if {[lindex $entry 0] == $level} {
        lappend of_level [list $net {*}$entry]
      }
    }
    foreach entry [lrange [lsort -real -index 2 $of_level] 0 $sram_tap_tries-1] {
      dict set nearest [lindex $entry 0] $level
    }
  }
  set candidates $nearest

  set index [dict size $taps]
  set sram_driver [odb::dbInst_create $block [$db findMaster [lindex $sram_clock_drivers 0]] "sram_clock_driver_$index"]
  set driver_net  [odb::dbNet_create $block "sram_clock_$index"]
  [$sram_driver findITerm Y] connect $driver_net
  $clock_pin connect $driver_net
  $sram_driver setPlacementStatus PLACED
  dict set taps $sram [list $sram_driver $registers $candidates]
}

# The SRAM clock nets are estimated on M6 (sram_clock_wires.tcl), where
# the leads came within 7 ps of the extracted ones. The clock nets of the
# tree keep their own estimate.
set_wire_rc -signal -layer $sram_clock_layer

# Every candidate is tried with each driver size, the driver standing beside
# the net's driver, and the pair that clocks the SRAM nearest the planned
# lead ahead of the mean is kept. A second pass tries again with the other
# SRAMs joined and the drivers legally placed, since taps that share a net
# slow each other.
set chosen {}
foreach pass {1 2} {
  dict for {sram tap} $taps {
    lassign $tap sram_driver registers candidates
    set driver_input [$sram_driver findITerm A]
    if {[$driver_input getNet] ne "NULL"} {
      $driver_input disconnect
    }
    estimate_parasitics -placement
    set mean [mean_arrival $registers]
    set clock_pin [$sram findITerm clk]
    set best ""
    dict for {net level} $candidates {
      lassign [centre [[driving_pin $net] getInst]] driver_x driver_y
      $sram_driver setLocation $driver_x $driver_y
      $driver_input connect $net
      foreach master_name $sram_clock_drivers {
        $sram_driver swapMaster [$db findMaster $master_name]
        estimate_parasitics -placement
        set gap [expr {abs($mean - [rise_arrival $clock_pin] - $sram_clock_lead)}]
        if {$best eq "" || $gap < $best_gap} {
          set best [list $net $level $master_name $driver_x $driver_y]
          set best_gap $gap
        }
      }
      $driver_input disconnect
    }
    lassign $best net level master_name driver_x driver_y
    $sram_driver setLocation $driver_x $driver_y
    $sram_driver swapMaster [$db findMaster $master_name]
    $driver_input connect $net
    dict set chosen $sram [list $net $level $master_name $registers]
  }
  detailed_placement
}

file mkdir $flow_dir/4_cts
set sram_report [open $flow_dir/4_cts/sram_clocks.rpt w]
puts $sram_report [format "%-36s %-26s %5s %-20s %9s %8s %8s" \
  SRAM "tree net" level driver registers "mean ps" "lead ps"]
estimate_parasitics -placement
set in_window 0
dict for {sram tap} $chosen {
  lassign $tap net level master_name registers
  set mean [mean_arrival $registers]
  set lead [expr {$mean - [rise_arrival [$sram findITerm clk]]}]
  puts $sram_report [format "%-36s %-26s %5d %-20s %9d %8.1f %8.1f" \
    [$sram getName] [$net getName] $level $master_name [llength $registers] $mean $lead]
  lassign $sram_lead_window lead_low lead_high
  if {$lead >= $lead_low && $lead <= $lead_high} {
    incr in_window
  }
}
puts $sram_report "\nSRAMs clocked $lead_low to $lead_high ps ahead at $sram_lead_scene: $in_window of [dict size $chosen]"
close $sram_report

set_layout_rules

# ============================================================================
# Tree figures
# ============================================================================

set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# Insertion delay and its spread over the registers of each clock, midway
# between early and late arrival, with the SRAMs and clock gates left out
set tree_report [open $flow_dir/4_cts/clock_tree.rpt w]
puts $tree_report [format "%-8s %-10s %9s %9s %9s %9s %9s" corner clock registers "min ps" "max ps" "mean ps" "skew ps"]
foreach corner {slow fast} {
  foreach clock {clk_core clk_noc} {
    set times {}
    foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
      set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {[regexp "\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+)" $text -> early late]} {
        lappend times [expr {($early + $late) / 2}]
      }
    }
    set least    [tcl::mathfunc::min {*}$times]
    set greatest [tcl::mathfunc::max {*}$times]
    puts $tree_report [format "%-8s %-10s %9d %9.1f %9.1f %9.1f %9.1f" $corner $clock [llength $times] \
      $least $greatest [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$greatest - $least}]]
  }
}
puts $tree_report "\nscan_en tree: [llength $scan_sinks] loads, $scan_buffer_count buffers in $level_index levels"
close $tree_report

save_stage 4_cts/4_1_cts
