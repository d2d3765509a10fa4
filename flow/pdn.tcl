# ============================================================================
# pdn.tcl : power grid from the M1 rails to the M7 pins
# ============================================================================

# Supply pins of cells, taps and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M7 is the top supply layer and carries the block pins, which the chip's
# M8 straps cross.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M7

add_pdn_stripe -grid core_grid -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core_grid -layer M6 -width $m6_width -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core_grid -layer M7 -width $m7_width -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]

add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# The default via array between M6 and M7 spaces its cuts closer than the
# V6 rule allows.
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch $v6_cut_pitch

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# Every SRAM stands upright, so its M4 supply pins run east to west and the
# core grid's M5 straps cross them. Only the vias are added here.
define_pdn_grid -name sram_grid -macro -cells [list $tlb_ram_master $cache_ram_master] -halo $macro_halo
add_pdn_connect -grid sram_grid -layers {M4 M5}

pdngen
