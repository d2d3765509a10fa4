# ============================================================================
# spares_bad_open_input.sed : one spare input taken off its tie net
# ============================================================================

# The B input of group 7's NAND2 left open
s/ ( spare_g07_nand2 B )//
