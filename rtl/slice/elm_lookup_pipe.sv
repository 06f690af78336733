// ============================================================================
// elm_lookup_pipe.sv : five-stage tree walk and result register
// ============================================================================

module elm_lookup_pipe
  import elm_slice_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,

  input  logic                       lk_valid,
  input  logic [50:0]                lk_data,

  input  logic                       probe_valid,
  input  tree_key_t                  probe_key,
  output logic                       probe_done,
  output logic [8:0]                 probe_position,
  output logic                       probe_hit,
  output tree_key_t                  probe_floor,
  output logic [21:0]                probe_last,
  output logic [5:0]                 probe_generation,
  output logic [11:0]                probe_tag_handle,

  input  tree_key_t [TreeRows-1:0]   row_key,
  input  logic      [TreeRows-1:0]   row_valid,

  output logic [5:0]                 node_address,
  output logic                       node_enable,
  input  node_row_t                  node_row,

  output logic [7:0]                 record_address,
  output logic [1:0]                 record_enable,
  input  extent_record_t             record_low,
  input  extent_record_t             record_high,

  input  logic                       marker_valid,
  input  logic [17:0]                marker_data,

  output logic                       res_valid,
  output logic                       res_marker,
  output logic [17:0]                res_data
);

  // ==========================================================================
  // Slice-in register
  // ==========================================================================

  logic        entry_valid;
  logic        entry_probe;
  tree_key_t   entry_key;
  logic [1:0]  entry_opcode;
  logic [11:0] entry_tag;
  logic [2:0]  entry_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      entry_probe <= 1'b0;
    end else begin
      entry_valid <= lk_valid | probe_valid;
      entry_probe <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_key    <= probe_valid ? probe_key : lk_data[47:14];
    entry_opcode <= lk_data[13:12];
    entry_tag    <= lk_data[11:0];
    entry_lane   <= lk_data[50:48];
  end

  // ==========================================================================
  // Root and second-level compares
  // ==========================================================================

  tree_key_t [NodeSlots-1:0]      root_node_key;
  logic      [NodeSlots-1:0]      root_node_valid;
  logic      [NodeSlots-1:0]      root_not_above;
  logic      [7:0][NodeSlots-1:0] branch_not_above_next;

  always_comb begin
    for (int slot = 0; slot < NodeSlots; slot++) begin
      root_node_key[slot]   = row_key[8 * (slot + 1)];
      root_node_valid[slot] = row_valid[8 * (slot + 1)];
    end
  end

  elm_node_compare u_root_compare (
    .lookup_key (entry_key),
    .node_key   (root_node_key),
    .node_valid (root_node_valid),
    .not_above  (root_not_above)
  );

  // All eight second-level nodes are compared in this stage, so that the
  // next one only selects node c0's results ahead of the node RAM address
  for (genvar node = 0; node < 8; node++) begin : g_branch
    elm_node_compare u_branch_compare (
      .lookup_key (entry_key),
      .node_key   (row_key[8*node+1 +: NodeSlots]),
      .node_valid (row_valid[8*node+1 +: NodeSlots]),
      .not_above  (branch_not_above_next[node])
    );
  end

  logic                      root_valid;
  logic                      root_probe;
  tree_key_t                 root_key;
  logic [1:0]                root_opcode;
  logic [11:0]               root_tag;
  logic [2:0]                root_lane;
  logic [2:0]                root_child;
  logic [7:0][NodeSlots-1:0] root_branch_not_above;

  always_ff @(posedge clk) begin
    if (rst) begin
      root_valid <= 1'b0;
      root_probe <= 1'b0;
    end else begin
      root_valid <= entry_valid;
      root_probe <= entry_probe;
    end
  end

  always_ff @(posedge clk) begin
    root_key              <= entry_key;
    root_opcode           <= entry_opcode;
    root_tag              <= entry_tag;
    root_lane             <= entry_lane;
    root_child            <= child_index(root_not_above);
    root_branch_not_above <= branch_not_above_next;
  end

  // ==========================================================================
  // Second-level select and node RAM address
  // ==========================================================================

  logic [2:0] branch_child_next;
  logic [5:0] branch_row_next;
  logic [7:0] node_row_valid;

  assign branch_child_next = child_index(root_branch_not_above[root_child]);
  assign branch_row_next   = {root_child, branch_child_next};

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      node_row_valid[slot] = row_valid[{root_child, 3'(slot)}];
    end
  end

  assign node_address = branch_row_next;
  assign node_enable  = root_valid;

  logic        branch_valid;
  logic        branch_probe;
  tree_key_t   branch_key;
  logic [1:0]  branch_opcode;
  logic [11:0] branch_tag;
  logic [2:0]  branch_lane;
  logic [5:0]  branch_row;
  logic        branch_row_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      branch_valid <= 1'b0;
      branch_probe <= 1'b0;
    end else begin
      branch_valid <= root_valid;
      branch_probe <= root_probe;
    end
  end

  always_ff @(posedge clk) begin
    branch_key       <= root_key;
    branch_opcode    <= root_opcode;
    branch_tag       <= root_tag;
    branch_lane      <= root_lane;
    branch_row       <= branch_row_next;
    branch_row_valid <= node_row_valid[branch_child_next];
  end

  // ==========================================================================
  // Leaf-parent compare and record RAM address
  // ==========================================================================

  logic  [NodeSlots-1:0] leaf_not_above;
  logic  [NodeSlots:0]   leaf_not_above_padded;
  logic  [2:0]           leaf_child_next;
  spid_t [TreeRows-1:0]  row_spid;
  spid_t                 branch_floor_spid;
  spid_t [NodeSlots-1:0] slot_floor_spid;
  spid_t                 leaf_floor_spid_next;

  // The row's slot valid bits are RAM contents, trusted only on a valid row
  elm_node_compare u_leaf_compare (
    .lookup_key (branch_key),
    .node_key   (node_row.slot_key),
    .node_valid (node_row.slot_valid & {NodeSlots{branch_row_valid}}),
    .not_above  (leaf_not_above)
  );

  assign leaf_child_next = child_index(leaf_not_above);

  // Floor SPID. The key of row {c0,c1} is the floor above this level, and
  // only its SPID is carried because the record base supplies the rest.
  for (genvar row = 0; row < TreeRows; row++) begin : g_row_spid
    assign row_spid[row] = row_key[row][33:22];
  end

  assign branch_floor_spid     = row_spid[branch_row];
  assign leaf_not_above_padded = {1'b0, leaf_not_above};

  for (genvar slot = 0; slot < NodeSlots; slot++) begin : g_leaf_floor
    assign slot_floor_spid[slot] = (leaf_not_above_padded[slot] && !leaf_not_above_padded[slot+1])
                                 ? node_row.slot_key[slot][33:22]
                                 : '0;
  end

  always_comb begin
    leaf_floor_spid_next = leaf_not_above[0] ? '0 : branch_floor_spid;
    for (int slot = 0; slot < NodeSlots; slot++) begin
      leaf_floor_spid_next = leaf_floor_spid_next | slot_floor_spid[slot];
    end
  end

  // Records 0 to 255 are in the low RAM
  assign record_address   = {branch_row[4:0], leaf_child_next};
  assign record_enable[0] = branch_valid & ~branch_row[5];
  assign record_enable[1] = branch_valid & branch_row[5];

  logic        leaf_valid;
  logic        leaf_probe;
  tree_key_t   leaf_key;
  logic [1:0]  leaf_opcode;
  logic [11:0] leaf_tag;
  logic [2:0]  leaf_lane;
  logic [8:0]  leaf_position;
  spid_t       leaf_floor_spid;
  logic        leaf_row_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      leaf_valid <= 1'b0;
      leaf_probe <= 1'b0;
    end else begin
      leaf_valid <= branch_valid;
      leaf_probe <= branch_probe;
    end
  end

  always_ff @(posedge clk) begin
    leaf_key        <= branch_key;
    leaf_opcode     <= branch_opcode;
    leaf_tag        <= branch_tag;
    leaf_lane       <= branch_lane;
    leaf_position   <= {branch_row, leaf_child_next};
    leaf_floor_spid <= leaf_floor_spid_next;
    leaf_row_valid  <= branch_row_valid;
  end

  // ==========================================================================
  // Record check and result register
  // ==========================================================================

  extent_record_t leaf_record;
  logic [2:0]     leaf_status;

  assign leaf_record = leaf_position[8] ? record_high : record_low;

  elm_record_check u_record_check (
    .opcode            (leaf_opcode),
    .lookup_key        (leaf_key),
    .floor_spid        (leaf_floor_spid),
    .floor_valid       (leaf_row_valid),
    .record_base       (leaf_record.base),
    .record_last       (leaf_record.last),
    .record_permission (leaf_record.permission),
    .status            (leaf_status),
    .floor_hit         (probe_hit)
  );

  assign probe_done       = leaf_valid & leaf_probe;
  assign probe_position   = leaf_position;
  assign probe_floor      = {leaf_floor_spid, leaf_record.base};
  assign probe_last       = leaf_record.last;
  assign probe_generation = leaf_record.generation;
  assign probe_tag_handle = leaf_record.tag_handle;

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid  <= 1'b0;
      res_marker <= 1'b0;
    end else begin
      res_valid  <= leaf_valid & ~leaf_probe;
      res_marker <= marker_valid;
    end
  end

  always_ff @(posedge clk) begin
    res_data <= marker_valid ? marker_data : {leaf_lane, leaf_tag, leaf_status};
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A random start leaves the registers arbitrary until the first reset, so
  // the checks begin once a reset has been seen.
`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      assert (!(lk_valid && probe_valid));
      assert (!(marker_valid && leaf_valid && !leaf_probe));
    end
  end

`endif

endmodule
