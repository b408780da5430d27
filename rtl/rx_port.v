// ============================================================================
// rx_port.v : receive output buffer, port registers and ingress credits
// ============================================================================
module rx_port (
  input              clk,
  input              rst_n,
  input              port_rst_n,
  input              init_done,

  // Receive port
  input              mac_rx_ready,
  output reg         mac_rx_valid,
  output reg [511:0] mac_rx_data,

  // Read return and drain permission
  input              return_valid,
  input      [511:0] return_data,
  input              pick_valid,
  output             drain_room_idle,
  output             drain_room_pick,

  // Credit returns
  input              drain_credit_valid,
  input      [2:0]   drain_credit_plane,
  input              discard_credit_valid,
  input      [2:0]   discard_credit_plane,
  input              drop_credit_valid,
  input      [2:0]   drop_credit_plane,
  input              mgmt_credit_valid,
  input      [2:0]   mgmt_credit_plane,

  // Ingress credit port and captured flits
  output reg [7:0]   xbar_in_credit,
  input              ingress_valid,
  input      [2:0]   ingress_plane,
  output reg [7:0]   plane_full
);

  localparam DEPTH          = 5;
  localparam INITIAL_CREDIT = 6'd48;

  integer entry;
  integer plane;

  // --------------------------------------------------------------------------
  // Ready input register
  // --------------------------------------------------------------------------
  reg          ready;

  always @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else
      ready <= mac_rx_ready;
  end

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------
  // A flit goes straight to the port register when the buffer is empty and
  // the MAC is ready, and into the buffer otherwise
  reg  [2:0]      count;
  reg  [2:0]      head;
  reg  [2:0]      tail;
  reg  [2559:0]   buffer;

  wire            buffered = count != 3'd0;
  wire            depart   = ready & (buffered | return_valid);
  wire            store    = return_valid & (buffered | ~ready);
  wire            take     = ready & buffered;
  reg  [511:0]    head_word;

  always @* begin
    head_word = 512'd0;
    for (entry = 0; entry < DEPTH; entry = entry + 1)
      head_word = head_word | (buffer[512*entry +: 512] & {512{head == entry[2:0]}});
  end

  wire [511:0]    word     = buffered ? head_word : return_data;
  wire [2:0]      head_next = (head == DEPTH - 1) ? 3'd0 : head + 3'd1;
  wire [2:0]      tail_next = (tail == DEPTH - 1) ? 3'd0 : tail + 3'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      count <= count + {2'd0, store} - {2'd0, take};
      if (take)
        head <= head_next;
      if (store)
        tail <= tail_next;
    end
  end

  always @(posedge clk) begin
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin
      if (store && (tail == entry[2:0]))
        buffer[512*entry +: 512] <= return_data;
    end
  end

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // Port registers are never clock gated and hold through their own mux
  always @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      mac_rx_valid <= 1'b0;
    else
      mac_rx_valid <= depart;
  end

  always @(posedge clk) begin
    mac_rx_data <= depart ? word : mac_rx_data;
  end

  // --------------------------------------------------------------------------
  // Drain permission
  // --------------------------------------------------------------------------
  // Flits picked and not yet sent never exceed the buffer depth, so every
  // flit in flight finds a place when the MAC stops
  reg  [2:0]   outstanding;
  wire [2:0]   outstanding_next = outstanding + {2'd0, pick_valid} - {2'd0, depart};

  always @(posedge clk) begin
    if (!rst_n)
      outstanding <= 3'd0;
    else
      outstanding <= outstanding_next;
  end

  // The drain selects between the two with its own registered pick, so
  // that the pick does not travel here and back in one cycle
  wire [2:0]   outstanding_idle = outstanding - {2'd0, depart};
  wire [2:0]   outstanding_pick = outstanding + 3'd1 - {2'd0, depart};

  assign drain_room_idle = outstanding_idle < DEPTH;
  assign drain_room_pick = outstanding_pick < DEPTH;

  // --------------------------------------------------------------------------
  // Ingress credits
  // --------------------------------------------------------------------------
  // Up to four returns can fall on one plane in a cycle. Each plane counts
  // the credits owed and grants one per cycle.
  reg          init_seen;
  reg  [47:0]  owed;
  reg  [5:0]   owed_now;
  reg  [5:0]   owed_total;
  reg  [7:0]   grant;
  reg  [47:0]  owed_next;

  always @* begin
    for (plane = 0; plane < 8; plane = plane + 1) begin
      owed_now = owed[6*plane +: 6];
      owed_total = owed_now
                 + {5'd0, drain_credit_valid & (drain_credit_plane == plane[2:0])}
                 + {5'd0, discard_credit_valid & (discard_credit_plane == plane[2:0])}
                 + {5'd0, drop_credit_valid & (drop_credit_plane == plane[2:0])}
                 + {5'd0, mgmt_credit_valid & (mgmt_credit_plane == plane[2:0])};
      if (!init_seen)
        owed_total = INITIAL_CREDIT;
      grant[plane] = init_done & (owed_total != 6'd0);
      owed_next[6*plane +: 6] = owed_total - {5'd0, grant[plane]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      init_seen <= 1'b0;
      owed <= 48'd0;
    end else begin
      init_seen <= init_done;
      if (init_done)
        owed <= owed_next;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      xbar_in_credit <= 8'd0;
    else
      xbar_in_credit <= grant;
  end

  // --------------------------------------------------------------------------
  // Credits held by the core
  // --------------------------------------------------------------------------
  // A plane is full when the core holds none of its credits and none is
  // owed, so nothing more can arrive on it until the block frees a flit.
  // The gap sweeper does not age a head that may wait behind such a plane.
  reg  [47:0]  core_held;
  reg  [47:0]  core_next;
  reg  [7:0]   full_next;

  // A flit sent without a credit breaks the interface; the count then stays
  // at zero rather than wrap. The flag is formed from registers only, so it
  // names the state of the cycle before: no credit held by the core, none on
  // xbar_in_credit and none owed.
  reg  [5:0]   core_granted;

  always @* begin
    for (plane = 0; plane < 8; plane = plane + 1) begin
      core_granted = core_held[6*plane +: 6] + {5'd0, xbar_in_credit[plane]};
      if (ingress_valid && (ingress_plane == plane[2:0]) && (core_granted != 6'd0))
        core_next[6*plane +: 6] = core_granted - 6'd1;
      else
        core_next[6*plane +: 6] = core_granted;
      full_next[plane] = init_seen & (core_held[6*plane +: 6] == 6'd0) & ~xbar_in_credit[plane] & (owed[6*plane +: 6] == 6'd0);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_held <= 48'd0;
      plane_full <= 8'd0;
    end else begin
      core_held <= core_next;
      plane_full <= full_next;
    end
  end

endmodule
