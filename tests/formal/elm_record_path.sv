// ============================================================================
// elm_record_path.sv : lookup pipeline, update engine and record RAMs
// ============================================================================

// The slice without its tree registers, node RAM and ring node, which are
// left to the proof as free inputs. The connections follow elm_slice. The
// two record RAMs are reduced to their pins, selected as elm_sram_rec does,
// and a read register that loads a word given from outside on each read.
module elm_record_path
  import elm_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     lk_valid,
  input  logic [50:0]              lk_data,
  output logic                     stall,
  output logic                     res_valid,
  output logic                     res_marker,
  output logic [17:0]              res_data,

  input  logic                     su_valid,
  output logic                     su_ready,
  input  logic [83:0]              su_data,
  output logic                     sd_valid,
  output logic [21:0]              sd_data,

  input  tree_key_t [TreeRows-1:0] row_key,
  input  logic      [TreeRows-1:0] row_valid,
  input  node_row_t                node_row,
  input  tree_key_t                key_read_data,
  input  extent_record_t           record_low_word,
  input  extent_record_t           record_high_word,

  output logic [7:0]               record_address,
  output logic [1:0]               record_enable,
  output logic                     record_write,
  output extent_record_t           record_data,

  output logic [5:0]               node_lookup_address,
  output logic                     node_lookup_enable,
  output logic                     ram_owner,
  output logic [5:0]               node_engine_address,
  output logic                     node_engine_enable,
  output logic                     node_engine_write,
  output node_row_t                node_engine_data,
  output logic                     key_write,
  output logic [5:0]               key_write_row,
  output tree_key_t                key_write_data,
  output logic [TreeRows-1:0]      key_read_select,
  output logic                     valid_write,
  output logic [9:0]               valid_count,
  output logic [9:0]               extent_count,
  output logic                     update_busy,
  output logic [2:0]               update_status
);

  logic           probe_valid;
  tree_key_t      probe_key;
  logic           probe_done;
  logic [8:0]     probe_position;
  logic           probe_hit;
  tree_key_t      probe_floor;
  logic [21:0]    probe_last;
  logic [5:0]     probe_generation;
  logic [11:0]    probe_tag_handle;
  logic           marker_valid;
  logic [17:0]    marker_data;
  logic [7:0]     record_lookup_address;
  logic [1:0]     record_lookup_enable;
  extent_record_t record_low;
  extent_record_t record_high;
  logic [7:0]     record_engine_address;
  logic [1:0]     record_engine_enable;
  logic           record_engine_write;
  extent_record_t record_engine_data;

  elm_lookup_pipe u_lookup_pipe (
    .clk              (clk),
    .rst              (rst),
    .lk_valid         (lk_valid),
    .lk_data          (lk_data),
    .probe_valid      (probe_valid),
    .probe_key        (probe_key),
    .probe_done       (probe_done),
    .probe_position   (probe_position),
    .probe_hit        (probe_hit),
    .probe_floor      (probe_floor),
    .probe_last       (probe_last),
    .probe_generation (probe_generation),
    .probe_tag_handle (probe_tag_handle),
    .row_key          (row_key),
    .row_valid        (row_valid),
    .node_address     (node_lookup_address),
    .node_enable      (node_lookup_enable),
    .node_row         (node_row),
    .record_address   (record_lookup_address),
    .record_enable    (record_lookup_enable),
    .record_low       (record_low),
    .record_high      (record_high),
    .marker_valid     (marker_valid),
    .marker_data      (marker_data),
    .res_valid        (res_valid),
    .res_marker       (res_marker),
    .res_data         (res_data)
  );

  elm_update_engine u_update_engine (
    .clk              (clk),
    .rst              (rst),
    .su_valid         (su_valid),
    .su_ready         (su_ready),
    .su_data          (su_data),
    .sd_valid         (sd_valid),
    .sd_data          (sd_data),
    .stall            (stall),
    .lk_valid         (lk_valid),
    .probe_valid      (probe_valid),
    .probe_key        (probe_key),
    .probe_done       (probe_done),
    .probe_position   (probe_position),
    .probe_hit        (probe_hit),
    .probe_floor      (probe_floor),
    .probe_last       (probe_last),
    .probe_generation (probe_generation),
    .probe_tag_handle (probe_tag_handle),
    .marker_valid     (marker_valid),
    .marker_data      (marker_data),
    .ram_owner        (ram_owner),
    .node_address     (node_engine_address),
    .node_enable      (node_engine_enable),
    .node_write       (node_engine_write),
    .node_data        (node_engine_data),
    .node_keys        (node_row.slot_key),
    .record_address   (record_engine_address),
    .record_enable    (record_engine_enable),
    .record_write     (record_engine_write),
    .record_data      (record_engine_data),
    .record_low       (record_low),
    .record_high      (record_high),
    .key_write        (key_write),
    .key_write_row    (key_write_row),
    .key_write_data   (key_write_data),
    .key_read_select  (key_read_select),
    .key_read_data    (key_read_data),
    .valid_write      (valid_write),
    .valid_count      (valid_count),
    .extent_count     (extent_count),
    .busy             (update_busy),
    .last_status      (update_status)
  );

  // ==========================================================================
  // Record RAM pins and read registers
  // ==========================================================================

  assign record_address = ram_owner ? record_engine_address : record_lookup_address;
  assign record_enable  = ram_owner ? record_engine_enable : record_lookup_enable;
  assign record_write   = record_engine_write;
  assign record_data    = record_engine_data;

  always_ff @(posedge clk) begin
    if (record_enable[0]) begin
      record_low <= record_low_word;
    end
    if (record_enable[1]) begin
      record_high <= record_high_word;
    end
  end

endmodule
