# ============================================================================
# clocks_untracked_edits.tcl : port 5 SRAM clock driver swapped to RVT
# ============================================================================

set block [ord::get_db_block]

# The driver keeps its size and place and takes the RVT twin of its cell.
# An RVT buffer slows far more from FF to SS than the tree's SLVT buffers,
# so the SRAM's lead falls a little at FF and a great deal at SS.
set swapped 0
foreach inst [$block getInsts] {
  if {[string match {g_port?\[5?\].u_port.u_ram.u_ram} [$inst getName]]} {
    foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set old_name [[$driver getMaster] getName]
        regsub {_SL$} $old_name _R new_name
        if {$new_name eq $old_name} {
          error "[$driver getName] is not an SLVT cell"
        }
        $driver swapMaster [[ord::get_db] findMaster $new_name]
        incr swapped
        puts "[$inst getName] clock driver [$driver getName] swapped from $old_name to $new_name"
      }
    }
  }
}
if {!$swapped} {
  error "no clock driver of the port 5 SRAM"
}
