# ============================================================================
# sram_clock_wires.tcl : SRAM clock nets estimated on their routing layer
# ============================================================================

# The router takes the long SRAM clock nets up to M6 and M7. The platform's
# signal estimate gave them twice the extracted wire delay, so that the
# repair after the tree saw five SRAMs clocked 27 to 52 ps after their input
# registers at FF, where extraction found every SRAM 15 to 22 ps ahead, and
# padded their inputs for it. The global routes still read them 5 to 26 ps
# late. On M6 the estimate is within 10 ps of extraction, on the late side.
set sram_clock_layer M6

# Estimates every net from the placement or the global routes, and then the
# SRAM clock nets alone on M6. The second estimate is written as SPEF for
# each corner, cut down to those nets and read back over the first.
proc estimate_with_sram_clocks {source scratch_dir} {
  global sram_clock_layer
  set block [ord::get_db_block]
  set sram_clock_nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend sram_clock_nets [[[$inst findITerm clk] getNet] getName]
    }
  }

  set_wire_rc -signal -layer $sram_clock_layer
  estimate_parasitics -placement -spef_file $scratch_dir/sram_clock_estimate.spef
  set_layout_rules
  estimate_parasitics $source

  foreach corner {slow fast} {
    set full_name $scratch_dir/sram_clock_estimate_$corner.spef
    set part_name $scratch_dir/sram_clock_only_$corner.spef
    set full [open $full_name]
    set part [open $part_name w]
    set net_ids {}
    set in_header 1
    set keep 1
    while {[gets $full line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set in_header 0
        set keep [expr {[lindex $line 1] in $net_ids}]
      } elseif {$in_header && [regexp {^(\*\d+) (\S+)$} $line -> id name] && $name in $sram_clock_nets} {
        lappend net_ids $id
      }
      if {$in_header || $keep} {
        puts $part $line
      }
    }
    close $full
    close $part
    if {[llength $net_ids] != [llength $sram_clock_nets]} {
      error "[llength $net_ids] of [llength $sram_clock_nets] SRAM clock nets found in $full_name"
    }
    read_spef -corner $corner $part_name
    file delete $full_name
  }
}
