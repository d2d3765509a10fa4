# ============================================================================
# final.tcl : fill, final database, extraction and routed figures
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_corner_views
read_db $flow_dir/5_route/5_3_hold_eco.odb

# Decap cells placed after routing can break spacing to the wires, so the
# rows are closed with plain fill, of each threshold voltage in use, since a
# gap between cells takes fill of their implant.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
check_placement

save_stage 6_final/$design
write_verilog -remove_cells $fill_cells $flow_dir/6_final/$design.v

# ----------------------------------------------------------------------------
# Figures of the routed block
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area  0.0
set sram_area  0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } elseif {[$master getName] ni $fill_cells && ![string match TAPCELL* [$master getName]]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_count
  }
}

# Ports that meet a buffer alone, the clocks and unread inputs aside
proc buffered_port {iterms} {
  foreach iterm $iterms {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set port_count 0
set buffered_count 0
set unbuffered {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_noc}} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {![llength $iterms]} {
    continue
  }
  incr port_count
  if {[buffered_port $iterms]} {
    incr buffered_count
  } else {
    lappend unbuffered [$bterm getName]
  }
}

set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]

# Extraction comes after the database is written, since it drops the
# router's patches. The constraints follow it, as in the hold ECO.
extract_corners $flow_dir/6_final/$design.spef
read_layout_constraints 1

set report [open $flow_dir/6_final/final.rpt w]
puts $report [format "%-28s %12d" "standard cells" $cell_count]
puts $report [format "%-28s %12.1f um2" "standard cell area" $cell_area]
puts $report [format "%-28s %12d" "hold cells" $hold_count]
puts $report [format "%-28s %12.1f um2" "SRAM area" $sram_area]
puts $report [format "%-28s %12.2f %%" "routed utilization" [expr {100 * ($cell_area + $sram_area) / $die_area}]]
puts $report [format "%-28s %12s" "connected ports buffered" "$buffered_count of $port_count"]
puts $report [format "%-28s %12d" "pins over slew limit" [with_test_mode_free {sta::max_slew_violation_count}]]
puts $report [format "%-28s %12d" "pins over load limit" [with_test_mode_free {sta::max_capacitance_violation_count}]]
if {[llength $unbuffered]} {
  puts $report "ports without a buffer: [lsort -dictionary $unbuffered]"
}
close $report
