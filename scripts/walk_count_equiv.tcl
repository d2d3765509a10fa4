# ============================================================================
# walk_count_equiv.tcl : walk_count next state, RTL against netlist
# ============================================================================

set platform $::env(PLATFORM_DIR)
set netlist  $::env(NETLIST)
set work     $::env(WORK_DIR)
set walkers  $::env(NUM_WALKERS)
set rtl      [list rtl/mmu_pkg.sv rtl/walk_alloc.sv]

set nldm $platform/lib/NLDM
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  lappend cell_libs $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set sram_libs [list $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib]

proc names {args} {
  yosys tee -q -o $::work/names.txt select -list {*}$args
  set file [open $::work/names.txt]
  set lines [split [string trim [read $file]] \n]
  close $file
  return $lines
}

# ============================================================================
# Reference: the RTL counter alone
# ============================================================================

# Both registers of the cone become ports (walk_count.q, walk_count.d,
# grant_valid.q), so the proof holds for every state, reachable or not
yosys read_slang --top walk_alloc --unroll-limit 200000 -G NUM_WALKERS=$walkers {*}$rtl
yosys hierarchy -top walk_alloc
yosys proc
yosys flatten -noscopeinfo
yosys opt_clean
yosys expose -evert-dff w:walk_count w:grant_valid %u {%ci1:+[Q]}
yosys select -set keep w:walk_count.d %ci*
yosys delete c:* @keep %d
yosys delete -port x:* x:walk_count.q x:walk_count.d x:grant_valid.q x:fill_done x:reset %u %u %u %u %d
yosys opt_clean -purge
yosys rename walk_alloc reference
yosys design -stash reference

# ============================================================================
# Netlist: the cells between the registers
# ============================================================================

# The cone of the six D pins stops at every register output (QN, Q) and at
# the reset bypass cell, whose output is the inverse of the core reset that
# walk_alloc takes. The boundary cells become ports named after them.
foreach lib $cell_libs {
  yosys read_liberty -lib $lib
}
foreach lib $sram_libs {
  yosys read_liberty -lib $lib
}
yosys read_verilog $netlist
yosys hierarchy -top iriomote_mmu

yosys select -set ends c:u_alloc.walk_count*
yosys select -set next @ends {%ci1:+[D]} @ends %d
yosys select -set cone @next {%ci*:-[QN,Q]:u_core_reset_sync.u_bypass}
yosys select -set boundary @cone {%ci1:+[QN,Q,Y]} @cone %d c:u_core_reset_sync.u_bypass %u
set cone_cells [llength [names @cone c:* %i c:u_core_reset_sync.u_bypass %d]]
set top_ports [names x:* @cone %i]
yosys expose -evert @boundary
yosys delete c:* @cone %d
set ports [names x:*]

# Functional cell models replace the boxes of the cone
foreach lib $cell_libs {
  yosys read_liberty -overwrite -ignore_miss_func $lib
}
yosys hierarchy -top iriomote_mmu
yosys flatten -noscopeinfo
yosys hierarchy -top iriomote_mmu
yosys rename iriomote_mmu netlist

# ============================================================================
# Miter
# ============================================================================

# Each boundary port of the netlist is tied to the reference input that it
# stands for. A QN output holds the complement of its register, and the
# bypass cell gives the active-low reset.
set connections {}
set outputs {}
set unmapped {}
foreach port $ports {
  set port [lindex [split $port /] end]
  if {[regexp {^u_alloc\.walk_count\[(\d+)\]\S*\.QN$} $port -> bit]} {
    lappend connections "    .\\$port (~walk_count\[$bit\])"
  } elseif {[regexp {^u_alloc\.walk_count\[(\d+)\]\S*\.D$} $port -> bit]} {
    lappend connections "    .\\$port (netlist_next\[$bit\])"
    lappend outputs $bit
  } elseif {[regexp {^u_alloc\.grant_valid\[(\d+)\]\S*\.QN$} $port -> bit]} {
    lappend connections "    .\\$port (~grant_valid\[$bit\])"
  } elseif {[regexp {^g_port\[(\d+)\]\.u_port\.fill_done\S*\.QN$} $port -> bit]} {
    lappend connections "    .\\$port (~fill_done\[$bit\])"
  } elseif {$port eq "u_core_reset_sync.u_bypass.Y"} {
    lappend connections "    .\\$port (~reset)"
  } elseif {[regexp {\.(D|CLK|SE|SI|A1|A2|B1|B2)$} $port] || [string first . $port] < 0} {
    continue
  } else {
    lappend unmapped $port
  }
}

# A top port inside the cone, or a boundary cell of another kind, has no
# counterpart in the reference
set unmapped [concat $top_ports $unmapped]
if {[llength $unmapped] > 0 || [llength $outputs] != 6} {
  puts "WALK COUNT FAIL: [llength $outputs] of 6 D pins, boundary not mapped: [join $unmapped {, }]"
  exit 1
}

set miter [open $work/walk_count_miter.v w]
puts $miter "module walk_count_miter ("
puts $miter "  input  \[5:0\] walk_count,"
puts $miter "  input  \[[expr {$walkers - 1}]:0\] grant_valid,"
puts $miter "  input  \[7:0\] fill_done,"
puts $miter "  input        reset,"
puts $miter "  output       differ"
puts $miter ");"
puts $miter "  wire \[5:0\] reference_next;"
puts $miter "  wire \[5:0\] netlist_next;"
puts $miter "  reference u_reference ("
puts $miter "    .\\walk_count.q (walk_count),"
puts $miter "    .\\grant_valid.q (grant_valid),"
puts $miter "    .fill_done (fill_done),"
puts $miter "    .reset (reset),"
puts $miter "    .\\walk_count.d (reference_next)"
puts $miter "  );"
puts $miter "  netlist u_netlist ("
puts $miter [join $connections ",\n"]
puts $miter "  );"
puts $miter "  assign differ = reference_next != netlist_next;"
puts $miter "endmodule"
close $miter

# Unused netlist ports are dropped before the two are joined
yosys delete -port x:* x:*.QN x:u_alloc.walk_count*.D x:u_core_reset_sync.u_bypass.Y %u %u %d
yosys opt_clean -purge
yosys design -copy-from reference -as reference reference
yosys read_verilog $work/walk_count_miter.v
yosys hierarchy -top walk_count_miter
yosys flatten -noscopeinfo
yosys opt -fast

# ============================================================================
# Proof
# ============================================================================

# The counter is a 17-input sum built as an adder chain in the RTL and as a
# full-adder tree in the netlist, so the solver runs without a conflict limit
yosys tee -q -o $work/proof.txt sat -prove differ 0 -show-inputs -show reference_next,netlist_next

set file [open $work/proof.txt]
set proof [read $file]
close $file
if {[string first "no model found: SUCCESS" $proof] < 0} {
  puts "WALK COUNT FAIL: the next state of walk_count in $netlist differs from the RTL"
  foreach line [split $proof \n] {
    if {[regexp {^\s+\\(walk_count|grant_valid|fill_done|reset|reference_next|netlist_next)\s} $line]} {
      puts $line
    }
  }
  exit 1
}
puts "WALK COUNT PASS: the next state of walk_count\[5:0\] in $netlist ($cone_cells cells) equals the RTL for every state and input"
