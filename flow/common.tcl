# ============================================================================
# common.tcl : libraries, constraints and stage I/O for the flow
# ============================================================================

set design    iriomote_mmu
set flow_dir  $::env(FLOW_DIR)
set platform  $::env(PLATFORM_DIR)
set lib_dir   $platform/lib/NLDM
set func_sdc  $::env(SDC_FUNC)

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

# Cells that a stage adds take their supplies from the grid's rules first
proc save_stage {stage} {
  global flow_dir
  global_connect
  file mkdir [file dirname $flow_dir/$stage]
  write_db  $flow_dir/$stage.odb
  write_def $flow_dir/$stage.def
}
