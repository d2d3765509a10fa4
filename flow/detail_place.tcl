# ============================================================================
# detail_place.tcl : design repair, legal placement and placed timing
# ============================================================================

source flow/common.tcl
source flow/settings.tcl
source flow/timing_report.tcl

load_stage 3_place/3_3_scan_stitch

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
