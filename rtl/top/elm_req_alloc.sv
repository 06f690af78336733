// ============================================================================
// elm_req_alloc.sv : per-slice round-robin lane allocator
// ============================================================================

module elm_req_alloc (
  input  logic              clk,
  input  logic              rst,

  input  logic [7:0][47:0]  head_data,
  input  logic [7:0][7:0]   head_target,
  output logic [7:0]        head_taken,

  input  logic [7:0]        stall,
  input  logic              limit,

  output logic [7:0]        lk_valid,
  output logic [7:0][50:0]  lk_data
);

  // ==========================================================================
  // Slice blocking
  // ==========================================================================

  // The only register between a slice's stall and the arbiters. The limit
  // shares it and so takes effect one cycle later, which its margin allows.
  logic [7:0] blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      blocked <= 8'b0;
    end else begin
      blocked <= stall | {8{limit}};
    end
  end

  // ==========================================================================
  // Arbitration
  // ==========================================================================

  logic [7:0][7:0] requests;
  logic [7:0][7:0] grant;
  logic [7:0][7:0] priority_mask;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for (int lane = 0; lane < 8; lane++) begin
        requests[s][lane] = head_target[lane][s];
      end
    end
  end

  function automatic logic [7:0] first_one(input logic [7:0] bits);
    logic [7:0] below;
    below[0] = 1'b0;
    for (int lane = 1; lane < 8; lane++) begin
      below[lane] = below[lane-1] | bits[lane-1];
    end
    return bits & ~below;
  endfunction

  // Lanes above the last one granted come first, then the rest in order
  for (genvar s = 0; s < 8; s++) begin : g_arbiter
    logic [7:0] masked;
    logic [7:0] first;

    assign masked   = requests[s] & priority_mask[s];
    assign first    = masked != 8'b0 ? first_one(masked) : first_one(requests[s]);
    assign grant[s] = blocked[s] ? 8'b0 : first;

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_mask[s] <= 8'hFF;
      end else if (grant[s] != 8'b0) begin
        priority_mask[s] <= ~(grant[s] | (grant[s] - 8'd1));
      end
    end
  end

  always_comb begin
    head_taken = 8'b0;
    for (int s = 0; s < 8; s++) begin
      head_taken = head_taken | grant[s];
    end
  end

  // ==========================================================================
  // Lane mux and output register
  // ==========================================================================

  logic [7:0][50:0] selected;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      selected[s] = '0;
      for (int lane = 0; lane < 8; lane++) begin
        if (grant[s][lane]) begin
          selected[s] = selected[s] | {3'(lane), head_data[lane]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid <= 8'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        lk_valid[s] <= grant[s] != 8'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    lk_data <= selected;
  end

endmodule
