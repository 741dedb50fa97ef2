// ---------------------------------------------------------------------------
// pri_tracker.sv   PRG Response intake, outcome and release broadcast
// ---------------------------------------------------------------------------

module pri_tracker
  import pri_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     port_rst,

  // PRG Response port
  input  logic                     pcie_rsp_valid,
  output logic                     pcie_rsp_ready,
  // Response bits 63:33 are ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [RESPONSE_W-1:0]    pcie_rsp_data,
  // verilator lint_on UNUSEDSIGNAL

  // Coalescing table lookup
  output logic                     lookup_valid,
  output logic [RSP_INDEX_W-1:0]   lookup_index,
  output logic [PASID_W-1:0]       lookup_pasid,
  output logic [CODE_W-1:0]        answer_code,
  input  logic                     answer_hit,
  input  logic [MASK_W-1:0]        answer_mask,
  input  logic [COUNT_W-1:0]       answer_count,
  input  logic [PAGE_W-1:0]        answer_page,

  // Release broadcast
  output logic                     release_valid [CLUSTERS],
  output logic [TAG_W-1:0]         release_tag   [CLUSTERS],
  output logic [CODE_W-1:0]        release_code  [CLUSTERS],

  // PRG table write
  output logic                     table_write_valid,
  output logic [TAG_W-1:0]         table_write_index,
  output logic [TABLE_W-1:0]       table_write_data,

  output logic [UNEXPECTED_W-1:0]  status_unexpected_count,
  output logic                     status_unexpected_seen
);

  logic                     ready_q;
  logic                     accept;

  logic                     r0_valid_q;
  logic [RSP_INDEX_W-1:0]   r0_index_q;
  logic [CODE_W-1:0]        r0_code_q;
  logic [PASID_W-1:0]       r0_pasid_q;

  logic                     r1_valid_q;
  logic [TAG_W-1:0]         r1_tag_q;
  logic [CODE_W-1:0]        r1_code_q;
  logic                     unexpected;

  logic                     r2_valid_q;
  logic [TAG_W-1:0]         r2_tag_q;
  logic [CODE_W-1:0]        r2_code_q;

  logic                     r3_valid_q;
  logic [TAG_W-1:0]         r3_tag_q;
  logic [CODE_W-1:0]        r3_code_q;

  logic [UNEXPECTED_W-1:0]  unexpected_count_q;
  logic                     unexpected_seen_q;

  // ---------------------------------------------------------------------------
  // R0 response register
  // ---------------------------------------------------------------------------
  // The port reset leads the core reset by one cycle, so ready is low in
  // every cycle of the core reset.
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign pcie_rsp_ready = ready_q;
  assign accept         = pcie_rsp_valid & ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid_q <= 1'b0;
    end else begin
      r0_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      r0_index_q <= pcie_rsp_data[RSP_INDEX_LSB +: RSP_INDEX_W];
      r0_code_q  <= pcie_rsp_data[RSP_CODE_LSB +: CODE_W];
      r0_pasid_q <= pcie_rsp_data[RSP_PASID_LSB +: PASID_W];
    end
  end

  assign lookup_valid = r0_valid_q;
  assign lookup_index = r0_index_q;
  assign lookup_pasid = r0_pasid_q;

  // ---------------------------------------------------------------------------
  // R1 outcome
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid_q <= 1'b0;
    end else begin
      r1_valid_q <= r0_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_valid_q) begin
      r1_tag_q  <= r0_index_q[TAG_W-1:0];
      r1_code_q <= r0_code_q;
    end
  end

  assign answer_code = r1_code_q;
  assign unexpected  = r1_valid_q & ~answer_hit;

  // ---------------------------------------------------------------------------
  // R2 release broadcast
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      r2_valid_q <= 1'b0;
    end else begin
      r2_valid_q <= r1_valid_q & answer_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid_q) begin
      r2_tag_q  <= r1_tag_q;
      r2_code_q <= r1_code_q;
    end
  end

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      release_valid[c] = r2_valid_q;
      release_tag[c]   = r2_tag_q;
      release_code[c]  = r2_code_q;
    end
  end

  // ---------------------------------------------------------------------------
  // R3 table write
  // ---------------------------------------------------------------------------
  // Joins reach the entry's mask and count one cycle after they resolve, so
  // the table is written a cycle after the broadcast.
  always_ff @(posedge clk) begin
    if (rst) begin
      r3_valid_q <= 1'b0;
    end else begin
      r3_valid_q <= r2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (r2_valid_q) begin
      r3_tag_q  <= r2_tag_q;
      r3_code_q <= r2_code_q;
    end
  end

  assign table_write_valid = r3_valid_q;
  assign table_write_index = r3_tag_q;

  always_comb begin
    table_write_data                                  = '0;
    table_write_data[TABLE_STATE_LSB +: 2]            = (r3_code_q == '0) ? STATE_SUCCESS : STATE_FAILED;
    table_write_data[TABLE_CODE_LSB +: CODE_W]        = r3_code_q;
    table_write_data[TABLE_MASK_LSB +: MASK_W]        = answer_mask;
    table_write_data[TABLE_COUNT_LSB +: COUNT_W]      = answer_count;
    table_write_data[TABLE_PAGE_LSB +: PAGE_W]        = answer_page;
  end

  // ---------------------------------------------------------------------------
  // Unexpected responses
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      unexpected_count_q <= '0;
      unexpected_seen_q  <= 1'b0;
    end else if (unexpected) begin
      if (unexpected_count_q != '1) begin
        unexpected_count_q <= unexpected_count_q + UNEXPECTED_W'(1);
      end
      unexpected_seen_q <= 1'b1;
    end
  end

  assign status_unexpected_count = unexpected_count_q;
  assign status_unexpected_seen  = unexpected_seen_q;

endmodule
