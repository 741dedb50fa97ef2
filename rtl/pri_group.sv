// ---------------------------------------------------------------------------
// pri_group.sv   PRG index allocation and PRG table
// ---------------------------------------------------------------------------

module pri_group
  import pri_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // Allocation, registered at F4, with its table fields one cycle later
  output logic                  group_ready,
  output logic [TAG_W-1:0]      group_index,
  input  logic                  alloc_valid,
  input  logic [PAGE_W-1:0]     alloc_page,
  input  logic [MASK_W-1:0]     alloc_mask,
  input  logic [COUNT_W-1:0]    alloc_count,
  input  logic                  index_return_valid,
  input  logic [TAG_W-1:0]      index_return,

  // Response write
  input  logic                  table_write_valid,
  input  logic [TAG_W-1:0]      table_write_index,
  input  logic [TABLE_W-1:0]    table_write_data,

  // Indirect read
  input  logic                  table_read_req,
  input  logic [TAG_W-1:0]      table_read_index,
  output logic                  table_read_ack,
  output logic [TABLE_W-1:0]    table_read_data
);

  localparam int BLOCK_W      = 8;
  localparam int OFFSET_W     = 3;
  localparam int BLOCK_SEL_W  = TAG_W - OFFSET_W;

  // Index allocator
  logic [PRG_INDICES-1:0]  busy_q;
  logic [TAG_W-1:0]        scan_q;
  logic [TAG_W-1:0]        candidate_q;
  logic                    candidate_valid_q;
  logic [BLOCK_W-1:0]      block_busy;
  logic [BLOCK_W-1:0]      block_open;
  logic                    block_found;
  logic [OFFSET_W-1:0]     block_offset;
  logic                    refill;

  // Table port
  logic                    pending_valid_q;
  logic                    pending_fresh_q;
  logic [TAG_W-1:0]        pending_index_q;
  logic [TABLE_W-1:0]      pending_data_q;
  logic [TABLE_W-1:0]      alloc_word;
  logic [TABLE_W-1:0]      pending_word;
  logic                    pending_clk;
  logic                    pending_replaced;
  logic                    read_issue;
  logic                    read_sent_q;
  logic                    read_data_q;
  logic                    read_ack_q;
  logic [TABLE_W-1:0]      read_word_q;
  logic                    sram_enable_q;
  logic                    sram_write_q;
  logic [TAG_W-1:0]        sram_address_q;
  logic [TABLE_W-1:0]      sram_write_data_q;
  logic                    sram_write_next;
  logic [TABLE_W-1:0]      sram_write_data_next;
  logic                    sram_data_clk;
  logic [TABLE_W-1:0]      sram_read_data;

  // ---------------------------------------------------------------------------
  // Busy indices
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= '0;
    end else begin
      for (int i = 0; i < PRG_INDICES; i++) begin
        if (alloc_valid && candidate_q == TAG_W'(i)) begin
          busy_q[i] <= 1'b1;
        end else if (index_return_valid && index_return == TAG_W'(i)) begin
          busy_q[i] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate look-ahead
  // ---------------------------------------------------------------------------
  // The scan reads one aligned block of eight busy bits a cycle, from the
  // index after the last candidate. The allocation arrives registered, one
  // cycle after it took the candidate, so the candidate still names the
  // allocated index. The coalescing table makes no allocation in that
  // cycle, so the refill is ready for the next one.
  assign block_busy = busy_q[scan_q[TAG_W-1:OFFSET_W] * BLOCK_W +: BLOCK_W];

  always_comb begin
    logic seen;
    seen         = 1'b0;
    block_offset = '0;
    for (int k = 0; k < BLOCK_W; k++) begin
      block_open[k] = ~block_busy[k] & (OFFSET_W'(k) >= scan_q[OFFSET_W-1:0]);
      if (block_open[k] && !seen) begin
        block_offset = OFFSET_W'(k);
      end
      seen = seen | block_open[k];
    end
  end

  assign block_found = |block_open;
  assign refill      = ~candidate_valid_q | alloc_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_q            <= '0;
      candidate_q       <= '0;
      candidate_valid_q <= 1'b0;
    end else if (refill) begin
      candidate_valid_q <= block_found;
      if (block_found) begin
        candidate_q <= {scan_q[TAG_W-1:OFFSET_W], block_offset};
        scan_q      <= {scan_q[TAG_W-1:OFFSET_W], block_offset} + TAG_W'(1);
      end else begin
        scan_q      <= {scan_q[TAG_W-1:OFFSET_W] + BLOCK_SEL_W'(1), OFFSET_W'(0)};
      end
    end
  end

  // An allocation reaches the pending buffer one cycle after it is granted,
  // so the buffer must be empty then. It drains in any cycle without a
  // response write.
  assign group_ready = candidate_valid_q & (~pending_valid_q | ~table_write_valid);
  assign group_index = candidate_q;

  // ---------------------------------------------------------------------------
  // Pending allocation write
  // ---------------------------------------------------------------------------
  // The page, engine mask and page count arrive in the cycle after
  // alloc_valid, the first cycle in which the write can be made. They are
  // held here only from the end of that cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid_q <= 1'b0;
      pending_fresh_q <= 1'b0;
    end else begin
      pending_valid_q <= alloc_valid | (pending_valid_q & table_write_valid & ~pending_replaced);
      pending_fresh_q <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      pending_index_q <= candidate_q;
    end
  end

  pri_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_fresh_q),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  // A response write carries every field, so a buffered allocation write
  // for the same index is dropped rather than written over it.
  assign pending_replaced = table_write_valid & (table_write_index == pending_index_q);

  always_comb begin
    alloc_word                                = '0;
    alloc_word[TABLE_STATE_LSB +: 2]          = STATE_OPEN;
    alloc_word[TABLE_MASK_LSB +: MASK_W]      = alloc_mask;
    alloc_word[TABLE_COUNT_LSB +: COUNT_W]    = alloc_count;
    alloc_word[TABLE_PAGE_LSB +: PAGE_W]      = alloc_page;
  end

  always_ff @(posedge pending_clk) begin
    pending_data_q <= alloc_word;
  end

  assign pending_word = pending_fresh_q ? alloc_word : pending_data_q;

  // ---------------------------------------------------------------------------
  // Table port: response write, then allocation write, then indirect read
  // ---------------------------------------------------------------------------
  // A read request stays high through its acknowledge cycle, so no new read
  // starts while one is in flight or being acknowledged.
  assign read_issue = table_read_req & ~table_write_valid & ~pending_valid_q & ~read_sent_q & ~read_data_q & ~read_ack_q;

  assign sram_write_next      = table_write_valid | pending_valid_q;
  assign sram_write_data_next = table_write_valid ? table_write_data : pending_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable_q <= 1'b0;
      sram_write_q  <= 1'b0;
    end else begin
      sram_enable_q <= sram_write_next | read_issue;
      sram_write_q  <= sram_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (table_write_valid) begin
      sram_address_q <= table_write_index;
    end else if (pending_valid_q) begin
      sram_address_q <= pending_index_q;
    end else if (read_issue) begin
      sram_address_q <= table_read_index;
    end
  end

  pri_clock_gate u_sram_data_gate (
    .clk         (clk),
    .enable      (sram_write_next),
    .test_enable (scan_en),
    .gated_clk   (sram_data_clk)
  );

  always_ff @(posedge sram_data_clk) begin
    sram_write_data_q <= sram_write_data_next;
  end

  pri_sram_256x64 u_table (
    .clk        (clk),
    .enable     (sram_enable_q),
    .write      (sram_write_q),
    .address    (sram_address_q),
    .write_data (sram_write_data_q),
    .read_data  (sram_read_data)
  );

  // ---------------------------------------------------------------------------
  // Indirect read return
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      read_sent_q <= 1'b0;
      read_data_q <= 1'b0;
      read_ack_q  <= 1'b0;
    end else begin
      read_sent_q <= read_issue;
      read_data_q <= read_sent_q;
      read_ack_q  <= read_data_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_data_q) begin
      read_word_q <= sram_read_data;
    end
  end

  assign table_read_ack  = read_ack_q;
  assign table_read_data = read_word_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  alloc_of_candidate : assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_valid |-> candidate_valid_q && !busy_q[candidate_q]);

  alloc_gap : assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_valid |=> !alloc_valid);

  alloc_page_held : assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_valid |=> $stable(alloc_page));

  pending_room : assert property (@(posedge clk) disable iff (rst !== 1'b0) alloc_valid |-> ~pending_valid_q);

  candidate_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) candidate_valid_q |-> ~busy_q[candidate_q]);

endmodule
