# ============================================================================
# global_route.tcl : global routes on M2 to M7, timing judged on them
# ============================================================================

source flow/common.tcl
source flow/settings.tcl
source flow/closing_settings.tcl
source flow/sram_clock_wires.tcl
source flow/hold_padding.tcl
source flow/timing_report.tcl

load_closing_stage 4_cts/$design 1

# Signals on M2 to M7 and clocks on M4 to M7 (set_layout_rules). M1 holds
# only the cells' own pins and the rails, and nothing is routed above M7.
#
# The router holds back a quarter of M2 and M3, where the cells' pins are
# reached, and a tenth of M4 to M7. With a quarter on every layer, 70 edges
# of the north band stayed one or two tracks over, all with free tracks,
# most at the M5 strap columns, whose via stacks from M2 already take M4
# tracks, and the detailed router routed the band clean.
set_global_routing_layer_adjustment M2-M3 $routing_adjustment
set_global_routing_layer_adjustment M4-$top_routing_layer $upper_routing_adjustment

# The north band below the walk-cache SRAMs was still shedding overflow
# after the default 50 rounds, by about a tenth between reports, so the
# router gets more rounds.
set congestion_rounds 500
file mkdir $flow_dir/5_route
global_route \
  -congestion_iterations  $congestion_rounds \
  -congestion_report_file $flow_dir/5_route/congestion.rpt \
  -verbose

estimate_with_sram_clocks -global_routing $flow_dir/5_route
write_timing_report $flow_dir/5_route/timing_global_route.rpt 40

# Repair on the global routes. The incremental route after it left twice
# the overflow of a full route, so every net is routed again.
repair_timing -setup -setup_margin $setup_margin

# Hold to the target, delay cells first
set padding [open $flow_dir/5_route/hold_padding.rpt w]
puts $padding [join [pad_hold_endpoints $routed_hold_margin $setup_margin hold_route] \n]
close $padding
repair_timing -hold -hold_margin $routed_hold_margin -hold_missed_only

# Hold buffers at the walk-cache write data drive both SRAMs, 215 um apart,
# and a BUFx2 there came out at 0.36 ns of slew after extraction against
# the 0.32 ns limit. Slew and load are repaired again with a margin.
with_test_mode_free {repair_design -slew_margin $slew_margin -cap_margin $cap_margin}
detailed_placement
global_route \
  -congestion_iterations  $congestion_rounds \
  -congestion_report_file $flow_dir/5_route/congestion_after_repair.rpt

estimate_with_sram_clocks -global_routing $flow_dir/5_route

# Setup again on the routes after the slew repair, which took 4 to 13 ps
# from the walker-to-allocator response paths, and the last route
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route \
  -congestion_iterations  $congestion_rounds \
  -congestion_report_file $flow_dir/5_route/congestion_final.rpt

estimate_with_sram_clocks -global_routing $flow_dir/5_route
write_timing_report $flow_dir/5_route/timing.rpt 40
set report [open $flow_dir/5_route/timing.rpt a]
puts $report ""
foreach corner {slow fast} {
  puts $report [format "%-24s %10.1f ps" "worst setup slack $corner" [worst_slack -max -scene $corner]]
  puts $report [format "%-24s %10.1f ps" "worst hold slack $corner" [worst_slack -min -scene $corner]]
}
close $report

save_stage 5_route/5_1_global_route
