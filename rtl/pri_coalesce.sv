// ---------------------------------------------------------------------------
// pri_coalesce.sv   Coalescing table of open faulting pages
// ---------------------------------------------------------------------------

module pri_coalesce
  import pri_pkg::*;
#(
  parameter int COALESCE_ENTRIES = 32
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Cluster lanes
  input  logic                      lane_valid         [CLUSTERS],
  input  logic [KEY_W-1:0]          lane_key           [CLUSTERS],
  input  logic                      lane_parked        [CLUSTERS],
  input  logic [ACCESS_W-1:0]       lane_access        [CLUSTERS],
  input  logic [ENGINE_W-1:0]       lane_engine        [CLUSTERS],
  input  logic [STREAM_W-1:0]       lane_stream        [CLUSTERS],
  input  logic [INFLIGHT_W-1:0]     lane_inflight      [CLUSTERS],
  output logic                      lane_take          [CLUSTERS],

  // Stream flags of each cluster's head fault
  input  logic [RUNS_W-1:0]         head_runs          [CLUSTERS],
  input  logic                      head_tail_valid    [CLUSTERS],
  input  logic                      head_tail_released [CLUSTERS],
  input  logic [TAG_W-1:0]          head_tail_tag      [CLUSTERS],
  input  logic                      head_slot_ok       [CLUSTERS],

  // Resolve result
  output logic                      resolve_ok         [CLUSTERS],
  output logic                      res_valid          [CLUSTERS],
  output logic [TAG_W-1:0]          res_tag            [CLUSTERS],
  output logic                      res_released       [CLUSTERS],
  output logic [CODE_W-1:0]         res_code           [CLUSTERS],

  // Group allocation
  input  logic                      group_ready,
  input  logic [TAG_W-1:0]          group_index,
  input  logic                      request_space,
  output logic                      alloc_valid,
  output logic [TAG_W-1:0]          alloc_index,
  output logic [KEY_W-1:0]          alloc_key,
  output logic [ACCESS_W-1:0]       alloc_access,
  output logic [MASK_W-1:0]         alloc_mask,
  output logic [COUNT_W-1:0]        alloc_count,
  output logic                      index_return_valid,
  output logic [TAG_W-1:0]          index_return,

  // Response lookup
  input  logic                      lookup_valid,
  input  logic [RSP_INDEX_W-1:0]    lookup_index,
  input  logic [PASID_W-1:0]        lookup_pasid,
  input  logic [CODE_W-1:0]         answer_code,
  output logic                      answer_hit,
  output logic [MASK_W-1:0]         answer_mask,
  output logic [COUNT_W-1:0]        answer_count,
  output logic [PAGE_W-1:0]         answer_page,

  output logic [OPEN_GROUPS_W-1:0]  status_open_groups
);

  localparam int ENTRIES   = COALESCE_ENTRIES;
  localparam int PORTS     = CLUSTERS;
  localparam int DEPTH     = RESOLVE_DEPTH;
  localparam int NUMBER_W  = $clog2(ENTRIES);

  // Lowest set bit, with a log-depth prefix OR of the bits below each one
  function automatic logic [ENTRIES-1:0] lowest_set(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] below;
    below = vector << 1;
    for (int shift = 1; shift < ENTRIES; shift = shift * 2) begin
      below = below | (below << shift);
    end
    lowest_set = vector & ~below;
  endfunction

  function automatic logic [NUMBER_W-1:0] entry_number(input logic [ENTRIES-1:0] onehot);
    entry_number = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (onehot[e]) begin
        entry_number = entry_number | NUMBER_W'(e);
      end
    end
  endfunction

  function automatic logic [ENTRIES-1:0] entry_onehot(input logic [NUMBER_W-1:0] number);
    entry_onehot = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_onehot[e] = number == NUMBER_W'(e);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // F1 key registers
  logic [PORTS-1:0]                              f1_valid;
  logic [PORTS-1:0][KEY_W-1:0]                   f1_key;
  logic [PORTS-1:0]                              f1_parked;
  logic [PORTS-1:0][ACCESS_W-1:0]                f1_access;
  logic [PORTS-1:0][ENGINE_W-1:0]                f1_engine;
  logic [PORTS-1:0][STREAM_W-1:0]                f1_stream;

  // F1 compare
  logic [PORTS-1:0][ENTRIES-1:0]                 stored_match;
  logic [PORTS-1:0]                              fresh_match;
  logic [PORTS-1:0]                              compare_hit;
  logic [PORTS-1:0][NUMBER_W-1:0]                compare_number;
  logic [PORTS-1:0][TAG_W-1:0]                   compare_tag;
  logic [PORTS-1:0]                              compare_answered;

  // Resolve queue state
  logic [PORTS-1:0][DEPTH-1:0]                   read_select_q;
  logic [PORTS-1:0][DEPTH-1:0]                   write_select_q;
  logic [PORTS-1:0][DEPTH-1:0]                   next_select;
  logic [PORTS-1:0][DEPTH-1:0]                   slot_valid_q;
  logic [PORTS-1:0][DEPTH-1:0]                   slot_hit_q;
  logic [PORTS-1:0][DEPTH-1:0]                   slot_answered_q;
  logic [PORTS-1:0][DEPTH-1:0]                   slot_counted_q;
  logic [PORTS-1:0][DEPTH-1:0][NUMBER_W-1:0]     slot_number_q;
  logic [PORTS-1:0][DEPTH-1:0][TAG_W-1:0]        slot_tag_q;

  // Resolve queue data banks
  logic [PORTS-1:0][DEPTH-1:0][KEY_W-1:0]        slot_key;
  logic [PORTS-1:0][DEPTH-1:0]                   slot_parked;
  logic [PORTS-1:0][DEPTH-1:0][ACCESS_W-1:0]     slot_access;
  logic [PORTS-1:0][DEPTH-1:0][ENGINE_W-1:0]     slot_engine;
  logic [PORTS-1:0][DEPTH-1:0][STREAM_W-1:0]     slot_stream;

  // Resolve queue events
  logic [PORTS-1:0][DEPTH-1:0]                   slot_write;
  logic [PORTS-1:0][DEPTH-1:0]                   slot_pop;
  logic [PORTS-1:0][DEPTH-1:0]                   slot_convert;
  logic [PORTS-1:0][DEPTH-1:0]                   slot_marked;
  logic [PORTS-1:0][DEPTH-1:0][ENTRIES-1:0]      slot_onehot;

  // Queue head
  logic [PORTS-1:0]                              head_valid;
  logic [PORTS-1:0]                              head_hit;
  logic [PORTS-1:0]                              head_answered;
  logic [PORTS-1:0]                              head_counted;
  logic [PORTS-1:0]                              head_parked;
  logic [PORTS-1:0][NUMBER_W-1:0]                head_number;
  logic [PORTS-1:0][TAG_W-1:0]                   head_tag;
  logic [PORTS-1:0][KEY_W-1:0]                   head_key;
  logic [PORTS-1:0][ACCESS_W-1:0]                head_access;
  logic [PORTS-1:0][ENGINE_W-1:0]                head_engine;
  logic [PORTS-1:0][STREAM_W-1:0]                head_stream;
  logic [PORTS-1:0][CODE_W-1:0]                  head_code;
  logic [PORTS-1:0]                              next_same;

  // Previous resolve of each port
  logic [PORTS-1:0]                              prev_same_q;
  logic [PORTS-1:0]                              prev_new_run_q;
  logic [PORTS-1:0]                              prev_released_q;
  logic [PORTS-1:0][TAG_W-1:0]                   prev_tag_q;

  // Resolve
  logic [PORTS-1:0]                              runs_full;
  logic [PORTS-1:0]                              tail_valid_estimate;
  logic [PORTS-1:0]                              tail_released_estimate;
  logic [PORTS-1:0][TAG_W-1:0]                   tail_tag_estimate;
  logic [PORTS-1:0]                              append_ok;
  logic [PORTS-1:0]                              hit_new_run;
  logic [PORTS-1:0]                              hit_ok;
  logic [PORTS-1:0]                              parked_ok;
  logic [PORTS-1:0]                              miss_ready;
  logic [PORTS-1:0]                              first;
  logic [PORTS-1:0]                              win;
  logic [PORTS-1:0]                              resolve;
  logic [PORTS-1:0]                              new_run;
  logic [PORTS-1:0]                              result_released;
  logic [PORTS-1:0][TAG_W-1:0]                   result_tag;
  logic                                          alloc_ok;
  logic                                          alloc_chance;

  // F4 allocation registers
  logic                                          alloc_q;
  logic [KEY_W-1:0]                              alloc_key_q;
  logic [ACCESS_W-1:0]                           alloc_access_q;
  logic [MASK_W-1:0]                             alloc_mask_q;
  logic [TAG_W-1:0]                              alloc_tag_q;
  logic [ENTRIES-1:0]                            alloc_onehot_q;
  logic [NUMBER_W-1:0]                           alloc_number_q;
  logic [KEY_W-1:0]                              alloc_key_next;
  logic [ACCESS_W-1:0]                           alloc_access_next;
  logic [MASK_W-1:0]                             alloc_mask_next;
  logic                                          alloc_clk;

  // Faults converted at allocation
  logic [PORTS-1:0][DEPTH-1:0]                   convert_q;
  logic                                          settle_q;
  logic [ACCESS_W-1:0]                           convert_access;
  logic [MASK_W-1:0]                             convert_mask;
  logic [COUNT_W-1:0]                            convert_count;
  logic [MASK_W-1:0]                             settle_mask;
  logic [COUNT_W-1:0]                            settle_count;
  logic [ENTRIES-1:0]                            settle_entry;

  // Joins applied one cycle after resolve
  logic [PORTS-1:0][ENTRIES-1:0]                 join_onehot_q;
  logic [PORTS-1:0][ENGINE_W-1:0]                join_engine_q;

  // Entry state
  logic [ENTRIES-1:0]                            valid_q;
  logic [ENTRIES-1:0]                            answered_q;
  logic [ENTRIES-1:0]                            returning_q;
  logic [ENTRIES-1:0]                            r1_match_q;
  logic [ENTRIES-1:0]                            r2_match_q;
  logic [ENTRIES-1:0]                            r3_match_q;
  logic [ENTRIES-1:0][KEY_W-1:0]                 entry_key;
  logic [ENTRIES-1:0][TAG_W-1:0]                 entry_tag;
  logic [ENTRIES-1:0][MASK_W-1:0]                entry_mask;
  logic [ENTRIES-1:0][COUNT_W-1:0]               entry_count;
  logic [ENTRIES-1:0][CODE_W-1:0]                entry_code;

  // Entry events
  logic [ENTRIES-1:0]                            new_entry;
  logic [ENTRIES-1:0]                            joined_entries;
  logic [ENTRIES-1:0]                            pinned;
  logic [ENTRIES-1:0]                            free;
  logic [ENTRIES-1:0]                            lookup_match;
  logic [ENTRIES-1:0]                            mark;
  logic [ENTRIES-1:0]                            allocatable;
  logic [ENTRIES-1:0]                            choice_onehot;
  logic [ENTRIES-1:0]                            choice_onehot_q;
  logic [NUMBER_W-1:0]                           choice_number;
  logic                                          choice_valid_q;
  logic [ENTRIES-1:0]                            return_select;
  logic [TAG_W-1:0]                              return_tag;

  logic                                          index_return_valid_q;
  logic [TAG_W-1:0]                              index_return_q;
  logic [OPEN_GROUPS_W-1:0]                      open_groups_q;
  logic [ENTRIES-1:0]                            stored_equal_alloc;

  // ---------------------------------------------------------------------------
  // F1 key registers
  // ---------------------------------------------------------------------------
  // The resolve queue holds as many faults as the intake, so F1 never waits.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      lane_take[p] = lane_valid[p] & ~rst;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        f1_valid[p] <= 1'b0;
      end else begin
        f1_valid[p] <= lane_take[p];
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_f1
    logic                  f1_clk;
    logic [KEY_W-1:0]      key_q;
    logic                  parked_q;
    logic [ACCESS_W-1:0]   access_q;
    logic [ENGINE_W-1:0]   engine_q;
    logic [STREAM_W-1:0]   stream_q;

    pri_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_take[p]),
      .test_enable (scan_en),
      .gated_clk   (f1_clk)
    );

    always_ff @(posedge f1_clk) begin
      key_q    <= lane_key[p];
      parked_q <= lane_parked[p];
      access_q <= lane_access[p];
      engine_q <= lane_engine[p];
      stream_q <= lane_stream[p];
    end

    assign f1_key[p]    = key_q;
    assign f1_parked[p] = parked_q;
    assign f1_access[p] = access_q;
    assign f1_engine[p] = engine_q;
    assign f1_stream[p] = stream_q;
  end

  // ---------------------------------------------------------------------------
  // F1 compare
  // ---------------------------------------------------------------------------
  // The entry allocated at the last edge is written at this edge and is
  // compared through the F4 register.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        stored_match[p][e] = ~f1_parked[p] & valid_q[e] & (entry_key[e] == f1_key[p]);
      end
      fresh_match[p] = ~f1_parked[p] & alloc_q & (alloc_key_q == f1_key[p]);
    end
  end

  // The entry being written cannot match a stored key, so its compare picks
  // the result last instead of joining the encode. A hit on an entry freed
  // in this cycle is recorded as a miss and opens a new group. At most one
  // entry matches, so the freed test runs beside the encode.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [TAG_W-1:0] stored_tag;
      logic             stored_freed;
      stored_tag   = '0;
      stored_freed = |(stored_match[p] & free);
      for (int e = 0; e < ENTRIES; e++) begin
        stored_tag = stored_tag | ({TAG_W{stored_match[p][e]}} & entry_tag[e]);
      end
      compare_hit[p]      = fresh_match[p] | ((|stored_match[p]) & ~stored_freed);
      compare_answered[p] = ~fresh_match[p] & (|(stored_match[p] & (answered_q | mark)));
      compare_number[p]   = fresh_match[p] ? alloc_number_q : entry_number(stored_match[p]);
      compare_tag[p]      = fresh_match[p] ? alloc_tag_q : stored_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Resolve queue
  // ---------------------------------------------------------------------------
  // A queued miss whose key was allocated at the last edge becomes a hit on
  // the new entry, which it pins from then on.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        slot_write[p][i]   = f1_valid[p] & write_select_q[p][i];
        slot_pop[p][i]     = resolve[p] & read_select_q[p][i];
        slot_convert[p][i] = alloc_q & slot_valid_q[p][i] & ~slot_hit_q[p][i] & ~slot_parked[p][i] & (slot_key[p][i] == alloc_key_q);
        slot_onehot[p][i]  = entry_onehot(slot_number_q[p][i]) & {ENTRIES{slot_valid_q[p][i] & slot_hit_q[p][i]}};
        slot_marked[p][i]  = |(slot_onehot[p][i] & mark);
      end
    end
  end

  // Read and write positions are one-hot and rotate
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      next_select[p] = {read_select_q[p][DEPTH-2:0], read_select_q[p][DEPTH-1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        read_select_q[p]  <= DEPTH'(1);
        write_select_q[p] <= DEPTH'(1);
        slot_valid_q[p]   <= '0;
      end else begin
        if (resolve[p]) begin
          read_select_q[p] <= next_select[p];
        end
        if (f1_valid[p]) begin
          write_select_q[p] <= {write_select_q[p][DEPTH-2:0], write_select_q[p][DEPTH-1]};
        end
        slot_valid_q[p] <= slot_write[p] | (slot_valid_q[p] & ~slot_pop[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (slot_write[p][i]) begin
          slot_hit_q[p][i]      <= compare_hit[p];
          slot_number_q[p][i]   <= compare_number[p];
          slot_tag_q[p][i]      <= compare_tag[p];
          slot_answered_q[p][i] <= compare_answered[p];
          slot_counted_q[p][i]  <= 1'b0;
        end else if (slot_convert[p][i]) begin
          slot_hit_q[p][i]      <= 1'b1;
          slot_number_q[p][i]   <= alloc_number_q;
          slot_tag_q[p][i]      <= alloc_tag_q;
          slot_answered_q[p][i] <= 1'b0;
          slot_counted_q[p][i]  <= 1'b1;
        end else if (slot_marked[p][i]) begin
          slot_answered_q[p][i] <= 1'b1;
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_queue
    for (genvar i = 0; i < DEPTH; i++) begin : g_slot
      logic                  slot_clk;
      logic [KEY_W-1:0]      key_q;
      logic                  parked_q;
      logic [ACCESS_W-1:0]   access_q;
      logic [ENGINE_W-1:0]   engine_q;
      logic [STREAM_W-1:0]   stream_q;

      pri_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_write[p][i]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        key_q    <= f1_key[p];
        parked_q <= f1_parked[p];
        access_q <= f1_access[p];
        engine_q <= f1_engine[p];
        stream_q <= f1_stream[p];
      end

      assign slot_key[p][i]    = key_q;
      assign slot_parked[p][i] = parked_q;
      assign slot_access[p][i] = access_q;
      assign slot_engine[p][i] = engine_q;
      assign slot_stream[p][i] = stream_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue head
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic                  next_valid;
      logic [ENGINE_W-1:0]   next_engine;
      logic [STREAM_W-1:0]   next_stream;
      head_valid[p]    = 1'b0;
      head_hit[p]      = 1'b0;
      head_answered[p] = 1'b0;
      head_counted[p]  = 1'b0;
      head_parked[p]   = 1'b0;
      head_number[p]   = '0;
      head_tag[p]      = '0;
      head_key[p]      = '0;
      head_access[p]   = '0;
      head_engine[p]   = '0;
      head_stream[p]   = '0;
      next_valid       = 1'b0;
      next_engine      = '0;
      next_stream      = '0;
      for (int i = 0; i < DEPTH; i++) begin
        head_valid[p]    = head_valid[p] | (read_select_q[p][i] & slot_valid_q[p][i]);
        head_hit[p]      = head_hit[p] | (read_select_q[p][i] & slot_hit_q[p][i]);
        head_answered[p] = head_answered[p] | (read_select_q[p][i] & slot_answered_q[p][i]);
        head_counted[p]  = head_counted[p] | (read_select_q[p][i] & slot_counted_q[p][i]);
        head_parked[p]   = head_parked[p] | (read_select_q[p][i] & slot_parked[p][i]);
        head_number[p]   = head_number[p] | ({NUMBER_W{read_select_q[p][i]}} & slot_number_q[p][i]);
        head_tag[p]      = head_tag[p] | ({TAG_W{read_select_q[p][i]}} & slot_tag_q[p][i]);
        head_key[p]      = head_key[p] | ({KEY_W{read_select_q[p][i]}} & slot_key[p][i]);
        head_access[p]   = head_access[p] | ({ACCESS_W{read_select_q[p][i]}} & slot_access[p][i]);
        head_engine[p]   = head_engine[p] | ({ENGINE_W{read_select_q[p][i]}} & slot_engine[p][i]);
        head_stream[p]   = head_stream[p] | ({STREAM_W{read_select_q[p][i]}} & slot_stream[p][i]);
        next_valid       = next_valid | (next_select[p][i] & slot_valid_q[p][i]);
        next_engine      = next_engine | ({ENGINE_W{next_select[p][i]}} & slot_engine[p][i]);
        next_stream      = next_stream | ({STREAM_W{next_select[p][i]}} & slot_stream[p][i]);
      end
      if (next_valid) begin
        next_same[p] = (next_engine == head_engine[p]) & (next_stream == head_stream[p]);
      end else begin
        next_same[p] = f1_valid[p] & (f1_engine[p] == head_engine[p]) & (f1_stream[p] == head_stream[p]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [ENTRIES-1:0] select;
      select       = entry_onehot(head_number[p]);
      head_code[p] = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        head_code[p] = head_code[p] | ({CODE_W{select[e]}} & entry_code[e]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // F3 cluster hold
  // ---------------------------------------------------------------------------
  // The cluster flags do not yet show the fault this port resolved at the
  // last edge, so that fault stands in for the tail when it had the same
  // stream.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      runs_full[p]              = head_runs[p][1] | (head_runs[p][0] & prev_same_q[p] & prev_new_run_q[p]);
      tail_valid_estimate[p]    = prev_same_q[p] | head_tail_valid[p];
      tail_released_estimate[p] = prev_same_q[p] ? prev_released_q[p] : head_tail_released[p];
      tail_tag_estimate[p]      = prev_same_q[p] ? prev_tag_q[p] : head_tail_tag[p];
      if (prev_same_q[p]) begin
        append_ok[p] = ~prev_released_q[p] & (head_tag[p] == prev_tag_q[p]);
      end else begin
        append_ok[p] = head_tail_valid[p] & ~head_tail_released[p] & (head_tag[p] == head_tail_tag[p]);
      end
      hit_new_run[p] = head_answered[p] | ~append_ok[p];
    end
  end

  // ---------------------------------------------------------------------------
  // F3 resolve
  // ---------------------------------------------------------------------------
  // One allocation every other cycle, so that the allocation registered at
  // F4 converts every queued miss on its key before another can allocate.
  assign alloc_ok = ~alloc_q & choice_valid_q & group_ready & request_space;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      hit_ok[p]     = head_valid[p] & head_hit[p] & head_slot_ok[p] & ~(hit_new_run[p] & runs_full[p]);
      parked_ok[p]  = head_valid[p] & head_parked[p] & head_slot_ok[p];
      miss_ready[p] = head_valid[p] & ~head_hit[p] & ~head_parked[p] & head_slot_ok[p] & ~runs_full[p];
      first[p]      = miss_ready[p] & ~seen;
      seen          = seen | miss_ready[p];
      win[p]        = first[p] & alloc_ok;
      resolve[p]    = hit_ok[p] | parked_ok[p] | win[p];
      resolve_ok[p] = resolve[p];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      if (head_parked[p]) begin
        result_tag[p]      = tail_tag_estimate[p];
        result_released[p] = ~tail_valid_estimate[p] | tail_released_estimate[p];
        new_run[p]         = ~tail_valid_estimate[p];
      end else if (head_hit[p]) begin
        result_tag[p]      = head_tag[p];
        result_released[p] = head_answered[p];
        new_run[p]         = hit_new_run[p];
      end else begin
        result_tag[p]      = group_index;
        result_released[p] = 1'b0;
        new_run[p]         = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Previous resolve
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        prev_same_q[p] <= 1'b0;
      end else begin
        prev_same_q[p] <= resolve[p] & next_same[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      prev_new_run_q[p]  <= new_run[p];
      prev_released_q[p] <= result_released[p];
      prev_tag_q[p]      <= result_tag[p];
    end
  end

  // ---------------------------------------------------------------------------
  // F4 result registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        res_valid[p] <= 1'b0;
      end else begin
        res_valid[p] <= resolve[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (resolve[p]) begin
        res_tag[p]      <= result_tag[p];
        res_released[p] <= head_hit[p] & head_answered[p];
        res_code[p]     <= {CODE_W{head_hit[p] & head_answered[p]}} & head_code[p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // F4 allocation registers
  // ---------------------------------------------------------------------------
  // The data bank loads whenever an allocation can happen. Its contents
  // count only with alloc_q, and they hold through the following cycle,
  // in which the engine mask and page count settle.
  always_comb begin
    logic any_miss;
    any_miss = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      any_miss = any_miss | (head_valid[p] & ~head_hit[p] & ~head_parked[p]);
    end
    alloc_chance = ~alloc_q & choice_valid_q & any_miss;
  end

  always_comb begin
    alloc_key_next    = '0;
    alloc_access_next = '0;
    alloc_mask_next   = '0;
    for (int p = 0; p < PORTS; p++) begin
      alloc_key_next    = alloc_key_next | ({KEY_W{first[p]}} & head_key[p]);
      alloc_access_next = alloc_access_next | ({ACCESS_W{first[p]}} & head_access[p]);
      alloc_mask_next[p * ENGINES + int'(head_engine[p])] = first[p];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_q <= 1'b0;
    end else begin
      alloc_q <= |win;
    end
  end

  pri_clock_gate u_alloc_gate (
    .clk         (clk),
    .enable      (alloc_chance),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_key_q    <= alloc_key_next;
    alloc_access_q <= alloc_access_next;
    alloc_mask_q   <= alloc_mask_next;
    alloc_tag_q    <= group_index;
    alloc_onehot_q <= choice_onehot_q;
    alloc_number_q <= choice_number;
  end

  assign alloc_valid  = alloc_q;
  assign alloc_index  = alloc_tag_q;
  assign alloc_key    = alloc_key_q;

  // ---------------------------------------------------------------------------
  // Faults converted at allocation
  // ---------------------------------------------------------------------------
  // The request leaves F4 at the edge that ends the conversion compare, so
  // the converted access types are merged in on the way.
  always_comb begin
    convert_access = alloc_access_q;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        convert_access = convert_access | ({ACCESS_W{slot_convert[p][i]}} & slot_access[p][i]);
      end
    end
  end

  assign alloc_access = convert_access;

  // The engine mask and page count are summed from the registered
  // conversions in the cycle after F4. The converted faults are still queued
  // then, since a hit resolves at the earliest in that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      settle_q  <= 1'b0;
      convert_q <= '0;
    end else begin
      settle_q  <= alloc_q;
      convert_q <= slot_convert;
    end
  end

  always_comb begin
    convert_mask  = '0;
    convert_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (convert_q[p][i]) begin
          convert_mask[p * ENGINES + int'(slot_engine[p][i])] = 1'b1;
        end
        convert_count = convert_count + COUNT_W'(convert_q[p][i]);
      end
    end
  end

  // At most sixteen faults convert, so the allocation count never saturates
  assign settle_mask  = alloc_mask_q | convert_mask;
  assign settle_count = COUNT_W'(1) + convert_count;
  assign settle_entry = alloc_onehot_q & {ENTRIES{settle_q}};

  assign alloc_mask   = settle_mask;
  assign alloc_count  = settle_count;

  // ---------------------------------------------------------------------------
  // Entry choice
  // ---------------------------------------------------------------------------
  // The choice is registered. An entry whose index is still being returned
  // is not chosen, and neither is the one written at this edge.
  assign new_entry     = alloc_onehot_q & {ENTRIES{alloc_q}};
  assign allocatable   = ~valid_q & ~returning_q & ~new_entry;
  assign choice_onehot = lowest_set(allocatable);

  always_ff @(posedge clk) begin
    if (rst) begin
      choice_valid_q <= 1'b0;
    end else begin
      choice_valid_q <= |allocatable;
    end
  end

  always_ff @(posedge clk) begin
    choice_onehot_q <= choice_onehot;
  end

  assign choice_number = entry_number(choice_onehot_q);

  // ---------------------------------------------------------------------------
  // Joins
  // ---------------------------------------------------------------------------
  // A converted fault was counted at allocation and is not counted again
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        join_onehot_q[p] <= '0;
      end else begin
        join_onehot_q[p] <= entry_onehot(head_number[p]) & {ENTRIES{hit_ok[p] & ~head_counted[p]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      join_engine_q[p] <= head_engine[p];
    end
  end

  // ---------------------------------------------------------------------------
  // R0 lookup and R1 answer
  // ---------------------------------------------------------------------------
  // A second response for the same group one cycle behind the first passes
  // R0 and is caught here, as the entry is already answered.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_match[e] = lookup_valid & ~lookup_index[TAG_W] & valid_q[e] & ~answered_q[e] & (entry_tag[e] == lookup_index[TAG_W-1:0]) & (entry_key[e][PAGE_W +: PASID_W] == lookup_pasid);
    end
  end

  assign mark       = r1_match_q & valid_q & ~answered_q;
  assign answer_hit = |mark;

  // The table write at R3 sees every join resolved up to the answer cycle.
  always_comb begin
    answer_mask  = '0;
    answer_count = '0;
    answer_page  = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      answer_mask  = answer_mask | ({MASK_W{r3_match_q[e]}} & entry_mask[e]);
      answer_count = answer_count | ({COUNT_W{r3_match_q[e]}} & entry_count[e]);
      answer_page  = answer_page | ({PAGE_W{r3_match_q[e]}} & entry_key[e][PAGE_W-1:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Pins and free rule
  // ---------------------------------------------------------------------------
  // A joining fault is still queued in its resolve cycle, so its pin also
  // keeps the entry from being freed in that cycle.
  always_comb begin
    pinned = '0;
    for (int p = 0; p < PORTS; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        pinned = pinned | slot_onehot[p][i];
      end
    end
  end

  assign free = valid_q & answered_q & ~pinned;

  // ---------------------------------------------------------------------------
  // Entry state
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q     <= '0;
      answered_q  <= '0;
      returning_q <= '0;
      r1_match_q  <= '0;
      r2_match_q  <= '0;
      r3_match_q  <= '0;
    end else begin
      valid_q     <= new_entry | (valid_q & ~free);
      answered_q  <= mark | (answered_q & ~free);
      returning_q <= free | (returning_q & ~return_select);
      r1_match_q  <= lookup_match;
      r2_match_q  <= mark;
      r3_match_q  <= r2_match_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (mark[e]) begin
        entry_code[e] <= answer_code;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entry data banks
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [KEY_W-1:0]     key_q;
    logic [TAG_W-1:0]     tag_q;
    logic [MASK_W-1:0]    mask_q;
    logic [COUNT_W-1:0]   count_q;
    logic                 key_clk;
    logic                 group_clk;
    logic                 group_load;
    logic                 joined;
    logic [2:0]           join_count;
    logic [MASK_W-1:0]    join_mask;
    logic [COUNT_W:0]     count_sum;
    logic [COUNT_W-1:0]   count_next;

    // Key and index
    pri_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (new_entry[e]),
      .test_enable (scan_en),
      .gated_clk   (key_clk)
    );

    always_ff @(posedge key_clk) begin
      key_q <= alloc_key_q;
      tag_q <= alloc_tag_q;
    end

    assign entry_key[e] = key_q;
    assign entry_tag[e] = tag_q;

    // Engine mask and page count, loaded one cycle after the key
    always_comb begin
      joined     = 1'b0;
      join_count = '0;
      join_mask  = '0;
      for (int p = 0; p < PORTS; p++) begin
        joined                                         = joined | join_onehot_q[p][e];
        join_count                                     = join_count + 3'(join_onehot_q[p][e]);
        join_mask[p * ENGINES + int'(join_engine_q[p])] = join_onehot_q[p][e];
      end
    end

    assign count_sum  = {1'b0, count_q} + (COUNT_W + 1)'(join_count);
    assign count_next = count_sum[COUNT_W] ? {COUNT_W{1'b1}} : count_sum[COUNT_W-1:0];
    assign group_load = settle_entry[e] | joined;

    pri_clock_gate u_group_gate (
      .clk         (clk),
      .enable      (group_load),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (settle_entry[e]) begin
        mask_q  <= settle_mask;
        count_q <= settle_count;
      end else begin
        mask_q  <= mask_q | join_mask;
        count_q <= count_next;
      end
    end

    assign entry_mask[e]  = mask_q;
    assign entry_count[e] = count_q;
  end

  // ---------------------------------------------------------------------------
  // Index return
  // ---------------------------------------------------------------------------
  assign return_select = lowest_set(returning_q);

  always_comb begin
    return_tag = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      return_tag = return_tag | ({TAG_W{return_select[e]}} & entry_tag[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      index_return_valid_q <= 1'b0;
    end else begin
      index_return_valid_q <= |returning_q;
    end
  end

  always_ff @(posedge clk) begin
    index_return_q <= return_tag;
  end

  assign index_return_valid = index_return_valid_q;
  assign index_return       = index_return_q;

  // ---------------------------------------------------------------------------
  // Open groups
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      open_groups_q <= '0;
    end else begin
      open_groups_q <= open_groups_q + OPEN_GROUPS_W'(alloc_q) - OPEN_GROUPS_W'(answer_hit);
    end
  end

  assign status_open_groups = open_groups_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    queue_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) f1_valid[p] |-> ((slot_valid_q[p] & write_select_q[p]) == '0));

    queue_within_intake : assert property (@(posedge clk) disable iff (rst !== 1'b0) ($countones(slot_valid_q[p]) + int'(f1_valid[p])) <= int'(lane_inflight[p]));

    single_match : assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0({stored_match[p], fresh_match[p]}));

    join_entry_open : assert property (@(posedge clk) disable iff (rst !== 1'b0) hit_ok[p] |-> valid_q[head_number[p]]);
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      stored_equal_alloc[e] = valid_q[e] & (entry_key[e] == alloc_key_q);
    end
  end

  always_comb begin
    joined_entries = '0;
    for (int p = 0; p < PORTS; p++) begin
      joined_entries = joined_entries | join_onehot_q[p];
    end
  end

  settle_before_join : assert property (@(posedge clk) disable iff (rst !== 1'b0) (settle_entry & joined_entries) == '0);

  converted_stay_queued : assert property (@(posedge clk) disable iff (rst !== 1'b0) (convert_q & ~slot_valid_q) == '0);

  single_answer : assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(r1_match_q));

  alloc_into_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) (new_entry & (valid_q | returning_q)) == '0);

  alloc_unique_key : assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_q |-> (stored_equal_alloc == '0));

endmodule
