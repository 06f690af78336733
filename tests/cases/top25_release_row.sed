# ============================================================================
# top25_release_row.sed : last-extent release starts four rows high
# ============================================================================

# Top mutant 25. Bit 5 of the position is held at 1 where a release of the
# last extent loads the node address, so its row loop wraps through 61 rows.
s/^              node_address     <= shift_position\[8:3\];$/              node_address     <= shift_position[8:3] | 6'b000100;/
