# ============================================================================
# top7_hold_checked_reset.sed : hold_checked loses its reset
# ============================================================================

# Top mutant 7. The core reset reads as inactive for hold_checked, which
# then loads hold_valid && hold_valid_next in reset as well.
s/^      hold_checked <= 1'b0;$/      hold_checked <= hold_valid \&\& hold_valid_next;/
