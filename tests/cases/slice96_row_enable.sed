# ============================================================================
# slice96_row_enable.sed : node RAM enabled again after the last row
# ============================================================================

# Slice mutant 96, which the bench catches. The last-row test of RowWrite
# reads as 0 for the node RAM enable, so the RAM is enabled once more.
/^          if (node_address == final_row) begin$/i\
          node_enable <= 1'b1;
