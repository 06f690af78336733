// ============================================================================
// elm_sram_node.sv : leaf-parent node RAM, 64 rows of 256 bits
// ============================================================================

module elm_sram_node
  import elm_slice_pkg::*;
(
  input  logic       clk,
  input  logic       engine_select,

  input  logic [5:0] lookup_address,
  input  logic       lookup_enable,

  input  logic [5:0] engine_address,
  input  logic       engine_enable,
  input  logic       engine_write,
  input  node_row_t  engine_data,

  output node_row_t  read_data
);

  localparam int SpareWidth = 256 - RowDataWidth;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // engine_select comes from a flop, so this select is the only cell that the
  // lookup address passes between the compare and the macro
  fakeram7_64x256 u_ram (
    .rd_out  (ram_read_data),
    .addr_in (engine_select ? engine_address : lookup_address),
    .we_in   (engine_write),
    .wd_in   ({{SpareWidth{1'b0}}, engine_data}),
    .clk     (clk),
    .ce_in   (engine_select ? engine_enable : lookup_enable)
  );

  assign read_data = ram_read_data[RowDataWidth-1:0];

endmodule
