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

# test_mode stays held at 0. It only bypasses the reset synchronizers, and
# the reset pins that it passes have no hold check.
