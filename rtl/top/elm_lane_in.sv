// ============================================================================
// elm_lane_in.sv : request lane skid buffer and slice decode
// ============================================================================

module elm_lane_in (
  input  logic        clk,
  input  logic        rst,

  input  logic        req_valid,
  output logic        req_ready,
  input  logic [47:0] req_data,

  output logic        head_valid,
  output logic [47:0] head_data,
  output logic [7:0]  head_slice,
  input  logic        head_taken
);

  // ==========================================================================
  // Slice decode
  // ==========================================================================

  logic [11:0] spid;
  logic [2:0]  slice_index;
  logic [7:0]  slice_select;

  assign spid         = req_data[47:36];
  assign slice_index  = spid[2:0] ^ spid[5:3] ^ spid[8:6] ^ spid[11:9];
  assign slice_select = 8'b1 << slice_index;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic        push;
  logic        head_free;
  logic        skid_valid;
  logic        skid_valid_next;
  logic [47:0] skid_data;
  logic [7:0]  skid_slice;

  assign push            = req_valid && req_ready;
  assign head_free       = !head_valid || head_taken;
  assign skid_valid_next = !head_free && (skid_valid || push);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      req_ready  <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid || push;
      end
      skid_valid <= skid_valid_next;
      req_ready  <= !skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data  <= skid_valid ? skid_data : req_data;
      head_slice <= skid_valid ? skid_slice : slice_select;
    end
    if (!skid_valid) begin
      skid_data  <= req_data;
      skid_slice <= slice_select;
    end
  end

endmodule
