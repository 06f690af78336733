// ============================================================================
// dispatch_miter.sv : update dispatcher against its mutant
// ============================================================================

module dispatch_miter (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic             upd_valid,
  input  logic [127:0]     upd_data,
  input  logic             upd_rsp_ready,
  input  logic [7:0]       su_ready,
  input  logic [7:0]       sd_valid,
  input  logic [7:0][21:0] sd_data,
  input  logic             credit_free,
  input  logic             head_ready,
  input  logic [26:0]      head_data,
  input  logic [8:0]       generation
);

  `define SAME(name) (u_original.name == u_mutant.name)

  // ==========================================================================
  // Both copies on the same inputs
  // ==========================================================================

  // The slices, drain unit and ring head are shared free inputs. That
  // stands for the whole top because every output that drives them is
  // asserted equal below. malformed_seen is compared only out of reset,
  // since its one load, the ERROR register of the ring head, is cleared by
  // the same core reset.
  elm_update_dispatch u_original (
    .clk, .rst, .test_enable, .upd_valid, .upd_data, .upd_rsp_ready, .su_ready,
    .sd_valid, .sd_data, .credit_free, .head_ready, .head_data, .generation
  );

  elm_update_dispatch_mutant u_mutant (
    .clk, .rst, .test_enable, .upd_valid, .upd_data, .upd_rsp_ready, .su_ready,
    .sd_valid, .sd_data, .credit_free, .head_ready, .head_data, .generation
  );

  // ==========================================================================
  // Assumptions
  // ==========================================================================

  // Interface, sections 1.1 and 2.1: in functional operation scan_en and
  // test_mode are 0, so the clock gates follow their enables
  always_comb begin
    assume (!test_enable);
  end

  // Interface, section 1.2: core_rst_n is low for at least 16 core_clk
  // cycles, and the two synchronizer flops delay both of its edges alike,
  // so rst is sampled high at 16 edges in a row or more. The short_reset
  // task allows a reset of one edge, which the interface forbids.
`ifdef SHORT_RESET
  localparam int ResetEdges = 1;
`else
  localparam int ResetEdges = 16;
`endif

  logic [4:0] reset_edges;
  logic       reset_seen;

  always_ff @(posedge clk) begin
    if (!rst) begin
      reset_edges <= 5'd0;
    end else if (reset_edges != 5'(ResetEdges)) begin
      reset_edges <= reset_edges + 5'd1;
    end
  end

  always_comb begin
    if ((reset_edges != 5'd0) && (reset_edges < 5'(ResetEdges))) begin
      assume (rst);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // ==========================================================================
  // One common start state
  // ==========================================================================

  logic same_gates;
  logic same_results;
  logic same_state;
  logic same_malformed;

  assign same_gates = `SAME(u_hold_gate.u_icg.enable_latched)
                   && `SAME(u_response_gate.u_icg.enable_latched);

  for (genvar s = 0; s < 8; s++) begin : g_same
    logic same_result;

    assign same_result = `SAME(g_result[s].word) && `SAME(g_result[s].u_result_gate.u_icg.enable_latched);
  end

  assign same_results = g_same[0].same_result && g_same[1].same_result
                     && g_same[2].same_result && g_same[3].same_result
                     && g_same[4].same_result && g_same[5].same_result
                     && g_same[6].same_result && g_same[7].same_result;

  assign same_state = `SAME(hold_word) && `SAME(hold_reserved) && `SAME(hold_target)
                   && `SAME(hold_malformed) && `SAME(ready_seen) && `SAME(su_valid)
                   && `SAME(credit_take) && `SAME(hold_valid) && `SAME(upd_ready)
                   && `SAME(result_valid) && `SAME(malformed_valid) && `SAME(credit_return)
                   && `SAME(head_taken_q) && `SAME(priority_mask) && `SAME(pick_valid)
                   && `SAME(pick) && `SAME(upd_rsp_valid) && `SAME(upd_rsp_data);

  assign same_malformed = `SAME(malformed_id) && `SAME(malformed_opcode);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (same_gates && same_results && same_state && same_malformed && `SAME(hold_checked));
      assume (!reset_seen && (reset_edges == 5'd0));
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  always_comb begin
    assert (`SAME(upd_ready) && `SAME(upd_rsp_valid) && `SAME(upd_rsp_data));
    assert (`SAME(su_valid) && `SAME(su_data) && `SAME(credit_take) && `SAME(credit_return));
    assert (`SAME(head_taken));
    assert (rst || `SAME(malformed_seen));
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // hold_checked parts only in the cycle after the first reset edge, which
  // has cleared hold_valid. The malformed update's fields part until the next
  // malformed update loads both copies.
  always_comb begin
    assert (same_gates && same_results && same_state);
    assert (reset_seen || (same_malformed && `SAME(hold_checked)));
    assert (`SAME(hold_checked) || ((reset_edges == 5'd1) && !u_original.hold_valid));
    assert (same_malformed
            || (!u_original.malformed_valid && !(u_original.pick_valid && u_original.pick[8])));
  end

endmodule
