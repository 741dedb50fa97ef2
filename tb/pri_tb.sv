// ---------------------------------------------------------------------------
// pri_tb.sv   Self-checking top-level testbench of pri
// ---------------------------------------------------------------------------

module pri_tb;

  // The clock period and the reset delays come from plusargs
  // verilator lint_off ZERODLY

  import pri_pkg::*;
  import pri_model_pkg::*;

  // ---------------------------------------------------------------------------
  // Register map and constants
  // ---------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID        = 12'h000;
  localparam logic [11:0] ADDR_CTRL      = 12'h004;
  localparam logic [11:0] ADDR_STATUS    = 12'h008;
  localparam logic [11:0] ADDR_COUNTS    = 12'h00C;
  localparam logic [11:0] ADDR_CLEAR     = 12'h010;
  localparam logic [11:0] ADDR_PRG_INDEX = 12'h020;
  localparam logic [11:0] ADDR_PRG_STAT  = 12'h024;
  localparam logic [11:0] ADDR_PRG_DATA0 = 12'h028;
  localparam logic [11:0] ADDR_PRG_DATA1 = 12'h02C;

  localparam logic [19:0] PASID_A        = 20'h00011;
  localparam logic [19:0] PASID_B        = 20'h00022;
  localparam logic [19:0] PASID_C        = 20'h00033;
  localparam logic [19:0] PASID_UNUSED   = 20'hFFFFF;

  localparam real         HCLK_HALF_NS   = 2.0;
  localparam real         HCLK_OFFSET_NS = 1.313;

  localparam int          RUN_END_GAP    = 4;

  localparam int          SUSTAIN_WARMUP = 3000;
  localparam int          SUSTAIN_WINDOW = 40000;
  localparam int          SUSTAIN_KEYS   = 12;
  localparam logic [35:0] SUSTAIN_PAGE   = 36'hE000;
  localparam int          STALL_CYCLES   = 1000;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------
  logic                  clk;
  logic                  hclk;
  logic                  rst_n;
  logic                  hrst_n;
  real                   period_ns;

  logic [3:0]            flt_valid;
  logic [3:0]            flt_ready;
  logic [FAULT_W-1:0]    flt_data [4];
  logic [3:0]            rpl_valid;
  logic [3:0]            rpl_ready;
  logic [REPLAY_W-1:0]   rpl_data [4];

  logic                  pcie_req_valid;
  logic                  pcie_req_ready;
  logic [REQUEST_W-1:0]  pcie_req_data;
  logic                  pcie_rsp_valid;
  logic                  pcie_rsp_ready;
  logic [RESPONSE_W-1:0] pcie_rsp_data;

  logic                  ahb_hsel;
  logic [11:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hready;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;

  logic                  scan_en;
  logic [16:0]           scan_in;
  logic [16:0]           scan_out;

  pri dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hrst_n         (hrst_n),
    .flt0_valid     (flt_valid[0]),
    .flt0_ready     (flt_ready[0]),
    .flt0_data      (flt_data[0]),
    .rpl0_valid     (rpl_valid[0]),
    .rpl0_ready     (rpl_ready[0]),
    .rpl0_data      (rpl_data[0]),
    .flt1_valid     (flt_valid[1]),
    .flt1_ready     (flt_ready[1]),
    .flt1_data      (flt_data[1]),
    .rpl1_valid     (rpl_valid[1]),
    .rpl1_ready     (rpl_ready[1]),
    .rpl1_data      (rpl_data[1]),
    .flt2_valid     (flt_valid[2]),
    .flt2_ready     (flt_ready[2]),
    .flt2_data      (flt_data[2]),
    .rpl2_valid     (rpl_valid[2]),
    .rpl2_ready     (rpl_ready[2]),
    .rpl2_data      (rpl_data[2]),
    .flt3_valid     (flt_valid[3]),
    .flt3_ready     (flt_ready[3]),
    .flt3_data      (flt_data[3]),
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
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------
  string          test_name;
  int             seed;
  pri_random      random;
  pri_model       model;
  pri_host        host;
  pri_port_driver driver [4];
  int unsigned    next_id;

  int             cycle;
  int             watchdog_limit;
  bit             bench_active;
  bit             in_reset;
  int             reset_edges;
  bit             expect_disabled;
  bit             hclk_checks;
  int             hreset_edges;
  int             hcycle;

  int             ready_percent [4];
  int             ready_low_until [4];
  int             request_ready_percent;
  int             request_low_until;

  int             refault_percent;
  bit [15:0]      refault_engines;
  int             refault_depth;
  bit             refault_new_page;
  int             refaults;
  bit [35:0]      refault_page;

  bit             traffic_on;
  int             traffic_percent;
  int             parked_percent;
  int             page_pool;
  bit [35:0]      page_base;

  bit             sustained_on;
  int             sustained_engines;
  int             last_replay;
  int             window_from;
  int             window_count [4];
  int             offer_gaps [4];
  int             limit_gaps [4];

  bit             measure_on;
  int             measure_count [4];
  int             measure_first [4];
  int             measure_last [4];

  bit             probe_request;
  int             probe_request_start;
  bit             probe_replay;
  int             probe_replay_cluster;
  int             probe_replay_start;
  int             latency_request_max;
  int             latency_replay_max;
  int             latency_request_samples;
  int             latency_replay_samples;

  real            power_from;
  real            power_to;

  bit             edge_log_on;
  real            clk_edge_ns [$];
  real            hclk_edge_ns [$];
  real            hclk_last_ns;
  bit             pass_reading;
  logic [31:0]    pass_reads [$];
  real            pass_read_ns [$];

  // ---------------------------------------------------------------------------
  // Descriptor sources
  // ---------------------------------------------------------------------------
  function automatic pri_fault make_fault(int cluster, int engine, int stream, bit parked,
                                          bit [19:0] pasid, bit [35:0] page, bit [2:0] access,
                                          int     not_before);
    pri_fault fault;
    fault            = new();
    next_id++;
    fault.id         = next_id;
    fault.origin     = next_id;
    fault.cluster    = cluster;
    fault.engine     = engine;
    fault.stream     = stream;
    fault.parked     = parked;
    fault.pasid      = pasid;
    fault.page       = page;
    fault.access     = (access == 3'b000) ? 3'b001 : access;
    fault.not_before = not_before;
    fault.descriptor = {random.next(), fault.origin, fault.id};
    return fault;
  endfunction

  function automatic pri_fault send_fault(int cluster, int engine, int stream, bit [19:0] pasid,
                                          bit [35:0] page, bit [2:0] access = 3'b001,
                                          int     not_before = 0);
    pri_fault fault;
    fault = make_fault(cluster, engine, stream, 1'b0, pasid, page, access, not_before);
    driver[cluster].queue[engine * 4 + stream].push_back(fault);
    return fault;
  endfunction

  // A parked descriptor carries a page of its own, unrelated to its run's
  function automatic pri_fault send_parked(int cluster, int engine, int stream, bit [19:0] pasid,
                                           int     not_before = 0);
    pri_fault fault;
    fault = make_fault(cluster, engine, stream, 1'b1, pasid, {4'hA, random.next()},
                       3'(random.range(1, 7)), not_before);
    driver[cluster].queue[engine * 4 + stream].push_back(fault);
    return fault;
  endfunction

  function automatic void send_run(int cluster, int engine, int stream, bit [19:0] pasid,
                                   bit [35:0] page, int parked);
    void'(send_fault(cluster, engine, stream, pasid, page, 3'(random.range(1, 7))));
    for (int k = 0; k < parked; k++)
      void'(send_parked(cluster, engine, stream, pasid));
  endfunction

  // Nested fault: a replayed descriptor that faults again is sent again as a fault
  function automatic void sink_refault(int cluster, pri_fault replayed);
    pri_fault fault;
    if (replayed == null || replayed.code != 0)
      return;
    if (!refault_engines[replayed.global_engine()] || replayed.depth >= refault_depth)
      return;
    if (!random.chance(refault_percent))
      return;
    fault         = make_fault(cluster, replayed.engine, replayed.stream, 1'b0, replayed.pasid,
                               replayed.page, replayed.access, 0);
    fault.refault = 1;
    fault.origin  = replayed.origin;
    fault.depth   = replayed.depth + 1;
    fault.descriptor[63:32] = replayed.origin;
    if (refault_new_page) begin
      refault_page++;
      fault.page = refault_page;
    end
    model.reserve_refault(fault);
    driver[cluster].queue[replayed.engine * 4 + replayed.stream].push_front(fault);
    refaults++;
  endfunction

  // Random mix within the port rules
  function automatic void generate_traffic();
    int        engine;
    int        stream;
    int        busy;
    bit [19:0] pasid;
    for (int c = 0; c < 4; c++) begin
      if (driver[c].queued() >= 6 || !random.chance(traffic_percent))
        continue;
      engine = random.range(0, 3);
      stream = random.range(0, 3);
      busy   = model.stored(c * 16 + engine * 4 + stream) + driver[c].queued_stream(engine * 4 + stream);
      case (random.range(0, 2))
        0:       pasid = PASID_A;
        1:       pasid = PASID_B;
        default: pasid = PASID_C;
      endcase
      if (busy > 0 && random.chance(parked_percent))
        void'(send_parked(c, engine, stream, pasid));
      else
        void'(send_fault(c, engine, stream, pasid, page_base + 36'(random.range(0, page_pool - 1)),
                         3'(random.range(1, 7))));
    end
  endfunction

  // Every fault port offers a word in every cycle. A stream that holds
  // nothing gets a fault on one of the keys, a stream that holds descriptors
  // a parked word.
  // Descriptors an engine may still send under the 120-descriptor rule
  function automatic int engine_room(input int c, input int engine);
    int used;
    used = model.engine_outstanding[c * 4 + engine] + model.engine_reserved[c * 4 + engine];
    for (int s = 0; s < 4; s++)
      used += driver[c].queued_stream(engine * 4 + s);
    return model.engine_limit - used;
  endfunction

  function automatic bit engines_full(input int c);
    for (int e = 0; e < sustained_engines; e++)
      if (model.engine_outstanding[c * 4 + e] + model.engine_reserved[c * 4 + e] < model.engine_limit)
        return 0;
    return 1;
  endfunction

  function automatic void generate_sustained();
    int engine;
    int stream;
    int busy;
    int open [$];
    for (int c = 0; c < 4; c++)
      while (driver[c].queued() < 2) begin
        open.delete();
        for (int e = 0; e < sustained_engines; e++)
          if (engine_room(c, e) > 0)
            open.push_back(e);
        if (open.size() == 0)
          break;
        engine = open[random.range(0, open.size() - 1)];
        stream = random.range(0, 3);
        busy   = model.stored(c * 16 + engine * 4 + stream) + driver[c].queued_stream(engine * 4 + stream);
        if (busy > 0)
          void'(send_parked(c, engine, stream, PASID_A));
        else
          void'(send_fault(c, engine, stream, PASID_A, SUSTAIN_PAGE + 36'(random.range(0, SUSTAIN_KEYS - 1)),
                           3'(random.range(1, 7))));
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Port checks
  // ---------------------------------------------------------------------------
  function automatic void check_quiet(string where);
    if (flt_ready !== 4'h0 || rpl_valid !== 4'h0 || pcie_req_valid !== 1'b0 || pcie_rsp_ready !== 1'b0)
      model.error($sformatf("%s: flt_ready %b rpl_valid %b pcie_req_valid %b pcie_rsp_ready %b",
                            where, flt_ready, rpl_valid, pcie_req_valid, pcie_rsp_ready));
  endfunction

  function automatic void flush_clock_domain();
    model.clear();
    host.flush();
    foreach (driver[c])
      driver[c].flush();
    probe_request    = 0;
    probe_replay     = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // clk side: monitors, checkers and drivers, one edge at a time
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    pri_fault fault;
    pri_group group;

    cycle = cycle + 1;
    if (model != null) begin
      model.cycle = cycle;

      if (cycle > watchdog_limit) begin
        $display("ERROR cycle %0d: watchdog: test %s did not finish (accepted %0d replayed %0d requests %0d)",
                 cycle, test_name, model.accepted_total, model.replayed_total, model.requests_total);
        $display("BENCH FAIL watchdog");
        $finish;
      end

      if (sustained_on && cycle - last_replay > STALL_CYCLES) begin
        $display("ERROR cycle %0d: watchdog: no replay for %0d cycles under the sustained workload", cycle,
                 cycle - last_replay);
        $display("BENCH FAIL watchdog");
        $finish;
      end

      // Transfers at this edge
      if (bench_active) begin
        for (int c = 0; c < 4; c++)
          if (flt_valid[c] && flt_ready[c] === 1'b1) begin
            fault = driver[c].presenting;
            driver[c].presenting = null;
            if (fault == null) begin
              model.error($sformatf("fault port %0d transfer with nothing offered", c));
              continue;
            end
            model.fault_accepted(fault);
            if (fault.probe) begin
              probe_request       = 1;
              probe_request_start = cycle;
            end
          end

        for (int c = 0; c < 4; c++)
          if (rpl_valid[c] === 1'b1 && rpl_ready[c]) begin
            fault = model.replay_seen(c, rpl_data[c]);
            last_replay = cycle;
            if (sustained_on && cycle >= window_from && cycle < window_from + SUSTAIN_WINDOW)
              window_count[c]++;
            if (measure_on) begin
              if (measure_count[c] == 0)
                measure_first[c] = cycle;
              measure_last[c] = cycle;
              measure_count[c]++;
            end
            sink_refault(c, fault);
          end

        if (pcie_req_valid === 1'b1 && pcie_req_ready) begin
          group = model.request_seen(pcie_req_data);
          host.on_request(group, cycle);
        end

        if (pcie_rsp_valid && pcie_rsp_ready === 1'b1) begin
          void'(model.response_sent(pcie_rsp_data));
          if (host.taken()) begin
            probe_replay       = 1;
            probe_replay_start = cycle;
          end
        end

        // Latency probes
        if (probe_request && cycle > probe_request_start && pcie_req_valid === 1'b1) begin
          probe_request = 0;
          latency_request_samples++;
          if (cycle - probe_request_start > latency_request_max)
            latency_request_max = int'(cycle - probe_request_start);
        end
        if (probe_replay && cycle > probe_replay_start && rpl_valid[probe_replay_cluster] === 1'b1) begin
          probe_replay = 0;
          latency_replay_samples++;
          if (cycle - probe_replay_start > latency_replay_max)
            latency_replay_max = int'(cycle - probe_replay_start);
        end
      end

      // Reset of the clk domain
      if (rst_n !== 1'b1) begin
        if (!in_reset) begin
          in_reset    = 1;
          reset_edges = 0;
          if (bench_active)
            flush_clock_domain();
        end
        reset_edges++;
        if (reset_edges >= 4)
          check_quiet("clk domain in reset");
      end
      else if (in_reset) begin
        in_reset     = 0;
        bench_active = 1;
        check_quiet("first edge after rst_n rises");
      end
      else if (expect_disabled && flt_ready !== 4'h0)
        model.error($sformatf("fault port ready %b while the core is disabled", flt_ready));

      if (bench_active && traffic_on && !in_reset)
        generate_traffic();

      if (bench_active && sustained_on && !in_reset) begin
        if (cycle >= window_from && cycle < window_from + SUSTAIN_WINDOW)
          for (int c = 0; c < 4; c++)
            if (flt_valid[c] !== 1'b1) begin
              offer_gaps[c]++;
              if (engines_full(c))
                limit_gaps[c]++;
            end
        generate_sustained();
      end

      // Next cycle's inputs
      for (int c = 0; c < 4; c++) begin
        fault = bench_active ? driver[c].pick(model, cycle + 1, in_reset) : null;
        if (fault != null) begin
          flt_valid[c] <= 1'b1;
          flt_data[c]  <= fault.word();
        end
        else begin
          flt_valid[c] <= 1'b0;
          flt_data[c]  <= {random.next(), random.next(), random.next(), random.next(), random.next()};
        end
        if (!bench_active || in_reset || cycle + 1 < ready_low_until[c])
          rpl_ready[c] <= 1'b0;
        else
          rpl_ready[c] <= random.chance(ready_percent[c]);
      end

      if (!bench_active || in_reset || cycle + 1 < request_low_until)
        pcie_req_ready <= 1'b0;
      else
        pcie_req_ready <= random.chance(request_ready_percent);

      pcie_rsp_valid <= bench_active && host.offer(cycle + 1, in_reset);
      pcie_rsp_data  <= host.offered_word();
    end
  end

  // ---------------------------------------------------------------------------
  // hclk side: AHB-Lite response checks
  // ---------------------------------------------------------------------------
  always @(posedge hclk) begin
    hcycle = hcycle + 1;
    if (hrst_n !== 1'b1)
      hreset_edges++;
    if (hreset_edges >= 2)
      hclk_checks = 1;
    if (hclk_checks && model != null && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      model.error($sformatf("AHB hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // Edge times for the register reads across clk resets
  always @(posedge clk)
    if (edge_log_on)
      clk_edge_ns.push_back($realtime / 1ns);

  always @(posedge hclk) begin
    hclk_last_ns = $realtime / 1ns;
    if (edge_log_on)
      hclk_edge_ns.push_back(hclk_last_ns);
  end

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  // The master drives on the falling edge of hclk, half a cycle ahead of the slave's sampling edge
  task automatic ahb_address(input logic [11:0] address, input logic write);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
  endtask

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge hclk);
    ahb_address(address, 1'b1);
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = data;
    @(negedge hclk);
  endtask

  // Read data is taken in the middle of the data phase
  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge hclk);
    ahb_address(address, 1'b0);
    @(negedge hclk);
    ahb_idle();
    data = ahb_hrdata;
  endtask

  task automatic ahb_check(input logic [11:0] address, input logic [31:0] mask,
                           input logic [31:0] value, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      model.error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data,
                            value, mask));
  endtask

  // Status mirrors cross the clock domains, so they are polled
  task automatic ahb_poll(input logic [11:0] address, input logic [31:0] mask,
                          input logic [31:0] value, input string what);
    logic [31:0] data;
    for (int k = 0; k < 60; k++) begin
      ahb_read(address, data);
      if ((data & mask) === (value & mask))
        return;
    end
    model.error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data,
                          value, mask));
  endtask

  task automatic enable_core(input logic enable);
    ahb_write(ADDR_CTRL, {31'h0, enable});
    ahb_poll(ADDR_STATUS, 32'h1, {31'h0, enable}, "core enable mirror");
  endtask

  // STATUS[0] follows the core's enable within 20 hclk cycles after STATUS[2] falls
  task automatic enable_core_timed(input string what);
    logic [31:0] data;
    int          fell;
    ahb_write(ADDR_CTRL, 32'h1);
    data = '1;
    for (int k = 0; k < 60 && data[2] !== 1'b0; k++)
      ahb_read(ADDR_STATUS, data);
    if (data[2] !== 1'b0) begin
      model.error($sformatf("%s: CTRL write still pending, STATUS %h", what, data));
      return;
    end
    fell = hcycle;
    while (data[0] !== 1'b1 && hcycle - fell <= 20)
      ahb_read(ADDR_STATUS, data);
    if (data[0] !== 1'b1 || data[3] !== 1'b0)
      model.error($sformatf("%s: STATUS %h %0d hclk cycles after the CTRL write was acknowledged", what,
                            data, hcycle - fell));
  endtask

  // Indirect PRG table read; returns the 64-bit entry and the error flag
  task automatic table_read(input logic [7:0] index, output logic [63:0] entry, output logic failed);
    ahb_write(ADDR_PRG_INDEX, {24'h0, index});
    table_result(index, entry, failed);
  endtask

  task automatic table_result(input logic [7:0] index, output logic [63:0] entry, output logic failed);
    logic [31:0] data;
    entry  = '0;
    failed = 1;
    for (int k = 0; k < 60; k++) begin
      ahb_read(ADDR_STATUS, data);
      if (data[5] === 1'b1)
        continue;
      ahb_read(ADDR_PRG_STAT, data);
      if (data[0] === 1'b1) begin
        failed = data[1];
        ahb_read(ADDR_PRG_DATA0, data);
        entry[31:0] = data;
        ahb_read(ADDR_PRG_DATA1, data);
        entry[63:32] = data;
        return;
      end
    end
    model.error($sformatf("indirect read of PRG index %0d never completed", index));
  endtask

  task automatic check_table(input pri_group group, input int members, input logic [15:0] mask);
    logic [63:0] entry;
    logic        failed;
    logic [1:0]  state;
    if (group == null)
      return;
    table_read(group.index, entry, failed);
    state = !group.answered ? STATE_OPEN : (group.code == 0) ? STATE_SUCCESS : STATE_FAILED;
    if (failed !== 1'b0 || entry[TABLE_STATE_LSB +: 2] !== state ||
        entry[TABLE_PAGE_LSB +: PAGE_W] !== group.page ||
        (group.answered && entry[TABLE_CODE_LSB +: CODE_W] !== group.code))
      model.error($sformatf("PRG table of %s reads %h (error %b)", group.name(), entry, failed));
    if (members > 0 && (entry[TABLE_COUNT_LSB +: COUNT_W] !== COUNT_W'(members) ||
                        entry[TABLE_MASK_LSB +: MASK_W] !== mask))
      model.error($sformatf("PRG table of %s has count %0d mask %h, expected %0d and %h", group.name(),
                            entry[TABLE_COUNT_LSB +: COUNT_W], entry[TABLE_MASK_LSB +: MASK_W],
                            members, mask));
    if (members == 0 && (entry[TABLE_COUNT_LSB +: COUNT_W] == 0 || entry[TABLE_MASK_LSB +: MASK_W] == 0))
      model.error($sformatf("PRG table of %s reads %h with no fault counted", group.name(), entry));
  endtask

  // The table is read once, at most 9.7 ns after the edge that ends the
  // PRG_INDEX write. A response transferred at the sixth clk edge after that
  // edge writes the table in R3, more than 10 ns after it, so the entry
  // returned must still be the open one.
  task automatic table_read_before_response(input int trial);
    pri_group    group;
    logic [63:0] entry;
    logic        failed;
    logic [35:0] page;
    int          cluster;
    int          first;
    page    = 36'h8400 + 36'(trial);
    cluster = trial % 4;
    first   = model.requests_total;
    void'(send_fault(cluster, cluster, 1, PASID_C, page, 3'b001));
    wait_requests(first + 1, 100, "raced table read");
    wait_clk(10 + 3 * trial);
    group = take_held(PASID_C, page);
    if (group == null)
      return;

    fork
      ahb_write(ADDR_PRG_INDEX, {24'h0, group.index});
      begin
        repeat (2) @(negedge hclk);
        @(posedge hclk);
        answer_at(group, cycle + 6, 0);
      end
    join
    table_result(group.index, entry, failed);

    if (failed !== 1'b0 || entry[TABLE_STATE_LSB +: 2] !== STATE_OPEN ||
        entry[TABLE_PAGE_LSB +: PAGE_W] !== group.page || entry[TABLE_COUNT_LSB +: COUNT_W] !== COUNT_W'(1) ||
        entry[TABLE_MASK_LSB +: MASK_W] !== MASK_W'(1) << (5 * cluster))
      model.error($sformatf("indirect read of %s raced by its response reads %h (error %b), expected the open entry",
                            group.name(), entry, failed));
    wait_idle(300, "raced table read");
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing tasks
  // ---------------------------------------------------------------------------
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit drivers_empty();
    foreach (driver[c])
      if (driver[c].queued() != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_sent(input int limit, input string what);
    for (int k = 0; k < limit; k++) begin
      if (drivers_empty())
        return;
      @(posedge clk);
    end
    model.error($sformatf("%s: descriptors still unsent after %0d cycles", what, limit));
  endtask

  function automatic bit cluster_idle(input int c);
    if (driver[c].queued() != 0 || rpl_valid[c] === 1'b1)
      return 0;
    for (int s = 0; s < 16; s++)
      if (model.stored(c * 16 + s) != 0)
        return 0;
    return 1;
  endfunction

  task automatic wait_cluster_idle(input int c, input int limit, input string what);
    for (int k = 0; k < limit; k++) begin
      if (cluster_idle(c))
        return;
      @(posedge clk);
    end
    model.error($sformatf("%s: cluster %0d not idle after %0d cycles", what, c, limit));
  endtask

  task automatic wait_replayed(input int count, input int limit, input string what);
    for (int k = 0; k < limit; k++) begin
      if (model.replayed_total >= count)
        return;
      @(posedge clk);
    end
    model.error($sformatf("%s: %0d descriptors replayed, %0d expected", what, model.replayed_total, count));
  endtask

  task automatic wait_idle(input int limit, input string what);
    for (int k = 0; k < limit; k++) begin
      if (drivers_empty() && model.idle() && !host.busy() && rpl_valid === 4'h0)
        return;
      @(posedge clk);
    end
    model.error($sformatf("%s: not idle after %0d cycles (stored %0d, open %0d, held %0d)", what, limit,
                          model.accepted_total - model.replayed_total, model.open_index.size(),
                          host.held.size()));
  endtask

  task automatic wait_requests(input int count, input int limit, input string what);
    for (int k = 0; k < limit; k++) begin
      if (model.requests_total >= count)
        return;
      @(posedge clk);
    end
    model.error($sformatf("%s: %0d Page Requests seen, %0d expected", what, model.requests_total, count));
  endtask

  function automatic int group_count(bit [19:0] pasid, bit [35:0] page);
    return model.keys.exists({pasid, page}) ? model.keys[{pasid, page}].groups.size() : 0;
  endfunction

  function automatic int group_index(bit [19:0] pasid, bit [35:0] page);
    return model.keys.exists({pasid, page}) ? int'(model.keys[{pasid, page}].groups[0].index) : -1;
  endfunction

  function automatic pri_group take_held(bit [19:0] pasid, bit [35:0] page);
    pri_group group;
    foreach (host.held[k])
      if (host.held[k].pasid == pasid && host.held[k].page == page) begin
        group = host.held[k];
        host.held.delete(k);
        return group;
      end
    model.error($sformatf("no held Page Request for page %h pasid %h", page, pasid));
    return null;
  endfunction

  task automatic answer_at(input pri_group group, input int     due, input int code);
    if (group != null)
      void'(host.answer(group, due, code));
  endtask

  task automatic expect_groups(input bit [19:0] pasid, input bit [35:0] page, input int count,
                               input string what);
    if (group_count(pasid, page) != count)
      model.error($sformatf("%s: page %h has %0d groups, expected %0d", what, page,
                            group_count(pasid, page), count));
  endtask

  task automatic measure_start();
    foreach (measure_count[c]) begin
      measure_count[c] = 0;
      measure_first[c] = 0;
      measure_last[c]  = 0;
    end
    measure_on = 1;
  endtask

  // Sum over clusters of descriptors per cycle, in M descriptors/s
  function automatic real measure_rate(input string what, input bit exact);
    real total;
    total = 0.0;
    measure_on = 0;
    foreach (measure_count[c]) begin
      if (measure_count[c] == 0)
        continue;
      total += real'(measure_count[c]) / real'(measure_last[c] - measure_first[c] + 1);
      $display("INFO %s: cluster %0d replayed %0d descriptors in %0d cycles", what, c, measure_count[c],
               measure_last[c] - measure_first[c] + 1);
      if (exact && measure_last[c] - measure_first[c] + 1 != measure_count[c])
        model.error($sformatf("%s: cluster %0d replayed %0d descriptors in %0d cycles", what, c,
                              measure_count[c], measure_last[c] - measure_first[c] + 1));
    end
    return total * 1000.0 / period_ns;
  endfunction

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic reset_both();
    rst_n  = 1'b0;
    hrst_n = 1'b0;
    repeat (10) @(posedge clk);
    @(negedge hclk);
    hrst_n = 1'b1;
    @(posedge clk);
    #(period_ns * 0.3 * 1ns);
    rst_n = 1'b1;
    wait_clk(6);
  endtask

  // rst_n is asynchronous, so it moves away from the clock edges
  task automatic clk_reset_assert();
    @(posedge clk);
    #(period_ns * 0.37 * 1ns);
    rst_n = 1'b0;
  endtask

  task automatic clk_reset_release();
    @(posedge clk);
    #(period_ns * 0.61 * 1ns);
    rst_n = 1'b1;
  endtask

  task automatic bring_up();
    reset_both();
    enable_core(1'b1);
    wait_clk(4);
  endtask

  // ---------------------------------------------------------------------------
  // Test: sustained workload (throughput and activity)
  // ---------------------------------------------------------------------------
  task automatic workload_fill(input int round);
    bit [35:0] page_a;
    bit [35:0] page_b;
    int        local_stream;
    for (int c = 0; c < 4; c++)
      for (int e = 0; e < 4; e++)
        for (int s = 0; s < 4; s++) begin
          local_stream = e * 4 + s;
          page_a = 36'h1000 + 36'(round * 64) + 36'(local_stream % 8);
          page_b = page_a + 36'd8;
          case ((local_stream + round + c) % 4)
            0: begin
              send_run(c, e, s, PASID_A, page_a, 50);
              send_run(c, e, s, PASID_A, page_b, 2);
            end
            1: send_run(c, e, s, PASID_A, page_a, 0);
            2: begin
              send_run(c, e, s, PASID_A, page_a, 0);
              send_run(c, e, s, PASID_A, page_b, 0);
            end
            default: begin
              send_run(c, e, s, PASID_A, page_a, 20);
              send_run(c, e, s, PASID_A, page_a, 10);
              send_run(c, e, s, PASID_A, page_b, 15);
            end
          endcase
        end
  endtask

  // Faults and parked words on engines 0 to engines - 1 of every cluster, with
  // the host answering 60 to 120 cycles after each Page Request. Replays are
  // counted over the window after the warm-up.
  task automatic sustained_phase(input string what, input int engines, output real rate);
    real total;
    sustained_engines = engines;
    last_replay       = cycle;
    window_from       = cycle + SUSTAIN_WARMUP;
    foreach (window_count[c]) begin
      window_count[c] = 0;
      offer_gaps[c]   = 0;
      limit_gaps[c]   = 0;
    end
    sustained_on = 1;
    wait_clk(SUSTAIN_WARMUP + SUSTAIN_WINDOW);
    sustained_on = 0;

    total = 0.0;
    foreach (window_count[c]) begin
      total += real'(window_count[c]);
      $display("INFO %s: cluster %0d replayed %0d descriptors in %0d cycles, port idle in %0d (%0d with its engines at the %0d-descriptor rule)",
               what, c, window_count[c], SUSTAIN_WINDOW, offer_gaps[c], limit_gaps[c], model.engine_limit);
    end
    rate = total / real'(SUSTAIN_WINDOW) * 1000.0 / period_ns;
    $display("INFO %s: %0.1f M descriptors/s", what, rate);
    wait_idle(3000, what);
  endtask

  task automatic test_workload();
    real rate;
    real worst;
    real spread;
    real pair;
    worst          = 1.0e9;
    watchdog_limit = 9000;
    bring_up();
    power_from = $realtime / 1ns;
    for (int round = 0; round < 2; round++) begin
      host.hold = 1;
      workload_fill(round);
      wait_sent(3000, "workload fill");
      wait_clk(30);
      measure_start();
      host.release_held(cycle + 1, 1);
      wait_idle(3000, "workload release");
      rate = measure_rate($sformatf("workload round %0d", round), 1'b0);
      $display("INFO workload round %0d: %0.1f M descriptors/s", round, rate);
      if (rate < worst)
        worst = rate;
    end

    // Sustained traffic, spread over all engines and on one engine pair
    watchdog_limit    = cycle + 2 * (SUSTAIN_WARMUP + SUSTAIN_WINDOW + 3000);
    host.hold         = 0;
    host.delay_min    = 60;
    host.delay_max    = 120;
    host.code_mode    = pri_host::CODE_RANDOM;
    host.fail_percent = 10;
    sustained_phase("sustained, four engines", 4, spread);
    sustained_phase("sustained, engines 0 and 1", 2, pair);
    power_to = $realtime / 1ns;

    $display("FIGURE replay_mdesc_per_s %0.1f", (pair < spread) ? pair : spread);
    $display("FIGURE replay_spread_mdesc_per_s %0.1f", spread);
    $display("FIGURE replay_pair_mdesc_per_s %0.1f", pair);
    $display("FIGURE replay_drain_mdesc_per_s %0.1f", worst);
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE power_from_ns %0.1f", power_from);
    $display("FIGURE power_to_ns %0.1f", power_to);
  endtask

  // ---------------------------------------------------------------------------
  // Test: uncontended latencies
  // ---------------------------------------------------------------------------
  task automatic test_latency();
    pri_fault    fault;
    pri_group    group;
    pri_response response;
    int          engine;
    watchdog_limit = 4000;
    bring_up();
    host.hold = 1;
    for (int k = 0; k < 8; k++) begin
      engine = (k / 4) * 2 + (k % 2);
      fault = send_fault(k % 4, engine, k % 4, PASID_B, 36'h2000 + 36'(k), 3'(1 + k % 7));
      fault.probe = 1;
      void'(send_parked(k % 4, engine, k % 4, PASID_B));
      void'(send_parked(k % 4, engine, k % 4, PASID_B));
      wait_requests(model.requests_total + 1, 100, "latency request");
      wait_clk(12);
      group = take_held(PASID_B, 36'h2000 + 36'(k));
      if (group != null) begin
        probe_replay_cluster = k % 4;
        response = host.answer(group, cycle + 2, (k == 5) ? 1 : 0);
        response.probe = 1;
      end
      wait_idle(200, "latency replay");
      wait_clk(4);
    end
    $display("FIGURE fault_to_request_cycles %0d", latency_request_max);
    $display("FIGURE response_to_replay_cycles %0d", latency_replay_max);
    if (latency_request_samples != 8 || latency_replay_samples != 8)
      model.error($sformatf("latency: %0d request and %0d replay samples of 8", latency_request_samples,
                            latency_replay_samples));
    if (latency_request_max > 6)
      model.error($sformatf("fault to Page Request %0d cycles, limit 6", latency_request_max));
    if (latency_replay_max > 8)
      model.error($sformatf("response to first replay %0d cycles, limit 8", latency_replay_max));
  endtask

  // ---------------------------------------------------------------------------
  // Test: coalescing
  // ---------------------------------------------------------------------------
  task automatic test_coalesce();
    int        start;
    int        due;
    bit [35:0] page;
    bit [35:0] other;
    int        trial;
    pri_group  group;
    watchdog_limit = 9000;
    bring_up();
    host.code_mode = pri_host::CODE_BY_PAGE;
    host.delay_min = 12;
    host.delay_max = 30;

    // Same page on every port in one cycle, with mixed access types
    start = cycle + 6;
    void'(send_fault(0, 0, 0, PASID_A, 36'h3000, 3'b001, start));
    void'(send_fault(1, 1, 0, PASID_A, 36'h3000, 3'b010, start));
    void'(send_fault(2, 2, 0, PASID_A, 36'h3000, 3'b100, start));
    void'(send_fault(3, 3, 0, PASID_A, 36'h3000, 3'b001, start));
    wait_idle(300, "same cycle");
    expect_groups(PASID_A, 36'h3000, 1, "same page on four ports in one cycle");
    if (group_count(PASID_A, 36'h3000) == 1 && model.keys[{PASID_A, 36'h3000}].groups[0].access != 3'b111)
      model.error("same-cycle group does not request the union of its access types");

    // Same page on the ports in consecutive cycles, and a chain on one port
    start = cycle + 6;
    for (int c = 0; c < 4; c++)
      void'(send_fault(c, c, 1, PASID_A, 36'h3001, 3'b001, start + c));
    for (int k = 0; k < 6; k++)
      void'(send_fault(0, k / 4, k % 4, PASID_B, 36'h3002, 3'b010, start + 10 + k));
    void'(send_fault(1, 0, 2, PASID_B, 36'h3002, 3'b001, start + 16));
    wait_idle(300, "consecutive cycles");
    expect_groups(PASID_A, 36'h3001, 1, "same page in consecutive cycles");
    expect_groups(PASID_B, 36'h3002, 1, "chain of faults on one port");

    // Port held by an allocation conflict, same page on another port one or two cycles later
    for (int offset = 0; offset < 3; offset++) begin
      start = cycle + 6;
      page  = 36'h3100 + 36'(offset * 4);
      void'(send_fault(0, 0, 2, PASID_A, page, 3'b001, start));
      void'(send_fault(1, 1, 2, PASID_A, page + 1, 3'b001, start));
      void'(send_fault(1, 1, 3, PASID_A, page + 1, 3'b010, start + 1));
      void'(send_fault(2, 2, 2, PASID_A, page + 2, 3'b001, start));
      void'(send_fault(3, 3, 2, PASID_A, page + 1, 3'b100, start + offset));
      wait_idle(300, "held port");
      expect_groups(PASID_A, page + 1, 1, "same page while a port retries a miss");
    end

    // Same page, different PASIDs, and two pairs of ports on two pages, in one cycle
    start = cycle + 6;
    void'(send_fault(0, 1, 0, PASID_A, 36'h3200, 3'b001, start));
    void'(send_fault(1, 2, 0, PASID_B, 36'h3200, 3'b001, start));
    void'(send_fault(2, 3, 0, PASID_A, 36'h3201, 3'b001, start));
    void'(send_fault(3, 0, 0, PASID_A, 36'h3201, 3'b001, start));
    wait_idle(300, "PASID split");
    expect_groups(PASID_A, 36'h3200, 1, "PASID A");
    expect_groups(PASID_B, 36'h3200, 1, "PASID B");
    expect_groups(PASID_A, 36'h3201, 1, "pair of ports");

    // A fault in the cycle its response arrives, and joins to the answered group
    for (int offset = 0; offset < 4; offset++) begin
      page = 36'h3300 + 36'(offset);
      host.hold = 1;
      void'(send_fault(0, 0, 3, PASID_C, page, 3'b001));
      wait_requests(model.requests_total + 1, 100, "response-cycle group");
      wait_clk(4);
      group = take_held(PASID_C, page);
      host.hold = 0;
      due = cycle + 12;
      answer_at(group, due, -1);
      for (int k = 0; k < 8; k++)
        void'(send_fault(0, (k + 1) / 4, (k + 1) % 4, PASID_C, page, 3'b001, due - 3 + k));
      void'(send_fault(1, 0, 3, PASID_C, page, 3'b010, due - 1 + offset));
      void'(send_fault(2, 1, 3, PASID_C, page, 3'b100, due + offset));
      void'(send_fault(3, 2, 3, PASID_C, page, 3'b001, due + 1 + offset));
      wait_idle(400, "response cycle");
      expect_groups(PASID_C, page, 1, "faults around the response");
      void'(send_fault(1, 3, 3, PASID_C, page, 3'b001, cycle + 4));
      wait_idle(300, "fault after the group closed");
      expect_groups(PASID_C, page, 2, "fault after a gap opens a new group");
    end

    // A fault that passes its lookup while its entry is freed must open a new group
    for (int gap = 2; gap < 4; gap++)
      for (int offset = -1; offset < 3; offset++) begin
        trial = (gap * 8 + offset + 1) * 2;
        page  = 36'h3400 + 36'(trial);
        other = page + 1;
        host.hold = 1;
        void'(send_fault(0, 0, 1, PASID_A, page, 3'b001));
        wait_requests(model.requests_total + 1, 100, "freed-entry group");
        wait_clk(4);
        group = take_held(PASID_A, page);
        host.hold      = 0;
        host.delay_min = 30;
        host.delay_max = 40;
        due = cycle + 10;
        answer_at(group, due, -1);
        void'(send_fault(1, 0, 1, PASID_A, page, 3'b001, due - 1));
        void'(send_fault(1, 1, 1, PASID_A, page, 3'b001, due));
        void'(send_fault(1, 2, 1, PASID_A, page, 3'b001, due + 1));
        void'(send_fault(2, 0, 1, PASID_A, page, 3'b010, due + 1 + gap));
        void'(send_fault(3, 0, 1, PASID_B, other, 3'b100, due + 1 + gap + offset));
        wait_idle(400, "freed entry");
        host.delay_min = 12;
        host.delay_max = 30;
      end
  endtask

  // ---------------------------------------------------------------------------
  // Test: stream lists and runs
  // ---------------------------------------------------------------------------
  // Faults that join open groups and start at most two runs per stream meet no hold, so each
  // resolves three cycles after its transfer and the port takes one fault in every cycle
  task automatic join_burst(input int c);
    pri_fault  faults [32];
    pri_group  group;
    bit [35:0] page;
    int        first;
    int        start;
    page      = 36'h4600 + 36'(c * 2);
    host.hold = 1;
    first     = model.requests_total;
    void'(send_fault((c + 1) % 4, 3, 3, PASID_A, page, 3'b001));
    void'(send_fault((c + 1) % 4, 3, 3, PASID_A, page + 1, 3'b001));
    wait_requests(first + 2, 100, "join burst groups");
    wait_clk(4);
    start = cycle + 4;
    for (int k = 0; k < 16; k++) begin
      faults[2 * k]     = send_fault(c, k / 4, k % 4, PASID_A, page, 3'b001, start + 2 * k);
      faults[2 * k + 1] = send_fault(c, k / 4, k % 4, PASID_A, page + 1, 3'b001, start + 2 * k);
    end
    wait_sent(200, "join burst");
    wait_clk(6);
    for (int k = 1; k < 32; k++)
      if (faults[k].accept_cycle != faults[0].accept_cycle + k) begin
        model.error($sformatf("join burst on port %0d: fault %0d taken at cycle %0d, fault 0 at %0d", c, k,
                              faults[k].accept_cycle, faults[0].accept_cycle));
        break;
      end
    expect_groups(PASID_A, page, 1, "join burst");
    expect_groups(PASID_A, page + 1, 1, "join burst");
    host.release_held(cycle + 1, 2);
    host.hold = 0;
    wait_idle(400, "join burst");
  endtask

  // A fault that would start a third run waits until the head run has been replayed, also when the
  // second run's fault or a parked descriptor of its stream resolved in the cycle before. A third run
  // let through would be replayed with the second run's page.
  task automatic third_run_cluster(input int c);
    bit [35:0] base;
    int        other;
    int        start;
    for (int variant = 0; variant < 2; variant++)
      for (int k = 0; k < 16; k++) begin
        base = 36'hB0000 + 36'(c * 'h1000 + k * 'h10 + variant * 4);
        if (variant == 0) begin
          start = cycle + 3;
          void'(send_fault(c, k / 4, k % 4, PASID_B, base, 3'b001, start));
          void'(send_fault(c, k / 4, k % 4, PASID_B, base + 1, 3'b010, start));
          void'(send_fault(c, k / 4, k % 4, PASID_B, base, 3'b100, start));
        end
        else begin
          other = (k + 5) % 16;
          void'(send_fault(c, k / 4, k % 4, PASID_B, base, 3'b001));
          void'(send_fault(c, k / 4, k % 4, PASID_B, base + 1, 3'b010));
          wait_sent(100, "third run, two runs stored");
          wait_clk(8);
          start = cycle + 3;
          void'(send_fault(c, other / 4, other % 4, PASID_B, base + 2, 3'b001, start));
          void'(send_parked(c, k / 4, k % 4, PASID_B, start + 1));
          void'(send_fault(c, k / 4, k % 4, PASID_B, base + 2, 3'b100, start + 1));
        end
        wait_cluster_idle(c, 600, $sformatf("third run, variant %0d stream %0d", variant, k));
      end
  endtask

  task automatic third_runs();
    host.hold      = 0;
    host.delay_min = 25;
    host.delay_max = 35;
    host.code_mode = pri_host::CODE_BY_PAGE;
    fork
      third_run_cluster(0);
      third_run_cluster(1);
      third_run_cluster(2);
      third_run_cluster(3);
    join
    host.code_mode = pri_host::CODE_SUCCESS;
  endtask

  // Tail runs that become head runs before their response, once in every context
  task automatic tail_promotion(input int pass, output int first_tail);
    pri_group  head;
    pri_group  tail;
    bit [35:0] page;
    int        first;
    int        global;
    first_tail = -1;
    for (int j = 0; j < 64; j++) begin
      global = (pass == 0) ? j : 63 - j;
      page   = 36'hC000 + 36'(pass * 'h100 + global * 2);
      first  = model.requests_total;
      void'(send_fault(global / 16, (global % 16) / 4, global % 4, PASID_B, page, 3'b001));
      void'(send_fault(global / 16, (global % 16) / 4, global % 4, PASID_B, page + 1, 3'b010));
      wait_requests(first + 2, 60, "tail promotion");
      head = take_held(PASID_B, page);
      tail = take_held(PASID_B, page + 1);
      if (tail != null && j == 0)
        first_tail = int'(tail.index);
      answer_at(head, cycle + 1, 0);
      answer_at(tail, cycle + 30, 3);
    end
  endtask

  // The second pass visits the contexts in reverse order from an index chosen so that each
  // context's promoted tag is the complement of its tag in the first pass. Every bit of every
  // promoted tag is then seen at 0 and at 1.
  task automatic tail_promotions();
    int first_tail;
    int burn;
    int first;
    int start;
    int tag_first;
    int tag_second;
    host.hold         = 1;
    model.index_order = 1;
    tail_promotion(0, first_tail);
    host.hold = 0;
    wait_idle(600, "tail promotion");
    burn  = (128 - first_tail - (model.last_index + 1)) & 8'hFF;
    first = model.requests_total;
    start = cycle + 2;
    for (int b = 0; b < burn; b++)
      void'(send_fault(b % 4, (b / 4) % 4, (b / 16) % 4, PASID_A, 36'hC400 + 36'(b), 3'b001, start + 4 * b));
    wait_requests(first + burn, 4 * burn + 100, "index burn");
    wait_idle(600, "index burn");
    host.hold = 1;
    tail_promotion(1, first_tail);
    host.hold = 0;
    wait_idle(600, "tail promotion");
    model.index_order = 0;
    for (int global = 0; global < 64; global++) begin
      tag_first  = group_index(PASID_B, 36'hC000 + 36'(global * 2 + 1));
      tag_second = group_index(PASID_B, 36'hC100 + 36'(global * 2 + 1));
      if (tag_first != 255 - tag_second)
        model.error($sformatf("tail promotion: context %0d has tags %0d and %0d, not complements", global,
                              tag_first, tag_second));
    end
  endtask

  // A stream with one run takes a join of that run and then a second run, and a stream with two
  // runs takes a join of its tail run, while its port goes on. Every stream first has had a tail
  // run released before its head run.
  task automatic two_runs_no_hold();
    pri_group groups [2];
    int       first;
    host.hold = 1;
    first     = model.requests_total;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 16; k++) begin
        send_run(c, k / 4, k % 4, PASID_A, 36'h4700, 0);
        send_run(c, k / 4, k % 4, PASID_A, 36'h4701, 0);
      end
    wait_requests(first + 2, 200, "two runs history");
    wait_sent(400, "two runs history");
    wait_clk(10);
    groups[0] = take_held(PASID_A, 36'h4700);
    groups[1] = take_held(PASID_A, 36'h4701);
    answer_at(groups[1], cycle + 1, 0);
    answer_at(groups[0], cycle + 8, 0);
    wait_idle(600, "two runs history");
    host.hold = 1;
    for (int phase = 0; phase < 4; phase++) begin
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 16; k++)
          void'(send_fault(c, k / 4, k % 4, PASID_A, 36'h4702 + 36'(phase / 2), 3'(1 << (phase % 3))));
      wait_sent(150, $sformatf("two runs, phase %0d", phase));
      wait_clk(12);
    end
    expect_groups(PASID_A, 36'h4702, 1, "two runs");
    expect_groups(PASID_A, 36'h4703, 1, "two runs");
    host.release_held(cycle + 1, 3);
    host.hold = 0;
    wait_idle(800, "two runs");
  endtask

  // Every context holds a head run of three descriptors and a tail run of two, with failure codes
  // that differ. The tail run is released one cycle before, in and one cycle after the cycle in
  // which the head run ends, and its code must reach its replays.
  task automatic release_at_run_end();
    pri_group  head;
    pri_group  tail;
    bit [35:0] page;
    int        first;
    int        start;
    for (int k = 0; k < 16; k++)
      for (int offset = -1; offset <= 1; offset++) begin
        host.hold = 1;
        page  = 36'hD000 + 36'(k * 64 + (offset + 1) * 16);
        first = model.requests_total;
        for (int c = 0; c < 4; c++) begin
          send_run(c, k / 4, k % 4, PASID_C, page + 36'(c * 2), 2);
          send_run(c, k / 4, k % 4, PASID_C, page + 36'(c * 2 + 1), 1);
        end
        wait_requests(first + 8, 200, "release at run end");
        wait_sent(200, "release at run end");
        wait_clk(10);
        start = cycle + 2;
        for (int c = 0; c < 4; c++) begin
          head = take_held(PASID_C, page + 36'(c * 2));
          tail = take_held(PASID_C, page + 36'(c * 2 + 1));
          answer_at(head, start + 16 * c, 1 + k % 7);
          answer_at(tail, start + 16 * c + RUN_END_GAP + offset, 8 + (k + offset + 1) % 8);
        end
        host.hold = 0;
        wait_idle(400, "release at run end");
      end
  endtask

  task automatic test_runs();
    pri_group group_a;
    pri_group group_b;
    int       first;
    int       cluster;
    watchdog_limit = 30000;
    bring_up();

    for (int c = 0; c < 4; c++)
      join_burst(c);
    two_runs_no_hold();
    third_runs();
    tail_promotions();
    release_at_run_end();

    // Parked descriptors and run boundaries, answered in reverse and in order
    host.hold = 1;
    first = model.requests_total;
    send_run(0, 0, 0, PASID_A, 36'h4000, 3);
    send_run(0, 0, 0, PASID_A, 36'h4001, 2);
    send_run(1, 1, 1, PASID_A, 36'h4002, 3);
    send_run(1, 1, 1, PASID_A, 36'h4003, 2);
    wait_requests(first + 4, 200, "run boundaries");
    wait_clk(10);
    group_b = take_held(PASID_A, 36'h4001);
    group_a = take_held(PASID_A, 36'h4000);
    answer_at(group_b, cycle + 2, 0);
    answer_at(group_a, cycle + 30, 0);
    group_a = take_held(PASID_A, 36'h4002);
    group_b = take_held(PASID_A, 36'h4003);
    answer_at(group_a, cycle + 2, 0);
    answer_at(group_b, cycle + 3, 0);
    host.hold = 0;
    wait_idle(400, "run boundaries");

    // Back-to-back fault and parked descriptors of one stream, then a third run that holds the port
    host.hold = 1;
    first = model.requests_total;
    send_run(2, 1, 2, PASID_B, 36'h4100, 1);
    send_run(2, 1, 2, PASID_B, 36'h4101, 1);
    send_run(2, 1, 2, PASID_B, 36'h4101, 1);
    send_run(2, 1, 2, PASID_B, 36'h4102, 2);
    wait_requests(first + 2, 200, "back-to-back");
    wait_clk(40);
    expect_groups(PASID_B, 36'h4102, 0, "third run holds its port");
    group_a = take_held(PASID_B, 36'h4100);
    group_b = take_held(PASID_B, 36'h4101);
    host.hold = 0;
    answer_at(group_a, cycle + 2, 0);
    answer_at(group_b, cycle + 6, 3);
    wait_idle(400, "third run");

    // A response arriving while the head run is being read
    host.hold = 1;
    first = model.requests_total;
    for (int c = 0; c < 4; c++) begin
      send_run(c, 2, 1, PASID_C, 36'h4200 + 36'(c * 2), 30);
      send_run(c, 2, 1, PASID_C, 36'h4201 + 36'(c * 2), 5);
    end
    wait_requests(first + 8, 300, "head run");
    wait_sent(300, "head run");
    wait_clk(10);
    for (int c = 0; c < 4; c++) begin
      group_a = take_held(PASID_C, 36'h4200 + 36'(c * 2));
      group_b = take_held(PASID_C, 36'h4201 + 36'(c * 2));
      answer_at(group_a, cycle + 2, 0);
      answer_at(group_b, cycle + 9 + c * 4, (c == 2) ? 15 : 0);
    end
    host.hold = 0;
    wait_idle(600, "head run");

    // Faults into an SRAM that is being drained, with responses during the drain
    host.hold = 1;
    first = model.requests_total;
    send_run(0, 0, 0, PASID_A, 36'h4300, 80);
    send_run(1, 0, 0, PASID_A, 36'h4301, 0);
    wait_requests(first + 2, 200, "drain");
    wait_sent(300, "drain");
    group_a = take_held(PASID_A, 36'h4300);
    group_b = take_held(PASID_A, 36'h4301);
    host.hold = 0;
    answer_at(group_a, cycle + 2, 0);
    wait_clk(12);
    for (int s = 0; s < 4; s++)
      send_run(0, 1, s, PASID_A, 36'h4301, 3);
    send_run(0, 0, 1, PASID_A, 36'h4300, 2);
    send_run(0, 0, 2, PASID_A, 36'h4302, 4);
    answer_at(group_b, cycle + 20, 0);
    wait_idle(800, "drain");

    // Nested faults: replayed descriptors fault again
    refault_engines  = 16'h0080;
    refault_percent  = 40;
    refault_depth    = 2;
    refault_new_page = 0;
    host.delay_min   = 5;
    host.delay_max   = 25;
    send_run(1, 3, 0, PASID_B, 36'h4400, 9);
    send_run(1, 3, 1, PASID_B, 36'h4401, 9);
    send_run(1, 3, 2, PASID_B, 36'h4400, 4);
    send_run(1, 3, 2, PASID_B, 36'h4401, 4);
    wait_idle(2000, "nested faults, same page");
    refault_new_page = 1;
    send_run(1, 3, 3, PASID_B, 36'h4402, 9);
    send_run(1, 3, 0, PASID_B, 36'h4403, 9);
    wait_idle(2000, "nested faults, new page");
    refault_percent = 0;
    if (refaults == 0)
      model.error("nested faults: no replayed descriptor faulted again");

    // One-descriptor runs drained at one per cycle per cluster
    host.hold = 1;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 16; k++) begin
        send_run(c, k / 4, k % 4, PASID_C, 36'h4500, 0);
        if (k != 5)
          send_run(c, k / 4, k % 4, PASID_C, 36'h4501, 0);
      end
    wait_sent(400, "one-descriptor runs");
    wait_clk(20);
    measure_start();
    host.release_held(cycle + 1, 1);
    host.hold = 0;
    wait_idle(400, "one-descriptor runs");
    void'(measure_rate("one-descriptor runs", 1'b1));
  endtask

  // ---------------------------------------------------------------------------
  // Test: responses
  // ---------------------------------------------------------------------------
  task automatic test_responses();
    pri_group    groups [8];
    int          first;
    int          codes [8];
    bit [63:0]   word;
    watchdog_limit = 6000;
    codes = '{1, 15, 7, 0, 0, 0, 0, 0};
    bring_up();
    ahb_check(ADDR_STATUS, 32'h10, 32'h0, "no unexpected response yet");
    ahb_check(ADDR_COUNTS, 32'hFFFF, 32'h0, "no unexpected response yet");

    host.hold = 1;
    first = model.requests_total;
    for (int k = 0; k < 8; k++)
      send_run(k % 4, k / 2, k % 4, PASID_B, 36'h5000 + 36'(k), 3);
    wait_requests(first + 8, 300, "responses");
    wait_sent(300, "responses");
    for (int k = 0; k < 8; k++)
      groups[k] = take_held(PASID_B, 36'h5000 + 36'(k));
    host.hold = 0;
    foreach (groups[k])
      if (groups[k] == null)
        return;

    // Failure codes return error completions
    for (int k = 0; k < 4; k++)
      answer_at(groups[k], cycle + 2 + k, codes[k]);
    wait_clk(30);

    // Wrong PASID and index bit 8 on open groups, then the right answer
    word = host.response_word({1'b0, groups[4].index}, 4'd0, groups[4].pasid + 20'd1);
    void'(host.inject(word, cycle + 1));
    word = host.response_word({1'b1, groups[5].index}, 4'd0, groups[5].pasid);
    void'(host.inject(word, cycle + 2));
    word = host.response_word({1'b0, groups[6].index + 8'd100}, 4'd0, PASID_UNUSED);
    void'(host.inject(word, cycle + 3));
    wait_clk(20);
    if (model.open_index.size() != 4)
      model.error("responses that match no open group answered one");
    answer_at(groups[4], cycle + 2, 0);
    answer_at(groups[5], cycle + 3, 9);

    // Duplicates: back-to-back, soon after and later
    word = host.response_word({1'b0, groups[6].index}, 4'd0, groups[6].pasid);
    void'(host.inject(word, cycle + 10));
    void'(host.inject(word, cycle + 11));
    void'(host.inject(word, cycle + 25));
    word = host.response_word({1'b0, groups[7].index}, 4'd2, groups[7].pasid);
    void'(host.inject(word, cycle + 12));
    void'(host.inject(word, cycle + 14));
    wait_clk(60);

    // Stale responses to groups answered long before
    for (int k = 0; k < 4; k++) begin
      word = host.response_word({1'b0, groups[k].index}, 4'd0, groups[k].pasid);
      void'(host.inject(word, cycle + 1 + k * 3));
    end
    wait_idle(500, "responses");
    if (model.unexpected != 10)
      model.error($sformatf("bench sent %0d unexpected responses, 10 intended", model.unexpected));
    if (model.error_replays != 5 * 4)
      model.error($sformatf("%0d error completions, 20 expected", model.error_replays));
    ahb_poll(ADDR_COUNTS, 32'hFFFF, 32'(model.unexpected), "unexpected response count");
    ahb_poll(ADDR_STATUS, 32'h10, 32'h10, "unexpected response flag");
    ahb_poll(ADDR_COUNTS, 32'h3F_0000, 32'h0, "no open group");
    index_laps();
  endtask

  // Four laps of PRG index allocation with every other index free, so each index follows the last
  // one allocated. In each lap one cluster keeps released runs stored: stream 0's run has been read
  // into the replay output queue, the others wait in the SRAM. The new groups that reuse their
  // indices must not release or recode those runs. A parked descriptor then finds stream 0 empty
  // with the reused index open, and a fault that would start a third run behind it must wait.
  task automatic index_laps();
    pri_group  group_first;
    pri_group  group_rest;
    pri_group  group_reuse;
    bit [35:0] lap_page;
    bit [35:0] third_page;
    int        first;
    int        start;
    int        cluster;
    bit        reused;
    watchdog_limit    = cycle + 14000;
    host.hold         = 0;
    host.delay_min    = 2;
    host.delay_max    = 6;
    host.code_mode    = pri_host::CODE_SUCCESS;
    model.index_order = 1;
    for (int target = 0; target < 4; target++) begin
      lap_page   = 36'h5200 + 36'(target * 256);
      third_page = 36'h5180 + 36'(target);
      ready_low_until[target] = cycle + 100000;
      host.hold = 1;
      first     = model.requests_total;
      void'(send_fault(target, 0, 0, PASID_C, 36'h5100 + 36'(target), 3'b001));
      wait_requests(first + 1, 100, "first run of a lap");
      for (int k = 1; k < 16; k++)
        send_run(target, k / 4, k % 4, PASID_C, 36'h5110 + 36'(target), 5);
      wait_requests(first + 2, 100, "released runs of a lap");
      wait_sent(300, "released runs of a lap");
      group_first = take_held(PASID_C, 36'h5100 + 36'(target));
      group_rest  = take_held(PASID_C, 36'h5110 + 36'(target));
      host.hold   = 0;
      answer_at(group_first, cycle + 1, 6);
      answer_at(group_rest, cycle + 12, 5);
      wait_clk(30);
      host.hold_one  = 1;
      host.hold_page = lap_page + 36'(PRG_INDICES - 2);
      start = cycle + 2;
      for (int k = 0; k < PRG_INDICES; k++) begin
        cluster = (target + 1 + k % 3) % 4;
        void'(send_fault(cluster, (k / 3) % 4, (k / 12) % 4, PASID_A, lap_page + 36'(k), 3'b001,
                         start + 4 * k));
      end
      wait_sent(1200, "index lap");
      wait_requests(first + 2 + PRG_INDICES, 100, "index lap");
      wait_clk(30);
      host.hold_one = 0;
      reused = 0;
      foreach (model.all_groups[k])
        if (group_rest != null && model.all_groups[k].request_cycle > group_rest.request_cycle &&
            model.all_groups[k].index == group_rest.index)
          reused = 1;
      if (group_rest != null && !reused)
        model.error($sformatf("index lap: PRG index %0d not given again", group_rest.index));

      // Parked descriptor into the emptied stream, a join of the open group with its old index, then
      // a new group: the last would be a third run
      group_reuse = take_held(PASID_A, lap_page + 36'(PRG_INDICES - 2));
      start = cycle + 2;
      void'(send_parked(target, 0, 0, PASID_C, start));
      void'(send_fault(target, 0, 0, PASID_A, lap_page + 36'(PRG_INDICES - 2), 3'b010, start));
      void'(send_fault(target, 0, 0, PASID_A, third_page, 3'b001, start));
      wait_clk(40);
      expect_groups(PASID_A, third_page, 0, "fault behind two runs, one of them not replayed");
      answer_at(group_reuse, cycle + 1, 0);
      ready_low_until[target] = 0;
      wait_idle(1000, "index lap");
      model.last_index = -1;
    end
    model.index_order = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Test: limits
  // ---------------------------------------------------------------------------
  task automatic test_limits();
    logic [31:0] data;
    int          first;
    int          opened;
    watchdog_limit = 14000;
    bring_up();

    // Full coalescing table: distinct pages with no response
    host.hold = 1;
    first = model.requests_total;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 12; k++)
        void'(send_fault(c, k % 4, k / 4, PASID_A, 36'h6000 + 36'(c * 16 + k), 3'b001));
    wait_clk(400);
    opened = model.requests_total - first;
    $display("INFO limits: %0d groups open with a full coalescing table", opened);
    if (opened < 24 || opened > 40)
      model.error($sformatf("full coalescing table holds %0d groups, 24 to 40 expected", opened));
    ahb_poll(ADDR_COUNTS, 32'h3F_0000, 32'(opened) << 16, "open groups of a full table");
    host.delay_min = 2;
    host.delay_max = 30;
    host.release_held(cycle + 1, 3);
    host.hold = 0;
    wait_idle(2000, "full table");
    ahb_poll(ADDR_COUNTS, 32'h3F_0000, 32'h0, "open groups after the full table");

    // Long backpressure on pcie_req_ready
    request_low_until = cycle + 400;
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 6; k++)
        send_run(c, k % 4, k / 4, PASID_B, 36'h6100 + 36'(c * 8 + k), 2);
    wait_idle(1500, "request backpressure");

    // Long backpressure on every rpl_ready, then random
    host.delay_min = 2;
    host.delay_max = 10;
    for (int c = 0; c < 4; c++) begin
      ready_low_until[c] = cycle + 400;
      for (int k = 0; k < 8; k++)
        send_run(c, k % 4, k / 4, PASID_C, 36'h6200 + 36'(k % 3), 5);
    end
    wait_clk(420);
    for (int c = 0; c < 4; c++)
      ready_percent[c] = 50;
    wait_idle(1500, "replay backpressure");
    for (int c = 0; c < 4; c++)
      ready_percent[c] = 100;

    // Full replay queues under the 120-descriptor rule, with replays that fault again
    host.hold = 1;
    for (int e = 0; e < 2; e++)
      for (int s = 0; s < 4; s++) begin
        send_run(0, e, s, PASID_A, 36'h6300 + 36'(e), 29);
        send_run(1, e + 2, s, PASID_A, 36'h6302 + 36'(e), 29);
      end
    wait_clk(700);
    $display("INFO limits: %0d descriptors stored with full replay queues",
             model.accepted_total - model.replayed_total);
    refault_engines  = 16'h00C3;
    refault_percent  = 25;
    refault_depth    = 3;
    refault_new_page = 1;
    host.delay_min   = 5;
    host.delay_max   = 40;
    host.release_held(cycle + 1, 2);
    host.hold = 0;
    wait_idle(6000, "full replay queues");
    refault_percent = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Test: replay SRAM slots
  // ---------------------------------------------------------------------------
  task automatic wait_cluster_sent(input int c, input int limit, input string what);
    for (int k = 0; k < limit; k++) begin
      if (driver[c].queued() == 0)
        return;
      @(posedge clk);
    end
    model.error($sformatf("%s: cluster %0d has descriptors unsent after %0d cycles", what, c, limit));
  endtask

  function automatic int engine_stored(input int c, input int engine);
    int total;
    total = 0;
    for (int s = 0; s < 4; s++)
      total += model.stored(c * 16 + engine * 4 + s);
    return total;
  endfunction

  task automatic wait_engine_drained(input int c, input int engine, input int limit, input string what);
    for (int k = 0; k < limit; k++) begin
      if (engine_stored(c, engine) == 0)
        return;
      @(posedge clk);
    end
    model.error($sformatf("%s: engine %0d of cluster %0d still holds %0d descriptors", what, engine, c,
                          engine_stored(c, engine)));
  endtask

  task automatic wait_group(input bit [19:0] pasid, input bit [35:0] page, input string what);
    for (int k = 0; k < 200 && group_count(pasid, page) == 0; k++)
      @(posedge clk);
    if (group_count(pasid, page) == 0)
      model.error($sformatf("%s: no Page Request for page %h", what, page));
  endtask

  // One SRAM passes from 120 descriptors down to 60 and up to 120 while bursts of three writes
  // alternate with reads, drains, then takes 240 descriptors with no reads. Every write and read on
  // the way moves the free slot count, and the last fill needs all 240 slots.
  task automatic slot_count_walk(input int c, input int pair);
    bit [35:0] base;
    pri_group  group;
    int        start;
    int        engine_a;
    int        engine_b;
    base     = 36'hA400 + 36'(c * 64 + pair * 16);
    engine_a = pair * 2;
    engine_b = pair * 2 + 1;
    for (int s = 0; s < 4; s++) begin
      send_run(c, engine_a, s, PASID_A, base, 24);
      send_run(c, engine_b, s, PASID_A, base + 1, 4);
    end
    wait_cluster_sent(c, 400, "slot count walk, first fill");
    wait_group(PASID_A, base, "slot count walk");
    wait_group(PASID_A, base + 1, "slot count walk");
    wait_clk(10);

    // Reads of engine A's 100 descriptors, three writes of engine B in every nine cycles
    group = take_held(PASID_A, base);
    answer_at(group, cycle + 1, 0);
    start = cycle + 4;
    for (int k = 0; k < 40; k++)
      void'(send_parked(c, engine_b, 0, PASID_A, start + 9 * (k / 3) + k % 3));
    wait_cluster_sent(c, 400, "slot count walk, reads with writes");
    wait_engine_drained(c, engine_a, 400, "slot count walk, reads with writes");

    // Writes of engine A in three cycles of four, reads of engine B's 60 descriptors between them
    group = take_held(PASID_A, base + 1);
    answer_at(group, cycle + 1, 0);
    start = cycle + 4;
    void'(send_fault(c, engine_a, 0, PASID_A, base + 2, 3'b001, start));
    for (int k = 1; k < 120; k++)
      void'(send_parked(c, engine_a, 0, PASID_A, start + 4 * (k / 3) + k % 3));
    wait_cluster_sent(c, 400, "slot count walk, writes with reads");
    wait_engine_drained(c, engine_b, 400, "slot count walk, writes with reads");
    wait_group(PASID_A, base + 2, "slot count walk");

    // Reads alone, then writes alone up to 240
    group = take_held(PASID_A, base + 2);
    answer_at(group, cycle + 1, 0);
    wait_engine_drained(c, engine_a, 400, "slot count walk, reads alone");
    wait_clk(10);
    for (int s = 0; s < 4; s++) begin
      send_run(c, engine_a, s, PASID_A, base + 3, 29);
      send_run(c, engine_b, s, PASID_A, base + 4, 29);
    end
    wait_cluster_sent(c, 600, "slot count walk, 240 descriptors");
    wait_group(PASID_A, base + 3, "slot count walk");
    wait_group(PASID_A, base + 4, "slot count walk");
    wait_clk(10);
    group = take_held(PASID_A, base + 3);
    answer_at(group, cycle + 1, 0);
    group = take_held(PASID_A, base + 4);
    answer_at(group, cycle + 2, 0);
    wait_cluster_idle(c, 800, "slot count walk");
  endtask

  // Both engines of a pair offer 124 descriptors each, four past the engine rule, so that their SRAM
  // runs out of slots. The cluster must store exactly the 240 free slots plus a full intake FIFO and
  // hold the rest at its port until reads free slots again.
  task automatic slot_overfill(input int c, input int pair);
    bit [35:0] base;
    pri_group  group;
    int        extra;
    int        stored;
    int        engine_a;
    int        engine_b;
    base     = 36'hA800 + 36'(c * 16 + pair * 4);
    engine_a = pair * 2;
    engine_b = pair * 2 + 1;
    extra    = 2 * model.engine_limit - (SLOTS - OWNED_SLOTS);
    for (int s = 0; s < 4; s++) begin
      send_run(c, engine_a, s, PASID_B, base, model.engine_limit / 4 - 1);
      send_run(c, engine_b, s, PASID_B, base + 1, model.engine_limit / 4 - 1);
    end
    for (int k = 0; k < 800 && driver[c].queued() > extra - INTAKE_DEPTH; k++)
      @(posedge clk);
    wait_clk(40);
    stored = engine_stored(c, engine_a) + engine_stored(c, engine_b);
    if (stored != SLOTS - OWNED_SLOTS + INTAKE_DEPTH || driver[c].queued() != extra - INTAKE_DEPTH)
      model.error($sformatf("SRAM %0d offered %0d descriptors: %0d taken, %0d left unsent, expected %0d and %0d",
                            c * 2 + pair, 2 * model.engine_limit, stored, driver[c].queued(),
                            SLOTS - OWNED_SLOTS + INTAKE_DEPTH, extra - INTAKE_DEPTH));
    wait_group(PASID_B, base, "slot overfill");
    wait_group(PASID_B, base + 1, "slot overfill");
    group = take_held(PASID_B, base);
    answer_at(group, cycle + 1, 0);
    group = take_held(PASID_B, base + 1);
    answer_at(group, cycle + 2, 0);
    wait_cluster_idle(c, 1200, "slot overfill");

    // Every stream of the pair stores and replays again
    for (int s = 0; s < 4; s++) begin
      send_run(c, engine_a, s, PASID_B, base + 2, 1);
      send_run(c, engine_b, s, PASID_B, base + 2, 1);
    end
    wait_cluster_sent(c, 200, "slot overfill, after");
    wait_group(PASID_B, base + 2, "slot overfill, after");
    wait_clk(10);
    group = take_held(PASID_B, base + 2);
    answer_at(group, cycle + 1, 0);
    wait_cluster_idle(c, 400, "slot overfill, after");
  endtask

  task automatic test_slots();
    pri_group  group;
    bit [35:0] probe_page;
    int        stored;
    int        replayed;
    watchdog_limit = 20000;
    bring_up();

    // Every stream of every engine pair stores and replays descriptors, so that each SRAM gives back
    // the slots its streams own after reset and takes freed slots again
    host.delay_min = 3;
    host.delay_max = 30;
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < 4; c++)
        for (int k = 0; k < 16; k++)
          send_run(c, k / 4, k % 4, PASID_A, 36'hA000 + 36'(round * 4 + k % 3), random.range(1, 6));
      wait_idle(3000, "slot churn");
    end

    // 178 descriptors in each SRAM, then a two-descriptor run of each replayed
    host.hold = 1;
    for (int c = 0; c < 4; c++)
      for (int p = 0; p < 2; p++)
        for (int k = 0; k < 8; k++)
          if (k == 0)
            send_run(c, p * 2, 0, PASID_B, 36'hA100, 1);
          else
            send_run(c, p * 2 + k / 4, k % 4, PASID_B, 36'hA101, (k == 1) ? 25 : 24);
    wait_sent(3000, "178 descriptors in each SRAM");
    wait_clk(20);
    stored = model.accepted_total - model.replayed_total;
    if (stored != 8 * 178)
      model.error($sformatf("%0d descriptors stored, %0d sent", stored, 8 * 178));
    replayed = model.replayed_total;
    group    = take_held(PASID_B, 36'hA100);
    answer_at(group, cycle + 1, 0);
    wait_replayed(replayed + 16, 200, "two-descriptor runs");
    wait_clk(10);

    // A fault into an SRAM with 64 free slots meets no hold
    for (int q = 0; q < 8; q++)
      void'(send_fault(q / 2, (q % 2) * 2, 0, PASID_C, 36'hA200 + 36'(q), 3'b001, cycle + 2 + 8 * q));
    wait_clk(120);
    for (int q = 0; q < 8; q++)
      expect_groups(PASID_C, 36'hA200 + 36'(q), 1, $sformatf("fault into SRAM %0d with 64 free slots", q));

    // Both engines of every pair at 120 descriptors: all 240 slots of every SRAM in use
    for (int q = 0; q < 8; q++) begin
      for (int k = 0; k < 43; k++)
        void'(send_parked(q / 2, (q % 2) * 2, 0, PASID_C));
      for (int s = 0; s < 4; s++)
        for (int k = 0; k < 5; k++)
          void'(send_parked(q / 2, (q % 2) * 2 + 1, s, PASID_B));
    end
    wait_sent(3000, "240 descriptors in each SRAM");
    wait_clk(20);
    stored = model.accepted_total - model.replayed_total;
    if (stored != 8 * 240)
      model.error($sformatf("%0d descriptors stored in the eight SRAMs, %0d sent", stored, 8 * 240));
    host.delay_min = 2;
    host.delay_max = 20;
    host.release_held(cycle + 1, 2);
    host.hold = 0;
    wait_idle(4000, "full SRAMs");

    host.hold = 1;
    for (int pair = 0; pair < 2; pair++)
      fork
        slot_count_walk(0, pair);
        slot_count_walk(1, pair);
        slot_count_walk(2, pair);
        slot_count_walk(3, pair);
      join
    host.hold = 0;
    wait_idle(400, "slot count walk");

    // SRAMs offered more descriptors than they have slots
    host.hold          = 1;
    model.engine_limit = ENGINE_LIMIT + 4;
    for (int pair = 0; pair < 2; pair++)
      fork
        slot_overfill(0, pair);
        slot_overfill(1, pair);
        slot_overfill(2, pair);
        slot_overfill(3, pair);
      join
    model.engine_limit = ENGINE_LIMIT;
    host.hold          = 0;
    wait_idle(400, "slot overfill");
  endtask

  // ---------------------------------------------------------------------------
  // Test: reset of clk alone
  // ---------------------------------------------------------------------------
  task automatic start_traffic(input int percent);
    traffic_on      = 1;
    traffic_percent = percent;
    parked_percent  = 50;
    page_pool       = 10;
    page_base       = 36'h7000;
    host.delay_min  = 4;
    host.delay_max  = 40;
    host.code_mode  = pri_host::CODE_RANDOM;
    host.fail_percent = 10;
  endtask

  task automatic test_clk_reset();
    pri_fault    fault;
    pri_response response;
    bit [63:0]   word;
    logic [63:0] entry;
    logic        failed;
    int          stale;
    int          accepted;
    watchdog_limit = 9000;
    bring_up();
    start_traffic(70);
    wait_clk(400);

    // Reset in mid-traffic with an indirect read and a configuration write inside it
    clk_reset_assert();
    wait_clk(2);
    traffic_on = 0;
    wait_clk(30);
    ahb_poll(ADDR_STATUS, 32'h2, 32'h2, "core in reset");
    table_read(8'd5, entry, failed);
    if (failed !== 1'b1)
      model.error("indirect read during a clk reset completed without error");
    ahb_write(ADDR_CTRL, 32'h1);
    ahb_poll(ADDR_STATUS, 32'h8, 32'h8, "configuration write cancelled by the clk reset");
    stale = 0;
    foreach (model.stale[k])
      if (stale < 3) begin
        word     = host.response_word({1'b0, model.stale[k].index}, 4'd0, model.stale[k].pasid);
        response = host.inject(word, 0);
        response.offer_in_reset = 1;
        stale++;
      end
    word     = host.response_word(9'h1FF, 4'd0, PASID_A);
    response = host.inject(word, 0);
    response.offer_in_reset = 1;
    fault = send_fault(2, 1, 1, PASID_B, 36'h7F00, 3'b011);
    fault.offer_in_reset = 1;
    expect_disabled = 1;
    accepted = model.accepted_total;
    clk_reset_release();
    wait_clk(200);
    if (model.accepted_total != accepted)
      model.error("fault accepted after a clk reset before the core was enabled");
    ahb_check(ADDR_STATUS, 32'hB, 32'h8, "after clk reset: disabled, out of reset, write cancelled");
    ahb_poll(ADDR_COUNTS, 32'hFFFF, 32'(stale + 1), "stale responses after the clk reset");
    ahb_write(ADDR_CLEAR, 32'h1);
    ahb_poll(ADDR_STATUS, 32'h8, 32'h0, "cancelled flag cleared");
    expect_disabled = 0;
    enable_core(1'b1);
    wait_clk(30);
    if (model.accepted_total == accepted)
      model.error("fault offered across the clk reset never accepted after enable");
    start_traffic(70);
    wait_clk(300);

    // Configuration write still in its handshake when rst_n falls
    ahb_write(ADDR_CTRL, 32'h1);
    #(period_ns * 0.4 * 1ns);
    rst_n = 1'b0;
    wait_clk(2);
    traffic_on = 0;
    wait_clk(30);
    expect_disabled = 1;
    clk_reset_release();
    wait_clk(150);
    ahb_check(ADDR_STATUS, 32'h3, 32'h0, "pending write across clk reset left the core disabled");
    expect_disabled = 0;
    ahb_write(ADDR_CLEAR, 32'h1);
    enable_core(1'b1);
    start_traffic(60);
    wait_clk(300);
    traffic_on = 0;
    wait_idle(2000, "clk reset");
    reset_phases();
    reset_reads();
  endtask

  // Resets of several lengths, falling at several phases of the register file's handshakes. An
  // indirect read is in flight at each. Afterwards the read has completed, and the status mirror
  // shows a new enable within the time the specification gives.
  task automatic reset_phases();
    logic [31:0] data;
    watchdog_limit = cycle + 15000;
    for (int k = 0; k < 12; k++) begin
      start_traffic(50);
      wait_clk(40 + 3 * k);
      ahb_write(ADDR_PRG_INDEX, 32'(k * 21));
      #((0.35 + 1.13 * k) * 1ns);
      rst_n = 1'b0;
      wait_clk(2);
      traffic_on = 0;
      wait_clk(2 + (k * 7) % 19);
      expect_disabled = 1;
      clk_reset_release();
      data = '1;
      for (int r = 0; r < 40 && (data[5] !== 1'b0 || data[1] !== 1'b0); r++)
        ahb_read(ADDR_STATUS, data);
      if (data[1] !== 1'b0 || data[5] !== 1'b0)
        model.error($sformatf("reset %0d: STATUS %h after the clk reset", k, data));
      ahb_check(ADDR_PRG_STAT, 32'h1, 32'h1, $sformatf("reset %0d: indirect read across the clk reset", k));
      ahb_check(ADDR_STATUS, 32'h1, 32'h0, $sformatf("reset %0d: core disabled after the clk reset", k));
      ahb_write(ADDR_CLEAR, 32'h1);
      expect_disabled = 0;
      enable_core_timed($sformatf("reset %0d", k));
      ahb_write(ADDR_PRG_INDEX, 32'(k));
      ahb_poll(ADDR_PRG_STAT, 32'h3, 32'h1, $sformatf("reset %0d: indirect read after the clk reset", k));
    end
    start_traffic(60);
    wait_clk(200);
    traffic_on = 0;
    wait_idle(2000, "reset phases");
  endtask

  // ---------------------------------------------------------------------------
  // Register reads across clk resets
  // ---------------------------------------------------------------------------
  // STATUS[0], STATUS[4] and COUNTS read 0 in every hclk cycle in which
  // STATUS[1] reads 1, also in the first. A register is read at every hclk
  // edge while rst_n falls, is held and rises between clk edges. STATUS and
  // COUNTS cannot be read at one edge, so every reset is applied twice: a
  // STATUS pass gives the edges at which STATUS[1] reads 1, and a COUNTS pass
  // repeats the reset with the same order of clk, hclk and rst_n edges and
  // checks COUNTS at those edges. The order is compared edge by edge, and a
  // pair whose order differs is applied again.
  task automatic reset_read_setup(input int unexpected, output int count);
    bit [63:0] word;
    expect_disabled = 0;
    enable_core(1'b1);
    if (unexpected != 0) begin
      word = host.response_word(9'h100 | 9'(random.range(0, 255)), 4'd0, PASID_B);
      void'(host.inject(word, cycle + 1));
      wait_clk(4);
    end
    count = model.unexpected;
    ahb_poll(ADDR_COUNTS, 32'h3F_FFFF, 32'(count), "COUNTS before the reset");
    ahb_poll(ADDR_STATUS, 32'h3F, (count != 0) ? 32'h11 : 32'h01, "STATUS before the reset");
  endtask

  // Order of the clk and hclk edges after rst_n falls: for each hclk edge, the
  // clk edges before it, = for one at the same time, r once rst_n has risen
  function automatic string edge_order(input real fall_ns, input real rise_ns, input int window);
    string text;
    int    seen;
    int    earlier;
    bit    tie;
    text = "";
    seen = 0;
    foreach (hclk_edge_ns[h]) begin
      if (hclk_edge_ns[h] <= fall_ns || seen >= window)
        continue;
      seen++;
      earlier = 0;
      tie     = 0;
      foreach (clk_edge_ns[e])
        if (clk_edge_ns[e] > fall_ns && clk_edge_ns[e] < hclk_edge_ns[h] - 0.0005)
          earlier++;
        else if (clk_edge_ns[e] > fall_ns && clk_edge_ns[e] <= hclk_edge_ns[h] + 0.0005)
          tie = 1;
      text = {text, $sformatf("%0d%s%s ", earlier, tie ? "=" : "", (hclk_edge_ns[h] > rise_ns) ? "r" : "")};
    end
    return text;
  endfunction

  // One reset with a register read at every hclk edge. The first clk edge
  // after the chosen hclk edge comes clk_phase ns after it; align >= 0 waits
  // for that phase again. Returns the reads at the window's hclk edges after
  // rst_n falls and the last read before that.
  task automatic reset_pass(input logic [11:0] address, input int length, input int phase,
                            input real align, output real clk_phase, output string order,
                            output logic [31:0] prior, output logic [31:0] reads [$]);
    real fall_ns;
    real rise_ns;
    real start_ns;
    int  window;
    bit  aligned;
    window = int'((length + 2) * period_ns / 4.0) + 10;
    pass_reads.delete();
    pass_read_ns.delete();
    reads.delete();
    prior        = 'x;
    aligned      = 0;
    clk_phase    = 0.0;
    fall_ns      = 0.0;
    rise_ns      = 0.0;
    pass_reading = 1;
    edge_log_on  = 1;
    fork
      begin
        @(negedge hclk);
        ahb_address(address, 1'b0);
        while (pass_reading) begin
          @(negedge hclk);
          pass_reads.push_back(ahb_hrdata);
          pass_read_ns.push_back(hclk_last_ns);
        end
        ahb_idle();
      end
      begin
        repeat (2) @(posedge hclk);
        for (int k = 0; k < 800 && !aligned; k++) begin
          @(posedge hclk);
          start_ns = $realtime / 1ns;
          @(posedge clk);
          clk_phase = $realtime / 1ns - start_ns;
          aligned   = align < 0.0 || (clk_phase - align < 0.0035 && align - clk_phase < 0.0035);
        end
        clk_edge_ns.delete();
        hclk_edge_ns.delete();
        if (aligned) begin
          repeat (phase) @(posedge clk);
          #(period_ns * 0.37 * 1ns);
          fall_ns = $realtime / 1ns;
          rst_n   = 1'b0;
          expect_disabled = 1;
          repeat (length) @(posedge clk);
          #(period_ns * 0.61 * 1ns);
          rise_ns = $realtime / 1ns;
          rst_n   = 1'b1;
          while (hclk_edge_ns.size() <= window)
            @(posedge hclk);
        end
        pass_reading = 0;
      end
    join
    @(negedge hclk);
    edge_log_on = 0;
    if (!aligned) begin
      model.error($sformatf("reset reads: no hclk edge with clk %0.4f ns after it", align));
      rst_n = 1'b1;
      return;
    end

    order = edge_order(fall_ns, rise_ns, window);
    foreach (pass_reads[k])
      if (pass_read_ns[k] < fall_ns)
        prior = pass_reads[k];
      else if (reads.size() < window)
        reads.push_back(pass_reads[k]);
  endtask

  task automatic reset_read_case(input int unexpected, input int length, input int phase,
                                 inout int status_hits, inout int counts_hits, inout int repeats);
    logic [31:0] status_reads [$];
    logic [31:0] counts_reads [$];
    logic [31:0] status_before;
    logic [31:0] counts_before;
    logic [31:0] old_status;
    string       status_order;
    string       counts_order;
    string       what;
    real         clk_phase;
    real         counts_phase;
    int          count;
    int          first;
    int          last;
    bit          matched;
    matched = 0;
    for (int attempt = 0; attempt < 3 && !matched; attempt++) begin
      what = $sformatf("reset reads, %0d clk cycles, phase %0d, %0s unexpected response", length, phase,
                       (unexpected != 0) ? string'("with") : string'("without"));
      if (attempt > 0)
        repeats++;

      // STATUS pass
      reset_read_setup(unexpected, count);
      old_status = (count != 0) ? 32'h11 : 32'h01;
      reset_pass(ADDR_STATUS, length, phase, -1.0, clk_phase, status_order, status_before, status_reads);
      first = -1;
      last  = -1;
      foreach (status_reads[k])
        if (status_reads[k][1] === 1'b1) begin
          if (first < 0)
            first = k;
          last = k;
          if (status_reads[k] !== 32'h2)
            model.error($sformatf("%s: STATUS read %0d after rst_n fell reads %h with STATUS[1] = 1, expected 00000002",
                                  what, k, status_reads[k]));
        end
      if (first < 0) begin
        model.error($sformatf("%s: STATUS[1] never read 1", what));
        return;
      end
      for (int k = first; k <= last; k++)
        if (status_reads[k][1] !== 1'b1)
          model.error($sformatf("%s: STATUS[1] fell and rose again at read %0d", what, k));
      if (((first > 0) ? status_reads[first - 1] : status_before) === old_status)
        status_hits++;

      // COUNTS pass at the same phase
      reset_read_setup(unexpected, count);
      reset_pass(ADDR_COUNTS, length, phase, clk_phase, counts_phase, counts_order, counts_before,
                 counts_reads);
      matched = counts_order == status_order;
      if (!matched) begin
        $display("INFO %s: edge order differs between the passes, applied again", what);
        continue;
      end
      for (int k = first; k <= last; k++)
        if (counts_reads[k] !== 32'h0)
          model.error($sformatf("%s: COUNTS read %0d after rst_n fell reads %h, STATUS[1] = 1 at that edge",
                                what, k, counts_reads[k]));
      if (count != 0 && ((first > 0) ? counts_reads[first - 1] : counts_before) === 32'(count))
        counts_hits++;
    end
    if (!matched)
      model.error($sformatf("%s: no two passes with one edge order", what));
  endtask

  task automatic reset_reads();
    int lengths [3];
    int status_hits;
    int counts_hits;
    int repeats;
    lengths        = '{6, 10, 20};
    status_hits    = 0;
    counts_hits    = 0;
    repeats        = 0;
    watchdog_limit = cycle + 60000;
    for (int unexpected = 1; unexpected >= 0; unexpected--)
      foreach (lengths[l])
        for (int phase = 0; phase < 4; phase++)
          reset_read_case(unexpected, lengths[l], phase, status_hits, counts_hits, repeats);
    $display("INFO reset reads: old snapshot in the read before STATUS[1] rose in %0d STATUS and %0d COUNTS passes, %0d pairs applied again",
             status_hits, counts_hits, repeats);
    if (status_hits == 0 || counts_hits == 0)
      model.error("reset reads: no pass read the old snapshot just before STATUS[1] rose");
    expect_disabled = 0;
    enable_core(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Test: reset of hclk alone
  // ---------------------------------------------------------------------------
  task automatic test_hclk_reset();
    logic [31:0] data;
    int          accepted;
    pri_group    group;
    watchdog_limit = 9000;
    bring_up();
    start_traffic(70);
    wait_clk(300);

    // Reset during an indirect read and status polling
    @(negedge hclk);
    ahb_address(ADDR_PRG_INDEX, 1'b1);
    @(negedge hclk);
    ahb_idle();
    ahb_hwdata = 32'h3;
    @(negedge hclk);
    hrst_n   = 1'b0;
    accepted = model.accepted_total;
    repeat (6) @(negedge hclk);
    if (model.accepted_total == accepted)
      model.error("fault ports stopped during the hclk reset");

    // AHB access in the first cycle after hrst_n rises
    hrst_n = 1'b1;
    ahb_address(ADDR_ID, 1'b0);
    @(negedge hclk);
    ahb_idle();
    data = ahb_hrdata;
    if (data !== BLOCK_ID)
      model.error($sformatf("ID read in the first cycle after hrst_n reads %h", data));
    ahb_poll(ADDR_STATUS, 32'h1, 32'h1, "core still enabled after the hclk reset");
    accepted = model.accepted_total;
    wait_clk(200);
    if (model.accepted_total == accepted)
      model.error("fault ports stopped after the hclk reset");

    // Indirect read after the hclk reset
    group = null;
    foreach (model.all_groups[k])
      if (model.all_groups[k].answered && model.cycle - model.all_groups[k].response_cycle > 20)
        group = model.all_groups[k];
    if (group != null)
      check_table(group, 0, 16'h0);
    else
      model.error("hclk reset: no answered group to read back");

    // Second hclk reset with the status mirror busy
    repeat (3) begin
      ahb_check(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID");
      @(negedge hclk);
      hrst_n = 1'b0;
      repeat (5) @(negedge hclk);
      hrst_n = 1'b1;
      ahb_address(ADDR_STATUS, 1'b0);
      @(negedge hclk);
      ahb_idle();
      ahb_poll(ADDR_STATUS, 32'h1, 32'h1, "core enabled after repeated hclk resets");
    end
    traffic_on = 0;
    wait_idle(2000, "hclk reset");
    ahb_poll(ADDR_COUNTS, 32'hFFFF, 32'(model.unexpected), "unexpected count after hclk resets");
  endtask

  // ---------------------------------------------------------------------------
  // Test: registers
  // ---------------------------------------------------------------------------
  task automatic test_registers();
    logic [31:0] data;
    logic [11:0] unmapped [9];
    pri_fault    fault;
    pri_group    group;
    pri_group    failed_group;
    bit [63:0]   word;
    int          first;
    watchdog_limit = 12000;
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h034, 12'h040, 12'h100, 12'h7FC, 12'hFFC};
    reset_both();

    // Reset values and unmapped offsets
    ahb_check(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID");
    ahb_check(ADDR_CTRL, 32'h1, 32'h0, "CTRL after reset");
    ahb_poll(ADDR_STATUS, 32'h3F, 32'h0, "STATUS after reset");
    ahb_check(ADDR_COUNTS, 32'h3F_FFFF, 32'h0, "COUNTS after reset");
    foreach (unmapped[k]) begin
      ahb_write(unmapped[k], 32'hFFFF_FFFF);
      ahb_check(unmapped[k], 32'hFFFF_FFFF, 32'h0, "unmapped offset");
    end
    ahb_write(ADDR_ID, 32'h0);
    ahb_check(ADDR_ID, 32'hFFFF_FFFF, BLOCK_ID, "ID after a write");
    ahb_check(ADDR_CTRL, 32'h1, 32'h0, "CTRL after unmapped writes");

    // Disabled core accepts no fault
    expect_disabled = 1;
    fault = send_fault(0, 0, 0, PASID_A, 36'h8000, 3'b001);
    wait_clk(60);
    if (model.accepted_total != 0)
      model.error("fault accepted while the core is disabled");
    expect_disabled = 0;

    // Enable, disable with a group open, answer it while disabled
    host.hold = 1;
    enable_core(1'b1);
    ahb_check(ADDR_CTRL, 32'h1, 32'h1, "CTRL reads back");
    ahb_poll(ADDR_STATUS, 32'h4, 32'h0, "no write pending");
    wait_requests(1, 100, "enabled core");
    enable_core(1'b0);
    expect_disabled = 1;
    fault = send_fault(1, 1, 1, PASID_A, 36'h8001, 3'b001);
    wait_clk(40);
    host.release_held(cycle + 1, 1);
    host.hold = 0;
    for (int k = 0; k < 100 && model.replayed_total == 0; k++)
      wait_clk(1);
    if (model.replayed_total != 1)
      model.error("no replay while the core is disabled");
    if (model.accepted_total != 1)
      model.error("fault accepted while the core is disabled");
    expect_disabled = 0;
    enable_core(1'b1);
    wait_idle(300, "enable");

    // Indirect PRG table reads of open, successful and failed groups
    host.hold = 1;
    first = model.requests_total;
    void'(send_fault(0, 0, 2, PASID_C, 36'h8100, 3'b001, cycle + 6));
    void'(send_fault(1, 1, 2, PASID_C, 36'h8100, 3'b010, cycle + 6));
    void'(send_fault(2, 2, 2, PASID_C, 36'h8100, 3'b001, cycle + 6));
    void'(send_fault(3, 3, 3, PASID_C, 36'h8101, 3'b100));
    wait_requests(first + 2, 100, "table groups");
    wait_clk(20);
    group        = take_held(PASID_C, 36'h8100);
    failed_group = take_held(PASID_C, 36'h8101);
    check_table(group, 3, 16'h0421);
    void'(send_fault(3, 3, 2, PASID_C, 36'h8100, 3'b001));
    wait_clk(30);
    answer_at(group, cycle + 1, 0);
    answer_at(failed_group, cycle + 2, 15);
    wait_clk(30);
    check_table(group, 4, 16'h8421);
    check_table(failed_group, 1, 16'h8000);
    ahb_write(ADDR_PRG_INDEX, 32'h1A5);
    ahb_check(ADDR_PRG_INDEX, 32'hFF, 32'hA5, "PRG_INDEX reads back");
    ahb_poll(ADDR_PRG_STAT, 32'h3, 32'h1, "indirect read done without error");
    ahb_check(ADDR_STATUS, 32'h20, 32'h0, "indirect read not busy");
    host.hold = 0;
    wait_idle(300, "table");

    // Indirect reads raced by the response of their own group, at seven phases of hclk
    host.hold = 1;
    for (int k = 0; k < 7; k++)
      table_read_before_response(k);
    host.hold = 0;

    // Open group count and unexpected response count
    host.hold = 1;
    first = model.requests_total;
    for (int k = 0; k < 5; k++)
      send_run(k % 4, 0, 3, PASID_B, 36'h8200 + 36'(k), 1);
    wait_requests(first + 5, 200, "open groups");
    ahb_poll(ADDR_COUNTS, 32'h3F_0000, 32'h5_0000, "five open groups");
    host.release_held(cycle + 1, 1);
    host.hold = 0;
    wait_idle(300, "open groups");
    ahb_poll(ADDR_COUNTS, 32'h3F_0000, 32'h0, "no open group");
    ahb_check(ADDR_STATUS, 32'h10, 32'h0, "no unexpected response");
    word = host.response_word(9'h100, 4'd0, PASID_B);
    void'(host.inject(word, cycle + 1));
    wait_clk(10);
    ahb_poll(ADDR_COUNTS, 32'hFFFF, 32'h1, "one unexpected response");
    ahb_poll(ADDR_STATUS, 32'h10, 32'h10, "unexpected response flag");
    ahb_write(ADDR_CLEAR, 32'h1);
    ahb_check(ADDR_STATUS, 32'h19, 32'h11, "CLEAR leaves other status");

    // Core in reset, and the state a clk reset leaves
    clk_reset_assert();
    ahb_poll(ADDR_STATUS, 32'h2, 32'h2, "core in reset flag");
    clk_reset_release();
    ahb_poll(ADDR_STATUS, 32'h13, 32'h0, "core out of reset, disabled, unexpected flag cleared");
    ahb_poll(ADDR_COUNTS, 32'h3F_FFFF, 32'h0, "counts after clk reset");
    enable_core(1'b1);
    void'(send_fault(2, 3, 0, PASID_A, 36'h8300, 3'b001));
    wait_idle(300, "after clk reset");
  endtask

  // ---------------------------------------------------------------------------
  // Test: random mix
  // ---------------------------------------------------------------------------
  task automatic test_random();
    bit [63:0] word;
    watchdog_limit = 14000;
    bring_up();
    start_traffic(random.range(40, 90));
    page_pool              = random.range(4, 16);
    host.delay_min         = 2;
    host.delay_max         = random.range(10, 80);
    host.fail_percent      = 15;
    host.duplicate_percent = 5;
    refault_engines        = 16'hFFFF;
    refault_percent        = 5;
    refault_depth          = 2;
    refault_new_page       = 0;
    for (int phase = 0; phase < 10; phase++) begin
      traffic_percent       = random.range(20, 95);
      parked_percent        = random.range(20, 80);
      request_ready_percent = random.range(50, 100);
      for (int c = 0; c < 4; c++) begin
        ready_percent[c] = random.chance(30) ? 100 : random.range(30, 100);
        if (random.chance(15))
          ready_low_until[c] = cycle + random.range(20, 200);
      end
      if (random.chance(15))
        request_low_until = cycle + random.range(20, 150);
      if (random.chance(50)) begin
        word = host.response_word(random.chance(50) ? 9'(256 + random.range(0, 255)) :
                                  9'(random.range(0, 255)), 4'(random.range(0, 15)),
                                  random.chance(50) ? PASID_UNUSED : PASID_A);
        if (word[8] == 1'b0)
          word[RSP_PASID_LSB +: PASID_W] = PASID_UNUSED;
        void'(host.inject(word, cycle + 1));
      end
      wait_clk(500);
    end
    traffic_on            = 0;
    refault_percent       = 0;
    request_ready_percent = 100;
    request_low_until     = 0;
    for (int c = 0; c < 4; c++) begin
      ready_percent[c]   = 100;
      ready_low_until[c] = 0;
    end
    wait_idle(3000, "random drain");
    ahb_poll(ADDR_COUNTS, 32'h3F_FFFF, 32'(model.unexpected), "unexpected count, no open group");
    $display("INFO random: %0d duplicates, %0d nested faults", host.duplicates, refaults);
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    clk             = 1'b0;
    hclk            = 1'b0;
    rst_n           = 1'b0;
    hrst_n          = 1'b0;
    flt_valid       = 4'h0;
    rpl_ready       = 4'h0;
    pcie_req_ready  = 1'b0;
    pcie_rsp_valid  = 1'b0;
    pcie_rsp_data   = '0;
    ahb_hsel        = 1'b0;
    ahb_haddr       = '0;
    ahb_htrans      = 2'b00;
    ahb_hwrite      = 1'b0;
    ahb_hsize       = 3'b010;
    ahb_hwdata      = '0;
    ahb_hready      = 1'b1;
    scan_en         = 1'b0;
    scan_in         = '0;
    foreach (flt_data[c])
      flt_data[c] = '0;

    cycle                   = 0;
    watchdog_limit          = 20000;
    bench_active            = 0;
    in_reset                = 0;
    reset_edges             = 0;
    expect_disabled         = 0;
    hclk_checks             = 0;
    hreset_edges            = 0;
    hcycle                  = 0;
    next_id                 = 0;
    request_ready_percent   = 100;
    request_low_until       = 0;
    refault_percent         = 0;
    refault_engines         = 16'h0;
    refault_depth           = 0;
    refault_new_page        = 0;
    refaults                = 0;
    refault_page            = 36'h9_0000;
    traffic_on              = 0;
    traffic_percent         = 0;
    parked_percent          = 0;
    page_pool               = 1;
    page_base               = 36'h7000;
    measure_on              = 0;
    sustained_on            = 0;
    sustained_engines       = 4;
    last_replay             = 0;
    window_from             = 0;
    probe_request           = 0;
    probe_replay            = 0;
    probe_request_start     = 0;
    probe_replay_start      = 0;
    probe_replay_cluster    = 0;
    latency_request_max     = 0;
    latency_replay_max      = 0;
    latency_request_samples = 0;
    latency_replay_samples  = 0;
    edge_log_on             = 0;
    hclk_last_ns            = 0.0;
    pass_reading            = 0;
    foreach (ready_percent[c]) begin
      ready_percent[c]   = 100;
      ready_low_until[c] = 0;
      measure_count[c]   = 0;
      measure_first[c]   = 0;
      measure_last[c]    = 0;
      window_count[c]    = 0;
      offer_gaps[c]      = 0;
      limit_gaps[c]      = 0;
    end

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1428;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    random = new(64'(seed) * 64'd7919 + 64'(test_name.len()));
    model  = new();
    host   = new(random);
    foreach (driver[c])
      driver[c] = new();

    fork
      forever #(period_ns / 2.0 * 1ns) clk = ~clk;
      begin
        #(HCLK_OFFSET_NS * 1ns);
        forever #(HCLK_HALF_NS * 1ns) hclk = ~hclk;
      end
    join_none

    $display("INFO test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "coalesce":   test_coalesce();
      "runs":       test_runs();
      "responses":  test_responses();
      "limits":     test_limits();
      "slots":      test_slots();
      "clk_reset":  test_clk_reset();
      "hclk_reset": test_hclk_reset();
      "registers":  test_registers();
      "random":     test_random();
      default:      model.error($sformatf("unknown test %s", test_name));
    endcase

    model.final_check();
    $display("INFO %s: accepted %0d replayed %0d requests %0d responses %0d unexpected %0d", test_name,
             model.accepted_total, model.replayed_total, model.requests_total, model.responses_total,
             model.unexpected);
    $display("INFO %s: error completions %0d released joins %0d unplaced %0d engine-run parked %0d cycles %0d",
             test_name, model.error_replays, model.released_joins, model.ambiguous_total,
             driver[0].dropped + driver[1].dropped + driver[2].dropped + driver[3].dropped, cycle);
    if (model.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", model.errors);
    $finish;
  end

endmodule
