# ============================================================================
# metal_eco.tcl : metal-only edits on a routed database
# ============================================================================

source flow/common.tcl
source flow/settings.tcl
source flow/timing_report.tcl

# The edit list (ECO_EDITS) holds one edit a line, applied in order, and
# '#' starts a comment:
#   net NET                a new signal net
#   disconnect INST PIN    the pin leaves its net
#   connect INST PIN NET   a free pin joins the net
# No edit adds, removes, moves or resizes a cell or changes a supply pin, and
# the stage stops before it writes anything if the routed result differs
# from the start in any cell.

set start_time [clock seconds]
set result_dir $flow_dir/6_final
file mkdir $result_dir

read_corner_views
read_db $::env(ECO_START)
set_layout_rules

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  expr {double($value) / $dbu}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ============================================================================
# Edit list
# ============================================================================

set edits {}
set edit_file [open $::env(ECO_EDITS)]
set line_number 0
while {[gets $edit_file line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {![llength $words]} {
    continue
  }
  set verb [lindex $words 0]
  if {![dict exists {net 2 disconnect 3 connect 4} $verb]} {
    error "edit line $line_number: no edit '$verb', only net, disconnect and connect"
  }
  set size [dict get {net 2 disconnect 3 connect 4} $verb]
  if {[llength $words] != $size} {
    error "edit line $line_number: [lindex $words 0] takes [expr {$size - 1}] names, not '$line'"
  }
  lappend edits [list $line_number {*}$words]
}
close $edit_file
if {![llength $edits]} {
  error "$::env(ECO_EDITS) holds no edit"
}

# Pins to time before and after: every pin named by an edit, and the loads
# of every net named by one
set probe_pins {}
foreach edit $edits {
  lassign $edit line_number verb first second third
  if {$verb eq "net"} {
    continue
  }
  set inst [$block findInst $first]
  if {$inst eq "NULL" || [$inst findITerm $second] eq "NULL"} {
    error "edit line $line_number: no pin $first/$second"
  }
  dict set probe_pins $first/$second 1
  if {$verb eq "connect" && [$block findNet $third] ne "NULL"} {
    foreach iterm [[$block findNet $third] getITerms] {
      if {[$iterm isInputSignal]} {
        dict set probe_pins [pin_name $iterm] 1
      }
    }
  }
}
set probe_pins [lsort [dict keys $probe_pins]]

# ============================================================================
# Procedures
# ============================================================================

# Master, place, orientation and status of every cell
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                       [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Every net's wire as its length and the encoded path
proc wire_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set data {}
    set count [$wire length]
    for {set index 0} {$index < $count} {incr index} {
      lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    dict set shapes [$net getName] [list [$wire getLength] $data]
  }
  return $shapes
}

proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {pin_name $iterm}]]
  }
  return $pins
}

# Late arrival and setup slack at SS, early arrival and hold slack at FF, of
# the worst path through a pin, in ps; '-' where no path is timed
proc pin_timing {name} {
  set pin [get_pins -quiet $name]
  set values {}
  foreach {scene delay} {slow max fast min} {
    set ends {}
    if {[llength $pin]} {
      set ends [find_timing_paths -through $pin -path_delay $delay -scene $scene -group_path_count 1]
    }
    if {![llength $ends]} {
      lappend values - -
      continue
    }
    set path_end [lindex $ends 0]
    set arrival -
    foreach point [get_property $path_end points] {
      if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
        set arrival [get_property $point arrival]
      }
    }
    lappend values $arrival [get_property $path_end slack]
  }
  return $values
}

