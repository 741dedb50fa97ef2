// ---------------------------------------------------------------------------
// pri_replay_queue.sv   Replay SRAM of one engine pair with free slots
// ---------------------------------------------------------------------------

module pri_replay_queue
  import pri_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                write_valid,
  input  logic [SLOT_W-1:0]   write_slot,
  input  logic [ENTRY_W-1:0]  write_entry,

  input  logic                read_valid,
  input  logic [SLOT_W-1:0]   read_slot,
  output logic [ENTRY_W-1:0]  read_data,

  output logic [SLOT_W-1:0]   free_slot,
  output logic                slot_ok,
  output logic                slot_any
);

  localparam int GROUP_W      = 16;
  localparam int GROUPS       = SLOTS / GROUP_W;
  localparam int PART_W       = $clog2(GROUP_W);
  localparam int FREE_COUNT_W = $clog2(SLOTS) + 1;

  // Lowest set bit of a 16-bit vector, one-hot, in two levels of four
  function automatic logic [GROUP_W-1:0] lowest_one(input logic [GROUP_W-1:0] bits);
    logic [3:0] quad_any;
    logic [3:0] quad_first;
    logic [GROUP_W-1:0] result;
    for (int k = 0; k < 4; k++) begin
      quad_any[k] = |bits[4*k +: 4];
    end
    quad_first[0] = quad_any[0];
    quad_first[1] = quad_any[1] & ~quad_any[0];
    quad_first[2] = quad_any[2] & ~(|quad_any[1:0]);
    quad_first[3] = quad_any[3] & ~(|quad_any[2:0]);
    for (int k = 0; k < 4; k++) begin
      result[4*k]     = quad_first[k] & bits[4*k];
      result[4*k + 1] = quad_first[k] & bits[4*k + 1] & ~bits[4*k];
      result[4*k + 2] = quad_first[k] & bits[4*k + 2] & ~(|bits[4*k +: 2]);
      result[4*k + 3] = quad_first[k] & bits[4*k + 3] & ~(|bits[4*k +: 3]);
    end
    return result;
  endfunction

  // Position of a one-hot 16-bit vector
  function automatic logic [PART_W-1:0] position(input logic [GROUP_W-1:0] onehot);
    logic [PART_W-1:0] result;
    result = '0;
    for (int b = 0; b < GROUP_W; b++) begin
      result = result | ({PART_W{onehot[b]}} & PART_W'(b));
    end
    return result;
  endfunction

  logic [SLOTS-1:0]         free_map_q;
  logic [SLOT_W-1:0]        free_slot_q;
  logic                     free_valid_q;
  logic [FREE_COUNT_W-1:0]  free_count_q;
  logic                     read_fire;
  logic                     release_valid_q;
  logic [SLOT_W-1:0]        release_slot_q;

  logic [GROUPS-1:0]        group_any;
  logic [GROUPS-1:0]        group_first;
  logic [GROUPS-1:0]        lower_free;
  logic [GROUPS/4-2:0]      quarter_any;
  logic [GROUP_W-1:0]       bit_first [GROUPS];
  logic [SLOTS-1:0]         take_mask;
  logic [SLOTS-1:0]         release_mask;
  logic [GROUPS-1:0]        release_group;
  logic [GROUP_W-1:0]       release_bit;
  logic [PART_W-1:0]        first_part;
  logic [SLOT_W-1:0]        first_slot;
  logic                     refill;
  logic [FREE_COUNT_W-1:0]  count_less_q;
  logic [FREE_COUNT_W-1:0]  count_more_q;

  // ---------------------------------------------------------------------------
  // SRAM port
  // ---------------------------------------------------------------------------
  assign read_fire = read_valid & ~write_valid;

  pri_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (write_valid | read_valid),
    .write      (write_valid),
    .address    (write_valid ? write_slot : read_slot),
    .write_data (write_entry),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------------
  // First free slot, searched in 16 groups of 16
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |free_map_q[g*GROUP_W +: GROUP_W];
      bit_first[g] = lowest_one(free_map_q[g*GROUP_W +: GROUP_W]);
    end
  end

  // Free slots below each group, as a prefix over four quarters of four groups
  for (genvar q = 0; q < GROUPS / 4 - 1; q++) begin : g_quarter
    assign quarter_any[q] = |group_any[4*q +: 4];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_lower
    localparam int QUARTER = g / 4;
    localparam int PLACE   = g % 4;

    logic below_quarter;
    logic below_place;

    if (QUARTER == 0) begin : g_first_quarter
      assign below_quarter = 1'b0;
    end else begin : g_later_quarter
      assign below_quarter = |quarter_any[QUARTER-1:0];
    end

    if (PLACE == 0) begin : g_first_place
      assign below_place = 1'b0;
    end else begin : g_later_place
      assign below_place = |group_any[4*QUARTER +: PLACE];
    end

    assign lower_free[g] = below_quarter | below_place;
  end

  assign group_first = group_any & ~lower_free;

  always_comb begin
    first_part = '0;
    for (int g = 0; g < GROUPS; g++) begin
      first_part = first_part | ({PART_W{group_first[g]}} & position(bit_first[g]));
    end
  end

  assign first_slot = {position(group_first), first_part};

  // ---------------------------------------------------------------------------
  // Free slot map and prefetched free slot
  // ---------------------------------------------------------------------------
  // A slot read in this cycle is returned to the map at the next edge but one, so
  // that the read decision does not reach the map
  assign refill = ~free_valid_q | write_valid;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      release_group[g] = release_valid_q & (release_slot_q[SLOT_W-1:PART_W] == PART_W'(g));
    end
    for (int b = 0; b < GROUP_W; b++) begin
      release_bit[b] = release_slot_q[PART_W-1:0] == PART_W'(b);
    end
    for (int g = 0; g < GROUPS; g++) begin
      take_mask[g*GROUP_W +: GROUP_W]    = {GROUP_W{refill & ~lower_free[g]}} & bit_first[g];
      release_mask[g*GROUP_W +: GROUP_W] = {GROUP_W{release_group[g]}} & release_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      release_valid_q <= 1'b0;
    end else begin
      release_valid_q <= read_fire;
    end
  end

  always_ff @(posedge clk) begin
    release_slot_q <= read_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map_q   <= {{(SLOTS - OWNED_SLOTS){1'b1}}, {OWNED_SLOTS{1'b0}}};
      free_valid_q <= 1'b0;
    end else begin
      free_map_q <= (free_map_q & ~take_mask) | release_mask;
      if (refill) begin
        free_valid_q <= |group_any;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Free slot count
  // ---------------------------------------------------------------------------
  // The count is kept with its neighbours one below and one above, so that the late
  // write_valid only selects among registers
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count_q <= FREE_COUNT_W'(SLOTS - OWNED_SLOTS);
      count_less_q <= FREE_COUNT_W'(SLOTS - OWNED_SLOTS - 1);
      count_more_q <= FREE_COUNT_W'(SLOTS - OWNED_SLOTS + 1);
    end else if (write_valid) begin
      free_count_q <= release_valid_q ? free_count_q : count_less_q;
      count_less_q <= release_valid_q ? count_less_q : count_less_q - FREE_COUNT_W'(1);
      count_more_q <= release_valid_q ? count_more_q : free_count_q;
    end else begin
      free_count_q <= release_valid_q ? count_more_q : free_count_q;
      count_less_q <= release_valid_q ? free_count_q : count_less_q;
      count_more_q <= release_valid_q ? count_more_q + FREE_COUNT_W'(1) : count_more_q;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      free_slot_q <= first_slot;
    end
  end

  assign free_slot = free_slot_q;
  assign slot_ok   = |free_count_q[FREE_COUNT_W-1:1];
  assign slot_any  = |free_count_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------
  write_has_free_slot : assert property (@(posedge clk) disable iff (rst !== 1'b0) !write_valid || free_valid_q);

  read_not_on_write : assert property (@(posedge clk) disable iff (rst !== 1'b0) !read_valid || !write_valid);

  release_slot_taken : assert property (@(posedge clk) disable iff (rst !== 1'b0) !release_valid_q || !free_map_q[release_slot_q]);

endmodule
