// ---------------------------------------------------------------------------
// pri_intake.sv   Fault port intake FIFO of one cluster
// ---------------------------------------------------------------------------

module pri_intake
  import pri_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_rst,
  input  logic                  scan_en,
  input  logic                  core_enable,

  input  logic                  flt_valid,
  output logic                  flt_ready,
  input  logic [FAULT_W-1:0]    flt_data,

  output logic                  lane_valid,
  output logic [KEY_W-1:0]      lane_key,
  output logic                  lane_parked,
  output logic [ACCESS_W-1:0]   lane_access,
  output logic [ENGINE_W-1:0]   lane_engine,
  output logic [STREAM_W-1:0]   lane_stream,
  output logic [INFLIGHT_W-1:0] lane_inflight,
  input  logic                  lane_take,
  input  logic                  resolve_ok,

  output logic [CONTEXTS-1:0]   head_select,

  output logic                  resolved_valid,
  output logic [CONTEXTS-1:0]   resolved_select,
  output logic [DESC_W-1:0]     resolved_descriptor,
  output logic [ENGINE_W-1:0]   resolved_engine,
  output logic [STREAM_W-1:0]   resolved_stream,
  output logic [ACCESS_W-1:0]   resolved_access,
  output logic [PAGE_W-1:0]     resolved_page,
  output logic                  resolved_parked
);

  localparam int INDEX_W   = $clog2(INTAKE_DEPTH);
  localparam int PTR_W     = INDEX_W + 1;
  localparam int CONTEXT_W = ENGINE_W + STREAM_W;
  localparam int RESOLVE_W = DESC_W + ENGINE_W + STREAM_W + ACCESS_W + PAGE_W + 1;
  localparam int LANE_W    = KEY_W + 1 + ACCESS_W + ENGINE_W + STREAM_W;

  logic [FAULT_W-1:0]      entry_q [INTAKE_DEPTH];
  logic [PTR_W-1:0]        write_ptr_q;
  logic [PTR_W-1:0]        send_ptr_q;
  logic [PTR_W-1:0]        head_ptr_q;
  logic [INDEX_W-1:0]      head_after;
  logic [INFLIGHT_W-1:0]   count_q;
  logic [INFLIGHT_W-1:0]   count_next;
  logic                    ready_q;
  logic                    push;
  logic [INTAKE_DEPTH-1:0] send_onehot;
  logic [INTAKE_DEPTH-1:0] head_onehot;
  logic [INTAKE_DEPTH-1:0] after_onehot;
  logic [LANE_W-1:0]       send_fields;
  logic [RESOLVE_W-1:0]    head_fields;
  logic [CONTEXT_W-1:0]    head_context;
  logic [CONTEXT_W-1:0]    after_context;
  logic [CONTEXTS-1:0]     head_decoded;
  logic [CONTEXTS-1:0]     after_decoded;
  logic [CONTEXTS-1:0]     head_select_q;
  logic                    resolved_valid_q;
  logic                    resolved_clk;

  // ---------------------------------------------------------------------------
  // Occupancy and ready
  // ---------------------------------------------------------------------------
  assign push = flt_valid & ready_q;

  always_comb begin
    count_next = count_q;
    if (push && !resolve_ok) begin
      count_next = count_q + INFLIGHT_W'(1);
    end
    if (resolve_ok && !push) begin
      count_next = count_q - INFLIGHT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= '0;
    end else begin
      count_q <= count_next;
    end
  end

  // Port register, reset from port_rst one cycle ahead of the core reset
  always_ff @(posedge clk) begin
    if (rst || port_rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= core_enable & (count_next < INFLIGHT_W'(INTAKE_DEPTH));
    end
  end

  assign flt_ready     = ready_q;
  assign lane_inflight = count_q;

  // ---------------------------------------------------------------------------
  // Pointers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr_q <= '0;
      send_ptr_q  <= '0;
      head_ptr_q  <= '0;
    end else begin
      if (push) begin
        write_ptr_q <= write_ptr_q + PTR_W'(1);
      end
      if (lane_take) begin
        send_ptr_q <= send_ptr_q + PTR_W'(1);
      end
      if (resolve_ok) begin
        head_ptr_q <= head_ptr_q + PTR_W'(1);
      end
    end
  end

  assign head_after = head_ptr_q[INDEX_W-1:0] + INDEX_W'(1);

  always_comb begin
    for (int i = 0; i < INTAKE_DEPTH; i++) begin
      send_onehot[i]  = send_ptr_q[INDEX_W-1:0] == INDEX_W'(i);
      head_onehot[i]  = head_ptr_q[INDEX_W-1:0] == INDEX_W'(i);
      after_onehot[i] = head_after == INDEX_W'(i);
    end
  end

  // ---------------------------------------------------------------------------
  // Entry banks
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < INTAKE_DEPTH; i++) begin : g_entry
    logic               entry_load;
    logic               entry_clk;
    logic [FAULT_W-1:0] data_q;

    assign entry_load = push & (write_ptr_q[INDEX_W-1:0] == INDEX_W'(i));

    pri_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= flt_data;
    end

    assign entry_q[i] = data_q;
  end

  // ---------------------------------------------------------------------------
  // Entry selection
  // ---------------------------------------------------------------------------
  always_comb begin
    send_fields   = '0;
    head_fields   = '0;
    head_context  = '0;
    after_context = '0;
    for (int i = 0; i < INTAKE_DEPTH; i++) begin
      send_fields   = send_fields | ({LANE_W{send_onehot[i]}} &
                      {entry_q[i][FLT_PASID_LSB +: PASID_W], entry_q[i][FLT_PAGE_LSB +: PAGE_W],
                       entry_q[i][FLT_PARKED_BIT], entry_q[i][FLT_ACCESS_LSB +: ACCESS_W],
                       entry_q[i][FLT_ENGINE_LSB +: ENGINE_W], entry_q[i][FLT_STREAM_LSB +: STREAM_W]});
      head_fields   = head_fields | ({RESOLVE_W{head_onehot[i]}} &
                      {entry_q[i][FLT_DESC_LSB +: DESC_W], entry_q[i][FLT_ENGINE_LSB +: ENGINE_W],
                       entry_q[i][FLT_STREAM_LSB +: STREAM_W], entry_q[i][FLT_ACCESS_LSB +: ACCESS_W],
                       entry_q[i][FLT_PAGE_LSB +: PAGE_W], entry_q[i][FLT_PARKED_BIT]});
      head_context  = head_context | ({CONTEXT_W{head_onehot[i]}} &
                      {entry_q[i][FLT_ENGINE_LSB +: ENGINE_W], entry_q[i][FLT_STREAM_LSB +: STREAM_W]});
      after_context = after_context | ({CONTEXT_W{after_onehot[i]}} &
                      {entry_q[i][FLT_ENGINE_LSB +: ENGINE_W], entry_q[i][FLT_STREAM_LSB +: STREAM_W]});
    end
  end

  // ---------------------------------------------------------------------------
  // Lane to F1
  // ---------------------------------------------------------------------------
  assign lane_valid = send_ptr_q != write_ptr_q;

  assign {lane_key, lane_parked, lane_access, lane_engine, lane_stream} = send_fields;

  // ---------------------------------------------------------------------------
  // Stream context of the head fault
  // ---------------------------------------------------------------------------
  // The select is registered for the fault that heads the FIFO after this edge. A fault
  // written at this edge is not yet sent to F1, so it cannot resolve before the select
  // has been reloaded from its entry.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      head_decoded[i]  = head_context == CONTEXT_W'(i);
      after_decoded[i] = after_context == CONTEXT_W'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_select_q <= '0;
    end else if (resolve_ok) begin
      head_select_q <= after_decoded;
    end else begin
      head_select_q <= head_decoded;
    end
  end

  assign head_select = head_select_q;

  // ---------------------------------------------------------------------------
  // F4 register and SRAM write data
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      resolved_valid_q <= 1'b0;
    end else begin
      resolved_valid_q <= resolve_ok;
    end
  end

  assign resolved_valid = resolved_valid_q;

  pri_clock_gate u_resolved_gate (
    .clk         (clk),
    .enable      (resolve_ok),
    .test_enable (scan_en),
    .gated_clk   (resolved_clk)
  );

  always_ff @(posedge resolved_clk) begin
    {resolved_descriptor, resolved_engine, resolved_stream, resolved_access, resolved_page,
     resolved_parked} <= head_fields;
    resolved_select <= head_decoded;
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  take_needs_fault : assert property (@(posedge clk) disable iff (rst !== 1'b0) !lane_take || lane_valid);

  resolve_needs_sent : assert property (@(posedge clk) disable iff (rst !== 1'b0) !resolve_ok || (head_ptr_q != send_ptr_q));

  head_select_current : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (head_ptr_q == send_ptr_q) || (head_select_q == head_decoded));

endmodule
