# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

load_stage 3_place/3_1_scan_swap

global_placement -timing_driven -density $place_density

save_stage 3_place/3_2_global_place
