// ---------------------------------------------------------------------------
// pri_pkg.sv   Word layouts and sizes of Waddington-PRI
// ---------------------------------------------------------------------------

package pri_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int CLUSTERS          = 4;
  localparam int ENGINES           = 4;
  localparam int STREAMS           = 4;
  localparam int SCAN_CHAINS       = 17;
  localparam int INTAKE_DEPTH      = 4;
  localparam int RESOLVE_DEPTH     = INTAKE_DEPTH;
  localparam int REQUEST_DEPTH     = 4;
  localparam int REPLAY_DEPTH      = 4;
  localparam int SLOTS             = 256;
  localparam int PRG_INDICES       = 256;

  localparam int FAULT_W           = 160;
  localparam int REPLAY_W          = 144;
  localparam int REQUEST_W         = 128;
  localparam int RESPONSE_W        = 64;
  localparam int DESC_W            = 96;
  localparam int PASID_W           = 20;
  localparam int PAGE_W            = 36;
  localparam int KEY_W             = PASID_W + PAGE_W;
  localparam int TAG_W             = 8;
  localparam int SLOT_W            = 8;
  localparam int CODE_W            = 4;
  localparam int ACCESS_W          = 3;
  localparam int MASK_W            = CLUSTERS * ENGINES;
  localparam int COUNT_W           = 6;
  localparam int ENGINE_W          = 2;
  localparam int STREAM_W          = 2;
  localparam int RUNS_W            = 2;
  localparam int INFLIGHT_W        = 3;
  localparam int OPEN_GROUPS_W     = 6;
  localparam int UNEXPECTED_W      = 16;

  // ---------------------------------------------------------------------------
  // Cluster stream contexts and replay queues
  // ---------------------------------------------------------------------------
  localparam int PAIRS             = 2;
  localparam int PAIR_STREAMS      = 8;
  localparam int PAIR_STREAM_W     = 3;
  localparam int CONTEXTS          = ENGINES * STREAMS;
  localparam int OWNED_SLOTS       = 2 * PAIR_STREAMS;

  // ---------------------------------------------------------------------------
  // Fault word
  // ---------------------------------------------------------------------------
  localparam int FLT_DESC_LSB      = 0;
  localparam int FLT_ENGINE_LSB    = 96;
  localparam int FLT_STREAM_LSB    = 98;
  localparam int FLT_PASID_LSB     = 100;
  localparam int FLT_PAGE_LSB      = 120;
  localparam int FLT_ACCESS_LSB    = 156;
  localparam int FLT_PARKED_BIT    = 159;

  // ---------------------------------------------------------------------------
  // Replay word
  // ---------------------------------------------------------------------------
  localparam int RPL_DESC_LSB      = 0;
  localparam int RPL_ENGINE_LSB    = 96;
  localparam int RPL_STREAM_LSB    = 98;
  localparam int RPL_ERROR_BIT     = 100;
  localparam int RPL_CODE_LSB      = 101;
  localparam int RPL_PAGE_LSB      = 105;
  localparam int RPL_ACCESS_LSB    = 141;

  // ---------------------------------------------------------------------------
  // Page Request word
  // ---------------------------------------------------------------------------
  localparam int REQ_READ_BIT      = 0;
  localparam int REQ_WRITE_BIT     = 1;
  localparam int REQ_LAST_BIT      = 2;
  localparam int REQ_INDEX_LSB     = 3;
  localparam int REQ_PAGE_LSB      = 12;
  localparam int REQ_PASID_LSB     = 64;
  localparam int REQ_EXECUTE_BIT   = 84;
  localparam int REQ_PRIV_BIT      = 85;
  localparam int REQ_PASID_EN_BIT  = 86;

  // ---------------------------------------------------------------------------
  // PRG Response word
  // ---------------------------------------------------------------------------
  localparam int RSP_INDEX_LSB     = 0;
  localparam int RSP_INDEX_W       = 9;
  localparam int RSP_CODE_LSB      = 9;
  localparam int RSP_PASID_LSB     = 13;

  // ---------------------------------------------------------------------------
  // Replay queue entry
  // ---------------------------------------------------------------------------
  localparam int ENTRY_W           = 128;
  localparam int ENTRY_DESC_LSB    = 0;
  localparam int ENTRY_NEXT_LSB    = 96;
  localparam int ENTRY_AFTER_LSB   = 104;
  localparam int ENTRY_TAG_LSB     = 112;
  localparam int ENTRY_ENGINE_BIT  = 120;
  localparam int ENTRY_STREAM_LSB  = 121;
  localparam int ENTRY_ACCESS_LSB  = 123;

  // ---------------------------------------------------------------------------
  // PRG table entry
  // ---------------------------------------------------------------------------
  localparam int TABLE_W           = 64;
  localparam int TABLE_STATE_LSB   = 0;
  localparam int TABLE_CODE_LSB    = 2;
  localparam int TABLE_MASK_LSB    = 6;
  localparam int TABLE_COUNT_LSB   = 22;
  localparam int TABLE_PAGE_LSB    = 28;

  localparam logic [1:0] STATE_FREE    = 2'd0;
  localparam logic [1:0] STATE_OPEN    = 2'd1;
  localparam logic [1:0] STATE_SUCCESS = 2'd2;
  localparam logic [1:0] STATE_FAILED  = 2'd3;

  localparam logic [31:0] BLOCK_ID     = 32'h5052_4931;

endpackage
