// ============================================================================
// ring_slice_miter.sv : slice ring node against its mutant, both clocks
// ============================================================================

module ring_slice_miter (
  input  logic        ring_clk,
  input  logic        core_clk,
  input  logic        ring_rst_next,
  input  logic        core_rst_next,

  input  logic        ring_in_valid,
  input  logic [46:0] ring_in_data,
  input  logic        result_valid,
  input  logic        result_grant,
  input  logic [9:0]  extent_count,
  input  logic        update_busy,
  input  logic [2:0]  update_status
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
  logic        ring_out_valid_mutant;
  logic [46:0] ring_out_data_mutant;

  elm_slice_ring u_original (
    .ring_clk, .ring_rst, .core_clk, .core_rst, .ring_in_valid, .ring_in_data,
    .ring_out_valid (ring_out_valid_original),
    .ring_out_data  (ring_out_data_original),
    .result_valid, .result_grant, .extent_count, .update_busy, .update_status
  );

  elm_slice_ring_mutant u_mutant (
    .ring_clk, .ring_rst, .core_clk, .core_rst, .ring_in_valid, .ring_in_data,
    .ring_out_valid (ring_out_valid_mutant),
    .ring_out_data  (ring_out_data_mutant),
    .result_valid, .result_grant, .extent_count, .update_busy, .update_status
  );

  // ==========================================================================
  // Ring traffic
  // ==========================================================================

  // Interface, sections 1.2 and 5.1: one access is outstanding on a ring of
  // eleven registers, three in the head and one in each slice. A flit
  // therefore reaches the node only while it holds none, and only once its
  // last flit has passed the other ten, which quiet counts to 9. A ring
  // reset drops every flit, and the next may come at once. RING_TURNAROUND
  // = 0 lets a flit follow at once, which the interface forbids.
`ifdef RING_TURNAROUND
  localparam int Turnaround = `RING_TURNAROUND;
`else
  localparam int Turnaround = 9;
`endif

  logic [3:0] quiet;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      quiet <= 4'(Turnaround);
    end else if (ring_out_valid_original) begin
      quiet <= 4'd0;
    end else if (quiet != 4'(Turnaround)) begin
      quiet <= quiet + 4'd1;
    end
  end

  always_comb begin
    if (ring_in_valid && !ring_rst) begin
      assume (!u_original.flit_valid && !u_original.waiting && (quiet == 4'(Turnaround)));
    end
  end

  // ==========================================================================
  // One common start state
  // ==========================================================================

  logic same_node;
  logic same_access;
  logic same_counters;

  assign same_node = `SAME(flit_valid) && `SAME(waiting) && `SAME(access_start) && `SAME(flit);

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

  assign same_counters = `SAME(lookups) && `SAME(grants) && `SAME(denials);

  always_comb begin
    if (!started) begin
      assume (same_node && same_access && same_counters);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The next node takes ring_out_data only with ring_out_valid
`ifndef ACKNOWLEDGE_LEMMA
  always_comb begin
    assert (ring_out_valid_original == ring_out_valid_mutant);
    assert (!ring_out_valid_original || (ring_out_data_original == ring_out_data_mutant));
  end
`endif

  // ==========================================================================
  // Invariants
  // ==========================================================================

`ifdef PENDING_INVARIANT
  // The copies part only in the pending branch, which the original never
  // enters after its first ring reset
  logic ring_reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    assert (same_node && same_access && same_counters);
    assert (!ring_reset_seen || !u_original.u_ring_access.pending);
  end
`endif

`ifdef ACKNOWLEDGE_CHECK
  // The mutant's acknowledge is rebuilt from the original as it is loaded,
  // reset or request_seen, together with its synchronizer. The lemma task
  // proves that the ring side reads it only where it equals the original's,
  // and the proof task then assumes this to tie the copies together.
  `define ACCESS(name) u_original.u_ring_access.name

  logic rebuilt_acknowledge;
  logic rebuilt_meta;
  logic rebuilt_seen;
  logic ring_side_reads;

  always_ff @(posedge core_clk) begin
    rebuilt_acknowledge <= !core_rst && `ACCESS(request_seen);
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      rebuilt_meta <= 1'b0;
      rebuilt_seen <= 1'b0;
    end else begin
      rebuilt_meta <= rebuilt_acknowledge;
      rebuilt_seen <= rebuilt_meta;
    end
  end

  always_comb begin
    if (!started) begin
      assume (rebuilt_acknowledge == `ACCESS(acknowledge));
      assume (rebuilt_meta == `ACCESS(u_acknowledge_sync.meta));
      assume (rebuilt_seen == `ACCESS(acknowledge_seen));
    end
  end

  assign ring_side_reads = `ACCESS(request) || `ACCESS(pending) || u_original.access_start;

  logic same_ring_side;

  assign same_ring_side = same_node && same_counters
                       && `SAME(u_ring_access.request) && `SAME(u_ring_access.pending)
                       && `SAME(u_ring_access.done) && `SAME(u_ring_access.error)
                       && `SAME(u_ring_access.held_write) && `SAME(u_ring_access.held_address)
                       && `SAME(u_ring_access.held_wdata) && `SAME(u_ring_access.rdata)
                       && `SAME(u_ring_access.armed)
                       && `SAME(u_ring_access.held_rdata) && `SAME(u_ring_access.held_error)
                       && `SAME(u_ring_access.u_core_reset_sync.meta)
                       && `SAME(u_ring_access.u_core_reset_sync.q)
                       && `SAME(u_ring_access.u_request_sync.meta)
                       && `SAME(u_ring_access.u_request_sync.q);

`ifdef ACKNOWLEDGE_LEMMA
  always_comb begin
    assert (!ring_side_reads || (rebuilt_seen == `ACCESS(acknowledge_seen)));
  end
`else
  always_comb begin
    assume (!ring_side_reads || (rebuilt_seen == `ACCESS(acknowledge_seen)));
    assert (same_ring_side);
    assert (rebuilt_acknowledge == u_mutant.u_ring_access.acknowledge);
    assert (rebuilt_meta == u_mutant.u_ring_access.u_acknowledge_sync.meta);
    assert (rebuilt_seen == u_mutant.u_ring_access.acknowledge_seen);
  end
`endif
`endif

endmodule
