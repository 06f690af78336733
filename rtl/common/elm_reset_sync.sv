// ============================================================================
// elm_reset_sync.sv : reset pin synchronizer
// ============================================================================

module elm_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst_n
);

  logic meta;

  // Both edges of the pin are synchronized, so the reset is asserted and
  // released on clock edges and every flop downstream can use it as data.
  always_ff @(posedge clk) begin
    meta  <= rst_n_pin;
    rst_n <= meta;
  end

endmodule
