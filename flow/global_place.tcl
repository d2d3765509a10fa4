# ============================================================================
# global_place.tcl : timing- and routability-driven global placement
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

load_stage 3_place/3_1_scan_swap

set_global_routing_layer_adjustment M2-$top_routing_layer $routing_adjustment
global_placement -timing_driven -routability_driven \
  -routability_target_rc_metric $place_route_share \
  -density                      $place_density

save_stage 3_place/3_2_global_place
