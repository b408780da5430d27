// ============================================================================
// drain_sched.v : age-priority drain pick and slot map read
// ============================================================================
module drain_sched (
  input              clk,
  input              rst_n,
  input              init_done,

  // Reorder state
  input      [127:0] ready,
  input      [511:0] head_position,

  // Issue permission
  input              drain_room,
  input              drain_hold,

  // Pick, cycle 0
  output     [127:0] grant,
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
  // Age and temperature code
  // --------------------------------------------------------------------------
  // Code bit k is set once the age has reached 2^k cycles
  reg  [1023:0] age;
  reg  [1023:0] code;
  reg  [7:0]    age_now;

  always @* begin
    for (source = 0; source < 128; source = source + 1) begin
      age_now = age[8*source +: 8];
      for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1)
        code[8*source + bit_index] = |(age_now >> bit_index);
    end
  end

  // --------------------------------------------------------------------------
  // Top class
  // --------------------------------------------------------------------------
  wire         allow   = init_done & drain_room & ~drain_hold;
  wire [127:0] request = ready & {128{allow}};

  reg  [7:0]   top_code;
  reg  [7:0]   top_bit;
  reg  [127:0] in_top;

  always @* begin
    top_code = 8'd0;
    for (source = 0; source < 128; source = source + 1)
      top_code = top_code | (code[8*source +: 8] & {8{request[source]}});
    top_bit = top_code & ~(top_code >> 1);
    for (source = 0; source < 128; source = source + 1)
      in_top[source] = request[source] & ((top_code == 8'd0) | (|(code[8*source +: 8] & top_bit)));
  end

  // --------------------------------------------------------------------------
  // Round robin within the class
  // --------------------------------------------------------------------------
  // The pointer is kept as the mask of sources above the last grant. Both
  // searches use a log-depth prefix OR, whose result is also the next mask.
  reg  [127:0] above_last;
  reg  [127:0] masked;
  reg  [127:0] masked_below;
  reg  [127:0] open_below;
  reg  [127:0] grant_masked;
  reg  [127:0] grant_open;
  reg          use_masked;
  reg  [127:0] next_above;

  always @* begin
    masked = in_top & above_last;
    masked_below = masked << 1;
    open_below = in_top << 1;
    for (level = 0; level < 7; level = level + 1) begin
      masked_below = masked_below | (masked_below << (1 << level));
      open_below = open_below | (open_below << (1 << level));
    end
    grant_masked = masked & ~masked_below;
    grant_open = in_top & ~open_below;
    use_masked = |masked;
    next_above = use_masked ? masked_below : open_below;
  end

  assign grant = use_masked ? grant_masked : grant_open;

  wire         any_grant = |in_top;

  reg  [6:0]   grant_source;
  reg  [3:0]   grant_position;

  always @* begin
    grant_source = 7'd0;
    grant_position = 4'd0;
    for (source = 0; source < 128; source = source + 1) begin
      grant_source = grant_source | (source[6:0] & {7{grant[source]}});
      grant_position = grant_position | (head_position[4*source +: 4] & {4{grant[source]}});
    end
  end

  // --------------------------------------------------------------------------
  // State update
  // --------------------------------------------------------------------------
  // A picked source restarts at age 0 and a source that is not ready stays
  // at 0, so the ages need no reset
  always @(posedge clk) begin
    for (source = 0; source < 128; source = source + 1) begin
      if (grant[source] || !ready[source])
        age[8*source +: 8] <= 8'd0;
      else if (!age[8*source + 7])
        age[8*source +: 8] <= age[8*source +: 8] + 8'd1;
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
