// ============================================================================
// elm_tree_regs.sv : flop-resident tree keys and row valid bits
// ============================================================================

module elm_tree_regs
  import elm_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       test_enable,

  input  logic                       key_write,
  input  logic [5:0]                 key_write_row,
  input  tree_key_t                  key_write_data,
  input  logic [TreeRows-1:0]        key_read_select,
  output tree_key_t                  key_read_data,

  input  logic                       valid_write,
  input  logic [9:0]                 valid_count,

  output tree_key_t [TreeRows-1:0]   row_key,
  output logic      [TreeRows-1:0]   row_valid
);

  // ==========================================================================
  // Row keys
  // ==========================================================================

  // Row 0 holds the first key, row 8n the root key n-1, and row 8n+k the
  // second-level key k-1 of node n. Keys carry no reset because row_valid
  // qualifies every use.
  for (genvar row = 0; row < TreeRows; row++) begin : g_row
    logic      gated_clk;
    tree_key_t key;

    elm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (key_write && (key_write_row == 6'(row))),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      key <= key_write_data;
    end

    assign row_key[row] = key;
  end

  // Key read for the update engine
  always_comb begin
    key_read_data = '0;
    for (int row = 0; row < TreeRows; row++) begin
      key_read_data = key_read_data | ({KeyWidth{key_read_select[row]}} & row_key[row]);
    end
  end

  // ==========================================================================
  // Row valid bits
  // ==========================================================================

  // Row r is valid while position 8r holds an extent. Its bit qualifies
  // both the row's flop key and its node RAM row.
  logic [6:0] valid_rows;

  assign valid_rows = 7'((11'(valid_count) + 11'd7) >> 3);

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= '0;
    end else if (valid_write) begin
      for (int row = 0; row < TreeRows; row++) begin
        row_valid[row] <= (7'(row) < valid_rows);
      end
    end
  end

endmodule
