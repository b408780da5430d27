// ============================================================================
// slot_alloc.v : free slot bitmap and bank choice for arrivals
// ============================================================================
module slot_alloc #(
  parameter BANKS = 8
) (
  input                  clk,
  input                  rst_n,
  input      [BANKS-1:0] bank_rst_n,

  // Arrival in the ingress stage
  input                  alloc_request,

  // Macro pair that the drain reads in the next macro cycle
  input                  drain_read_valid,
  input      [2:0]       drain_read_pair,

  // Drain free, on the read edge
  input                  drain_free_valid,
  input      [8:0]       drain_free_slot,

  // Second free port, for refused arrivals and discards
  input                  release_free_valid,
  input      [8:0]       release_free_slot,

  output reg             alloc_valid,
  output reg [8:0]       alloc_slot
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
  // arrival gives its slot back through the second free port. Each bank's
  // slots take their own reset copy.
  genvar reset_bank;
  generate
    for (reset_bank = 0; reset_bank < BANKS; reset_bank = reset_bank + 1) begin : gen_free_bank
      always @(posedge clk) begin
        if (!bank_rst_n[reset_bank])
          free_map[reset_bank*BANK_SLOTS +: BANK_SLOTS] <= {BANK_SLOTS{1'b1}};
        else
          free_map[reset_bank*BANK_SLOTS +: BANK_SLOTS] <= next_map[reset_bank*BANK_SLOTS +: BANK_SLOTS];
      end
    end
  endgenerate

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
  reg  [7:0]                  member_bits;
  reg  [GROUPS-1:0]           group_any;
  reg  [GROUPS-1:0]           group_many;
  reg  [3*GROUPS-1:0]         group_low;
  reg  [3*GROUPS-1:0]         group_high;
  reg  [GROUP_BITS-1:0]       low_group;
  reg  [GROUP_BITS-1:0]       high_group;
  reg                         member_seen;
  reg                         group_seen;
  reg                         groups_many;
  integer                     bank;
  integer                     group;
  integer                     member;

  // The first and the last free slot of every group of eight are found in
  // parallel with the first and the last group that has one
  always @* begin
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      search_bits = next_map[bank*BANK_SLOTS +: BANK_SLOTS];
      for (group = 0; group < GROUPS; group = group + 1) begin
        member_bits = search_bits[8*group +: 8];
        group_any[group] = |member_bits;
        group_low[3*group +: 3] = 3'd0;
        group_high[3*group +: 3] = 3'd0;
        for (member = 7; member >= 0; member = member - 1) begin
          if (member_bits[member])
            group_low[3*group +: 3] = member[2:0];
        end
        for (member = 0; member < 8; member = member + 1) begin
          if (member_bits[member])
            group_high[3*group +: 3] = member[2:0];
        end
        member_seen = 1'b0;
        group_many[group] = 1'b0;
        for (member = 0; member < 8; member = member + 1) begin
          group_many[group] = group_many[group] | (member_seen & member_bits[member]);
          member_seen = member_seen | member_bits[member];
        end
      end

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

      group_seen = 1'b0;
      groups_many = 1'b0;
      for (group = 0; group < GROUPS; group = group + 1) begin
        groups_many = groups_many | (group_seen & group_any[group]);
        group_seen = group_seen | group_any[group];
      end

      next_low[bank*INDEX_BITS +: INDEX_BITS] = {low_group, group_low[3*low_group +: 3]};
      next_high[bank*INDEX_BITS +: INDEX_BITS] = {high_group, group_high[3*high_group +: 3]};
      next_free[bank] = |group_any;
      next_second[bank] = groups_many | (|group_many);
    end
  end

  always @(posedge clk) begin
    low_index <= next_low;
    high_index <= next_high;
    bank_free <= next_free;
    bank_second <= next_second;
  end

  // --------------------------------------------------------------------------
  // Last bank written
  // --------------------------------------------------------------------------
  // Only the bank written last can have lost its registered lowest slot.
  // That bank also comes last in the search order, so it is taken only when
  // no other bank can be.
  wire [BANK_BITS-1:0]  last_bank  = alloc_slot[8:INDEX_BITS];
  wire [INDEX_BITS-1:0] last_index = alloc_slot[INDEX_BITS-1:0];
  wire [INDEX_BITS-1:0] last_low   = low_index[last_bank*INDEX_BITS +: INDEX_BITS];
  wire [INDEX_BITS-1:0] last_high  = high_index[last_bank*INDEX_BITS +: INDEX_BITS];
  wire                  last_taken = alloc_valid & (last_low == last_index);
  wire                  last_usable = last_taken ? bank_second[last_bank] : bank_free[last_bank];
  wire [INDEX_BITS-1:0] last_slot  = last_taken ? last_high : last_low;
  wire [INDEX_BITS-1:0] zero_slot  = (last_taken & (last_bank == {BANK_BITS{1'b0}})) ? high_index[INDEX_BITS-1:0] : low_index[INDEX_BITS-1:0];

  // --------------------------------------------------------------------------
  // Other banks in search order
  // --------------------------------------------------------------------------
  // The search starts after the last bank written, which spreads the writes.
  // The first and the second free bank in that order are both prepared, so
  // the late drain bank only chooses between them.
  reg  [BANKS-1:0] after_last;
  reg  [BANKS-1:0] other_free;
  reg  [BANKS-1:0] upper_free;
  reg  [BANKS-1:0] lower_free;
  reg  [BANKS-1:0] upper_first;
  reg  [BANKS-1:0] upper_second;
  reg  [BANKS-1:0] lower_first;
  reg  [BANKS-1:0] lower_second;
  reg  [BANKS-1:0] first_bank;
  reg  [BANKS-1:0] second_bank;
  reg  [1:0]       upper_count;
  reg  [1:0]       lower_count;

  always @* begin
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      after_last[bank] = bank > last_bank;
      other_free[bank] = bank_free[bank] & (bank != last_bank);
    end
    upper_free = other_free & after_last;
    lower_free = other_free & ~after_last;

    upper_count = 2'd0;
    lower_count = 2'd0;
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      upper_first[bank] = upper_free[bank] & (upper_count == 2'd0);
      upper_second[bank] = upper_free[bank] & (upper_count == 2'd1);
      lower_first[bank] = lower_free[bank] & (lower_count == 2'd0);
      lower_second[bank] = lower_free[bank] & (lower_count == 2'd1);
      if (upper_free[bank] && (upper_count != 2'd2))
        upper_count = upper_count + 2'd1;
      if (lower_free[bank] && (lower_count != 2'd2))
        lower_count = lower_count + 2'd1;
    end

    if (upper_count == 2'd2) begin
      first_bank = upper_first;
      second_bank = upper_second;
    end else if (upper_count == 2'd1) begin
      first_bank = upper_first;
      second_bank = lower_first;
    end else begin
      first_bank = lower_first;
      second_bank = lower_second;
    end
  end

  reg  [BANK_BITS-1:0]  first_number;
  reg  [BANK_BITS-1:0]  second_number;
  reg  [INDEX_BITS-1:0] first_slot;
  reg  [INDEX_BITS-1:0] second_slot;

  always @* begin
    first_number = {BANK_BITS{1'b0}};
    second_number = {BANK_BITS{1'b0}};
    first_slot = {INDEX_BITS{1'b0}};
    second_slot = {INDEX_BITS{1'b0}};
    for (bank = 0; bank < BANKS; bank = bank + 1) begin
      first_number = first_number | (bank[BANK_BITS-1:0] & {BANK_BITS{first_bank[bank]}});
      second_number = second_number | (bank[BANK_BITS-1:0] & {BANK_BITS{second_bank[bank]}});
      first_slot = first_slot | (low_index[bank*INDEX_BITS +: INDEX_BITS] & {INDEX_BITS{first_bank[bank]}});
      second_slot = second_slot | (low_index[bank*INDEX_BITS +: INDEX_BITS] & {INDEX_BITS{second_bank[bank]}});
    end
  end

  wire first_found  = |first_bank;
  wire second_found = |second_bank;

  // --------------------------------------------------------------------------
  // Bank choice
  // --------------------------------------------------------------------------
  // A failed choice still loads bank 0, which steers the next search
  wire [BANK_BITS-1:0] drain_bank    = drain_read_pair[2:3-BANK_BITS];
  wire                 first_blocked = drain_read_valid & first_bank[drain_bank];
  wire                 last_blocked  = drain_read_valid & (drain_bank == last_bank);
  wire                 take_first    = first_found & ~first_blocked;
  wire                 take_second   = second_found & first_blocked;
  wire                 take_last     = last_usable & ~last_blocked;
  wire                 chosen_ok     = take_first | take_second | take_last;

  reg  [8:0] chosen_slot;

  always @* begin
    if (take_first)
      chosen_slot = {first_number, first_slot};
    else if (take_second)
      chosen_slot = {second_number, second_slot};
    else if (take_last)
      chosen_slot = {last_bank, last_slot};
    else
      chosen_slot = {{BANK_BITS{1'b0}}, zero_slot};
  end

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
        alloc_slot <= chosen_slot;
    end
  end

endmodule
