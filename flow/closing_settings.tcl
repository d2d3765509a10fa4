# ============================================================================
# closing_settings.tcl : repair margins from the clock tree on
# ============================================================================

# Setup is repaired 10 ps past the target for the wires still to come. Hold
# is repaired 22 ps past it, since the extracted fast corner reads lower,
# most on long input wires. A margin of 8 ps left 5 ps after extraction, and
# 22 ps leaves 13 ps, where sign-off is to keep 10 to 15 ps.
set setup_margin         10
set hold_margin          22

# Slew and load are repaired a fifth inside their limits after the hold
# buffers, since extraction read long nets slower than the global routes.
set slew_margin          20
set cap_margin           20
