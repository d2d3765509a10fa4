# ============================================================================
# clocks_bad_edits.tcl : port 5 SRAM clocked from a register leaf net
# ============================================================================

set block [ord::get_db_block]

# The clock net of the first flip-flop of port 5, by name
set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {g_port?\[5?\].u_port.*} [$inst getName]] && [$master isSequential]
      && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend registers [list [$inst getName] $inst]
  }
}
if {![llength $registers]} {
  error "no flip-flop of port 5"
}
set register [lindex [lsort -index 0 $registers] 0 1]
set leaf_net [[$register findITerm CLK] getNet]

# The SRAM leaves its own clock driver and joins that net, so that it is
# clocked together with its input registers instead of ahead of them
set moved 0
foreach inst [$block getInsts] {
  if {[string match {g_port?\[5?\].u_port.u_ram.u_ram} [$inst getName]]} {
    set clock_pin [$inst findITerm clk]
    $clock_pin disconnect
    $clock_pin connect $leaf_net
    incr moved
    puts "[$inst getName] clk moved to [$leaf_net getName], the clock net of [$register getName]"
  }
}
if {!$moved} {
  error "no SRAM of port 5"
}
