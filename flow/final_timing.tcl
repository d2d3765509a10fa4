# ============================================================================
# final_timing.tcl : final slack at one corner
# ============================================================================

source flow/common.tcl
source flow/timing_report.tcl

# One corner a session, as in sign-off. The SDC picks the port budgets'
# reference register nearest the mean arrival of every corner loaded, so
# with both corners loaded it would take one register for SS and FF
# together, where sign-off takes one for each.
set corner $::env(CORNER)
read_corner_views [list $corner]
read_db $flow_dir/6_final/$design.odb
read_spef $flow_dir/6_final/$design.spef
read_layout_constraints 1

write_timing_report $flow_dir/6_final/timing_$corner.rpt 40

set report [open $flow_dir/6_final/final.rpt a]
puts $report [format "%-28s %12.1f ps" "worst setup slack $corner" [worst_slack -max]]
puts $report [format "%-28s %12.1f ps" "total negative slack $corner" [total_negative_slack -max]]
puts $report [format "%-28s %12.1f ps" "worst hold slack $corner" [worst_slack -min]]
close $report
