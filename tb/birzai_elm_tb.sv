// ============================================================================
// birzai_elm_tb.sv : self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps

module birzai_elm_tb;
  import elm_ref_pkg::*;
  import elm_stimulus_pkg::*;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic           core_clk;
  logic           ring_clk;
  logic           core_rst_n;
  logic           ring_rst_n;
  logic [7:0]     req_valid;
  logic [7:0]     req_ready;
  logic [383:0]   req_data;
  logic [7:0]     rsp_valid;
  logic [191:0]   rsp_data;
  logic [3:0]     cpl_valid;
  logic [63:0]    cpl_data;
  logic           upd_valid;
  logic           upd_ready;
  logic [127:0]   upd_data;
  logic           upd_rsp_valid;
  logic           upd_rsp_ready;
  logic [31:0]    upd_rsp_data;
  logic           ring_in_valid;
  logic [46:0]    ring_in_data;
  logic           ring_out_valid;
  logic [46:0]    ring_out_data;
  logic           scan_en;
  logic           test_mode;
  logic [7:0]     scan_in;
  logic [7:0]     scan_out;

  birzai_elm dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_data       (req_data),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .cpl_valid      (cpl_valid),
    .cpl_data       (cpl_data),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_data       (upd_data),
    .upd_rsp_valid  (upd_rsp_valid),
    .upd_rsp_ready  (upd_rsp_ready),
    .upd_rsp_data   (upd_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  localparam int  NEVER             = 32'h7FFF_FFFF;
  localparam int  RESET_QUIET       = 4;
  localparam int  READY_AFTER       = 4;
  localparam int  RING_READY        = 2;
  localparam int  RING_LIMIT        = 64;
  localparam int  WINDOW            = 12;
  localparam real RING_PERIOD       = 4.0;
  localparam real CORE_DRIVE        = 0.1;
  localparam real CORE_STEP         = 0.05;
  localparam real RING_DRIVE        = 0.3;
  localparam int  CLOSE_AFTER_LEAVE = 1;
  localparam int  RESULT_AFTER_OPEN = 3;
  localparam int  MARKER_AFTER_OPEN = 6;
  localparam int  DRAIN_QUIET       = 16;

  elm_checks      checks;
  elm_ref_model   model;
  elm_stimulus    stimulus;

  string          test_name;
  int             seed;
  real            core_period;
  real            watchdog_ns;
  bit             checking;
  bit             ring_checking;
  bit             random_inputs;
  int             core_edge;
  int             ring_edge;

  // request lanes
  logic [47:0]    lane_queue [LANES][$];
  bit             lane_taken [LANES];
  lookup_t        expected   [LANES][$];
  int             tag_next   [LANES];
  typedef struct {
    int sample;
    int last_wait;
    int cycle;
  } waited_t;

  waited_t        slice_waits [SLICES][$];
  int             lane_busy_until [LANES];
  int             last_latency [LANES];
  int             last_status [LANES];
  int             response_edges [LANES][$];
  bit             record_response_edges;
  int             watch_lane;
  int             watch_status[$];
  int             watch_gen[$];

  // update port
  logic [127:0]   upd_queue[$];
  bit             upd_taken;
  int             update_id_next;
  int             rsp_ready_mode;
  int             slice_update_open [SLICES];
  int             slice_update_edge [SLICES];
  bit             prev_upd_rsp_valid;
  bit             prev_upd_rsp_ready;
  logic [31:0]    prev_upd_rsp_data;
  int             update_responses;
  bit             updates_stuck;
  int             watch_update;
  bit             watch_update_seen;
  int             watch_update_status;
  int             watch_update_gen;
  int             watch_update_edge;

  // slice closure per update
  int             held_update;
  int             leave_edge[int];
  bit             before_upd_rsp_valid;
  int             last_response_edge;
  int             closed_largest [CLOSED_KINDS];
  int             closed_judged [CLOSED_KINDS];
  int             closed_unjudged;
  int             closed_short;

  // memory controller
  typedef struct {
    int gen9;
    int due;
  } due_t;

  typedef struct {
    logic [3:0]  valid;
    logic [63:0] data;
  } cpl_cycle_t;

  due_t           cpl_due[$];
  int             cpl_pool[int];
  bit             cpl_auto;
  cpl_cycle_t     cpl_forced[$];

  // reset windows
  int             core_fall_edge;
  int             core_rise_edge;
  int             ready_seen;
  bit             upd_ready_seen;
  int             ring_fall_edge;
  int             ring_rise_edge;
  int             contention_until;

  // register ring
  typedef struct {
    logic [46:0] flit;
    int          cycle;
  } ring_rx_t;

  ring_rx_t       ring_rx[$];
  int             ring_sequence;
  int             ring_request_edge;
  int             ring_reply_edge;
  int             ring_command_node;
  int             ring_command_address;
  int             ring_command_kind;
  int             ring_command_data;
  bit             ring_command_may_drop;
  int             ring_tickets_issued;
  int             ring_tickets_done;
  int             register_slice_first;
  int             ring_reply_kind;
  int             ring_reply_data;
  bit             ring_replied;

  // figures
  int             max_uncontended_latency;
  int             uncontended_lookups;
  int             measure_on;
  int             measure_accepted;
  int             measure_first;
  int             measure_last;
  int             burst_accepted;
  int             burst_cycles;
  int             limit_high_since;
  int             limit_reached;
  int             limit_gen;
  int             responses_total;

  // stimulus
  bit             background_on;
  int             background_rate;
  bit             background_updates;

  // release markers at the drain unit, driven by the drain tap when it is built
  wire  [7:0]     drain_marker_tap;
  wire            drain_tap_present;
  bit             marker_watch;
  int             marker_edges[$];
  logic [7:0]     marker_vectors[$];
  bit             record_update_words;
  logic [31:0]    update_words[$];

  // ==========================================================================
  // Clocks, observers and drivers
  // ==========================================================================
  always @(posedge core_clk) begin
    core_edge = core_edge + 1;
    #(CORE_DRIVE);
    drive_core();
  end

  always @(posedge ring_clk)
    ring_edge = ring_edge + 1;

  // Flit data moves while no flit is offered
  always @(posedge ring_clk) begin
    #(2.0 * RING_DRIVE);
    if (!ring_in_valid)
      ring_in_data = 47'($urandom);
  end

  always @(negedge core_clk)
    observe_core(core_edge + 1);

  always @(negedge ring_clk)
    observe_ring(ring_edge + 1);

  // ==========================================================================
  // Small helpers
  // ==========================================================================
  task automatic tick(input int cycles = 1);
    repeat (cycles) @(posedge core_clk);
    #(CORE_STEP);
  endtask

  task automatic ring_tick(input int cycles = 1);
    repeat (cycles) @(posedge ring_clk);
    #(RING_DRIVE);
  endtask

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit lanes_idle();
    for (int lane = 0; lane < LANES; lane++)
      if (lane_queue[lane].size() != 0 || expected[lane].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic bit updates_idle(bit allow_drain);
    if (upd_queue.size() != 0)
      return 0;
    foreach (model.pending[id])
      if (!(allow_drain && model.drain_waiting(id)))
        return 0;
    return 1;
  endfunction

  function automatic bit completions_idle();
    return cpl_due.size() == 0 && cpl_pool.size() == 0 && cpl_forced.size() == 0;
  endfunction

  // ==========================================================================
  // Stimulus queues
  // ==========================================================================
  function automatic void lookup(int lane, int spid, int block, int opcode);
    lane_queue[lane].push_back(request_word(tag_next[lane], opcode, block, spid));
    tag_next[lane] = (tag_next[lane] + 1) % 4096;
  endfunction

  function automatic int next_update_id();
    int id;
    id = update_id_next;
    update_id_next = (update_id_next + 1) % 4096;
    return id;
  endfunction

  function automatic int add_extent(int spid, int base, int last, int perm, int handle);
    int id;
    id = next_update_id();
    upd_queue.push_back(update_word(OP_ADD, id, spid, base, last, perm, handle));
    return id;
  endfunction

  function automatic int release_extent(int spid, int base, int last, int handle);
    int id;
    id = next_update_id();
    upd_queue.push_back(update_word(OP_RELEASE, id, spid, base, last, 0, handle));
    return id;
  endfunction

  function automatic int raw_update(logic [127:0] word);
    int id;
    id = next_update_id();
    word[13:2] = id[11:0];
    upd_queue.push_back(word);
    return id;
  endfunction

  // ==========================================================================
  // Core driver
  // ==========================================================================
  task automatic drive_core();
    if (random_inputs) begin
      req_valid     = 8'($urandom);
      for (int i = 0; i < 12; i++)
        req_data[32*i +: 32] = $urandom;
      upd_valid     = 1'($urandom);
      for (int i = 0; i < 4; i++)
        upd_data[32*i +: 32] = $urandom;
      upd_rsp_ready = 1'($urandom);
      cpl_valid     = 4'($urandom);
      cpl_data      = {$urandom, $urandom};
      return;
    end

    // request lanes
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_taken[lane]) begin
        if (lane_queue[lane].size() > 0)
          void'(lane_queue[lane].pop_front());
        lane_taken[lane] = 0;
      end
      if (lane_queue[lane].size() > 0) begin
        req_valid[lane]          = 1'b1;
        req_data[48*lane +: 48]  = lane_queue[lane][0];
      end else begin
        req_valid[lane]          = 1'b0;
        req_data[48*lane +: 48]  = {16'($urandom), $urandom};
      end
    end

    // update port
    if (upd_taken) begin
      if (upd_queue.size() > 0)
        void'(upd_queue.pop_front());
      upd_taken = 0;
    end
    if (upd_queue.size() > 0) begin
      upd_valid = 1'b1;
      upd_data  = upd_queue[0];
    end else begin
      upd_valid = 1'b0;
      for (int i = 0; i < 4; i++)
        upd_data[32*i +: 32] = $urandom;
    end
    case (rsp_ready_mode)
      0:       upd_rsp_ready = 1'b1;
      1:       upd_rsp_ready = 1'b0;
      default: upd_rsp_ready = 1'($urandom);
    endcase

    // completions
    while (cpl_due.size() > 0 && cpl_due[0].due <= core_edge) begin
      int g;
      g = cpl_due[0].gen9;
      cpl_pool[g] = (cpl_pool.exists(g) ? cpl_pool[g] : 0) + 1;
      void'(cpl_due.pop_front());
    end
    cpl_valid = '0;
    cpl_data  = {$urandom, $urandom};
    if (cpl_forced.size() > 0) begin
      cpl_valid = cpl_forced[0].valid;
      for (int port = 0; port < CPL_PORTS; port++)
        if (cpl_valid[port])
          cpl_data[16*port +: 16] = cpl_forced[0].data[16*port +: 16];
      $display("NOTE edge %0d: completions valid %b data %016h", core_edge + 1, cpl_valid, cpl_data);
      void'(cpl_forced.pop_front());
    end else if (cpl_auto) begin
      for (int port = 0; port < CPL_PORTS; port++) begin
        int g;
        int count;
        if (cpl_pool.size() == 0 || ($urandom % 4) == 0)
          continue;
        void'(cpl_pool.first(g));
        count = random_range(1, 40);
        if (count > cpl_pool[g])
          count = cpl_pool[g];
        cpl_pool[g] = cpl_pool[g] - count;
        if (cpl_pool[g] == 0)
          cpl_pool.delete(g);
        cpl_valid[port]         = 1'b1;
        cpl_data[16*port +: 16] = {g[8:0], count[6:0]};
      end
    end
  endtask

  // Takes grants of one generation out of the memory controller's pool.
  function automatic int take_from_pool(int gen9, int count);
    int moved;
    for (int i = cpl_due.size() - 1; i >= 0; i--)
      if (cpl_due[i].gen9 == gen9) begin
        cpl_pool[gen9] = (cpl_pool.exists(gen9) ? cpl_pool[gen9] : 0) + 1;
        cpl_due.delete(i);
      end
    if (!cpl_pool.exists(gen9))
      return 0;
    moved = (count < cpl_pool[gen9]) ? count : cpl_pool[gen9];
    cpl_pool[gen9] = cpl_pool[gen9] - moved;
    if (cpl_pool[gen9] == 0)
      cpl_pool.delete(gen9);
    return moved;
  endfunction

  function automatic void force_completions(logic [3:0] valid, int gen0, int count0, int gen1, int count1,
                                            int gen2, int count2, int gen3, int count3);
    cpl_cycle_t c;
    c.valid = valid;
    c.data  = {gen3[8:0], count3[6:0], gen2[8:0], count2[6:0], gen1[8:0], count1[6:0], gen0[8:0], count0[6:0]};
    cpl_forced.push_back(c);
  endfunction

  // ==========================================================================
  // Core observer
  // ==========================================================================
  function automatic void discard_core_state();
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane].delete();
      lane_busy_until[lane]    = -1000;
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_update_open[s] = 0;
      slice_waits[s].delete();
    end
    cpl_due.delete();
    cpl_pool.delete();
    cpl_forced.delete();
    model.reset();
    limit_high_since = -1;
    held_update        = -1;
    last_response_edge = -1000;
    leave_edge.delete();
  endfunction

  // True when another lane's lookup to the slice was waiting for the arbiter in the
  // cycle in which this one, sampled at edge sample, first asked for it.
  function automatic bit slice_was_busy(int slice, int lane, int sample, int e);
    while (slice_waits[slice].size() > 0 && slice_waits[slice][0].cycle < e - 400)
      void'(slice_waits[slice].pop_front());
    foreach (slice_waits[slice][i])
      if (slice_waits[slice][i].sample <= sample && slice_waits[slice][i].last_wait >= sample)
        return 1;
    for (int other = 0; other < LANES; other++)
      if (other != lane)
        foreach (expected[other][i])
          if (expected[other][i].slice == slice && expected[other][i].sample_edge <= sample)
            return 1;
    return 0;
  endfunction

  // The first cycle of an update response gives the end of its slice closure,
  // exactly when no other response held the port in the two cycles before
  // and, for a release that took effect, the drain had nothing to wait for.
  function automatic void judge_closure(int id, int gen9, int e);
    update_t u;
    int      closed;
    bit      exact;
    if (!model.pending.exists(id) || !leave_edge.exists(id))
      return;
    u = model.pending[id];
    if (u.closed_kind == CLOSED_NONE)
      return;
    exact = !prev_upd_rsp_valid && !before_upd_rsp_valid;
    if (model.drain_waiting(id)) begin
      closed = e - leave_edge[id] - CLOSE_AFTER_LEAVE - MARKER_AFTER_OPEN;
      exact  = exact && (e - last_response_edge > DRAIN_QUIET) &&
               model.drain_clear(id, u.gen_at_accept + gen_forward(u.gen_at_accept, gen9), e - DRAIN_QUIET);
    end else begin
      closed = e - leave_edge[id] - CLOSE_AFTER_LEAVE - RESULT_AFTER_OPEN;
    end
    leave_edge.delete(id);
    if (exact) begin
      closed_judged[u.closed_kind]++;
      if (closed > closed_largest[u.closed_kind])
        closed_largest[u.closed_kind] = closed;
      if (closed < u.closed_bound)
        closed_short++;
      checks.record("update_closed_time", closed <= u.closed_bound,
                    $sformatf("edge %0d update %0d slice %0d: slice closed %0d cycles, bound %0d",
                              e, id, u.slice, closed, u.closed_bound));
    end else begin
      closed_unjudged++;
    end
  endfunction

  function automatic void observe_core(int e);
    bit      quiet_window;
    bit      quiet;
    bit      cpl_seen_valid [4];
    int      cpl_seen_count [4];
    int      cpl_seen_gen [4];
    int      accepted_lanes[$];
    int      gens[$];
    lookup_t l;

    if (core_fall_edge >= 0 && e == core_fall_edge + RESET_QUIET)
      discard_core_state();
    if (!checking && core_fall_edge >= 0 && e >= core_fall_edge + RESET_QUIET)
      checking = 1;
    if (!checking)
      return;

    // ------------------------------------------------------------------------
    // Reset windows
    // ------------------------------------------------------------------------
    quiet_window = core_fall_edge >= 0 && e >= core_fall_edge + RESET_QUIET && e <= core_rise_edge;
    if (quiet_window) begin
      checks.record("reset_ready_low", req_ready == 8'h00 && upd_ready == 1'b0,
                    $sformatf("edge %0d: req_ready %02h upd_ready %0d while the core is in reset",
                              e, req_ready, upd_ready));
      checks.record("reset_responses_low", rsp_valid == 8'h00 && upd_rsp_valid == 1'b0,
                    $sformatf("edge %0d: rsp_valid %02h upd_rsp_valid %0d while the core is in reset",
                              e, rsp_valid, upd_rsp_valid));
    end
    if (core_rise_edge != NEVER && e > core_rise_edge && e <= core_rise_edge + READY_AFTER) begin
      ready_seen     = ready_seen | int'(req_ready);
      upd_ready_seen = upd_ready_seen | upd_ready;
      if (e == core_rise_edge + READY_AFTER)
        checks.record("ready_after_reset", ready_seen == 8'hFF && upd_ready_seen,
                      $sformatf("edge %0d: ready lanes %02h upd_ready %0d within %0d cycles of the reset",
                                e, ready_seen, upd_ready_seen, READY_AFTER));
    end

    // ------------------------------------------------------------------------
    // Request handshakes
    // ------------------------------------------------------------------------
    for (int lane = 0; lane < LANES; lane++)
      if (req_valid[lane] && req_ready[lane]) begin
        logic [47:0] word;
        word = req_data[48*lane +: 48];
        lane_taken[lane] = 1;
        accepted_lanes.push_back(lane);
        l.tag         = int'(word[11:0]);
        l.opcode      = int'(word[13:12]);
        l.block       = int'(word[35:14]);
        l.spid        = int'(word[47:36]);
        l.slice       = slice_of(l.spid);
        l.lane        = lane;
        l.sample_edge = e;
        l.visible     = model.slices[l.slice].visible_length;
        l.contended   = 0;
        expected[lane].push_back(l);
        if (measure_on) begin
          measure_accepted++;
          if (measure_first < 0)
            measure_first = e;
          measure_last = e;
        end
      end
    foreach (accepted_lanes[i]) begin
      int lane;
      int slice;
      bit contended;
      lane      = accepted_lanes[i];
      slice     = expected[lane][$].slice;
      contended = (e <= contention_until) || (model.current_outstanding() >= GRANT_LIMIT - 4096);
      foreach (accepted_lanes[j])
        if (j != i && expected[accepted_lanes[j]][$].slice == slice)
          contended = 1;
      expected[lane][$].contended = contended;
    end

    // ------------------------------------------------------------------------
    // Update handshake
    // ------------------------------------------------------------------------
    // upd_ready is 1 again in the cycle after the held update leaves for its slice
    if (held_update >= 0 && upd_ready) begin
      leave_edge[held_update] = e;
      held_update = -1;
    end
    if (upd_valid && upd_ready) begin
      update_t u;
      bit      alone;
      upd_taken = 1;
      alone = 1;
      foreach (model.pending[id])
        if (!model.drain_waiting(id))
          alone = 0;
      u = model.accept_update(upd_data, e, alone);
      held_update = u.id;
      if (!u.malformed) begin
        slice_update_open[u.slice]++;
        slice_update_edge[u.slice] = e;
      end
    end

    // ------------------------------------------------------------------------
    // Lookup responses
    // ------------------------------------------------------------------------
    for (int lane = 0; lane < LANES; lane++) begin
      logic [23:0] word;
      int          status;
      int          gen9;
      int          tag;
      int          latency;
      bit          contended;
      if (!rsp_valid[lane])
        continue;
      word   = rsp_data[24*lane +: 24];
      gen9   = int'(word[8:0]);
      status = int'(word[11:9]);
      tag    = int'(word[23:12]);
      responses_total++;
      checks.record("response_expected", expected[lane].size() > 0,
                    $sformatf("edge %0d lane %0d: response tag %03h with no request outstanding", e, lane, tag));
      if (expected[lane].size() == 0)
        continue;
      l = expected[lane].pop_front();
      checks.record("response_tag", tag == l.tag,
                    $sformatf("edge %0d lane %0d: tag %03h, expected %03h (lane order)", e, lane, tag, l.tag));
      checks.record("response_status_code", status <= RSP_OPCODE,
                    $sformatf("edge %0d lane %0d: status code %0d", e, lane, status));
      gens.push_back(gen9);
      void'(model.see_generation(gen9, e, "lookup"));
      model.judge_lookup(l, status, model.gen, e);

      latency   = e - l.sample_edge;
      contended = l.contended || (slice_update_open[l.slice] > 0) ||
                  (slice_update_edge[l.slice] >= l.sample_edge - WINDOW) ||
                  (lane_busy_until[lane] >= l.sample_edge) || (e <= contention_until) ||
                  (model.current_outstanding() >= GRANT_LIMIT - 4096) ||
                  slice_was_busy(l.slice, lane, l.sample_edge, e);
      if (!contended) begin
        uncontended_lookups++;
        checks.record("latency_uncontended", latency == LOOKUP_LATENCY,
                      $sformatf("edge %0d lane %0d tag %03h slice %0d: latency %0d cycles",
                                e, lane, tag, l.slice, latency));
        if (latency > max_uncontended_latency)
          max_uncontended_latency = latency;
      end
      if (latency > LOOKUP_LATENCY) begin
        waited_t w;
        w.sample = l.sample_edge;
        w.last_wait  = l.sample_edge + latency - LOOKUP_LATENCY;
        w.cycle  = e;
        slice_waits[l.slice].push_back(w);
        if (w.last_wait > lane_busy_until[lane])
          lane_busy_until[lane] = w.last_wait;
      end
      checks.record("latency_bound", latency <= 2048 + 100 || model.current_outstanding() >= GRANT_LIMIT - 4096,
                    $sformatf("edge %0d lane %0d tag %03h: latency %0d cycles", e, lane, tag, latency));
      checks.record("latency_at_least", latency >= LOOKUP_LATENCY,
                    $sformatf("edge %0d lane %0d: latency %0d below %0d", e, lane, latency, LOOKUP_LATENCY));
      last_latency[lane] = latency;
      last_status[lane]  = status;
      if (record_response_edges)
        response_edges[lane].push_back(e);
      if (lane == watch_lane) begin
        watch_status.push_back(status);
        watch_gen.push_back(gen9);
      end

      // The memory controller is reset with the core, so grants seen after the
      // reset pin falls are never completed.
      if ((status == RSP_GRANT_READ || status == RSP_GRANT_WRITE) && core_rst_n) begin
        due_t d;
        d.gen9 = gen9;
        d.due  = e + random_range(0, 3);
        cpl_due.push_back(d);
      end

      if (limit_high_since >= 0 && model.gen == limit_gen)
        checks.record("limit_stops_allocation", e <= limit_high_since + 16,
                      $sformatf("edge %0d: response while %0d grants outstanding since cycle %0d",
                                e, model.current_outstanding(), limit_high_since));
    end
    foreach (gens[i])
      checks.record("response_generation_same_edge", gens[i] == gens[0],
                    $sformatf("edge %0d: generations %0d and %0d in one cycle", e, gens[0], gens[i]));

    // ------------------------------------------------------------------------
    // Update responses
    // ------------------------------------------------------------------------
    if (prev_upd_rsp_valid && !prev_upd_rsp_ready && !quiet_window)
      checks.record("update_response_stable", upd_rsp_valid && upd_rsp_data == prev_upd_rsp_data,
                    $sformatf("edge %0d: update response changed while not taken (%08h to %0d/%08h)",
                              e, prev_upd_rsp_data, upd_rsp_valid, upd_rsp_data));
    if (upd_rsp_valid && !(prev_upd_rsp_valid && !prev_upd_rsp_ready)) begin
      int id;
      id = int'(upd_rsp_data[11:0]);
      judge_closure(id, int'(upd_rsp_data[31:23]), e);
      last_response_edge = e;
      if (!model.drain_waiting(id))
        void'(model.see_generation(int'(upd_rsp_data[31:23]), e, "update response"));
    end
    if (upd_rsp_valid && upd_rsp_ready) begin
      int      id;
      update_t u;
      bit      known;
      id    = int'(upd_rsp_data[11:0]);
      known = model.pending.exists(id);
      if (known)
        u = model.pending[id];
      model.update_response(upd_rsp_data, e);
      update_responses++;
      if (record_update_words)
        update_words.push_back(upd_rsp_data);
      if (id == watch_update) begin
        watch_update_seen   = 1;
        watch_update_status = int'(upd_rsp_data[14:12]);
        watch_update_gen    = int'(upd_rsp_data[31:23]);
        watch_update_edge   = e;
      end
      if (known) begin
        if (!u.malformed) begin
          slice_update_open[u.slice]--;
          slice_update_edge[u.slice] = e;
        end
        if (u.quiet_accept && !(u.opcode == OP_RELEASE && u.status == UPD_DONE && !u.malformed))
          checks.record("update_response_time", e - u.accept_edge <= 2100 + 4,
                        $sformatf("edge %0d update %0d: answered %0d cycles after acceptance",
                                  e, id, e - u.accept_edge));
      end
    end
    before_upd_rsp_valid = prev_upd_rsp_valid;
    prev_upd_rsp_valid   = upd_rsp_valid;
    prev_upd_rsp_ready   = upd_rsp_ready;
    prev_upd_rsp_data    = upd_rsp_data;

    // ------------------------------------------------------------------------
    // Completions
    // ------------------------------------------------------------------------
    quiet = lanes_idle();
    for (int port = 0; port < CPL_PORTS; port++) begin
      cpl_seen_valid[port] = cpl_valid[port];
      cpl_seen_count[port] = int'(cpl_data[16*port +: 7]);
      cpl_seen_gen[port]   = int'(cpl_data[16*port+7 +: 9]);
    end
    if (|cpl_valid)
      model.completion_cycle(cpl_seen_valid, cpl_seen_count, cpl_seen_gen, e, quiet);

    // ------------------------------------------------------------------------
    // Release markers at the drain unit
    // ------------------------------------------------------------------------
    if (marker_watch && drain_tap_present === 1'b1 && drain_marker_tap != 8'h00) begin
      marker_edges.push_back(e);
      marker_vectors.push_back(drain_marker_tap);
    end

    // ------------------------------------------------------------------------
    // Grant limit
    // ------------------------------------------------------------------------
    if (model.current_outstanding() >= GRANT_LIMIT) begin
      if (limit_high_since < 0 || limit_gen != model.gen) begin
        limit_high_since = e;
        limit_gen        = model.gen;
        limit_reached++;
      end
    end else begin
      limit_high_since = -1;
    end
  endfunction

  // ==========================================================================
  // Ring observer and access
  // ==========================================================================
  function automatic void observe_ring(int e);
    if (!ring_checking && ring_fall_edge >= 0 && e >= ring_fall_edge + RESET_QUIET)
      ring_checking = 1;
    if (!ring_checking)
      return;
    if (ring_fall_edge >= 0 && e >= ring_fall_edge + RESET_QUIET && e <= ring_rise_edge)
      checks.record("ring_reset_quiet", !ring_out_valid,
                    $sformatf("ring cycle %0d: ring_out_valid while the ring is in reset", e));
    if (!ring_out_valid)
      checks.record("ring_idle_data_zero", ring_out_data == '0,
                    $sformatf("ring edge %0d: ring_out_data %012h while ring_out_valid is 0", e, ring_out_data));
    if (ring_out_valid) begin
      ring_rx_t r;
      r.flit = ring_out_data;
      r.cycle = e;
      ring_rx.push_back(r);
    end
    if (ring_in_valid)
      ring_request_edge = e;
  endfunction

  // One process performs every ring access, so the access code exists once.
  task automatic ring_server();
    forever begin
      logic [46:0] flit;
      int          flit_sequence;
      int          waited;
      bit          dropped;
      wait (ring_tickets_issued != ring_tickets_done);
      flit_sequence = ring_sequence;
      ring_sequence = (ring_sequence + 1) % 16;
      flit = {flit_sequence[3:0], ring_command_kind[1:0], ring_command_node[3:0],
              ring_command_address[4:0], ring_command_data[31:0]};
      if (!ring_command_may_drop)
        checks.record("ring_no_stray_flit", ring_rx.size() == 0,
                      $sformatf("ring flit %012h seen with no access outstanding",
                                ring_rx.size() ? ring_rx[0].flit : '0));
      ring_rx.delete();

      @(posedge ring_clk);
      #(RING_DRIVE);
      ring_in_valid = 1'b1;
      ring_in_data  = flit;
      @(posedge ring_clk);
      #(RING_DRIVE);
      ring_in_valid = 1'b0;
      ring_in_data  = 47'($urandom);

      ring_replied    = 0;
      ring_reply_kind = -1;
      ring_reply_data = 0;
      dropped         = 0;
      for (waited = 0; waited < RING_LIMIT + 16 && !ring_replied && !dropped; waited++) begin
        @(negedge ring_clk);
        #(0.01);
        while (ring_rx.size() > 0 && !ring_replied) begin
          ring_rx_t r;
          r = ring_rx.pop_front();
          if (r.flit[46:43] != flit_sequence[3:0]) begin
            checks.record("ring_sequence", ring_command_may_drop,
                          $sformatf("ring edge %0d: flit %012h, waiting for sequence %0d",
                                    r.cycle, r.flit, flit_sequence));
            continue;
          end
          ring_replied    = 1;
          ring_reply_edge = r.cycle;
          ring_reply_kind = int'(r.flit[42:41]);
          ring_reply_data = int'(r.flit[31:0]);
          checks.record("ring_response_fields",
                        r.flit[40:37] == flit[40:37] && r.flit[36:32] == flit[36:32] &&
                        (ring_reply_kind == 2 || ring_reply_kind == 3),
                        $sformatf("ring request %012h answered by %012h", flit, r.flit));
          checks.record("ring_response_time", r.cycle - ring_request_edge <= RING_LIMIT,
                        $sformatf("ring request %012h answered after %0d ring cycles",
                                  flit, r.cycle - ring_request_edge));
          checks.record("ring_error_data", ring_reply_kind != 3 || ring_reply_data == 0,
                        $sformatf("ring error response %012h carries data", r.flit));
          checks.record("ring_write_data", ring_command_kind != 1 || ring_reply_kind != 2 || ring_reply_data == 0,
                        $sformatf("ring write response %012h carries data", r.flit));
        end

        // A droppable access still unanswered when a ring reset after its
        // request ends is given up, because the reset drops the flit in
        // flight. A late response then fails the next access as a stray flit.
        dropped = ring_command_may_drop && ring_rise_edge != NEVER && ring_rise_edge >= ring_request_edge;
      end
      if (!ring_command_may_drop)
        checks.record("ring_response", ring_replied,
                      $sformatf("ring request %012h (node %0d address %0d) not answered",
                                flit, ring_command_node, ring_command_address));
      ring_tickets_done = ring_tickets_done + 1;
    end
  endtask

  task automatic ring_access(input int node, input int address, input int kind, input int data,
                             output int reply_kind, output int reply_data, output bit replied,
                             input bit may_drop = 0);
    ring_command_node     = node;
    ring_command_address  = address;
    ring_command_kind     = kind;
    ring_command_data     = data;
    ring_command_may_drop = may_drop;
    ring_tickets_issued   = ring_tickets_issued + 1;
    wait (ring_tickets_done == ring_tickets_issued);
    reply_kind = ring_reply_kind;
    reply_data = ring_reply_data;
    replied    = ring_replied;
  endtask

  task automatic ring_expect(input int node, input int address, input int kind, input int data,
                             input int expect_kind, input int expect_data, input string name,
                             input int ignore_mask = 0);
    int reply_kind;
    int reply_data;
    bit replied;
    ring_access(node, address, kind, data, reply_kind, reply_data, replied);
    checks.record(name, replied && reply_kind == expect_kind &&
                        ((reply_data & ~ignore_mask) == (expect_data & ~ignore_mask)),
                  $sformatf("ring node %0d address %0d kind %0d: reply kind %0d data %08h, expected kind %0d data %08h",
                            node, address, kind, reply_kind, reply_data, expect_kind, expect_data));
  endtask

  task automatic ring_read(input int node, input int address, output int value);
    int reply_kind;
    bit replied;
    ring_access(node, address, 0, 0, reply_kind, value, replied);
    checks.record("ring_read", replied && reply_kind == 2,
                  $sformatf("ring read of node %0d address %0d answered with kind %0d", node, address, reply_kind));
  endtask

  // Every register of the top and of each slice against the model, with the core at rest.
  task automatic ring_check_registers(input int slice_count = 2);
    for (int n = 0; n < 5 + 6 * slice_count; n++) begin
      int    node;
      int    address;
      int    value;
      int    ignore;
      string name;
      node    = (n < 5) ? 0 : 1 + (register_slice_first + (n - 5) / 6) % SLICES;
      address = (n < 5) ? n : (n - 5) % 6;
      ignore  = 0;
      if (node == 0) begin
        value = model.top_register(address);
        name  = $sformatf("register_top_%0d", address);
        if (address == 3)
          ignore = model.error_unsure;
      end else begin
        value = model.slice_register(node - 1, address);
        name  = $sformatf("register_slice_%0d", address);
        if (address == 4 && model.slices[node - 1].last_status_either)
          ignore = 32'h3800;
      end
      ring_expect(node, address, 0, 0, 2, value, name, ignore);
    end
    register_slice_first = (register_slice_first + slice_count) % SLICES;
  endtask

  // ==========================================================================
  // Waiting
  // ==========================================================================
  task automatic wait_lookups(input int limit = 20000);
    int cycles;
    cycles = 0;
    while (!lanes_idle() && cycles < limit) begin
      tick();
      cycles++;
    end
    checks.record("lookups_finish", lanes_idle(),
                  $sformatf("edge %0d: lookups still outstanding after %0d cycles", core_edge, limit));
  endtask

  task automatic wait_updates(input int limit = 40000, input bit allow_drain = 0);
    int cycles;
    cycles = 0;
    if (updates_stuck)
      limit = 500;
    while (!updates_idle(allow_drain) && cycles < limit) begin
      tick();
      cycles++;
    end
    if (!updates_idle(allow_drain))
      updates_stuck = 1;
    checks.record("updates_finish", updates_idle(allow_drain),
                  $sformatf("edge %0d: %0d updates unanswered after %0d cycles", core_edge,
                            model.pending.size() + upd_queue.size(), limit));
  endtask

  task automatic settle();
    wait_lookups();
    wait_updates();
    for (int cycles = 0; cycles < 2000 && cpl_auto && !completions_idle(); cycles++)
      tick();
    checks.record("completions_finish", completions_idle() || !cpl_auto,
                  $sformatf("edge %0d: completions not sent", core_edge));
    tick(12);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_low();
    core_rst_n     = 1'b0;
    core_fall_edge = core_edge;
    core_rise_edge = NEVER;
    cpl_due.delete();
    cpl_pool.delete();
    cpl_forced.delete();
  endtask

  task automatic core_reset_high();
    core_rst_n     = 1'b1;
    core_rise_edge = core_edge;
    ready_seen     = 0;
    upd_ready_seen = 0;
  endtask

  task automatic ring_reset_low();
    ring_rst_n     = 1'b0;
    ring_fall_edge = ring_edge;
    ring_rise_edge = NEVER;
  endtask

  task automatic ring_reset_high();
    ring_rst_n     = 1'b1;
    ring_rise_edge = ring_edge;
  endtask

  function automatic real core_reset_ns();
    real core_ns;
    core_ns = 16.0 * core_period;
    return (core_ns > 3.0 * RING_PERIOD) ? core_ns : 3.0 * RING_PERIOD;
  endfunction

  // Core reset at its minimum length; requesters and memory controller reset with it.
  task automatic core_reset_pulse(input real length_ns = 0.0);
    core_reset_low();
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      lane_taken[lane] = 0;
    end
    upd_queue.delete();
    upd_taken = 0;
    #((length_ns > 0.0) ? length_ns : core_reset_ns());
    core_reset_high();
  endtask

  task automatic ring_reset_pulse();
    ring_reset_low();
    #(6.0 * RING_PERIOD);
    ring_reset_high();
  endtask

  // Waits for the ring to take requests again after a ring reset.
  task automatic ring_after_reset();
    while (ring_edge < ring_rise_edge + RING_READY - 1)
      ring_tick();
  endtask

  // ==========================================================================
  // Extent set-up
  // ==========================================================================
  task automatic populate(input int hosts_per_slice, input int extents_per_host, input int perm_fixed = 0);
    logic [127:0] words[$];
    stimulus.add_hosts(hosts_per_slice);
    stimulus.populate_words(extents_per_host, perm_fixed, words);
    foreach (words[i])
      void'(raw_update(words[i]));
    wait_updates();
  endtask

  function automatic void queue_random_update();
    logic [127:0] word;
    if (stimulus.random_update(word))
      void'(raw_update(word));
  endfunction

  task automatic background_traffic();
    while (background_on) begin
      for (int lane = 0; lane < LANES; lane++)
        if (lane_queue[lane].size() < 2 && int'($urandom % 100) < background_rate) begin
          int spid;
          int block;
          int opcode;
          stimulus.pick_key(int'($urandom % SLICES), spid, block, opcode);
          lookup(lane, spid, block, opcode);
        end
      if (background_updates && upd_queue.size() == 0 && ($urandom % 100) < 4)
        queue_random_update();
      tick();
    end
  endtask

  // One isolated lookup per slice, so that every run measures uncontended latency.
  task automatic probe_latency();
    settle();
    for (int s = 0; s < SLICES; s++) begin
      int spid;
      int block;
      int opcode;
      stimulus.pick_key(s, spid, block, opcode);
      lookup(s, spid, block, opcode);
      tick(WINDOW + 2);
    end
    wait_lookups();
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================
  task automatic test_workload();
    populate(3, 6);
    cpl_auto = 1;
    for (int burst = 0; burst < 8; burst++) begin
      int cycles;
      int accepted;
      cycles = 280;
      measure_on       = 1;
      measure_accepted = 0;
      measure_first    = -1;
      measure_last     = -1;
      for (int c = 0; c < cycles; c++) begin
        int order[LANES];
        for (int lane = 0; lane < LANES; lane++)
          order[lane] = lane;
        for (int lane = LANES - 1; lane > 0; lane--) begin
          int other;
          int keep;
          other        = int'($urandom % (lane + 1));
          keep         = order[lane];
          order[lane]  = order[other];
          order[other] = keep;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          int spid;
          int block;
          int opcode;
          stimulus.pick_key(order[lane], spid, block, opcode);
          lookup(lane, spid, block, opcode);
        end
      end
      wait_lookups();
      measure_on = 0;
      accepted   = measure_accepted;
      burst_accepted += accepted;
      burst_cycles   += measure_last - measure_first + 1;
      checks.record("throughput_eight", accepted == LANES * (measure_last - measure_first + 1),
                    $sformatf("burst %0d: %0d lookups accepted in %0d cycles",
                              burst, accepted, measure_last - measure_first + 1));

      // updates between bursts
      for (int k = 0; k < 6; k++)
        queue_random_update();
      wait_updates();
      for (int cycles_left = 0; cycles_left < 200 && !completions_idle(); cycles_left++)
        tick();
    end
    settle();
    ring_expect(0, 1, 0, 0, 2, model.top_register(1), "register_gen");
    ring_expect(0, 2, 0, 0, 2, model.top_register(2), "register_drain");
    $display("FIGURE lookups_per_cycle %0.3f", (burst_cycles > 0) ? real'(burst_accepted) / real'(burst_cycles) : 0.0);
  endtask

  // ==========================================================================
  // Test: contention
  // ==========================================================================
  task automatic test_contention();
    populate(2, 4);
    cpl_auto = 1;

    // refused updates with nine extents a slice, the highest alone in its row
    begin
      extent_t top_extent [SLICES];
      for (int s = 0; s < SLICES; s++) begin
        top_extent[s].spid   = (stimulus.hosts[s][0] > stimulus.hosts[s][1]) ? stimulus.hosts[s][0] : stimulus.hosts[s][1];
        top_extent[s].base   = 32'h3F_0000;
        top_extent[s].last   = 32'h3F_0010;
        top_extent[s].handle = 12'h0C3;
        void'(add_extent(top_extent[s].spid, top_extent[s].base, top_extent[s].last, 3, top_extent[s].handle));
      end
      wait_updates();
      for (int s = 0; s < SLICES; s++) begin
        extent_t list[$];
        stimulus.sorted_extents(s, list);
        void'(add_extent(list[0].spid, list[0].base, list[0].base, 3, 1));
        void'(release_extent(top_extent[s].spid, top_extent[s].base, top_extent[s].last, top_extent[s].handle ^ 1));
      end
      wait_updates();
      for (int s = 0; s < SLICES; s++) begin
        lookup(s, top_extent[s].spid, top_extent[s].base, 0);
        lookup(s, top_extent[s].spid, top_extent[s].last, 1);
        for (int n = 0; n < 6; n++) begin
          int spid;
          int block;
          int opcode;
          stimulus.pick_key(s, spid, block, opcode);
          lookup(s, spid, block, opcode);
        end
      end
      wait_lookups();
    end

    // several lanes on one slice in one cycle
    for (int rep = 0; rep < 21; rep++) begin
      int count;
      int slice;
      int lanes[$];
      int seen[$];
      int latencies[$];
      count = 2 + rep % 7;
      slice = int'($urandom % SLICES);
      for (int lane = 0; lane < LANES; lane++)
        lanes.push_back(lane);
      lanes.shuffle();
      for (int i = 0; i < count; i++) begin
        int spid;
        int block;
        int opcode;
        stimulus.pick_key(slice, spid, block, opcode);
        lookup(lanes[i], spid, block, opcode);
      end
      wait_lookups();
      for (int i = 0; i < count; i++)
        latencies.push_back(last_latency[lanes[i]]);
      latencies.sort();
      for (int i = 0; i < count; i++)
        seen.push_back(LOOKUP_LATENCY + i);
      checks.record("contention_latencies", latencies == seen,
                    $sformatf("%0d lanes on slice %0d: latencies %p", count, slice, latencies));
      tick(WINDOW + 2);
    end

    // all lanes saturating each slice in turn
    for (int slice = 0; slice < SLICES; slice++) begin
      int first;
      int last;
      int worst_gap;
      for (int lane = 0; lane < LANES; lane++)
        response_edges[lane].delete();
      record_response_edges = 1;
      for (int n = 0; n < 12; n++)
        for (int lane = 0; lane < LANES; lane++) begin
          int spid;
          int block;
          int opcode;
          stimulus.pick_key(slice, spid, block, opcode);
          lookup(lane, spid, block, opcode);
        end
      wait_lookups();
      record_response_edges = 0;
      first     = NEVER;
      last      = 0;
      worst_gap = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (response_edges[lane][0] < first)
          first = response_edges[lane][0];
        if (response_edges[lane][$] > last)
          last = response_edges[lane][$];
        for (int i = 1; i < response_edges[lane].size(); i++)
          if (response_edges[lane][i] - response_edges[lane][i-1] > worst_gap)
            worst_gap = response_edges[lane][i] - response_edges[lane][i-1];
      end
      checks.record("contention_one_per_cycle", last - first + 1 == 12 * LANES,
                    $sformatf("slice %0d: %0d lookups answered over %0d cycles", slice, 12 * LANES, last - first + 1));
      checks.record("contention_round_robin", worst_gap <= LANES,
                    $sformatf("slice %0d: a lane waited %0d cycles between responses", slice, worst_gap));
      tick(WINDOW + 2);
    end

    // two slices, four lanes each
    begin
      int first;
      int last;
      for (int lane = 0; lane < LANES; lane++)
        response_edges[lane].delete();
      record_response_edges = 1;
      for (int n = 0; n < 40; n++)
        for (int lane = 0; lane < LANES; lane++) begin
          int spid;
          int block;
          int opcode;
          stimulus.pick_key((lane < 4) ? 2 : 5, spid, block, opcode);
          lookup(lane, spid, block, opcode);
        end
      wait_lookups();
      record_response_edges = 0;
      first = NEVER;
      last  = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (response_edges[lane][0] < first)
          first = response_edges[lane][0];
        if (response_edges[lane][$] > last)
          last = response_edges[lane][$];
      end
      checks.record("contention_two_slices", last - first + 1 == 40 * 4,
                    $sformatf("two slices: %0d lookups answered over %0d cycles", 40 * LANES, last - first + 1));
      tick(WINDOW + 2);
    end

    // one lane behind a contended head, then free mixed traffic
    for (int lane = 1; lane < LANES; lane++)
      for (int n = 0; n < 6; n++) begin
        int spid;
        int block;
        int opcode;
        stimulus.pick_key(1, spid, block, opcode);
        lookup(lane, spid, block, opcode);
      end
    for (int n = 0; n < 6; n++) begin
      int spid;
      int block;
      int opcode;
      stimulus.pick_key((n % 2) ? 1 : 6, spid, block, opcode);
      lookup(0, spid, block, opcode);
    end
    wait_lookups();
    for (int c = 0; c < 400; c++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (lane_queue[lane].size() < 3) begin
          int spid;
          int block;
          int opcode;
          stimulus.pick_key(int'($urandom % SLICES), spid, block, opcode);
          lookup(lane, spid, block, opcode);
        end
      tick();
    end
    wait_lookups();

    // release of the highest key of each slice, then that extent looked up
    begin
      extent_t gone [SLICES];
      bit      present [SLICES];
      for (int s = 0; s < SLICES; s++) begin
        extent_t list[$];
        stimulus.sorted_extents(s, list);
        present[s] = list.size() > 0;
        if (present[s]) begin
          gone[s] = list[$];
          void'(release_extent(gone[s].spid, gone[s].base, gone[s].last, gone[s].handle));
        end
      end
      wait_updates();
      for (int s = 0; s < SLICES; s++)
        if (present[s]) begin
          lookup(s, gone[s].spid, gone[s].base, 0);
          lookup(s, gone[s].spid, gone[s].last, 1);
          lookup(s, gone[s].spid, (gone[s].base + gone[s].last) / 2, 0);
        end
      wait_lookups();
    end
  endtask

  // ==========================================================================
  // Tree walks
  // ==========================================================================
  function automatic int allowed_opcode(int perm);
    if (perm == 1)
      return 0;
    if (perm == 2)
      return 1;
    return int'($urandom % 2);
  endfunction

  function automatic void walk_extents(int slice, int lane);
    extent_t list[$];
    stimulus.sorted_extents(slice, list);
    foreach (list[i]) begin
      lookup(lane, list[i].spid, list[i].base, allowed_opcode(list[i].perm));
      lookup(lane, list[i].spid, list[i].last, allowed_opcode(list[i].perm));
    end
  endfunction

  // Row r holds the key of position 8r, so every eighth key is compared in
  // flops. The keys sent differ from it in one bit, in one bit and all bits
  // below, or in SPID bits j and j+3, which keeps the slice.
  function automatic void walk_separators(int slice, int lane);
    extent_t list[$];
    stimulus.sorted_extents(slice, list);
    for (int p = 0; p < list.size(); p += 8) begin
      int spid;
      int base;
      spid = list[p].spid;
      base = list[p].base;
      if (base > 0)
        lookup(lane, spid, base - 1, int'($urandom % 2));
      lookup(lane, spid, base + 1, int'($urandom % 2));
      for (int b = 0; b < 22; b++) begin
        lookup(lane, spid, base ^ (1 << b), int'($urandom % 2));
        lookup(lane, spid, base ^ ((2 << b) - 1), int'($urandom % 2));
      end
      for (int j = 0; j < 9; j++)
        lookup(lane, spid ^ (9 << j), base, int'($urandom % 2));
    end
  endfunction

  // ==========================================================================
  // Test: fill
  // ==========================================================================
  task automatic test_fill();
    int      low_host [SLICES];
    int      high_host [SLICES];
    int      spid_other;
    int      low;
    int      high;
    int      released[$];
    extent_t list[$];
    cpl_auto = 1;

    // two hosts a slice, the higher one differing in SPID bits 0 and 3
    low_host[0]  = 12'h480;
    high_host[0] = 12'h489;
    for (int s = 1; s < SLICES; s++) begin
      low_host[s] = stimulus.spid_for_slice(s) & ~32'h009;
      while (slice_of(low_host[s]) != s || low_host[s] == 0 || (low_host[s] | 32'h009) == 12'hFFF)
        low_host[s] = stimulus.spid_for_slice(s) & ~32'h009;
      high_host[s] = low_host[s] | 32'h009;
    end
    for (int s = 0; s < SLICES; s++) begin
      stimulus.hosts[s].delete();
      stimulus.hosts[s].push_back(low_host[s]);
      stimulus.hosts[s].push_back(high_host[s]);
    end
    low  = low_host[0];
    high = high_host[0];

    // one extent alone in slice 0
    void'(add_extent(high, 100, 199, 3, 12'h0A1));
    wait_updates();
    spid_other = stimulus.spid_for_slice(0);
    while (spid_other == low || spid_other == high)
      spid_other = stimulus.spid_for_slice(0);
    lookup(0, low, 150, 0);
    lookup(1, high, 150, 0);
    lookup(2, high, 99, 0);
    lookup(3, high, 200, 1);
    lookup(4, high, 100, 1);
    lookup(5, high, 199, 0);
    lookup(6, spid_other, 150, 0);
    lookup(7, low, 0, 0);
    wait_lookups();

    // every slice to capacity, each host's extents covering its block range
    begin
      int bases [2*SLICES][$];
      int lasts [2*SLICES][$];
      for (int s = 0; s < SLICES; s++) begin
        int first[$];
        int last[$];
        stimulus.tile(0, (s == 0) ? 255 : 256, first, last);
        bases[2*s] = first;
        lasts[2*s] = last;
        stimulus.tile((s == 0) ? 200 : 0, 256, first, last);
        bases[2*s+1] = first;
        lasts[2*s+1] = last;
      end
      for (int h = 0; h < 2; h++)
        for (int k = 0; k < 256; k++)
          for (int s = 0; s < SLICES; s++)
            if (k < bases[2*s+h].size())
              void'(add_extent(h ? high_host[s] : low_host[s], bases[2*s+h][k], lasts[2*s+h][k],
                               (($urandom % 8) == 0) ? random_range(1, 3) : 3, int'($urandom % 4096)));
      wait_updates(400000);
    end
    for (int s = 0; s < SLICES; s++)
      checks.record("fill_count", model.slices[s].count == SLICE_CAPACITY,
                    $sformatf("model holds %0d extents in slice %0d", model.slices[s].count, s));
    ring_expect(1, 4, 0, 0, 2, model.slice_register(0, 4), "register_tree");
    for (int s = 0; s < SLICES; s++) begin
      walk_extents(s, s);
      walk_separators(s, s);
    end
    wait_lookups(40000);

    // refused updates in full trees
    void'(add_extent(low, 32'h30_0000, 32'h30_0010, 3, 1));
    for (int s = 0; s < SLICES; s++) begin
      extent_t e;
      stimulus.sorted_extents(s, list);
      e = list[random_range(100, 400)];
      void'(add_extent(e.spid, e.base, e.base, 3, 1));
      e = list[random_range(8, 200)];
      void'(release_extent(e.spid, e.base, e.last, e.handle ^ 1));
    end
    wait_updates();
    for (int s = 0; s < SLICES; s++)
      walk_extents(s, s);
    wait_lookups(40000);

    // releases low in slice 0 and further up, then failed ones
    stimulus.sorted_extents(0, list);
    for (int k = 0; k < 6; k++) begin
      int  i;
      bit  fresh;
      fresh = 0;
      while (!fresh) begin
        i = (k < 3) ? random_range(1, 78) : random_range(79, 250);
        fresh = 1;
        foreach (released[j])
          if (released[j] == i)
            fresh = 0;
      end
      released.push_back(i);
      void'(release_extent(list[i].spid, list[i].base, list[i].last, list[i].handle));
    end
    wait_updates();
    begin
      extent_t e;
      extent_t next;
      e    = list[released[0]];
      next = list[released[0] + 1];
      void'(release_extent(e.spid, e.base, e.last, e.handle));
      void'(release_extent(next.spid, next.base, next.last, next.handle ^ 1));
      void'(release_extent(next.spid, next.base, next.last - 1, next.handle));
      wait_updates();

      // across the extent below a hole, then inside the hole
      void'(add_extent(low, e.base - 10, e.base + 9, 1, 12'h777));
      wait_updates();
      void'(add_extent(low, e.base + 1, e.base + 9, 1, 12'h778));
      wait_updates();
      lookup(0, low, e.base - 10, 0);
      lookup(1, low, e.base + 5, 0);
      lookup(2, low, e.base + 5, 1);
      lookup(3, low, e.base + 15, 0);
      lookup(4, low, e.base - 11, 0);
      lookup(5, low, e.base + 10, 0);
      lookup(6, low, e.base, 0);
      wait_lookups();
    end

    // fill again to capacity
    for (int k = 1; k < released.size(); k++) begin
      extent_t e;
      e = list[released[k]];
      void'(add_extent(low, e.base + 1, e.base + 18, 3, k));
    end
    wait_updates();
    for (int block = 10; model.slices[0].count + upd_queue.size() < SLICE_CAPACITY; block += 2)
      void'(add_extent(high, block, block, 3, 9));
    wait_updates();
    checks.record("fill_count", model.slices[0].count == SLICE_CAPACITY,
                  $sformatf("model holds %0d extents in slice 0", model.slices[0].count));
    void'(add_extent(high, 9, 9, 3, 9));
    wait_updates();
    lookup(0, high, 10, 0);
    lookup(1, high, 9, 0);
    lookup(2, high, 12, 1);
    wait_lookups();

    // highest and lowest keys, after two releases make room
    lookup(0, 12'hFFF, 32'h3F_FFFF, 0);
    lookup(1, 12'h000, 0, 0);
    wait_lookups();
    stimulus.sorted_extents(0, list);
    for (int i = 300; i < 302; i++)
      void'(release_extent(list[i].spid, list[i].base, list[i].last, list[i].handle));
    void'(add_extent(12'hFFF, 32'h3F_FFF0, 32'h3F_FFFF, 1, 12'hFFF));
    void'(add_extent(12'h000, 0, 0, 2, 0));
    wait_updates();
    lookup(0, 12'hFFF, 32'h3F_FFFF, 0);
    lookup(1, 12'hFFF, 32'h3F_FFFF, 1);
    lookup(2, 12'hFFF, 32'h3F_FFEF, 0);
    lookup(3, 12'h000, 0, 0);
    lookup(4, 12'h000, 0, 1);
    lookup(5, 12'h000, 1, 1);
    lookup(6, 12'hFFF, 32'h3F_FFF0, 2);
    lookup(7, 12'hFFF, 32'h3F_FFF0, 3);
    wait_lookups();

    // overlap and not-found errors, shared ranges
    void'(add_extent(12'hFFF, 32'h3F_FFF0, 32'h3F_FFFF, 3, 1));
    void'(add_extent(12'hFFF, 32'h3F_FF00, 32'h3F_FFF0, 3, 1));
    void'(add_extent(12'hFFF, 32'h3F_FFFF, 32'h3F_FFFF, 3, 1));
    void'(add_extent(12'h0FF, 32'h3F_FFF0, 32'h3F_FFFF, 3, 1));
    void'(release_extent(12'hFFF, 32'h3F_FFF0, 32'h3F_FFFE, 12'hFFF));
    void'(release_extent(12'h0FF, 32'h3F_FFF0, 32'h3F_FFFF, 2));
    wait_updates();
    lookup(0, 12'h0FF, 32'h3F_FFF8, 1);
    lookup(1, 12'hFFF, 32'h3F_FFF8, 1);
    wait_lookups();

    // the shifted tree of slice 0, key by key
    walk_extents(0, 0);
    walk_separators(0, 1);
    wait_lookups(40000);

    // malformed updates
    begin
      logic [127:0] word;
      word = update_word(OP_ADD, 0, 12'h123, 10, 20, 3, 1);
      word[84] = 1'b1;
      void'(raw_update(word));
      word = update_word(OP_ADD, 0, 12'h123, 10, 20, 3, 1);
      word[127] = 1'b1;
      void'(raw_update(word));
      void'(raw_update(update_word(2, 0, 12'h123, 10, 20, 3, 1)));
      void'(raw_update(update_word(3, 0, 12'h123, 10, 20, 3, 1)));
      void'(raw_update(update_word(OP_ADD, 0, 12'h123, 21, 20, 3, 1)));
      void'(raw_update(update_word(OP_RELEASE, 0, 12'h123, 21, 20, 3, 1)));
      void'(raw_update(update_word(OP_ADD, 0, 12'h123, 10, 20, 0, 1)));
      void'(raw_update(update_word(OP_RELEASE, 0, 12'h123, 10, 20, 0, 1)));
      wait_updates();
      lookup(0, 12'h123, 15, 0);
      wait_lookups();
      settle();
      ring_expect(0, 3, 0, 0, 2, model.top_register(3), "register_error", model.error_unsure);
      ring_expect(0, 3, 1, ERR_MALFORMED, 2, 0, "register_error_write");
      model.error_bits = model.error_bits & ~ERR_MALFORMED;
      ring_expect(0, 3, 0, 0, 2, model.top_register(3), "register_error_clear", model.error_unsure);
    end

    // two neighbours released, then one extent across their boundary
    begin
      extent_t below;
      extent_t above;
      int      pair;
      int      first;
      int      last;
      settle();
      stimulus.sorted_extents(0, list);
      pair = -1;
      for (int i = list.size() - 3; i > 0 && pair < 0; i--)
        if (list[i].spid == high && list[i + 1].spid == high && list[i].last + 1 == list[i + 1].base &&
            list[i].last - list[i].base >= 4 && list[i + 1].last - list[i + 1].base >= 4)
          pair = i;
      checks.record("fill_neighbours_found", pair >= 0, "no two adjacent extents of one host in slice 0");
      if (pair >= 0) begin
        below = list[pair];
        above = list[pair + 1];
        first = (below.base + below.last) / 2;
        last  = (above.base + above.last) / 2;
        void'(release_extent(below.spid, below.base, below.last, below.handle));
        void'(release_extent(above.spid, above.base, above.last, above.handle));
        wait_updates();
        void'(add_extent(high, first, last, 3, 12'h4A4));
        wait_updates();
        lookup(0, high, above.base + 1, 0);
        lookup(1, high, above.base, 1);
        lookup(2, high, last, 0);
        lookup(3, high, last + 1, 0);
        lookup(4, high, first, 1);
        lookup(5, high, first - 1, 0);
        lookup(6, high, above.last, 0);
        wait_lookups();
      end
    end
    settle();
    ring_check_registers();
  endtask

  // ==========================================================================
  // Test: drain
  // ==========================================================================
  task automatic grant_burst(input int count);
    for (int k = 0; k < count; k++) begin
      int spid;
      int block;
      int opcode;
      int slice;
      slice = k % SLICES;
      if (stimulus.grant_key(slice, spid, block, opcode))
        lookup(k % LANES, spid, block, opcode);
    end
    wait_lookups();
  endtask

  function automatic int release_one(int slice);
    logic [127:0] word;
    if (!stimulus.release_of(slice, word))
      return -1;
    return raw_update(word);
  endfunction

  // Retires every grant of one generation through the memory controller.
  task automatic retire_generation(input int gen9, input int keep = 0);
    int left;
    left = (cpl_pool.exists(gen9) ? cpl_pool[gen9] : 0);
    foreach (cpl_due[i])
      if (cpl_due[i].gen9 == gen9)
        left++;
    left = left - keep;
    while (left > 0) begin
      int count;
      count = (left > 100) ? 100 : left;
      count = take_from_pool(gen9, count);
      if (count == 0)
        break;
      force_completions(4'b0001, gen9, count, 0, 0, 0, 0, 0, 0);
      left = left - count;
    end
    tick(cpl_forced.size() + 8);
  endtask

  task automatic test_drain();
    int positions[SLICES];
    int seventeenth;
    populate(1, 8, 3);
    cpl_auto = 0;

    // Releases leave the update port three cycles apart, and a release takes two
    // cycles longer for each record behind it. The record positions below bring the
    // markers of slices 7, 5, 3 into one cycle and those of 6, 4, 2 into the next,
    // in reverse slice order of acceptance.
    grant_burst(16);
    positions = '{1, 1, 4, 4, 7, 7, 2, 2};
    for (int i = 0; i < SLICES; i++) begin
      extent_t e;
      e = model.slices[SLICES - 1 - i].extents[stimulus.hosts[SLICES - 1 - i][0]][positions[i]];
      void'(release_extent(e.spid, e.base, e.last, e.handle));
    end
    tick(60);
    grant_burst(8);
    tick(300);
    checks.record("drain_withheld", model.drain_responses == 0,
                  $sformatf("%0d release responses while grants were outstanding", model.drain_responses));

    // eight more, with grants on each new generation
    for (int s = 0; s < SLICES; s++) begin
      void'(release_one((s + 3) % SLICES));
      tick(40);
      grant_burst(4);
    end
    wait_updates(4000, 1);
    ring_expect(0, 2, 0, 0, 2, model.top_register(2), "register_drain");

    // the seventeenth release waits for a credit
    seventeenth = release_one(6);
    tick(10);
    void'(add_extent(stimulus.hosts[2][0], 32'h3F_0000, 32'h3F_0004, 3, 1));
    tick(200);
    checks.record("seventeenth_release_waits", !upd_ready && model.pending.exists(seventeenth) && upd_queue.size() == 1,
                  $sformatf("upd_ready %0d, update queue %0d", upd_ready, upd_queue.size()));
    if (model.pending.exists(seventeenth)) begin
      update_t u;
      u = model.pending[seventeenth];
      lookup(3, u.spid, u.base, 0);
      wait_lookups();
      checks.record("seventeenth_release_not_performed", last_status[3] == RSP_GRANT_READ,
                    $sformatf("lookup of the waiting release's extent answered with status %0d", last_status[3]));
    end

    // completion errors with the core at rest
    settle_quiet();
    force_completions(4'b0001, (model.gen + 200) % GEN_MODULO, 3, 0, 0, 0, 0, 0, 0);
    tick(10);
    force_completions(4'b0001, model.gen % GEN_MODULO, 0, 0, 0, 0, 0, 0, 0);
    tick(10);
    begin
      int g;
      int n;
      g = model.gen % GEN_MODULO;
      grant_burst(8);
      n = model.current_outstanding();
      tick(12);

      // four valid completions of one generation in one cycle
      void'(take_from_pool(g, 4));
      force_completions(4'b1111, g, 1, g, 1, g, 1, g, 1);
      tick(12);
      ring_expect(0, 4, 0, 0, 2, model.top_register(4), "completion_ports_same_generation");

      // a group of one generation over its counter, and a count of 0
      n = model.current_outstanding();
      force_completions(4'b1111, g, 1, g, n, g, n - 2, g, 0);
      tick(12);
      ring_expect(0, 4, 0, 0, 2, model.top_register(4), "completion_group_dropped");

      // the same generation again, within its counter
      void'(take_from_pool(g, 1));
      void'(take_from_pool(g, n - 2));
      force_completions(4'b0101, g, 1, 0, 0, g, n - 2, 0, 0);
      tick(12);
      ring_expect(0, 4, 0, 0, 2, model.top_register(4), "completion_group_applied");
      ring_expect(0, 3, 0, 0, 2, model.top_register(3), "register_error", model.error_unsure);
      ring_expect(0, 3, 1, ERR_NOT_LIVE, 2, 0, "register_error_write");
      model.error_bits = model.error_bits & ~ERR_NOT_LIVE;
      ring_expect(0, 3, 0, 0, 2, model.top_register(3), "register_error_clear", model.error_unsure);
      ring_expect(0, 3, 1, ERR_OVERCOUNT | ERR_ZERO, 2, 0, "register_error_write");
      model.error_bits = model.error_bits & ~(ERR_OVERCOUNT | ERR_ZERO);
      ring_expect(0, 3, 0, 0, 2, model.top_register(3), "register_error_clear", model.error_unsure);
    end

    // drain generation by generation, holding one grant back each time
    for (int g = 0; g < 40 && (cpl_pool.size() > 0 || cpl_due.size() > 0); g++) begin
      int gen9;
      int earlier;
      if (cpl_due.size() > 0)
        gen9 = cpl_due[0].gen9;
      else
        void'(cpl_pool.first(gen9));
      earlier = model.drain_responses;
      retire_generation(gen9, 1);
      tick(40);
      checks.record("drain_waits_for_last_grant", model.drain_responses == earlier || gen9 == model.gen % GEN_MODULO,
                    $sformatf("release answered with a grant of generation %0d outstanding", gen9));
      retire_generation(gen9, 0);
      tick(40);
    end
    cpl_auto = 1;
    wait_updates(3000);
    settle();
    ring_check_registers();
  endtask

  task automatic settle_quiet();
    wait_lookups();
    tick(20);
  endtask

  // ==========================================================================
  // Test: eight markers in one cycle
  // ==========================================================================
  // A release spends two cycles on each record above its position and three
  // on each node row from its own to the last. Every release below rebuilds
  // rows 0 and 1 and leaves the update port four cycles after the one before
  // it with two records fewer to move, so all eight finish in one cycle.
  // The tapped run also watches the markers at the drain unit. The other
  // run judges from the ports alone: eight new drain entries behind a single
  // increment of the generation can only come from eight markers in one cycle.
  task automatic test_drain_eight(input bit tapped);
    extent_t released [SLICES];
    int      release_ids [SLICES];
    int      accepted [SLICES];
    int      drained;
    int      answered;
    int      table_after;
    int      generation_after;
    string   timing;
    string   seen;

    // one host a slice, 9 extents in slices 0 to 3 and 16 in slices 4 to 7
    stimulus.add_hosts(1);
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < ((s < 4) ? 9 : 16); k++) begin
        int base;
        base = k * 32'h4_0000 + random_range(0, 32'h2_0000);
        void'(add_extent(stimulus.hosts[s][0], base, base + random_range(0, 32'h1000), 3,
                         int'($urandom % 4096)));
      end
    wait_updates();

    // one release first, so that the shared generation is not the reset value
    void'(add_extent(stimulus.hosts[0][0], 32'h3F_0000, 32'h3F_0004, 3, 12'h0E8));
    void'(release_extent(stimulus.hosts[0][0], 32'h3F_0000, 32'h3F_0004, 12'h0E8));
    wait_updates();

    // grants of the generation to be drained
    cpl_auto = 0;
    grant_burst(16);
    drained = model.gen;
    ring_expect(0, 1, 0, 0, 2, drained % GEN_MODULO, "drain_eight_generation_before");
    ring_expect(0, 2, 0, 0, 2, DRAIN_ENTRIES << 5, "drain_eight_table_before");

    // releases in reverse slice order, each with a read of its extent
    marker_edges.delete();
    marker_vectors.delete();
    marker_watch = 1;
    answered     = model.drain_responses;

    // The ring access above returns on a ring edge, and the spacing of the
    // releases counts from a core edge, so step to one first.
    tick();
    for (int k = 0; k < SLICES; k++) begin
      int s;
      int position;
      s              = SLICES - 1 - k;
      position       = model.slices[s].count - 1 - (15 - 2 * k);
      released[s]    = model.slices[s].extents[stimulus.hosts[s][0]][position];
      release_ids[s] = release_extent(released[s].spid, released[s].base, released[s].last,
                                      released[s].handle);
      lookup(k, released[s].spid, released[s].last, 0);
      tick(4);
    end
    tick(200);
    marker_watch = 0;

    // arrival at the drain unit
    timing = "";
    for (int k = 0; k < SLICES; k++) begin
      int s;
      s = SLICES - 1 - k;
      accepted[s] = model.pending.exists(release_ids[s]) ? model.pending[release_ids[s]].accept_edge : -1;
      timing = $sformatf("%s %0d", timing, accepted[s]);
    end
    seen = "";
    foreach (marker_edges[i])
      seen = $sformatf("%s %0d:%02h", seen, marker_edges[i], marker_vectors[i]);
    $display("NOTE %s: releases of slices 7 to 0 accepted at edges%s, markers at edge:slices%s",
             test_name, timing, tapped ? seen : " not watched");
    if (tapped) begin
      checks.record("drain_eight_tap", drain_tap_present === 1'b1,
                    "drain tap not built into this bench, so marker arrival is not observed");
      checks.record("drain_eight_one_cycle", marker_vectors.size() == 1 && marker_vectors[0] == 8'hFF,
                    $sformatf("releases accepted at edges%s, markers at edge:slices%s", timing,
                              (seen == "") ? " none" : seen));
    end

    // held for the old grants
    checks.record("drain_eight_withheld", model.drain_responses == answered,
                  $sformatf("%0d release responses with grants of generation %0d outstanding",
                            model.drain_responses - answered, drained % GEN_MODULO));

    // arrival in one cycle, seen at the ports
    ring_read(0, 2, table_after);
    ring_read(0, 1, generation_after);
    checks.record("drain_eight_table", table_after == (SLICES | ((DRAIN_ENTRIES - SLICES) << 5)),
                  $sformatf("DRAIN reads %08h after eight releases", table_after));
    checks.record("drain_eight_markers_together",
                  (table_after & 32'h1F) == SLICES && generation_after == (drained + 1) % GEN_MODULO,
                  $sformatf("%0d drain entries and generation %0d after eight releases on generation %0d",
                            table_after & 32'h1F, generation_after, drained % GEN_MODULO));

    // reads of the released extents, denied in the next generation
    for (int s = 0; s < SLICES; s++)
      lookup(s, released[s].spid, released[s].base, 0);
    wait_lookups();
    for (int s = 0; s < SLICES; s++)
      checks.record("drain_eight_released_denied", last_status[s] == RSP_NO_EXTENT,
                    $sformatf("slice %0d: read of released [%06h,%06h] answered with status %0d",
                              s, released[s].base, released[s].last, last_status[s]));
    checks.record("drain_eight_one_increment", model.gen == drained + 1,
                  $sformatf("responses carry generation %0d after eight markers on generation %0d",
                            model.gen % GEN_MODULO, drained % GEN_MODULO));
    ring_expect(0, 1, 0, 0, 2, (drained + 1) % GEN_MODULO, "drain_eight_generation");

    // grants of the new generation, then the old ones retired
    grant_burst(8);
    update_words.delete();
    record_update_words = 1;
    retire_generation(drained % GEN_MODULO, 1);
    tick(40);
    checks.record("drain_eight_waits_for_last_grant", model.drain_responses == answered,
                  $sformatf("%0d release responses with one grant of generation %0d outstanding",
                            model.drain_responses - answered, drained % GEN_MODULO));
    retire_generation(drained % GEN_MODULO, 0);
    wait_updates(2000);
    record_update_words = 0;

    // one response a slice, in slice order, all on the old generation
    checks.record("drain_eight_responses", update_words.size() == SLICES,
                  $sformatf("%0d update responses after the old grants were retired", update_words.size()));
    foreach (update_words[i])
      if (i < SLICES)
        checks.record("drain_eight_entry",
                      int'(update_words[i][11:0]) == release_ids[i] &&
                      int'(update_words[i][14:12]) == UPD_DONE &&
                      int'(update_words[i][16:15]) == OP_RELEASE &&
                      int'(update_words[i][22:17]) == released[i].add_number % 64 &&
                      int'(update_words[i][31:23]) == drained % GEN_MODULO,
                      $sformatf("response %0d: %08h, expected update %0d of slice %0d, record generation %0d, generation %0d",
                                i, update_words[i], release_ids[i], i, released[i].add_number % 64,
                                drained % GEN_MODULO));
    checks.record("drain_eight_no_released_grant", model.released_grants == 0,
                  $sformatf("%0d grants on released extents", model.released_grants));

    cpl_auto = 1;
    settle();
    ring_expect(0, 1, 0, 0, 2, (drained + 1) % GEN_MODULO, "drain_eight_generation");
    ring_check_registers();
  endtask

  // ==========================================================================
  // Test: limit
  // ==========================================================================
  task automatic stream_grants(input int cycles, input bit until_limit);
    for (int c = 0; c < cycles; c++) begin
      if (until_limit && limit_high_since >= 0)
        break;
      for (int lane = 0; lane < LANES; lane++)
        if (lane_queue[lane].size() < 4) begin
          int spid;
          int block;
          int opcode;
          if (stimulus.grant_key((lane + c) % SLICES, spid, block, opcode))
            lookup(lane, spid, block, opcode);
        end
      tick();
    end
  endtask

  task automatic test_limit();
    int responses_before;
    int release_id;
    populate(1, 4, 3);
    cpl_auto = 0;

    // The limit is reached on generation 12 rather than 0, so that large
    // counts and their completions also meet a counter other than the first.
    for (int step = 0; step < 40 && model.gen % 32 != 12; step++) begin
      void'(release_one(step % SLICES));
      wait_updates(4000);
    end

    stream_grants(12000, 1);
    checks.record("limit_reached", limit_high_since >= 0,
                  $sformatf("%0d grants outstanding after streaming", model.current_outstanding()));
    stream_grants(120, 0);
    checks.record("limit_backpressure", req_ready == 8'h00,
                  $sformatf("req_ready %02h with the grant limit reached", req_ready));
    tick(10);
    ring_expect(0, 4, 0, 0, 2, model.top_register(4), "register_outstanding");

    // completions bring the counter below the limit
    begin
      int g;
      int count;
      g = model.gen % GEN_MODULO;
      count = take_from_pool(g, 300);
      for (int k = 0; k < count; k += 100)
        force_completions(4'b0001, g, (count - k < 100) ? count - k : 100, 0, 0, 0, 0, 0, 0);
      responses_before = responses_total;
      stream_grants(60, 0);
      checks.record("limit_resumes", responses_total > responses_before,
                    "no responses after completions brought the counter below the limit");
      stream_grants(200, 1);
    end

    // a release drains the full generation
    release_id = release_one(3);
    stream_grants(400, 0);
    checks.record("limit_release_waits", model.pending.exists(release_id),
                  "release answered with grants outstanding");
    stream_grants(40, 0);
    settle_quiet();
    cpl_auto = 1;
    wait_updates(40000);
    settle();
    ring_check_registers();
  endtask

  // ==========================================================================
  // Test: update response stall
  // ==========================================================================
  task automatic test_update_stall();
    int answered;
    populate(2, 4);
    cpl_auto = 1;
    background_rate    = 40;
    background_updates = 0;
    background_on      = 1;
    fork
      background_traffic();
    join_none

    answered = update_responses;
    rsp_ready_mode = 1;
    for (int k = 0; k < 40; k++)
      queue_random_update();
    void'(raw_update(update_word(3, 0, 12'h010, 1, 2, 3, 4)));
    tick(600);
    checks.record("stall_holds_updates", !upd_ready && upd_queue.size() > 0,
                  $sformatf("upd_ready %0d with %0d updates queued and responses held", upd_ready, upd_queue.size()));
    checks.record("stall_no_response", update_responses == answered,
                  $sformatf("%0d update responses taken while upd_rsp_ready was low", update_responses - answered));
    rsp_ready_mode = 2;
    wait_updates(40000);
    for (int k = 0; k < 30; k++)
      queue_random_update();
    wait_updates(40000);
    rsp_ready_mode = 0;
    background_on = 0;
    tick(2);
    settle();
    release_race();
    ring_check_registers();
  endtask

  // Reads of an extent whose release is accepted while the add's response is
  // still held. Any status is allowed until a read response carries a
  // generation after the drained one, and only denials from then on.
  task automatic release_race();
    int release_id;
    int drained;
    int later;
    int waited;
    bit ordered;
    int granted_after;

    rsp_ready_mode = 1;
    void'(add_extent(12'h001, 100, 199, 3, 12'h5A5));
    release_id = release_extent(12'h001, 100, 199, 12'h5A5);
    for (waited = 0; waited < 500 && upd_queue.size() > 0; waited++)
      tick();
    checks.record("race_release_accepted", upd_queue.size() == 0 && model.pending.exists(release_id),
                  $sformatf("edge %0d: release not accepted with the add's response held", core_edge));
    tick(20);

    watch_status.delete();
    watch_gen.delete();
    watch_lane        = 2;
    watch_update      = release_id;
    watch_update_seen = 0;
    rsp_ready_mode    = 0;
    for (waited = 0; waited < 4000 && !(watch_update_seen && core_edge > watch_update_edge + 24); waited++) begin
      if (lane_queue[watch_lane].size() < 2)
        lookup(watch_lane, 12'h001, 150, 0);
      tick();
    end
    wait_lookups();
    watch_lane   = -1;
    watch_update = -1;

    drained = watch_update_gen;
    later   = -1;
    ordered = 1;
    granted_after = 0;
    foreach (watch_gen[i]) begin
      if (later < 0 && watch_gen[i] != drained)
        later = i;
      if (later >= 0 && watch_status[i] != RSP_NO_EXTENT)
        granted_after++;
    end
    if (later >= 0 && watch_gen[later] != (drained + 1) % GEN_MODULO)
      ordered = 0;
    checks.record("race_release_done", watch_update_seen && watch_update_status == UPD_DONE,
                  $sformatf("release %0d: answered %0d with status %0d", release_id, watch_update_seen,
                            watch_update_status));
    checks.record("race_drained_generation", later >= 0 && ordered,
                  $sformatf("release drained generation %0d, reads carried %0d then %0d",
                            drained, watch_gen.size() ? watch_gen[0] : -1, (later >= 0) ? watch_gen[later] : -1));
    checks.record("race_denied_after", granted_after == 0,
                  $sformatf("%0d of %0d reads after generation %0d not denied", granted_after,
                            watch_gen.size() - later, (drained + 1) % GEN_MODULO));
    settle();
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================
  task automatic test_reset_core();
    extent_t earlier[$];
    int      reply_kind;
    int      reply_data;
    bit      replied;

    populate(2, 3);
    cpl_auto = 1;
    foreach (stimulus.hosts[s])
      foreach (stimulus.hosts[s][h])
        if (model.slices[s].extents.exists(stimulus.hosts[s][h]))
          foreach (model.slices[s].extents[stimulus.hosts[s][h]][i])
            earlier.push_back(model.slices[s].extents[stimulus.hosts[s][h]][i]);

    // mid-traffic, with requests offered through the reset
    background_rate    = 70;
    background_updates = 1;
    background_on      = 1;
    fork
      background_traffic();
    join_none
    tick(150);
    background_on = 0;
    #(core_period * real'(random_range(1, 99)) / 100.0);
    fork
      core_reset_pulse();
      begin
        #(0.2);
        for (int lane = 0; lane < LANES; lane++) begin
          extent_t e;
          e = earlier[$urandom % earlier.size()];
          lookup(lane, e.spid, e.base, (e.perm & 1) ? 0 : 1);
        end
        void'(add_extent(stimulus.hosts[4][0], 32'h3E_0000, 32'h3E_0010, 3, 7));
      end
    join
    contention_until = core_edge + 30;
    wait_lookups();
    wait_updates();
    foreach (earlier[i])
      if (i < 64)
        lookup(i % LANES, earlier[i].spid, earlier[i].base, 0);
    lookup(0, stimulus.hosts[4][0], 32'h3E_0008, 1);
    wait_lookups();
    stimulus.forget_hosts();
    settle();
    ring_check_registers();

    // ring accesses while the core is held in reset
    core_reset_low();
    ring_tick(4);
    for (int node = 0; node <= 8; node++) begin
      ring_expect(node, 0, 0, 0, 3, 0, "ring_error_in_core_reset");
      ring_expect(node, (node == 0) ? 3 : 5, 1, 1, 3, 0, "ring_error_in_core_reset");
    end
    core_reset_high();
    tick(8);
    discard_pending_stimulus();
    ring_expect(0, 0, 0, 0, 2, TOP_ID, "register_top_id");
    ring_expect(4, 0, 0, 0, 2, SLICE_ID, "register_slice_id");

    // core reset in each cycle of a ring access
    for (int k = 0; k < 44; k++) begin
      int node;
      int kind;
      int delay;
      int address;
      int expect_data;
      if (k < 18) begin
        node  = 1;
        kind  = 0;
        delay = 2 + k / 2;
      end else begin
        node  = (k - 18) % 9;
        kind  = (k % 3 == 2) ? 1 : 0;
        delay = k - 18;
      end
      address = (kind == 1) ? ((node == 0) ? 3 : 5) : ((node == 0) ? 0 : 1);

      // Slice reads are of LOOKUPS, made non-zero first, so that a read
      // answered after the counters cleared is seen.
      if (node != 0) begin
        for (int n = 0; n < 3 + k % 4; n++)
          lookup(n, stimulus.spid_for_slice(node - 1), int'($urandom % 32'h40_0000), 0);
        wait_lookups();
      end
      expect_data = (kind == 1) ? 0 : (node == 0) ? TOP_ID : model.slice_register(node - 1, 1);

      fork
        ring_access(node, address, kind, (kind == 1) ? 1 : 0, reply_kind, reply_data, replied);
        begin
          ring_tick(delay);
          #(RING_PERIOD * real'(random_range(0, 99)) / 100.0);
          core_reset_pulse();
        end
      join
      checks.record("ring_reset_race_reply", replied && (reply_kind == 3 || reply_data == expect_data),
                    $sformatf("core reset %0d ring cycles into an access of node %0d address %0d: kind %0d data %08h, expected %08h",
                              delay, node, address, reply_kind, reply_data, expect_data));
      while (core_edge < core_rise_edge + READY_AFTER + 2)
        tick();
    end

    // normal operation after the last reset
    stimulus.forget_hosts();
    populate(1, 2);
    probe_latency();
    settle();
    ring_check_registers();
  endtask


  function automatic void discard_pending_stimulus();
    for (int lane = 0; lane < LANES; lane++)
      lane_queue[lane].delete();
    upd_queue.delete();
  endfunction

  // ==========================================================================
  // Test: ring reset
  // ==========================================================================
  task automatic test_reset_ring();
    int reply_kind;
    int reply_data;
    bit replied;

    populate(2, 3);
    cpl_auto           = 1;
    background_rate    = 50;
    background_updates = 1;
    background_on      = 1;
    fork
      background_traffic();
    join_none

    ring_expect(0, 0, 0, 0, 2, TOP_ID, "register_top_id");
    ring_tick(3);
    #(RING_PERIOD * real'(random_range(1, 99)) / 100.0);
    ring_reset_pulse();
    ring_after_reset();
    ring_expect(3, 0, 0, 0, 2, SLICE_ID, "ring_first_access_after_reset");
    ring_expect(0, 0, 0, 0, 2, TOP_ID, "register_top_id");

    // a flit offered during the reset is dropped
    ring_reset_low();
    ring_tick(4);
    ring_access(0, 0, 0, 0, reply_kind, reply_data, replied, 1);
    checks.record("ring_dropped_in_reset", !replied, "flit offered during ring reset was answered");
    ring_reset_high();
    ring_after_reset();
    ring_expect(5, 0, 0, 0, 2, SLICE_ID, "ring_first_access_after_reset");

    // ring reset in each cycle of an access
    for (int k = 0; k < 24; k++) begin
      int node;
      int kind;
      node = (k * 5) % 9;
      kind = (k % 4 == 3) ? 1 : 0;
      fork
        ring_access(node, (kind == 1) ? ((node == 0) ? 3 : 5) : 0, kind, 0,
                    reply_kind, reply_data, replied, 1);
        begin
          ring_tick(k);
          #(RING_PERIOD * real'(random_range(0, 99)) / 100.0);
          ring_reset_pulse();
        end
      join
      checks.record("ring_reset_race_reply",
                    !replied || reply_kind == 3 ||
                    (kind == 0 && reply_data == ((node == 0) ? TOP_ID : SLICE_ID)) || (kind == 1 && reply_data == 0),
                    $sformatf("ring reset %0d cycles into an access of node %0d: kind %0d data %08h",
                              k, node, reply_kind, reply_data));
      ring_after_reset();
      ring_expect((k % 8) + 1, 0, 0, 0, 2, SLICE_ID, "ring_first_access_after_reset");
    end

    background_on = 0;
    tick(2);
    settle();
    for (int s = 0; s < SLICES; s++) begin
      ring_expect(s + 1, 5, 1, 1, 2, 0, "register_clear_write");
      model.slices[s].clear_counters();
    end
    probe_latency();
    settle();
    ring_check_registers();
  endtask

  // ==========================================================================
  // Test: ring reset in each ring cycle of an access
  // ==========================================================================
  task automatic test_reset_ring_phase();
    int lookups;

    // slice 2 LOOKUPS made non-zero
    for (int n = 0; n < 5; n++)
      lookup(n, stimulus.spid_for_slice(2), int'($urandom % 32'h40_0000), 0);
    settle();
    lookups = model.slice_register(2, 1);

    // slice read, slice write, top read, top write
    for (int a = 0; a < 4; a++) begin
      int node;
      int address;
      int kind;
      int expect_data;
      int latency;
      node        = (a < 2) ? 3 : 0;
      kind        = a % 2;
      address     = (node == 0) ? ((kind == 1) ? 3 : 0) : ((kind == 1) ? 5 : 1);
      expect_data = (kind == 1) ? 0 : (node == 0) ? TOP_ID : lookups;

      ring_expect(node, address, kind, 0, 2, expect_data, "ring_unraced_reply");
      latency = ring_reply_edge - ring_request_edge;

      // ring_rst_n falls between ring edges R+offset-1 and R+offset, where R
      // samples the request. The server drives a flit one edge after it is
      // called, so R is the fourth edge after the common one.
      for (int offset = -2; offset <= latency + 2; offset++) begin
        int reply_kind;
        int reply_data;
        bit replied;
        int request;
        int first_low;

        ring_tick();
        fork
          begin
            ring_tick(2);
            ring_access(node, address, kind, 0, reply_kind, reply_data, replied, 1);
          end
          begin
            ring_tick(offset + 3);
            #((RING_PERIOD - 2.0 * RING_DRIVE) * real'(random_range(0, 99)) / 100.0);
            ring_reset_pulse();
          end
        join
        request   = ring_request_edge;
        first_low = ring_fall_edge + 1;

        checks.record("ring_reset_phase_reply", !replied || (reply_kind == 2 && reply_data == expect_data),
                      $sformatf("ring_rst_n low from ring edge %0d, request at %0d to node %0d address %0d kind %0d: reply kind %0d data %08h, expected %08h",
                                first_low, request, node, address, kind, reply_kind, reply_data, expect_data));
        if (offset == -2 || offset == latency + 2)
          checks.record("ring_reset_phase_ends", replied == (offset > 0),
                        $sformatf("ring_rst_n low from ring edge %0d, request at %0d to node %0d address %0d: %s",
                                  first_low, request, node, address, replied ? "answered" : "dropped"));

        ring_after_reset();
        if (offset % 2 == 0)
          ring_expect(3, 1, 0, 0, 2, lookups, "ring_first_access_after_reset");
        else
          ring_expect(0, 0, 0, 0, 2, TOP_ID, "ring_first_access_after_reset");
      end
    end

    // core domain untouched
    settle();
    ring_check_registers(SLICES);
  endtask

  // ==========================================================================
  // Test: both resets
  // ==========================================================================
  task automatic both_resets(input real ring_offset_ns);
    if (ring_offset_ns >= 0.0) begin
      fork
        core_reset_pulse();
        begin
          #(ring_offset_ns);
          ring_reset_pulse();
        end
      join
    end else begin
      fork
        ring_reset_pulse();
        begin
          #(-ring_offset_ns);
          core_reset_pulse();
        end
      join
    end
    ring_after_reset();
    while (core_edge < core_rise_edge + READY_AFTER + 2)
      tick();
  endtask

  task automatic test_reset_both();
    real offsets[$];
    cpl_auto = 1;
    stimulus.forget_hosts();
    populate(1, 2);
    probe_latency();
    ring_check_registers();

    offsets = '{-23.1, -11.7, -4.3, -1.9, 0.0, 2.2, 5.9, 13.3, 27.5};
    foreach (offsets[i]) begin
      int spid;
      int block;
      int opcode;
      #(core_period * real'(random_range(1, 99)) / 100.0);
      both_resets(offsets[i]);
      stimulus.forget_hosts();
      ring_expect(0, 0, 0, 0, 2, TOP_ID, "register_top_id");
      ring_expect(0, 1, 0, 0, 2, 0, "register_gen");
      ring_expect((i % 8) + 1, 4, 0, 0, 2, 0, "register_tree");
      populate(1, 1);
      stimulus.pick_key(i % SLICES, spid, block, opcode);
      lookup(i % LANES, spid, block, opcode);
      void'(release_one(i % SLICES));
      void'(release_extent(stimulus.hosts[(i + 1) % SLICES][0], 1, 2, 3));
      settle();
    end
    probe_latency();
    settle();
    ring_check_registers();
  endtask

  // ==========================================================================
  // Test: register ring
  // ==========================================================================
  task automatic test_ring();
    populate(2, 3);
    cpl_auto = 1;
    ring_check_registers(SLICES);

    // known traffic, then every counter
    for (int c = 0; c < 200; c++) begin
      for (int lane = 0; lane < LANES; lane++)
        if (($urandom % 2) == 0) begin
          int spid;
          int block;
          int opcode;
          stimulus.pick_key(int'($urandom % SLICES), spid, block, opcode);
          lookup(lane, spid, block, opcode);
        end
      tick();
    end
    for (int s = 0; s < SLICES; s++)
      void'(release_one(s));
    void'(add_extent(stimulus.hosts[3][0], 10, 5, 3, 1));
    void'(add_extent(stimulus.hosts[3][0], 32'h3F_0000, 32'h3F_0000, 3, 1));
    void'(add_extent(stimulus.hosts[3][0], 32'h3F_0000, 32'h3F_0002, 3, 1));
    settle();
    ring_check_registers();

    // outstanding grants of the current generation
    cpl_auto = 0;
    grant_burst(24);
    tick(10);
    ring_expect(0, 4, 0, 0, 2, model.top_register(4), "register_outstanding");
    cpl_auto = 1;
    settle();

    // clear, with and without bit 0
    ring_expect(4, 5, 1, 0, 2, 0, "register_clear_write");
    ring_expect(4, 1, 0, 0, 2, model.slice_register(3, 1), "register_lookups");
    for (int s = 0; s < SLICES; s++) begin
      ring_expect(s + 1, 5, 1, 32'hFFFF_FFFF, 2, 0, "register_clear_write");
      model.slices[s].clear_counters();
    end
    ring_check_registers();

    // error register, write one to clear
    force_completions(4'b0001, model.gen % GEN_MODULO, 0, 0, 0, 0, 0, 0, 0);
    force_completions(4'b0010, 0, 0, (model.gen + 100) % GEN_MODULO, 1, 0, 0, 0, 0);
    tick(12);
    ring_expect(0, 3, 0, 0, 2, model.top_register(3), "register_error", model.error_unsure);
    ring_expect(0, 3, 1, ERR_ZERO, 2, 0, "register_error_write");
    model.error_bits = model.error_bits & ~ERR_ZERO;
    ring_expect(0, 3, 0, 0, 2, model.top_register(3), "register_error_clear", model.error_unsure);
    ring_expect(0, 3, 1, 32'hFFFF_FFFF, 2, 0, "register_error_write");
    model.error_bits = 0;
    model.error_unsure = 0;
    ring_expect(0, 3, 0, 0, 2, 0, "register_error_clear");

    // read-only writes, unknown addresses, nodes above 8, with counts held
    grant_burst(24);
    for (int s = 0; s < SLICES; s++)
      for (int n = 0; n <= 2 * s; n++)
        lookup(s, stimulus.spid_for_slice(s), int'($urandom % 32'h40_0000), 2 + n % 2);
    settle();
    for (int address = 0; address < 5; address++)
      if (address != 3)
        ring_expect(0, address, 1, 32'h5A5A_5A5B, 3, 0, "ring_write_read_only");
    for (int s = 0; s < SLICES; s++)
      for (int address = 0; address < 5; address++)
        ring_expect(s + 1, address, 1, (address % 2) ? 32'hFFFF_FFFF : 32'h1234_5679, 3, 0, "ring_write_read_only");
    for (int address = 5; address < 32; address += 3) begin
      ring_expect(0, address, 0, 0, 3, 0, "ring_unknown_address");
      ring_expect(0, address, 1, 1, 3, 0, "ring_unknown_address");
    end
    for (int address = 6; address < 32; address += 5) begin
      ring_expect(1 + address % 8, address, 0, 0, 3, 0, "ring_unknown_address");
      ring_expect(1 + address % 8, address, 1, 1, 3, 0, "ring_unknown_address");
    end
    for (int node = 9; node < 16; node++) begin
      ring_expect(node, 0, 0, 0, 3, 0, "ring_node_above_eight");
      ring_expect(node, 3, 1, 1, 3, 0, "ring_node_above_eight");
    end
    ring_check_registers(SLICES);
    probe_latency();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    checks  = new();
    model   = new(checks);
    stimulus = new(model);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.943;
    void'($urandom(seed));

    core_clk        = 1'b0;
    ring_clk        = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    req_valid       = '0;
    req_data        = '0;
    cpl_valid       = '0;
    cpl_data        = '0;
    upd_valid       = 1'b0;
    upd_data        = '0;
    upd_rsp_ready   = 1'b1;
    ring_in_valid   = 1'b0;
    ring_in_data    = '0;
    core_edge       = 0;
    ring_edge       = 0;
    checking        = 0;
    ring_checking   = 0;
    random_inputs   = 0;
    upd_taken       = 0;
    update_id_next  = 1;
    rsp_ready_mode  = 0;
    cpl_auto        = 0;
    core_fall_edge  = -1;
    core_rise_edge  = NEVER;
    ring_fall_edge  = -1;
    ring_rise_edge  = NEVER;
    ready_seen      = 0;
    upd_ready_seen  = 0;
    contention_until = 0;
    ring_sequence   = 0;
    ring_tickets_issued = 0;
    ring_tickets_done   = 0;
    register_slice_first = 0;
    ring_replied    = 0;
    ring_reply_kind = 0;
    ring_reply_data = 0;
    ring_request_edge = 0;
    ring_reply_edge = 0;
    max_uncontended_latency = 0;
    uncontended_lookups = 0;
    measure_on      = 0;
    measure_accepted = 0;
    measure_first   = -1;
    measure_last    = -1;
    burst_accepted  = 0;
    burst_cycles    = 0;
    limit_high_since = -1;
    limit_reached   = 0;
    limit_gen       = 0;
    responses_total = 0;
    update_responses = 0;
    updates_stuck    = 0;
    background_on   = 0;
    background_rate = 0;
    background_updates = 0;
    record_response_edges = 0;
    marker_watch    = 0;
    record_update_words = 0;
    watch_lane      = -1;
    watch_update    = -1;
    watch_update_seen = 0;
    prev_upd_rsp_valid = 0;
    prev_upd_rsp_ready = 1;
    prev_upd_rsp_data  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_taken[lane]          = 0;
      tag_next[lane]            = int'($urandom % 4096);
      lane_busy_until[lane]     = -1000;
      last_latency[lane]        = 0;
      last_status[lane]         = 0;
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_update_open[s] = 0;
      slice_update_edge[s] = -1000;
      slice_waits[s].delete();
    end
    held_update        = -1;
    last_response_edge = -1000;

    watchdog_ns = 400_000.0;
    fork
      ring_server();
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(1.37);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
      end
      begin
        #(watchdog_ns);
        $display("MISMATCH watchdog: test %s still running at %0t", test_name, $time);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // power-up reset, or random inputs first
    if (test_name == "reset_both") begin
      core_rst_n    = 1'b1;
      ring_rst_n    = 1'b1;
      random_inputs = 1;
      #(40.0 * core_period + 0.37);
      random_inputs = 0;
      req_valid     = '0;
      upd_valid     = 1'b0;
      cpl_valid     = '0;
      ring_in_valid = 1'b0;
      upd_rsp_ready = 1'b1;
      both_resets(0.0);
    end else begin
      core_reset_low();
      ring_reset_low();
      fork
        begin
          #(core_reset_ns());
          core_reset_high();
        end
        begin
          #(6.0 * RING_PERIOD + 1.37);
          ring_reset_high();
        end
      join
      ring_after_reset();
      while (core_edge < core_rise_edge + READY_AFTER + 2)
        tick();
    end

    case (test_name)
      "workload":         test_workload();
      "contention":       test_contention();
      "fill":             test_fill();
      "drain":            test_drain();
      "limit":            test_limit();
      "update_stall":     test_update_stall();
      "reset_core":       test_reset_core();
      "reset_ring":       test_reset_ring();
      "reset_both":       test_reset_both();
      "reset_ring_phase": test_reset_ring_phase();
      "ring":             test_ring();
      "drain_eight":      test_drain_eight(1);
      "eight_markers":    test_drain_eight(0);
      default:            checks.record("test_name", 0, $sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "reset_both" && test_name != "reset_core")
      probe_latency();
    settle();

    checks.record("uncontended_measured", uncontended_lookups > 0, "no uncontended lookup in this run");
    checks.record("responses_all_matched", lanes_idle(), "lookups left without a response");
    checks.summary();
    $display("NOTE test %s seed %0d: %0d core cycles, %0d lookups answered, %0d update responses, drains %0d (%0d sharing a generation)",
             test_name, seed, core_edge, responses_total, update_responses, model.drain_responses,
             model.shared_drain_groups);
    $display("FIGURE lookup_latency %0d", max_uncontended_latency);
    $display("FIGURE released_grants %0d", model.released_grants);
    $display("NOTE slice closures judged: %0d add, %0d add borrowing, %0d release, %0d last release, %0d error, %0d shorter than their bound, %0d not judged",
             closed_judged[CLOSED_ADD], closed_judged[CLOSED_ADD_BORROW], closed_judged[CLOSED_RELEASE],
             closed_judged[CLOSED_RELEASE_LAST], closed_judged[CLOSED_ERROR], closed_short, closed_unjudged);
    $display("FIGURE closed_add %0d", closed_largest[CLOSED_ADD]);
    $display("FIGURE closed_add_borrowing %0d", closed_largest[CLOSED_ADD_BORROW]);
    $display("FIGURE closed_release %0d", closed_largest[CLOSED_RELEASE]);
    $display("FIGURE closed_release_last %0d", closed_largest[CLOSED_RELEASE_LAST]);
    $display("FIGURE closed_error %0d", closed_largest[CLOSED_ERROR]);
    if (checks.failures() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
