// ============================================================================
// spray.v : weighted plane choice and sequence numbers
// ============================================================================
module spray (
  input          clk,
  input          rst_n,
  input          test_enable,

  input          t0_valid,
  input  [8:0]   t0_header,
  output         t0_accept,
  input  [440:0] t1_body,
  output         t1_leave,

  input  [7:0]   failed_mask,
  input  [7:0]   credit_ready,
  output [7:0]   plane_send,

  output reg         result_valid,
  output reg [2:0]   result_plane,
  output reg [15:0]  result_sequence,
  output reg         result_restart,
  output reg [440:0] result_body,

  input          init_active,
  input  [6:0]   init_address,

  input          table_request,
  input          table_write,
  input  [6:0]   table_address,
  input  [63:0]  table_write_data,
  output [63:0]  table_read_data,

  input          shadow_is_active,
  input          swap,
  input          shadow_enable,
  input          shadow_write,
  input  [6:0]   shadow_address,
  input  [63:0]  shadow_write_data,
  output [63:0]  shadow_read_data,

  output reg [31:0] tx_drop_count
);

  localparam [63:0] DEFAULT_ENTRY = 64'h0204_0810_2040_81FF;

  // Sequence state word: [15:0] next number, [16] first pass over,
  // [19:17] current plane, [26:20] count on the current plane
  localparam STATE_BITS = 27;

  // ==========================================================================
  // T1 register
  // ==========================================================================

  // The T1 flit body stays in the transmit port buffer until the flit
  // leaves T1, so only its header is held here
  reg         t1_valid;
  reg         t1_entry_first;
  reg         t1_state_first;
  reg [8:0]   t1_header;
  reg         drop_event;

  wire [6:0] t0_dest     = t0_header[6:0];
  wire [6:0] t1_dest     = t1_header[6:0];
  wire [1:0] t1_type     = t1_header[8:7];
  wire       t1_is_data  = (t1_type == 2'd0);
  wire       t1_reserved = (t1_type == 2'd3);

  // ==========================================================================
  // Memories
  // ==========================================================================

  wire [63:0] spray_active_read_data;
  wire [63:0] spray_shadow_read_data;
  wire [63:0] sequence_read_data;

  wire [63:0] active_read_data = shadow_is_active ? spray_shadow_read_data : spray_active_read_data;

  assign table_read_data  = active_read_data;
  assign shadow_read_data = shadow_is_active ? spray_active_read_data : spray_shadow_read_data;

  // ==========================================================================
  // T1 words
  // ==========================================================================

  // The RAMs are read for the T0 flit in every cycle, so their enables and
  // addresses never wait for the pick. A T1 flit uses the RAM words in its
  // first cycle and keeps them in hold registers for any later cycle.
  reg [63:0]           entry_hold;
  reg [STATE_BITS-1:0] state_hold;

  wire [63:0]           entry    = t1_entry_first ? active_read_data : entry_hold;
  wire [STATE_BITS-1:0] state_ram = t1_state_first ? sequence_read_data[STATE_BITS-1:0] : state_hold;

  always @(posedge clk) begin
    if (t1_entry_first)
      entry_hold <= active_read_data;
    if (t1_state_first)
      state_hold <= sequence_read_data[STATE_BITS-1:0];
  end

  // ==========================================================================
  // Sequence bypass
  // ==========================================================================

  // The two newest data results are kept next to the RAM. The newer one is
  // still being written, and the older one lands on the edge that samples the
  // next read, which the register file does not resolve.
  reg                  latest_valid;
  reg [6:0]            latest_dest;
  reg [STATE_BITS-1:0] latest_state;
  reg                  latest_write;
  reg                  older_valid;
  reg [6:0]            older_dest;
  reg [STATE_BITS-1:0] older_state;

  // The matches of a flit are decided as it enters T1, against the results
  // that the bypass registers hold after that edge
  reg latest_match;
  reg older_match;

  wire enter_latest  = latest_valid & (latest_dest == t0_dest);
  wire enter_older   = older_valid & (older_dest == t0_dest);
  wire enter_current = (t1_dest == t0_dest);

  wire [STATE_BITS-1:0] state_in = latest_match ? latest_state :
                                   older_match  ? older_state  :
                                                  state_ram;

  wire [15:0] sequence_in = state_in[15:0];
  wire        passed_in   = state_in[16];
  wire [2:0]  current     = state_in[19:17];
  wire [6:0]  count       = state_in[26:20];

  // ==========================================================================
  // Eligible planes
  // ==========================================================================

  // The count is compared with every weight at once, and the current plane
  // selects one result bit rather than a weight ahead of the compare.
  reg [7:0] weight_nonzero;
  reg [7:0] below_weight;
  integer   plane;

  always @(*) begin
    for (plane = 0; plane < 8; plane = plane + 1) begin
      weight_nonzero[plane] = |entry[8 + 7 * plane +: 7];
      below_weight[plane]   = count < entry[8 + 7 * plane +: 7];
    end
  end

  // A zero weight removes the plane for data flits only
  wire [7:0] usable   = entry[7:0] & ~failed_mask & (t1_is_data ? weight_nonzero : 8'hFF);
  wire [7:0] eligible = usable & credit_ready;

  // ==========================================================================
  // Plane pick
  // ==========================================================================

  // Rotating pick, one result per possible current plane, so that the
  // current plane only selects at the end
  reg [2:0] rotate_for        [0:7];
  reg [7:0] rotate_onehot_for [0:7];
  reg [2:0] candidate;
  reg       rotate_found;
  integer   start;
  integer   step;

  always @(*) begin
    for (start = 0; start < 8; start = start + 1) begin
      rotate_for[start]        = start[2:0];
      rotate_onehot_for[start] = 8'd0;
      rotate_found             = 1'b0;
      for (step = 1; step <= 8; step = step + 1) begin
        candidate = start[2:0] + step[2:0];
        if (!rotate_found && eligible[candidate]) begin
          rotate_for[start]                   = candidate;
          rotate_onehot_for[start][candidate] = 1'b1;
          rotate_found                        = 1'b1;
        end
      end
    end
  end

  // Lowest eligible plane for management flits
  reg [2:0] lowest_plane;
  reg [7:0] lowest_onehot;
  integer   index;

  always @(*) begin
    lowest_plane  = 3'd0;
    lowest_onehot = 8'd0;
    for (index = 7; index >= 0; index = index - 1) begin
      if (eligible[index]) begin
        lowest_plane  = index[2:0];
        lowest_onehot = 8'd1 << index;
      end
    end
  end

  wire [7:0] current_onehot = 8'd1 << current;

  wire       stay        = eligible[current] & below_weight[current];
  wire [2:0] data_plane  = stay ? current : rotate_for[current];
  wire [7:0] data_onehot = stay ? current_onehot : rotate_onehot_for[current];
  wire [6:0] data_count  = stay ? count + 7'd1 : 7'd1;
  wire [2:0] pick_plane  = t1_is_data ? data_plane : lowest_plane;
  wire [7:0] pick_onehot = t1_is_data ? data_onehot : lowest_onehot;

  wire drop = t1_reserved | (usable == 8'd0);

  wire t1_go   = t1_valid & (drop | (|eligible));
  wire t1_hold = t1_valid & ~t1_go;
  wire send    = t1_go & ~drop;

  wire data_result = send & t1_is_data;

  assign t1_leave = t1_go;

  assign plane_send = pick_onehot & {8{send}};

  wire [STATE_BITS-1:0] state_next = {data_count,
                                      data_plane,
                                      passed_in | (sequence_in == 16'd15),
                                      sequence_in + 16'd1};

  // ==========================================================================
  // T0 acceptance and table read
  // ==========================================================================

  // A table access from management takes the cycle from the transmit read.
  // In the swap cycle the T1 flit rereads its entry from the table that
  // becomes active at the end of the cycle, and the T0 flit waits.
  wire port_taken = init_active | table_request | swap;

  assign t0_accept = t0_valid & ~t1_hold & ~port_taken;

  wire       spray_read         = swap ? t1_valid : (t0_valid & ~port_taken);
  wire [6:0] spray_read_address = swap ? t1_dest : t0_dest;
  wire       read_from_shadow   = shadow_is_active ^ swap;
  wire       sequence_read      = t0_valid & ~port_taken;

  // ==========================================================================
  // Spray table ports
  // ==========================================================================

  reg        spray_active_enable;
  reg        spray_active_write;
  reg [6:0]  spray_active_address;
  reg [63:0] spray_active_write_data;
  reg        spray_shadow_enable;
  reg        spray_shadow_write;
  reg [6:0]  spray_shadow_address;
  reg [63:0] spray_shadow_write_data;

  // u_spray_active port
  always @(*) begin
    spray_active_write_data = shadow_write_data;
    if (init_active) begin
      spray_active_enable     = 1'b1;
      spray_active_write      = 1'b1;
      spray_active_address    = init_address;
      spray_active_write_data = DEFAULT_ENTRY;
    end else if (table_request) begin
      spray_active_enable     = ~shadow_is_active | table_write;
      spray_active_write      = table_write;
      spray_active_address    = table_address;
      spray_active_write_data = table_write_data;
    end else if (!read_from_shadow) begin
      spray_active_enable     = spray_read;
      spray_active_write      = 1'b0;
      spray_active_address    = spray_read_address;
    end else begin
      spray_active_enable     = shadow_enable;
      spray_active_write      = shadow_write;
      spray_active_address    = shadow_address;
    end
  end

  // u_spray_shadow port
  always @(*) begin
    spray_shadow_write_data = shadow_write_data;
    if (init_active) begin
      spray_shadow_enable     = 1'b1;
      spray_shadow_write      = 1'b1;
      spray_shadow_address    = init_address;
      spray_shadow_write_data = DEFAULT_ENTRY;
    end else if (table_request) begin
      spray_shadow_enable     = shadow_is_active | table_write;
      spray_shadow_write      = table_write;
      spray_shadow_address    = table_address;
      spray_shadow_write_data = table_write_data;
    end else if (read_from_shadow) begin
      spray_shadow_enable     = spray_read;
      spray_shadow_write      = 1'b0;
      spray_shadow_address    = spray_read_address;
    end else begin
      spray_shadow_enable     = shadow_enable;
      spray_shadow_write      = shadow_write;
      spray_shadow_address    = shadow_address;
    end
  end

  sram_128x64 u_spray_active (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (spray_active_enable),
    .write       (spray_active_write),
    .address     (spray_active_address),
    .write_data  (spray_active_write_data),
    .read_data   (spray_active_read_data)
  );

  sram_128x64 u_spray_shadow (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (spray_shadow_enable),
    .write       (spray_shadow_write),
    .address     (spray_shadow_address),
    .write_data  (spray_shadow_write_data),
    .read_data   (spray_shadow_read_data)
  );

  // ==========================================================================
  // Sequence RAM
  // ==========================================================================

  wire        sequence_write_enable  = init_active | latest_write;
  wire [6:0]  sequence_write_address = init_active ? init_address : latest_dest;
  wire [63:0] sequence_write_data    = init_active ? 64'd0 : {{(64 - STATE_BITS){1'b0}}, latest_state};

  regfile_128x64 u_seq (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (sequence_read),
    .read_address  (t0_dest),
    .read_data     (sequence_read_data),
    .write_enable  (sequence_write_enable),
    .write_address (sequence_write_address),
    .write_data    (sequence_write_data),
    .write_mask    ({64{1'b1}})
  );

  // ==========================================================================
  // Control registers
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      t1_valid       <= 1'b0;
      t1_entry_first <= 1'b0;
      t1_state_first <= 1'b0;
      drop_event     <= 1'b0;
      result_valid   <= 1'b0;
      latest_valid   <= 1'b0;
      latest_write   <= 1'b0;
      older_valid    <= 1'b0;
      tx_drop_count  <= 32'd0;
    end else begin
      t1_valid       <= t0_accept | t1_hold;
      t1_entry_first <= t0_accept | swap;
      t1_state_first <= t0_accept;
      result_valid   <= send;
      latest_write   <= data_result;

      if (data_result) begin
        latest_valid <= 1'b1;
        older_valid  <= latest_valid;
      end

      // Count from a registered event, off the pick path
      drop_event <= t1_go & drop;
      if (drop_event)
        tx_drop_count <= tx_drop_count + 32'd1;
    end
  end

  // ==========================================================================
  // Datapath registers
  // ==========================================================================

  always @(posedge clk) begin
    if (t0_accept) begin
      t1_header    <= t0_header;
      latest_match <= data_result ? enter_current : enter_latest;
      older_match  <= data_result ? enter_latest : enter_older;
    end
  end

  // The result register loads in every cycle, so the late pick reaches no
  // wide enable. The egress stage only takes it when result_valid is set.
  always @(posedge clk) begin
    result_plane    <= pick_plane;
    result_sequence <= t1_is_data ? sequence_in : 16'd0;
    result_restart  <= t1_is_data & ~passed_in;
    result_body     <= t1_body;
  end

  always @(posedge clk) begin
    if (data_result) begin
      latest_dest  <= t1_dest;
      latest_state <= state_next;
      older_dest   <= latest_dest;
      older_state  <= latest_state;
    end
  end

endmodule
