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

  // Wide ORs are written as reductions of one bit across all sources, so
  // that they map to balanced trees
  wire [1023:0] class_bits;
  wire [7:0]    top_code;
  reg  [7:0]    top_bit;
  reg  [127:0]  in_top;

  genvar       bit_number;
  genvar       member;
  generate
    for (bit_number = 0; bit_number < 8; bit_number = bit_number + 1) begin : gen_class
      for (member = 0; member < 128; member = member + 1) begin : gen_member
        assign class_bits[128*bit_number + member] = code[8*member + bit_number] & request[member];
      end
      assign top_code[bit_number] = |class_bits[128*bit_number +: 128];
    end
  endgenerate

  always @* begin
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

  wire [895:0] source_bits;
  wire [511:0] position_bits;
  wire [6:0]   grant_source;
  wire [3:0]   grant_position;

  generate
    for (bit_number = 0; bit_number < 7; bit_number = bit_number + 1) begin : gen_source_bit
      for (member = 0; member < 128; member = member + 1) begin : gen_member
        assign source_bits[128*bit_number + member] = grant[member] & ((member >> bit_number) % 2 == 1);
      end
      assign grant_source[bit_number] = |source_bits[128*bit_number +: 128];
    end
    for (bit_number = 0; bit_number < 4; bit_number = bit_number + 1) begin : gen_position_bit
      for (member = 0; member < 128; member = member + 1) begin : gen_member
        assign position_bits[128*bit_number + member] = grant[member] & head_position[4*member + bit_number];
      end
      assign grant_position[bit_number] = |position_bits[128*bit_number +: 128];
    end
  endgenerate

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
