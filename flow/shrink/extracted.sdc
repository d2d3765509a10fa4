# ============================================================================
# extracted.sdc : layout constraints over the routed database's extraction
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick while they are read. Over a database without
# parasitics that pick is made on arrivals without wires. On the shrink it
# fell on a register whose extracted arrival is 7.9 ps before the mean at
# FF, and the hold ECO padded about 180 port paths for the difference. The
# shrink's routed stages therefore read their database's extraction before
# the constraints, as sign-off does.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ROUTED_SPEF)
}

source $::env(SDC_LAYOUT)
