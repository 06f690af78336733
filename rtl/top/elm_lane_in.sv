// ============================================================================
// elm_lane_in.sv : request lane buffer and slice decode
// ============================================================================

module elm_lane_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [47:0] req_data,

  output logic [47:0] head_data,
  output logic [7:0]  head_target,
  input  logic        head_taken
);

  // ==========================================================================
  // Slice decode
  // ==========================================================================

  logic [11:0] spid;
  logic [2:0]  slice_index;

  assign spid        = req_data[47:36];
  assign slice_index = spid[2:0] ^ spid[5:3] ^ spid[8:6] ^ spid[11:9];

  // ==========================================================================
  // Two-entry buffer
  // ==========================================================================

  // The slots load on their own gated clocks and never move, so a take
  // only steps the read pointer and the head target.
  logic [1:0][50:0] slot;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic             push;
  logic [1:0]       count_after_take;
  logic [1:0]       count_next;
  logic [7:0]       incoming_target;
  logic [7:0]       target_if_taken;
  logic [7:0]       target_if_kept;

  assign push             = req_valid && req_ready;
  assign count_after_take = count - 2'(head_taken);
  assign count_next       = count_after_take + 2'(push);

  // Both possible next heads are prepared, so the take only selects
  assign incoming_target = push ? 8'b1 << slice_index : 8'b0;
  assign target_if_taken = count == 2'd2 ? 8'b1 << slot[!read_pointer][50:48] : incoming_target;
  assign target_if_kept  = count == 2'd0 ? incoming_target : head_target;

  for (genvar index = 0; index < 2; index++) begin : g_slot
    logic        slot_clk;
    logic [50:0] word;

    elm_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (push && write_pointer == 1'(index)),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      word <= {slice_index, req_data};
    end

    assign slot[index] = word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      req_ready     <= 1'b0;
      head_target   <= 8'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ head_taken;
      count         <= count_next;
      req_ready     <= count_next != 2'd2;
      head_target   <= head_taken ? target_if_taken : target_if_kept;
    end
  end

  assign head_data = slot[read_pointer][47:0];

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

  no_overflow : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !(push && count_after_take == 2'd2));

  take_needs_head : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    !head_taken || count != 2'd0);

`endif

endmodule
