# ============================================================================
# ci_checks.tcl : constraints, macros and supplies of the placed design
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

read_timing_views
read_db $flow_dir/3_place/$design.odb

set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every query of the constraints must find something, so each query command
# is wrapped for the reading of the file alone.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::plain_$query
  proc ::$query {args} "
    set found \[::plain_$query {*}\$args\]
    if {\[llength \$found\] == 0} {
      lappend ::failures \"constraint query matches nothing: $query \$args\"
    }
    return \$found
  "
}
read_sdc $func_sdc
foreach query $queries {
  rename ::$query ""
  rename ::plain_$query ::$query
}
set_layout_rules
estimate_parasitics -placement

# Untimed endpoints, unclocked registers and loops
with_output_to_variable setup_gaps {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
if {[string trim $setup_gaps] ne ""} {
  lappend failures "constraint gaps:\n$setup_gaps"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die    [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed in place"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "illegal placement: $message"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net is not connected as one grid: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "[llength $failures] checks of the placed design failed"
}
puts "PASS constraints match, every endpoint is timed, macros are legal, supplies are joined"
