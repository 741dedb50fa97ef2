// ---------------------------------------------------------------------------
// xcheck_tb.sv   Known control outputs after reset, idle and in traffic
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD    = 1.142;
  localparam real HCLK_PERIOD   = 4.0;
  localparam int  RESET_CYCLES  = 16;
  localparam int  IDLE_CYCLES   = 200;
  localparam int  WAIT_LIMIT    = 400;
  localparam logic [11:0] ADDR_CTRL = 12'h004;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                clk = 1'b0;
  logic                hclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                hrst_n = 1'b0;
  logic [3:0]          flt_valid = '0;
  logic [159:0]        flt_data [4];
  logic [3:0]          flt_ready;
  logic [3:0]          rpl_valid;
  logic [3:0]          rpl_ready = '1;
  logic [143:0]        rpl_data [4];
  logic                pcie_req_valid;
  logic                pcie_req_ready = 1'b1;
  logic [127:0]        pcie_req_data;
  logic                pcie_rsp_valid = 1'b0;
  logic                pcie_rsp_ready;
  logic [63:0]         pcie_rsp_data = '0;
  logic                ahb_hsel = 1'b0;
  logic [11:0]         ahb_haddr = '0;
  logic [1:0]          ahb_htrans = '0;
  logic                ahb_hwrite = 1'b0;
  logic [2:0]          ahb_hsize = 3'd2;
  logic [31:0]         ahb_hwdata = '0;
  logic [31:0]         ahb_hrdata;
  logic                ahb_hreadyout;
  logic                ahb_hresp;
  logic [16:0]         scan_out;

  initial begin
    foreach (flt_data[port]) flt_data[port] = '0;
  end

  pri dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .flt0_valid     (flt_valid[0]),
    .flt0_ready     (flt_ready[0]),
    .flt0_data      (flt_data[0]),
    .flt1_valid     (flt_valid[1]),
    .flt1_ready     (flt_ready[1]),
    .flt1_data      (flt_data[1]),
    .flt2_valid     (flt_valid[2]),
    .flt2_ready     (flt_ready[2]),
    .flt2_data      (flt_data[2]),
    .flt3_valid     (flt_valid[3]),
    .flt3_ready     (flt_ready[3]),
    .flt3_data      (flt_data[3]),
    .rpl0_valid     (rpl_valid[0]),
    .rpl0_ready     (rpl_ready[0]),
    .rpl0_data      (rpl_data[0]),
    .rpl1_valid     (rpl_valid[1]),
    .rpl1_ready     (rpl_ready[1]),
    .rpl1_data      (rpl_data[1]),
    .rpl2_valid     (rpl_valid[2]),
    .rpl2_ready     (rpl_ready[2]),
    .rpl2_data      (rpl_data[2]),
    .rpl3_valid     (rpl_valid[3]),
    .rpl3_ready     (rpl_ready[3]),
    .rpl3_data      (rpl_data[3]),
    .pcie_req_valid (pcie_req_valid),
    .pcie_req_ready (pcie_req_ready),
    .pcie_req_data  (pcie_req_data),
    .pcie_rsp_valid (pcie_rsp_valid),
    .pcie_rsp_ready (pcie_rsp_ready),
    .pcie_rsp_data  (pcie_rsp_data),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (1'b0),
    .scan_in        (17'b0),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // ---------------------------------------------------------------------------
  // Checks at every edge after reset
  // ---------------------------------------------------------------------------
  bit  checking = 0;
  int  clk_edges = 0;
  int  hclk_edges = 0;
  int  unknowns = 0;

  function automatic void check(string name, logic value, int edge_count);
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("%t  %s is %b at edge %0d after reset", $realtime, name, value, edge_count);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      clk_edges++;
      for (int port = 0; port < 4; port++) begin
        check($sformatf("flt%0d_ready", port), flt_ready[port], clk_edges);
        check($sformatf("rpl%0d_valid", port), rpl_valid[port], clk_edges);
      end
      check("pcie_req_valid", pcie_req_valid, clk_edges);
      check("pcie_rsp_ready", pcie_rsp_ready, clk_edges);
    end
  end

  always @(posedge hclk) begin
    if (checking) begin
      hclk_edges++;
      check("ahb_hreadyout", ahb_hreadyout, hclk_edges);
      check("ahb_hresp", ahb_hresp, hclk_edges);
    end
  end

  // ---------------------------------------------------------------------------
  // Page Requests and replays seen
  // ---------------------------------------------------------------------------
  int          requests = 0;
  logic [7:0]  request_index [$];
  logic [19:0] request_pasid [$];
  int          replays = 0;
  bit          stalled = 0;

  always @(posedge clk) begin
    if (checking && pcie_req_valid === 1'b1 && pcie_req_ready) begin
      requests++;
      request_index.push_back(pcie_req_data[10:3]);
      request_pasid.push_back(pcie_req_data[83:64]);
    end
    for (int port = 0; port < 4; port++) begin
      if (checking && rpl_valid[port] === 1'b1 && rpl_ready[port]) replays++;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  task automatic clk_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
  endtask

  function automatic logic [159:0] fault(logic [1:0] engine, logic [1:0] stream,
                                         logic [19:0] pasid, logic [35:0] page,
                                         logic [95:0] descriptor);
    logic [159:0] word;
    word            = '0;
    word[95:0]      = descriptor;
    word[97:96]     = engine;
    word[99:98]     = stream;
    word[119:100]   = pasid;
    word[155:120]   = page;
    word[156]       = 1'b1;
    return word;
  endfunction

  // Fault transfer, held until ready
  task automatic send_fault(int port, logic [159:0] word);
    int waited = 0;
    @(negedge clk);
    flt_data[port]  = word;
    flt_valid[port] = 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (flt_ready[port] !== 1'b1 && waited < WAIT_LIMIT);
    @(negedge clk);
    flt_valid[port] = 1'b0;
    flt_data[port]  = '0;
    if (waited >= WAIT_LIMIT) stalled = 1;
  endtask

  task automatic send_response(logic [7:0] index, logic [19:0] pasid, logic [3:0] code);
    int waited = 0;
    @(negedge clk);
    pcie_rsp_data        = '0;
    pcie_rsp_data[8:0]   = {1'b0, index};
    pcie_rsp_data[12:9]  = code;
    pcie_rsp_data[32:13] = pasid;
    pcie_rsp_valid       = 1'b1;
    do begin
      @(posedge clk);
      waited++;
    end while (pcie_rsp_ready !== 1'b1 && waited < WAIT_LIMIT);
    @(negedge clk);
    pcie_rsp_valid = 1'b0;
    pcie_rsp_data  = '0;
    if (waited >= WAIT_LIMIT) stalled = 1;
  endtask

  task automatic wait_for(string what, ref int count, input int target);
    int waited = 0;
    while (count < target && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (count < target) begin
      $display("%t  %s: %0d seen, %0d expected", $realtime, what, count, target);
      stalled = 1;
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 10);

    // Both resets held with the clocks running
    repeat (RESET_CYCLES) @(negedge hclk);
    hrst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    checking = 1;

    // Idle after reset
    clk_cycles(IDLE_CYCLES);

    // Core enable, then faults on three ports, two of them on one page
    ahb_write(ADDR_CTRL, 32'h1);
    fork
      send_fault(0, fault(2'd1, 2'd0, 20'h00abc, 36'h0_1234_5678, 96'h11));
      send_fault(1, fault(2'd0, 2'd2, 20'h00abc, 36'h0_1234_5678, 96'h22));
      send_fault(2, fault(2'd3, 2'd1, 20'h00def, 36'h0_0000_9abc, 96'h33));
    join
    wait_for("Page Requests", requests, 2);

    // One success and one failure, then idle while the replays drain
    if (requests >= 2) begin
      send_response(request_index[0], request_pasid[0], 4'd0);
      send_response(request_index[1], request_pasid[1], 4'd1);
    end
    wait_for("replays", replays, 3);
    clk_cycles(IDLE_CYCLES);

    $display("%0d clk and %0d hclk edges checked, %0d Page Requests, %0d replays",
             clk_edges, hclk_edges, requests, replays);
    if (unknowns == 0 && !stalled) begin
      $display("X CHECK PASS: no control output unknown after reset");
    end else begin
      $display("X CHECK FAIL: %0d unknown control outputs%s", unknowns,
               stalled ? ", traffic stalled" : "");
      $error("x check failed");
    end
    $finish;
  end

endmodule
