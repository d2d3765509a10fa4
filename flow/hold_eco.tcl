# ============================================================================
# hold_eco.tcl : SRAM clock taps and hold padding on extracted parasitics,
#                routed again
# ============================================================================

source flow/common.tcl
source flow/settings.tcl
source flow/closing_settings.tcl
source flow/hold_padding.tcl
source flow/sram_clock_wires.tcl
source flow/netlist_queries.tcl
source flow/sram_taps.tcl

read_corner_views
read_db $flow_dir/5_route/5_2_detail_route.odb
file mkdir $flow_dir/5_route
extract_corners $flow_dir/5_route/hold_eco.spef
read_layout_constraints 1

set block [ord::get_db_block]

# The flow's extraction reads slews on long nets up to a tenth under
# sign-off's (0.32 against 0.35 ns on the reset bypass pins), so the limit
# is held a fifth inside the kit's here, as on the global routes.
set_max_transition [expr {$library_max_slew * (100 - $slew_margin) / 100.0}] [current_design]

# Each insertion takes the detailed wires off the net that it splits and
# says so, which the rounds below expect.
suppress_message GRT 1347

# A round extracts, pads and routes again, and the extraction of the next
# round confirms it.
set eco_rounds 3

set eco_report [open $flow_dir/5_route/hold_eco.rpt w]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc extract_and_read {} {
  global flow_dir
  extract_corners $flow_dir/5_route/hold_eco.spef
}

# The instance pins of every net, to find the nets that the edits touched
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Locks the placed cells, runs the edits of a script inside an incremental
# global route, legalizes what the edits added or left unplaced, and routes
# again every net whose pins changed or whose cells moved or changed size.
# Returns the number of nets routed again.
proc route_edits {script} {
  global flow_dir top_routing_layer
  set block [ord::get_db_block]
  set pins_before [net_pins]
  set places {}
  set fixed {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed [$inst getName]
    }
  }
  global_route -start_incremental

  uplevel 1 $script

  detailed_placement
  # A tap move can remove a front buffer that was locked here
  foreach inst_name $fixed {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }

  # A new cell that finds no legal site among the locked ones is left
  # overlapping, as a front buffer of an SRAM tap was left on its driver.
  # The cells around it are then legalized with it, and the nets of every
  # cell that moves are routed again below.
  if {[catch {check_placement -verbose} message]} {
    puts "legalized again with every cell free: $message"
    detailed_placement
    check_placement -verbose
  }

  set moved_nets {}
  dict for {inst_name place} $places {
    set inst [$block findInst $inst_name]
    if {$inst ne "NULL" && $place ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set moved_nets [[$iterm getNet] getName] 1
        }
      }
    }
  }
  set touched 0
  dict for {net_name pins} [net_pins] {
    if {[dict exists $pins_before $net_name] && [dict get $pins_before $net_name] eq $pins
        && ![dict exists $moved_nets $net_name]} {
      continue
    }
    set wire [[$block findNet $net_name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  global_route -end_incremental
  detailed_route \
    -output_drc           $flow_dir/5_route/hold_eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    $top_routing_layer \
    -verbose              1
  return $touched
}

# ----------------------------------------------------------------------------
# SRAM clock taps
# ----------------------------------------------------------------------------

# The SRAM leads are brought into the window first, since they move the hold
# slack at every SRAM input (sram_taps.tcl)
set tap_report [open $flow_dir/5_route/sram_taps.rpt w]
puts $tap_report "SRAM lead at FF and SS on the flow's extraction, tuning window $sram_tap_window ps at FF and at SS\
  over the registers' SS/FF ratio, target $sram_tap_target ps"
set trial_report [open $flow_dir/5_route/sram_tap_trials.rpt w]
puts $trial_report [format "%-38s %-26s %5s %-20s %-20s %7s %7s" SRAM "tree net" depth driver front "FF ps" "SS ps"]
for {set round 1} {$round <= $sram_tap_rounds + 1} {incr round} {
  if {$round > 1} {
    extract_and_read
  }
  lassign [choose_sram_taps] extracted choices lines trials
  puts $tap_report "round $round"
  foreach line $lines {
    puts $tap_report "  $line"
  }
  puts $trial_report "round $round"
  foreach line $trials {
    puts $trial_report "  $line"
  }
  if {![llength $choices] || $round > $sram_tap_rounds} {
    break
  }
  puts $tap_report "  [route_edits {apply_sram_taps $choices}] nets routed again"
}

# ----------------------------------------------------------------------------
# Hold rounds
# ----------------------------------------------------------------------------

for {set round 1} {$round <= $eco_rounds + 1} {incr round} {
  extract_and_read

  set endpoints [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                            -slack_max $extracted_hold_margin]]
  set slew_pins [with_test_mode_free {sta::max_slew_violation_count}]
  set load_pins [with_test_mode_free {sta::max_capacitance_violation_count}]
  puts $eco_report [format "round %d: %d endpoints under %.1f ps, worst hold %.1f ps at FF and %.1f ps at SS,\
    %d pins over slew, %d over load" $round $endpoints $extracted_hold_margin \
    [worst_slack -min -scene fast] [worst_slack -min -scene slow] $slew_pins $load_pins]
  if {(!$endpoints && !$slew_pins && !$load_pins) || $round > $eco_rounds} {
    break
  }

  set touched [route_edits {
    foreach line [pad_hold_endpoints $extracted_hold_margin $setup_margin hold_eco] {
      puts $eco_report "  $line"
    }
    # Slew and load after the delay cells, on the same parasitics
    if {$slew_pins || $load_pins} {
      with_test_mode_free {repair_design -cap_margin $cap_margin}
    }
  }]
  puts $eco_report "  $touched nets routed again"
}

# Leads after the hold cells, on the last round's extraction
puts $tap_report "after the hold rounds"
foreach entry [sram_tap_list] {
  lassign $entry sram driver register_clocks
  lassign [sram_tap_state $driver] net master x y front_master
  lassign [sram_tap_leads $sram $register_clocks] lead_fast lead_slow ratio
  puts $tap_report [format "  %-36s %6.1f %6.1f ps  ratio %.3f  %-26s %-20s %s" [$sram getName] $lead_fast $lead_slow $ratio \
                      [$net getName] $master [expr {$front_master eq "" ? "" : "behind $front_master"}]]
}
close $tap_report
close $trial_report

# ----------------------------------------------------------------------------
# Antennas and cell count
# ----------------------------------------------------------------------------

set antenna_violations [check_antennas -report_file $flow_dir/5_route/hold_eco_antenna.rpt]
puts "antenna violations: $antenna_violations"

set eco_cells 0
foreach inst [$block getInsts] {
  if {[string match hold_eco* [$inst getName]]} {
    incr eco_cells
  }
}
puts $eco_report "delay cells of the ECO: $eco_cells"
close $eco_report

save_stage 5_route/5_3_hold_eco
