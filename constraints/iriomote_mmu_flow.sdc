# ============================================================================
# iriomote_mmu_flow.sdc : layout constraints after placement
# ============================================================================

source constraints/iriomote_mmu_func.sdc

# Layout leaves scan_en free, so that the shift paths from each scan output
# to the next scan input are timed, and repaired for hold, at the functional
# period. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# scan_en carries an input delay on each clock, since it reaches both
# domains. It is static against the other domain's registers, so only the
# delay on a register's own clock binds.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks clk_noc]
# The same for the delay on the NoC clock into core registers.
set_false_path -from [get_clocks clk_noc]  -through [get_ports scan_en] -to [get_clocks clk_core]

# test_mode stays held at 0. It only bypasses the reset synchronizers, whose
# removal checks in shift are timed below.

# ----------------------------------------------------------------------------
# Reset pins in shift
# ----------------------------------------------------------------------------

# In shift, test_mode bypasses the reset synchronizers and each reset pin is
# driven in its own clock, where the synchronizer flip-flops keep a removal
# check of 46 ps at SS. Layout times each pin in its own clock, switching at
# the mean clock arrival as the shift constraints' minimum says, so that hold
# repair meets that check.
unset_path_exceptions -hold -from $reset_pins
set_input_delay {*}$core_outside -min 0 [get_ports rst_core_n]
set_input_delay {*}$noc_outside  -min 0 [get_ports rst_noc_n]

# Into the other clock each pin stays an asynchronous crossing without a
# hold check.
set_false_path -hold -from [get_ports rst_core_n] -to [get_clocks clk_noc]
# The same for rst_noc_n into the core side.
set_false_path -hold -from [get_ports rst_noc_n]  -to [get_clocks clk_core]
