# ============================================================================
# cts_repair.tcl : setup and hold repair on the built tree, both corners
# ============================================================================

source flow/common.tcl
source flow/settings.tcl
source flow/closing_settings.tcl
source flow/sram_clock_wires.tcl
source flow/hold_padding.tcl
source flow/timing_report.tcl

# The tree stands, so the SDC is read again with the port budgets counted
# from its mean arrival.
load_closing_stage 4_cts/4_1_cts 1
estimate_with_sram_clocks -placement $flow_dir/4_cts

write_timing_report $flow_dir/4_cts/timing_before_repair.rpt 20

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

repair_timing -setup -setup_margin $setup_margin
set cells_after_setup [llength [$block getInsts]]

# Hold
# Each endpoint under the margin gets a delay cell at its pin, and hold
# repair takes only what that leaves. Repair alone strung 3,008 BUFx2 and
# BUFx4 cells for 762 endpoints, of which the translation inputs need 30 to
# 40 ps each.
set padding [open $flow_dir/4_cts/hold_padding.rpt w]
puts $padding [join [pad_hold_endpoints $placed_hold_margin $setup_margin hold_place] \n]
close $padding
set cells_after_padding [llength [$block getInsts]]
repair_timing -hold -hold_margin $placed_hold_margin -hold_missed_only
set hold_buffers [expr {[llength [$block getInsts]] - $cells_after_padding}]

detailed_placement
check_placement
estimate_with_sram_clocks -placement $flow_dir/4_cts

write_timing_report $flow_dir/4_cts/timing.rpt 40
set report [open $flow_dir/4_cts/timing.rpt a]
puts $report ""
puts $report [format "%-24s %10d" "cells added by setup repair" [expr {$cells_after_setup - $cells_before}]]
puts $report [format "%-24s %10d" "delay cells at endpoints" [expr {$cells_after_padding - $cells_after_setup}]]
puts $report [format "%-24s %10d" "cells added by hold repair" $hold_buffers]
foreach corner {slow fast} {
  puts $report [format "%-24s %10.1f ps" "worst setup slack $corner" [worst_slack -max -scene $corner]]
  puts $report [format "%-24s %10.1f ps" "worst hold slack $corner" [worst_slack -min -scene $corner]]
}
close $report

save_stage 4_cts/4_2_cts_repair
save_stage 4_cts/$design
