# ============================================================================
# slice6_top96_pending_request.sed : pending access never raises its request
# ============================================================================

# Slice mutant 6 and top mutant 96. The request loaded when a pending access
# sees the old acknowledge low reads as 0, so the access is dropped.
s/^          request <= 1'b1;$/          request <= 1'b0;/
