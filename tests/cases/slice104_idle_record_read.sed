# ============================================================================
# slice104_idle_record_read.sed : low record RAM enabled without a lookup
# ============================================================================

# Slice mutant 104. branch_valid reads as 1 in the low RAM enable, so the
# low record RAM is read in every cycle whose branch row is below 32.
s/^  assign record_enable\[0\] = branch_valid & ~branch_row\[5\];$/  assign record_enable[0] = ~branch_row[5];/
