// ============================================================================
// elm_record_check.sv : extent range and permission check
// ============================================================================

module elm_record_check
  import elm_slice_pkg::*;
(
  input  logic [1:0]      opcode,
  input  tree_key_t       lookup_key,
  input  spid_t           floor_spid,
  input  logic            floor_valid,
  input  logic [21:0]     record_base,
  input  logic [21:0]     record_last,
  input  logic [1:0]      record_permission,
  output logic [2:0]      status,
  output logic            floor_hit
);

  spid_t       lookup_spid;
  logic [21:0] lookup_block;
  tree_key_t   floor_key;
  logic        extent_found;

  assign lookup_spid  = lookup_key[33:22];
  assign lookup_block = lookup_key[21:0];

  // Every record's base is the block of its own key, so the floor key is
  // rebuilt here from the SPID carried down the tree
  assign floor_key = {floor_spid, record_base};

  // A record holds no SPID, so the floor's must be the lookup's own
  assign extent_found = floor_valid
                      & (floor_spid == lookup_spid)
                      & (record_base <= lookup_block)
                      & (lookup_block <= record_last);

  always_comb begin
    if (opcode[1]) begin
      status = LookupOpcode;
    end else if (!extent_found) begin
      status = LookupNoExtent;
    end else if (!record_permission[opcode[0]]) begin
      status = LookupPermission;
    end else begin
      status = opcode[0] ? LookupGrantWrite : LookupGrantRead;
    end
  end

  // Rank input for the update engine
  assign floor_hit = floor_valid & (floor_key <= lookup_key);

endmodule
