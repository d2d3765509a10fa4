# ============================================================================
# check_link_reset.tcl : reset pins into the other clock through synchronizers
# ============================================================================

source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $::env(CHECK_NETLIST)
link_design $design

# Clocks by port name, so that each register's clock is found through the
# buffers and clock gates in front of it
create_clock -name clk_core -period 1.111 [get_ports clk_core]
create_clock -name clk_noc -period 1.0 [get_ports clk_noc]
set_case_analysis 0 [get_ports test_mode]

set other_clock {rst_core_n clk_noc rst_noc_n clk_core}
set own_clock {rst_core_n clk_core rst_noc_n clk_noc}
set link_synchronizer {rst_core_n u_noc_link_reset_sync rst_noc_n u_core_link_reset_sync}

# ============================================================================
# Forward trace
# ============================================================================

proc pin_vertex {pin} {
  foreach vertex [$pin vertices] {
    if {$vertex ne "NULL"} {
      return $vertex
    }
  }
  return ""
}

proc edge_list {iterator} {
  set edges {}
  while {[$iterator has_next]} {
    lappend edges [$iterator next]
  }
  $iterator finish
  return $edges
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  lsort -unique $names
}

# Register inputs reached, each pin name with its clocks and kind ("clear"
# where the pin has a recovery check, else "data"). The trace follows nets,
# combinational arcs that no constant input blocks, and the asynchronous
# clear and set arcs of registers.
proc trace_reset {port} {
  set start [pin_vertex [[sta::top_instance] find_pin $port]]
  set pending [list $start]
  set seen [dict create $start 1]
  set reached {}
  while {[llength $pending]} {
    set pending [lassign $pending vertex]
    set pin [$vertex pin]
    foreach edge [edge_list [$vertex in_edge_iterator]] {
      set role [$edge role]
      if {$role in {setup recovery}} {
        set kind [expr {$role eq "recovery" ? "clear" : "data"}]
        dict set reached [get_full_name $pin] [list [clock_names [[$edge from] pin]] $kind]
      }
    }
    foreach edge [edge_list [$vertex out_edge_iterator]] {
      if {[$edge role] ni {wire combinational {Reg Set/Clr}}} {
        continue
      }
      if {[$edge is_disabled_constant] || [$edge sim_timing_sense] eq "none"} {
        continue
      }
      set next [$edge to]
      if {![dict exists $seen $next]} {
        dict set seen $next 1
        lappend pending $next
      }
    }
  }
  return $reached
}

# ============================================================================
# Registers reached by each pin
# ============================================================================

# A register whose clear the pin reaches is held while the pin is low, so a
# change at its D input then is harmless. This covers the second stage of
# each reset synchronizer.
set failures {}
set unsynchronized {}
set figures {}
foreach port {rst_core_n rst_noc_n} {
  set reached [trace_reset $port]
  set own [dict get $own_clock $port]
  set other [dict get $other_clock $port]
  set counts [dict create own 0 own_cleared 0 synchronizer 0 other 0 other_cleared 0]

  set cleared {}
  dict for {pin entry} $reached {
    lassign $entry clocks kind
    if {$kind eq "clear"} {
      dict set cleared [file dirname $pin] 1
      puts "  $port  [join $clocks ,]  clear  $pin"
      if {$clocks eq [list $own]} {
        dict incr counts own_cleared
      } elseif {$clocks eq [list $other]} {
        dict incr counts other_cleared
      }
    }
  }

  dict for {pin entry} $reached {
    lassign $entry clocks kind
    set inst [file dirname $pin]
    if {$kind eq "clear" || [dict exists $cleared $inst]} {
      continue
    }
    puts "  $port  [join $clocks ,]  data  $pin"
    if {$clocks eq [list $own]} {
      dict incr counts own
    } elseif {$clocks eq [list $other] && [file tail $pin] eq "D" \
      && [regexp "^[dict get $link_synchronizer $port]\[./\]stage1" $inst]} {
      dict incr counts synchronizer
    } else {
      dict incr counts other
      lappend failures "$port reaches $pin of [expr {[llength $clocks] ? [join $clocks ,] : "no clock"}]"
    }
  }

  if {[dict get $counts synchronizer] == 0} {
    lappend unsynchronized $port
  }
  dict set figures $port $counts
}

foreach port {rst_core_n rst_noc_n} {
  set counts [dict get $figures $port]
  puts [format "%-10s  %-8s  %4d register pins, %d clear pins" \
    $port [dict get $own_clock $port] [dict get $counts own] [dict get $counts own_cleared]]
  puts [format "%-10s  %-8s  %4d register pins at %s.stage1, %d elsewhere, %d clear pins" \
    $port [dict get $other_clock $port] [dict get $counts synchronizer] \
    [dict get $link_synchronizer $port] [dict get $counts other] [dict get $counts other_cleared]]
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
  puts "  $failure"
}
foreach port $unsynchronized {
  puts "  $port reaches no first stage of [dict get $link_synchronizer $port]"
}
if {[llength $failures] || [llength $unsynchronized]} {
  puts "FAIL link reset: [llength $failures] register pins reached in the other clock past its link reset synchronizer, [llength $unsynchronized] reset pins reaching no link reset synchronizer"
  exit 1
}
puts "PASS link reset: each reset pin reaches the other clock only at the first stage of its link reset synchronizer"
