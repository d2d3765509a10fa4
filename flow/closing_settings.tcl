# ============================================================================
# closing_settings.tcl : repair margins from the clock tree on
# ============================================================================

# Setup is repaired 10 ps past the target for the wires still to come.
set setup_margin         10

# Hold margins by parasitics
# Against sign-off, one hold endpoint in a hundred read 5 to 6 ps better on
# the placement estimate than after extraction, and none read more than
# 5.4 ps better on the flow's own extraction. The global routes are repaired
# to the target alone, since their error is larger (7 ps for one endpoint in
# a hundred), and the ECO after detailed routing pads what extraction leaves
# under its margin. That margin is 10 ps, since margins of 6 and 8 ps left
# +4.0 and +2.5 ps at sign-off on two netlists, a gap of up to 5.5 ps, and
# the rest covers the spread between runs.
set placed_hold_margin    5
set routed_hold_margin    0
set extracted_hold_margin 10

# Slew and load are repaired a fifth inside their limits after the hold
# buffers, since extraction read long nets slower than the global routes.
set slew_margin          20
set cap_margin           20

# The kit's default transition limit, in ps
set library_max_slew     320
