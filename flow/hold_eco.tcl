# ============================================================================
# hold_eco.tcl : hold padding on extracted parasitics, routed again
# ============================================================================

source flow/common.tcl
source flow/settings.tcl
source flow/closing_settings.tcl
source flow/hold_padding.tcl

load_closing_stage 5_route/5_2_detail_route 1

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

file mkdir $flow_dir/5_route
set eco_report [open $flow_dir/5_route/hold_eco.rpt w]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc extract_and_read {} {
  global platform flow_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $flow_dir/5_route/hold_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/5_route/hold_eco.spef
  }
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

# ----------------------------------------------------------------------------
# Rounds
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

  # Only the new cells may move
  set pins_before [net_pins]
  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  global_route -start_incremental

  foreach line [pad_hold_endpoints $extracted_hold_margin $setup_margin hold_eco] {
    puts $eco_report "  $line"
  }

  # Slew and load after the delay cells, on the same parasitics
  if {$slew_pins || $load_pins} {
    with_test_mode_free {repair_design -cap_margin $cap_margin}
  }

  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement

  # Nets whose pins changed lose their wires and are routed again
  set touched 0
  dict for {net_name pins} [net_pins] {
    if {[dict exists $pins_before $net_name] && [dict get $pins_before $net_name] eq $pins} {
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
  puts $eco_report "  $touched nets routed again"
}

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
