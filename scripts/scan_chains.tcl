# ============================================================================
# scan_chains.tcl : scan chains traced through a netlist
# ============================================================================

# Usage: tclsh scan_chains.tcl NETLIST CELL_MODEL_DIR HEADER REPORT

lassign $argv netlist_file model_dir header_file report_file

# ----------------------------------------------------------------------------
# Cell outputs from the kit's models
# ----------------------------------------------------------------------------

# Each Vt's cells share the RVT models, so a master is looked up under its
# RVT name.
proc model_name {master} {
  regsub {_ASAP7_75t_(L|SL|SRAM)$} $master {_ASAP7_75t_R} name
  return $name
}

set cell_outputs {}
foreach model_file [glob -directory $model_dir stdcell/*.v *.v] {
  set channel [open $model_file]
  set text [read $channel]
  close $channel
  regsub -all {primitive.*?endprimitive} $text {} text
  foreach module_text [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp -indices {\mmodule\s+(\w+)} $module_text -> name_range]} {
      continue
    }
    set module [string range $module_text {*}$name_range]
    set body [string range $module_text [lindex $name_range 1] end]
    set outputs {}
    foreach {declaration names} [regexp -all -inline {\moutput\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?([^;]+);} $body] {
      foreach name [split $names ","] {
        lappend outputs [string trim $name]
      }
    }
    dict set cell_outputs $module $outputs
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

set channel [open $netlist_file]
set text [read $channel]
close $channel

# Instance masters, instance pins and net drivers. A bus connection in braces
# is skipped, since only the SRAMs have one.
set masters {}
set pins {}
set drivers {}
set chain_inputs 0
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {[regexp {^input\s+\[(\d+):0\]\s+scan_in$} $statement -> msb]} {
    set chain_inputs [expr {$msb + 1}]
    continue
  }
  if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
    dict set drivers $target [list assign $source]
    continue
  }
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$} $statement -> master inst body]} {
    continue
  }
  if {$master in {module wire input output}} {
    continue
  }
  if {![dict exists $cell_outputs [model_name $master]]} {
    error "no cell model for $master of $inst"
  }
  set outputs [dict get $cell_outputs [model_name $master]]
  dict set masters $inst $master
  foreach {connection pin net} [regexp -all -inline {\.(\w+)\(\s*([^(){}]*?)\s*\)} $body] {
    dict set pins $inst $pin $net
    if {$pin in $outputs} {
      dict set drivers $net [list $inst $pin]
    }
  }
}

if {$chain_inputs == 0} {
  error "no scan_in port in $netlist_file"
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

proc is_scan_flop {master} {
  string match SDFH* $master
}

proc is_buffer {master} {
  regexp {^(BUF|HB)} $master
}

proc is_inverter {master} {
  regexp {^(INV|CKINV)} $master
}

# Clock port that reaches a net, through buffers, inverters and clock gates
set clock_of_net {}
proc clock_port {net} {
  global clock_of_net drivers masters pins
  if {[dict exists $clock_of_net $net]} {
    return [dict get $clock_of_net $net]
  }
  set port ""
  if {![dict exists $drivers $net]} {
    set port $net
  } else {
    lassign [dict get $drivers $net] inst pin
    if {$inst eq "assign"} {
      set port [clock_port $pin]
    } else {
      set master [dict get $masters $inst]
      if {[string match ICG* $master]} {
        set port [clock_port [dict get $pins $inst CLK]]
      } elseif {[is_buffer $master] || [is_inverter $master]} {
        set port [clock_port [dict get $pins $inst A]]
      }
    }
  }
  dict set clock_of_net $net $port
  return $port
}

# Walks one chain back from its scan output to a scan input. Every scan
# flip-flop and inverter on the way flips the data.
proc trace_chain {index} {
  global drivers masters pins
  set net "scan_out\[$index\]"
  set flops {}
  set seen {}
  set inversions 0
  set fault ""
  while {1} {
    if {[string match {scan_in\[*\]} $net]} {
      if {$net ne "scan_in\[$index\]"} {
        set fault "starts at $net"
      }
      break
    }
    if {![dict exists $drivers $net]} {
      set fault "has no driver on net $net"
      break
    }
    lassign [dict get $drivers $net] inst pin
    if {$inst eq "assign"} {
      set net $pin
      continue
    }
    set master [dict get $masters $inst]
    if {[is_scan_flop $master] && $pin eq "QN"} {
      if {[dict exists $seen $inst]} {
        set fault "loops at $inst"
        break
      }
      dict set seen $inst 1
      lappend flops $inst
      incr inversions
      set net [dict get $pins $inst SI]
    } elseif {[is_buffer $master]} {
      set net [dict get $pins $inst A]
    } elseif {[is_inverter $master]} {
      incr inversions
      set net [dict get $pins $inst A]
    } else {
      set fault "passes through $master $inst"
      break
    }
  }
  list [lreverse $flops] [expr {$inversions % 2}] $fault
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set report [open $report_file w]
set faults 0
set chained {}
set lengths {}
set inverts {}
set clocks {}
for {set index 0} {$index < $chain_inputs} {incr index} {
  lassign [trace_chain $index] flops inverted fault

  # Every flip-flop of a chain must take the chain's clock
  set chain_clock ""
  foreach inst $flops {
    set clock [clock_port [dict get $pins $inst CLK]]
    if {$chain_clock eq ""} {
      set chain_clock $clock
    } elseif {$clock ne $chain_clock && $fault eq ""} {
      set fault "mixes $chain_clock with $clock at $inst"
    }
    if {[dict exists $chained $inst] && $fault eq ""} {
      set fault "shares $inst with chain [dict get $chained $inst]"
    }
    dict set chained $inst $index
  }
  if {$chain_clock ni {clk_core clk_noc}} {
    if {$fault eq ""} {
      set fault "has no clock from a clock port"
    }
    set chain_clock clk_core
  }

  lappend lengths [llength $flops]
  lappend inverts $inverted
  lappend clocks [expr {$chain_clock eq "clk_noc"}]
  set polarity [expr {$inverted ? "inverted" : "true"}]
  puts $report [format "chain %2d  %-8s  %5d flip-flops  %s" $index $chain_clock [llength $flops] $polarity]
  if {$fault ne ""} {
    puts $report "FAIL chain $index $fault"
    incr faults
  }
}

# Scan flip-flops that no chain reaches
set unchained {}
dict for {inst master} $masters {
  if {[is_scan_flop $master] && ![dict exists $chained $inst]} {
    lappend unchained $inst
  }
}
if {[llength $unchained]} {
  puts $report "FAIL [llength $unchained] scan flip-flops on no chain, first [lindex $unchained 0]"
  incr faults
}
close $report

# ----------------------------------------------------------------------------
# Expected values for the shift bench
# ----------------------------------------------------------------------------

set header [open $header_file w]
puts $header "localparam int CHAIN_COUNT = $chain_inputs;"
puts $header "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
puts $header "localparam bit CHAIN_INVERTED \[CHAIN_COUNT\] = '{[join $inverts {, }]};"
puts $header "localparam bit CHAIN_ON_NOC \[CHAIN_COUNT\] = '{[join $clocks {, }]};"
close $header

exit [expr {$faults > 0}]
