# ============================================================================
# check_slvt.tcl : share of SLVT cells in a placed or routed design
# ============================================================================

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(CHECK_DEF)

# A deliberately broken case edits the design here
if {[info exists ::env(CHECK_EDITS)]} {
  source $::env(CHECK_EDITS)
}

set slvt_limit 0.35

# ============================================================================
# Cells by threshold voltage
# ============================================================================

# Fill, decap and tap cells carry no logic and take the implant of the cells
# beside them, so they are left out of the count. The count then matches the
# standard cells of the flow's final report.
set counts {R 0 L 0 SL 0}
set physical 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    lappend unknown [$master getName]
  }
}

set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
foreach {vt name} {R RVT L LVT SL SLVT} {
  puts [format "  %-5s %7d cells  %6.2f%%" $name [dict get $counts $vt] \
    [expr {$total ? 100.0 * [dict get $counts $vt] / $total : 0}]]
}
puts [format "  %d fill, decap and tap cells not counted" $physical]

# ============================================================================
# Verdict
# ============================================================================

if {$total == 0 || [llength $unknown]} {
  puts "FAIL SLVT share: $total cells counted, masters of no known threshold voltage [lsort -unique $unknown]"
  exit 1
}

set share [expr {double([dict get $counts SL]) / $total}]
set text [format "SLVT share %.2f%% (%d of %d standard cells), limit %.0f%%" \
  [expr {100 * $share}] [dict get $counts SL] $total [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
  puts "FAIL $text"
  exit 1
}
puts "PASS $text"
