# ============================================================================
# slice2_stale_node_address.sed : engine loads the row address on failure
# ============================================================================

# Slice mutant 2. The node address takes the release branch of Dispatch
# even when the status is not done, as if the status test were 0 for it.
/^        Dispatch: begin$/a\
          if (is_release \&\& (10'(shift_position) == count_less_one)) begin\
            node_address <= shift_position[8:3];\
          end
