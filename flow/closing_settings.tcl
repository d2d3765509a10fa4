# ============================================================================
# closing_settings.tcl : repair margins from the clock tree on
# ============================================================================

# Setup is repaired 10 ps past the target for the wires still to come, and
# hold 8 ps past it, since the extracted fast corner reads a little worse.
set setup_margin         10
set hold_margin          8
