// ============================================================================
// elm_slice_pkg.sv : slice key, record and update word layouts
// ============================================================================

package elm_slice_pkg;

  // ==========================================================================
  // Tree geometry
  // ==========================================================================

  localparam int KeyWidth     = 34;
  localparam int NodeSlots    = 7;
  localparam int TreeRows     = 64;
  localparam int RowDataWidth = NodeSlots * KeyWidth + NodeSlots;

  typedef logic [KeyWidth-1:0] tree_key_t;
  typedef logic [11:0]         spid_t;

  // ==========================================================================
  // Child index from a node's compare results
  // ==========================================================================

  // Valid keys form a sorted prefix, so the compare results are a
  // thermometer code and the child is its count of ones
  function automatic logic [2:0] child_index(logic [NodeSlots-1:0] not_above);
    logic [NodeSlots:0] padded;
    padded = {1'b0, not_above};
    child_index = '0;
    for (int slot = 0; slot < NodeSlots; slot++) begin
      if (padded[slot] && !padded[slot+1]) begin
        child_index = child_index | 3'(slot + 1);
      end
    end
  endfunction

  // ==========================================================================
  // Extent record, one word of the record RAM
  // ==========================================================================

  typedef struct packed {
    logic [21:0] base;
    logic [21:0] last;
    logic [1:0]  permission;
    logic [5:0]  generation;
    logic [11:0] tag_handle;
  } extent_record_t;

  // ==========================================================================
  // Node RAM row, spare bits above the valid field are written as zero
  // ==========================================================================

  typedef struct packed {
    logic [NodeSlots-1:0]                slot_valid;
    logic [NodeSlots-1:0][KeyWidth-1:0]  slot_key;
  } node_row_t;

  // ==========================================================================
  // Update word, bits [83:0] of the update port
  // ==========================================================================

  typedef struct packed {
    logic [11:0] tag_handle;
    logic [1:0]  permission;
    logic [21:0] last;
    logic [21:0] base;
    logic [11:0] spid;
    logic [11:0] update_id;
    logic [1:0]  opcode;
  } update_word_t;

  // ==========================================================================
  // Status codes
  // ==========================================================================

  localparam logic [2:0] LookupGrantRead   = 3'd0;
  localparam logic [2:0] LookupGrantWrite  = 3'd1;
  localparam logic [2:0] LookupNoExtent    = 3'd2;
  localparam logic [2:0] LookupPermission  = 3'd3;
  localparam logic [2:0] LookupOpcode      = 3'd4;

  localparam logic [2:0] UpdateDone        = 3'd0;
  localparam logic [2:0] UpdateNotFound    = 3'd1;
  localparam logic [2:0] UpdateOverlap     = 3'd2;
  localparam logic [2:0] UpdateFull        = 3'd3;
  localparam logic [2:0] UpdateMalformed   = 3'd4;

endpackage
