# ============================================================================
# detail_route.tcl : detailed routes, antenna check and router checks
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

load_closing_stage 5_route/5_1_global_route 1

detailed_route \
  -output_drc           $flow_dir/5_route/drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    $top_routing_layer \
  -verbose              1

# ASAP7's technology LEF has no antenna rules, so the check is kept as a
# guard and repair runs only on what it finds.
set antenna_violations [check_antennas -report_file $flow_dir/5_route/antenna.rpt]
if {$antenna_violations > 0} {
  repair_antennas
  detailed_route \
    -output_drc           $flow_dir/5_route/drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    $top_routing_layer
  set antenna_violations [check_antennas -report_file $flow_dir/5_route/antenna.rpt]
}
puts "antenna violations: $antenna_violations"

save_stage 5_route/5_2_detail_route
