# ============================================================================
# views.tcl : hand-off views of the routed block
# ============================================================================

source flow/common.tcl
source flow/settings.tcl

set views_dir $flow_dir/7_views
file mkdir $views_dir
lassign $::env(VIEW) kind argument

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session, since with several loaded the fast model takes the
# slow corner's clock-to-output. The SDC has no driving cell, which the model
# would otherwise count into every arc from the clock port.
if {$kind eq "liberty"} {
  set tag [dict get {slow SS fast FF} $argument]
  foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeram_256x64.lib
  read_db $flow_dir/6_final/$design.odb
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_spef $flow_dir/6_final/$design.spef
  write_timing_model -library_name ${design}_$argument $views_dir/${design}_$argument.lib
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

if {$kind eq "sdc"} {
  read_timing_views
  read_db $flow_dir/6_final/$design.odb
  set ::clock_tree_built 1
  read_sdc constraints/${design}_$argument.sdc
  write_sdc $views_dir/${design}_$argument.sdc
}
