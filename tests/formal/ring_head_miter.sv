// ============================================================================
// ring_head_miter.sv : ring head against its mutant, both clocks
// ============================================================================

module ring_head_miter (
  input  logic        ring_clk,
  input  logic        core_clk,
  input  logic        ring_rst_next,
  input  logic        core_rst_next,

  input  logic        ring_in_valid,
  input  logic [46:0] ring_in_data,
  input  logic        chain_in_valid,
  input  logic [46:0] chain_in_data,
  input  logic [8:0]  generation,
  input  logic [4:0]  entries_used,
  input  logic [4:0]  credits,
  input  logic [15:0] outstanding,
  input  logic [3:0]  error_set
);

  `define SAME(name) (u_original.name == u_mutant.name)

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic ring_rst;
  logic core_rst;
  logic started;

  clock_reset_bounds u_bounds (
    .core_clk, .ring_clk, .core_rst_next, .ring_rst_next, .core_rst, .ring_rst, .started
  );

  // ==========================================================================
  // Both copies on the same inputs
  // ==========================================================================

  logic        ring_out_valid_original;
  logic [46:0] ring_out_data_original;
  logic        chain_out_valid_original;
  logic [46:0] chain_out_data_original;
  logic        ring_out_valid_mutant;
  logic [46:0] ring_out_data_mutant;
  logic        chain_out_valid_mutant;
  logic [46:0] chain_out_data_mutant;

  elm_ring_head u_original (
    .ring_clk, .ring_rst, .core_clk, .core_rst, .ring_in_valid, .ring_in_data,
    .ring_out_valid  (ring_out_valid_original),
    .ring_out_data   (ring_out_data_original),
    .chain_out_valid (chain_out_valid_original),
    .chain_out_data  (chain_out_data_original),
    .chain_in_valid, .chain_in_data,
    .generation, .entries_used, .credits, .outstanding, .error_set
  );

  elm_ring_head_mutant u_mutant (
    .ring_clk, .ring_rst, .core_clk, .core_rst, .ring_in_valid, .ring_in_data,
    .ring_out_valid  (ring_out_valid_mutant),
    .ring_out_data   (ring_out_data_mutant),
    .chain_out_valid (chain_out_valid_mutant),
    .chain_out_data  (chain_out_data_mutant),
    .chain_in_valid, .chain_in_data,
    .generation, .entries_used, .credits, .outstanding, .error_set
  );

  // ==========================================================================
  // Firmware and slices
  // ==========================================================================

  // Interface, section 5.1: firmware sends the next request no earlier than
  // the cycle in which ring_out shows the response to the last one. A flit dropped by a ring
  // reset gets no response, so firmware may send again after the reset.
  // FREE_FIRMWARE lets it send at any time, which the interface forbids.
  logic open;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      open <= 1'b0;
    end else begin
      open <= (open && !ring_out_valid_original) || ring_in_valid;
    end
  end

`ifndef FREE_FIRMWARE
  always_comb begin
    if (ring_in_valid) begin
      assume (!open || ring_out_valid_original);
    end
  end
`endif

  // Interface, sections 1.2 and 5.1: the slices return each flit sent on
  // chain_out once, and drop it in a ring reset. The eight slice registers are left out, so the flit may
  // return in the next cycle.
  logic chain_busy;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      chain_busy <= 1'b0;
    end else begin
      chain_busy <= (chain_busy && !chain_in_valid) || chain_out_valid_original;
    end
  end

  always_comb begin
    if (chain_in_valid) begin
      assume (chain_busy);
    end
  end

  // ==========================================================================
  // One common start state
  // ==========================================================================

  logic same_head;
  logic same_access;

  assign same_head = `SAME(in_valid) && `SAME(in_data) && `SAME(chain_out_valid)
                  && `SAME(chain_out_data) && `SAME(saved_node) && `SAME(busy)
                  && `SAME(local_header) && `SAME(ring_out_valid) && `SAME(ring_out_data)
                  && `SAME(error_flags);

  assign same_access = `SAME(u_access.request) && `SAME(u_access.pending)
                    && `SAME(u_access.done) && `SAME(u_access.error)
                    && `SAME(u_access.held_write) && `SAME(u_access.held_address)
                    && `SAME(u_access.held_wdata) && `SAME(u_access.rdata)
                    && `SAME(u_access.armed) && `SAME(u_access.acknowledge)
                    && `SAME(u_access.held_rdata) && `SAME(u_access.held_error)
                    && `SAME(u_access.u_core_reset_sync.meta)
                    && `SAME(u_access.u_core_reset_sync.q)
                    && `SAME(u_access.u_acknowledge_sync.meta)
                    && `SAME(u_access.u_acknowledge_sync.q)
                    && `SAME(u_access.u_request_sync.meta)
                    && `SAME(u_access.u_request_sync.q);

  always_comb begin
    if (!started) begin
      assume (same_head && same_access);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

`ifndef PENDING_LEMMA
  always_comb begin
    assert (ring_out_valid_original == ring_out_valid_mutant);
    assert (ring_out_data_original == ring_out_data_mutant);
    assert (chain_out_valid_original == chain_out_valid_mutant);
    assert (chain_out_data_original == chain_out_data_mutant);
  end
`endif

  // ==========================================================================
  // Pending branch
  // ==========================================================================

  // The copies part only in the pending branch. The lemma task proves that
  // the original never enters it after its first ring reset, and the core
  // limit task then assumes this to tie the copies together.
  logic ring_reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_reset_seen <= 1'b1;
    end
  end

`ifdef PENDING_LEMMA
  always_comb begin
    assert (!ring_reset_seen || !u_original.u_access.pending);
  end
`elsif PENDING_ASSUMED
  always_comb begin
    assume (!ring_reset_seen || !u_original.u_access.pending);
    assert (same_head && same_access);
  end
`endif

endmodule
