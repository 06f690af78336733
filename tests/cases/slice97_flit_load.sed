# ============================================================================
# slice97_flit_load.sed : slice flit register loads without valid
# ============================================================================

# Slice mutant 97. ring_in_valid reads as 1 where the flit register loads,
# so the register follows ring_in_data in every cycle that is not waiting.
s/^    end else if (ring_in_valid) begin$/    end else if (1'b1) begin/
