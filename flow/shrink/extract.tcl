# ============================================================================
# extract.tcl : extraction of the shrink's detailed routes
# ============================================================================

source flow/common.tcl

read_db $flow_dir/5_route/5_2_detail_route.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $flow_dir/5_route/5_2_detail_route.spef
