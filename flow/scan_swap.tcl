# ============================================================================
# scan_swap.tcl : scan flip-flops in place of plain ones
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

load_stage 2_floorplan/$design

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Flip-flops
# ----------------------------------------------------------------------------

# ASAP7's scan flip-flop takes the pins of the plain one (D, CLK, QN) and adds
# SI and SE, so each is made anew under the old name. The reset synchronizers
# use a flip-flop with an asynchronous clear, which has no scan twin, and
# stay as they are. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)_ASAP7_75t_(\w+)$} $master_name -> plain vt]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twin $plain]_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Clock gates made by synthesis have SE tied low. Scan shift must clock every
# flip-flop, so SE joins scan_en.
set rejoined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr rejoined
}

# Tie cells left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set tie_net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      set tie_net [$iterm getNet]
    }
  }
  if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
  }
}

puts "scan flip-flops: $swapped, clock gates joined to scan_en: $rejoined"

save_stage 3_place/3_1_scan_swap
