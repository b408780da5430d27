// ============================================================================
// slot_alloc.v : free slot bitmap and bank choice for arrivals
// ============================================================================
module slot_alloc #(
  parameter BANKS = 8
) (
  input            clk,
  input            rst_n,

  // Arrival in the ingress stage
  input            alloc_request,

  // Macro pair that the drain reads in the next macro cycle
  input            drain_read_valid,
  input      [2:0] drain_read_pair,

  // Drain free, on the read edge
  input            drain_free_valid,
  input      [8:0] drain_free_slot,

  // Second free port, for refused arrivals and discards
  input            release_free_valid,
  input      [8:0] release_free_slot,

  output reg       alloc_valid,
  output reg [8:0] alloc_slot
);

  localparam BANK_BITS  = (BANKS == 8) ? 3 : 2;
  localparam INDEX_BITS = 9 - BANK_BITS;
  localparam BANK_SLOTS = 512 / BANKS;
  localparam GROUPS     = BANK_SLOTS / 8;
  localparam GROUP_BITS = INDEX_BITS - 3;

  // --------------------------------------------------------------------------
  // Free bitmap
  // --------------------------------------------------------------------------
  reg  [511:0] free_map;
  wire [511:0] drain_free_bit   = drain_free_valid ? ({511'd0, 1'b1} << drain_free_slot) : 512'd0;
  wire [511:0] release_free_bit = release_free_valid ? ({511'd0, 1'b1} << release_free_slot) : 512'd0;
  wire [511:0] alloc_clear_bit  = alloc_valid ? ({511'd0, 1'b1} << alloc_slot) : 512'd0;
  wire [511:0] next_map         = (free_map | drain_free_bit | release_free_bit) & ~alloc_clear_bit;

  // The allocation register clears its slot on the next edge. A refused
  // arrival gives its slot back through the second free port.
  always @(posedge clk) begin
    if (!rst_n)
      free_map <= {512{1'b1}};
    else
      free_map <= next_map;
  end

  // --------------------------------------------------------------------------
  // Candidates per bank
  // --------------------------------------------------------------------------
  // The lowest and the highest free slot of every bank are registered from
  // the next map. They miss only the allocation made on the same edge, which
  // the choice below excludes.
  reg  [BANKS*INDEX_BITS-1:0] low_index;
  reg  [BANKS*INDEX_BITS-1:0] high_index;
  reg  [BANKS-1:0]            bank_free;
  reg  [BANKS-1:0]            bank_second;

  reg  [BANKS*INDEX_BITS-1:0] next_low;
  reg  [BANKS*INDEX_BITS-1:0] next_high;
  reg  [BANKS-1:0]            next_free;
  reg  [BANKS-1:0]            next_second;
  reg  [BANK_SLOTS-1:0]       search_bits;
  reg  [GROUPS-1:0]           group_any;
  reg  [GROUP_BITS-1:0]       low_group;
  reg  [GROUP_BITS-1:0]       high_group;
  reg  [7:0]                  low_member;
  reg  [7:0]                  high_member;
  reg  [2:0]                  low_offset;
  reg  [2:0]                  high_offset;
  integer                     bank;
  integer                     group;
  integer                     member;

  // Two-level search: the first and the last group of eight with a free
  // slot, then the first and the last free slot within that group
  always @* begin
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      search_bits = next_map[bank*BANK_SLOTS +: BANK_SLOTS];
      for (group = 0; group < GROUPS; group = group + 1)
        group_any[group] = |search_bits[8*group +: 8];
      low_group = {GROUP_BITS{1'b0}};
      high_group = {GROUP_BITS{1'b0}};
      for (group = GROUPS - 1; group >= 0; group = group - 1) begin
        if (group_any[group])
          low_group = group[GROUP_BITS-1:0];
      end
      for (group = 0; group < GROUPS; group = group + 1) begin
        if (group_any[group])
          high_group = group[GROUP_BITS-1:0];
      end
      low_member = search_bits[8*low_group +: 8];
      high_member = search_bits[8*high_group +: 8];
      low_offset = 3'd0;
      high_offset = 3'd0;
      for (member = 7; member >= 0; member = member - 1) begin
        if (low_member[member])
          low_offset = member[2:0];
      end
      for (member = 0; member < 8; member = member + 1) begin
        if (high_member[member])
          high_offset = member[2:0];
      end
      next_low[bank*INDEX_BITS +: INDEX_BITS] = {low_group, low_offset};
      next_high[bank*INDEX_BITS +: INDEX_BITS] = {high_group, high_offset};
      next_free[bank] = |group_any;
      next_second[bank] = (low_group != high_group) | (low_offset != high_offset);
    end
  end

  always @(posedge clk) begin
    low_index <= next_low;
    high_index <= next_high;
    bank_free <= next_free;
    bank_second <= next_free & next_second;
  end

  // --------------------------------------------------------------------------
  // Usable slot per bank
  // --------------------------------------------------------------------------
  wire [BANK_BITS-1:0]  last_bank  = alloc_slot[8:INDEX_BITS];
  wire [INDEX_BITS-1:0] last_index = alloc_slot[INDEX_BITS-1:0];

  reg  [BANKS-1:0]            usable;
  reg  [BANKS*INDEX_BITS-1:0] usable_index;
  reg                         last_taken;

  always @* begin
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      last_taken = alloc_valid & (last_bank == bank[BANK_BITS-1:0]) & (low_index[bank*INDEX_BITS +: INDEX_BITS] == last_index);
      usable[bank] = last_taken ? bank_second[bank] : bank_free[bank];
      usable_index[bank*INDEX_BITS +: INDEX_BITS] = last_taken ? high_index[bank*INDEX_BITS +: INDEX_BITS] : low_index[bank*INDEX_BITS +: INDEX_BITS];
    end
  end

  // --------------------------------------------------------------------------
  // Bank choice
  // --------------------------------------------------------------------------
  // One choice is prepared for every bank that the drain may read and one
  // for no read, so the late drain pair only drives the final select. The
  // search starts after the last bank written, which spreads the writes.
  reg  [BANKS*BANK_BITS-1:0] choice_bank;
  reg  [BANKS-1:0]           choice_found;
  reg  [BANK_BITS-1:0]       open_bank;
  reg                        open_found;
  reg  [BANK_BITS-1:0]       candidate;
  integer                    blocked;
  integer                    step;

  always @* begin
    for (blocked = 0; blocked < BANKS; blocked = blocked + 1) begin
      choice_bank[blocked*BANK_BITS +: BANK_BITS] = {BANK_BITS{1'b0}};
      choice_found[blocked] = 1'b0;
      for (step = BANKS; step >= 1; step = step - 1) begin
        candidate = last_bank + step[BANK_BITS-1:0];
        if (usable[candidate] && (candidate != blocked[BANK_BITS-1:0])) begin
          choice_bank[blocked*BANK_BITS +: BANK_BITS] = candidate;
          choice_found[blocked] = 1'b1;
        end
      end
    end
    open_bank = {BANK_BITS{1'b0}};
    open_found = 1'b0;
    for (step = BANKS; step >= 1; step = step - 1) begin
      candidate = last_bank + step[BANK_BITS-1:0];
      if (usable[candidate]) begin
        open_bank = candidate;
        open_found = 1'b1;
      end
    end
  end

  wire [BANK_BITS-1:0] drain_bank  = drain_read_pair[2:3-BANK_BITS];
  wire [BANK_BITS-1:0] chosen_bank = drain_read_valid ? choice_bank[drain_bank*BANK_BITS +: BANK_BITS] : open_bank;
  wire                 chosen_ok   = drain_read_valid ? choice_found[drain_bank] : open_found;

  // --------------------------------------------------------------------------
  // Allocation register
  // --------------------------------------------------------------------------
  // The slot register is reset because it also steers the bank rotation
  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      alloc_slot <= 9'd0;
    end else begin
      alloc_valid <= alloc_request & chosen_ok;
      if (alloc_request)
        alloc_slot <= {chosen_bank, usable_index[chosen_bank*INDEX_BITS +: INDEX_BITS]};
    end
  end

endmodule
