// ============================================================================
// elm_sram_rec.sv : extent record RAM, 256 words of 64 bits
// ============================================================================

module elm_sram_rec
  import elm_slice_pkg::*;
(
  input  logic            clk,
  input  logic            engine_select,

  input  logic [7:0]      lookup_address,
  input  logic            lookup_enable,

  input  logic [7:0]      engine_address,
  input  logic            engine_enable,
  input  logic            engine_write,
  input  extent_record_t  engine_data,

  output extent_record_t  read_data
);

  // engine_select comes from a flop, so this select is the only cell that the
  // lookup address passes between the compare and the macro
  fakeram_256x64 u_ram (
    .rd_out  (read_data),
    .addr_in (engine_select ? engine_address : lookup_address),
    .we_in   (engine_write),
    .wd_in   (engine_data),
    .clk     (clk),
    .ce_in   (engine_select ? engine_enable : lookup_enable)
  );

endmodule
