// ============================================================================
// elm_drain.sv : generation, grant counters and release drain table
// ============================================================================

module elm_drain (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,

  input  logic [3:0]        cpl_valid,
  input  logic [63:0]       cpl_data,

  input  logic [7:0]        marker_valid,
  input  logic [7:0][17:0]  marker_data,

  input  logic [7:0]        grant_seen,
  input  logic [8:0]        seen_generation,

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
  // Generation and live window
  // ==========================================================================

  logic       marker_seen;
  logic [8:0] oldest;
  logic [8:0] span;
  logic       head_last;
  logic       head_taken_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_seen <= 1'b0;
      generation  <= 9'd0;
      oldest      <= 9'd0;
    end else begin
      marker_seen <= marker_valid != 8'b0;
      generation  <= generation + 9'(marker_seen);
      oldest      <= oldest + 9'(head_taken_q && head_last);
    end
  end

  assign span = generation - oldest;

  // ==========================================================================
  // Completion group stage
  // ==========================================================================

  // Same-generation pairs above the diagonal feed the sums, those below it
  // the leader pick
  logic [3:0]           group_valid;
  logic [3:0]           group_live;
  logic [3:0]           group_zero;
  logic [3:0][4:0]      group_index;
  logic [3:0][6:0]      group_count;
  logic [3:0][3:0]      group_same;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 4'b0;
    end else begin
      group_valid <= west_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      group_live[port]       <= 9'(west_generation[port] - oldest) <= span;
      group_zero[port]       <= west_count[port] == 7'd0;
      group_index[port]      <= west_generation[port][4:0];
      group_count[port]      <= west_count[port];
      group_same[port][port] <= 1'b1;
      for (int other = port + 1; other < 4; other++) begin
        group_same[port][other] <= west_generation[port] == west_generation[other];
        group_same[other][port] <= west_generation[port] == west_generation[other];
      end
    end
  end

  // ==========================================================================
  // Completion sum stage
  // ==========================================================================

  logic [3:0] candidate;
  logic [3:0] leader;

  always_comb begin
    candidate = group_valid & group_live & ~group_zero;
    for (int port = 0; port < 4; port++) begin
      leader[port] = candidate[port];
      for (int lower = 0; lower < port; lower++) begin
        if (candidate[lower] && group_same[port][lower]) begin
          leader[port] = 1'b0;
        end
      end
    end
  end

  logic [3:0]      sum_lead;
  logic [3:0][4:0] sum_index;
  logic [3:0][8:0] sum_total;
  logic [1:0]      sum_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_lead  <= 4'b0;
      sum_error <= 2'b0;
    end else begin
      sum_lead     <= leader;
      sum_error[0] <= (group_valid & ~group_live) != 4'b0;
      sum_error[1] <= (group_valid & group_live & group_zero) != 4'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      logic [8:0] total;
      total = 9'(group_count[port]);
      for (int upper = port + 1; upper < 4; upper++) begin
        if (candidate[upper] && group_same[port][upper]) begin
          total = total + 9'(group_count[upper]);
        end
      end
      sum_index[port] <= group_index[port];
      sum_total[port] <= total;
    end
  end

  // ==========================================================================
  // Grant count stage
  // ==========================================================================

  // Grants are counted three cycles after their responses are registered,
  // long before a completion of them can be applied.
  logic [3:0] grant_early;
  logic [8:0] early_generation;
  logic [3:0] grant_count;
  logic [8:0] grant_generation;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_early <= 4'd0;
      grant_count <= 4'd0;
    end else begin
      logic [3:0] total;
      total = 4'd0;
      for (int s = 0; s < 8; s++) begin
        total = total + 4'(grant_seen[s]);
      end
      grant_early <= total;
      grant_count <= grant_early;
    end
  end

  always_ff @(posedge clk) begin
    early_generation <= seen_generation;
    grant_generation <= early_generation;
  end

  // ==========================================================================
  // Counter file
  // ==========================================================================

  // Counters have no reset. A counter reads as 0 until it is first written
  // after reset, which saves the reset gating on 512 flops.
  logic [31:0][15:0] counter;
  logic [31:0]       counter_clean;

  function automatic logic [15:0] read_counter(
    input logic [31:0][15:0] values,
    input logic [31:0]       clean,
    input logic [4:0]        index
  );
    logic [15:0] value;
    value = 16'd0;
    for (int entry = 0; entry < 32; entry++) begin
      if (clean[entry] && index == 5'(entry)) begin
        value = value | values[entry];
      end
    end
    return value;
  endfunction

  // ==========================================================================
  // Counter update
  // ==========================================================================

  // Each leader applies the whole sum of its generation and adds the
  // grants when they land on the same counter. The grant port writes only
  // when no leader holds its counter.
  logic [3:0]       apply_lead;
  logic [3:0][4:0]  apply_index;
  logic [3:0][8:0]  apply_total;
  logic [3:0]       apply_grant;
  logic [3:0][3:0]  apply_add;
  logic [3:0][9:0]  apply_change;
  logic [3:0][15:0] apply_value;
  logic [1:0]       apply_error;
  logic [15:0]      current_value;

  logic [3:0]       fits;
  logic [3:0][15:0] write_value;
  logic             grant_write;
  logic [15:0]      grant_value;

  // The low nine bits are added in full and the high seven only step by
  // one, which keeps the loop to a nine-bit carry.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      logic [6:0] high;
      logic [6:0] high_up;
      logic [6:0] high_down;
      logic [9:0] taken_low;
      logic [9:0] kept_low;
      logic       negative;
      high       = apply_value[port][15:9];
      high_up    = high + 7'd1;
      high_down  = high - 7'd1;
      negative   = apply_change[port][9];
      taken_low  = 10'(apply_value[port][8:0]) + 10'(apply_change[port][8:0]);
      kept_low   = 10'(apply_value[port][8:0]) + 10'(apply_add[port]);
      fits[port] = high != 7'd0 || apply_value[port][8:0] >= apply_total[port];
      if (!fits[port]) begin
        write_value[port] = {kept_low[9] ? high_up : high, kept_low[8:0]};
      end else if (negative == taken_low[9]) begin
        write_value[port] = {high, taken_low[8:0]};
      end else if (negative) begin
        write_value[port] = {high_down, taken_low[8:0]};
      end else begin
        write_value[port] = {high_up, taken_low[8:0]};
      end
    end
    grant_write = grant_count != 4'd0 && (apply_lead & apply_grant) == 4'b0;
    grant_value = current_value + 16'(grant_count);
  end

  // Results are written to the file one cycle later from their own
  // registers, which keeps the wide write fanout out of the update loop.
  logic [3:0]       store_lead;
  logic [3:0][4:0]  store_index;
  logic [3:0][15:0] store_value;
  logic             store_grant;
  logic [4:0]       store_grant_index;
  logic [15:0]      store_grant_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_lead  <= 4'b0;
      store_grant <= 1'b0;
    end else begin
      store_lead  <= apply_lead;
      store_grant <= grant_write;
    end
  end

  always_ff @(posedge clk) begin
    store_index       <= apply_index;
    store_value       <= write_value;
    store_grant_index <= grant_generation[4:0];
    store_grant_value <= grant_value;
  end

  // The stores of the last edge, for reads taken a cycle before they landed
  logic [3:0]       retire_lead;
  logic [3:0][4:0]  retire_index;
  logic [3:0][15:0] retire_value;
  logic             retire_grant;
  logic [4:0]       retire_grant_index;
  logic [15:0]      retire_grant_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      retire_lead  <= 4'b0;
      retire_grant <= 1'b0;
    end else begin
      retire_lead  <= store_lead;
      retire_grant <= store_grant;
    end
  end

  always_ff @(posedge clk) begin
    retire_index       <= store_index;
    retire_value       <= store_value;
    retire_grant_index <= store_grant_index;
    retire_grant_value <= store_grant_value;
  end

  logic [31:0]       counter_write;
  logic [31:0][15:0] counter_data;

  always_comb begin
    for (int entry = 0; entry < 32; entry++) begin
      logic grant_hit;
      grant_hit            = store_grant && store_grant_index == 5'(entry);
      counter_write[entry] = grant_hit;
      counter_data[entry]  = {16{grant_hit}} & store_grant_value;
      for (int port = 0; port < 4; port++) begin
        if (store_lead[port] && store_index[port] == 5'(entry)) begin
          counter_write[entry] = 1'b1;
          counter_data[entry]  = counter_data[entry] | store_value[port];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 32; entry++) begin
      if (counter_write[entry]) begin
        counter[entry] <= counter_data[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      counter_clean <= 32'b0;
    end else begin
      counter_clean <= counter_clean | counter_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_error <= 3'b0;
    end else begin
      cpl_error[0] <= apply_error[0];
      cpl_error[1] <= (apply_lead & ~fits) != 4'b0;
      cpl_error[2] <= apply_error[1];
    end
  end

  // ==========================================================================
  // Counter read with forwarding
  // ==========================================================================

  // Reads are taken two cycles ahead and patched with the results stored
  // since, and with those of the same edge, so neither the update loop nor
  // the apply register's input passes the 32-way read.
  function automatic logic [15:0] forward_counter(
    input logic [15:0]      stored,
    input logic [4:0]       index,
    input logic [3:0]       lead,
    input logic [3:0][4:0]  lead_index,
    input logic [3:0][15:0] lead_value,
    input logic             grant_hit,
    input logic [4:0]       grant_index,
    input logic [15:0]      grant_result
  );
    logic [15:0] value;
    logic        hit;
    hit   = grant_hit && grant_index == index;
    value = {16{hit}} & grant_result;
    for (int port = 0; port < 4; port++) begin
      if (lead[port] && lead_index[port] == index) begin
        hit   = 1'b1;
        value = value | lead_value[port];
      end
    end
    return hit ? value : stored;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_lead  <= 4'b0;
      apply_error <= 2'b0;
    end else begin
      apply_lead  <= sum_lead;
      apply_error <= sum_error;
    end
  end

  function automatic logic [15:0] counter_now(
    input logic [31:0][15:0] values,
    input logic [31:0]       clean,
    input logic [4:0]        index,
    input logic [3:0]        lead,
    input logic [3:0][4:0]   lead_index,
    input logic [3:0][15:0]  lead_value,
    input logic              grant_hit,
    input logic [4:0]        grant_index,
    input logic [15:0]       grant_result
  );
    return forward_counter(read_counter(values, clean, index), index, lead, lead_index, lead_value,
                           grant_hit, grant_index, grant_result);
  endfunction

  logic [3:0][15:0] sum_read;

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      sum_read[port] <= read_counter(counter, counter_clean, group_index[port]);
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      logic [15:0] stored;
      stored = forward_counter(sum_read[port], sum_index[port], retire_lead, retire_index,
                               retire_value, retire_grant, retire_grant_index, retire_grant_value);
      stored = forward_counter(stored, sum_index[port], store_lead, store_index, store_value,
                               store_grant, store_grant_index, store_grant_value);
      apply_index[port]  <= sum_index[port];
      apply_total[port]  <= sum_total[port];
      apply_grant[port]  <= sum_index[port] == early_generation[4:0];
      apply_add[port]    <= sum_index[port] == early_generation[4:0] ? grant_early : 4'd0;
      apply_change[port] <= (sum_index[port] == early_generation[4:0] ? 10'(grant_early) : 10'd0) -
                            10'(sum_total[port]);
      apply_value[port] <= forward_counter(stored, sum_index[port], apply_lead, apply_index,
                                           write_value, grant_write, grant_generation[4:0],
                                           grant_value);
    end
  end

  // Read for the grants of the next cycle
  logic [15:0] current_read;
  logic [15:0] current_retired;
  logic [15:0] current_stored;

  always_ff @(posedge clk) begin
    current_read <= read_counter(counter, counter_clean, seen_generation[4:0]);
  end

  assign current_retired = forward_counter(current_read, early_generation[4:0], retire_lead, retire_index,
                                           retire_value, retire_grant, retire_grant_index,
                                           retire_grant_value);
  assign current_stored  = forward_counter(current_retired, early_generation[4:0], store_lead, store_index,
                                           store_value, store_grant, store_grant_index, store_grant_value);

  always_ff @(posedge clk) begin
    if (rst) begin
      current_value <= 16'd0;
      limit         <= 1'b0;
    end else begin
      current_value <= forward_counter(current_stored, early_generation[4:0], apply_lead, apply_index,
                                       write_value, grant_write, grant_generation[4:0], grant_value);
      limit         <= current_value[15:7] == 9'h1FF;
    end
  end

  assign outstanding = current_value;

  // ==========================================================================
  // Drain table
  // ==========================================================================

  // Markers of one cycle fill consecutive entries, one per bank of eight,
  // so each bank picks at most one slice. The last marker of the cycle
  // marks the end of its generation's group.
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       marker_count;
  logic [7:0][3:0]  marker_position;
  logic [7:0]       marker_last;
  logic [7:0]       bank_valid;
  logic [7:0]       bank_row;
  logic [7:0][18:0] bank_word;

  always_comb begin
    logic [3:0] count;
    count = 4'd0;
    for (int s = 0; s < 8; s++) begin
      marker_position[s] = write_pointer + count;
      count              = count + 4'(marker_valid[s]);
    end
    marker_count = count;

    for (int s = 0; s < 8; s++) begin
      marker_last[s] = marker_valid[s];
      for (int upper = s + 1; upper < 8; upper++) begin
        if (marker_valid[upper]) begin
          marker_last[s] = 1'b0;
        end
      end
    end

    for (int bank = 0; bank < 8; bank++) begin
      bank_valid[bank] = 1'b0;
      bank_row[bank]   = 1'b0;
      bank_word[bank]  = '0;
      for (int s = 0; s < 8; s++) begin
        if (marker_valid[s] && marker_position[s][2:0] == 3'(bank)) begin
          bank_valid[bank] = 1'b1;
          bank_row[bank]   = bank_row[bank] | marker_position[s][3];
          bank_word[bank]  = bank_word[bank] | {marker_last[s], marker_data[s]};
        end
      end
    end
  end

  logic [15:0][18:0] entry_word;

  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_clk;
    logic [18:0] word;

    elm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (bank_valid[entry % 8] && bank_row[entry % 8] == 1'(entry / 8)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= bank_word[entry % 8];
    end

    assign entry_word[entry] = word;
  end

  // The dispatcher's take is registered before it moves the pointers. The
  // dispatcher ignores head_ready in the cycle after a take.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_taken_q  <= 1'b0;
      read_pointer  <= 4'd0;
      write_pointer <= 4'd0;
      entries_used  <= 5'd0;
    end else begin
      head_taken_q  <= head_taken;
      read_pointer  <= read_pointer + 4'(head_taken_q);
      write_pointer <= write_pointer + marker_count;
      entries_used  <= entries_used + 5'(marker_count) - 5'(head_taken_q);
    end
  end

  assign head_last = entry_word[read_pointer][18];
  assign head_data = {oldest, entry_word[read_pointer][17:0]};

  // ==========================================================================
  // Head check
  // ==========================================================================

  // The head group waits until its generation is no longer current, then
  // for its counter to reach 0 with no grant of it still on the way.
  logic oldest_zero;
  logic pending_grant;

  assign oldest_zero   = counter_now(counter, counter_clean, oldest[4:0], store_lead, store_index,
                                    store_value, store_grant, store_grant_index,
                                    store_grant_value) == 16'd0;
  assign pending_grant = (grant_count != 4'd0 && grant_generation == oldest) ||
                         (grant_early != 4'd0 && early_generation == oldest) ||
                         (grant_seen != 8'b0 && seen_generation == oldest);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= entries_used != 5'd0 &&
                    !head_taken_q &&
                    oldest != generation &&
                    oldest_zero &&
                    !pending_grant;
    end
  end

  // ==========================================================================
  // Drain credits
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 5'd16;
    end else begin
      logic [4:0] returned;
      returned = 5'(head_taken_q);
      for (int s = 0; s < 8; s++) begin
        returned = returned + 5'(credit_return[s]);
      end
      credits <= credits - 5'(credit_take) + returned;
    end
  end

  assign credit_free = credits != 5'd0;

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

  table_fits : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    entries_used + 5'(marker_count) <= 5'd16);

  credits_bounded : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    credits <= 5'd16);

  live_window : assert property (@(posedge clk) disable iff (rst || !reset_seen)
    span <= 9'd16);

`endif

endmodule
