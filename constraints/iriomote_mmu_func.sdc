# ============================================================================
# iriomote_mmu_func.sdc : functional mode, times in ps, loads in fF
# ============================================================================

# The core clock's period: 1111 ps (900 MHz) for release 1.0's revisions.
# The 1.0 GHz grade's build and sign-off set CORE_PERIOD_PS = 1000 in the
# environment; nothing else of the constraints differs between the grades.
set core_period 1111
if {[info exists ::env(CORE_PERIOD_PS)]} {
  set core_period $::env(CORE_PERIOD_PS)
}
set noc_period  1000

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_noc  -period $noc_period  [get_ports clk_noc]

set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_noc]
set_clock_uncertainty -hold   8 [get_clocks {clk_core clk_noc}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds scan shift off, so every scan flip-flop loads D and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Functional mode keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment and on-chip variation
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM models have a typical view only, so they take twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port budgets, from the mean clock arrival at the registers
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set noc_outside  [at_mean_arrival clk_noc]

# Translation ports (clk_core)
set xl_inputs  [get_ports -filter "direction == input"  xl_*]
set xl_outputs [get_ports -filter "direction == output" xl_*]
set_input_delay  {*}$core_outside -max 445 $xl_inputs
set_input_delay  {*}$core_outside -min   0 $xl_inputs
set_output_delay {*}$core_outside -max 445 $xl_outputs
set_output_delay {*}$core_outside -min   0 $xl_outputs

# Configuration link and fault interrupt (clk_core)
set cfg_inputs  [get_ports -filter "direction == input"  cfg_*]
set cfg_outputs [get_ports -filter "direction == output" cfg_*]
set_input_delay  {*}$core_outside -max 610 $cfg_inputs
set_input_delay  {*}$core_outside -min   0 $cfg_inputs
set_output_delay {*}$core_outside -max 610 $cfg_outputs
set_output_delay {*}$core_outside -min   0 $cfg_outputs

# AXI4 read port (clk_noc)
set axi_inputs  [get_ports -filter "direction == input"  axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay  {*}$noc_outside  -max 500 $axi_inputs
set_input_delay  {*}$noc_outside  -min   0 $axi_inputs
set_output_delay {*}$noc_outside  -max 500 $axi_outputs
set_output_delay {*}$noc_outside  -min   0 $axi_outputs

# Scan chains 0 to 14 (clk_core) and 15 (clk_noc), at 30% of the period
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.30 * $core_period}]
set noc_scan_budget  [expr {0.30 * $noc_period}]
set_input_delay  {*}$core_outside -max $core_scan_budget [get_ports $core_scan_in]
set_input_delay  {*}$core_outside -min 0                 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max $core_scan_budget [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0                 [get_ports $core_scan_out]
set_input_delay  {*}$noc_outside  -max $noc_scan_budget  [get_ports {scan_in[15]}]
set_input_delay  {*}$noc_outside  -min 0                 [get_ports {scan_in[15]}]
set_output_delay {*}$noc_outside  -max $noc_scan_budget  [get_ports {scan_out[15]}]
set_output_delay {*}$noc_outside  -min 0                 [get_ports {scan_out[15]}]

# Scan enable and test mode reach both domains
set test_controls [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -max $core_scan_budget           $test_controls
set_input_delay  {*}$core_outside -min 0                           $test_controls
set_input_delay  {*}$noc_outside  -max $noc_scan_budget -add_delay $test_controls
set_input_delay  {*}$noc_outside  -min 0                -add_delay $test_controls

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The reset pins are asynchronous. They clear the reset synchronizers, and the
# test-mode bypass in each synchronizer, held off here, still leaves a timing
# arc from each pin to the synchronous resets that the timer cannot cut. Every
# path from a pin is bounded to one NoC period.
set reset_pins [get_ports {rst_core_n rst_noc_n}]
set_max_delay  $noc_period -ignore_clock_latency -from $reset_pins
# An asynchronous reset pin has no hold check.
set_false_path -hold -from $reset_pins

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# Synthesis keeps the units as modules and joins their names with a slash,
# while layout and sign-off read the flat netlist, whose names hold dots.
# Each query takes the flat names and falls back to the others.
proc unit_objects {query patterns} {
  set found [$query -quiet $patterns]
  if {![llength $found]} {
    set found [$query [string map {. /} $patterns]]
  }
  return $found
}

# The clocks are asynchronous, and every crossing lies in the AXI read port.
set core_pointers [unit_objects get_cells {u_axi.ar_write_gray* u_axi.r_read_gray*}]
set noc_pointers  [unit_objects get_cells {u_axi.r_write_gray* u_axi.ar_read_gray*}]
set noc_samplers  [unit_objects get_pins  {u_axi.u_ar_write_sync.stage1*/D u_axi.u_r_read_sync.stage1*/D}]
set core_samplers [unit_objects get_pins  {u_axi.u_r_write_sync.stage1*/D u_axi.u_ar_read_sync.stage1*/D}]
set ar_words      [unit_objects get_cells u_axi.ar_memory*]
set r_words       [unit_objects get_cells u_axi.r_memory*]

# Gray pointers into the first synchronizer stages. One bit changes at a
# time, and the bound of one NoC period keeps the bits of a pointer within
# one sample of each other.
set_max_delay  $noc_period -ignore_clock_latency -from $core_pointers -to $noc_samplers
# The same bound for the pointers into the core side.
set_max_delay  $noc_period -ignore_clock_latency -from $noc_pointers  -to $core_samplers
# A first synchronizer stage may sample a changing pointer, so it has no hold check.
set_false_path -hold -from $core_pointers -to $noc_samplers
# The same for the first stages on the core side.
set_false_path -hold -from $noc_pointers  -to $core_samplers

# FIFO words are read in the other clock only after the written pointer has
# passed two synchronizer stages there. A bound of one NoC period lets each
# word settle before the pointer can show it.
set_max_delay  $noc_period -ignore_clock_latency -from $ar_words -to [get_clocks clk_noc]
# The same bound for the response words read on the core side.
set_max_delay  $noc_period -ignore_clock_latency -from $r_words  -to [get_clocks clk_core]
# A word stays unchanged while its entry can be read, so it has no hold check.
set_false_path -hold -from $ar_words -to [get_clocks clk_noc]
# The same for the response words.
set_false_path -hold -from $r_words  -to [get_clocks clk_core]
