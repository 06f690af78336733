// ============================================================================
// elm_stimulus.sv : hosts, keys and updates for the testbench
// ============================================================================

package elm_stimulus_pkg;
  import elm_ref_pkg::*;

  class elm_stimulus;
    elm_ref_model model;
    int           hosts [SLICES][$];

    function new(elm_ref_model reference);
      model = reference;
    endfunction

    function int random_range(int low, int high);
      return low + int'($urandom % (high - low + 1));
    endfunction

    function void forget_hosts();
      foreach (hosts[s])
        hosts[s].delete();
    endfunction

    // ------------------------------------------------------------------------
    // Hosts
    // ------------------------------------------------------------------------
    function int spid_for_slice(int slice);
      int r;
      int low;
      r   = int'($urandom % 4096);
      low = slice ^ ((r >> 3) & 7) ^ ((r >> 6) & 7) ^ ((r >> 9) & 7);
      return (r & 32'hFF8) | low;
    endfunction

    function void add_hosts(int per_slice);
      for (int s = 0; s < SLICES; s++)
        while (hosts[s].size() < per_slice) begin
          int spid;
          bit fresh;
          spid  = spid_for_slice(s);
          fresh = (spid != 12'hFFF);
          foreach (hosts[s][i])
            if (hosts[s][i] == spid)
              fresh = 0;
          if (fresh)
            hosts[s].push_back(spid);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Lookup keys
    // ------------------------------------------------------------------------
    function int pick_opcode(int perm);
      int r;
      r = int'($urandom % 100);
      if (r < 4)
        return 2 + int'($urandom % 2);
      if (perm == 1)
        return (r < 85) ? 0 : 1;
      if (perm == 2)
        return (r < 85) ? 1 : 0;
      return int'($urandom % 2);
    endfunction

    // Mostly blocks inside or at the edges of extents, some misses.
    function void pick_key(int slice, output int spid, output int block, output int opcode);
      int             r;
      int             slot;
      elm_slice_model s;
      extent_t        e;
      s      = model.slices[slice];
      r      = int'($urandom % 100);
      spid   = spid_for_slice(slice);
      block  = int'($urandom % 32'h40_0000);
      opcode = pick_opcode(3);
      if (hosts[slice].size() == 0 || r < 8)
        return;
      spid = hosts[slice][$urandom % hosts[slice].size()];
      if (r < 20 || !s.extents.exists(spid) || s.extents[spid].size() == 0)
        return;
      slot = int'($urandom % s.extents[spid].size());
      e    = s.extents[spid][slot];
      case ($urandom % 8)
        0:       block = e.base;
        1:       block = e.last;
        2:       block = e.base - 1;
        3:       block = e.last + 1;
        default: block = e.base + int'($urandom % (e.last - e.base + 1));
      endcase
      block  = block & 32'h3F_FFFF;
      opcode = pick_opcode(e.perm);
    endfunction

    // A key that the newest tree grants.
    function bit grant_key(int slice, output int spid, output int block, output int opcode);
      elm_slice_model s;
      s = model.slices[slice];
      for (int tries = 0; tries < 20; tries++) begin
        extent_t e;
        if (hosts[slice].size() == 0)
          return 0;
        spid = hosts[slice][$urandom % hosts[slice].size()];
        if (s.extents.exists(spid) && s.extents[spid].size() > 0) begin
          e      = s.extents[spid][$urandom % s.extents[spid].size()];
          block  = e.base + int'($urandom % (e.last - e.base + 1));
          opcode = (e.perm & 1) ? 0 : 1;
          return 1;
        end
      end
      return 0;
    endfunction

    // Every extent of a slice in key order, so that list[8*r] is the key of row r
    function void sorted_extents(int slice, ref extent_t list[$]);
      elm_slice_model s;
      s = model.slices[slice];
      list.delete();
      foreach (s.extents[spid])
        foreach (s.extents[spid][i])
          list.push_back(s.extents[spid][i]);
      list.sort() with (longint'(item.spid) * 64'h40_0000 + longint'(item.base));
    endfunction

    // Extents that cover [first, 22'h3F_FFFF] without gaps, with random bases
    function void tile(int first, int count, ref int bases[$], ref int lasts[$]);
      int step;
      step = (32'h40_0000 - first) / count;
      bases.delete();
      lasts.delete();
      bases.push_back(first);
      for (int k = 1; k < count; k++)
        bases.push_back(first + k * step + random_range(0, step / 2));
      for (int k = 0; k < count - 1; k++)
        lasts.push_back(bases[k + 1] - 1);
      lasts.push_back(32'h3F_FFFF);
    endfunction

    // ------------------------------------------------------------------------
    // Updates
    // ------------------------------------------------------------------------
    function logic [127:0] extent_add(int spid, int base, int last, int perm, int handle);
      return update_word(OP_ADD, 0, spid, base, last, perm, handle);
    endfunction

    // The last extent of a host that keeps at least one more.
    function bit release_of(int slice, output logic [127:0] word);
      elm_slice_model s;
      s = model.slices[slice];
      foreach (hosts[slice][h]) begin
        int spid;
        spid = hosts[slice][h];
        if (s.extents.exists(spid) && s.extents[spid].size() > 1) begin
          extent_t e;
          e    = s.extents[spid][$];
          word = update_word(OP_RELEASE, 0, spid, e.base, e.last, 0, e.handle);
          return 1;
        end
      end
      return 0;
    endfunction

    function bit random_update(output logic [127:0] word);
      int s;
      int spid;
      int r;
      s = int'($urandom % SLICES);
      if (hosts[s].size() == 0)
        return 0;
      spid = hosts[s][$urandom % hosts[s].size()];
      r    = int'($urandom % 100);
      if (r < 50) begin
        int base;
        base = int'($urandom % 16) * 32'h4_0000 + 32'h3_0000 + random_range(0, 32'h8000);
        word = update_word(OP_ADD, 0, spid, base, base + random_range(0, 32'h400),
                           random_range(1, 3), int'($urandom % 4096));
      end else if (r < 90 && model.slices[s].extents.exists(spid) && model.slices[s].extents[spid].size() > 0) begin
        extent_t e;
        e    = model.slices[s].extents[spid][$urandom % model.slices[s].extents[spid].size()];
        word = update_word(OP_RELEASE, 0, spid, e.base, e.last, 0, e.handle);
      end else begin
        word = update_word(OP_RELEASE, 0, spid, 32'h3F_0000, 32'h3F_0010, 0, 5);
      end
      return 1;
    endfunction

    // Non-overlapping extents for every host, spread over the block space.
    function void populate_words(int extents_per_host, int perm_fixed, ref logic [127:0] words[$]);
      for (int j = 0; j < extents_per_host; j++)
        foreach (hosts[0][h])
          for (int s = 0; s < SLICES; s++)
            if (h < hosts[s].size()) begin
              int base;
              int perm;
              base = j * 32'h4_0000 + random_range(0, 32'h2_0000);
              perm = (perm_fixed != 0) ? perm_fixed : random_range(1, 3);
              words.push_back(update_word(OP_ADD, 0, hosts[s][h], base, base + random_range(0, 32'h1000),
                                          perm, int'($urandom % 4096)));
            end
    endfunction
  endclass

endpackage
