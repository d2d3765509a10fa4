# ============================================================================
# spare_power.tcl : power of the spare cells at TT
# ============================================================================

source flow/common.tcl

read_physical_views
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# The spares' inputs are tied and their outputs open, so only the clock pins
# of the flip-flops and clock gates switch, and every spare leaks. The power
# analysis gives a tie net the default activity, which is set to none here.
set_power_activity -pins [get_pins -of_objects [get_nets spare_g*_tie_*]] -activity 0 -duty 0
set report [open $::env(POWER_REPORT) w]
puts $report [format "%-8s %6s %12s %12s %12s %12s" kind cells "internal uW" "switching uW" "leakage uW" "total uW"]
set totals {0 0 0 0}
foreach kind {dff icg inv buf nand2 nor2 and2 or2 aoi21 oai21 aoi22 oai22 xor2 xnor2 tie} {
  set cells [get_cells -quiet "spare_g*_${kind}*"]
  if {![llength $cells]} {
    error "no spare cells of kind $kind"
  }
  set sums {0 0 0 0}
  foreach cell $cells {
    lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching leakage total
    set sums [lmap sum $sums value [list $internal $switching $leakage $total] {expr {$sum + $value}}]
  }
  set totals [lmap sum $totals value $sums {expr {$sum + $value}}]
  puts $report [format "%-8s %6d %12.3f %12.3f %12.3f %12.3f" $kind [llength $cells] {*}[lmap value $sums {expr {$value * 1e6}}]]
}
puts $report [format "%-8s %6s %12.3f %12.3f %12.3f %12.3f" all "" {*}[lmap value $totals {expr {$value * 1e6}}]]
close $report
