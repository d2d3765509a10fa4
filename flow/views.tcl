# ============================================================================
# views.tcl : hand-off views of one routed revision
# ============================================================================

# FLOW_DIR names the revision's folder (build/flow for the base, build/shrink
# for the narrowed outline), and VIEW the view to make.
source flow/common.tcl
source flow/settings.tcl

set views_dir $flow_dir/7_views
file mkdir $views_dir
set kind      [lindex $::env(VIEW) 0]
set arguments [lrange $::env(VIEW) 1 end]

# Library tag and extraction model of each corner. The ASAP7 rules hold a
# single model, so every corner is extracted with it, as in sign-off.
set corner_tag   {slow SS typical TT fast FF}
set corner_model {slow 0 typical 0 fast 0}

proc read_corner_liberty {tag {options {}}} {
  global lib_dir
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$options $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$options $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty {*}$options $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$options $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty {*}$options $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty {*}$options $lib_dir/fakeram_256x128.lib
  read_liberty {*}$options $lib_dir/fakeram_256x64.lib
}

# ----------------------------------------------------------------------------
# Parasitics of one corner
# ----------------------------------------------------------------------------

# Extracted as in the final stage, from the final database, which is not
# written back.
if {$kind eq "spef"} {
  set corner [lindex $arguments 0]
  read_corner_liberty [dict get $corner_tag $corner]
  read_db $flow_dir/6_final/$design.odb
  define_process_corner -ext_model_index [dict get $corner_model $corner] $corner
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $views_dir/${design}_$corner.spef
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session, since with several loaded the fast model takes the
# slow corner's clock-to-output. The SDC has no driving cell, which the model
# would otherwise count into every arc from the clock port.
if {$kind eq "liberty"} {
  set corner [lindex $arguments 0]
  read_corner_liberty [dict get $corner_tag $corner]
  read_db $flow_dir/6_final/$design.odb

  # The parasitics go in ahead of the SDC, whose port budgets take the mean
  # clock arrival, and again after it, since a load that the SDC sets after
  # the first read is timed wrongly until they are read again.
  read_spef $views_dir/${design}_$corner.spef
  set ::clock_tree_built 1
  read_sdc $views_dir/views.sdc
  set_propagated_clock [all_clocks]
  read_spef $views_dir/${design}_$corner.spef

  write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$kind eq "abstract"} {
  read_db $flow_dir/6_final/$design.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}

# ----------------------------------------------------------------------------
# Constraints of one mode, with the reference pins of the routed tree
# ----------------------------------------------------------------------------

# The reference pin of each port budget is the register whose clock arrival
# lies nearest the mean at both SS and FF, with the extracted wires.
if {$kind eq "sdc"} {
  set mode [lindex $arguments 0]
  define_corners slow fast
  foreach corner {slow fast} {
    read_corner_liberty [dict get $corner_tag $corner] [list -corner $corner]
  }
  read_db $flow_dir/6_final/$design.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $views_dir/${design}_$corner.spef
  }
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$mode.sdc
  write_sdc $views_dir/${design}_$mode.sdc
}

# ----------------------------------------------------------------------------
# Read-back of every view
# ----------------------------------------------------------------------------

# Each view is read by the timer on the final netlist, and a view that is
# missing, empty or unreadable, or that does not match the netlist, stops
# the check. The arguments are the corners made.
proc view_failed {message} {
  puts "FAIL $message"
  exit 1
}

if {$kind eq "check"} {
  set corners $arguments

  # Presence
  set names [list $design.gds $design.lef $design.v ${design}_func.sdc ${design}_shift.sdc]
  foreach corner $corners {
    lappend names ${design}_$corner.spef ${design}_$corner.lib
  }
  foreach name $names {
    set path $views_dir/$name
    if {![file exists $path] || [file size $path] == 0} {
      view_failed "$path is missing or empty"
    }
    puts [format "%-32s %12d bytes" $name [file size $path]]
  }

  # Netlist
  read_physical_views
  read_timing_views
  read_verilog $views_dir/$design.v
  link_design $design
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    lappend ports [$bterm getName]
  }
  set port_count [llength $ports]
  if {!$port_count || ![llength [$block getInsts]]} {
    view_failed "netlist has no ports or no cells"
  }

  # Parasitics
  # A driver left without parasitics passes only where its net has no load,
  # as on the SRAM read bits and tie cells that no logic reads.
  foreach corner $corners {
    read_spef -name $corner $views_dir/${design}_$corner.spef
    sta::redirect_string_begin
    report_parasitic_annotation -name $corner -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
      view_failed "no parasitic annotation report for ${design}_$corner.spef"
    }
    set loaded {}
    foreach line [split $report \n] {
      if {![string match " *" $line]} {
        continue
      }
      set driver [string trim $line]
      set net [get_nets -quiet -of_objects [get_pins $driver]]
      if {$net in {"" NULL}} {
        continue
      }
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          || [llength [get_ports -quiet -of_objects $net]]} {
        lappend loaded $driver
      }
    }
    if {[llength $loaded]} {
      view_failed "${design}_$corner.spef has no parasitics for the loaded drivers $loaded"
    }
    puts "  $unannotated drivers without a load and without parasitics"
  }

  # Constraints
  foreach mode {func shift} {
    set path $views_dir/${design}_$mode.sdc
    read_sdc $path
    set file [open $path]
    set text [read $file]
    close $file
    foreach clock {clk_core clk_noc} {
      if {![string match "*create_clock -name $clock *" $text]} {
        view_failed "$path does not define $clock"
      }
    }
    if {![string match "*-reference_pin*" $text]} {
      view_failed "$path has no reference pin of the routed tree"
    }
  }

  # Timing models
  foreach corner $corners {
    set path $views_dir/${design}_$corner.lib
    read_liberty $path
    set cell [get_lib_cells -quiet ${design}_$corner/$design]
    if {$cell eq ""} {
      view_failed "$path holds no cell $design"
    }
    foreach port $ports {
      if {[$cell find_liberty_port $port] eq "NULL"} {
        view_failed "$path has no pin $port"
      }
    }
  }

  # Abstract
  read_lef $views_dir/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    view_failed "$design.lef holds no macro $design"
  }
  set signal_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend signal_pins [$mterm getName]
    }
  }
  if {[lsort $signal_pins] ne [lsort $ports]} {
    view_failed "$design.lef pins differ from the netlist ports"
  }
  puts [format "%-32s %12.3f x %.3f um" "abstract" \
    [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  puts "views read back: $port_count ports, corners $corners"
}
