// ============================================================================
// elm_update_dispatch.sv : update holding, dispatch and response arbiter
// ============================================================================

module elm_update_dispatch (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic              upd_valid,
  output logic              upd_ready,
  input  logic [127:0]      upd_data,

  output logic              upd_rsp_valid,
  input  logic              upd_rsp_ready,
  output logic [31:0]       upd_rsp_data,

  output logic [7:0]        su_valid,
  input  logic [7:0]        su_ready,
  output logic [83:0]       su_data,

  input  logic [7:0]        sd_valid,
  input  logic [7:0][21:0]  sd_data,

  output logic              credit_take,
  output logic [7:0]        credit_return,
  input  logic              credit_free,

  input  logic              head_ready,
  input  logic [26:0]       head_data,
  output logic              head_taken,

  input  logic [8:0]        generation,
  output logic              malformed_seen
);

  // ==========================================================================
  // Holding register
  // ==========================================================================

  logic [11:0] spid;
  logic [2:0]  slice_index;

  assign spid        = upd_data[25:14];
  assign slice_index = spid[2:0] ^ spid[5:3] ^ spid[8:6] ^ spid[11:9];

  logic        hold_valid;
  logic        hold_valid_next;
  logic        hold_checked;
  logic        hold_reserved;
  logic        hold_malformed;
  logic [7:0]  hold_target;
  logic [83:0] hold_word;
  logic        hold_release;
  logic        hold_clk;
  logic        accept;
  logic [7:0]  send;
  logic        sending;
  logic        malformed_leave;
  logic        malformed_valid;
  logic [7:0]  result_valid;
  logic [9:0]  grant;
  logic [9:0]  pick;
  logic        take;

  assign accept       = upd_valid && upd_ready;
  assign hold_release = hold_word[0];
  assign su_data      = hold_word;

  elm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word     <= upd_data[83:0];
    hold_reserved <= upd_data[127:84] != 44'd0;
    hold_target   <= 8'b1 << slice_index;
  end

  // The word is checked in the cycle after it is accepted, to keep the
  // range compare away from the port.
  always_ff @(posedge clk) begin
    hold_malformed <= hold_reserved ||
                      hold_word[1] ||
                      hold_word[69:48] < hold_word[47:26] ||
                      (hold_word[1:0] == 2'd0 && hold_word[71:70] == 2'd0);
  end

  // ==========================================================================
  // Dispatch to the slices
  // ==========================================================================

  // su_ready is registered at the spine, so it is one cycle old here. It
  // falls only after a transfer that this unit made, and the next update
  // cannot be checked before that fall is seen, so a registered su_valid
  // pulse is always taken. The slice also needs its result register empty.
  logic [7:0] ready_seen;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      send[s] = hold_checked && !hold_malformed && hold_target[s] && ready_seen[s] &&
                !result_valid[s] && (!hold_release || credit_free);
    end
  end

  assign sending         = send != 8'b0;
  assign malformed_leave = hold_checked && hold_malformed && !malformed_valid;
  assign malformed_seen  = malformed_leave;
  assign hold_valid_next = hold_valid ? !(sending || malformed_leave) : accept;

  // The holding register is released when the pulse is registered. A new
  // word can load no earlier than the edge at which the slice takes this one.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_seen   <= 8'b0;
      su_valid     <= 8'b0;
      credit_take  <= 1'b0;
      hold_valid   <= 1'b0;
      hold_checked <= 1'b0;
      upd_ready    <= 1'b0;
    end else begin
      ready_seen   <= su_ready;
      su_valid     <= send;
      credit_take  <= sending && hold_release;
      hold_valid   <= hold_valid_next;
      hold_checked <= hold_valid && hold_valid_next;
      upd_ready    <= !hold_valid_next;
    end
  end

  // ==========================================================================
  // Result registers
  // ==========================================================================

  logic [7:0][21:0] result_word;
  logic [11:0]      malformed_id;
  logic [1:0]       malformed_opcode;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid    <= 8'b0;
      malformed_valid <= 1'b0;
      credit_return   <= 8'b0;
    end else begin
      result_valid    <= (result_valid & ~({8{take}} & pick[7:0])) | sd_valid;
      malformed_valid <= (malformed_valid && !(take && pick[8])) || malformed_leave;
      for (int s = 0; s < 8; s++) begin
        credit_return[s] <= sd_valid[s] && sd_data[s][21] && sd_data[s][14:12] == 3'd1;
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_result
    logic        result_clk;
    logic [21:0] word;

    elm_clock_gate u_result_gate (
      .clk         (clk),
      .enable      (sd_valid[s]),
      .test_enable (test_enable),
      .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
      word <= sd_data[s];
    end

    assign result_word[s] = word;
  end

  always_ff @(posedge clk) begin
    if (malformed_leave) begin
      malformed_id     <= hold_word[13:2];
      malformed_opcode <= hold_word[1:0];
    end
  end

  // ==========================================================================
  // Response arbiter
  // ==========================================================================

  // The pick is registered and the word is selected in the next cycle, so a
  // response takes two cycles. Updates are far slower than that.
  logic [9:0]       requests;
  logic [9:0]       priority_mask;
  logic [9:0]       masked;
  logic [9:0]       candidates;
  logic             pick_valid;
  logic [9:0][31:0] source_word;
  logic [31:0]      issue_word;

  // The drain sees a take one cycle late, so its head_ready is ignored for
  // that cycle.
  logic head_taken_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_taken_q <= 1'b0;
    end else begin
      head_taken_q <= head_taken;
    end
  end

  assign requests   = {head_ready && !head_taken_q, malformed_valid, result_valid};
  assign masked     = requests & priority_mask;
  assign candidates = masked != 10'b0 ? masked : requests;
  assign grant      = pick_valid ? 10'b0 : candidates & (~candidates + 10'd1);
  assign take       = pick_valid && (!upd_rsp_valid || upd_rsp_ready);
  assign head_taken = take && pick[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= 10'h3FF;
      pick_valid    <= 1'b0;
    end else begin
      if (grant != 10'b0) begin
        priority_mask <= ~(grant | (grant - 10'd1));
      end
      pick_valid <= (pick_valid && !take) || grant != 10'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (grant != 10'b0) begin
      pick <= grant;
    end
  end

  // Record generation is only reported for an update that took effect
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      source_word[s] = {generation,
                        result_word[s][14:12] == 3'd0 ? result_word[s][20:15] : 6'd0,
                        1'b0, result_word[s][21],
                        result_word[s][14:12],
                        result_word[s][11:0]};
    end
    source_word[8] = {generation, 6'd0, malformed_opcode, 3'd4, malformed_id};
    source_word[9] = {head_data[26:18], head_data[17:12], 2'd1, 3'd0, head_data[11:0]};

    issue_word = 32'd0;
    for (int source = 0; source < 10; source++) begin
      issue_word = issue_word | ({32{pick[source]}} & source_word[source]);
    end
  end

  // ==========================================================================
  // Response output
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_rsp_valid <= 1'b0;
    end else begin
      upd_rsp_valid <= take || (upd_rsp_valid && !upd_rsp_ready);
    end
  end

  logic response_clk;

  elm_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    upd_rsp_data <= issue_word;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A random start leaves the registers arbitrary until the first reset, so
  // the checks begin once a reset has been seen.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  result_room : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (sd_valid & result_valid) == 8'b0);

  pulse_taken : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    (su_valid & ~su_ready) == 8'b0);

`endif

endmodule
