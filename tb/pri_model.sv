// ---------------------------------------------------------------------------
// pri_model.sv   Transaction-level reference model and checkers
// ---------------------------------------------------------------------------

package pri_model_pkg;

  import pri_pkg::*;

  typedef class pri_group;

  localparam int ENGINE_LIMIT   = 120;
  localparam int GLOBAL_STREAMS = CLUSTERS * ENGINES * STREAMS;
  localparam int GLOBAL_ENGINES = CLUSTERS * ENGINES;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // Own generator, so that a run repeats exactly whatever the simulator seeds.
  class pri_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Descriptor transaction
  // ---------------------------------------------------------------------------
  class pri_fault;
    int unsigned id;
    int unsigned origin;
    int          cluster;
    int          engine;
    int          stream;
    bit          parked;
    bit          refault;
    bit          probe;
    bit          offer_in_reset;
    int          depth;
    bit [19:0]   pasid;
    bit [35:0]   page;
    bit [2:0]    access;
    bit [95:0]   descriptor;
    int          not_before;
    int          accept_cycle;
    int          port_sequence;
    pri_fault    previous;
    pri_group    group;
    bit          replayed;
    int          replay_cycle;
    bit [3:0]    code;
    bit [35:0]   replay_page;
    int          gate_cycle;

    function new();
      not_before   = 0;
      accept_cycle = -1;
      replay_cycle = -1;
      gate_cycle   = 0;
      previous     = null;
      group        = null;
    endfunction

    function int global_stream();
      return cluster * 16 + engine * 4 + stream;
    endfunction

    function int global_engine();
      return cluster * 4 + engine;
    endfunction

    function bit [KEY_W-1:0] key();
      return {pasid, page};
    endfunction

    function bit [FAULT_W-1:0] word();
      bit [FAULT_W-1:0] value;
      value                                = '0;
      value[FLT_DESC_LSB +: DESC_W]        = descriptor;
      value[FLT_ENGINE_LSB +: 2]           = 2'(engine);
      value[FLT_STREAM_LSB +: 2]           = 2'(stream);
      value[FLT_PASID_LSB +: PASID_W]      = pasid;
      value[FLT_PAGE_LSB +: PAGE_W]        = page;
      value[FLT_ACCESS_LSB +: ACCESS_W]    = access;
      value[FLT_PARKED_BIT]                = parked;
      return value;
    endfunction

    function string name();
      return $sformatf("desc %0d (cluster %0d engine %0d stream %0d %s page %h pasid %h accepted %0d)",
                       id, cluster, engine, stream, parked ? "parked" : "fault", page, pasid,
                       accept_cycle);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Page request group, as seen at the Page Request port
  // ---------------------------------------------------------------------------
  class pri_group;
    int unsigned serial;
    bit [7:0]    index;
    bit [19:0]   pasid;
    bit [35:0]   page;
    bit [2:0]    access;
    int          request_cycle;
    bit          answered;
    int          response_cycle;
    bit [3:0]    code;
    pri_fault    members[$];

    function new();
      answered       = 0;
      response_cycle = -1;
    endfunction

    function bit [KEY_W-1:0] key();
      return {pasid, page};
    endfunction

    function string name();
      return $sformatf("group %0d of page %h pasid %h index %0d (requested %0d, answered %0d code %0d)",
                       serial, page, pasid, index, request_cycle, response_cycle, code);
    endfunction
  endclass

  // Groups and faults of one {PASID, page} key
  class pri_key_state;
    pri_group groups[$];
    pri_fault placed[int][$];
    int       faults;
    int       unplaced;

    function new();
      faults   = 0;
      unplaced = 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Reference model and checkers
  // ---------------------------------------------------------------------------
  class pri_model;
    int           errors;
    int           reports;
    int           cycle;
    pri_fault     expected[GLOBAL_STREAMS][$];
    pri_fault     last_fault[GLOBAL_STREAMS];
    pri_fault     hold_mark[GLOBAL_STREAMS];
    pri_key_state keys[bit [KEY_W-1:0]];
    pri_group     open_index[int];
    pri_group     stale[$];
    pri_group     all_groups[$];
    int           port_accepts[CLUSTERS][$];
    int           engine_outstanding[GLOBAL_ENGINES];
    int           engine_reserved[GLOBAL_ENGINES];
    int           stream_outstanding[GLOBAL_STREAMS];
    int           unexpected;
    int           accepted_total;
    int           replayed_total;
    int           requests_total;
    int           responses_total;
    int           ambiguous_total;
    int           error_replays;
    int           released_joins;
    bit           index_order;
    int           last_index;
    int           engine_limit;

    function new();
      errors       = 0;
      reports      = 0;
      cycle        = 0;
      index_order  = 0;
      last_index   = -1;
      engine_limit = ENGINE_LIMIT;
      clear();
    endfunction

    function void error(string message);
      errors++;
      if (reports < 40) begin
        reports++;
        $display("ERROR cycle %0d: %s", cycle, message);
      end
    endfunction

    // Clock-domain reset: the block drops every descriptor and group
    function void clear();
      foreach (expected[s]) begin
        expected[s].delete();
        last_fault[s]         = null;
        hold_mark[s]          = null;
        stream_outstanding[s] = 0;
      end
      foreach (engine_outstanding[e]) begin
        engine_outstanding[e] = 0;
        engine_reserved[e]    = 0;
      end
      foreach (port_accepts[c])
        port_accepts[c].delete();
      foreach (open_index[i])
        stale.push_back(open_index[i]);
      open_index.delete();
      keys.delete();
      unexpected = 0;
      last_index = -1;
    endfunction

    function pri_key_state key_state(bit [KEY_W-1:0] key);
      if (!keys.exists(key))
        keys[key] = new();
      return keys[key];
    endfunction

    // -------------------------------------------------------------------------
    // Engine port rules
    // -------------------------------------------------------------------------
    // 0: wait, 1: send, 2: the engine runs it itself (a parked descriptor of an idle stream)
    function int may_send(pri_fault fault);
      int engine;
      int stream;
      engine = fault.global_engine();
      stream = fault.global_stream();
      if (fault.refault)
        return 1;
      if (hold_mark[stream] != null)
        return 0;
      if (engine_outstanding[engine] + engine_reserved[engine] + 1 > engine_limit)
        return 0;
      if (fault.parked && stream_outstanding[stream] == 0)
        return 2;
      return 1;
    endfunction

    // A replayed descriptor that faults again stays counted until it is sent again
    function void reserve_refault(pri_fault fault);
      engine_reserved[fault.global_engine()]++;
      hold_mark[fault.global_stream()] = fault;
    endfunction

    function int stored(int stream);
      return expected[stream].size();
    endfunction

    function bit idle();
      foreach (expected[s])
        if (expected[s].size() != 0)
          return 0;
      return open_index.size() == 0;
    endfunction

    // -------------------------------------------------------------------------
    // Fault port transfer
    // -------------------------------------------------------------------------
    function void fault_accepted(pri_fault fault);
      int           stream;
      int           engine;
      pri_key_state state;
      stream             = fault.global_stream();
      engine             = fault.global_engine();
      fault.accept_cycle  = cycle;
      fault.port_sequence = port_accepts[fault.cluster].size();
      port_accepts[fault.cluster].push_back(cycle);
      fault.previous      = last_fault[stream];
      last_fault[stream] = fault;
      expected[stream].push_back(fault);
      stream_outstanding[stream]++;
      engine_outstanding[engine]++;
      if (fault.refault && engine_reserved[engine] > 0)
        engine_reserved[engine]--;
      if (engine_outstanding[engine] + engine_reserved[engine] > engine_limit)
        error($sformatf("bench broke the %0d-descriptor rule on engine %0d", engine_limit, engine));
      if (!fault.parked) begin
        state = key_state(fault.key());
        state.faults++;
        state.unplaced++;
      end
      accepted_total++;
    endfunction

    // -------------------------------------------------------------------------
    // Page Request port transfer
    // -------------------------------------------------------------------------
    function pri_group request_seen(bit [REQUEST_W-1:0] word);
      pri_group     group;
      pri_key_state state;
      bit [8:0]     index;
      index = word[REQ_INDEX_LSB +: 9];
      group = new();
      group.index         = index[7:0];
      group.pasid         = word[REQ_PASID_LSB +: PASID_W];
      group.page          = word[REQ_PAGE_LSB +: PAGE_W];
      group.access        = {word[REQ_EXECUTE_BIT], word[REQ_WRITE_BIT], word[REQ_READ_BIT]};
      group.request_cycle = cycle;
      if (word[REQ_LAST_BIT] !== 1'b1)
        error($sformatf("Page Request index %0d without last", index));
      if (index[8] !== 1'b0)
        error($sformatf("Page Request index %0d above 255", index));
      if (word[REQ_PRIV_BIT] !== 1'b0 || word[REQ_PASID_EN_BIT] !== 1'b1)
        error($sformatf("Page Request index %0d privileged %b PASID present %b", index,
                        word[REQ_PRIV_BIT], word[REQ_PASID_EN_BIT]));
      if (word[REQ_PAGE_LSB + PAGE_W +: 16] !== 16'h0 || word[REQUEST_W-1:87] !== '0)
        error($sformatf("Page Request index %0d with address bits 63:48 or reserved bits set", index));
      if (group.access == 3'b000)
        error($sformatf("Page Request index %0d with no access type", index));
      if (open_index.exists(int'(group.index)))
        error($sformatf("PRG index %0d reused while %s is open", group.index,
                        open_index[int'(group.index)].name()));
      state = key_state(group.key());
      if (state.groups.size() != 0 && !state.groups[$].answered)
        error($sformatf("second open group on one page: %s while %s is unanswered",
                        group.name(), state.groups[$].name()));
      if (state.faults <= state.groups.size())
        error($sformatf("Page Request for page %h pasid %h with no fault left to cover",
                        group.page, group.pasid));
      // With every other index free, the allocator takes the one after the last allocated
      if (index_order && last_index >= 0 && int'(group.index) != (last_index + 1) % PRG_INDICES)
        error($sformatf("PRG index %0d allocated after index %0d, %0d expected", group.index, last_index,
                        (last_index + 1) % PRG_INDICES));
      last_index   = int'(group.index);
      group.serial = state.groups.size();
      state.groups.push_back(group);
      open_index[int'(group.index)] = group;
      all_groups.push_back(group);
      requests_total++;
      return group;
    endfunction

    // -------------------------------------------------------------------------
    // PRG Response port transfer
    // -------------------------------------------------------------------------
    function pri_group response_sent(bit [RESPONSE_W-1:0] word);
      bit [8:0]  index;
      bit [3:0]  code;
      bit [19:0] pasid;
      pri_group  group;
      index = word[RSP_INDEX_LSB +: RSP_INDEX_W];
      code  = word[RSP_CODE_LSB +: CODE_W];
      pasid = word[RSP_PASID_LSB +: PASID_W];
      responses_total++;
      if (index[8] == 1'b0 && open_index.exists(int'(index[7:0]))) begin
        group = open_index[int'(index[7:0])];
        if (group.pasid == pasid) begin
          group.answered       = 1;
          group.response_cycle = cycle;
          group.code           = code;
          open_index.delete(int'(index[7:0]));
          return group;
        end
      end
      if (unexpected < 65535)
        unexpected++;
      return null;
    endfunction

    // -------------------------------------------------------------------------
    // Replay port transfer
    // -------------------------------------------------------------------------
    function pri_fault replay_seen(int cluster, bit [REPLAY_W-1:0] word);
      bit [95:0]    descriptor;
      int           engine;
      int           stream;
      int           global;
      bit           error_bit;
      bit [3:0]     code;
      bit [35:0]    page;
      bit [2:0]     access;
      pri_fault     fault;
      int           found;
      descriptor = word[RPL_DESC_LSB +: DESC_W];
      engine     = int'(word[RPL_ENGINE_LSB +: 2]);
      stream     = int'(word[RPL_STREAM_LSB +: 2]);
      error_bit  = word[RPL_ERROR_BIT];
      code       = word[RPL_CODE_LSB +: CODE_W];
      page       = word[RPL_PAGE_LSB +: PAGE_W];
      access     = word[RPL_ACCESS_LSB +: ACCESS_W];
      global     = cluster * 16 + engine * 4 + stream;
      found      = -1;
      for (int k = 0; k < expected[global].size(); k++)
        if (found < 0 && expected[global][k].descriptor == descriptor)
          found = k;
      if (found < 0) begin
        for (int s = 0; s < GLOBAL_STREAMS; s++)
          for (int k = 0; k < expected[s].size(); k++)
            if (expected[s][k].descriptor == descriptor)
              error($sformatf("replay on cluster %0d engine %0d stream %0d carries %s",
                              cluster, engine, stream, expected[s][k].name()));
        error($sformatf("replay of descriptor %h on cluster %0d engine %0d stream %0d: not stored",
                        descriptor, cluster, engine, stream));
        return null;
      end
      fault = expected[global][found];
      if (found != 0)
        error($sformatf("replay out of order: %s before %s", fault.name(), expected[global][0].name()));
      expected[global].delete(found);
      stream_outstanding[global]--;
      engine_outstanding[fault.global_engine()]--;
      if (hold_mark[global] == fault)
        hold_mark[global] = null;
      replayed_total++;

      if (access != fault.access)
        error($sformatf("replay of %s with access %b", fault.name(), access));
      if (error_bit != (code != 0))
        error($sformatf("replay of %s with error %b and code %0d", fault.name(), error_bit, code));
      if (code != 0)
        error_replays++;

      fault.replayed     = 1;
      fault.replay_cycle = cycle;
      fault.code         = code;
      fault.replay_page  = page;
      if (fault.parked)
        check_parked(fault, page, code);
      else
        place_fault(fault, page, code);
      return fault;
    endfunction

    // A parked descriptor follows its stream's tail run, or its own page in an empty stream
    function void check_parked(pri_fault fault, bit [35:0] page, bit [3:0] code);
      pri_fault previous;
      int       latest;
      previous = fault.previous;
      if (previous == null) begin
        fault.gate_cycle = 0;
        if (code != 0 || page != fault.page)
          error($sformatf("replay of %s in an empty stream with code %0d page %h", fault.name(), code,
                          page));
        return;
      end
      if (!previous.replayed)
        return;
      fault.gate_cycle = previous.gate_cycle;
      if (code != previous.code)
        error($sformatf("replay of %s with code %0d, its run has code %0d", fault.name(), code,
                        previous.code));
      // The intake holds four descriptors, so this one was resolved by the time the fourth after it was
      // accepted. A run answered later than that was still listed when the descriptor was written.
      latest = -1;
      if (fault.port_sequence + INTAKE_DEPTH < port_accepts[fault.cluster].size())
        latest = port_accepts[fault.cluster][fault.port_sequence + INTAKE_DEPTH];
      if (latest >= 0 && previous.gate_cycle > latest + 2) begin
        if (page != previous.replay_page)
          error($sformatf("replay of %s with page %h, its run has page %h", fault.name(), page,
                          previous.replay_page));
      end
      else if (page != previous.replay_page && page != fault.page)
        error($sformatf("replay of %s with page %h, neither its run's %h nor its own", fault.name(),
                        page, previous.replay_page));
    endfunction

    // Find the group of a fault: plausible by timing, answered before the replay, same code
    function void place_fault(pri_fault fault, bit [35:0] page, bit [3:0] code);
      pri_key_state state;
      pri_group     group;
      pri_group     match;
      int           hits;
      int           early;
      bit           plausible;
      int           gate;
      if (page != fault.page)
        error($sformatf("replay of %s with page %h", fault.name(), page));
      state   = key_state(fault.key());
      hits = 0;
      early   = 0;
      gate    = 0;
      match   = null;
      // Groups are requested in order, so the scan from the newest stops at the
      // first group whose successor was requested by the fault's transfer
      for (int j = state.groups.size() - 1; j >= 0; j--) begin
        group     = state.groups[j];
        plausible = 1;
        if (j + 1 < state.groups.size() && state.groups[j+1].request_cycle <= fault.accept_cycle)
          break;
        if (j > 0 && state.groups[j-1].response_cycle >= fault.accept_cycle)
          plausible = 0;
        if (!plausible)
          continue;
        if (!group.answered || group.response_cycle >= cycle) begin
          early++;
          continue;
        end
        if (group.code != code)
          continue;
        if (hits == 0 || group.response_cycle < gate)
          gate = group.response_cycle;
        hits++;
        match = group;
      end
      fault.gate_cycle = gate;
      if (hits == 0) begin
        if (early != 0)
          error($sformatf("replay of %s before its group was answered", fault.name()));
        else
          error($sformatf("replay of %s with code %0d fits no group of its page", fault.name(), code));
        return;
      end
      if (hits > 1) begin
        ambiguous_total++;
        return;
      end
      state.unplaced--;
      fault.group = match;
      match.members.push_back(fault);
      if (fault.accept_cycle > match.response_cycle)
        released_joins++;
      // Placed faults by transfer cycle
      for (int t = fault.accept_cycle - 1; t <= fault.accept_cycle + 1; t++)
        if (state.placed.exists(t))
          foreach (state.placed[t][k])
            if (state.placed[t][k].group != match)
              error($sformatf("faults in consecutive cycles split: %s in %s, %s in %s", fault.name(),
                              match.name(), state.placed[t][k].name(), state.placed[t][k].group.name()));
      state.placed[fault.accept_cycle].push_back(fault);
    endfunction

    // -------------------------------------------------------------------------
    // End of a run
    // -------------------------------------------------------------------------
    function void final_check();
      bit [2:0] union_access;
      bit       covered;
      int       missing;
      missing = 0;
      for (int s = 0; s < GLOBAL_STREAMS; s++)
        for (int k = 0; k < expected[s].size(); k++) begin
          missing++;
          if (missing <= 8)
            error($sformatf("never replayed: %s", expected[s][k].name()));
        end
      if (missing > 8)
        error($sformatf("%0d descriptors never replayed in all", missing));
      foreach (open_index[i])
        error($sformatf("never answered: %s", open_index[i].name()));
      foreach (keys[key]) begin
        pri_key_state state;
        state = keys[key];
        if (state.unplaced != 0)
          continue;
        for (int j = 0; j < state.groups.size(); j++) begin
          pri_group group;
          group = state.groups[j];
          if (group.members.size() == 0) begin
            error($sformatf("%s covers no fault", group.name()));
            continue;
          end
          union_access = 3'b000;
          covered      = 0;
          foreach (group.members[m]) begin
            union_access = union_access | group.members[m].access;
            if ((group.members[m].access & ~group.access) == 3'b000)
              covered = 1;
          end
          if ((group.access & ~union_access) != 3'b000 || !covered)
            error($sformatf("%s requests access %b, its faults have %b", group.name(), group.access,
                            union_access));
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Fault port driver of one cluster: one queue per engine stream
  // ---------------------------------------------------------------------------
  class pri_port_driver;
    pri_fault queue[16][$];
    pri_fault presenting;
    int       next_stream;
    int       dropped;

    function new();
      presenting  = null;
      next_stream = 0;
      dropped     = 0;
    endfunction

    function void flush();
      foreach (queue[s])
        queue[s].delete();
      presenting = null;
    endfunction

    function int queued();
      int total;
      total = (presenting != null) ? 1 : 0;
      foreach (queue[s])
        total += queue[s].size();
      return total;
    endfunction

    function int queued_stream(int local_stream);
      int total;
      total = queue[local_stream].size();
      if (presenting != null && presenting.engine * 4 + presenting.stream == local_stream)
        total++;
      return total;
    endfunction

    // Next descriptor to offer for the transfer at edge `edge_cycle`
    function pri_fault pick(pri_model model, int     edge_cycle, bit in_reset);
      int       local_stream;
      int       verdict;
      pri_fault fault;
      if (presenting != null)
        return presenting;
      for (int k = 0; k < 16; k++) begin
        local_stream = (next_stream + k) % 16;
        while (queue[local_stream].size() != 0) begin
          fault = queue[local_stream][0];
          if (fault.not_before > edge_cycle || (in_reset && !fault.offer_in_reset))
            break;
          verdict = model.may_send(fault);
          if (verdict == 2) begin
            void'(queue[local_stream].pop_front());
            dropped++;
            continue;
          end
          if (verdict == 1) begin
            presenting  = queue[local_stream].pop_front();
            next_stream = (local_stream + 1) % 16;
            return presenting;
          end
          break;
        end
      end
      return null;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // PCIe host: answers Page Requests after a delay
  // ---------------------------------------------------------------------------
  class pri_response;
    bit [RESPONSE_W-1:0] word;
    int                  due;
    bit                  probe;
    bit                  offer_in_reset;
  endclass

  class pri_host;
    localparam int CODE_SUCCESS = 0;
    localparam int CODE_BY_PAGE = 1;
    localparam int CODE_RANDOM  = 2;

    pri_response pending[$];
    pri_response offered;
    pri_group    held[$];
    pri_random   random;
    bit          hold;
    bit          hold_one;
    bit [35:0]   hold_page;
    int          delay_min;
    int          delay_max;
    int          code_mode;
    int          fail_percent;
    int          duplicate_percent;
    int          duplicates;

    function new(pri_random source);
      random            = source;
      hold              = 0;
      hold_one          = 0;
      hold_page         = '0;
      delay_min         = 4;
      delay_max         = 20;
      code_mode         = CODE_SUCCESS;
      fail_percent      = 0;
      duplicate_percent = 0;
      duplicates        = 0;
      offered           = null;
    endfunction

    function bit [3:0] choose_code(pri_group group);
      case (code_mode)
        CODE_BY_PAGE: return 4'(group.page[3:0] + 4'(group.serial));
        CODE_RANDOM: begin
          if (!random.chance(fail_percent))
            return 4'd0;
          case (random.range(0, 2))
            0:       return 4'd1;
            1:       return 4'd15;
            default: return 4'(random.range(2, 14));
          endcase
        end
        default: return 4'd0;
      endcase
    endfunction

    function bit [RESPONSE_W-1:0] response_word(bit [8:0] index, bit [3:0] code, bit [19:0] pasid);
      bit [RESPONSE_W-1:0] word;
      word                                = {random.next(), random.next()};
      word[RSP_INDEX_LSB +: RSP_INDEX_W]  = index;
      word[RSP_CODE_LSB +: CODE_W]        = code;
      word[RSP_PASID_LSB +: PASID_W]      = pasid;
      return word;
    endfunction

    function void insert(pri_response response);
      int place;
      place = pending.size();
      foreach (pending[k])
        if (place == pending.size() && pending[k].due > response.due)
          place = k;
      pending.insert(place, response);
    endfunction

    function pri_response inject(bit [RESPONSE_W-1:0] word, int     due);
      pri_response response;
      response                = new();
      response.word           = word;
      response.due            = due;
      response.probe          = 0;
      response.offer_in_reset = 0;
      insert(response);
      return response;
    endfunction

    function pri_response answer(pri_group group, int     due, int code);
      pri_response response;
      bit [3:0]    chosen;
      chosen   = (code < 0) ? choose_code(group) : 4'(code);
      response = inject(response_word({1'b0, group.index}, chosen, group.pasid), due);
      if (duplicate_percent != 0 && random.chance(duplicate_percent)) begin
        void'(inject(response.word, due + random.range(1, 24)));
        duplicates++;
      end
      return response;
    endfunction

    function void on_request(pri_group group, int     cycle);
      if (hold || (hold_one && group.page == hold_page))
        held.push_back(group);
      else
        void'(answer(group, cycle + random.range(delay_min, delay_max), -1));
    endfunction

    function void release_held(int     cycle, int spacing);
      foreach (held[k])
        void'(answer(held[k], cycle + k * spacing, -1));
      held.delete();
    endfunction

    // Response on the port for the transfer at edge `edge_cycle`, kept until it is taken
    function bit offer(int edge_cycle, bit in_reset);
      if (offered == null && pending.size() != 0 && pending[0].due <= edge_cycle &&
          (!in_reset || pending[0].offer_in_reset))
        offered = pending.pop_front();
      return offered != null;
    endfunction

    function bit [RESPONSE_W-1:0] offered_word();
      return (offered != null) ? offered.word : {random.next(), random.next()};
    endfunction

    function bit taken();
      bit probe;
      probe   = (offered != null) && offered.probe;
      offered = null;
      return probe;
    endfunction

    function bit busy();
      return pending.size() != 0 || held.size() != 0 || offered != null;
    endfunction

    function void flush();
      pending.delete();
      held.delete();
      offered = null;
    endfunction
  endclass

endpackage
