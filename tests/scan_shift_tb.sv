// ---------------------------------------------------------------------------
// scan_shift_tb.sv   Shift test of every scan chain at the ports
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = 17;
  localparam int  MARGIN       = 256;
  localparam real CLK_PERIOD   = 10.0;
  localparam real HCLK_PERIOD  = 10.0;
  localparam real HCLK_OFFSET  = 3.0;
  localparam logic [63:0] SCRAMBLE = 64'h9e37_79b9_7f4a_7c15;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic                clk = 1'b1;
  logic                hclk = 1'b1;
  logic                scan_en = 1'b1;
  logic [CHAINS-1:0]   scan_in = 'x;
  logic [CHAINS-1:0]   scan_out;
  logic                flt0_ready;
  logic                flt1_ready;
  logic                flt2_ready;
  logic                flt3_ready;
  logic                rpl0_valid;
  logic                rpl1_valid;
  logic                rpl2_valid;
  logic                rpl3_valid;
  logic [143:0]        rpl0_data;
  logic [143:0]        rpl1_data;
  logic [143:0]        rpl2_data;
  logic [143:0]        rpl3_data;
  logic                pcie_req_valid;
  logic [127:0]        pcie_req_data;
  logic                pcie_rsp_ready;
  logic [31:0]         ahb_hrdata;
  logic                ahb_hreadyout;
  logic                ahb_hresp;

  pri dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .hclk           (hclk),
    .hrst_n         (1'b1),
    .flt0_valid     (1'b0),
    .flt0_ready     (flt0_ready),
    .flt0_data      (160'b0),
    .flt1_valid     (1'b0),
    .flt1_ready     (flt1_ready),
    .flt1_data      (160'b0),
    .flt2_valid     (1'b0),
    .flt2_ready     (flt2_ready),
    .flt2_data      (160'b0),
    .flt3_valid     (1'b0),
    .flt3_ready     (flt3_ready),
    .flt3_data      (160'b0),
    .rpl0_valid     (rpl0_valid),
    .rpl0_ready     (1'b0),
    .rpl0_data      (rpl0_data),
    .rpl1_valid     (rpl1_valid),
    .rpl1_ready     (1'b0),
    .rpl1_data      (rpl1_data),
    .rpl2_valid     (rpl2_valid),
    .rpl2_ready     (1'b0),
    .rpl2_data      (rpl2_data),
    .rpl3_valid     (rpl3_valid),
    .rpl3_ready     (1'b0),
    .rpl3_data      (rpl3_data),
    .pcie_req_valid (pcie_req_valid),
    .pcie_req_ready (1'b0),
    .pcie_req_data  (pcie_req_data),
    .pcie_rsp_valid (1'b0),
    .pcie_rsp_ready (pcie_rsp_ready),
    .pcie_rsp_data  (64'b0),
    .ahb_hsel       (1'b0),
    .ahb_haddr      (12'b0),
    .ahb_htrans     (2'b0),
    .ahb_hwrite     (1'b0),
    .ahb_hsize      (3'b0),
    .ahb_hwdata     (32'b0),
    .ahb_hready     (1'b1),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // Chains from the scan report
  // ---------------------------------------------------------------------------
  int      length     [CHAINS];
  string   domain     [CHAINS];
  logic    inverts    [CHAINS];
  int      checked    [CHAINS];
  int      wrong      [CHAINS];
  int      unknown    [CHAINS];
  int      first_bad  [CHAINS];
  int      cycles;

  task automatic read_report();
    string path;
    string line;
    string clock;
    int    file;
    int    number;
    int    flops;
    int    found = 0;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +chains=REPORT given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN SHIFT FAIL: scan report %s cannot be read", path);
    end
    foreach (length[chain]) begin
      length[chain] = 0;
    end
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %s %d", number, clock, flops) != 3) continue;
      if (number < 0 || number >= CHAINS || flops <= 0 || length[number] != 0) begin
        $fatal(1, "SCAN SHIFT FAIL: bad report line: %s", line);
      end
      length[number]  = flops;
      domain[number]  = clock;
      // Every link reads the QN output of the flop before it.
      inverts[number] = flops % 2;
      found++;
    end
    $fclose(file);
    if (found != CHAINS) begin
      $fatal(1, "SCAN SHIFT FAIL: report %s lists %0d chains, not %0d", path, found, CHAINS);
    end

    cycles = 0;
    foreach (length[chain]) begin
      if (length[chain] > cycles) cycles = length[chain];
    end
    cycles += MARGIN;
  endtask

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------
  // A 256-bit period of alternating bits, a walking one and a walking zero
  // with growing gaps, and scrambled bits. Each chain starts at its own
  // point of the period, so chains that were crossed over do not carry the
  // same bits.
  function automatic logic pattern_bit(int chain, int cycle);
    int  index;
    int  step;
    bit  walking;

    index = (cycle + 61 * chain) % 256;
    walking = 0;
    for (step = 0; step * (step + 1) / 2 < 64; step++) begin
      if (index % 64 == step * (step + 1) / 2) walking = 1;
    end
    case (index / 64)
      0:       return index[0];
      1:       return walking;
      2:       return !walking;
      default: return SCRAMBLE[index % 64];
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------
  // The bit driven before rising edge t leaves the chain after edge
  // t + length - 1. Both clocks start high, so each falls before it first
  // rises, and outputs are compared and inputs changed at the falling edge.
  task automatic shift(string clock_name);
    for (int edge_count = 0; edge_count <= cycles; edge_count++) begin
      if (clock_name == "clk") @(negedge clk);
      else                     @(negedge hclk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        int   last_edge;
        logic expected;

        if (domain[chain] != clock_name) continue;
        last_edge = edge_count - 1;
        if (last_edge >= length[chain] - 1) begin
          expected = pattern_bit(chain, last_edge - length[chain] + 1) ^ inverts[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
          if (scan_out[chain] !== expected && first_bad[chain] < 0) begin
            first_bad[chain] = last_edge;
          end
        end
        if (edge_count < cycles) begin
          scan_in[chain] = pattern_bit(chain, edge_count);
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Verdict
  // ---------------------------------------------------------------------------
  initial begin
    int failures;

    read_report();
    foreach (length[chain]) begin
      if (domain[chain] != "clk" && domain[chain] != "hclk") begin
        $fatal(1, "SCAN SHIFT FAIL: chain %0d is on unknown clock %s", chain, domain[chain]);
      end
      checked[chain]   = 0;
      wrong[chain]     = 0;
      unknown[chain]   = 0;
      first_bad[chain] = -1;
    end

    fork
      shift("clk");
      shift("hclk");
    join

    failures = 0;
    foreach (length[chain]) begin
      $display("chain %2d  %4s  %4d flops  %8s  %4d bits  %4d wrong  %4d unknown%s",
               chain, domain[chain], length[chain], inverts[chain] ? "inverted" : "true",
               checked[chain], wrong[chain], unknown[chain],
               first_bad[chain] >= 0 ? $sformatf("  first at edge %0d", first_bad[chain]) : "");
      if (wrong[chain] != 0 || unknown[chain] != 0 || checked[chain] <= MARGIN) begin
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d edges", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
