# ============================================================================
# scan_bad_cut.sed : netlist with one scan input cut
# ============================================================================

# The interrupt register's SI tied low, so its chain is broken there
/ \\u_cfg\.cfg_fault_irq\$/,/;/s/\.SI([^)]*)/.SI(1'b0)/
