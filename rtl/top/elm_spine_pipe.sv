// ============================================================================
// elm_spine_pipe.sv : spine transport register stage
// ============================================================================

module elm_spine_pipe #(
  parameter int WIDTH       = 1,
  parameter int RESET_WIDTH = WIDTH
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Only the low RESET_WIDTH bits (valid and control) are reset. Data bits
  // above them are qualified by those and need no reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      q[RESET_WIDTH-1:0] <= '0;
    end else begin
      q[RESET_WIDTH-1:0] <= d[RESET_WIDTH-1:0];
    end
  end

  if (RESET_WIDTH < WIDTH) begin : g_data
    always_ff @(posedge clk) begin
      q[WIDTH-1:RESET_WIDTH] <= d[WIDTH-1:RESET_WIDTH];
    end
  end

endmodule
