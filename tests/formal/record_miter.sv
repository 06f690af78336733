// ============================================================================
// record_miter.sv : record path against its mutant
// ============================================================================

module record_miter
  import elm_slice_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     lk_valid,
  input  logic [50:0]              lk_data,
  input  logic                     su_valid,
  input  logic [83:0]              su_data,
  input  tree_key_t [TreeRows-1:0] row_key,
  input  logic      [TreeRows-1:0] row_valid,
  input  node_row_t                node_row,
  input  tree_key_t                key_read_data,
  input  extent_record_t           record_low_word,
  input  extent_record_t           record_high_word
);

  `define SAME(name) (u_original.name == u_mutant.name)

  // ==========================================================================
  // Both copies on the same inputs
  // ==========================================================================

  // The tree registers, the node RAM and the words read from the record
  // RAMs are shared free inputs. That stands for the whole slice because
  // every signal that drives them is asserted equal below, and a word read
  // by both copies in one cycle is read from one address.
  elm_record_path u_original (
    .clk, .rst, .lk_valid, .lk_data, .su_valid, .su_data,
    .row_key, .row_valid, .node_row, .key_read_data,
    .record_low_word, .record_high_word
  );

  elm_record_path_mutant u_mutant (
    .clk, .rst, .lk_valid, .lk_data, .su_valid, .su_data,
    .row_key, .row_valid, .node_row, .key_read_data,
    .record_low_word, .record_high_word
  );

  // ==========================================================================
  // Assumptions
  // ==========================================================================

  // Cycle 0 is the first, in which reset is asserted
  logic [1:0] cycle = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
  end

  assign started = (cycle != 2'd0);

  // Interface, section 1.2: the block is reset before use
  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Interface, section 4: after stall rises at edge U, lookups sampled up
  // to edge U+3 may still arrive, and none later until it falls
  logic [2:0] stall_history;

  always_ff @(posedge clk) begin
    stall_history <= {stall_history[1:0], u_original.stall};
  end

  always_comb begin
    if (started && u_original.stall && (&stall_history)) begin
      assume (!lk_valid);
    end
  end

  // ==========================================================================
  // One common start state
  // ==========================================================================

  // Both copies start from one arbitrary state in cycle 0, before the first
  // reset edge, and their outputs are compared from cycle 1 on. The
  // sameness assertions carry no cycle condition, because only then can the
  // solver merge the two copies' registers and close the induction.
  `define PIPE u_lookup_pipe
  `define ENGINE u_update_engine

  logic same_pipe;
  logic same_engine;
  logic same_base_probe;
  logic same_engine_probe;

  assign same_pipe = `SAME(`PIPE.entry_valid) && `SAME(`PIPE.entry_probe)
                  && `SAME(`PIPE.entry_key) && `SAME(`PIPE.entry_opcode)
                  && `SAME(`PIPE.entry_tag) && `SAME(`PIPE.entry_lane)
                  && `SAME(`PIPE.root_valid) && `SAME(`PIPE.root_probe)
                  && `SAME(`PIPE.root_key) && `SAME(`PIPE.root_opcode)
                  && `SAME(`PIPE.root_tag) && `SAME(`PIPE.root_lane)
                  && `SAME(`PIPE.root_child) && `SAME(`PIPE.root_branch_not_above)
                  && `SAME(`PIPE.branch_valid) && `SAME(`PIPE.branch_probe)
                  && `SAME(`PIPE.branch_key) && `SAME(`PIPE.branch_opcode)
                  && `SAME(`PIPE.branch_tag) && `SAME(`PIPE.branch_lane)
                  && `SAME(`PIPE.branch_row) && `SAME(`PIPE.branch_row_valid)
                  && `SAME(`PIPE.leaf_valid) && `SAME(`PIPE.leaf_probe)
                  && `SAME(`PIPE.leaf_key) && `SAME(`PIPE.leaf_opcode)
                  && `SAME(`PIPE.leaf_tag) && `SAME(`PIPE.leaf_lane)
                  && `SAME(`PIPE.leaf_position) && `SAME(`PIPE.leaf_floor_spid)
                  && `SAME(`PIPE.leaf_row_valid)
                  && `SAME(`PIPE.res_valid) && `SAME(`PIPE.res_marker);

  assign same_engine = `SAME(`ENGINE.state) && `SAME(`ENGINE.timer) && `SAME(`ENGINE.update)
                    && `SAME(`ENGINE.base_position) && `SAME(`ENGINE.last_position)
                    && `SAME(`ENGINE.status) && `SAME(`ENGINE.shift_position)
                    && `SAME(`ENGINE.neighbour_key) && `SAME(`ENGINE.node_data)
                    && `SAME(`ENGINE.carry_key) && `SAME(`ENGINE.record_pointer)
                    && `SAME(`ENGINE.move_bank) && `SAME(`ENGINE.sequence_number)
                    && `SAME(`ENGINE.su_ready) && `SAME(`ENGINE.stall)
                    && `SAME(`ENGINE.sd_valid) && `SAME(`ENGINE.sd_data)
                    && `SAME(`ENGINE.ram_owner) && `SAME(`ENGINE.node_enable)
                    && `SAME(`ENGINE.node_write) && `SAME(`ENGINE.record_enable)
                    && `SAME(`ENGINE.record_write) && `SAME(`ENGINE.node_address)
                    && `SAME(`ENGINE.neighbour_select) && `SAME(`ENGINE.count)
                    && `SAME(`ENGINE.last_status);

  // Loaded from the record RAM in every cycle of WaitBase and WaitLast, and
  // so also at a reset edge in either, but read only from Decide on
  assign same_base_probe = `SAME(`ENGINE.base_hit) && `SAME(`ENGINE.base_floor)
                        && `SAME(`ENGINE.base_record_last)
                        && `SAME(`ENGINE.base_record_generation)
                        && `SAME(`ENGINE.base_record_tag_handle);

  assign same_engine_probe = same_base_probe && `SAME(`ENGINE.last_hit);

  logic same_read_low;
  logic same_read_high;

  assign same_read_low  = `SAME(`PIPE.record_low);
  assign same_read_high = `SAME(`PIPE.record_high);

  always_comb begin
    if (!started) begin
      assume (same_pipe && same_engine && same_engine_probe);
      assume (`SAME(`PIPE.res_data) && same_read_low && same_read_high);
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The top reads res_data only with res_valid or res_marker
  always_comb begin
    if (started) begin
      assert (`SAME(stall) && `SAME(res_valid) && `SAME(res_marker));
      assert (!(u_original.res_valid || u_original.res_marker) || `SAME(res_data));
      assert (`SAME(su_ready) && `SAME(sd_valid) && `SAME(sd_data));
      assert (`SAME(node_lookup_address) && `SAME(node_lookup_enable));
      assert (`SAME(ram_owner) && `SAME(node_engine_address) && `SAME(node_engine_enable)
              && `SAME(node_engine_write) && `SAME(node_engine_data));
      assert (`SAME(key_write) && `SAME(key_write_row) && `SAME(key_write_data)
              && `SAME(key_read_select));
      assert (`SAME(valid_write) && `SAME(valid_count));
      assert (`SAME(extent_count) && `SAME(update_busy) && `SAME(update_status));
    end
  end

  // Record RAM writes are the same, and so are the addresses of reads that
  // both copies make in one cycle
  logic [1:0] write_original;
  logic [1:0] write_mutant;
  logic [1:0] both_enabled;

  assign write_original = u_original.record_enable & {2{u_original.record_write}};
  assign write_mutant   = u_mutant.record_enable & {2{u_mutant.record_write}};
  assign both_enabled   = u_original.record_enable & u_mutant.record_enable;

  always_comb begin
    if (started) begin
      assert (write_original == write_mutant);
      assert ((write_original == 2'b00) || (`SAME(record_address) && `SAME(record_data)));
      assert ((both_enabled == 2'b00) || `SAME(record_address));
      assert (`SAME(record_enable[1]));
    end
  end

  // ==========================================================================
  // Induction helpers
  // ==========================================================================

  // Set while the mutant's low record RAM holds a read of its own
  logic low_stale = 1'b0;

  always_ff @(posedge clk) begin
    if (u_original.record_enable[0]) begin
      low_stale <= 1'b0;
    end else if (u_mutant.record_enable[0]) begin
      low_stale <= 1'b1;
    end
  end

  // State codes in the order of the engine's own enumeration
  localparam logic [3:0] Idle        = 4'd0;
  localparam logic [3:0] Quiesce     = 4'd1;
  localparam logic [3:0] ProbeBase   = 4'd2;
  localparam logic [3:0] ProbeLast   = 4'd3;
  localparam logic [3:0] WaitBase    = 4'd4;
  localparam logic [3:0] WaitLast    = 4'd5;
  localparam logic [3:0] Decide      = 4'd6;
  localparam logic [3:0] RecordRead  = 4'd8;
  localparam logic [3:0] RecordWrite = 4'd9;
  localparam logic [3:0] Finish      = 4'd14;

  logic [3:0] state;
  logic [2:0] timer;
  logic [8:0] pointer;
  logic       entry_lookup;
  logic       root_lookup;
  logic       branch_lookup;
  logic       leaf_lookup;
  logic       pipe_probe;
  logic [3:0] stages;

  assign state   = u_original.`ENGINE.state;
  assign timer   = u_original.`ENGINE.timer;
  assign pointer = u_original.`ENGINE.record_pointer;

  assign entry_lookup  = u_original.`PIPE.entry_valid && !u_original.`PIPE.entry_probe;
  assign root_lookup   = u_original.`PIPE.root_valid && !u_original.`PIPE.root_probe;
  assign branch_lookup = u_original.`PIPE.branch_valid && !u_original.`PIPE.branch_probe;
  assign leaf_lookup   = u_original.`PIPE.leaf_valid && !u_original.`PIPE.leaf_probe;

  assign pipe_probe = (u_original.`PIPE.entry_valid && u_original.`PIPE.entry_probe)
                   || (u_original.`PIPE.root_valid && u_original.`PIPE.root_probe)
                   || (u_original.`PIPE.branch_valid && u_original.`PIPE.branch_probe)
                   || (u_original.`PIPE.leaf_valid && u_original.`PIPE.leaf_probe);

  assign stages = {u_original.`PIPE.entry_valid, u_original.`PIPE.root_valid,
                   u_original.`PIPE.branch_valid, u_original.`PIPE.leaf_valid};

  // The differences between the copies
  always_comb begin
    assert (same_pipe && same_engine && same_read_high);
    assert (low_stale || same_read_low);
    if (started) begin
      assert (!low_stale || !u_original.`PIPE.leaf_valid || u_original.`PIPE.leaf_position[8]);
      assert ((state < WaitLast) || same_base_probe);
      assert ((state < Decide) || same_engine_probe);
      assert ((state != RecordRead)
              || (u_original.`ENGINE.record_enable == {pointer[8], !pointer[8]}));
      assert ((state != RecordWrite) || u_original.`ENGINE.move_bank || !low_stale);
    end
  end

  // Stall, RAM ownership, and the lookups and probes in flight, in the
  // original
  always_comb begin
    if (started) begin
      assert (state <= Finish);
      assert (u_original.stall == (state != Idle));
      assert (!u_original.ram_owner || (state >= RecordRead));
      assert ((state < RecordRead) || (state == Finish) || u_original.ram_owner);
      assert (!u_original.record_write || u_original.ram_owner);
      assert ((state > Quiesce) || !pipe_probe);
      assert ((state < ProbeBase) || (state > WaitLast)
              || !(entry_lookup || root_lookup || branch_lookup || leaf_lookup));
      assert ((state != ProbeBase) || (stages == 4'b0000));
      assert ((state != ProbeLast) || (stages == 4'b1000));
      assert ((state != WaitBase) || (stages == 4'b1100) || (stages == 4'b0110)
              || (stages == 4'b0011));
      assert ((state != WaitLast) || (stages == 4'b0001));
      assert ((state < Decide) || (stages == 4'b0000));
      assert ((state <= Quiesce) || (&stall_history));
      if (state == Quiesce) begin
        assert (timer <= 3'd6);
        assert ((timer < 3'd1) || stall_history[0]);
        assert ((timer < 3'd2) || stall_history[1]);
        assert ((timer < 3'd3) || stall_history[2]);
        assert ((timer < 3'd4) || !entry_lookup);
        assert ((timer < 3'd5) || !root_lookup);
        assert ((timer < 3'd6) || !branch_lookup);
      end
    end
  end

endmodule
