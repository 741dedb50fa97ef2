// ---------------------------------------------------------------------------
// pri_request.sv   Page Request formatting and output queue
// ---------------------------------------------------------------------------

module pri_request
  import pri_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_rst,
  input  logic                   scan_en,

  // Allocation from the coalescing table, registered at F4
  input  logic                   alloc_valid,
  input  logic [TAG_W-1:0]       alloc_index,
  input  logic [KEY_W-1:0]       alloc_key,
  input  logic [ACCESS_W-1:0]    alloc_access,
  output logic                   request_space,

  // Page Request port
  output logic                   pcie_req_valid,
  input  logic                   pcie_req_ready,
  output logic [REQUEST_W-1:0]   pcie_req_data
);

  localparam int PAYLOAD_W = ACCESS_W + KEY_W + TAG_W;

  logic [REQUEST_DEPTH-1:0]  queue_valid_q;
  logic [PAYLOAD_W-1:0]      queue_payload [REQUEST_DEPTH];
  logic [PAYLOAD_W-1:0]      alloc_payload;
  logic [REQUEST_DEPTH-1:0]  queue_shift;
  logic [REQUEST_DEPTH-1:0]  queue_write;
  logic [REQUEST_DEPTH-1:0]  queue_valid_next;
  logic [REQUEST_DEPTH-1:0]  valid_above;
  logic [REQUEST_DEPTH-1:0]  valid_below;
  logic                      pop;
  logic                      push;

  logic [PAGE_W-1:0]      head_page;
  logic [PASID_W-1:0]     head_pasid;
  logic [TAG_W-1:0]       head_index;
  logic [ACCESS_W-1:0]    head_access;

  // ---------------------------------------------------------------------------
  // Space
  // ---------------------------------------------------------------------------
  // Space counts the allocation in F4 and every queued request, without this
  // cycle's pop, so that the ready input stays off the allocation path.
  assign request_space = ~queue_valid_q[REQUEST_DEPTH-1] & ~(queue_valid_q[REQUEST_DEPTH-2] & alloc_valid);

  // ---------------------------------------------------------------------------
  // Output queue
  // ---------------------------------------------------------------------------
  assign pop           = queue_valid_q[0] & pcie_req_ready;
  assign push          = alloc_valid;
  assign alloc_payload = {alloc_access, alloc_key, alloc_index};

  // On a pop every entry refills from the one above it, and the new
  // request lands in the first entry left free.
  assign valid_above = {1'b0, queue_valid_q[REQUEST_DEPTH-1:1]};
  assign valid_below = {queue_valid_q[REQUEST_DEPTH-2:0], 1'b1};
  assign queue_shift = {REQUEST_DEPTH{pop}} & valid_above;

  always_comb begin
    if (pop) begin
      queue_write      = {REQUEST_DEPTH{push}} & queue_valid_q & ~valid_above;
      queue_valid_next = valid_above | queue_write;
    end else begin
      queue_write      = {REQUEST_DEPTH{push}} & ~queue_valid_q & valid_below;
      queue_valid_next = queue_valid_q | queue_write;
    end
  end

  // The port reset leads the core reset by one cycle, so the valid at the
  // pin is low in every cycle of the core reset.
  always_ff @(posedge clk) begin
    if (port_rst || rst) begin
      queue_valid_q <= '0;
    end else begin
      queue_valid_q <= queue_valid_next;
    end
  end

  for (genvar k = 0; k < REQUEST_DEPTH; k++) begin : g_entry
    logic [PAYLOAD_W-1:0] payload_q;
    logic [PAYLOAD_W-1:0] refill_payload;
    logic                 entry_clk;

    if (k + 1 < REQUEST_DEPTH) begin : g_shift
      assign refill_payload = queue_shift[k] ? queue_payload[k + 1] : alloc_payload;
    end else begin : g_last
      assign refill_payload = alloc_payload;
    end

    pri_clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_shift[k] | queue_write[k]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload_q <= refill_payload;
    end

    assign queue_payload[k] = payload_q;
  end

  // ---------------------------------------------------------------------------
  // Page Request word
  // ---------------------------------------------------------------------------
  assign head_index  = queue_payload[0][0 +: TAG_W];
  assign head_page   = queue_payload[0][TAG_W +: PAGE_W];
  assign head_pasid  = queue_payload[0][TAG_W + PAGE_W +: PASID_W];
  assign head_access = queue_payload[0][TAG_W + KEY_W +: ACCESS_W];

  assign pcie_req_valid = queue_valid_q[0];

  // Constant fields: one request per group (last), user-mode engines, PASID
  // always present, 48-bit engine addresses and a 256-entry index space.
  always_comb begin
    pcie_req_data                                 = '0;
    pcie_req_data[REQ_READ_BIT]                   = head_access[0];
    pcie_req_data[REQ_WRITE_BIT]                  = head_access[1];
    pcie_req_data[REQ_LAST_BIT]                   = 1'b1;
    pcie_req_data[REQ_INDEX_LSB +: TAG_W]         = head_index;
    pcie_req_data[REQ_PAGE_LSB +: PAGE_W]         = head_page;
    pcie_req_data[REQ_PASID_LSB +: PASID_W]       = head_pasid;
    pcie_req_data[REQ_EXECUTE_BIT]                = head_access[2];
    pcie_req_data[REQ_PRIV_BIT]                   = 1'b0;
    pcie_req_data[REQ_PASID_EN_BIT]               = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> (~queue_valid_q[REQUEST_DEPTH-1] | pop));

endmodule
