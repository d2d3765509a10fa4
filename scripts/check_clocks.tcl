# ============================================================================
# check_clocks.tcl : clock insertion, skew and SRAM clock leads
# ============================================================================

source flow/common.tcl
source flow/netlist_queries.tcl

set clocks      {clk_core clk_noc}
set corner_tags {slow SS fast FF}
set faults      {}

# The SRAM lead serves hold at the SRAM inputs and is judged at FF. At SS it
# must lie in the same window scaled by the tree's own ratio of SS to FF
# insertion, or it is not made of the tree's buffers.
set lead_min    $::env(SRAM_LEAD_MIN_PS)
set lead_max    $::env(SRAM_LEAD_MAX_PS)
set lead_corner fast

foreach {key file} [list layout $::env(CHECK_DEF) "SS parasitics" $::env(CHECK_SPEF_SLOW) "FF parasitics" $::env(CHECK_SPEF_FAST)] {
  if {![file readable $file]} {
    puts "FAIL clock report: cannot read the $key, $file"
    exit 1
  }
}
if {![string is double -strict $lead_min] || ![string is double -strict $lead_max] || $lead_min > $lead_max} {
  puts "FAIL clock report: SRAM lead window '$lead_min' to '$lead_max' ps is not a range"
  exit 1
}

# ============================================================================
# Final layout with the parasitics of each corner
# ============================================================================

read_physical_views
read_corner_views
read_def $::env(CHECK_DEF)

# A deliberately broken case edits the design here
if {[info exists ::env(CHECK_EDITS)]} {
  source $::env(CHECK_EDITS)
}

# Port budgets do not enter the clock arrivals, so the SDC is read as before
# the tree, and the clocks are propagated afterwards.
set ::clock_tree_built 0
read_sdc $func_sdc
set_propagated_clock [all_clocks]

read_spef -corner slow $::env(CHECK_SPEF_SLOW)
read_spef -corner fast $::env(CHECK_SPEF_FAST)

# Every clock net must carry extracted parasitics, or its arrivals are those
# of bare pins
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  lappend faults "parasitic annotation report not understood"
}
# An open output, such as a spare clock gate's, has no net to annotate.
set bare_clock_nets 0
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
    set pin [get_pins -quiet $driver]
    if {[llength $pin] && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
      continue
    }
    if {$driver in $clocks || ([llength $pin] && [sta::is_clock $pin])} {
      incr bare_clock_nets
    }
  }
}
if {$bare_clock_nets} {
  lappend faults "$bare_clock_nets clock nets without parasitics"
}

# ============================================================================
# Clock arrivals
# ============================================================================

# Arrival of a rising edge of a clock at a pin, midway between early and
# late as the sign-off's port skew takes it, or an empty string where the
# clock does not reach the pin
proc rise_arrival {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  expr {($early + $late) / 2}
}

# Registers of each clock, without the SRAMs and clock gates
set arrivals {}
set insertion {}
set register_pins {}
foreach clock $clocks {
  set pins {}
  foreach pin [all_registers -clock_pins -rise_clock [get_clocks $clock] -edge_triggered] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
      dict set register_pins $clock [sta::sta_to_db_inst [$pin instance]] [get_full_name $pin]
    }
  }
  if {![llength $pins]} {
    lappend faults "$clock reaches no register"
    continue
  }
  foreach {corner tag} $corner_tags {
    set times {}
    set unread 0
    foreach pin $pins {
      set time [rise_arrival $pin $clock $corner]
      if {$time eq ""} {
        incr unread
        continue
      }
      dict set arrivals $clock $corner [get_full_name $pin] $time
      lappend times $time
    }
    if {$unread} {
      lappend faults "$clock at $tag: no arrival read at $unread of [llength $pins] register clock pins"
    }
    if {[llength $times]} {
      set least    [tcl::mathfunc::min {*}$times]
      set greatest [tcl::mathfunc::max {*}$times]
      dict set insertion $clock $tag [list [llength $times] $least $greatest \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {$greatest - $least}]]
    }
  }
}

# ============================================================================
# SRAM clock leads
# ============================================================================

# The lead is the arrival at each register that drives an SRAM input less
# the arrival at the SRAM clock pin, positive where the SRAM is clocked first
set block [ord::get_db_block]
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sram_masters [[$inst getMaster] getName] 1
  }
}
set srams {}
foreach master [dict keys $sram_masters] {
  foreach cell [get_cells -filter "ref_name == $master" *] {
    dict set srams [get_full_name $cell] $cell
  }
}
if {![llength $srams]} {
  lappend faults "no SRAM in the design"
}

