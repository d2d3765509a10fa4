# ============================================================================
# iriomote_mmu_shift.sdc : scan shift mode, times in ps, loads in fF
# ============================================================================

set core_period 10000
set noc_period  10000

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

# Shift mode loads every scan flip-flop from SI and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# Shift mode takes the resets straight from the pins, past the synchronizers.
set_case_analysis 1 [get_ports test_mode]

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
# Port budgets: every port at 30% of the period of its clock
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set noc_outside  [at_mean_arrival clk_noc]

set core_budget [expr {0.30 * $core_period}]
set noc_budget  [expr {0.30 * $noc_period}]

# Ports of the NoC side: the AXI port, its reset and scan chain 15
set noc_inputs  [concat [get_ports -filter "direction == input"  axi_*] [get_ports {rst_noc_n scan_in[15]}]]
set noc_outputs [concat [get_ports -filter "direction == output" axi_*] [get_ports {scan_out[15]}]]

# Ports of the core side: everything else but the clocks and test controls
set core_inputs  {}
set core_outputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni [concat [lmap noc $noc_inputs {get_full_name $noc}] scan_en test_mode]} {
    lappend core_inputs $port
  }
}
foreach port [all_outputs] {
  if {[get_full_name $port] ni [lmap noc $noc_outputs {get_full_name $noc}]} {
    lappend core_outputs $port
  }
}

set_input_delay  {*}$core_outside -max $core_budget $core_inputs
set_input_delay  {*}$core_outside -min 0            $core_inputs
set_output_delay {*}$core_outside -max $core_budget $core_outputs
set_output_delay {*}$core_outside -min 0            $core_outputs
set_input_delay  {*}$noc_outside  -max $noc_budget  $noc_inputs
set_input_delay  {*}$noc_outside  -min 0            $noc_inputs
set_output_delay {*}$noc_outside  -max $noc_budget  $noc_outputs
set_output_delay {*}$noc_outside  -min 0            $noc_outputs

# Scan enable and test mode reach both domains
set test_controls [get_ports {scan_en test_mode}]
set_input_delay  {*}$core_outside -max $core_budget           $test_controls
set_input_delay  {*}$core_outside -min 0                      $test_controls
set_input_delay  {*}$noc_outside  -max $noc_budget -add_delay $test_controls
set_input_delay  {*}$noc_outside  -min 0           -add_delay $test_controls

# ----------------------------------------------------------------------------
# Reset pins into the other clock
# ----------------------------------------------------------------------------

# Each reset pin is timed against its own clock above, but it also clears
# the link reset synchronizer of the other clock and, past its bypass, that
# side's link reset. The clocks are asynchronous, so these paths are
# crossings like the functional ones. Each is bounded to one period of the
# clock that it reaches.
set_max_delay  $core_period -ignore_clock_latency -from [get_ports rst_noc_n]  -to [get_clocks clk_core]
# The same bound for rst_core_n into the NoC side.
set_max_delay  $noc_period  -ignore_clock_latency -from [get_ports rst_core_n] -to [get_clocks clk_noc]
# An asynchronous crossing has no removal or hold check.
set_false_path -hold -from [get_ports rst_noc_n]  -to [get_clocks clk_core]
# The same for rst_core_n into the NoC side.
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_noc]

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

# The clocks stay asynchronous in shift, and no chain crosses between them.
# The functional crossings of the AXI read port are bounded to one period.
set core_pointers [get_cells {u_axi.ar_write_gray* u_axi.r_read_gray*}]
set noc_pointers  [get_cells {u_axi.r_write_gray* u_axi.ar_read_gray*}]
set noc_samplers  [get_pins  {u_axi.u_ar_write_sync.stage1*/D u_axi.u_r_read_sync.stage1*/D}]
set core_samplers [get_pins  {u_axi.u_r_write_sync.stage1*/D u_axi.u_ar_read_sync.stage1*/D}]
set ar_words      [get_cells u_axi.ar_memory*]
set r_words       [get_cells u_axi.r_memory*]

# Gray pointers into the first synchronizer stages, bounded so that the bits
# of a pointer arrive within one sample of each other.
set_max_delay  $noc_period  -ignore_clock_latency -from $core_pointers -to $noc_samplers
# The same bound for the pointers into the core side.
set_max_delay  $core_period -ignore_clock_latency -from $noc_pointers  -to $core_samplers
# A first synchronizer stage may sample a changing pointer, so it has no hold check.
set_false_path -hold -from $core_pointers -to $noc_samplers
# The same for the first stages on the core side.
set_false_path -hold -from $noc_pointers  -to $core_samplers

# FIFO words are read in the other clock only after the written pointer has
# passed two synchronizer stages there, so one period lets them settle.
set_max_delay  $noc_period  -ignore_clock_latency -from $ar_words -to [get_clocks clk_noc]
# The same bound for the response words read on the core side.
set_max_delay  $core_period -ignore_clock_latency -from $r_words  -to [get_clocks clk_core]
# A word stays unchanged while its entry can be read, so it has no hold check.
set_false_path -hold -from $ar_words -to [get_clocks clk_noc]
# The same for the response words.
set_false_path -hold -from $r_words  -to [get_clocks clk_core]
