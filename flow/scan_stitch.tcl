# ============================================================================
# scan_stitch.tcl : scan chains stitched by placement within each clock
# ============================================================================

source flow/common.tcl
source flow/settings.tcl
source flow/netlist_queries.tcl

load_stage 3_place/3_2_global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------

# The input that a buffer, inverter or clock gate passes on
proc through_pin {inst} {
  set master_name [[$inst getMaster] getName]
  if {[string match ICG* $master_name]} {
    return [$inst findITerm CLK]
  }
  if {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
    return [$inst findITerm A]
  }
  return ""
}

# Clock port that reaches a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driving_pin $net]
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set input [through_pin [$driver getInst]]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Register that drives a data pin, through buffers and inverters
proc source_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driving_pin $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set input [through_pin $inst]
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# ----------------------------------------------------------------------------
# Scan flip-flops by clock
# ----------------------------------------------------------------------------

set domain_flops {clk_core {} clk_noc {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $domain_flops $clock]} {
    error "scan flip-flop [$inst getName] has no clock from a clock port"
  }
  dict lappend domain_flops $clock $inst
}

# Spare cell groups, their flip-flops chained with the rest
source flow/spares.tcl

# Registers in the combinational fan-in of a data pin, up to a few levels
proc fanin_registers {iterm levels} {
  set registers {}
  set pending [list [$iterm getNet]]
  for {set level 0} {$level < $levels && [llength $pending]} {incr level} {
    set next {}
    foreach net $pending {
      if {$net eq "NULL"} {
        continue
      }
      set driver [driving_pin $net]
      if {$driver eq ""} {
        continue
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next [$input getNet]
        }
      }
    }
    set pending $next
  }
  return $registers
}

# A first synchronizer stage samples a register of the other clock. A chain
# must not end on one, since its output would then reach a port as well as
# the second stage. The search passes logic, since a synchronizer's own
# reset gate stands between the stage and the register it samples.
proc first_stage {inst clock} {
  foreach source [fanin_registers [$inst findITerm D] 4] {
    if {[$source findITerm CLK] eq "NULL"} {
      continue
    }
    set source_clock [clock_source [$source findITerm CLK]]
    if {$source_clock ne "" && $source_clock ne $clock} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# The flip-flops of a clock are cut into strips of equal count from west to
# east, one strip a chain. Each strip is walked south to north, the next one
# north to south, so that a chain's neighbours are close.
proc chain_orders {flops chain_count} {
  set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last  [expr {($chain + 1) * $total / $chain_count - 1}]
    set strip [lsort -integer -index 2 [lrange $by_x $first $last]]
    if {$chain % 2} {
      set strip [lreverse $strip]
    }
    lappend chains [lmap entry $strip {lindex $entry 0}]
  }
  return $chains
}

# Moves the last flip-flop that is no first stage to the end of the chain
proc end_on_plain_stage {chain clock} {
  for {set at [expr {[llength $chain] - 1}]} {$at >= 0} {incr at -1} {
    if {![first_stage [lindex $chain $at] $clock]} {
      set plain [lindex $chain $at]
      return [concat [lreplace $chain $at $at] [list $plain]]
    }
  }
  error "every flip-flop of a $clock chain is a first synchronizer stage"
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

proc port_net {name} {
  global block
  [$block findBTerm $name] getNet
}

# Chain i runs from scan_in[i] through its flip-flops, each SI taking the
# previous QN, to scan_out[i] behind a buffer. ASAP7's scan flip-flop has
# only QN, so the chain inverts at every stage.
proc stitch {chain index clock} {
  global block buffer_master
  set scan_in_net [port_net "scan_in\[$index\]"]
  set out_net     [port_net "scan_out\[$index\]"]

  # The RTL ties the scan outputs low until they are stitched
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set loads 0
    foreach pin [$tie getITerms] {
      if {[$pin getSigType] eq "SIGNAL" && [$pin getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $tie
    }
  }

  set previous $scan_in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [centre [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set report [open $flow_dir/3_place/scan_chains.rpt w]
set index 0
foreach {clock chain_count} [list clk_core $core_chain_count clk_noc $noc_chain_count] {
  foreach chain [chain_orders [dict get $domain_flops $clock] $chain_count] {
    if {![llength $chain]} {
      puts $report [format "chain %2d  %-8s  no flip-flops, scan_out stays tied low" $index $clock]
      incr index
      continue
    }
    set chain [end_on_plain_stage $chain $clock]
    stitch $chain $index $clock
    puts $report [format "chain %2d  %-8s  %5d flip-flops  from %s  to %s" \
      $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
  }
}
close $report

save_stage 3_place/3_3_scan_stitch