set leads {}
foreach name [lsort [dict keys $srams]] {
  set sram [dict get $srams $name]
  set clock_pin [get_pins -quiet -of_objects $sram -filter "lib_pin_name == clk"]
  if {[llength $clock_pin] != 1} {
    lappend faults "$name has no clk pin"
    continue
  }

  set sram_clock ""
  foreach clock $clocks {
    if {[rise_arrival $clock_pin $clock $lead_corner] ne ""} {
      set sram_clock $clock
      break
    }
  }
  if {$sram_clock eq ""} {
    lappend faults "$name: no clock reaches its clk pin"
    continue
  }

  # Registers behind the data, address and control pins
  set registers {}
  set other_clock 0
  foreach inst [sram_input_registers $sram] {
    if {[dict exists $register_pins $sram_clock $inst]} {
      dict set registers [dict get $register_pins $sram_clock $inst] 1
    } else {
      incr other_clock
    }
  }
  set registers [dict keys $registers]
  if {![llength $registers]} {
    lappend faults "$name: no register of $sram_clock drives its inputs"
    continue
  }
  if {$other_clock} {
    lappend faults "$name: $other_clock registers that drive its inputs take no rising edge of $sram_clock"
  }

  set entry [list $name $sram_clock [llength $registers]]
  foreach {corner tag} $corner_tags {
    set sram_time [rise_arrival $clock_pin $sram_clock $corner]
    if {$sram_time eq ""} {
      lappend faults "$name: no arrival read at its clk pin at $tag"
      set entry ""
      break
    }
    set lead_list {}
    foreach register $registers {
      lappend lead_list [expr {[dict get $arrivals $sram_clock $corner $register] - $sram_time}]
    }
    lappend entry [tcl::mathfunc::min {*}$lead_list] [tcl::mathfunc::max {*}$lead_list] \
      [expr {[tcl::mathop::+ {*}$lead_list] / [llength $lead_list]}]
  }
  if {$entry ne ""} {
    lappend leads $entry
  }
}

# ============================================================================
# Tables and verdict
# ============================================================================

set lines {}
lappend lines "Insertion delay and skew over the register clock pins, midway between early and late (ps)"
lappend lines ""
lappend lines [format "  %-9s %-6s %9s %8s %8s %8s %8s" clock corner registers min max mean skew]
foreach clock $clocks {
  foreach {corner tag} $corner_tags {
    if {[dict exists $insertion $clock $tag]} {
      lassign [dict get $insertion $clock $tag] count least greatest mean skew
      lappend lines [format "  %-9s %-6s %9d %8.1f %8.1f %8.1f %8.1f" $clock $tag $count $least $greatest $mean $skew]
    }
  }
}

# The tree's own SS to FF ratio of insertion sets each clock's SS window
set ss_windows {}
foreach clock $clocks {
  if {[dict exists $insertion $clock SS] && [dict exists $insertion $clock FF]} {
    set ratio [expr {[lindex [dict get $insertion $clock SS] 3] / [lindex [dict get $insertion $clock FF] 3]}]
    dict set ss_windows $clock [list $ratio [expr {$lead_min * $ratio}] [expr {$lead_max * $ratio}]]
  }
}

lappend lines ""
lappend lines "SRAM clock lead over the registers driving its inputs (ps), means in windows of $lead_min to $lead_max at FF"
foreach clock [lsort -unique [lmap entry $leads {lindex $entry 1}]] {
  if {![dict exists $ss_windows $clock]} {
    continue
  }
  lassign [dict get $ss_windows $clock] ratio ss_low ss_high
  lappend lines [format "and at SS %.1f to %.1f on %s, scaled by its SS/FF insertion ratio %.3f" $ss_low $ss_high $clock $ratio]
}
lappend lines ""
lappend lines [format "  %-34s %9s %8s %8s %8s %8s %8s %8s  %s" \
  SRAM registers "SS min" "SS max" "SS mean" "FF min" "FF max" "FF mean" verdict]
set outside 0
set untracked 0
foreach entry $leads {
  lassign $entry name clock count slow_min slow_max slow_mean fast_min fast_max fast_mean
  # The tap is chosen for the mean over the launching registers, whose own
  # arrivals spread by 8 to 19 ps, so the windows hold the mean.
  set verdict {}
  if {$fast_mean < $lead_min || $fast_mean > $lead_max} {
    lappend verdict "outside at FF"
    incr outside
    lappend faults [format "%s: mean lead %.1f ps at FF (%.1f to %.1f), window %s to %s ps" \
      $name $fast_mean $fast_min $fast_max $lead_min $lead_max]
  }
  if {![dict exists $ss_windows $clock]} {
    lappend verdict "no SS window"
    lappend faults "$name: no SS window, since $clock has no insertion read at both corners"
  } else {
    lassign [dict get $ss_windows $clock] ratio ss_low ss_high
    if {$slow_mean < $ss_low || $slow_mean > $ss_high} {
      lappend verdict "does not track at SS"
      incr untracked
      lappend faults [format "%s: mean lead %.1f ps at SS (%.1f to %.1f) does not track the tree, window %.1f to %.1f ps" \
        $name $slow_mean $slow_min $slow_max $ss_low $ss_high]
    }
  }
  lappend lines [format "  %-34s %9d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f  %s" \
    $name $count $slow_min $slow_max $slow_mean $fast_min $fast_max $fast_mean \
    [expr {[llength $verdict] ? [join $verdict ", "] : "inside"}]]
}

set report [open $::env(CHECK_REPORT) w]
puts $report "Layout     $::env(CHECK_DEF)"
puts $report "Parasitics SS $::env(CHECK_SPEF_SLOW), FF $::env(CHECK_SPEF_FAST)"
puts $report ""
foreach line $lines {
  puts $line
  puts $report $line
}
puts ""
puts $report ""
foreach fault $faults {
  puts "FAIL $fault"
  puts $report "FAIL $fault"
}
if {[llength $faults]} {
  set text "FAIL clock report: [llength $faults] faults, of [llength $leads] SRAMs $outside outside the window at FF\
    and $untracked outside it at SS"
} else {
  set text "PASS clock report: every clock reaches its registers and all [llength $leads] SRAMs lead the mean of them by $lead_min to $lead_max ps at FF and by the scaled window at SS"
}
puts $text
puts $report $text
close $report
exit [expr {[llength $faults] > 0}]
