// ============================================================================
// elm_ref_model.sv : reference model and scoreboard of birzai_elm
// ============================================================================

package elm_ref_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================
  localparam int LANES          = 8;
  localparam int SLICES         = 8;
  localparam int CPL_PORTS      = 4;
  localparam int SLICE_CAPACITY = 512;
  localparam int DRAIN_ENTRIES  = 16;
  localparam int GRANT_LIMIT    = 32'h0000_FF80;
  localparam int COUNTER_MAX    = 32'h0000_FFFF;
  localparam int LOOKUP_LATENCY = 10;
  localparam int GEN_MODULO     = 512;
  localparam int TOP_ID         = 32'h454C_4D01;
  localparam int SLICE_ID       = 32'h454C_5301;

  localparam int RSP_GRANT_READ  = 0;
  localparam int RSP_GRANT_WRITE = 1;
  localparam int RSP_NO_EXTENT   = 2;
  localparam int RSP_PERMISSION  = 3;
  localparam int RSP_OPCODE      = 4;

  localparam int UPD_DONE      = 0;
  localparam int UPD_NOT_FOUND = 1;
  localparam int UPD_OVERLAP   = 2;
  localparam int UPD_FULL      = 3;
  localparam int UPD_MALFORMED = 4;

  localparam int OP_ADD     = 0;
  localparam int OP_RELEASE = 1;

  localparam int CLOSED_NONE         = -1;
  localparam int CLOSED_ADD          = 0;
  localparam int CLOSED_ADD_BORROW   = 1;
  localparam int CLOSED_RELEASE      = 2;
  localparam int CLOSED_RELEASE_LAST = 3;
  localparam int CLOSED_ERROR        = 4;
  localparam int CLOSED_KINDS        = 5;
  localparam int CLOSED_SEARCH       = 15;

  localparam int ERR_NOT_LIVE  = 1;
  localparam int ERR_OVERCOUNT = 2;
  localparam int ERR_ZERO      = 4;
  localparam int ERR_MALFORMED = 8;

  // ==========================================================================
  // Field helpers
  // ==========================================================================
  function automatic int slice_of(int spid);
    logic [11:0] s;
    s = spid[11:0];
    return int'(s[2:0] ^ s[5:3] ^ s[8:6] ^ s[11:9]);
  endfunction

  function automatic logic [47:0] request_word(int tag, int opcode, int block, int spid);
    return {spid[11:0], block[21:0], opcode[1:0], tag[11:0]};
  endfunction

  function automatic logic [127:0] update_word(int opcode, int id, int spid, int base,
                                                int last, int perm, int handle);
    logic [127:0] word;
    word          = '0;
    word[1:0]     = opcode[1:0];
    word[13:2]    = id[11:0];
    word[25:14]   = spid[11:0];
    word[47:26]   = base[21:0];
    word[69:48]   = last[21:0];
    word[71:70]   = perm[1:0];
    word[83:72]   = handle[11:0];
    return word;
  endfunction

  function automatic int lookup_status(int opcode, bit present, int perm);
    if (opcode >= 2)
      return RSP_OPCODE;
    if (!present)
      return RSP_NO_EXTENT;
    if (perm[opcode] == 1'b0)
      return RSP_PERMISSION;
    return opcode;
  endfunction

  function automatic int gen_forward(int from_gen, int to_gen9);
    return (to_gen9 - (from_gen % GEN_MODULO) + GEN_MODULO) % GEN_MODULO;
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================
  typedef struct {
    int spid;
    int base;
    int last;
    int perm;
    int handle;
    int add_number;
  } extent_t;

  typedef struct {
    int index;
    bit is_add;
    int base;
    int last;
    int perm;
  } change_t;

  typedef struct {
    int index;
    int drained;
    int visible_edge;
    int spid;
    int base;
    int last;
  } done_release_t;

  typedef struct {
    int spid;
    int block;
    int gen;
    int sample_edge;
    int newest;
    bit grant;
  } stale_t;

  typedef struct {
    int tag;
    int spid;
    int block;
    int opcode;
    int slice;
    int lane;
    int sample_edge;
    int visible;
    bit contended;
  } lookup_t;

  typedef struct {
    int id;
    int opcode;
    bit malformed;
    int slice;
    int status;
    bit full_or_overlap;
    int add_number;
    int change_index;
    int spid;
    int base;
    int last;
    int handle;
    int accept_edge;
    int gen_at_accept;
    bit quiet_accept;
    int closed_kind;
    int closed_bound;
  } update_t;

  // ==========================================================================
  // Check tally
  // ==========================================================================
  class elm_checks;
    int passed[string];
    int failed[string];
    int shown;

    function new();
      shown = 0;
    endfunction

    function void record(string name, bit ok, string detail);
      if (ok) begin
        if (passed.exists(name))
          passed[name] = passed[name] + 1;
        else
          passed[name] = 1;
      end else begin
        if (failed.exists(name))
          failed[name] = failed[name] + 1;
        else
          failed[name] = 1;
        if (failed[name] <= 6 && shown < 200) begin
          shown++;
          $display("MISMATCH %s: %s", name, detail);
        end
      end
    endfunction

    function int failures();
      int total;
      total = 0;
      foreach (failed[name])
        total += failed[name];
      return total;
    endfunction

    function void summary();
      int names[string];
      foreach (passed[name])
        names[name] = 1;
      foreach (failed[name])
        names[name] = 1;
      foreach (names[name]) begin
        int good;
        int bad;
        good = passed.exists(name) ? passed[name] : 0;
        bad  = failed.exists(name) ? failed[name] : 0;
        $display("CHECK %-28s %s  pass %0d  fail %0d", name, (bad == 0) ? "ok  " : "FAIL", good, bad);
      end
    endfunction
  endclass

  // ==========================================================================
  // One slice
  // ==========================================================================
  class elm_slice_model;
    extent_t       extents[int][$];
    change_t       changes[int][$];
    done_release_t releases[$];
    stale_t        stale[$];
    int            count;
    int            add_number;
    int            log_length;
    int            visible_length;
    int            lookups;
    int            grants;
    int            denials;
    int            last_status;
    bit            last_status_either;

    function new();
      reset();
    endfunction

    function void reset();
      extents.delete();
      changes.delete();
      releases.delete();
      stale.delete();
      count              = 0;
      add_number           = 0;
      log_length         = 0;
      visible_length     = 0;
      lookups            = 0;
      grants             = 0;
      denials            = 0;
      last_status        = 0;
      last_status_either = 0;
    endfunction

    function void clear_counters();
      lookups = 0;
      grants  = 0;
      denials = 0;
    endfunction

    function bit overlaps(int spid, int base, int last);
      if (!extents.exists(spid))
        return 0;
      foreach (extents[spid][i])
        if (!(last < extents[spid][i].base || base > extents[spid][i].last))
          return 1;
      return 0;
    endfunction

    function int find(int spid, int base, int last, int handle);
      if (!extents.exists(spid))
        return -1;
      foreach (extents[spid][i])
        if (extents[spid][i].base == base && extents[spid][i].last == last &&
            extents[spid][i].handle == handle)
          return i;
      return -1;
    endfunction

    function int extent_at(int spid, int block);
      if (!extents.exists(spid))
        return -1;
      foreach (extents[spid][i])
        if (extents[spid][i].base <= block && block <= extents[spid][i].last)
          return i;
      return -1;
    endfunction
  endclass

  // ==========================================================================
  // Whole block
  // ==========================================================================
  class elm_ref_model;
    elm_checks      checks;
    elm_slice_model slices[SLICES];
    update_t        pending[int];
    int             release_order[$];
    int             gen;
    int             last_gen_edge;
    int             releases_accepted;
    int             gen_seen_edge[int];
    int             grants_by_gen[int];
    int             retired_by_gen[int];
    int             zero_edge[int];
    int             last_drain_key;
    int             last_done_drain;
    int             error_bits;
    int             error_unsure;
    int             number_offset;
    int             released_grants;
    int             drain_responses;
    int             shared_drain_groups;
    int             last_drain_gen_seen;

    function new(elm_checks tally);
      checks = tally;
      foreach (slices[s])
        slices[s] = new();
      number_offset = -1;
      reset();
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    function void reset();
      foreach (slices[s])
        slices[s].reset();
      pending.delete();
      release_order.delete();
      gen_seen_edge.delete();
      grants_by_gen.delete();
      retired_by_gen.delete();
      zero_edge.delete();
      gen                 = 0;
      last_gen_edge       = -1;
      releases_accepted   = 0;
      last_drain_key      = -1;
      last_done_drain     = -1;
      error_bits          = 0;
      error_unsure        = 0;
      last_drain_gen_seen = -1;
      gen_seen_edge[0]    = 0;
    endfunction

    function int outstanding(int abs_gen);
      int granted;
      int retired;
      granted = grants_by_gen.exists(abs_gen) ? grants_by_gen[abs_gen] : 0;
      retired = retired_by_gen.exists(abs_gen) ? retired_by_gen[abs_gen] : 0;
      return granted - retired;
    endfunction

    function int current_outstanding();
      return outstanding(gen);
    endfunction

    function int pending_markers();
      return releases_accepted - gen;
    endfunction

    function bit drain_waiting(int id);
      return pending.exists(id) && pending[id].opcode == OP_RELEASE &&
             !pending[id].malformed && pending[id].status == UPD_DONE;
    endfunction

    // A release response leaves at once when no older release waits and every
    // counter up to its generation has been zero since the given edge.
    function bit drain_clear(int id, int drained, int quiet_from);
      foreach (release_order[i]) begin
        if (release_order[i] == id)
          break;
        if (drain_waiting(release_order[i]))
          return 0;
      end
      for (int h = (drained > 40) ? drained - 40 : 0; h <= drained; h++) begin
        if (outstanding(h) != 0)
          return 0;
        if (zero_edge.exists(h) && zero_edge[h] >= quiet_from)
          return 0;
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Generation seen in a response
    // ------------------------------------------------------------------------
    function bit see_generation(int gen9, int cycle, string source);
      int  step;
      bit  ok;
      step = gen_forward(gen, gen9);
      if (step == 0) begin
        last_gen_edge = cycle;
        return 1;
      end
      ok = (step <= pending_markers()) && (last_gen_edge < 0 || step <= cycle - last_gen_edge + 1);
      checks.record("generation_step", ok,
                    $sformatf("edge %0d %s: generation %0d after %0d, %0d release markers possible",
                              cycle, source, gen9, gen % GEN_MODULO, pending_markers()));
      if (ok) begin
        for (int i = 1; i <= step; i++)
          gen_seen_edge[gen + i] = cycle;
        gen = gen + step;
      end
      last_gen_edge = cycle;
      return ok;
    endfunction

    // ------------------------------------------------------------------------
    // Closed time of an update, from the tree that it finds
    // ------------------------------------------------------------------------
    function int position_of(elm_slice_model s, int spid, int base);
      int below;
      below = 0;
      foreach (s.extents[other])
        foreach (s.extents[other][i])
          if (other < spid || (other == spid && s.extents[other][i].base < base))
            below++;
      return below;
    endfunction

    // An add at position p of n extents moves n - p records and rebuilds rows
    // p / 8 to n / 8. A release moves n - 1 - p records and rebuilds rows p / 8
    // to (n - 1) / 8.
    function void closed_time(inout update_t u, input elm_slice_model s, input bit success);
      int position;
      int moved;
      int rows;
      if (!success) begin
        u.closed_kind  = CLOSED_ERROR;
        u.closed_bound = CLOSED_SEARCH + 1;
        return;
      end
      position = position_of(s, u.spid, u.base);
      if (u.opcode == OP_ADD) begin
        moved          = s.count - position;
        rows           = s.count / 8 - position / 8 + 1;
        u.closed_kind  = (rows > 1) ? CLOSED_ADD_BORROW : CLOSED_ADD;
        u.closed_bound = CLOSED_SEARCH + 2 * moved + 1 + 3 * rows + 1;
      end else begin
        moved          = s.count - 1 - position;
        rows           = (s.count - 1) / 8 - position / 8 + 1;
        u.closed_kind  = (moved == 0) ? CLOSED_RELEASE_LAST : CLOSED_RELEASE;
        u.closed_bound = CLOSED_SEARCH + 2 * moved + 3 * rows + 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Update accepted on the update port
    // ------------------------------------------------------------------------
    function update_t accept_update(logic [127:0] word, int cycle, bit quiet);
      update_t        u;
      elm_slice_model s;
      int             perm;
      u.id              = int'(word[13:2]);
      u.opcode          = int'(word[1:0]);
      u.spid            = int'(word[25:14]);
      u.base            = int'(word[47:26]);
      u.last            = int'(word[69:48]);
      u.handle          = int'(word[83:72]);
      perm              = int'(word[71:70]);
      u.slice           = slice_of(u.spid);
      u.accept_edge     = cycle;
      u.gen_at_accept   = gen;
      u.add_number        = 0;
      u.change_index    = -1;
      u.full_or_overlap = 0;
      u.quiet_accept    = quiet;
      u.closed_kind     = CLOSED_NONE;
      u.closed_bound    = 0;
      u.malformed       = (word[127:84] != '0) || (u.opcode >= 2) || (u.last < u.base) ||
                          (u.opcode == OP_ADD && perm == 0);
      s = slices[u.slice];

      if (u.malformed) begin
        u.status   = UPD_MALFORMED;
        error_bits = error_bits | ERR_MALFORMED;
      end else if (u.opcode == OP_ADD) begin
        bit overlap;
        bit full;
        overlap = s.overlaps(u.spid, u.base, u.last);
        full    = (s.count >= SLICE_CAPACITY);
        closed_time(u, s, !overlap && !full);
        if (overlap) begin
          u.status          = UPD_OVERLAP;
          u.full_or_overlap = full;
        end else if (full) begin
          u.status = UPD_FULL;
        end else begin
          extent_t e;
          change_t c;
          e.spid     = u.spid;
          e.base     = u.base;
          e.last     = u.last;
          e.perm     = perm;
          e.handle   = u.handle;
          e.add_number = s.add_number;
          s.extents[u.spid].push_back(e);
          c.index  = s.log_length;
          c.is_add = 1;
          c.base   = u.base;
          c.last   = u.last;
          c.perm   = perm;
          s.changes[u.spid].push_back(c);
          u.add_number     = s.add_number;
          u.change_index = s.log_length;
          s.add_number     = (s.add_number + 1) % 64;
          s.count        = s.count + 1;
          s.log_length   = s.log_length + 1;
          u.status       = UPD_DONE;
        end
      end else begin
        int slot;
        slot = s.find(u.spid, u.base, u.last, u.handle);
        closed_time(u, s, slot >= 0);
        if (slot < 0) begin
          u.status = UPD_NOT_FOUND;
        end else begin
          change_t c;
          u.add_number = s.extents[u.spid][slot].add_number;
          s.extents[u.spid].delete(slot);
          c.index  = s.log_length;
          c.is_add = 0;
          c.base   = u.base;
          c.last   = u.last;
          c.perm   = 0;
          s.changes[u.spid].push_back(c);
          u.change_index    = s.log_length;
          s.count           = s.count - 1;
          s.log_length      = s.log_length + 1;
          u.status          = UPD_DONE;
          releases_accepted = releases_accepted + 1;
        end
      end

      if (!u.malformed) begin
        s.last_status        = u.status;
        s.last_status_either = u.full_or_overlap;
        if (u.opcode == OP_RELEASE)
          release_order.push_back(u.id);
      end
      checks.record("update_id_unique", !pending.exists(u.id),
                    $sformatf("edge %0d: update ID %0d reused while pending", cycle, u.id));
      pending[u.id] = u;
      return u;
    endfunction

    // ------------------------------------------------------------------------
    // Lookup response
    // ------------------------------------------------------------------------
    function void judge_lookup(lookup_t l, int status, int abs_gen, int cycle);
      elm_slice_model s;
      int             low;
      int             high;
      int             newest;
      string          allowed;
      int             from_k[$];
      int             to_k[$];
      int             state[$];
      int             perms[$];
      bit             present;
      int             perm;
      int             from;
      bit             grant;

      s       = slices[l.slice];
      low     = l.visible;
      high    = s.log_length;
      newest  = -1;
      allowed = "";
      grant   = (status == RSP_GRANT_READ || status == RSP_GRANT_WRITE);

      present = 0;
      perm    = 0;
      from    = 0;
      if (s.changes.exists(l.spid)) begin
        foreach (s.changes[l.spid][i]) begin
          if (s.changes[l.spid][i].base <= l.block && l.block <= s.changes[l.spid][i].last) begin
            from_k.push_back(from);
            to_k.push_back(s.changes[l.spid][i].index);
            state.push_back(present);
            perms.push_back(perm);
            from    = s.changes[l.spid][i].index + 1;
            present = s.changes[l.spid][i].is_add;
            perm    = s.changes[l.spid][i].perm;
          end
        end
      end
      from_k.push_back(from);
      to_k.push_back(high);
      state.push_back(present);
      perms.push_back(perm);

      foreach (from_k[i]) begin
        int a;
        int b;
        int predicted;
        a = (from_k[i] > low) ? from_k[i] : low;
        b = (to_k[i] < high) ? to_k[i] : high;
        if (a <= b) begin
          predicted  = lookup_status(l.opcode, state[i], perms[i]);
          allowed = $sformatf("%s %0d", allowed, predicted);
          if (predicted == status)
            newest = b;
        end
      end

      checks.record("lookup_status", newest >= 0,
                    $sformatf("edge %0d lane %0d tag %03h spid %03h block %06h opcode %0d: status %0d, allowed%s",
                              cycle, l.lane, l.tag, l.spid, l.block, l.opcode, status, allowed));

      s.lookups = s.lookups + 1;
      if (grant) begin
        s.grants = s.grants + 1;
        grants_by_gen[abs_gen] = (grants_by_gen.exists(abs_gen) ? grants_by_gen[abs_gen] : 0) + 1;
        checks.record("grant_counter_range", outstanding(abs_gen) <= COUNTER_MAX,
                      $sformatf("edge %0d: %0d grants outstanding on generation %0d",
                                cycle, outstanding(abs_gen), abs_gen % GEN_MODULO));
      end else begin
        s.denials = s.denials + 1;
      end

      if (newest >= 0 && newest < high && l.opcode < 2) begin
        stale_t st;
        foreach (s.releases[r])
          check_stale_against(s.releases[r], l.spid, l.block, abs_gen, l.sample_edge, newest, grant, cycle);
        st.spid        = l.spid;
        st.block       = l.block;
        st.gen         = abs_gen;
        st.sample_edge = l.sample_edge;
        st.newest      = newest;
        st.grant       = grant;
        s.stale.push_back(st);
      end
    endfunction

    function void check_stale_against(done_release_t r, int spid, int block, int abs_gen,
                                      int sample_edge, int newest, bit grant, int cycle);
      if (spid != r.spid || block < r.base || block > r.last || newest >= r.index + 1)
        return;
      if (grant && abs_gen > r.drained) begin
        released_grants = released_grants + 1;
        checks.record("released_grant", 0,
                      $sformatf("edge %0d: spid %03h block %06h granted with generation %0d after its release drained %0d",
                                cycle, spid, block, abs_gen % GEN_MODULO, r.drained % GEN_MODULO));
      end
      checks.record("release_visible", sample_edge <= r.visible_edge,
                    $sformatf("edge %0d: lookup sampled at cycle %0d saw extent [%06h,%06h] of spid %03h released at cycle %0d",
                              cycle, sample_edge, r.base, r.last, spid, r.visible_edge));
    endfunction

    // ------------------------------------------------------------------------
    // Update response
    // ------------------------------------------------------------------------
    function void update_response(logic [31:0] word, int cycle);
      update_t u;
      int      id;
      int      status;
      int      opcode;
      int      record_gen;
      int      gen9;
      bit      success;
      int      expect_record;

      id         = int'(word[11:0]);
      status     = int'(word[14:12]);
      opcode     = int'(word[16:15]);
      record_gen = int'(word[22:17]);
      gen9       = int'(word[31:23]);

      checks.record("update_response_expected", pending.exists(id),
                    $sformatf("edge %0d: response for update ID %0d, which is not pending", cycle, id));
      if (!pending.exists(id))
        return;
      u = pending[id];
      pending.delete(id);

      checks.record("update_opcode", opcode == u.opcode,
                    $sformatf("edge %0d update %0d: opcode %0d, expected %0d", cycle, id, opcode, u.opcode));
      checks.record("update_status",
                    status == u.status || (u.full_or_overlap && (status == UPD_OVERLAP || status == UPD_FULL)),
                    $sformatf("edge %0d update %0d (op %0d spid %03h [%06h,%06h] slice %0d): status %0d, expected %0d",
                              cycle, id, u.opcode, u.spid, u.base, u.last, u.slice, status, u.status));
      success = (status == UPD_DONE) && (u.status == UPD_DONE) && !u.malformed;

      if (success && number_offset < 0) begin
        if (record_gen == u.add_number % 64)
          number_offset = 0;
        else if (record_gen == (u.add_number + 1) % 64)
          number_offset = 1;
        if (number_offset >= 0)
          $display("NOTE record generation of the first add after reset is %0d", number_offset);
      end
      expect_record = success ? (u.add_number + ((number_offset < 0) ? 0 : number_offset)) % 64 : 0;
      checks.record("update_record_generation", record_gen == expect_record,
                    $sformatf("edge %0d update %0d: record generation %0d, expected %0d",
                              cycle, id, record_gen, expect_record));

      if (u.opcode == OP_RELEASE && !u.malformed)
        foreach (release_order[i])
          if (release_order[i] == id) begin
            release_order.delete(i);
            break;
          end

      if (u.opcode == OP_RELEASE && success) begin
        int            drained;
        int            key;
        int            oldest;
        bit            held;
        string         open;
        done_release_t r;
        elm_slice_model s;

        drained = u.gen_at_accept + gen_forward(u.gen_at_accept, gen9);
        checks.record("release_generation", drained + 1 <= releases_accepted,
                      $sformatf("edge %0d release %0d: drained generation %0d cannot have been current",
                                cycle, id, gen9));
        if (drained + 1 > gen)
          void'(see_generation((drained + 1) % GEN_MODULO, cycle, "release"));

        key = drained * SLICES + u.slice;
        checks.record("drain_order", key > last_drain_key,
                      $sformatf("edge %0d release %0d: generation %0d slice %0d after generation %0d slice %0d",
                                cycle, id, drained % GEN_MODULO, u.slice,
                                (last_drain_key / SLICES) % GEN_MODULO, last_drain_key % SLICES));
        if (drained == last_drain_gen_seen)
          shared_drain_groups = shared_drain_groups + 1;
        last_drain_gen_seen = drained;
        last_drain_key      = key;
        last_done_drain     = drained;
        drain_responses     = drain_responses + 1;

        held   = 1;
        open   = "";
        oldest = (drained > 40) ? drained - 40 : 0;
        for (int h = oldest; h <= drained; h++)
          if (outstanding(h) != 0) begin
            held = 0;
            open = $sformatf("%s gen %0d: %0d", open, h % GEN_MODULO, outstanding(h));
          end
        checks.record("drain_hold", held,
                      $sformatf("edge %0d release %0d drained %0d with grants outstanding:%s",
                                cycle, id, drained % GEN_MODULO, open));

        s                 = slices[u.slice];
        r.index           = u.change_index;
        r.drained         = drained;
        r.visible_edge    = gen_seen_edge.exists(drained + 1) ? gen_seen_edge[drained + 1] : cycle;
        if (r.visible_edge > cycle)
          r.visible_edge = cycle;
        r.spid            = u.spid;
        r.base            = u.base;
        r.last            = u.last;
        foreach (s.stale[i])
          check_stale_against(r, s.stale[i].spid, s.stale[i].block, s.stale[i].gen,
                              s.stale[i].sample_edge, s.stale[i].newest, s.stale[i].grant, cycle);
        s.releases.push_back(r);
        if (s.visible_length < u.change_index + 1)
          s.visible_length = u.change_index + 1;
      end else begin
        if (success && slices[u.slice].visible_length < u.change_index + 1)
          slices[u.slice].visible_length = u.change_index + 1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Completion sampled on one port: liveness and count 0
    // ------------------------------------------------------------------------
    function bit completion_kept(int count, int gen9, output int h);
      int  ahead;
      int  back;
      bit  live;
      bit  unsure;
      bit  shared_pending;

      ahead  = gen_forward(gen, gen9);
      back   = gen_forward(gen9, gen % GEN_MODULO);
      h      = gen - back;
      unsure = 0;
      live   = 0;
      shared_pending = 0;
      foreach (pending[id])
        if (pending[id].opcode == OP_RELEASE && !pending[id].malformed && pending[id].status == UPD_DONE)
          shared_pending = 1;

      if (ahead == 0)
        live = 1;
      else if (ahead <= pending_markers())
        unsure = 1;
      else if (h > last_done_drain && back <= DRAIN_ENTRIES)
        live = 1;
      else if (h == last_done_drain && shared_pending)
        unsure = 1;

      if (unsure) begin
        error_unsure = error_unsure | ERR_NOT_LIVE | ERR_OVERCOUNT | ERR_ZERO;
        return 0;
      end
      if (count == 0) begin
        if (live)
          error_bits = error_bits | ERR_ZERO;
        else
          error_unsure = error_unsure | ERR_ZERO | ERR_NOT_LIVE;
        return 0;
      end
      if (!live) begin
        error_bits = error_bits | ERR_NOT_LIVE;
        return 0;
      end
      return 1;
    endfunction

    // ------------------------------------------------------------------------
    // Completions of one cycle, summed per generation
    // ------------------------------------------------------------------------
    function void completion_cycle(bit valid [4], int count [4], int gen9 [4], int cycle, bit quiet);
      bit kept [4];
      bit taken [4];
      int h [4];
      int sum;

      for (int port = 0; port < 4; port++) begin
        kept[port]  = valid[port] ? completion_kept(count[port], gen9[port], h[port]) : 1'b0;
        taken[port] = 0;
      end

      for (int port = 0; port < 4; port++) begin
        if (!kept[port] || taken[port])
          continue;
        sum = 0;
        for (int other = port; other < 4; other++)
          if (kept[other] && !taken[other] && gen9[other] == gen9[port]) begin
            sum          = sum + count[other];
            taken[other] = 1;
          end
        if (sum > outstanding(h[port])) begin
          if (quiet)
            error_bits = error_bits | ERR_OVERCOUNT;
          else
            error_unsure = error_unsure | ERR_OVERCOUNT;
        end else begin
          retired_by_gen[h[port]] = (retired_by_gen.exists(h[port]) ? retired_by_gen[h[port]] : 0) + sum;
          if (outstanding(h[port]) == 0)
            zero_edge[h[port]] = cycle;
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Register values at rest
    // ------------------------------------------------------------------------
    function int drain_register();
      int credits_used;
      int entries;
      credits_used = (release_order.size() < DRAIN_ENTRIES) ? release_order.size() : DRAIN_ENTRIES;
      entries      = 0;
      foreach (release_order[i])
        if (i < DRAIN_ENTRIES && drain_waiting(release_order[i]))
          entries = entries + 1;
      return entries | ((DRAIN_ENTRIES - credits_used) << 5);
    endfunction

    function int top_register(int address);
      case (address)
        0:       return TOP_ID;
        1:       return gen % GEN_MODULO;
        2:       return drain_register();
        3:       return error_bits;
        4:       return current_outstanding() & 32'hFFFF;
        default: return 0;
      endcase
    endfunction

    function int slice_register(int slice, int address);
      elm_slice_model s;
      s = slices[slice];
      case (address)
        0:       return SLICE_ID;
        1:       return s.lookups;
        2:       return s.grants;
        3:       return s.denials;
        4:       return s.count | (s.last_status << 11);
        default: return 0;
      endcase
    endfunction
  endclass

endpackage
