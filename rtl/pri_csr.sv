// ---------------------------------------------------------------------------
// pri_csr.sv   AHB-Lite register file and its clock crossings
// ---------------------------------------------------------------------------

module pri_csr
  import pri_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               hclk,
  input  logic               hrst_n,
  input  logic               scan_en,

  input  logic               ahb_hsel,
  input  logic [11:0]        ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]         ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               ahb_hwrite,
  input  logic [2:0]         ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]        ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic               ahb_hready,
  output logic [31:0]        ahb_hrdata,
  output logic               ahb_hreadyout,
  output logic               ahb_hresp,

  output logic               port_rst,
  output logic               core_rst,
  output logic               core_enable,
  input  logic [15:0]        status_unexpected_count,
  input  logic               status_unexpected_seen,
  input  logic [5:0]         status_open_groups,

  output logic               table_read_req,
  output logic [TAG_W-1:0]   table_read_index,
  input  logic               table_read_ack,
  input  logic [TABLE_W-1:0] table_read_data
);

  // ---------------------------------------------------------------------------
  // Register map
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

  localparam logic [2:0]  SIZE_WORD      = 3'b010;

  // Status snapshot, laid out so that its low 22 bits are the COUNTS register
  localparam int MIRROR_W                = 24;
  localparam int MIRROR_COUNTS_W         = 22;
  localparam int MIRROR_SEEN_BIT         = 22;
  localparam int MIRROR_ENABLED_BIT      = 23;

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------
  logic                 access;
  logic                 write_access;
  logic                 read_access;
  logic                 ctrl_write;
  logic                 clear_write;
  logic                 index_write;
  logic [31:0]          read_word;

  logic                 ctrl_value;
  logic                 ctrl_next;
  logic                 config_queued;
  logic                 config_queued_next;
  logic                 config_req;
  logic                 config_req_next;
  logic                 config_data;
  logic                 config_launch;
  logic                 config_cancel;
  logic                 write_cancelled;
  logic                 write_cancelled_next;

  logic [TAG_W-1:0]     prg_index;
  logic [TAG_W-1:0]     prg_index_next;
  logic [TAG_W-1:0]     read_index;
  logic                 read_queued;
  logic                 read_queued_next;
  logic                 read_req;
  logic                 read_req_next;
  logic                 read_dropped;
  logic                 read_dropped_next;
  logic                 read_overtaken;
  logic                 read_done;
  logic                 read_done_next;
  logic                 read_error;
  logic                 read_error_next;
  logic                 read_launch;
  logic                 read_capture;
  logic                 read_fail;
  logic                 prg_data_enable;
  logic                 prg_data_clk;
  logic [TABLE_W-1:0]   prg_data;

  logic                 mirror_req;
  logic                 mirror_req_next;
  logic                 mirror_launch;
  logic                 mirror_capture;
  logic                 mirror_clear;
  logic                 mirror_enable;
  logic                 mirror_clk;
  logic [MIRROR_W-1:0]  mirror_status;
  logic [MIRROR_W-1:0]  mirror_read;

  logic                 config_ack_sync;
  logic                 config_nack_sync;
  logic                 read_ack_sync;
  logic                 read_nack_sync;
  logic                 mirror_ack_sync;
  logic                 mirror_nack_sync;
  logic                 core_in_reset_sync;

  logic                 config_req_sync;
  logic                 read_req_sync;
  logic                 mirror_req_sync;
  logic                 core_in_reset;
  logic [2:0]           settle_count;
  logic                 settled;
  logic                 config_armed;
  logic                 config_take;
  logic                 config_ack;
  logic                 config_nack;
  logic                 mirror_armed;
  logic                 mirror_take;
  logic                 mirror_ack;
  logic                 mirror_nack;
  logic                 mirror_hold_clk;
  logic [MIRROR_W-1:0]  mirror_hold;
  logic                 read_armed;
  logic                 read_take;
  logic                 read_return;
  logic                 read_ack;
  logic                 read_nack;
  logic                 read_stale;
  logic                 read_hold_clk;
  logic [TABLE_W-1:0]   read_hold;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------
  pri_reset_sync u_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (port_rst)
  );

  // The port handshake registers reset on port_rst, one cycle ahead of the
  // logic behind them, so that no port is ready while that logic is in reset.
  always_ff @(posedge clk) begin
    core_rst <= port_rst;
  end

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // hclk to clk
  pri_sync u_config_req_sync (
    .clk      (clk),
    .data_in  (config_req),
    .data_out (config_req_sync)
  );

  pri_sync u_read_req_sync (
    .clk      (clk),
    .data_in  (read_req),
    .data_out (read_req_sync)
  );

  pri_sync u_mirror_req_sync (
    .clk      (clk),
    .data_in  (mirror_req),
    .data_out (mirror_req_sync)
  );

  // clk to hclk
  pri_sync u_config_ack_sync (
    .clk      (hclk),
    .data_in  (config_ack),
    .data_out (config_ack_sync)
  );

  pri_sync u_config_nack_sync (
    .clk      (hclk),
    .data_in  (config_nack),
    .data_out (config_nack_sync)
  );

  pri_sync u_read_ack_sync (
    .clk      (hclk),
    .data_in  (read_ack),
    .data_out (read_ack_sync)
  );

  pri_sync u_read_nack_sync (
    .clk      (hclk),
    .data_in  (read_nack),
    .data_out (read_nack_sync)
  );

  pri_sync u_mirror_ack_sync (
    .clk      (hclk),
    .data_in  (mirror_ack),
    .data_out (mirror_ack_sync)
  );

  pri_sync u_mirror_nack_sync (
    .clk      (hclk),
    .data_in  (mirror_nack),
    .data_out (mirror_nack_sync)
  );

  pri_sync u_core_in_reset_sync (
    .clk      (hclk),
    .data_in  (core_in_reset),
    .data_out (core_in_reset_sync)
  );

  // ---------------------------------------------------------------------------
  // AHB-Lite address phase
  // ---------------------------------------------------------------------------
  assign access       = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign write_access = access & ahb_hwrite & (ahb_hsize == SIZE_WORD);
  assign read_access  = access & ~ahb_hwrite;

  // Write strobes for the data phase
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl_write  <= 1'b0;
      clear_write <= 1'b0;
      index_write <= 1'b0;
    end else begin
      ctrl_write  <= write_access & (ahb_haddr == ADDR_CTRL);
      clear_write <= write_access & (ahb_haddr == ADDR_CLEAR);
      index_write <= write_access & (ahb_haddr == ADDR_PRG_INDEX);
    end
  end

  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;

  // ---------------------------------------------------------------------------
  // Configuration write, hclk side
  // ---------------------------------------------------------------------------

  // A request in flight ends only on the clk side's answer, so that a write
  // counted as cancelled can never have been taken after a core reset.
  assign config_launch = config_queued & ~config_req & ~config_ack_sync & ~config_nack_sync
                       & ~core_in_reset_sync & settled;
  assign config_cancel = (config_queued & core_in_reset_sync)
                       | (config_req & config_nack_sync & ~config_ack_sync);

  assign ctrl_next = ctrl_write ? ahb_hwdata[0] : ctrl_value;

  always_comb begin
    config_queued_next = config_queued;
    if (ctrl_write) begin
      config_queued_next = 1'b1;
    end else if (core_in_reset_sync | config_launch) begin
      config_queued_next = 1'b0;
    end
  end

  always_comb begin
    config_req_next = config_req;
    if (config_req & (config_ack_sync | config_nack_sync)) begin
      config_req_next = 1'b0;
    end else if (config_launch) begin
      config_req_next = 1'b1;
    end
  end

  always_comb begin
    write_cancelled_next = write_cancelled;
    if (config_cancel) begin
      write_cancelled_next = 1'b1;
    end else if (clear_write & ahb_hwdata[0]) begin
      write_cancelled_next = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Indirect PRG table read, hclk side
  // ---------------------------------------------------------------------------

  // As for the configuration write, a request in flight ends only on the clk
  // side's answer, so that a late acknowledge can never complete a newer read.
  assign read_launch    = read_queued & ~read_req & ~read_ack_sync & ~read_nack_sync
                        & ~core_in_reset_sync & settled;

  // The answer to a read that a newer index write overtook is dropped
  assign read_overtaken = read_dropped | index_write;
  assign read_capture   = read_req & read_ack_sync & ~read_overtaken;
  assign read_fail      = (read_queued & core_in_reset_sync)
                        | (read_req & read_nack_sync & ~read_ack_sync & ~read_overtaken);

  assign prg_index_next = index_write ? ahb_hwdata[TAG_W-1:0] : prg_index;

  always_comb begin
    read_queued_next = read_queued;
    if (index_write) begin
      read_queued_next = 1'b1;
    end else if (core_in_reset_sync | read_launch) begin
      read_queued_next = 1'b0;
    end
  end

  always_comb begin
    read_req_next = read_req;
    if (read_req & (read_ack_sync | read_nack_sync)) begin
      read_req_next = 1'b0;
    end else if (read_launch) begin
      read_req_next = 1'b1;
    end
  end

  always_comb begin
    read_dropped_next = read_dropped;
    if (index_write) begin
      read_dropped_next = 1'b1;
    end else if (read_launch) begin
      read_dropped_next = 1'b0;
    end
  end

  always_comb begin
    read_done_next  = read_done;
    read_error_next = read_error;
    if (index_write) begin
      read_done_next  = 1'b0;
      read_error_next = 1'b0;
    end else if (read_fail) begin
      read_done_next  = 1'b1;
      read_error_next = 1'b1;
    end else if (read_capture) begin
      read_done_next  = 1'b1;
      read_error_next = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Status mirror, hclk side
  // ---------------------------------------------------------------------------
  assign mirror_launch  = ~mirror_req & ~mirror_ack_sync & ~mirror_nack_sync & ~core_in_reset_sync
                        & settled;
  assign mirror_capture = mirror_req & mirror_ack_sync;

  always_comb begin
    mirror_req_next = mirror_req;
    if (mirror_req & (mirror_ack_sync | mirror_nack_sync)) begin
      mirror_req_next = 1'b0;
    end else if (mirror_launch) begin
      mirror_req_next = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Settling after an hclk reset
  // ---------------------------------------------------------------------------
  // An hclk reset drops a request that the clk side may already be
  // answering, and that answer can still be in the synchronizers when the
  // reset ends. No handshake starts until seven hclk cycles after the reset,
  // which covers the clk side's reply to the dropped request and both
  // synchronizer delays.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 3'd1;
    end
  end

  assign settled = &settle_count;

  // ---------------------------------------------------------------------------
  // hclk control registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl_value      <= 1'b0;
      config_queued   <= 1'b0;
      config_req      <= 1'b0;
      write_cancelled <= 1'b0;
      prg_index       <= '0;
      read_queued     <= 1'b0;
      read_req        <= 1'b0;
      read_dropped    <= 1'b0;
      read_done       <= 1'b0;
      read_error      <= 1'b0;
      mirror_req      <= 1'b0;
    end else begin
      ctrl_value      <= ctrl_next;
      config_queued   <= config_queued_next;
      config_req      <= config_req_next;
      write_cancelled <= write_cancelled_next;
      prg_index       <= prg_index_next;
      read_queued     <= read_queued_next;
      read_req        <= read_req_next;
      read_dropped    <= read_dropped_next;
      read_done       <= read_done_next;
      read_error      <= read_error_next;
      mirror_req      <= mirror_req_next;
    end
  end

  // Held request data. It is never reset, because the clk side may be
  // sampling it while hclk is in reset.
  always_ff @(posedge hclk) begin
    if (config_launch) begin
      config_data <= ctrl_value;
    end
    if (read_launch) begin
      read_index <= prg_index;
    end
  end

  // ---------------------------------------------------------------------------
  // hclk data banks
  // ---------------------------------------------------------------------------

  // PRG table entry, its gate open in reset so that the bank resets
  assign prg_data_enable = read_capture | ~hrst_n;

  pri_clock_gate u_prg_data_gate (
    .clk         (hclk),
    .enable      (prg_data_enable),
    .test_enable (scan_en),
    .gated_clk   (prg_data_clk)
  );

  always_ff @(posedge prg_data_clk) begin
    if (!hrst_n) begin
      prg_data <= '0;
    end else begin
      prg_data <= read_hold;
    end
  end

  // Status mirror, cleared while the core is in reset as its counters are
  assign mirror_clear  = ~hrst_n | core_in_reset_sync;
  assign mirror_enable = mirror_capture | mirror_clear;

  pri_clock_gate u_mirror_gate (
    .clk         (hclk),
    .enable      (mirror_enable),
    .test_enable (scan_en),
    .gated_clk   (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (mirror_clear) begin
      mirror_status <= '0;
    end else begin
      mirror_status <= mirror_hold;
    end
  end

  // The mirrored fields read 0 in every cycle in which STATUS[1] reads 1.
  // The clear takes effect only at the next hclk edge, so the read data
  // takes the mirror through the same synchronizer output as STATUS[1].
  assign mirror_read = core_in_reset_sync ? '0 : mirror_status;

  // ---------------------------------------------------------------------------
  // AHB-Lite read data
  // ---------------------------------------------------------------------------

  // Read data is registered at the end of the address phase from the values
  // the registers take at that edge, so a read right after a write sees it.
  always_comb begin
    read_word = '0;
    case (ahb_haddr)
      ADDR_ID: begin
        read_word = BLOCK_ID;
      end
      ADDR_CTRL: begin
        read_word[0] = ctrl_next;
      end
      ADDR_STATUS: begin
        read_word[0] = mirror_read[MIRROR_ENABLED_BIT];
        read_word[1] = core_in_reset_sync;
        read_word[2] = config_queued_next | config_req_next;
        read_word[3] = write_cancelled_next;
        read_word[4] = mirror_read[MIRROR_SEEN_BIT];
        read_word[5] = read_queued_next | (read_req_next & ~read_dropped_next);
      end
      ADDR_COUNTS: begin
        read_word[MIRROR_COUNTS_W-1:0] = mirror_read[MIRROR_COUNTS_W-1:0];
      end
      ADDR_PRG_INDEX: begin
        read_word[TAG_W-1:0] = prg_index_next;
      end
      ADDR_PRG_STAT: begin
        read_word[0] = read_done_next;
        read_word[1] = read_error_next;
      end
      ADDR_PRG_DATA0: begin
        read_word = prg_data[31:0];
      end
      ADDR_PRG_DATA1: begin
        read_word = prg_data[63:32];
      end
      default: begin
        read_word = '0;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ahb_hrdata <= '0;
    end else if (read_access) begin
      ahb_hrdata <= read_word;
    end
  end

  // ---------------------------------------------------------------------------
  // clk side of the handshakes
  // ---------------------------------------------------------------------------

  // After a clk reset a request is taken only once it has been seen low,
  // because a request still high from before the reset is stale.
  assign config_take = config_armed & config_req_sync & ~config_ack;
  assign mirror_take = mirror_armed & mirror_req_sync & ~mirror_ack;
  assign read_take   = read_armed & read_req_sync & ~read_ack & ~table_read_req;
  assign read_return = table_read_req & table_read_ack;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      core_in_reset  <= 1'b1;
      config_armed   <= 1'b0;
      mirror_armed   <= 1'b0;
      read_armed     <= 1'b0;
      core_enable    <= 1'b0;
      config_ack     <= 1'b0;
      mirror_ack     <= 1'b0;
      table_read_req <= 1'b0;
      read_ack       <= 1'b0;
      read_stale     <= 1'b0;
    end else begin
      core_in_reset <= 1'b0;

      if (!config_req_sync) begin
        config_armed <= 1'b1;
      end

      if (!mirror_req_sync) begin
        mirror_armed <= 1'b1;
      end

      if (!read_req_sync) begin
        read_armed <= 1'b1;
      end

      if (config_take) begin
        core_enable <= config_data;
      end

      if (config_take) begin
        config_ack <= 1'b1;
      end else if (!config_req_sync) begin
        config_ack <= 1'b0;
      end

      if (mirror_take) begin
        mirror_ack <= 1'b1;
      end else if (!mirror_req_sync) begin
        mirror_ack <= 1'b0;
      end

      if (read_take) begin
        table_read_req <= 1'b1;
      end else if (read_return) begin
        table_read_req <= 1'b0;
      end

      // A request that fell while the table read was outstanding gets no
      // acknowledge for that read, since the hclk side has moved on.
      if (read_return & read_req_sync & ~read_stale) begin
        read_ack <= 1'b1;
      end else if (!read_req_sync) begin
        read_ack <= 1'b0;
      end

      if (read_return) begin
        read_stale <= 1'b0;
      end else if (table_read_req & ~read_req_sync) begin
        read_stale <= 1'b1;
      end
    end
  end

  // A request seen high in reset, or before it has been seen low after the
  // reset, is refused without being taken.
  always_ff @(posedge clk) begin
    config_nack <= (core_rst | ~config_armed) & config_req_sync;
    mirror_nack <= (core_rst | ~mirror_armed) & mirror_req_sync;
    read_nack   <= (core_rst | ~read_armed) & read_req_sync;
  end

  // Table index, taken from the held hclk index
  always_ff @(posedge clk) begin
    if (read_take) begin
      table_read_index <= read_index;
    end
  end

  // ---------------------------------------------------------------------------
  // clk data banks
  // ---------------------------------------------------------------------------

  // Status snapshot
  pri_clock_gate u_mirror_hold_gate (
    .clk         (clk),
    .enable      (mirror_take),
    .test_enable (scan_en),
    .gated_clk   (mirror_hold_clk)
  );

  always_ff @(posedge mirror_hold_clk) begin
    mirror_hold <= {core_enable, status_unexpected_seen, status_open_groups, status_unexpected_count};
  end

  // Table read data
  pri_clock_gate u_read_hold_gate (
    .clk         (clk),
    .enable      (read_return),
    .test_enable (scan_en),
    .gated_clk   (read_hold_clk)
  );

  always_ff @(posedge read_hold_clk) begin
    read_hold <= table_read_data;
  end

endmodule
