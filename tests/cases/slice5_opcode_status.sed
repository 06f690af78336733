# ============================================================================
# slice5_opcode_status.sed : status bit 2 of the record check stuck at 0
# ============================================================================

# Slice mutant 5, which the bench catches. A lookup with opcode 2 or 3
# returns status 0 (grant read) in place of 4.
s/^      status = LookupOpcode;$/      status = 3'd0;/
