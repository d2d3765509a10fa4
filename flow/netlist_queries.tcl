# ============================================================================
# netlist_queries.tcl : drivers, SRAM input registers and clock tree nets
# ============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The instance pin that drives a net, or none where a port does
proc driving_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Registers that drive the data, address and control pins of an SRAM, given
# as the timer's instance, by its fanin, without clock gates and other SRAMs
proc sram_input_registers {sram} {
  set input_pins {}
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend input_pins $pin
    }
  }
  set registers {}
  foreach pin [get_fanin -to $input_pins -startpoints_only] {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      dict set registers $inst 1
    }
  }
  dict keys $registers
}

# ----------------------------------------------------------------------------
# Clock tree nets for the SRAM taps
# ----------------------------------------------------------------------------

# Output nets of the tree buffers that a net feeds. The SRAM clock drivers
# and their front buffers are not part of the tree.
proc tree_nets_below {net} {
  set below {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ![string match sram_clock_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend below $output
      }
    }
  }
  return $below
}

# Buffered branch nets of a clock port's tree, as pairs of net and depth
# below the port. The trunk from the port to the first net that feeds two
# or more buffers, and that net itself, are left out. They span the die, and
# an SRAM clocked from them gets a lead made mostly of its own long wire,
# which does not scale with the tree's buffers from FF to SS.
proc tree_branch_nets {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set depth 0
  while {[llength [set below [tree_nets_below $net]]] == 1} {
    set net [lindex $below 0]
    incr depth
  }
  set pending [lmap net $below {list $net [expr {$depth + 1}]}]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net depth
    lappend found $net $depth
    foreach child [tree_nets_below $net] {
      lappend pending [list $child [expr {$depth + 1}]]
    }
  }
  return $found
}

# Branch nets that an SRAM may join: the driver stands within reach (um) of
# the SRAM's clock pin, and arrival, a command that gives the clock arrival
# at the driver's output, lies between earliest and latest. The nearest of
# each depth are kept, tries of them, as pairs of net and depth.
proc sram_tap_candidates {sram branch_nets reach tries arrival earliest latest} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set by_depth {}
  foreach {net depth} $branch_nets {
    set driver [driving_pin $net]
    lassign [centre [$driver getInst]] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $reach} {
      continue
    }
    set time [{*}$arrival $driver]
    if {$time >= $earliest && $time <= $latest} {
      dict lappend by_depth $depth [list $net $distance]
    }
  }
  set candidates {}
  foreach depth [lsort -integer [dict keys $by_depth]] {
    foreach entry [lrange [lsort -real -index 1 [dict get $by_depth $depth]] 0 $tries-1] {
      lappend candidates [lindex $entry 0] $depth
    }
  }
  return $candidates
}
