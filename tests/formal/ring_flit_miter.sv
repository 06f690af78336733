// ============================================================================
// ring_flit_miter.sv : slice ring node and ring head against the mutant
// ============================================================================

module ring_flit_miter (
  input  logic        ring_clk,
  input  logic        core_clk,
  input  logic        ring_rst,
  input  logic        core_rst,

  input  logic        ring_in_valid,
  input  logic [46:0] ring_in_data_original,
  input  logic [46:0] ring_in_data_mutant,
  input  logic        result_valid,
  input  logic        result_grant,
  input  logic [9:0]  extent_count,
  input  logic        update_busy,
  input  logic [2:0]  update_status,

  input  logic        head_in_valid,
  input  logic [46:0] head_in_data,
  input  logic [8:0]  generation,
  input  logic [4:0]  entries_used,
  input  logic [4:0]  credits,
  input  logic [15:0] outstanding,
  input  logic [3:0]  error_set
);

  `define SAME(name) (u_original.name == u_mutant.name)
  `define SAME_HEAD(name) (u_head_original.name == u_head_mutant.name)

  // ==========================================================================
  // Slice ring nodes
  // ==========================================================================

  // Every slice carries the mutant, so the flit that reaches a slice from
  // the one before it may differ between the copies while its valid is low.
  // Both clocks and both resets are left free.
  logic        ring_out_valid_original;
  logic [46:0] ring_out_data_original;
  logic        ring_out_valid_mutant;
  logic [46:0] ring_out_data_mutant;

  elm_slice_ring u_original (
    .ring_clk, .ring_rst, .core_clk, .core_rst, .ring_in_valid,
    .ring_in_data   (ring_in_data_original),
    .ring_out_valid (ring_out_valid_original),
    .ring_out_data  (ring_out_data_original),
    .result_valid, .result_grant, .extent_count, .update_busy, .update_status
  );

  elm_slice_ring_mutant u_mutant (
    .ring_clk, .ring_rst, .core_clk, .core_rst, .ring_in_valid,
    .ring_in_data   (ring_in_data_mutant),
    .ring_out_valid (ring_out_valid_mutant),
    .ring_out_data  (ring_out_data_mutant),
    .result_valid, .result_grant, .extent_count, .update_busy, .update_status
  );

  // ==========================================================================
  // Ring head fed by the last slice
  // ==========================================================================

  elm_ring_head u_head_original (
    .ring_clk, .ring_rst, .core_clk, .core_rst,
    .ring_in_valid  (head_in_valid),
    .ring_in_data   (head_in_data),
    .ring_out_valid (),
    .ring_out_data  (),
    .chain_out_valid (),
    .chain_out_data  (),
    .chain_in_valid (ring_out_valid_original),
    .chain_in_data  (ring_out_data_original),
    .generation, .entries_used, .credits, .outstanding, .error_set
  );

  elm_ring_head_mutant u_head_mutant (
    .ring_clk, .ring_rst, .core_clk, .core_rst,
    .ring_in_valid  (head_in_valid),
    .ring_in_data   (head_in_data),
    .ring_out_valid (),
    .ring_out_data  (),
    .chain_out_valid (),
    .chain_out_data  (),
    .chain_in_valid (ring_out_valid_mutant),
    .chain_in_data  (ring_out_data_mutant),
    .generation, .entries_used, .credits, .outstanding, .error_set
  );

  // ==========================================================================
  // Assumptions
  // ==========================================================================

  // The flit comes from the slice before, which is this same node and whose
  // data is asserted equal below whenever its valid is high, or from the
  // head, whose chain output is asserted equal. ring_out is a register, so
  // the output in a cycle rests only on inputs of earlier cycles.
  always_comb begin
    if (ring_in_valid) begin
      assume (ring_in_data_original == ring_in_data_mutant);
    end
  end

  // ==========================================================================
  // One common start state
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge ring_clk) begin
    started <= 1'b1;
  end

  logic same_node;
  logic same_access;
  logic same_head;

  assign same_node = `SAME(flit_valid) && `SAME(waiting) && `SAME(access_start)
                  && `SAME(lookups) && `SAME(grants) && `SAME(denials);

  assign same_access = `SAME(u_ring_access.request) && `SAME(u_ring_access.pending)
                    && `SAME(u_ring_access.done) && `SAME(u_ring_access.error)
                    && `SAME(u_ring_access.held_write) && `SAME(u_ring_access.held_address)
                    && `SAME(u_ring_access.held_wdata) && `SAME(u_ring_access.rdata)
                    && `SAME(u_ring_access.armed) && `SAME(u_ring_access.acknowledge)
                    && `SAME(u_ring_access.held_rdata) && `SAME(u_ring_access.held_error)
                    && `SAME(u_ring_access.u_core_reset_sync.meta)
                    && `SAME(u_ring_access.u_core_reset_sync.q)
                    && `SAME(u_ring_access.u_acknowledge_sync.meta)
                    && `SAME(u_ring_access.u_acknowledge_sync.q)
                    && `SAME(u_ring_access.u_request_sync.meta)
                    && `SAME(u_ring_access.u_request_sync.q);

  assign same_head = `SAME_HEAD(in_valid) && `SAME_HEAD(in_data)
                  && `SAME_HEAD(chain_out_valid) && `SAME_HEAD(chain_out_data)
                  && `SAME_HEAD(saved_node) && `SAME_HEAD(busy) && `SAME_HEAD(local_header)
                  && `SAME_HEAD(ring_out_valid) && `SAME_HEAD(ring_out_data)
                  && `SAME_HEAD(error_flags)
                  && `SAME_HEAD(u_access.request) && `SAME_HEAD(u_access.pending)
                  && `SAME_HEAD(u_access.done) && `SAME_HEAD(u_access.error)
                  && `SAME_HEAD(u_access.held_write) && `SAME_HEAD(u_access.held_address)
                  && `SAME_HEAD(u_access.held_wdata) && `SAME_HEAD(u_access.rdata)
                  && `SAME_HEAD(u_access.armed) && `SAME_HEAD(u_access.acknowledge)
                  && `SAME_HEAD(u_access.held_rdata) && `SAME_HEAD(u_access.held_error)
                  && `SAME_HEAD(u_access.u_core_reset_sync.meta)
                  && `SAME_HEAD(u_access.u_core_reset_sync.q)
                  && `SAME_HEAD(u_access.u_acknowledge_sync.meta)
                  && `SAME_HEAD(u_access.u_acknowledge_sync.q)
                  && `SAME_HEAD(u_access.u_request_sync.meta)
                  && `SAME_HEAD(u_access.u_request_sync.q);

  always_comb begin
    if (!started) begin
      assume (same_node && same_access && same_head && `SAME(flit));
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Another slice or the head takes ring_out_data only with ring_out_valid
  always_comb begin
    assert (ring_out_valid_original == ring_out_valid_mutant);
    assert (!ring_out_valid_original || (ring_out_data_original == ring_out_data_mutant));
    assert (`SAME_HEAD(ring_out_valid) && `SAME_HEAD(ring_out_data));
    assert (`SAME_HEAD(chain_out_valid) && `SAME_HEAD(chain_out_data));
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // The flit register parts only while it holds no flit and waits for no
  // access
  always_comb begin
    assert (same_node && same_access && same_head);
    assert (!(u_original.flit_valid || u_original.waiting) || `SAME(flit));
    if (started) begin
      assert (!u_original.access_start || u_original.waiting);
    end
  end

endmodule
