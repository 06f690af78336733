// ============================================================================
// elm_update_engine.sv : serial add and release of extents
// ============================================================================

module elm_update_engine
  import elm_slice_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            su_valid,
  output logic            su_ready,
  input  logic [83:0]     su_data,
  output logic            sd_valid,
  output logic [21:0]     sd_data,
  output logic            stall,
  input  logic            lk_valid,

  output logic            probe_valid,
  output tree_key_t       probe_key,
  input  logic            probe_done,
  input  logic [8:0]      probe_position,
  input  logic            probe_hit,
  input  tree_key_t       probe_floor,
  input  logic [21:0]     probe_last,
  input  logic [5:0]      probe_generation,
  input  logic [11:0]     probe_tag_handle,

  output logic            marker_valid,
  output logic [17:0]     marker_data,

  output logic            ram_owner,
  output logic [5:0]      node_address,
  output logic            node_enable,
  output logic            node_write,
  output node_row_t       node_data,
  input  tree_key_t [NodeSlots-1:0] node_keys,
  output logic [7:0]      record_address,
  output logic [1:0]      record_enable,
  output logic            record_write,
  output extent_record_t  record_data,
  input  extent_record_t  record_low,
  input  extent_record_t  record_high,

  output logic            key_write,
  output logic [5:0]      key_write_row,
  output tree_key_t       key_write_data,
  output logic [TreeRows-1:0] key_read_select,
  input  tree_key_t       key_read_data,
  output logic            valid_write,
  output logic [9:0]      valid_count,

  output logic [9:0]      extent_count,
  output logic            busy,
  output logic [2:0]      last_status
);

  typedef enum logic [3:0] {
    Idle,
    Quiesce,
    ProbeBase,
    ProbeLast,
    WaitBase,
    WaitLast,
    Decide,
    Dispatch,
    RecordRead,
    RecordWrite,
    RecordInsert,
    RowRead,
    RowBuild,
    RowWrite,
    Finish
  } engine_state_t;

  engine_state_t state;
  logic [2:0]    timer;

  // ==========================================================================
  // Update held for the whole operation
  // ==========================================================================

  update_word_t update;
  logic         is_release;
  tree_key_t    base_key;

  always_ff @(posedge clk) begin
    if (su_valid && su_ready) begin
      update <= update_word_t'(su_data);
    end
  end

  assign is_release = update.opcode[0];
  assign base_key   = {update.spid, update.base};

  // ==========================================================================
  // Probe results
  // ==========================================================================

  logic [8:0]  base_position;
  logic        base_hit;
  tree_key_t   base_floor;
  logic [21:0] base_record_last;
  logic [5:0]  base_record_generation;
  logic [11:0] base_record_tag_handle;
  logic [8:0]  last_position;
  logic        last_hit;

  always_ff @(posedge clk) begin
    if (state == WaitBase) begin
      base_position          <= probe_position;
      base_hit               <= probe_hit;
      base_floor             <= probe_floor;
      base_record_last       <= probe_last;
      base_record_generation <= probe_generation;
      base_record_tag_handle <= probe_tag_handle;
    end
    if (state == WaitLast) begin
      last_position <= probe_position;
      last_hit      <= probe_hit;
    end
  end

  assign probe_valid = (state == ProbeBase) || (state == ProbeLast);
  assign probe_key   = (state == ProbeLast) ? {update.spid, update.last} : base_key;

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic [9:0] count;
  logic [9:0] count_less_one;
  logic [9:0] base_rank;
  logic [9:0] last_rank;
  logic       overlap;
  logic       found;
  logic [2:0] decision;
  logic [5:0] final_row;
  logic [9:0] new_count;

  assign count_less_one = count - 10'd1;
  assign base_rank      = base_hit ? 10'(base_position) + 10'd1 : 10'd0;
  assign last_rank      = last_hit ? 10'(last_position) + 10'd1 : 10'd0;

  // Any key between {SPID, base} and {SPID, end} starts an overlapping extent
  assign overlap = (base_hit
                    && (base_floor[33:22] == update.spid)
                    && (base_record_last >= update.base))
                || (last_rank != base_rank);

  assign found = base_hit
              && (base_floor == base_key)
              && (base_record_last == update.last)
              && (base_record_tag_handle == update.tag_handle);

  always_comb begin
    if (update.opcode[1]) begin
      decision = UpdateMalformed;
    end else if (is_release) begin
      decision = found ? UpdateDone : UpdateNotFound;
    end else if (overlap) begin
      decision = UpdateOverlap;
    end else if (count[9]) begin
      decision = UpdateFull;
    end else begin
      decision = UpdateDone;
    end
  end

  logic [2:0] status;
  logic [8:0] shift_position;

  always_ff @(posedge clk) begin
    if (state == Decide) begin
      status         <= decision;
      shift_position <= is_release ? base_position : base_rank[8:0];
    end
  end

  assign new_count = is_release ? count_less_one : count + 10'd1;
  assign final_row = is_release ? count_less_one[8:3] : count[8:3];

  // ==========================================================================
  // Row rebuild
  // ==========================================================================

  tree_key_t               carry_key;
  tree_key_t               neighbour_key;
  logic     [TreeRows-1:0] neighbour_select;
  logic     [8:0]          row_first;

  assign row_first       = {node_address, 3'd0};
  assign key_read_select = neighbour_select;

  // The flop key entering the row is read one cycle early, during the RAM
  // read, through a one-hot select. This keeps the 64-way select short and
  // out of the rebuild path.
  always_ff @(posedge clk) begin
    if (state == RowRead) begin
      neighbour_key <= key_read_data;
    end
  end

  // An add moves each key one position up and a release one position down
  tree_key_t [NodeSlots-1:0] built_keys;
  logic      [NodeSlots-1:0] built_valid;

  for (genvar slot = 0; slot < NodeSlots; slot++) begin : g_build
    logic [8:0] slot_position;
    tree_key_t  shifted_up;
    tree_key_t  shifted_down;

    assign slot_position = {node_address, 3'(slot + 1)};
    assign shifted_up    = (slot == 0) ? neighbour_key : node_keys[(slot + NodeSlots - 1) % NodeSlots];
    assign shifted_down  = (slot == NodeSlots - 1) ? neighbour_key : node_keys[(slot + 1) % NodeSlots];

    always_comb begin
      if (slot_position < shift_position) begin
        built_keys[slot] = node_keys[slot];
      end else if (is_release) begin
        built_keys[slot] = shifted_down;
      end else if (slot_position == shift_position) begin
        built_keys[slot] = base_key;
      end else begin
        built_keys[slot] = shifted_up;
      end
    end

    assign built_valid[slot] = 10'(slot_position) < new_count;
  end

  assign key_write      = (state == RowBuild) && (row_first >= shift_position);
  assign key_write_row  = node_address;
  assign key_write_data = is_release                     ? node_keys[0]
                        : (row_first == shift_position)  ? base_key
                        :                                  carry_key;

  always_ff @(posedge clk) begin
    if (state == RowBuild) begin
      node_data <= {built_valid, built_keys};
      carry_key <= node_keys[NodeSlots-1];
    end
  end

  // ==========================================================================
  // Record move
  // ==========================================================================

  logic           move_bank;
  extent_record_t new_record;
  logic [5:0]     sequence_number;

  assign new_record.base       = update.base;
  assign new_record.last       = update.last;
  assign new_record.permission = update.permission;
  assign new_record.generation = sequence_number;
  assign new_record.tag_handle = update.tag_handle;

  // The moved record goes straight from one RAM read port to the write port
  assign record_data = (state == RecordInsert) ? new_record
                     : move_bank               ? record_high
                     :                           record_low;

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [8:0] record_pointer;
  logic [8:0] first_source;
  logic [8:0] move_target;
  logic [8:0] next_source;

  function automatic logic [TreeRows-1:0] row_select(logic [5:0] row);
    return TreeRows'(1) << row;
  endfunction

  function automatic logic [1:0] bank_enable(logic high_bank);
    return {high_bank, !high_bank};
  endfunction

  // An add moves records upward starting from the last, a release moves
  // them downward starting above the removed one
  assign first_source = is_release ? shift_position + 9'd1 : count_less_one[8:0];
  assign move_target  = is_release ? record_pointer - 9'd1 : record_pointer + 9'd1;
  assign next_source  = is_release ? record_pointer + 9'd2 : record_pointer - 9'd2;

  assign record_address = record_pointer[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      state            <= Idle;
      timer            <= '0;
      su_ready         <= 1'b0;
      stall            <= 1'b0;
      sd_valid         <= 1'b0;
      ram_owner        <= 1'b0;
      node_enable      <= 1'b0;
      node_write       <= 1'b0;
      record_enable    <= '0;
      record_write     <= 1'b0;
      node_address     <= '0;
      neighbour_select <= '0;
      record_pointer   <= '0;
      move_bank        <= 1'b0;
      count            <= '0;
      sequence_number  <= '0;
      last_status      <= '0;
    end else begin
      sd_valid      <= 1'b0;
      node_enable   <= 1'b0;
      node_write    <= 1'b0;
      record_enable <= '0;
      record_write  <= 1'b0;

      case (state)
        Idle: begin
          su_ready <= 1'b1;
          if (su_valid && su_ready) begin
            su_ready <= 1'b0;
            stall    <= 1'b1;
            timer    <= '0;
            state    <= Quiesce;
          end
        end

        // Lookups sampled up to three edges after stall rose must leave first
        Quiesce: begin
          timer <= timer + 3'd1;
          if (timer == 3'd6) begin
            state <= ProbeBase;
          end
        end

        ProbeBase: begin
          state <= ProbeLast;
        end

        ProbeLast: begin
          state <= WaitBase;
        end

        WaitBase: begin
          if (probe_done) begin
            state <= WaitLast;
          end
        end

        WaitLast: begin
          if (probe_done) begin
            state <= Decide;
          end
        end

        Decide: begin
          state <= Dispatch;
        end

        Dispatch: begin
          if (status != UpdateDone) begin
            state <= Finish;
          end else begin
            ram_owner <= 1'b1;
            if (is_release && (10'(shift_position) == count_less_one)) begin
              node_address     <= shift_position[8:3];
              neighbour_select <= row_select(shift_position[8:3] + 6'd1);
              node_enable      <= 1'b1;
              state            <= RowRead;
            end else if (!is_release && (10'(shift_position) == count)) begin
              record_pointer <= shift_position;
              record_enable  <= bank_enable(shift_position[8]);
              record_write   <= 1'b1;
              state          <= RecordInsert;
            end else begin
              record_pointer <= first_source;
              record_enable  <= bank_enable(first_source[8]);
              state          <= RecordRead;
            end
          end
        end

        RecordRead: begin
          record_pointer <= move_target;
          record_enable  <= bank_enable(move_target[8]);
          record_write   <= 1'b1;
          move_bank      <= record_pointer[8];
          state          <= RecordWrite;
        end

        RecordWrite: begin
          if (!is_release && (record_pointer == shift_position + 9'd1)) begin
            record_pointer <= shift_position;
            record_enable  <= bank_enable(shift_position[8]);
            record_write   <= 1'b1;
            state          <= RecordInsert;
          end else if (is_release && (10'(record_pointer) == count - 10'd2)) begin
            node_address     <= shift_position[8:3];
            neighbour_select <= row_select(shift_position[8:3] + 6'd1);
            node_enable      <= 1'b1;
            state            <= RowRead;
          end else begin
            record_pointer <= next_source;
            record_enable  <= bank_enable(next_source[8]);
            state          <= RecordRead;
          end
        end

        RecordInsert: begin
          node_address     <= shift_position[8:3];
          neighbour_select <= row_select(shift_position[8:3]);
          node_enable      <= 1'b1;
          state            <= RowRead;
        end

        RowRead: begin
          state <= RowBuild;
        end

        RowBuild: begin
          node_enable <= 1'b1;
          node_write  <= 1'b1;
          state       <= RowWrite;
        end

        RowWrite: begin
          if (node_address == final_row) begin
            state <= Finish;
          end else begin
            node_address     <= node_address + 6'd1;
            neighbour_select <= {neighbour_select[TreeRows-2:0], neighbour_select[TreeRows-1]};
            node_enable      <= 1'b1;
            state            <= RowRead;
          end
        end

        Finish: begin
          if (status == UpdateDone) begin
            count <= new_count;
            if (!is_release) begin
              sequence_number <= sequence_number + 6'd1;
            end
          end
          sd_valid    <= !(is_release && (status == UpdateDone));
          last_status <= status;
          stall       <= 1'b0;
          ram_owner   <= 1'b0;
          state       <= Idle;
        end

        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // ==========================================================================
  // Completion
  // ==========================================================================

  logic [5:0] done_generation;

  always_comb begin
    if (status != UpdateDone) begin
      done_generation = '0;
    end else if (is_release) begin
      done_generation = base_record_generation;
    end else begin
      done_generation = sequence_number;
    end
  end

  always_ff @(posedge clk) begin
    if (state == Finish) begin
      sd_data <= {is_release, done_generation, status, update.update_id};
    end
  end

  assign marker_valid = (state == Finish) && is_release && (status == UpdateDone);
  assign marker_data  = {base_record_generation, update.update_id};

  assign valid_write = (state == Finish) && (status == UpdateDone);
  assign valid_count = new_count;

  assign extent_count = count;
  assign busy         = (state != Idle);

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
      assert (!(lk_valid && (state != Idle) && !((state == Quiesce) && (timer < 3'd3))));
    end
  end

`endif

endmodule
