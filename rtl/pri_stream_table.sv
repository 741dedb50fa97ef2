// ---------------------------------------------------------------------------
// pri_stream_table.sv   Stream contexts and replay list heads of a cluster
// ---------------------------------------------------------------------------

module pri_stream_table
  import pri_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,

  input  logic [CONTEXTS-1:0]                    head_select,
  output logic [RUNS_W-1:0]                      head_runs,
  output logic                                   head_tail_valid,
  output logic [TAG_W-1:0]                       head_tail_tag,
  output logic                                   head_tail_released,
  output logic                                   head_slot_ok,

  input  logic                                   res_valid,
  input  logic [TAG_W-1:0]                       res_tag,
  input  logic                                   res_released,
  input  logic [CODE_W-1:0]                      res_code,
  input  logic                                   resolved_valid,
  input  logic [CONTEXTS-1:0]                    resolved_select,
  input  logic [DESC_W-1:0]                      resolved_descriptor,
  input  logic [ENGINE_W-1:0]                    resolved_engine,
  input  logic [STREAM_W-1:0]                    resolved_stream,
  input  logic [ACCESS_W-1:0]                    resolved_access,
  input  logic [PAGE_W-1:0]                      resolved_page,
  input  logic                                   resolved_parked,

  input  logic                                   release_valid,
  input  logic [TAG_W-1:0]                       release_tag,
  input  logic [CODE_W-1:0]                      release_code,

  input  logic [PAIRS-1:0]                       slot_ok,
  input  logic [PAIRS-1:0]                       slot_any,
  input  logic [PAIRS-1:0][SLOT_W-1:0]           free_slot,
  output logic [PAIRS-1:0]                       write_valid,
  output logic [PAIR_STREAM_W-1:0]               write_stream,
  output logic [SLOT_W-1:0]                      write_slot,
  output logic [ENTRY_W-1:0]                     write_entry,

  input  logic [PAIRS-1:0]                       done_valid,
  input  logic [PAIRS-1:0][PAIR_STREAM_W-1:0]    done_stream,
  output logic [CONTEXTS-1:0]                    context_ready,
  output logic [CONTEXTS-1:0]                    context_tail_ready,
  output logic [CONTEXTS-1:0][SLOT_W-1:0]        context_head,
  output logic [CONTEXTS-1:0][SLOT_W-1:0]        context_head_next,
  output logic [CONTEXTS-1:0][SLOT_W-1:0]        context_boundary,
  output logic [CONTEXTS-1:0][SLOT_W-1:0]        context_first,
  output logic [CONTEXTS-1:0][CODE_W-1:0]        context_head_code,
  output logic [CONTEXTS-1:0][CODE_W-1:0]        context_tail_code,
  output logic [CONTEXTS-1:0][PAGE_W-1:0]        context_head_page,
  output logic [CONTEXTS-1:0][PAGE_W-1:0]        context_tail_page
);

  // Context views
  logic [CONTEXTS-1:0][RUNS_W-1:0] runs;
  logic [CONTEXTS-1:0][SLOT_W-1:0] second_slot;
  logic [CONTEXTS-1:0][TAG_W-1:0]  list_tail_tag;
  logic [CONTEXTS-1:0]             list_tail_released;

  // F4 result
  logic                            write_pair;
  logic                            release_bypass;
  logic [SLOT_W-1:0]               next_slot;
  logic [PAIRS-1:0]                pair_ok;
  logic                            head_pair;

  // ---------------------------------------------------------------------------
  // F4 result shared by all contexts
  // ---------------------------------------------------------------------------
  assign write_pair = resolved_engine[ENGINE_W-1];

  // A run created in the cycle of its group's broadcast takes the broadcast here
  assign release_bypass = release_valid & (release_tag == res_tag);

  // ---------------------------------------------------------------------------
  // SRAM write request
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      write_valid[p] = res_valid & (write_pair == p[0]);
    end
  end

  always_comb begin
    write_slot = '0;
    next_slot  = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      write_slot = write_slot | ({SLOT_W{resolved_select[i]}} & context_first[i]);
      next_slot  = next_slot | ({SLOT_W{resolved_select[i]}} & second_slot[i]);
    end
  end

  assign write_stream = {resolved_engine[0], resolved_stream};

  always_comb begin
    write_entry = '0;
    write_entry[ENTRY_DESC_LSB +: DESC_W]     = resolved_descriptor;
    write_entry[ENTRY_NEXT_LSB +: SLOT_W]     = next_slot;
    write_entry[ENTRY_AFTER_LSB +: SLOT_W]    = free_slot[write_pair];
    write_entry[ENTRY_TAG_LSB +: TAG_W]       = res_tag;
    write_entry[ENTRY_ENGINE_BIT]             = resolved_engine[0];
    write_entry[ENTRY_STREAM_LSB +: STREAM_W] = resolved_stream;
    write_entry[ENTRY_ACCESS_LSB +: ACCESS_W] = resolved_access;
  end

  // ---------------------------------------------------------------------------
  // Contexts
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    localparam int PAIR   = i / PAIR_STREAMS;
    localparam int STREAM = i % PAIR_STREAMS;

    logic [RUNS_W-1:0] runs_q;
    logic              head_released_q;
    logic              tail_released_q;
    logic [CODE_W-1:0] head_code_q;
    logic [CODE_W-1:0] tail_code_q;
    logic [CODE_W-1:0] last_code_q;
    logic [SLOT_W-1:0] first_slot_q;
    logic [SLOT_W-1:0] second_slot_q;
    logic [SLOT_W-1:0] head_slot_q;
    logic [SLOT_W-1:0] head_next_q;
    logic [TAG_W-1:0]  head_tag_q;
    logic [PAGE_W-1:0] head_page_q;
    logic [SLOT_W-1:0] tail_first_q;
    logic [SLOT_W-1:0] tail_second_q;
    logic [TAG_W-1:0]  tail_tag_q;
    logic [PAGE_W-1:0] tail_page_q;
    logic              listed;
    logic              two_runs;
    logic              write_hit;
    logic              done_hit;
    logic              append;
    logic              new_run;
    logic              parked_start;
    logic              new_released;
    logic [CODE_W-1:0] new_code;
    logic              head_hit;
    logic              tail_hit;
    logic              head_released_now;
    logic              tail_released_now;
    logic [CODE_W-1:0] head_code_now;
    logic [CODE_W-1:0] tail_code_now;
    logic              load_head;
    logic              load_tail;
    logic              head_clk;
    logic              tail_clk;

    assign listed    = runs_q != 2'd0;
    assign two_runs  = runs_q == 2'd2;
    assign write_hit = res_valid & resolved_select[i];
    assign done_hit  = done_valid[PAIR] & (done_stream[PAIR] == PAIR_STREAM_W'(STREAM));

    // Append or new run, decided here from the context's own tail
    assign append       = listed & (resolved_parked |
                          (~res_released & ~list_tail_released[i] & (list_tail_tag[i] == res_tag)));
    assign new_run      = ~append;
    assign parked_start = resolved_parked & ~listed;
    assign new_released = parked_start | res_released | release_bypass;

    always_comb begin
      if (parked_start) begin
        new_code = last_code_q;
      end else if (res_released) begin
        new_code = res_code;
      end else begin
        new_code = release_code;
      end
    end

    // Release broadcast, unreleased runs only
    assign head_hit = release_valid & listed & ~head_released_q & (head_tag_q == release_tag);
    assign tail_hit = release_valid & two_runs & ~tail_released_q & (tail_tag_q == release_tag);

    assign head_released_now = head_released_q | head_hit;
    assign tail_released_now = tail_released_q | tail_hit;
    assign head_code_now     = head_hit ? release_code : head_code_q;
    assign tail_code_now     = tail_hit ? release_code : tail_code_q;

    // Run flags
    always_ff @(posedge clk) begin
      if (rst) begin
        runs_q          <= 2'd0;
        head_released_q <= 1'b0;
        tail_released_q <= 1'b0;
        head_code_q     <= '0;
        tail_code_q     <= '0;
        last_code_q     <= '0;
      end else if (done_hit) begin
        if (two_runs) begin
          runs_q          <= 2'd1;
          head_released_q <= tail_released_now;
          head_code_q     <= tail_code_now;
        end else begin
          runs_q          <= 2'd0;
          head_released_q <= 1'b0;
          last_code_q     <= head_code_q;
        end
      end else if (write_hit && new_run && !listed) begin
        runs_q          <= 2'd1;
        head_released_q <= new_released;
        head_code_q     <= new_code;
      end else if (write_hit && new_run) begin
        runs_q          <= 2'd2;
        head_released_q <= head_released_now;
        head_code_q     <= head_code_now;
        tail_released_q <= new_released;
        tail_code_q     <= new_code;
      end else begin
        head_released_q <= head_released_now;
        head_code_q     <= head_code_now;
        tail_released_q <= tail_released_now;
        tail_code_q     <= tail_code_now;
      end
    end

    // Preallocated slots
    always_ff @(posedge clk) begin
      if (rst) begin
        first_slot_q  <= SLOT_W'(2 * STREAM);
        second_slot_q <= SLOT_W'(2 * STREAM + 1);
      end else if (write_hit) begin
        first_slot_q  <= second_slot_q;
        second_slot_q <= free_slot[PAIR];
      end
    end

    // Head run bank
    assign load_head = (done_hit & two_runs) | (write_hit & new_run & ~listed);

    pri_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (load_head),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (done_hit) begin
        head_slot_q <= tail_first_q;
        head_next_q <= tail_second_q;
        head_tag_q  <= tail_tag_q;
        head_page_q <= tail_page_q;
      end else begin
        head_slot_q <= first_slot_q;
        head_next_q <= second_slot_q;
        head_tag_q  <= res_tag;
        head_page_q <= resolved_page;
      end
    end

    // Tail run bank
    assign load_tail = write_hit & new_run & (runs_q == 2'd1);

    pri_clock_gate u_tail_gate (
      .clk         (clk),
      .enable      (load_tail),
      .test_enable (scan_en),
      .gated_clk   (tail_clk)
    );

    always_ff @(posedge tail_clk) begin
      tail_first_q  <= first_slot_q;
      tail_second_q <= second_slot_q;
      tail_tag_q    <= res_tag;
      tail_page_q   <= resolved_page;
    end

    // Views for the core and the sequencer
    assign runs[i]               = runs_q;
    assign second_slot[i]        = second_slot_q;
    assign list_tail_tag[i]      = two_runs ? tail_tag_q : head_tag_q;
    assign list_tail_released[i] = two_runs ? tail_released_q : head_released_q;
    assign context_ready[i]      = listed & head_released_q;
    assign context_tail_ready[i] = two_runs & tail_released_q;
    assign context_head[i]       = head_slot_q;
    assign context_head_next[i]  = head_next_q;
    assign context_boundary[i]   = two_runs ? tail_first_q : first_slot_q;
    assign context_first[i]      = first_slot_q;
    assign context_head_code[i]  = head_code_q;
    assign context_tail_code[i]  = tail_code_q;
    assign context_head_page[i]  = head_page_q;
    assign context_tail_page[i]  = tail_page_q;

    // Assertions
    no_done_with_write : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(done_hit && write_hit));

    no_third_run : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(write_hit && new_run) || !two_runs);

    done_needs_run : assert property (@(posedge clk) disable iff (rst !== 1'b0) !done_hit || listed);
  end

  // ---------------------------------------------------------------------------
  // Flags of the fault at the head of the intake FIFO
  // ---------------------------------------------------------------------------
  always_comb begin
    head_runs          = '0;
    head_tail_valid    = 1'b0;
    head_tail_tag      = '0;
    head_tail_released = 1'b0;
    for (int i = 0; i < CONTEXTS; i++) begin
      head_runs          = head_runs | ({RUNS_W{head_select[i]}} & runs[i]);
      head_tail_valid    = head_tail_valid | (head_select[i] & (runs[i] != 2'd0));
      head_tail_tag      = head_tail_tag | ({TAG_W{head_select[i]}} & list_tail_tag[i]);
      head_tail_released = head_tail_released | (head_select[i] & list_tail_released[i]);
    end
  end

  // The head fault needs one free slot beyond the one taken by this cycle's F4 write
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      pair_ok[p] = (resolved_valid & (write_pair == p[0])) ? slot_ok[p] : slot_any[p];
    end
  end

  assign head_pair    = |head_select[CONTEXTS-1:PAIR_STREAMS];
  assign head_slot_ok = head_pair ? pair_ok[1] : pair_ok[0];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  result_matches_intake : assert property (@(posedge clk) disable iff (rst !== 1'b0) res_valid == resolved_valid);

endmodule
