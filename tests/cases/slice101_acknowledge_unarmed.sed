# ============================================================================
# slice101_acknowledge_unarmed.sed : acknowledge follows the request
# ============================================================================

# Slice mutant 101. The held acknowledge reads as 1 in its last branch, so
# acknowledge follows request_seen whether or not the core side is armed.
/^        acknowledge <= 1'b0;$/a\
      end else begin\
        acknowledge <= 1'b1;
