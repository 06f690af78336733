// ============================================================================
// clock_reset_bounds.sv : clock ratio and reset lengths for two-clock proofs
// ============================================================================

// Read with read_verilog -formal, because slang has no $global_clock. Two
// edges in one solver step count in the windows of both clocks.
module clock_reset_bounds (
  input  wire core_clk,
  input  wire ring_clk,
  input  wire core_rst_next,
  input  wire ring_rst_next,
  output wire core_rst,
  output wire ring_rst,
  output wire started
);

`ifndef CORE_RESET_EDGES
  `define CORE_RESET_EDGES 16
`endif

`ifndef SLOW_PERIODS
  `define SLOW_PERIODS 0
`endif

  // ==========================================================================
  // Edges
  // ==========================================================================

  reg first     = 1'b1;
  reg core_past = 1'b0;
  reg ring_past = 1'b0;

  always @($global_clock) begin
    first     <= 1'b0;
    core_past <= core_clk;
    ring_past <= ring_clk;
  end

  wire core_edge = core_clk && !core_past;
  wire ring_edge = ring_clk && !ring_past;

  assign started = !first;

  always @* begin
    if (first) begin
      assume (!core_clk && !ring_clk);
    end
  end

  // ==========================================================================
  // Core edges in 1 to 4 ring periods
  // ==========================================================================

  // Interface, section 1.1: ring_clk has a period of 4.0 ns and core_clk
  // one of 943 ps, at which at most 5, 9, 13 and 17 core edges fit in 1 to 4
  // ring periods. A slower core_clk only lowers these counts.
  reg [4:0] core_one   = 5'd0;
  reg [4:0] core_two   = 5'd0;
  reg [4:0] core_three = 5'd0;
  reg [4:0] core_four  = 5'd0;

  always @($global_clock) begin
    if (ring_edge) begin
      core_one   <= core_edge;
      core_two   <= core_one + core_edge;
      core_three <= core_two + core_edge;
      core_four  <= core_three + core_edge;
    end else begin
      core_one   <= core_one + core_edge;
      core_two   <= core_two + core_edge;
      core_three <= core_three + core_edge;
      core_four  <= core_four + core_edge;
    end
  end

  always @* begin
    assume (core_one + core_edge <= 5'd5);
    assume (core_two + core_edge <= 5'd9);
    assume (core_three + core_edge <= 5'd13);
    assume (core_four + core_edge <= 5'd17);
  end

  // ==========================================================================
  // Slowest core clock
  // ==========================================================================

  // SLOW_PERIODS = n allows one ring edge at most in n core periods, which
  // holds for a core period below 4.0 / n ns. The interface's 943 ps lies
  // below it for n up to 4, so the proofs set it, and the slow-core runs
  // leave it out to show where the argument ends.
  reg [1:0] ring_one   = 2'd0;
  reg [1:0] ring_two   = 2'd0;
  reg [1:0] ring_three = 2'd0;

  always @($global_clock) begin
    if (core_edge) begin
      ring_one   <= ring_edge;
      ring_two   <= ring_one + ring_edge;
      ring_three <= ring_two + ring_edge;
    end else begin
      ring_one   <= (ring_one == 2'd3) ? 2'd3 : ring_one + ring_edge;
      ring_two   <= (ring_two == 2'd3) ? 2'd3 : ring_two + ring_edge;
      ring_three <= (ring_three == 2'd3) ? 2'd3 : ring_three + ring_edge;
    end
  end

  always @* begin
    if (`SLOW_PERIODS == 1) begin
      assume (ring_one + ring_edge <= 2'd1);
    end
    if (`SLOW_PERIODS == 2) begin
      assume (ring_two + ring_edge <= 2'd1);
    end
    if (`SLOW_PERIODS == 3) begin
      assume (ring_three + ring_edge <= 2'd1);
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Interface, section 1.2: both resets are asserted from power-up, the core
  // reset for at least 16 core_clk cycles and the ring reset for at least 6
  // ring_clk cycles. Each is a register of its own clock, as the
  // synchronizers and the distribution flops make it. The 3 ring_clk cycles
  // of the core reset follow from the clock bound, since 16 core edges span
  // at least 3 ring edges.
  reg       core_reset       = 1'b1;
  reg       ring_reset       = 1'b1;
  reg [4:0] core_reset_edges = 5'd0;
  reg [3:0] ring_reset_edges = 4'd0;

  always @(posedge core_clk) begin
    core_reset <= core_rst_next;
    if (!core_reset) begin
      core_reset_edges <= 5'd0;
    end else if (core_reset_edges != 5'd31) begin
      core_reset_edges <= core_reset_edges + 5'd1;
    end
  end

  always @(posedge ring_clk) begin
    ring_reset <= ring_rst_next;
    if (!ring_reset) begin
      ring_reset_edges <= 4'd0;
    end else if (ring_reset_edges != 4'd15) begin
      ring_reset_edges <= ring_reset_edges + 4'd1;
    end
  end

  always @* begin
    if (core_reset && (core_reset_edges < `CORE_RESET_EDGES - 1)) begin
      assume (core_rst_next);
    end
    if (ring_reset && (ring_reset_edges < 4'd5)) begin
      assume (ring_rst_next);
    end
  end

  assign core_rst = core_reset;
  assign ring_rst = ring_reset;

endmodule
