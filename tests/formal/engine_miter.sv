// ============================================================================
// engine_miter.sv : update engine against its mutant
// ============================================================================

module engine_miter
  import elm_slice_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      su_valid,
  input  logic [83:0]               su_data,
  input  logic                      lk_valid,
  input  logic                      probe_done,
  input  logic [8:0]                probe_position,
  input  logic                      probe_hit,
  input  tree_key_t                 probe_floor,
  input  logic [21:0]               probe_last,
  input  logic [5:0]                probe_generation,
  input  logic [11:0]               probe_tag_handle,
  input  tree_key_t [NodeSlots-1:0] node_keys,
  input  extent_record_t            record_low,
  input  extent_record_t            record_high,
  input  tree_key_t                 key_read_data
);

  `define SAME(name) (u_original.name == u_mutant.name)

  // ==========================================================================
  // Both copies on the same inputs
  // ==========================================================================

  // The RAMs, tree registers and lookup pipeline are cut away and their
  // outputs are shared free inputs. That stands for the whole slice because
  // every engine output that drives them is asserted equal below.
  elm_update_engine u_original (
    .clk, .rst, .su_valid, .su_data, .lk_valid, .probe_done, .probe_position,
    .probe_hit, .probe_floor, .probe_last, .probe_generation, .probe_tag_handle,
    .node_keys, .record_low, .record_high, .key_read_data
  );

  elm_update_engine_mutant u_mutant (
    .clk, .rst, .su_valid, .su_data, .lk_valid, .probe_done, .probe_position,
    .probe_hit, .probe_floor, .probe_last, .probe_generation, .probe_tag_handle,
    .node_keys, .record_low, .record_high, .key_read_data
  );

  // ==========================================================================
  // One common start state
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  logic same_state;
  logic same_address;

  assign same_state = `SAME(state) && `SAME(timer) && `SAME(update)
                   && `SAME(base_position) && `SAME(base_hit) && `SAME(base_floor)
                   && `SAME(base_record_last) && `SAME(base_record_generation)
                   && `SAME(base_record_tag_handle) && `SAME(last_position)
                   && `SAME(last_hit) && `SAME(status) && `SAME(shift_position)
                   && `SAME(neighbour_key) && `SAME(node_data) && `SAME(carry_key)
                   && `SAME(record_pointer) && `SAME(move_bank) && `SAME(sequence_number)
                   && `SAME(su_ready) && `SAME(stall) && `SAME(sd_valid) && `SAME(sd_data)
                   && `SAME(ram_owner) && `SAME(node_enable) && `SAME(node_write)
                   && `SAME(record_enable) && `SAME(record_write)
                   && `SAME(neighbour_select) && `SAME(count) && `SAME(last_status);

  assign same_address = `SAME(node_address);

  always_comb begin
    if (!started) begin
      assume (same_state && same_address);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The node address reaches the node RAM, whose pins are idle while its
  // chip enable is low, and the tree registers, which load only on key_write
  always_comb begin
    assert (`SAME(su_ready) && `SAME(sd_valid) && `SAME(sd_data) && `SAME(stall));
    assert (`SAME(probe_valid) && `SAME(probe_key));
    assert (`SAME(marker_valid) && `SAME(marker_data));
    assert (`SAME(ram_owner) && `SAME(node_enable) && `SAME(node_write) && `SAME(node_data));
    assert (!u_original.node_enable || `SAME(node_address));
    assert (`SAME(record_address) && `SAME(record_enable) && `SAME(record_write)
            && `SAME(record_data));
    assert (`SAME(key_write) && `SAME(key_read_select));
    assert (!u_original.key_write || (`SAME(key_write_row) && `SAME(key_write_data)));
    assert (`SAME(valid_write) && `SAME(valid_count));
    assert (`SAME(extent_count) && `SAME(busy) && `SAME(last_status));
  end

  // ==========================================================================
  // Induction helpers
  // ==========================================================================

  // State codes in the order of the engine's own enumeration
  localparam logic [3:0] RowRead  = 4'd11;
  localparam logic [3:0] RowBuild = 4'd12;
  localparam logic [3:0] RowWrite = 4'd13;

  // Only the node address can part, and only outside the row loop
  logic in_row_loop;

  assign in_row_loop = (u_original.state == RowRead)
                    || (u_original.state == RowBuild)
                    || (u_original.state == RowWrite);

  always_comb begin
    assert (same_state);
    assert (!in_row_loop || same_address);
    if (started) begin
      assert (!u_original.node_enable
              || (u_original.state == RowRead)
              || (u_original.state == RowWrite));
    end
  end

endmodule
