// ---------------------------------------------------------------------------
// pri.sv   Waddington-PRI page-request interface top level
// ---------------------------------------------------------------------------

module pri
  import pri_pkg::*;
#(
  parameter int COALESCE_ENTRIES = 24
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     hclk,
  input  logic                     hrst_n,

  input  logic                     flt0_valid,
  output logic                     flt0_ready,
  input  logic [FAULT_W-1:0]       flt0_data,
  input  logic                     flt1_valid,
  output logic                     flt1_ready,
  input  logic [FAULT_W-1:0]       flt1_data,
  input  logic                     flt2_valid,
  output logic                     flt2_ready,
  input  logic [FAULT_W-1:0]       flt2_data,
  input  logic                     flt3_valid,
  output logic                     flt3_ready,
  input  logic [FAULT_W-1:0]       flt3_data,

  output logic                     rpl0_valid,
  input  logic                     rpl0_ready,
  output logic [REPLAY_W-1:0]      rpl0_data,
  output logic                     rpl1_valid,
  input  logic                     rpl1_ready,
  output logic [REPLAY_W-1:0]      rpl1_data,
  output logic                     rpl2_valid,
  input  logic                     rpl2_ready,
  output logic [REPLAY_W-1:0]      rpl2_data,
  output logic                     rpl3_valid,
  input  logic                     rpl3_ready,
  output logic [REPLAY_W-1:0]      rpl3_data,

  output logic                     pcie_req_valid,
  input  logic                     pcie_req_ready,
  output logic [REQUEST_W-1:0]     pcie_req_data,
  input  logic                     pcie_rsp_valid,
  output logic                     pcie_rsp_ready,
  input  logic [RESPONSE_W-1:0]    pcie_rsp_data,

  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,

  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Cluster port arrays
  // ---------------------------------------------------------------------------
  logic                  flt_valid [CLUSTERS];
  logic                  flt_ready [CLUSTERS];
  logic [FAULT_W-1:0]    flt_data  [CLUSTERS];
  logic                  rpl_valid [CLUSTERS];
  logic                  rpl_ready [CLUSTERS];
  logic [REPLAY_W-1:0]   rpl_data  [CLUSTERS];

  assign flt_valid[0] = flt0_valid;
  assign flt_valid[1] = flt1_valid;
  assign flt_valid[2] = flt2_valid;
  assign flt_valid[3] = flt3_valid;
  assign flt_data[0]  = flt0_data;
  assign flt_data[1]  = flt1_data;
  assign flt_data[2]  = flt2_data;
  assign flt_data[3]  = flt3_data;
  assign flt0_ready   = flt_ready[0];
  assign flt1_ready   = flt_ready[1];
  assign flt2_ready   = flt_ready[2];
  assign flt3_ready   = flt_ready[3];

  assign rpl_ready[0] = rpl0_ready;
  assign rpl_ready[1] = rpl1_ready;
  assign rpl_ready[2] = rpl2_ready;
  assign rpl_ready[3] = rpl3_ready;
  assign rpl0_valid   = rpl_valid[0];
  assign rpl1_valid   = rpl_valid[1];
  assign rpl2_valid   = rpl_valid[2];
  assign rpl3_valid   = rpl_valid[3];
  assign rpl0_data    = rpl_data[0];
  assign rpl1_data    = rpl_data[1];
  assign rpl2_data    = rpl_data[2];
  assign rpl3_data    = rpl_data[3];

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Resets, enable and register file
  // ---------------------------------------------------------------------------
  logic                      port_rst;
  logic                      core_rst;
  logic                      core_enable;
  logic [UNEXPECTED_W-1:0]   status_unexpected_count;
  logic                      status_unexpected_seen;
  logic [OPEN_GROUPS_W-1:0]  status_open_groups;
  logic                      table_read_req;
  logic [TAG_W-1:0]          table_read_index;
  logic                      table_read_ack;
  logic [TABLE_W-1:0]        table_read_data;

  pri_csr u_csr (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .hclk                    (hclk),
    .hrst_n                  (hrst_n),
    .scan_en                 (scan_en),
    .ahb_hsel                (ahb_hsel),
    .ahb_haddr               (ahb_haddr),
    .ahb_htrans              (ahb_htrans),
    .ahb_hwrite              (ahb_hwrite),
    .ahb_hsize               (ahb_hsize),
    .ahb_hwdata              (ahb_hwdata),
    .ahb_hready              (ahb_hready),
    .ahb_hrdata              (ahb_hrdata),
    .ahb_hreadyout           (ahb_hreadyout),
    .ahb_hresp               (ahb_hresp),
    .port_rst                (port_rst),
    .core_rst                (core_rst),
    .core_enable             (core_enable),
    .status_unexpected_count (status_unexpected_count),
    .status_unexpected_seen  (status_unexpected_seen),
    .status_open_groups      (status_open_groups),
    .table_read_req          (table_read_req),
    .table_read_index        (table_read_index),
    .table_read_ack          (table_read_ack),
    .table_read_data         (table_read_data)
  );

  // ---------------------------------------------------------------------------
  // Cluster to core signals
  // ---------------------------------------------------------------------------
  logic                      lane_valid        [CLUSTERS];
  logic [KEY_W-1:0]          lane_key          [CLUSTERS];
  logic                      lane_parked       [CLUSTERS];
  logic [ACCESS_W-1:0]       lane_access       [CLUSTERS];
  logic [ENGINE_W-1:0]       lane_engine       [CLUSTERS];
  logic [STREAM_W-1:0]       lane_stream       [CLUSTERS];
  logic [INFLIGHT_W-1:0]     lane_inflight     [CLUSTERS];
  logic                      lane_take         [CLUSTERS];
  logic [RUNS_W-1:0]         head_runs         [CLUSTERS];
  logic                      head_tail_valid   [CLUSTERS];
  logic                      head_tail_released [CLUSTERS];
  logic [TAG_W-1:0]          head_tail_tag     [CLUSTERS];
  logic                      head_slot_ok      [CLUSTERS];
  logic                      resolve_ok        [CLUSTERS];
  logic                      res_valid         [CLUSTERS];
  logic [TAG_W-1:0]          res_tag           [CLUSTERS];
  logic                      res_released      [CLUSTERS];
  logic [CODE_W-1:0]         res_code          [CLUSTERS];
  logic                      release_valid     [CLUSTERS];
  logic [TAG_W-1:0]          release_tag       [CLUSTERS];
  logic [CODE_W-1:0]         release_code      [CLUSTERS];

  // ---------------------------------------------------------------------------
  // Clusters
  // ---------------------------------------------------------------------------
  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_cluster
    logic [CONTEXTS-1:0]                  head_select;
    logic                                 resolved_valid;
    logic [CONTEXTS-1:0]                  resolved_select;
    logic [DESC_W-1:0]                    resolved_descriptor;
    logic [ENGINE_W-1:0]                  resolved_engine;
    logic [STREAM_W-1:0]                  resolved_stream;
    logic [ACCESS_W-1:0]                  resolved_access;
    logic [PAGE_W-1:0]                    resolved_page;
    logic                                 resolved_parked;
    logic [PAIRS-1:0]                     slot_ok;
    logic [PAIRS-1:0]                     slot_any;
    logic [PAIRS-1:0][SLOT_W-1:0]         free_slot;
    logic [PAIRS-1:0]                     write_valid;
    logic [PAIR_STREAM_W-1:0]             write_stream;
    logic [SLOT_W-1:0]                    write_slot;
    logic [ENTRY_W-1:0]                   write_entry;
    logic [PAIRS-1:0]                     done_valid;
    logic [PAIRS-1:0][PAIR_STREAM_W-1:0]  done_stream;
    logic [CONTEXTS-1:0]                  context_ready;
    logic [CONTEXTS-1:0]                  context_tail_ready;
    logic [CONTEXTS-1:0][SLOT_W-1:0]      context_head;
    logic [CONTEXTS-1:0][SLOT_W-1:0]      context_head_next;
    logic [CONTEXTS-1:0][SLOT_W-1:0]      context_boundary;
    logic [CONTEXTS-1:0][SLOT_W-1:0]      context_first;
    logic [CONTEXTS-1:0][CODE_W-1:0]      context_head_code;
    logic [CONTEXTS-1:0][CODE_W-1:0]      context_tail_code;
    logic [CONTEXTS-1:0][PAGE_W-1:0]      context_head_page;
    logic [CONTEXTS-1:0][PAGE_W-1:0]      context_tail_page;
    logic [PAIRS-1:0]                     read_valid;
    logic [PAIRS-1:0][SLOT_W-1:0]         read_slot;
    logic [PAIRS-1:0][ENTRY_W-1:0]        read_data;

    pri_intake u_intake (
      .clk                 (clk),
      .rst                 (core_rst),
      .port_rst            (port_rst),
      .scan_en             (scan_en),
      .core_enable         (core_enable),
      .flt_valid           (flt_valid[cluster]),
      .flt_ready           (flt_ready[cluster]),
      .flt_data            (flt_data[cluster]),
      .lane_valid          (lane_valid[cluster]),
      .lane_key            (lane_key[cluster]),
      .lane_parked         (lane_parked[cluster]),
      .lane_access         (lane_access[cluster]),
      .lane_engine         (lane_engine[cluster]),
      .lane_stream         (lane_stream[cluster]),
      .lane_inflight       (lane_inflight[cluster]),
      .lane_take           (lane_take[cluster]),
      .resolve_ok          (resolve_ok[cluster]),
      .head_select         (head_select),
      .resolved_valid      (resolved_valid),
      .resolved_select     (resolved_select),
      .resolved_descriptor (resolved_descriptor),
      .resolved_engine     (resolved_engine),
      .resolved_stream     (resolved_stream),
      .resolved_access     (resolved_access),
      .resolved_page       (resolved_page),
      .resolved_parked     (resolved_parked)
    );

    pri_stream_table u_streams (
      .clk                 (clk),
      .rst                 (core_rst),
      .scan_en             (scan_en),
      .head_select         (head_select),
      .head_runs           (head_runs[cluster]),
      .head_tail_valid     (head_tail_valid[cluster]),
      .head_tail_released  (head_tail_released[cluster]),
      .head_tail_tag       (head_tail_tag[cluster]),
      .head_slot_ok        (head_slot_ok[cluster]),
      .res_valid           (res_valid[cluster]),
      .res_tag             (res_tag[cluster]),
      .res_released        (res_released[cluster]),
      .res_code            (res_code[cluster]),
      .resolved_valid      (resolved_valid),
      .resolved_select     (resolved_select),
      .resolved_descriptor (resolved_descriptor),
      .resolved_engine     (resolved_engine),
      .resolved_stream     (resolved_stream),
      .resolved_access     (resolved_access),
      .resolved_page       (resolved_page),
      .resolved_parked     (resolved_parked),
      .release_valid       (release_valid[cluster]),
      .release_tag         (release_tag[cluster]),
      .release_code        (release_code[cluster]),
      .slot_ok             (slot_ok),
      .slot_any            (slot_any),
      .free_slot           (free_slot),
      .write_valid         (write_valid),
      .write_stream        (write_stream),
      .write_slot          (write_slot),
      .write_entry         (write_entry),
      .done_valid          (done_valid),
      .done_stream         (done_stream),
      .context_ready       (context_ready),
      .context_tail_ready  (context_tail_ready),
      .context_head        (context_head),
      .context_head_next   (context_head_next),
      .context_boundary    (context_boundary),
      .context_first       (context_first),
      .context_head_code   (context_head_code),
      .context_tail_code   (context_tail_code),
      .context_head_page   (context_head_page),
      .context_tail_page   (context_tail_page)
    );

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      pri_replay_queue u_queue (
        .clk         (clk),
        .rst         (core_rst),
        .write_valid (write_valid[pair]),
        .write_slot  (write_slot),
        .write_entry (write_entry),
        .read_valid  (read_valid[pair]),
        .read_slot   (read_slot[pair]),
        .read_data   (read_data[pair]),
        .free_slot   (free_slot[pair]),
        .slot_ok     (slot_ok[pair]),
        .slot_any    (slot_any[pair])
      );
    end

    pri_sequencer u_sequencer (
      .clk                 (clk),
      .rst                 (core_rst),
      .port_rst            (port_rst),
      .scan_en             (scan_en),
      .context_ready       (context_ready),
      .context_tail_ready  (context_tail_ready),
      .context_head        (context_head),
      .context_head_next   (context_head_next),
      .context_boundary    (context_boundary),
      .context_first       (context_first),
      .context_head_code   (context_head_code),
      .context_tail_code   (context_tail_code),
      .context_head_page   (context_head_page),
      .context_tail_page   (context_tail_page),
      .write_valid         (write_valid),
      .write_stream        (write_stream),
      .done_valid          (done_valid),
      .done_stream         (done_stream),
      .read_valid          (read_valid),
      .read_slot           (read_slot),
      .read_data           (read_data),
      .rpl_valid           (rpl_valid[cluster]),
      .rpl_ready           (rpl_ready[cluster]),
      .rpl_data            (rpl_data[cluster])
    );
  end

  // ---------------------------------------------------------------------------
  // Coalescing table, groups, requests and responses
  // ---------------------------------------------------------------------------
  logic                      group_ready;
  logic [TAG_W-1:0]          group_index;
  logic                      request_space;
  logic                      alloc_valid;
  logic [TAG_W-1:0]          alloc_index;
  logic [KEY_W-1:0]          alloc_key;
  logic [ACCESS_W-1:0]       alloc_access;
  logic [MASK_W-1:0]         alloc_mask;
  logic [COUNT_W-1:0]        alloc_count;
  logic                      index_return_valid;
  logic [TAG_W-1:0]          index_return;
  logic                      lookup_valid;
  logic [RSP_INDEX_W-1:0]    lookup_index;
  logic [PASID_W-1:0]        lookup_pasid;
  logic [CODE_W-1:0]         answer_code;
  logic                      answer_hit;
  logic [MASK_W-1:0]         answer_mask;
  logic [COUNT_W-1:0]        answer_count;
  logic [PAGE_W-1:0]         answer_page;
  logic                      table_write_valid;
  logic [TAG_W-1:0]          table_write_index;
  logic [TABLE_W-1:0]        table_write_data;

  pri_coalesce #(
    .COALESCE_ENTRIES (COALESCE_ENTRIES)
  ) u_coalesce (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .lane_valid         (lane_valid),
    .lane_key           (lane_key),
    .lane_parked        (lane_parked),
    .lane_access        (lane_access),
    .lane_engine        (lane_engine),
    .lane_stream        (lane_stream),
    .lane_inflight      (lane_inflight),
    .lane_take          (lane_take),
    .head_runs          (head_runs),
    .head_tail_valid    (head_tail_valid),
    .head_tail_released (head_tail_released),
    .head_tail_tag      (head_tail_tag),
    .head_slot_ok       (head_slot_ok),
    .resolve_ok         (resolve_ok),
    .res_valid          (res_valid),
    .res_tag            (res_tag),
    .res_released       (res_released),
    .res_code           (res_code),
    .group_ready        (group_ready),
    .group_index        (group_index),
    .request_space      (request_space),
    .alloc_valid        (alloc_valid),
    .alloc_index        (alloc_index),
    .alloc_key          (alloc_key),
    .alloc_access       (alloc_access),
    .alloc_mask         (alloc_mask),
    .alloc_count        (alloc_count),
    .index_return_valid (index_return_valid),
    .index_return       (index_return),
    .lookup_valid       (lookup_valid),
    .lookup_index       (lookup_index),
    .lookup_pasid       (lookup_pasid),
    .answer_code        (answer_code),
    .answer_hit         (answer_hit),
    .answer_mask        (answer_mask),
    .answer_count       (answer_count),
    .answer_page        (answer_page),
    .status_open_groups (status_open_groups)
  );

  pri_group u_group (
    .clk                (clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .group_ready        (group_ready),
    .group_index        (group_index),
    .alloc_valid        (alloc_valid),
    .alloc_page         (alloc_key[PAGE_W-1:0]),
    .alloc_mask         (alloc_mask),
    .alloc_count        (alloc_count),
    .index_return_valid (index_return_valid),
    .index_return       (index_return),
    .table_write_valid  (table_write_valid),
    .table_write_index  (table_write_index),
    .table_write_data   (table_write_data),
    .table_read_req     (table_read_req),
    .table_read_index   (table_read_index),
    .table_read_ack     (table_read_ack),
    .table_read_data    (table_read_data)
  );

  pri_request u_request (
    .clk            (clk),
    .rst            (core_rst),
    .port_rst       (port_rst),
    .scan_en        (scan_en),
    .alloc_valid    (alloc_valid),
    .alloc_index    (alloc_index),
    .alloc_key      (alloc_key),
    .alloc_access   (alloc_access),
    .request_space  (request_space),
    .pcie_req_valid (pcie_req_valid),
    .pcie_req_ready (pcie_req_ready),
    .pcie_req_data  (pcie_req_data)
  );

  pri_tracker u_tracker (
    .clk                     (clk),
    .rst                     (core_rst),
    .port_rst                (port_rst),
    .pcie_rsp_valid          (pcie_rsp_valid),
    .pcie_rsp_ready          (pcie_rsp_ready),
    .pcie_rsp_data           (pcie_rsp_data),
    .lookup_valid            (lookup_valid),
    .lookup_index            (lookup_index),
    .lookup_pasid            (lookup_pasid),
    .answer_code             (answer_code),
    .answer_hit              (answer_hit),
    .answer_mask             (answer_mask),
    .answer_count            (answer_count),
    .answer_page             (answer_page),
    .release_valid           (release_valid),
    .release_tag             (release_tag),
    .release_code            (release_code),
    .table_write_valid       (table_write_valid),
    .table_write_index       (table_write_index),
    .table_write_data        (table_write_data),
    .status_unexpected_count (status_unexpected_count),
    .status_unexpected_seen  (status_unexpected_seen)
  );

endmodule
