# ============================================================================
# cts.tcl : clock trees, SRAM clock taps and the scan enable tree
# ============================================================================

source flow/common.tcl
source flow/settings.tcl
source flow/sram_clock_wires.tcl
source flow/netlist_queries.tcl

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
# Each SRAM joins a branch net of the register tree through a driver of its
# own, 30 to 40 ps ahead of the registers that drive its inputs at FF, and
# at SS by that lead scaled as the tree scales. The driver stands beside the
# branch net's driver, at most 80 um from the SRAM's clock pin, so that the
# lead is made of tree buffers and not of a long SRAM clock wire, whose
# delay hardly changes from FF to SS.
set sram_clock_lead      35
set sram_lead_window     {30 40}
set sram_tap_reach       80
set sram_tap_tries       3
set sram_tap_path        {10 60}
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
    set clock_ports [[$clock_pin getNet] getBTerms]
    if {![llength $clock_ports]} {
      error "[$inst getName] is not clocked from a port"
    }
    dict set srams $inst [[lindex $clock_ports 0] getName]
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

# Late arrival of a rising clock edge at an instance pin
proc rise_arrival {scene iterm} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\((\S+) \^\) r [-\d.]+:([-\d.]+)} $text -> clock late]} {
    error "no clock arrival at $pin"
  }
  return $late
}

proc mean_arrival {scene registers} {
  set total 0.0
  foreach register $registers {
    set total [expr {$total + [rise_arrival $scene [$register findITerm CLK]]}]
  }
  expr {$total / [llength $registers]}
}

# Distance of an SRAM's leads from the planned one, the SS lead taken back
# to FF by the ratio of its registers' arrivals, the larger of the two
proc lead_error {lead_fast lead_slow ratio} {
  global sram_clock_lead
  expr {max(abs($lead_fast - $sram_clock_lead), abs($lead_slow / $ratio - $sram_clock_lead))}
}

# Each SRAM gets a clock driver of its own, so that its clock pin, which
# loads as much as fifty flip-flops, does not slow the tree net that it
# joins.
set taps {}
dict for {sram clock_port} $srams {
  set registers [sram_input_registers [sta::db_to_sta_inst $sram]]
  if {![llength $registers]} {
    error "no register drives the inputs of [$sram getName]"
  }
  set index [dict size $taps]
  set sram_driver [odb::dbInst_create $block [$db findMaster [lindex $sram_clock_drivers 0]] "sram_clock_driver_$index"]
  set driver_net  [odb::dbNet_create $block "sram_clock_$index"]
  [$sram_driver findITerm Y] connect $driver_net
  [$sram findITerm clk] connect $driver_net
  $sram_driver setPlacementStatus PLACED
  dict set taps $sram [list $sram_driver $registers [tree_branch_nets $clock_port]]
}

# The SRAM clock nets are estimated on M6 (sram_clock_wires.tcl), where
# the leads came within 7 ps of the extracted ones. The clock nets of the
# tree keep their own estimate.
set_wire_rc -signal -layer $sram_clock_layer

# Every candidate is tried with each driver size, the driver standing beside
# the net's driver, and the pair whose leads at FF and SS lie nearest the
# planned ones is kept. A second pass tries again with the other SRAMs
# joined and the drivers legally placed, since taps that share a net slow
# each other.
lassign $sram_tap_path path_least path_most
set chosen {}
foreach pass {1 2} {
  dict for {sram tap} $taps {
    lassign $tap sram_driver registers branch_nets
    set driver_input [$sram_driver findITerm A]
    if {[$driver_input getNet] ne "NULL"} {
      $driver_input disconnect
    }
    estimate_parasitics -placement
    set mean_fast [mean_arrival fast $registers]
    set mean_slow [mean_arrival slow $registers]
    set ratio [expr {$mean_slow / $mean_fast}]
    set due [expr {$mean_fast - $sram_clock_lead}]
    set candidates [sram_tap_candidates $sram $branch_nets $sram_tap_reach $sram_tap_tries \
                      {rise_arrival fast} [expr {$due - $path_most}] [expr {$due - $path_least}]]
    if {![llength $candidates]} {
      error "no branch net within $sram_tap_reach um of [$sram getName] switches $path_least to $path_most ps before it is due"
    }
    set clock_pin [$sram findITerm clk]
    set best ""
    foreach {net depth} $candidates {
      lassign [centre [[driving_pin $net] getInst]] driver_x driver_y
      $sram_driver setLocation $driver_x $driver_y
      $driver_input connect $net
      foreach master_name $sram_clock_drivers {
        $sram_driver swapMaster [$db findMaster $master_name]
        estimate_parasitics -placement
        set error [lead_error [expr {$mean_fast - [rise_arrival fast $clock_pin]}] \
                     [expr {$mean_slow - [rise_arrival slow $clock_pin]}] $ratio]
        if {$best eq "" || $error < $best_error} {
          set best [list $net $depth $master_name $driver_x $driver_y]
          set best_error $error
        }
      }
      $driver_input disconnect
    }
    lassign $best net depth master_name driver_x driver_y
    $sram_driver setLocation $driver_x $driver_y
    $sram_driver swapMaster [$db findMaster $master_name]
    $driver_input connect $net
    dict set chosen $sram [list $net $depth $master_name $registers]
  }
  detailed_placement
}

file mkdir $flow_dir/4_cts
set sram_report [open $flow_dir/4_cts/sram_clocks.rpt w]
puts $sram_report [format "%-36s %-26s %5s %-20s %9s %8s %8s %8s" \
  SRAM "tree net" depth driver registers "FF ps" "SS ps" "SS/r ps"]
estimate_parasitics -placement
lassign $sram_lead_window lead_low lead_high
set in_window 0
dict for {sram tap} $chosen {
  lassign $tap net depth master_name registers
  set mean_fast [mean_arrival fast $registers]
  set mean_slow [mean_arrival slow $registers]
  set lead_fast [expr {$mean_fast - [rise_arrival fast [$sram findITerm clk]]}]
  set lead_slow [expr {$mean_slow - [rise_arrival slow [$sram findITerm clk]]}]
  set scaled [expr {$lead_slow * $mean_fast / $mean_slow}]
  puts $sram_report [format "%-36s %-26s %5d %-20s %9d %8.1f %8.1f %8.1f" \
    [$sram getName] [$net getName] $depth $master_name [llength $registers] $lead_fast $lead_slow $scaled]
  if {$lead_fast >= $lead_low && $lead_fast <= $lead_high && $scaled >= $lead_low && $scaled <= $lead_high} {
    incr in_window
  }
}
puts $sram_report "\nSS/r is the SS lead over the ratio r of the registers' SS and FF arrivals"
puts $sram_report "SRAMs $lead_low to $lead_high ps ahead at FF and, scaled, at SS: $in_window of [dict size $chosen]"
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