proc extract_and_read {spef} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc destroy_wire {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Spares and their tie nets carry dont_touch, which refuses a new
# connection, so it is lifted for the one edit and set again after it.
proc with_touch_lifted {objects script} {
  set held {}
  foreach object $objects {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  set status [catch {uplevel 1 $script} message]
  foreach object $held {
    $object setDoNotTouch 1
  }
  if {$status} {
    error $message
  }
}

# ============================================================================
# Start: extraction, timing and wires
# ============================================================================

# The constraints are read over the start's extraction, so that the port
# budgets' reference register is picked on extracted arrivals, as in
# sign-off.
extract_and_read $result_dir/metal_eco_start.spef
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

set timing_before {}
foreach name $probe_pins {
  dict set timing_before $name [pin_timing $name]
}
set start_setup [worst_slack -max -scene slow]
set start_hold  [worst_slack -min -scene fast]

set places_before [cell_places]
set shapes_before [wire_shapes]
set pins_before   [net_pins]
set ready_time    [clock seconds]

# ============================================================================
# Edits inside an incremental global route
# ============================================================================

global_route -start_incremental

foreach edit $edits {
  lassign $edit line_number verb first second third
  if {$verb eq "net"} {
    if {[$block findNet $first] ne "NULL"} {
      error "edit line $line_number: net $first exists"
    }
    odb::dbNet_create $block $first
    continue
  }
  set inst  [$block findInst $first]
  set iterm [$inst findITerm $second]
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "edit line $line_number: $first/$second is a supply pin"
  }
  set old_net [$iterm getNet]
  if {$verb eq "disconnect"} {
    if {$old_net eq "NULL"} {
      error "edit line $line_number: $first/$second is on no net"
    }
    with_touch_lifted [list $inst $old_net] {$iterm disconnect}
    continue
  }
  set net [$block findNet $third]
  if {$net eq "NULL"} {
    error "edit line $line_number: no net $third"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "edit line $line_number: $third is a supply net"
  }
  if {$old_net ne "NULL"} {
    error "edit line $line_number: $first/$second is on [$old_net getName], disconnect it first"
  }
  with_touch_lifted [list $inst $net] {$iterm connect $net}
}

# Each net whose pins changed loses its wires, and needs one driver if it
# has a load
set touched {}
dict for {net_name pins} [net_pins] {
  if {[dict exists $pins_before $net_name] && [dict get $pins_before $net_name] eq $pins} {
    continue
  }
  set net [$block findNet $net_name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers > 1 || ($loads && !$drivers)} {
    error "after the edits net $net_name has $drivers drivers and $loads loads"
  }
  destroy_wire $net
  dict set touched $net_name 1
}

global_route -end_incremental

# ============================================================================
# Detailed routes
# ============================================================================

# The router can stop on a pin that it finds no way into (DRT-1231), on
# nets that the edits did not touch. Those nets lose their wires too and
# the route is run again, up to three times.
set access_stops {}
set drc_report $result_dir/metal_eco_drc.rpt
for {set attempt 1} {1} {incr attempt} {
  if {![catch {
    detailed_route \
      -output_drc           $drc_report \
      -bottom_routing_layer M2 \
      -top_routing_layer    $top_routing_layer \
      -verbose              1
  } message]} {
    break
  }
  if {![string match *1231* $message] || $attempt == 3} {
    error "detailed routing stopped: $message"
  }
  set stopped {}
  foreach word [regexp -all -inline {\S+} $message] {
    set word [string trim $word {.,;:'"()}]
    set net [$block findNet $word]
    if {$net eq "NULL"} {
      set iterm [$block findITerm $word]
      if {$iterm ne "NULL"} {
        set net [$iterm getNet]
      }
    }
    if {$net ne "NULL"} {
      dict set stopped [$net getName] 1
    }
  }
  if {![dict size $stopped]} {
    error "detailed routing stopped with no net named: $message"
  }
  global_route -start_incremental
  foreach net_name [dict keys $stopped] {
    destroy_wire [$block findNet $net_name]
  }
  global_route -end_incremental
  lappend access_stops [list $attempt [dict keys $stopped]]
}
set routed_time [clock seconds]

# Router markers left at the end
set drc_count 0
if {[file exists $drc_report]} {
  set drc_file [open $drc_report]
  set drc_text [read $drc_file]
  close $drc_file
  set drc_count [regexp -all -line {^\s*violation type} $drc_text]
  if {!$drc_count && [string trim $drc_text] ne ""} {
    error "no marker read from the non-empty $drc_report"
  }
}

# ============================================================================
# Cells unchanged
# ============================================================================

set places_after [cell_places]
set cell_changes {}
dict for {inst_name place} $places_before {
  if {![dict exists $places_after $inst_name]} {
    lappend cell_changes "$inst_name removed"
  } elseif {[dict get $places_after $inst_name] ne $place} {
    lappend cell_changes "$inst_name was $place, is [dict get $places_after $inst_name]"
  }
}
dict for {inst_name place} $places_after {
  if {![dict exists $places_before $inst_name]} {
    lappend cell_changes "$inst_name added as $place"
  }
}
if {[llength $cell_changes]} {
  error "the route changed [llength $cell_changes] cells, first [lrange $cell_changes 0 4]"
}

# ============================================================================
# Results, written before extraction
# ============================================================================

set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_db      $result_dir/$design.odb
write_def     $result_dir/$design.def
write_verilog -remove_cells $fill_cells $result_dir/$design.v

# ============================================================================
# Extraction and report
# ============================================================================

extract_and_read $result_dir/$design.spef
write_timing_report $result_dir/timing.rpt 40

# Wires of nets that no edit touched, moved by the router to make way
set shapes_after [wire_shapes]
set moved_nets {}
set moved_length 0
dict for {net_name shape} $shapes_before {
  if {[dict exists $touched $net_name]} {
    continue
  }
  if {![dict exists $shapes_after $net_name]} {
    lappend moved_nets [list $net_name [microns [lindex $shape 0]] 0.0]
  } elseif {[dict get $shapes_after $net_name] ne $shape} {
    lappend moved_nets [list $net_name [microns [lindex $shape 0]] [microns [lindex [dict get $shapes_after $net_name] 0]]]
  }
}
dict for {net_name shape} $shapes_after {
  if {![dict exists $touched $net_name] && ![dict exists $shapes_before $net_name]} {
    lappend moved_nets [list $net_name 0.0 [microns [lindex $shape 0]]]
  }
}
set moved_file [open $result_dir/metal_eco_moved.rpt w]
puts $moved_file [format "%-60s %12s %12s" "net the edits did not touch" "before um" "after um"]
foreach entry $moved_nets {
  puts $moved_file [format "%-60s %12.3f %12.3f" {*}$entry]
}
close $moved_file

set touched_length 0.0
foreach net_name [dict keys $touched] {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    set touched_length [expr {$touched_length + [microns [$wire getLength]]}]
  }
}

# Timing at each probed pin, grouped by the net that it is on now
set timing_file [open $result_dir/metal_eco_timing.rpt w]
puts $timing_file "Late arrival and setup slack at SS, early arrival and hold slack at FF, in ps, before and after"
puts $timing_file [format "%-64s %9s %9s %9s %9s   %9s %9s %9s %9s   %8s %8s" pin \
  "SS arr" "SS arr" "setup" "setup" "FF arr" "FF arr" "hold" "hold" "late +" "early +"]
set net_delays {}
foreach name $probe_pins {
  set before [dict get $timing_before $name]
  set after  [pin_timing $name]
  lassign $before late_before setup_before early_before hold_before
  lassign $after  late_after  setup_after  early_after  hold_after
  set late_added  -
  set early_added -
  if {$late_before ne "-" && $late_after ne "-"} {
    set late_added [format %.1f [expr {$late_after - $late_before}]]
  }
  if {$early_before ne "-" && $early_after ne "-"} {
    set early_added [format %.1f [expr {$early_after - $early_before}]]
  }
  set values {}
  foreach value [list $late_before $late_after $setup_before $setup_after \
                      $early_before $early_after $hold_before $hold_after] {
    lappend values [expr {$value eq "-" ? "-" : [format %.1f $value]}]
  }
  puts $timing_file [format "%-64s %9s %9s %9s %9s   %9s %9s %9s %9s   %8s %8s" $name {*}$values $late_added $early_added]
  regexp {^(.*)/([^/]+)$} $name -> inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && $late_added ne "-" && $early_added ne "-"} {
    dict lappend net_delays [[$iterm getNet] getName] [list $late_added $early_added $setup_after $hold_after]
  }
}
puts $timing_file ""
puts $timing_file "Loads timed before and after, by the net that they are on now: most added late, least added early, worst slacks"
puts $timing_file [format "%-48s %10s %10s %10s %10s" net "late + ps" "early + ps" "setup ps" "hold ps"]
dict for {net_name rows} $net_delays {
  set late  [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 0}]]
  set early [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 1}]]
  set setup [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 2}]]
  set hold  [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 3}]]
  puts $timing_file [format "%-48s %10.1f %10.1f %10.1f %10.1f" $net_name $late $early $setup $hold]
}
close $timing_file

