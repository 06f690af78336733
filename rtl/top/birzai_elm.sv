// ============================================================================
// birzai_elm.sv : extent list manager top level
// ============================================================================

module birzai_elm (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,

  input  logic [7:0]   req_valid,
  output logic [7:0]   req_ready,
  input  logic [383:0] req_data,

  output logic [7:0]   rsp_valid,
  output logic [191:0] rsp_data,

  input  logic [3:0]   cpl_valid,
  input  logic [63:0]  cpl_data,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [127:0] upd_data,

  output logic         upd_rsp_valid,
  input  logic         upd_rsp_ready,
  output logic [31:0]  upd_rsp_data,

  input  logic         ring_in_valid,
  input  logic [46:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [46:0]  ring_out_data,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_rst;
  logic ring_rst;
  logic slice_core_rst_n;
  logic slice_ring_rst_n;

  elm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .rst_n     (core_rst_n_sync)
  );

  elm_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .rst_n     (ring_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;
  assign ring_rst = !ring_rst_n_sync;

  // Clock gates stay open in scan and test
  logic test_enable;

  assign test_enable = test_mode || scan_en;

  // One more stage toward the slices, which register the resets again
  always_ff @(posedge core_clk) begin
    slice_core_rst_n <= core_rst_n_sync;
  end

  always_ff @(posedge ring_clk) begin
    slice_ring_rst_n <= ring_rst_n_sync;
  end

  // ==========================================================================
  // Request lanes
  // ==========================================================================

  logic [7:0][47:0] head_data;
  logic [7:0][7:0]  head_target;
  logic [7:0]       head_taken;

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    elm_lane_in u_lane (
      .clk         (core_clk),
      .rst         (core_rst),
      .test_enable (test_enable),
      .req_valid   (req_valid[lane]),
      .req_ready   (req_ready[lane]),
      .req_data    (req_data[48*lane +: 48]),
      .head_data   (head_data[lane]),
      .head_target (head_target[lane]),
      .head_taken  (head_taken[lane])
    );
  end

  // ==========================================================================
  // Allocation and lookup transport
  // ==========================================================================

  logic [7:0]       stall;
  logic             limit;
  logic [7:0]       alloc_valid;
  logic [7:0][50:0] alloc_data;
  logic [7:0]       lk_valid;
  logic [7:0][50:0] lk_data;

  elm_req_alloc u_alloc (
    .clk         (core_clk),
    .rst         (core_rst),
    .head_data   (head_data),
    .head_target (head_target),
    .head_taken  (head_taken),
    .stall       (stall),
    .limit       (limit),
    .lk_valid    (alloc_valid),
    .lk_data     (alloc_data)
  );

  for (genvar s = 0; s < 8; s++) begin : g_lookup
    elm_spine_pipe #(
      .WIDTH       (52),
      .RESET_WIDTH (1)
    ) u_lookup_pipe (
      .clk (core_clk),
      .rst (core_rst),
      .d   ({alloc_data[s], alloc_valid[s]}),
      .q   ({lk_data[s], lk_valid[s]})
    );
  end

  // ==========================================================================
  // Result transport and merge
  // ==========================================================================

  logic [7:0]       res_valid;
  logic [7:0]       res_marker;
  logic [7:0][17:0] res_data;
  logic [7:0]       result_valid;
  logic [7:0]       result_marker;
  logic [7:0][17:0] result_data;
  logic [7:0]       grant_seen;
  logic [8:0]       grant_generation;
  logic [8:0]       generation;

  for (genvar s = 0; s < 8; s++) begin : g_result
    elm_spine_pipe #(
      .WIDTH       (20),
      .RESET_WIDTH (2)
    ) u_result_pipe (
      .clk (core_clk),
      .rst (core_rst),
      .d   ({res_data[s], res_marker[s], res_valid[s]}),
      .q   ({result_data[s], result_marker[s], result_valid[s]})
    );
  end

  elm_rsp_merge u_merge (
    .clk              (core_clk),
    .rst              (core_rst),
    .res_valid        (result_valid),
    .res_data         (result_data),
    .generation       (generation),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .grant_seen       (grant_seen),
    .grant_generation (grant_generation)
  );

  // ==========================================================================
  // Drain and updates
  // ==========================================================================

  logic [7:0]       su_valid;
  logic [7:0]       su_ready;
  logic [83:0]      su_data;
  logic [7:0]       sd_valid;
  logic [7:0][21:0] sd_data;
  logic             credit_take;
  logic [7:0]       credit_return;
  logic             credit_free;
  logic             head_ready;
  logic [26:0]      drain_head;
  logic             drain_taken;
  logic [15:0]      outstanding;
  logic [4:0]       entries_used;
  logic [4:0]       credits;
  logic [2:0]       cpl_error;
  logic             malformed_seen;

  elm_drain u_drain (
    .clk              (core_clk),
    .rst              (core_rst),
    .test_enable      (test_enable),
    .cpl_valid        (cpl_valid),
    .cpl_data         (cpl_data),
    .marker_valid     (result_marker),
    .marker_data      (result_data),
    .grant_seen       (grant_seen),
    .seen_generation  (grant_generation),
    .credit_take      (credit_take),
    .credit_return    (credit_return),
    .credit_free      (credit_free),
    .head_ready       (head_ready),
    .head_data        (drain_head),
    .head_taken       (drain_taken),
    .generation       (generation),
    .limit            (limit),
    .outstanding      (outstanding),
    .entries_used     (entries_used),
    .credits          (credits),
    .cpl_error        (cpl_error)
  );

  elm_update_dispatch u_dispatch (
    .clk            (core_clk),
    .rst            (core_rst),
    .test_enable    (test_enable),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_data       (upd_data),
    .upd_rsp_valid  (upd_rsp_valid),
    .upd_rsp_ready  (upd_rsp_ready),
    .upd_rsp_data   (upd_rsp_data),
    .su_valid       (su_valid),
    .su_ready       (su_ready),
    .su_data        (su_data),
    .sd_valid       (sd_valid),
    .sd_data        (sd_data),
    .credit_take    (credit_take),
    .credit_return  (credit_return),
    .credit_free    (credit_free),
    .head_ready     (head_ready),
    .head_data      (drain_head),
    .head_taken     (drain_taken),
    .generation     (generation),
    .malformed_seen (malformed_seen)
  );

  // ==========================================================================
  // Register ring head
  // ==========================================================================

  logic [8:0]       chain_valid;
  logic [8:0][46:0] chain_data;

  elm_ring_head u_ring_head (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .core_clk        (core_clk),
    .core_rst        (core_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .chain_out_valid (chain_valid[0]),
    .chain_out_data  (chain_data[0]),
    .chain_in_valid  (chain_valid[8]),
    .chain_in_data   (chain_data[8]),
    .generation      (generation),
    .entries_used    (entries_used),
    .credits         (credits),
    .outstanding     (outstanding),
    .error_set       ({malformed_seen, cpl_error})
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [7:0] scan_link;

  // Each slice's two chains run in series. The ring visits south 0 to 3,
  // then north 7 to 4.
  elm_slice u_slice0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .lk_valid       (lk_valid[0]),
    .lk_data        (lk_data[0]),
    .stall          (stall[0]),
    .res_valid      (res_valid[0]),
    .res_marker     (res_marker[0]),
    .res_data       (res_data[0]),
    .su_valid       (su_valid[0]),
    .su_ready       (su_ready[0]),
    .su_data        (su_data),
    .sd_valid       (sd_valid[0]),
    .sd_data        (sd_data[0]),
    .ring_in_valid  (chain_valid[0]),
    .ring_in_data   (chain_data[0]),
    .ring_out_valid (chain_valid[1]),
    .ring_out_data  (chain_data[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_link[0], scan_in[0]}),
    .scan_out       ({scan_out[0], scan_link[0]})
  );

  elm_slice u_slice1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .lk_valid       (lk_valid[1]),
    .lk_data        (lk_data[1]),
    .stall          (stall[1]),
    .res_valid      (res_valid[1]),
    .res_marker     (res_marker[1]),
    .res_data       (res_data[1]),
    .su_valid       (su_valid[1]),
    .su_ready       (su_ready[1]),
    .su_data        (su_data),
    .sd_valid       (sd_valid[1]),
    .sd_data        (sd_data[1]),
    .ring_in_valid  (chain_valid[1]),
    .ring_in_data   (chain_data[1]),
    .ring_out_valid (chain_valid[2]),
    .ring_out_data  (chain_data[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_link[1], scan_in[1]}),
    .scan_out       ({scan_out[1], scan_link[1]})
  );

  elm_slice u_slice2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .lk_valid       (lk_valid[2]),
    .lk_data        (lk_data[2]),
    .stall          (stall[2]),
    .res_valid      (res_valid[2]),
    .res_marker     (res_marker[2]),
    .res_data       (res_data[2]),
    .su_valid       (su_valid[2]),
    .su_ready       (su_ready[2]),
    .su_data        (su_data),
    .sd_valid       (sd_valid[2]),
    .sd_data        (sd_data[2]),
    .ring_in_valid  (chain_valid[2]),
    .ring_in_data   (chain_data[2]),
    .ring_out_valid (chain_valid[3]),
    .ring_out_data  (chain_data[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_link[2], scan_in[2]}),
    .scan_out       ({scan_out[2], scan_link[2]})
  );

  elm_slice u_slice3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .lk_valid       (lk_valid[3]),
    .lk_data        (lk_data[3]),
    .stall          (stall[3]),
    .res_valid      (res_valid[3]),
    .res_marker     (res_marker[3]),
    .res_data       (res_data[3]),
    .su_valid       (su_valid[3]),
    .su_ready       (su_ready[3]),
    .su_data        (su_data),
    .sd_valid       (sd_valid[3]),
    .sd_data        (sd_data[3]),
    .ring_in_valid  (chain_valid[3]),
    .ring_in_data   (chain_data[3]),
    .ring_out_valid (chain_valid[4]),
    .ring_out_data  (chain_data[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_link[3], scan_in[3]}),
    .scan_out       ({scan_out[3], scan_link[3]})
  );

  elm_slice u_slice4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .lk_valid       (lk_valid[4]),
    .lk_data        (lk_data[4]),
    .stall          (stall[4]),
    .res_valid      (res_valid[4]),
    .res_marker     (res_marker[4]),
    .res_data       (res_data[4]),
    .su_valid       (su_valid[4]),
    .su_ready       (su_ready[4]),
    .su_data        (su_data),
    .sd_valid       (sd_valid[4]),
    .sd_data        (sd_data[4]),
    .ring_in_valid  (chain_valid[7]),
    .ring_in_data   (chain_data[7]),
    .ring_out_valid (chain_valid[8]),
    .ring_out_data  (chain_data[8]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_link[4], scan_in[4]}),
    .scan_out       ({scan_out[4], scan_link[4]})
  );

  elm_slice u_slice5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .lk_valid       (lk_valid[5]),
    .lk_data        (lk_data[5]),
    .stall          (stall[5]),
    .res_valid      (res_valid[5]),
    .res_marker     (res_marker[5]),
    .res_data       (res_data[5]),
    .su_valid       (su_valid[5]),
    .su_ready       (su_ready[5]),
    .su_data        (su_data),
    .sd_valid       (sd_valid[5]),
    .sd_data        (sd_data[5]),
    .ring_in_valid  (chain_valid[6]),
    .ring_in_data   (chain_data[6]),
    .ring_out_valid (chain_valid[7]),
    .ring_out_data  (chain_data[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_link[5], scan_in[5]}),
    .scan_out       ({scan_out[5], scan_link[5]})
  );

  elm_slice u_slice6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .lk_valid       (lk_valid[6]),
    .lk_data        (lk_data[6]),
    .stall          (stall[6]),
    .res_valid      (res_valid[6]),
    .res_marker     (res_marker[6]),
    .res_data       (res_data[6]),
    .su_valid       (su_valid[6]),
    .su_ready       (su_ready[6]),
    .su_data        (su_data),
    .sd_valid       (sd_valid[6]),
    .sd_data        (sd_data[6]),
    .ring_in_valid  (chain_valid[5]),
    .ring_in_data   (chain_data[5]),
    .ring_out_valid (chain_valid[6]),
    .ring_out_data  (chain_data[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_link[6], scan_in[6]}),
    .scan_out       ({scan_out[6], scan_link[6]})
  );

  elm_slice u_slice7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_rst_n),
    .ring_rst_n     (slice_ring_rst_n),
    .lk_valid       (lk_valid[7]),
    .lk_data        (lk_data[7]),
    .stall          (stall[7]),
    .res_valid      (res_valid[7]),
    .res_marker     (res_marker[7]),
    .res_data       (res_data[7]),
    .su_valid       (su_valid[7]),
    .su_ready       (su_ready[7]),
    .su_data        (su_data),
    .sd_valid       (sd_valid[7]),
    .sd_data        (sd_data[7]),
    .ring_in_valid  (chain_valid[4]),
    .ring_in_data   (chain_data[4]),
    .ring_out_valid (chain_valid[5]),
    .ring_out_data  (chain_data[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        ({scan_link[7], scan_in[7]}),
    .scan_out       ({scan_out[7], scan_link[7]})
  );
endmodule
