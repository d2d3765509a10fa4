# ============================================================================
# detail_place.tcl : design repair, legal placement and placed timing
# ============================================================================

source flow/common.tcl
source flow/settings.tcl
source flow/timing_report.tcl

load_stage 3_place/3_3_scan_stitch

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every port but the clocks gets a buffer of its own, and its net between
# port and buffer is kept from repair, so that no later buffer or hold cell
# can leave a port meeting logic. buffer_ports skips the inputs held by case
# analysis, which get theirs from insert_buffer. The scan_en buffer is
# replaced by the root of the scan enable tree.
set port_buffer BUFx2_ASAP7_75t_R
buffer_ports -inputs -outputs -buffer_cell $port_buffer
foreach port {test_mode scan_en} {
  insert_buffer -net [[[$block findBTerm $port] getNet] getName] -buffer_cell $port_buffer \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

set clock_ports {clk_core clk_noc}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in [concat $clock_ports scan_en]} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Slew, load and fan-out repair: scan_en and the stitched chains get their
# buffers here.
estimate_parasitics -placement
repair_design

detailed_placement
check_placement

estimate_parasitics -placement
write_timing_report $flow_dir/3_place/timing.rpt 40

save_stage 3_place/3_4_detail_place
save_stage 3_place/$design
write_verilog $flow_dir/3_place/$design.v
