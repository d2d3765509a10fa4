# ============================================================================
# synth.tcl : gatesyn synthesis of iriomote_mmu at the SS corner
# ============================================================================
#
# gatesyn tools/synth.tcl OUT_DIR NUM_WALKERS THREADS SDC RTL_FILES..

lassign $argv out_dir num_walkers threads sdc_file
set rtl_files [lrange $argv 4 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells at SS, RVT first for the time unit, then LVT and SLVT. The
# SRAM views come last, since their unit is ns.
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram_256x64.lef

# Cells left out
# The fractional-drive cells crowd the pins of a row. Scan flip-flops are
# swapped in by the layout flow, and clock gates are ICGx1 alone. DFFHQx4 has
# no scan twin, and the design has no latch or falling-edge register.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  SDF*
  ICGx2*
  ICGx3*
  ICGx4*
  ICGx5*
  ICGx6*
  ICGx8*
  DFFHQx4*
  DFFLQ*
  DHL*
  DLL*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top iriomote_mmu -parameter NUM_WALKERS=$num_walkers {*}$rtl_files
set_reset_inputs {rst_core_n rst_noc_n}

# Units are kept only to name their cells, and logic is optimized across
# their borders.
set_keep_hierarchy -all -across

# Registers keep their names and polarity, so that the sign-off RTL check and
# the equivalence check pair them one to one.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Clock gates replace the enable multiplexers of register groups. Their SE
# pins are joined to scan_en after synthesis.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Build and write
# ----------------------------------------------------------------------------

file mkdir $out_dir
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/hints

report_results                > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat       > $out_dir/cell_usage.rpt
report_checks -path_count 20  > $out_dir/checks.rpt
write_netlist -flat -paths $out_dir/iriomote_mmu.v
