// ============================================================================
// elm_drain.sv : generation, grant counters and release drain table
// ============================================================================

module elm_drain (
  input  logic              clk,
  input  logic              rst,

  input  logic [3:0]        cpl_valid,
  input  logic [63:0]       cpl_data,

  input  logic [7:0]        marker_valid,
  input  logic [7:0][17:0]  marker_data,

  input  logic [3:0]        grant_count,
  input  logic [8:0]        grant_generation,

  input  logic              credit_take,
  input  logic [7:0]        credit_return,
  output logic              credit_free,

  output logic              head_ready,
  output logic [26:0]       head_data,
  input  logic              head_taken,

  output logic [8:0]        generation,
  output logic              limit,
  output logic [15:0]       outstanding,
  output logic [4:0]        entries_used,
  output logic [4:0]        credits,
  output logic [2:0]        cpl_error
);

  function automatic logic in_window(
    input logic [8:0] value,
    input logic [8:0] lowest,
    input logic [8:0] highest
  );
    logic [8:0] distance;
    logic [8:0] span;
    distance = value - lowest;
    span     = highest - lowest;
    return distance <= span;
  endfunction

  // ==========================================================================
  // Completion transport
  // ==========================================================================

  logic [67:0] east_q;
  logic [67:0] west_q;

  elm_spine_pipe #(
    .WIDTH       (68),
    .RESET_WIDTH (4)
  ) u_cpl_east (
    .clk (clk),
    .rst (rst),
    .d   ({cpl_data, cpl_valid}),
    .q   (east_q)
  );

  elm_spine_pipe #(
    .WIDTH       (68),
    .RESET_WIDTH (4)
  ) u_cpl_west (
    .clk (clk),
    .rst (rst),
    .d   (east_q),
    .q   (west_q)
  );

  logic [3:0]      west_valid;
  logic [3:0][8:0] west_generation;
  logic [3:0][6:0] west_count;

  always_comb begin
    west_valid = west_q[3:0];
    for (int port = 0; port < 4; port++) begin
      west_generation[port] = west_q[4 + 16*port + 7 +: 9];
      west_count[port]      = west_q[4 + 16*port +: 7];
    end
  end

  // ==========================================================================
  // Marker input register
  // ==========================================================================

  // Markers are registered beside the lane outputs, so the generation steps
  // one cycle after the results that arrived with them. Those results keep
  // the older generation, which only makes the drain wait for them as well.
  logic [7:0]       marker_seen;
  logic [7:0][17:0] marker_word;
  logic [7:0][2:0]  marker_rank;
  logic [3:0]       marker_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_seen  <= 8'b0;
      marker_count <= 4'd0;
    end else begin
      logic [3:0] count;
      count = 4'd0;
      for (int s = 0; s < 8; s++) begin
        marker_rank[s] <= count[2:0];
        count          = count + 4'(marker_valid[s]);
      end
      marker_seen  <= marker_valid;
      marker_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    marker_word <= marker_data;
  end

  // ==========================================================================
  // Generation and drain table
  // ==========================================================================

  logic [8:0] generation_next;

  assign generation_next = generation + 9'(marker_count != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      generation <= 9'd0;
    end else begin
      generation <= generation_next;
    end
  end

  logic [15:0][11:0] entry_id;
  logic [15:0][5:0]  entry_record;
  logic [15:0][8:0]  entry_previous;
  logic [3:0]        read_pointer;
  logic [3:0]        write_pointer;

  // Markers of one cycle fill consecutive entries in slice order
  logic [15:0]       entry_write;
  logic [15:0][17:0] entry_marker;

  always_comb begin
    for (int entry = 0; entry < 16; entry++) begin
      logic [3:0] distance;
      distance            = 4'(entry) - write_pointer;
      entry_write[entry]  = distance < marker_count;
      entry_marker[entry] = '0;
      for (int s = 0; s < 8; s++) begin
        entry_marker[entry] = entry_marker[entry] |
                              ({18{marker_seen[s] && 4'(marker_rank[s]) == distance}} & marker_word[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (entry_write[entry]) begin
        entry_id[entry]       <= entry_marker[entry][11:0];
        entry_record[entry]   <= entry_marker[entry][17:12];
        entry_previous[entry] <= generation;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer  <= 4'd0;
      write_pointer <= 4'd0;
      entries_used  <= 5'd0;
    end else begin
      read_pointer  <= read_pointer + 4'(head_taken);
      write_pointer <= write_pointer + marker_count;
      entries_used  <= entries_used + 5'(marker_count) - 5'(head_taken);
    end
  end

  assign head_data = {entry_previous[read_pointer], entry_record[read_pointer], entry_id[read_pointer]};

  // Oldest live generation. While the table holds entries it is the
  // generation that the head entry drains.
  logic [8:0] oldest;
  logic [8:0] next_previous;

  assign next_previous = entry_previous[read_pointer + 4'd1];

  logic [8:0] oldest_kept;
  logic [8:0] oldest_popped;

  assign oldest_kept   = entries_used > 5'd0 ? entry_previous[read_pointer] : generation;
  assign oldest_popped = entries_used > 5'd1 ? next_previous : generation;

  always_ff @(posedge clk) begin
    if (rst) begin
      oldest <= 9'd0;
    end else begin
      oldest <= head_taken ? oldest_popped : oldest_kept;
    end
  end

  // ==========================================================================
  // Grant counters
  // ==========================================================================

  logic [31:0][15:0] counter;
  logic [31:0]       counter_zero;
  logic [31:0]       counter_high;
  logic [31:0]       grant_select;
  logic              pending_grant;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      counter_zero[index] = counter[index] == 16'd0;
      counter_high[index] = counter[index][15:7] == 9'h1FF;
    end
  end

  assign grant_select  = 32'b1 << grant_generation[4:0];
  assign pending_grant = grant_count != 4'd0 && grant_generation == oldest;

  // Grants stamped in the cycle of a marker are counted one cycle later,
  // so the new head entry must not see its counter at 0 before then.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_ready <= 1'b0;
      limit      <= 1'b0;
    end else begin
      head_ready <= entries_used != 5'd0 && !head_taken && counter_zero[oldest[4:0]] && !pending_grant;
      limit      <= counter_high[generation[4:0]];
    end
  end

  // Read by the ring only, so one cycle late is fine
  always_ff @(posedge clk) begin
    outstanding <= counter[generation[4:0]];
  end

  // ==========================================================================
  // Completion read
  // ==========================================================================

  // Each batch of completions passes a read stage and a precompute stage,
  // is checked in the third and reaches the counters in the fourth. The
  // value read is brought up to the check cycle with every change that
  // reaches the counters in between, except that of the batch just ahead,
  // which the check adds itself.
  logic [3:0]       r_valid;
  logic [3:0][8:0]  r_generation;
  logic [3:0][6:0]  r_count;
  logic [3:0][15:0] r_read;
  logic [3:0][8:0]  d_decrement;
  logic [3:0][31:0] d_select;
  logic [3:0][4:0]  d_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid <= 4'b0;
    end else begin
      r_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      logic [31:0] select;
      logic [15:0] value;
      logic [8:0]  removed;
      select  = 32'b1 << west_generation[port][4:0];
      value   = 16'd0;
      removed = 9'd0;
      for (int index = 0; index < 32; index++) begin
        value = value | ({16{select[index]}} & counter[index]);
      end
      for (int lower = 0; lower < 4; lower++) begin
        if (d_index[lower] == west_generation[port][4:0]) begin
          removed = removed | d_decrement[lower];
        end
      end
      r_generation[port] <= west_generation[port];
      r_count[port]      <= west_count[port];
      r_read[port]       <= value - 16'(removed) +
                            16'(grant_generation[4:0] == west_generation[port][4:0] ? grant_count : 4'd0);
    end
  end

  // ==========================================================================
  // Completion precompute
  // ==========================================================================

  logic [3:0]           a_valid;
  logic [3:0]           a_zero;
  logic [3:0]           a_live;
  logic [3:0][8:0]      a_generation;
  logic [3:0][3:0]      a_same;
  logic [3:0][3:0]      a_forward;
  logic [3:0][7:0][8:0] a_need;
  logic [3:0][15:0]     a_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      a_valid <= 4'b0;
    end else begin
      a_valid <= r_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      logic [8:0] removed;
      removed = 9'd0;
      for (int lower = 0; lower < 4; lower++) begin
        if (d_index[lower] == r_generation[port][4:0]) begin
          removed = removed | d_decrement[lower];
        end
      end
      a_held[port]       <= r_read[port] - 16'(removed) +
                            16'(grant_generation[4:0] == r_generation[port][4:0] ? grant_count : 4'd0);
      a_zero[port]       <= r_count[port] == 7'd0;
      // Judged against the table and generation of the check cycle
      a_live[port]       <= head_taken ? in_window(r_generation[port], oldest_popped, generation_next)
                                       : in_window(r_generation[port], oldest_kept, generation_next);
      a_generation[port] <= r_generation[port];
      for (int lower = 0; lower < 4; lower++) begin
        a_same[port][lower]    <= lower < port && r_generation[port] == r_generation[lower];
        a_forward[port][lower] <= r_generation[port][4:0] == a_generation[lower][4:0];
      end
    end
  end

  // Need of each port with every set of lower ports applied before it
  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      for (int applied = 0; applied < 8; applied++) begin
        logic [8:0] sum;
        sum = 9'(r_count[port]);
        for (int lower = 0; lower < 3; lower++) begin
          if (applied[lower]) begin
            sum = sum + 9'(r_count[lower]);
          end
        end
        a_need[port][applied] <= applied < (1 << port) ? sum : 9'd0;
      end
    end
  end

  // ==========================================================================
  // Completion check
  // ==========================================================================

  // The decrements decided last cycle are not yet in a_held, so they are
  // added to every need on the same counter.
  logic [3:0]            candidate;
  logic [3:0]            apply;
  logic [3:0]            last_applied;
  logic [3:0][8:0]       forward;
  logic [3:0][7:0]       fits;
  logic [3:0][10:0]      available;
  logic [3:0][2:0]       applied_lower;
  logic [3:0][8:0]       total;

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      candidate[port] = a_valid[port] && a_live[port] && !a_zero[port];
      forward[port]   = 9'd0;
      for (int lower = 0; lower < 4; lower++) begin
        forward[port] = forward[port] | ({9{a_forward[port][lower]}} & d_decrement[lower]);
      end
      available[port] = 11'(a_held[port][9:0]) - 11'(forward[port]);
      for (int applied = 0; applied < 8; applied++) begin
        fits[port][applied] = a_held[port][15:10] != 6'd0 ||
                              (!available[port][10] && available[port][9:0] >= 10'(a_need[port][applied]));
      end
    end

    apply = 4'b0;
    for (int port = 0; port < 4; port++) begin
      applied_lower[port] = 3'b0;
      for (int lower = 0; lower < 3; lower++) begin
        if (lower < port) begin
          applied_lower[port][lower] = a_same[port][lower] && apply[lower];
        end
      end
      apply[port] = candidate[port] && fits[port][applied_lower[port]];
      total[port] = a_need[port][applied_lower[port]];
    end

    for (int port = 0; port < 4; port++) begin
      last_applied[port] = apply[port];
      for (int upper = 0; upper < 4; upper++) begin
        if (upper > port && a_same[upper][port] && apply[upper]) begin
          last_applied[port] = 1'b0;
        end
      end
    end
  end

  // One port per generation carries the whole decrement of that generation
  always_ff @(posedge clk) begin
    if (rst) begin
      d_decrement <= '0;
      cpl_error   <= 3'b0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        d_decrement[port] <= last_applied[port] ? total[port] : 9'd0;
      end
      cpl_error[0] <= (a_valid & ~a_live) != 4'b0;
      cpl_error[1] <= (candidate & ~apply) != 4'b0;
      cpl_error[2] <= (a_valid & a_live & a_zero) != 4'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      d_select[port] <= 32'b1 << a_generation[port][4:0];
      d_index[port]  <= a_generation[port][4:0];
    end
  end

  // ==========================================================================
  // Counter update
  // ==========================================================================

  // Applied ports of one batch never share a counter
  always_ff @(posedge clk) begin
    if (rst) begin
      counter <= '0;
    end else begin
      for (int index = 0; index < 32; index++) begin
        logic [8:0] removed;
        logic [3:0] added;
        removed = 9'd0;
        for (int port = 0; port < 4; port++) begin
          removed = removed | ({9{d_select[port][index]}} & d_decrement[port]);
        end
        added          = grant_select[index] ? grant_count : 4'd0;
        counter[index] <= counter[index] + 16'(added) - 16'(removed);
      end
    end
  end

  // ==========================================================================
  // Drain credits
  // ==========================================================================

  // Takes and returns are counted one cycle late. A take cannot be missed
  // by the next release, which leaves the holding register two cycles on.
  logic       taken_late;
  logic [3:0] returned_late;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_late    <= 1'b0;
      returned_late <= 4'd0;
      credits       <= 5'd16;
    end else begin
      logic [3:0] returned;
      returned = 4'(head_taken);
      for (int s = 0; s < 8; s++) begin
        returned = returned + 4'(credit_return[s]);
      end
      taken_late    <= credit_take;
      returned_late <= returned;
      credits       <= credits - 5'(taken_late) + 5'(returned_late);
    end
  end

  assign credit_free = credits != 5'd0;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  table_fits : assert property (@(posedge clk) disable iff (rst)
    entries_used + 5'(marker_count) <= 5'd16);

  credits_bounded : assert property (@(posedge clk) disable iff (rst)
    credits <= 5'd16);

  live_window : assert property (@(posedge clk) disable iff (rst)
    9'(generation - oldest) <= 9'd16);

endmodule
