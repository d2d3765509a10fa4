# ============================================================================
# timing_report.tcl : worst slack and worst paths of a stage
# ============================================================================

# Writes the worst setup and hold slack, the total negative slack and one line
# for each of the worst endpoints: slack, logic depth, start and end.
proc write_timing_report {file_name path_count} {
  set report [open $file_name w]
  puts $report [format "%-24s %10.1f ps" "worst setup slack" [worst_slack -max]]
  puts $report [format "%-24s %10.1f ps" "total negative slack" [total_negative_slack -max]]
  puts $report [format "%-24s %10.1f ps" "worst hold slack" [worst_slack -min]]
  puts $report ""
  puts $report [format "%9s  %5s  %-12s  %-60s  %s" "slack ps" "depth" "group" "startpoint" "endpoint"]

  foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack] {
    set depth 0
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        incr depth
      }
    }
    puts $report [format "%9.1f  %5d  %-12s  %-60s  %s" \
      [sta::time_sta_ui [$path_end slack]] [expr {$depth - 1}] [$path_end path_group_name] \
      [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
  }
  close $report
}
