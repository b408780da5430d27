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
  input              drain_room,
  input              drain_hold,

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
  output reg [2:0]   issue_plane
);

  integer source;
  integer level;
  integer bit_index;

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

  // --------------------------------------------------------------------------
  // Age and temperature code
  // --------------------------------------------------------------------------
  // Code bit k is set once the age has reached 2^k cycles. The code is kept
  // in flops, loaded from the next age, so that no decode sits in the pick.
  reg  [1023:0] age;
  reg  [1023:0] code;
  reg  [1023:0] aged;
  reg  [1023:0] aged_code;
  reg  [7:0]    age_now;

  always @* begin
    for (source = 0; source < 128; source = source + 1) begin
      age_now = age[8*source +: 8];
      if (!age_now[7])
        age_now = age_now + 8'd1;
      aged[8*source +: 8] = age_now;
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        aged_code[8*source + bit_index] = |(age_now >> bit_index);
    end
  end

  // --------------------------------------------------------------------------
  // Top class
  // --------------------------------------------------------------------------
  // Room and hold gate the grant at the end, off the search
  wire          allow = init_done & drain_room & ~drain_hold;

  // Wide ORs are written as reductions of one bit across all sources, so
  // that they map to balanced trees
  wire [1023:0] class_bits;
  wire [7:0]    top_code;
  reg  [127:0]  in_top;

  genvar       bit_number;
  genvar       member;
  generate
    for (bit_number = 0; bit_number < 8; bit_number = bit_number + 1) begin : gen_class
      for (member = 0; member < 128; member = member + 1) begin : gen_member
        assign class_bits[128*bit_number + member] = code[8*member + bit_number] & ready[member];
      end
      assign top_code[bit_number] = |class_bits[128*bit_number +: 128];
    end
  endgenerate

  // Codes are thermometers, so a source is in the top class when its code
  // covers the top code
  always @* begin
    for (source = 0; source < 128; source = source + 1)
      in_top[source] = ready[source] & (&(code[8*source +: 8] | ~top_code));
  end

  // --------------------------------------------------------------------------
  // Round robin within the class
  // --------------------------------------------------------------------------
  // The pointer is kept as the mask of sources above the last grant. The
  // sources above it are searched first, then all, in one log-depth prefix
  // OR over both halves, whose result is also the next mask.
  reg  [127:0] above_last;
  reg  [255:0] search;
  reg  [255:0] below;
  wire [255:0] first = search & ~below;
  wire [127:0] found = first[127:0] | first[255:128];
  wire         use_masked = below[128];
  wire [127:0] next_above = below[127:0] | (below[255:128] & {128{~use_masked}});

  always @* begin
    search = {in_top, in_top & above_last};
    below = search << 1;
    for (level = 0; level < 8; level = level + 1)
      below = below | (below << (1 << level));
  end

  wire         any_grant = allow & (|ready);

  assign grant = found & {128{allow}};

  // --------------------------------------------------------------------------
  // Source and position of the pick
  // --------------------------------------------------------------------------
  // A tree over the same search takes the first set entry's source and head
  // position, in parallel with the prefix OR rather than after the grant
  reg  [255:0]  tree_valid;
  reg  [2815:0] tree_value;
  integer       node;

  always @* begin
    for (node = 0; node < 256; node = node + 1) begin
      tree_valid[node] = search[node];
      tree_value[11*node +: 11] = {node[6:0], head_position[4*(node % 128) +: 4]};
    end
    for (level = 1; level <= 8; level = level + 1) begin
      for (node = 0; node < (256 >> level); node = node + 1) begin
        tree_value[11*node +: 11] = tree_valid[2*node] ? tree_value[22*node +: 11] : tree_value[22*node + 11 +: 11];
        tree_valid[node] = tree_valid[2*node] | tree_valid[2*node + 1];
      end
    end
  end

  wire [6:0]   grant_source = tree_value[10:4];
  wire [3:0]   grant_position = tree_value[3:0];

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------
  // A picked source restarts at age 0 and a source that is not ready stays
  // at 0, so the ages and codes need no reset
  always @(posedge clk) begin
    for (source = 0; source < 128; source = source + 1) begin
      if (grant[source] || !ready[source]) begin
        age[8*source +: 8] <= 8'd0;
        code[8*source +: 8] <= 8'd0;
      end else begin
        age[8*source +: 8] <= aged[8*source +: 8];
        code[8*source +: 8] <= aged_code[8*source +: 8];
      end
    end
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
    pick_source <= grant_source;
    pick_position <= grant_position;
  end

  // --------------------------------------------------------------------------
  // Slot map read
  // --------------------------------------------------------------------------
  // The slot map samples the pick on the next edge. A position whose write is
  // still held by the reorder control comes from the forward entry.
  reg          read_valid;
  reg  [3:0]   read_position;

  always @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else
      read_valid <= pick_valid;
  end

  always @(posedge clk) begin
    read_position <= pick_position;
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
  end

endmodule
