// ---------------------------------------------------------------------------
// pri_sequencer.sv   Replay list walkers and replay port of a cluster
// ---------------------------------------------------------------------------

module pri_sequencer
  import pri_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   port_rst,
  input  logic                                   scan_en,

  input  logic [CONTEXTS-1:0]                    context_ready,
  input  logic [CONTEXTS-1:0]                    context_tail_ready,
  input  logic [CONTEXTS-1:0][SLOT_W-1:0]        context_head,
  input  logic [CONTEXTS-1:0][SLOT_W-1:0]        context_head_next,
  input  logic [CONTEXTS-1:0][SLOT_W-1:0]        context_boundary,
  input  logic [CONTEXTS-1:0][SLOT_W-1:0]        context_first,
  input  logic [CONTEXTS-1:0][CODE_W-1:0]        context_head_code,
  input  logic [CONTEXTS-1:0][CODE_W-1:0]        context_tail_code,
  input  logic [CONTEXTS-1:0][PAGE_W-1:0]        context_head_page,
  input  logic [CONTEXTS-1:0][PAGE_W-1:0]        context_tail_page,
  input  logic [PAIRS-1:0]                       write_valid,
  input  logic [PAIR_STREAM_W-1:0]               write_stream,
  output logic [PAIRS-1:0]                       done_valid,
  output logic [PAIRS-1:0][PAIR_STREAM_W-1:0]    done_stream,

  output logic [PAIRS-1:0]                       read_valid,
  output logic [PAIRS-1:0][SLOT_W-1:0]           read_slot,
  input  logic [PAIRS-1:0][ENTRY_W-1:0]          read_data,

  output logic                                   rpl_valid,
  input  logic                                   rpl_ready,
  output logic [REPLAY_W-1:0]                    rpl_data
);

  localparam int RUN_W = CODE_W + PAGE_W;

  // Lowest set bit, one-hot
  function automatic logic [PAIR_STREAMS-1:0] lowest_one(input logic [PAIR_STREAMS-1:0] bits);
    logic [PAIR_STREAMS-1:0] result;
    for (int i = 0; i < PAIR_STREAMS; i++) begin
      result[i] = bits[i] & ((bits & PAIR_STREAMS'((1 << i) - 1)) == '0);
    end
    return result;
  endfunction

  // Highest set bit, one-hot
  function automatic logic [PAIR_STREAMS-1:0] highest_one(input logic [PAIR_STREAMS-1:0] bits);
    logic [PAIR_STREAMS-1:0] result;
    for (int i = 0; i < PAIR_STREAMS; i++) begin
      result[i] = bits[i] & ((bits & ~PAIR_STREAMS'((2 << i) - 1)) == '0);
    end
    return result;
  endfunction

  // Slot of the context picked by a one-hot select
  function automatic logic [SLOT_W-1:0] pick_slot(
    input logic [PAIR_STREAMS-1:0]               select,
    input logic [PAIR_STREAMS-1:0][SLOT_W-1:0]   slots
  );
    logic [SLOT_W-1:0] result;
    result = '0;
    for (int i = 0; i < PAIR_STREAMS; i++) begin
      result = result | ({SLOT_W{select[i]}} & slots[i]);
    end
    return result;
  endfunction

  // Walker requests
  logic [PAIRS-1:0]              want;
  logic [PAIRS-1:0]              eligible;
  logic [PAIRS-1:0]              grant;
  logic [PAIRS-1:0][RUN_W-1:0]   read_run;
  logic                          credit_ok;
  logic                          prefer_q;
  logic [PAIR_STREAMS-1:0]       write_onehot;

  // Read pipeline
  logic                          stage1_valid_q;
  logic                          stage1_pair_q;
  logic [RUN_W-1:0]              stage1_run_q;
  logic                          stage2_valid_q;
  logic                          stage2_pair_q;
  logic [RUN_W-1:0]              stage2_run_q;
  logic [ENTRY_W-1:0]            read_entry_q;
  logic                          read_clk;
  logic [SLOT_W-1:0]             entry_after;
  logic [REPLAY_W-1:0]           merge_word;

  // Output queue
  logic [REPLAY_DEPTH-1:0]       queue_valid_q;
  logic [REPLAY_DEPTH-1:0]       queue_valid_next;
  logic [REPLAY_W-1:0]           queue_q [REPLAY_DEPTH];
  logic                          pop;
  logic                          push;

  always_comb begin
    for (int s = 0; s < PAIR_STREAMS; s++) begin
      write_onehot[s] = write_stream == PAIR_STREAM_W'(s);
    end
  end

  // The slot after the next one comes from the entry read two cycles ago
  assign entry_after = read_entry_q[ENTRY_AFTER_LSB +: SLOT_W];

  // ---------------------------------------------------------------------------
  // Walkers, one for each replay SRAM
  // ---------------------------------------------------------------------------
  for (genvar w = 0; w < PAIRS; w++) begin : g_walker
    logic                                  active_q;
    logic [PAIR_STREAMS-1:0]               stream_q;
    logic [SLOT_W-1:0]                     address_q;
    logic [SLOT_W-1:0]                     following_q;
    logic [SLOT_W-1:0]                     boundary_q;
    logic                                  read_last_q;
    logic                                  read_older_q;
    logic                                  write_last_q;
    logic                                  presel_valid_q;
    logic [PAIR_STREAMS-1:0]               presel_q;
    logic [PAIR_STREAMS-1:0]               later_q;

    logic [PAIR_STREAMS-1:0]               ready;
    logic [PAIR_STREAMS-1:0]               tail_ready;
    logic [PAIR_STREAMS-1:0][SLOT_W-1:0]   heads;
    logic [PAIR_STREAMS-1:0][SLOT_W-1:0]   head_nexts;
    logic [PAIR_STREAMS-1:0][SLOT_W-1:0]   boundaries;
    logic [PAIR_STREAMS-1:0][SLOT_W-1:0]   firsts;
    logic                                  tail_ready_now;
    logic [SLOT_W-1:0]                     current_address;
    logic                                  at_boundary;
    logic                                  write_same;
    logic                                  run_done;
    logic                                  tail_continue;
    logic                                  leave;
    logic [PAIR_STREAMS-1:0]               ready_later;
    logic [PAIR_STREAMS-1:0]               ready_earlier;
    logic [PAIR_STREAMS-1:0]               pick;
    logic [PAIR_STREAMS-1:0]               pick_last;
    logic                                  take_presel;
    logic                                  idle_pick;
    logic                                  start;
    logic [PAIR_STREAMS-1:0]               start_stream;
    logic [PAIR_STREAMS-1:0]               next_stream;
    logic [SLOT_W-1:0]                     start_head;
    logic [SLOT_W-1:0]                     start_head_next;
    logic [SLOT_W-1:0]                     boundary_next;
    logic [PAIR_STREAMS-1:0]               exclude;
    logic [PAIR_STREAMS-1:0]               candidates;
    logic [PAIR_STREAMS-1:0]               candidates_later;
    logic [PAIR_STREAMS-1:0]               presel_next;
    logic                                  presel_keep;

    assign ready      = context_ready[w*PAIR_STREAMS +: PAIR_STREAMS];
    assign tail_ready = context_tail_ready[w*PAIR_STREAMS +: PAIR_STREAMS];
    assign heads      = context_head[w*PAIR_STREAMS +: PAIR_STREAMS];
    assign head_nexts = context_head_next[w*PAIR_STREAMS +: PAIR_STREAMS];
    assign boundaries = context_boundary[w*PAIR_STREAMS +: PAIR_STREAMS];
    assign firsts     = context_first[w*PAIR_STREAMS +: PAIR_STREAMS];

    // Run end
    // boundary_q is the walked stream's boundary of the previous cycle. It differs from the
    // current one only after an F4 write to that stream, so a run end is not taken in the
    // cycle after such a write.
    assign current_address = (read_last_q & read_older_q) ? entry_after : address_q;
    assign at_boundary     = active_q & (current_address == boundary_q);
    assign tail_ready_now  = |(tail_ready & stream_q);
    assign write_same      = write_valid[w] & |(write_onehot & stream_q);
    assign run_done        = at_boundary & ~write_same & ~write_last_q;
    assign tail_continue   = run_done & tail_ready_now;
    assign leave           = run_done & ~tail_ready_now;

    // Stream selection, round robin from the stream after the last one started
    assign ready_later   = ready & later_q;
    assign ready_earlier = ready & ~later_q;
    assign pick          = (|ready_later) ? lowest_one(ready_later) : lowest_one(ready_earlier);
    assign pick_last     = (|ready_earlier) ? highest_one(ready_earlier) : highest_one(ready_later);
    assign take_presel   = presel_valid_q & (leave | ~active_q);
    assign idle_pick     = ~active_q & ~presel_valid_q & (|ready);
    assign start         = take_presel | idle_pick;
    assign start_stream  = presel_valid_q ? presel_q : pick;
    assign next_stream   = start ? start_stream : stream_q;

    assign start_head      = pick_slot(start_stream, heads);
    assign start_head_next = pick_slot(start_stream, head_nexts);

    always_comb begin
      if (start) begin
        boundary_next = pick_slot(start_stream, boundaries);
      end else if (tail_continue) begin
        boundary_next = pick_slot(stream_q, firsts);
      end else begin
        boundary_next = pick_slot(stream_q, boundaries);
      end
    end

    // Read request
    always_comb begin
      if (active_q) begin
        want[w] = ~write_valid[w] & (~at_boundary | (~write_last_q & (tail_ready_now | presel_valid_q)));
      end else begin
        want[w] = ~write_valid[w] & (presel_valid_q | (|ready));
      end
    end

    assign read_slot[w] = start ? start_head : current_address;

    // Code and page of the run being read; a walked head run does not change until its end
    always_comb begin
      read_run[w] = '0;
      for (int s = 0; s < PAIR_STREAMS; s++) begin
        if (tail_continue) begin
          read_run[w] = read_run[w] | ({RUN_W{stream_q[s]}} &
                        {context_tail_code[w*PAIR_STREAMS + s], context_tail_page[w*PAIR_STREAMS + s]});
        end else begin
          read_run[w] = read_run[w] | ({RUN_W{next_stream[s]}} &
                        {context_head_code[w*PAIR_STREAMS + s], context_head_page[w*PAIR_STREAMS + s]});
        end
      end
    end

    assign done_valid[w] = run_done;

    always_comb begin
      done_stream[w] = '0;
      for (int s = 0; s < PAIR_STREAMS; s++) begin
        done_stream[w] = done_stream[w] | ({PAIR_STREAM_W{stream_q[s]}} & PAIR_STREAM_W'(s));
      end
    end

    // Next stream, chosen a cycle ahead so that a switch costs no read. A walker that starts
    // from idle preselects the stream that round robin would take last.
    always_comb begin
      exclude = '0;
      if (active_q) begin
        exclude = exclude | stream_q;
      end
      if (presel_valid_q) begin
        exclude = exclude | presel_q;
      end
    end

    assign candidates       = ready & ~exclude;
    assign candidates_later = candidates & later_q;
    assign presel_keep      = presel_valid_q & ~take_presel;

    always_comb begin
      if (idle_pick) begin
        presel_next = pick_last & ~pick;
      end else if (|candidates_later) begin
        presel_next = lowest_one(candidates_later);
      end else begin
        presel_next = lowest_one(candidates);
      end
    end

    // Walker control
    always_ff @(posedge clk) begin
      if (rst) begin
        active_q       <= 1'b0;
        stream_q       <= '0;
        read_last_q    <= 1'b0;
        read_older_q   <= 1'b0;
        write_last_q   <= 1'b0;
        presel_valid_q <= 1'b0;
        presel_q       <= '0;
        later_q        <= '0;
      end else begin
        active_q     <= start | (active_q & ~leave);
        stream_q     <= next_stream;
        read_last_q  <= grant[w];
        read_older_q <= read_last_q & ~start;
        write_last_q <= write_valid[w] & |(write_onehot & next_stream);
        if (start) begin
          for (int s = 0; s < PAIR_STREAMS; s++) begin
            later_q[s] <= |(start_stream & PAIR_STREAMS'((1 << s) - 1));
          end
        end
        if (!presel_keep) begin
          presel_valid_q <= |presel_next;
          presel_q       <= presel_next;
        end
      end
    end

    // Walker addresses
    always_ff @(posedge clk) begin
      boundary_q <= boundary_next;
      if (start && grant[w]) begin
        address_q <= start_head_next;
      end else if (start) begin
        address_q   <= start_head;
        following_q <= start_head_next;
      end else if (grant[w]) begin
        address_q <= read_older_q ? entry_after : following_q;
      end else if (read_older_q && read_last_q) begin
        address_q <= entry_after;
      end else if (read_older_q) begin
        following_q <= entry_after;
      end
    end

    // Assertions
    presel_still_ready : assert property (@(posedge clk) disable iff (rst !== 1'b0) !take_presel || |(ready & presel_q));

    stream_onehot : assert property (@(posedge clk) disable iff (rst !== 1'b0) !active_q || ((stream_q != '0) && ((stream_q & (stream_q - 1'b1)) == '0)));
  end

  // ---------------------------------------------------------------------------
  // Read arbitration and credit
  // ---------------------------------------------------------------------------
  // A read is issued only when the output queue has room for it and for every read in flight
  always_comb begin
    if (stage1_valid_q && stage2_valid_q) begin
      credit_ok = ~queue_valid_q[1];
    end else if (stage1_valid_q || stage2_valid_q) begin
      credit_ok = ~queue_valid_q[2];
    end else begin
      credit_ok = ~queue_valid_q[3];
    end
  end

  assign eligible = want & {PAIRS{credit_ok}};
  assign grant[0] = eligible[0] & (~eligible[1] | ~prefer_q);
  assign grant[1] = eligible[1] & (~eligible[0] | prefer_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_q <= 1'b0;
    end else if (|grant) begin
      prefer_q <= grant[0];
    end
  end

  assign read_valid = grant;

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= |grant;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_pair_q <= grant[1];
    stage1_run_q  <= grant[1] ? read_run[1] : read_run[0];
    stage2_pair_q <= stage1_pair_q;
    stage2_run_q  <= stage1_run_q;
  end

  // One read register for both SRAMs, since a cluster reads at most one of them a cycle
  pri_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (stage1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry_q <= stage1_pair_q ? read_data[1] : read_data[0];
  end

  // ---------------------------------------------------------------------------
  // Replay merge
  // ---------------------------------------------------------------------------
  always_comb begin
    merge_word = '0;
    merge_word[RPL_DESC_LSB +: DESC_W]     = read_entry_q[ENTRY_DESC_LSB +: DESC_W];
    merge_word[RPL_ENGINE_LSB +: ENGINE_W] = {stage2_pair_q, read_entry_q[ENTRY_ENGINE_BIT]};
    merge_word[RPL_STREAM_LSB +: STREAM_W] = read_entry_q[ENTRY_STREAM_LSB +: STREAM_W];
    merge_word[RPL_ERROR_BIT]              = |stage2_run_q[RUN_W-1 -: CODE_W];
    merge_word[RPL_CODE_LSB +: CODE_W]     = stage2_run_q[RUN_W-1 -: CODE_W];
    merge_word[RPL_PAGE_LSB +: PAGE_W]     = stage2_run_q[PAGE_W-1:0];
    merge_word[RPL_ACCESS_LSB +: ACCESS_W] = read_entry_q[ENTRY_ACCESS_LSB +: ACCESS_W];
  end

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------
  assign pop  = queue_valid_q[0] & rpl_ready;
  assign push = stage2_valid_q;

  for (genvar i = 0; i < REPLAY_DEPTH; i++) begin : g_queue
    logic                above;
    logic                below;
    logic                load_shift;
    logic                load_new;
    logic                entry_clk;
    logic [REPLAY_W-1:0] data_q;

    if (i + 1 < REPLAY_DEPTH) begin : g_above
      assign above = queue_valid_q[i+1];
    end else begin : g_top
      assign above = 1'b0;
    end

    if (i > 0) begin : g_below
      assign below = queue_valid_q[i-1];
    end else begin : g_bottom
      assign below = 1'b1;
    end

    assign load_shift = pop & above;
    assign load_new   = push & (pop ? (queue_valid_q[i] & ~above) : (~queue_valid_q[i] & below));

    assign queue_valid_next[i] = (pop ? above : queue_valid_q[i]) | load_new;

    pri_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_shift | load_new),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    // Entry i loads from the entry above whenever that one is valid
    if (i + 1 < REPLAY_DEPTH) begin : g_shift
      always_ff @(posedge entry_clk) begin
        data_q <= above ? queue_q[i+1] : merge_word;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        data_q <= merge_word;
      end
    end

    assign queue_q[i] = data_q;
  end

  // Entry 0 drives rpl_valid, a port register reset from port_rst one cycle ahead of the core reset
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      queue_valid_q[0] <= 1'b0;
    end else begin
      queue_valid_q[0] <= queue_valid_next[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid_q[REPLAY_DEPTH-1:1] <= '0;
    end else begin
      queue_valid_q[REPLAY_DEPTH-1:1] <= queue_valid_next[REPLAY_DEPTH-1:1];
    end
  end

  assign rpl_valid = queue_valid_q[0];
  assign rpl_data  = queue_q[0];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  queue_no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(push && !pop) || !queue_valid_q[REPLAY_DEPTH-1]);

  one_read_per_cycle : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read_valid[0] && read_valid[1]));

endmodule
