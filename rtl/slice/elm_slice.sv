// ============================================================================
// elm_slice.sv : hardened extent slice, tree, engine and ring node
// ============================================================================

module elm_slice
  import elm_slice_pkg::*;
(
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  input  logic        lk_valid,
  input  logic [50:0] lk_data,
  output logic        stall,
  output logic        res_valid,
  output logic        res_marker,
  output logic [17:0] res_data,

  input  logic        su_valid,
  output logic        su_ready,
  input  logic [83:0] su_data,
  output logic        sd_valid,
  output logic [21:0] sd_data,

  input  logic        ring_in_valid,
  input  logic [46:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [46:0] ring_out_data,

  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  // ==========================================================================
  // Boundary reset registers
  // ==========================================================================

  logic core_rst;
  logic ring_rst;

  always_ff @(posedge core_clk) begin
    core_rst <= !core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst <= !ring_rst_n;
  end

  // Scan chains are stitched by the flow
  assign scan_out = 2'b00;

  // ==========================================================================
  // Tree registers
  // ==========================================================================

  tree_key_t [TreeRows-1:0] row_key;
  logic      [TreeRows-1:0] row_valid;
  logic                     key_write;
  logic      [5:0]          key_write_row;
  tree_key_t                key_write_data;
  logic      [TreeRows-1:0] key_read_select;
  tree_key_t                key_read_data;
  logic                     valid_write;
  logic      [9:0]          valid_count;

  elm_tree_regs u_tree_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (test_mode | scan_en),
    .key_write       (key_write),
    .key_write_row   (key_write_row),
    .key_write_data  (key_write_data),
    .key_read_select (key_read_select),
    .key_read_data   (key_read_data),
    .valid_write     (valid_write),
    .valid_count     (valid_count),
    .row_key         (row_key),
    .row_valid       (row_valid)
  );

  // ==========================================================================
  // Lookup pipeline
  // ==========================================================================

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

  logic [5:0]     node_lookup_address;
  logic           node_lookup_enable;
  node_row_t      node_row;
  logic [7:0]     record_lookup_address;
  logic [1:0]     record_lookup_enable;
  extent_record_t record_low;
  extent_record_t record_high;

  elm_lookup_pipe u_lookup_pipe (
    .clk              (core_clk),
    .rst              (core_rst),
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

  // ==========================================================================
  // Update engine
  // ==========================================================================

  logic           ram_owner;
  logic [5:0]     node_engine_address;
  logic           node_engine_enable;
  logic           node_engine_write;
  node_row_t      node_engine_data;
  logic [7:0]     record_engine_address;
  logic [1:0]     record_engine_enable;
  logic           record_engine_write;
  extent_record_t record_engine_data;
  logic [9:0]     extent_count;
  logic           update_busy;
  logic [2:0]     update_status;

  elm_update_engine u_update_engine (
    .clk              (core_clk),
    .rst              (core_rst),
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
  // Memories
  // ==========================================================================

  elm_sram_node u_sram_node (
    .clk            (core_clk),
    .engine_select  (ram_owner),
    .lookup_address (node_lookup_address),
    .lookup_enable  (node_lookup_enable),
    .engine_address (node_engine_address),
    .engine_enable  (node_engine_enable),
    .engine_write   (node_engine_write),
    .engine_data    (node_engine_data),
    .read_data      (node_row)
  );

  elm_sram_rec u_sram_rec_low (
    .clk            (core_clk),
    .engine_select  (ram_owner),
    .lookup_address (record_lookup_address),
    .lookup_enable  (record_lookup_enable[0]),
    .engine_address (record_engine_address),
    .engine_enable  (record_engine_enable[0]),
    .engine_write   (record_engine_write),
    .engine_data    (record_engine_data),
    .read_data      (record_low)
  );

  elm_sram_rec u_sram_rec_high (
    .clk            (core_clk),
    .engine_select  (ram_owner),
    .lookup_address (record_lookup_address),
    .lookup_enable  (record_lookup_enable[1]),
    .engine_address (record_engine_address),
    .engine_enable  (record_engine_enable[1]),
    .engine_write   (record_engine_write),
    .engine_data    (record_engine_data),
    .read_data      (record_high)
  );

  // ==========================================================================
  // Ring node
  // ==========================================================================

  elm_slice_ring u_slice_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .result_valid   (res_valid),
    .result_grant   (res_data[2:1] == 2'b00),
    .extent_count   (extent_count),
    .update_busy    (update_busy),
    .update_status  (update_status)
  );

endmodule
