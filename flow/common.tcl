# ============================================================================
# common.tcl : libraries, constraints and stage I/O for the flow
# ============================================================================

set design    iriomote_mmu
set flow_dir  $::env(FLOW_DIR)
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set func_sdc  $::env(SDC_FUNC)
set flow_sdc  $::env(SDC_FLOW)

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------

proc read_physical_views {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram_256x64.lef
}

# ----------------------------------------------------------------------------
# Timing views at SS, the SRAMs last since their unit is ns
# ----------------------------------------------------------------------------

proc read_timing_views {} {
  global lib_dir
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib
}

# ----------------------------------------------------------------------------
# Timing views at SS and FF, for the stages from the clock tree on
# ----------------------------------------------------------------------------

# Setup binds at the slow corner and hold at the fast one. The SRAMs have a
# typical view only, which both corners share.
proc read_corner_views {{corners {slow fast}}} {
  global lib_dir
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS fast FF} $corner]
    foreach vt {RVT LVT SLVT} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
    read_liberty -corner $corner $lib_dir/fakeram_256x64.lib
  }
}

# ----------------------------------------------------------------------------
# Wires and cells in use
# ----------------------------------------------------------------------------

proc set_layout_rules {} {
  global platform
  source $platform/setRC.tcl

  # Clock nets are routed on M5 and above, whose resistance is far below the
  # platform's clock estimate.
  set_wire_rc -clock -layer M5

  set_routing_layers -signal M2-M7 -clock M4-M7

  # The fractional-drive cells crowd the pins of a row, and DFFHQx4 has no
  # scan twin.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
}

# ----------------------------------------------------------------------------
# Stage input and output
# ----------------------------------------------------------------------------

proc load_stage {stage} {
  global flow_dir func_sdc
  read_timing_views
  read_db $flow_dir/$stage.odb
  read_sdc $func_sdc
  set_layout_rules
}

# test_mode is held at 0 by case analysis, which leaves its own nets with no
# slew in the layout's timing. Sign-off judges their slew in both modes, so
# slew and load are counted and repaired with the hold released.
proc with_test_mode_free {script} {
  unset_case_analysis [get_ports test_mode]
  set result [uplevel 1 $script]
  set_case_analysis 0 [get_ports test_mode]
  return $result
}

# A stage from the clock tree on reads both corners and the layout SDC. Once
# the tree stands, the port budgets count from its mean arrival.
proc read_layout_constraints {tree_built} {
  global flow_sdc
  set ::clock_tree_built $tree_built
  read_sdc $flow_sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_layout_rules
}

proc load_closing_stage {stage tree_built} {
  global flow_dir
  read_corner_views
  read_db $flow_dir/$stage.odb
  read_layout_constraints $tree_built
}

# Extraction of the routed wires, read for every corner of the session. It
# goes on through shorts and opens, which the router's report counts.
#
# A routed stage extracts ahead of its constraints, since the SDC picks the
# port budgets' reference register while it is read, and without wires it
# picked one up to 8 ps off the extracted mean arrival at FF.
proc extract_corners {spef_file} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
  write_spef $spef_file
  foreach corner [sta::scenes] {
    read_spef -corner [$corner name] $spef_file
  }
}

# Cells that a stage adds take their supplies from the grid's rules first
proc save_stage {stage} {
  global flow_dir
  global_connect
  file mkdir [file dirname $flow_dir/$stage]
  write_db  $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
}
