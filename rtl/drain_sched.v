// ============================================================================
// drain_sched.v : age-priority drain pick and slot map read
// ============================================================================
module drain_sched (
  input              clk,
  input              rst_n,
  input              init_done,

  // Head presence for the next cycle
  input      [127:0] ready_stay,
  input      [127:0] ready_step,
  input      [511:0] head_position,

  // Issue permission
  input              drain_room_idle,
  input              drain_room_pick,
  input              drain_hold,

  // Ready sources, for the stall rule
  output     [127:0] source_ready,

  // Pick, cycle 0
  output reg         pick_valid,
  output reg [6:0]   pick_source,
  output reg [3:0]   pick_position,

  // Slot map row of the pick, cycle 1
  input      [191:0] slotmap_row,
  input              forward_valid,
  input      [11:0]  forward_entry,
  output             drain_read_valid,
  output     [2:0]   drain_read_pair,

  // Bank read issue, cycle 2
  output reg         issue_valid,
  output reg [8:0]   issue_slot,
  output reg [2:0]   issue_plane,
  output reg [6:0]   issue_source
);

  integer source;
  integer level;
  integer bit_index;
  integer class_index;
  integer group;
  integer member;

  // --------------------------------------------------------------------------
  // Ready flops
  // --------------------------------------------------------------------------
  // A ready flop never names an absent head. Both candidates come from the
  // reorder state with the pending pick applied. A head leaves only by a
  // drain, which the grant selects here, or by an arrival of another epoch,
  // which clears both candidates on the edge that moves the head. A release
  // step moves E only past a missing head, whose ready flop is already low.
  reg  [127:0] ready;
  wire [127:0] grant;

  always @(posedge clk) begin
    if (!rst_n)
      ready <= 128'd0;
    else
      ready <= (grant & ready_step) | (~grant & ready_stay);
  end

  assign source_ready = ready;

  // --------------------------------------------------------------------------
  // Age and temperature code
  // --------------------------------------------------------------------------
  // Code bit k is set once the age has reached 2^k cycles. The code is kept
  // in flops, loaded from the next age, so that no decode sits in the pick.
  // A granted source restarts one cycle late, from a register of the grant,
  // so that the grant loads one flop per source rather than sixteen. Its
  // stored age and code are masked until then.
  reg  [1023:0] age_stored;
  reg  [1023:0] code_stored;
  reg  [127:0]  restart;
  reg  [1023:0] age;
  reg  [1023:0] code;
  reg  [1023:0] aged;
  reg  [1023:0] aged_code;
  reg  [7:0]    age_now;

  always @* begin
    for (source = 0; source < 128; source = source + 1) begin
      age[8*source +: 8] = age_stored[8*source +: 8] & {8{~restart[source]}};
      code[8*source +: 8] = code_stored[8*source +: 8] & {8{~restart[source]}};
      age_now = age[8*source +: 8];
      if (!age_now[7])
        age_now = age_now + 8'd1;
      aged[8*source +: 8] = age_now;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        aged_code[8*source + bit_index] = |(age_now >> bit_index);
    end
  end

  // --------------------------------------------------------------------------
  // Classes
  // --------------------------------------------------------------------------
  // Room and hold gate the grant at the end, off the search
  wire          drain_room = pick_valid ? drain_room_pick : drain_room_idle;
  wire          allow = init_done & drain_room & ~drain_hold;

  // Class 0 holds every ready source and class k+1 those whose code bit k is
  // set. Codes are thermometers, so the top class is the highest one that is
  // not empty, and each class is searched on its own before the top is known.
  reg  [127:0]  above_last;
  reg  [1151:0] members;
  reg  [1151:0] members_masked;

  always @* begin
    for (class_index = 0; class_index < 9; class_index = class_index + 1) begin
      for (source = 0; source < 128; source = source + 1) begin
        if (class_index == 0)
          members[128*class_index + source] = ready[source];
        else
          members[128*class_index + source] = ready[source] & code[8*source + class_index - 1];
        members_masked[128*class_index + source] = members[128*class_index + source] & above_last[source];
      end
    end
  end

  // Wide ORs are written as reductions of one bit across all sources, so
  // that they map to balanced trees
  wire [7:0]    top_code;
  reg  [8:0]    top_class;

  genvar        bit_number;
  generate
    for (bit_number = 0; bit_number < 8; bit_number = bit_number + 1) begin : gen_class
      assign top_code[bit_number] = |members[128*(bit_number + 1) +: 128];
    end
  endgenerate

  always @* begin
    top_class[0] = ~top_code[0];
    for (class_index = 1; class_index < 8; class_index = class_index + 1)
      top_class[class_index] = top_code[class_index - 1] & ~top_code[class_index];
    top_class[8] = top_code[7];
  end

  // --------------------------------------------------------------------------
  // Round robin, searched in every class
  // --------------------------------------------------------------------------
  // The pointer is kept as the mask of sources above the last grant. Sources
  // above it are searched first, then all. Every class runs its own search,
  // so that the top class, which waits on the widest OR, only selects one of
  // nine finished results. Each class finds its first group of eight with a
  // member, on the doubled vector of masked and open flags, and the first
  // member of that group.
  reg  [143:0]  group_open;
  reg  [143:0]  group_masked;
  reg  [31:0]   group_search;
  reg  [31:0]   group_below;
  reg  [31:0]   group_first;
  reg  [143:0]  class_group_masked;
  reg  [143:0]  class_group_open;
  reg  [143:0]  class_group;
  reg  [143:0]  class_group_above;

  always @* begin
    for (class_index = 0; class_index < 9; class_index = class_index + 1) begin
      for (group = 0; group < 16; group = group + 1) begin
        group_open[16*class_index + group] = |members[128*class_index + 8*group +: 8];
        group_masked[16*class_index + group] = |members_masked[128*class_index + 8*group +: 8];
      end
      group_search = {group_open[16*class_index +: 16], group_masked[16*class_index +: 16]};
      group_below = group_search << 1;
      for (level = 0; level < 5; level = level + 1)
        group_below = group_below | (group_below << (1 << level));
      group_first = group_search & ~group_below;
      class_group_masked[16*class_index +: 16] = group_first[15:0];
      class_group_open[16*class_index +: 16] = group_first[31:16];
      class_group[16*class_index +: 16] = group_first[15:0] | group_first[31:16];
      // The chosen group lies below group g when a masked group does, or
      // when none is masked and an open group does. Both come from the
      // same prefix as the choice itself.
      for (group = 0; group < 16; group = group + 1)
        class_group_above[16*class_index + group] = group_below[group] | (~group_below[16] & group_below[16 + group]);
    end
  end

  // First member of the group, masked or open. Only one of the 32 group
  // flags of a class is set, so neither choice needs a class-wide select.
  // The sources above the grant in its group are those with a member below
  // them.
  reg  [1151:0] open_below;
  reg  [1151:0] masked_below;
  reg  [1151:0] class_found;
  reg  [1151:0] class_next_above;
  reg           group_masked_taken;
  reg           group_open_taken;

  always @* begin
    for (class_index = 0; class_index < 9; class_index = class_index + 1) begin
      for (group = 0; group < 16; group = group + 1) begin
        open_below[128*class_index + 8*group] = 1'b0;
        masked_below[128*class_index + 8*group] = 1'b0;
        for (member = 1; member < 8; member = member + 1) begin
          open_below[128*class_index + 8*group + member] = open_below[128*class_index + 8*group + member - 1] | members[128*class_index + 8*group + member - 1];
          masked_below[128*class_index + 8*group + member] = masked_below[128*class_index + 8*group + member - 1] | members_masked[128*class_index + 8*group + member - 1];
        end
      end
      for (source = 0; source < 128; source = source + 1) begin
        group_masked_taken = class_group_masked[16*class_index + source / 8];
        group_open_taken = class_group_open[16*class_index + source / 8];
        class_found[128*class_index + source] = (group_masked_taken & members_masked[128*class_index + source] & ~masked_below[128*class_index + source])
                                              | (group_open_taken & members[128*class_index + source] & ~open_below[128*class_index + source]);
        class_next_above[128*class_index + source] = class_group_above[16*class_index + source / 8]
                                                   | (group_masked_taken & masked_below[128*class_index + source])
                                                   | (group_open_taken & open_below[128*class_index + source]);
      end
    end
  end

  // Source number of each class result, group from the group flags and
  // member from the found flags
  reg  [62:0]   class_source;

  always @* begin
    class_source = 63'd0;
    for (class_index = 0; class_index < 9; class_index = class_index + 1) begin
      for (source = 0; source < 128; source = source + 1)
        class_source[7*class_index +: 3] = class_source[7*class_index +: 3] | (source[2:0] & {3{class_found[128*class_index + source]}});
      for (group = 0; group < 16; group = group + 1)
        class_source[7*class_index + 3 +: 4] = class_source[7*class_index + 3 +: 4] | (group[3:0] & {4{class_group[16*class_index + group]}});
    end
  end

  // --------------------------------------------------------------------------
  // Top class select
  // --------------------------------------------------------------------------
  reg  [127:0] found;
  reg  [127:0] next_above;
  reg  [6:0]   top_source;

  always @* begin
    found = 128'd0;
    next_above = 128'd0;
    top_source = 7'd0;
    for (class_index = 0; class_index < 9; class_index = class_index + 1) begin
      found = found | (class_found[128*class_index +: 128] & {128{top_class[class_index]}});
      next_above = next_above | (class_next_above[128*class_index +: 128] & {128{top_class[class_index]}});
      top_source = top_source | (class_source[7*class_index +: 7] & {7{top_class[class_index]}});
    end
  end

  wire         any_ready = |ready;
  wire         any_grant = allow & any_ready;

  assign grant = found & {128{allow}};

  // --------------------------------------------------------------------------
  // Position of the pick
  // --------------------------------------------------------------------------
  // The grant is encoded as a one-hot OR. With no ready source the last
  // source is named, as a first-set tree over an empty search would.
  wire [6:0]   named_source = top_source | {7{~any_ready}};
  reg  [127:0] named;
  reg  [3:0]   grant_position;

  always @* begin
    named = found;
    named[127] = found[127] | ~any_ready;
    grant_position = 4'd0;
    for (source = 0; source < 128; source = source + 1)
      grant_position = grant_position | (head_position[4*source +: 4] & {4{named[source]}});
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------
  // A source that is not ready stays at age 0, so the ages and codes need
  // no reset
  always @(posedge clk) begin
    for (source = 0; source < 128; source = source + 1) begin
      if (!ready[source]) begin
        age_stored[8*source +: 8] <= 8'd0;
        code_stored[8*source +: 8] <= 8'd0;
      end else begin
        age_stored[8*source +: 8] <= aged[8*source +: 8];
        code_stored[8*source +: 8] <= aged_code[8*source +: 8];
      end
    end
  end

  // The grant is low through reset, so the restart register needs no reset
  always @(posedge clk) begin
    restart <= grant;
  end

  always @(posedge clk) begin
    if (!rst_n)
      above_last <= 128'd0;
    else if (any_grant)
      above_last <= next_above;
  end

  always @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= any_grant;
  end

  always @(posedge clk) begin
    pick_source <= named_source;
    pick_position <= grant_position;
  end

  // --------------------------------------------------------------------------
  // Slot map read
  // --------------------------------------------------------------------------
  // The slot map samples the pick on the next edge. A position whose write is
  // still held by the reorder control comes from the forward entry.
  reg          read_valid;
  reg  [3:0]   read_position;
  reg  [6:0]   read_source;

  always @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= pick_valid;
  end

  always @(posedge clk) begin
    read_position <= pick_position;
    read_source <= pick_source;
  end

  wire [11:0]  row_entry  = slotmap_row[12*read_position +: 12];
  wire [11:0]  head_entry = forward_valid ? forward_entry : row_entry;

  assign drain_read_valid = read_valid;
  assign drain_read_pair = head_entry[8:6];

  // --------------------------------------------------------------------------
  // Bank read issue
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= read_valid;
  end

  always @(posedge clk) begin
    issue_slot <= head_entry[8:0];
    issue_plane <= head_entry[11:9];
    issue_source <= read_source;
  end

endmodule
