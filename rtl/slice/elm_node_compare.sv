// ============================================================================
// elm_node_compare.sv : seven-key compare against a lookup key
// ============================================================================

module elm_node_compare
  import elm_slice_pkg::*;
(
  input  tree_key_t                 lookup_key,
  input  tree_key_t [NodeSlots-1:0] node_key,
  input  logic      [NodeSlots-1:0] node_valid,
  output logic      [NodeSlots-1:0] not_above
);

  // Written as a balanced tree of less-than and equal terms, because the
  // leaf-parent keys arrive late from the node RAM
  function automatic logic key_not_above(tree_key_t key, tree_key_t lookup);
    logic [63:0] less;
    logic [63:0] equal;
    less                = '0;
    equal               = '1;
    less[KeyWidth-1:0]  = ~key & lookup;
    equal[KeyWidth-1:0] = ~(key ^ lookup);
    for (int width = 64; width > 1; width = width / 2) begin
      for (int pair = 0; pair < width / 2; pair++) begin
        less[pair]  = less[2*pair+1] | (equal[2*pair+1] & less[2*pair]);
        equal[pair] = equal[2*pair+1] & equal[2*pair];
      end
    end
    return less[0] | equal[0];
  endfunction

  // A slot takes part only when valid, since the maximum key is legal
  always_comb begin
    for (int slot = 0; slot < NodeSlots; slot++) begin
      not_above[slot] = node_valid[slot] & key_not_above(node_key[slot], lookup_key);
    end
  end

endmodule