set end_time [clock seconds]
set report [open $result_dir/metal_eco.rpt w]
puts $report [format "%-40s %s" "start database" $::env(ECO_START)]
puts $report [format "%-40s %s" "edit list" $::env(ECO_EDITS)]
puts $report [format "%-40s %12d" "edits" [llength $edits]]
puts $report [format "%-40s %12d" "nets touched and routed again" [dict size $touched]]
puts $report [format "%-40s %12.1f um" "their wire after the route" $touched_length]
puts $report [format "%-40s %12d" "cells changed" 0]
puts $report [format "%-40s %12d" "router violations left" $drc_count]
puts $report [format "%-40s %12d" "router stops on pin access (DRT-1231)" [llength $access_stops]]
foreach stop $access_stops {
  lassign $stop attempt net_names
  puts $report "  route $attempt stopped, wires of [llength $net_names] nets taken off and routed again: $net_names"
}
set untouched_count 0
foreach net_name [dict keys $shapes_before] {
  if {![dict exists $touched $net_name]} {
    incr untouched_count
  }
}
puts $report [format "%-40s %12d of %d" "untouched nets whose wires changed" [llength $moved_nets] $untouched_count]
foreach {label scene delay before} [list "worst setup slack slow" slow max $start_setup \
                                         "worst hold slack fast"  fast min $start_hold] {
  puts $report [format "%-40s %12.1f ps, start %.1f ps" $label [worst_slack -$delay -scene $scene] $before]
}
puts $report [format "%-40s %12d s" "start, extraction and timing" [expr {$ready_time - $start_time}]]
puts $report [format "%-40s %12d s" "edits and routing" [expr {$routed_time - $ready_time}]]
puts $report [format "%-40s %12d s" "whole stage" [expr {$end_time - $start_time}]]
close $report
