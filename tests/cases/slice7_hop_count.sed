# ============================================================================
# slice7_hop_count.sed : passed request keeps its hop count
# ============================================================================

# Slice mutant 7, which the bench catches. Bit 0 of the decrement is
# inverted, so a request passed on keeps its hop count.
s/^        flit\[40:37\] <= in_hop - 4'd1;$/        flit[40:37] <= in_hop - 4'd0;/
