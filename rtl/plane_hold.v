// ============================================================================
// plane_hold.v : held flits per source and plane, heads kept out
// ============================================================================
module plane_hold (
  input              clk,
  input              rst_n,

  // Initialisation and settings
  input              init_active,
  input      [6:0]   init_address,
  input      [7:0]   release_normal,

  // Flits taken into the window and flits that leave it
  input              accept_valid,
  input      [6:0]   accept_source,
  input      [2:0]   accept_plane,
  input              issue_valid,
  input      [6:0]   issue_source,
  input      [2:0]   issue_plane,
  input              discard_valid,
  input      [6:0]   discard_source,
  input      [2:0]   discard_plane,

  // Time stamps of data flits at the ingress
  input              stamp_valid,
  input      [2:0]   stamp_plane,
  input      [31:0]  stamp_value,
  input      [31:0]  stamp_age,
  input      [31:0]  time_now,

  // Plane state
  input      [7:0]   plane_full,
  input      [127:0] source_ready,
  input      [7:0]   failed_mask,
  input              drain_room_idle,
  input              sweep_end,

  // Visit
  input              visit_valid,
  input      [6:0]   visit_source,
  output reg         visit_kept_out
);

  integer plane;
  integer member;

  // --------------------------------------------------------------------------
  // Held flits
  // --------------------------------------------------------------------------
  // Each source counts, per plane, the flits that it holds in the window.
  // A source whose head is present can hold all 16 flits of its window on
  // one plane. Its count then stays at 15 and the source's sixteen flag
  // stands for the last flit, so the flag absorbs the next flit that
  // leaves. The window is full meanwhile, so no other count of the source
  // moves. The counts are cleared during initialisation, one source per
  // cycle.
  //
  // The events are registered before their decode, which keeps the 1,024
  // counters off the reorder control's outcome register. A count thus
  // moves two edges after its event; the visit covers the accepts still in
  // flight from their registers.
  reg          accept_held;
  reg  [6:0]   accept_held_source;
  reg  [2:0]   accept_held_plane;
  reg          issue_held;
  reg  [6:0]   issue_held_source;
  reg  [2:0]   issue_held_plane;
  reg          discard_held;
  reg  [6:0]   discard_held_source;
  reg  [2:0]   discard_held_plane;

  always @(posedge clk) begin
    if (!rst_n) begin
      accept_held <= 1'b0;
      issue_held <= 1'b0;
      discard_held <= 1'b0;
    end else begin
      accept_held <= accept_valid;
      issue_held <= issue_valid;
      discard_held <= discard_valid;
    end
  end

  always @(posedge clk) begin
    accept_held_source <= accept_source;
    accept_held_plane <= accept_plane;
    issue_held_source <= issue_source;
    issue_held_plane <= issue_plane;
    discard_held_source <= discard_source;
    discard_held_plane <= discard_plane;
  end

  wire [127:0] accept_select  = accept_held  ? ({127'd0, 1'b1} << accept_held_source)  : 128'd0;
  wire [127:0] issue_select   = issue_held   ? ({127'd0, 1'b1} << issue_held_source)   : 128'd0;
  wire [127:0] discard_select = discard_held ? ({127'd0, 1'b1} << discard_held_source) : 128'd0;
  wire [127:0] init_select    = init_active  ? ({127'd0, 1'b1} << init_address)        : 128'd0;
  wire [7:0]   accept_lane    = 8'd1 << accept_held_plane;
  wire [7:0]   issue_lane     = 8'd1 << issue_held_plane;
  wire [7:0]   discard_lane   = 8'd1 << discard_held_plane;

  wire [1023:0] holds;
  wire [1023:0] reaching;
  reg  [127:0]  sixteen;

  wire [127:0] issue_counted   = issue_select & ~sixteen;
  wire [127:0] discard_counted = discard_select & ~(sixteen & ~issue_select);

  genvar source;
  genvar lane;
  generate
    for (source = 0; source < 128; source = source + 1) begin : gen_source
      for (lane = 0; lane < 8; lane = lane + 1) begin : gen_plane
        reg  [3:0] held;

        wire       up       = accept_select[source] & accept_lane[lane];
        wire       drained  = issue_counted[source] & issue_lane[lane];
        wire       dropped  = discard_counted[source] & discard_lane[lane];
        wire       reach    = up & (held == 4'd15) & ~drained & ~dropped;
        wire       counted  = up & ~reach;

        always @(posedge clk) begin
          if (init_select[source])
            held <= 4'd0;
          else if (counted | drained | dropped)
            held <= held + {3'd0, counted} - {3'd0, drained} - {3'd0, dropped};
        end

        assign holds[8*source + lane] = held != 4'd0;
        assign reaching[8*source + lane] = reach;
      end

      always @(posedge clk) begin
        if (init_select[source])
          sixteen[source] <= 1'b0;
        else if (|reaching[8*source +: 8])
          sixteen[source] <= 1'b1;
        else if (issue_select[source] | discard_select[source])
          sixteen[source] <= 1'b0;
      end
    end
  endgenerate

  // --------------------------------------------------------------------------
  // Planes that keep heads out
  // --------------------------------------------------------------------------
  // A plane counts as full for a visit when it was full in any cycle since
  // the start of the last sweep, which covers the time since the source's
  // last visit, so a credit window that opens only in the visit's cycle
  // does not let the gap age.
  reg  [7:0]   full_this_sweep;
  reg  [7:0]   full_last_sweep;

  always @(posedge clk) begin
    if (!rst_n) begin
      full_this_sweep <= 8'd0;
      full_last_sweep <= 8'd0;
    end else if (sweep_end) begin
      full_this_sweep <= 8'd0;
      full_last_sweep <= full_this_sweep | plane_full;
    end else
      full_this_sweep <= full_this_sweep | plane_full;
  end

  wire [7:0]   full_recent = full_this_sweep | full_last_sweep | plane_full;

  // A plane stalls when it stays full through more sweeps than the release
  // setting plus one while no source that holds one of its flits is ready.
  // Its flits then wait for heads that no plane will bring, and only their
  // sources may age to free it. A plane with a flit of a ready source waits
  // for the drain instead, however slow the MAC. A sweep in which the
  // receive buffer was full in every cycle neither counts nor clears, since
  // then the MAC, not a lost head, holds the flits.
  reg  [7:0]   drainable;

  always @* begin
    for (plane = 0; plane < 8; plane = plane + 1) begin
      drainable[plane] = 1'b0;
      for (member = 0; member < 128; member = member + 1)
        drainable[plane] = drainable[plane] | (holds[8*member + plane] & source_ready[member]);
    end
  end

  reg  [7:0]   progress;
  reg          buffer_held;
  reg  [71:0]  stall;
  reg  [7:0]   stalled;

  wire [7:0]   progress_now = progress | ~plane_full | drainable;
  wire         held_now     = buffer_held & ~drain_room_idle;
  wire [8:0]   stall_limit  = {1'b0, release_normal} + 9'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      progress <= 8'd0;
      buffer_held <= 1'b1;
      stall <= 72'd0;
    end else if (sweep_end) begin
      progress <= 8'd0;
      buffer_held <= 1'b1;
      for (plane = 0; plane < 8; plane = plane + 1) begin
        if (progress_now[plane])
          stall[9*plane +: 9] <= 9'd0;
        else if (!held_now && (stall[9*plane +: 9] != 9'h1FF))
          stall[9*plane +: 9] <= stall[9*plane +: 9] + 9'd1;
      end
    end else begin
      progress <= progress_now;
      buffer_held <= held_now;
    end
  end

  // A cycle that starts the count again ends the stall at once, not at the
  // end of the sweep
  always @* begin
    for (plane = 0; plane < 8; plane = plane + 1)
      stalled[plane] = (stall[9*plane +: 9] > stall_limit) & ~progress_now[plane];
  end

  wire [7:0]   keeping = full_recent & ~failed_mask;

  // --------------------------------------------------------------------------
  // Order of the planes' last data flits
  // --------------------------------------------------------------------------
  // Each plane keeps the time stamp of its last data flit. The plane
  // delivers in the order in which flits entered the core, so every flit
  // that entered it earlier has arrived or was lost. older[8*p + q] is set
  // while planes p and q have both brought a data flit since reset and p's
  // last one entered the core no later than q's. The relation is formed
  // when the later of the two flits arrives and holds until either plane
  // brings another.
  reg          stamp_held;
  reg  [2:0]   stamp_held_plane;
  reg  [31:0]  stamp_held_value;

  always @(posedge clk) begin
    if (!rst_n)
      stamp_held <= 1'b0;
    else
      stamp_held <= stamp_valid;
  end

  always @(posedge clk) begin
    stamp_held_plane <= stamp_plane;
    stamp_held_value <= stamp_value;
  end

  wire [7:0]   stamp_lane = 8'd1 << stamp_held_plane;
  reg  [255:0] last_stamp;
  reg  [7:0]   stamp_seen;

  always @(posedge clk) begin
    for (plane = 0; plane < 8; plane = plane + 1) begin
      if (stamp_held && stamp_lane[plane])
        last_stamp[32*plane +: 32] <= stamp_held_value;
    end
  end

  // A 32-bit compare orders two stamps only while they lie less than 2^31
  // cycles apart. A stamp more than 2^30 cycles old is therefore marked
  // ancient, on arrival from the flit's latency and later by a check of one
  // plane per cycle, and an ancient stamp counts as older than any other.
  // Of two ancient stamps neither counts as older, so no head is released
  // on them.
  wire         arrival_ancient = stamp_age[31:30] != 2'd0;
  reg  [2:0]   aged_plane;
  wire [7:0]   aged_lane = 8'd1 << aged_plane;
  reg  [7:0]   ancient;
  reg  [31:0]  aged_stamp;

  always @* begin
    aged_stamp = 32'd0;
    for (plane = 0; plane < 8; plane = plane + 1) begin
      if (aged_lane[plane])
        aged_stamp = last_stamp[32*plane +: 32];
    end
  end

  wire [31:0]  aged_span = time_now - aged_stamp;

  always @(posedge clk) begin
    if (!rst_n) begin
      aged_plane <= 3'd0;
      ancient <= 8'd0;
    end else begin
      aged_plane <= aged_plane + 3'd1;
      for (plane = 0; plane < 8; plane = plane + 1) begin
        if (stamp_held && stamp_lane[plane])
          ancient[plane] <= arrival_ancient;
        else if (aged_lane[plane] && stamp_seen[plane] && (aged_span[31:30] != 2'd0))
          ancient[plane] <= 1'b1;
      end
    end
  end

  reg  [7:0]   no_later;
  reg  [7:0]   no_earlier;
  reg  [31:0]  difference;
  integer      other;

  always @* begin
    for (other = 0; other < 8; other = other + 1) begin
      difference = last_stamp[32*other +: 32] - stamp_held_value;
      if (ancient[other] || arrival_ancient) begin
        no_later[other] = stamp_seen[other] & ~ancient[other];
        no_earlier[other] = stamp_seen[other] & ~arrival_ancient;
      end else begin
        no_later[other] = stamp_seen[other] & ~difference[31];
        no_earlier[other] = stamp_seen[other] & (difference[31] | (difference == 32'd0));
      end
    end
  end

  reg  [63:0]  older;
  integer      later;

  always @(posedge clk) begin
    if (!rst_n) begin
      stamp_seen <= 8'd0;
      older <= 64'd0;
    end else if (stamp_held) begin
      stamp_seen <= stamp_seen | stamp_lane;
      for (plane = 0; plane < 8; plane = plane + 1) begin
        for (later = 0; later < 8; later = later + 1) begin
          if (plane == later)
            older[8*plane + later] <= 1'b0;
          else if (stamp_lane[plane])
            older[8*plane + later] <= no_later[later];
          else if (stamp_lane[later])
            older[8*plane + later] <= no_earlier[plane];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Visit
  // --------------------------------------------------------------------------
  // Each plane preserves the order of its flits, so a head can wait behind
  // a full plane only if its source holds no flit of that plane. The sweeper
  // holds its source for three cycles up to the visit, so the row of the
  // visited source is selected and read in the two cycles before it. The
  // accepts of the visit's cycle and the two before it, which the counts do
  // not hold yet, are added from their registers.
  reg  [127:0] row_select;
  reg  [6:0]   row_source;
  reg  [7:0]   row_holds;

  always @(posedge clk) begin
    row_select <= {127'd0, 1'b1} << visit_source;
    row_source <= visit_source;
  end

  reg  [7:0]   row_now;

  always @* begin
    row_now = 8'd0;
    for (member = 0; member < 128; member = member + 1)
      row_now = row_now | (holds[8*member +: 8] & {8{row_select[member]}});
    if (accept_held && (accept_held_source == row_source))
      row_now = row_now | accept_lane;
  end

  always @(posedge clk)
    row_holds <= row_now;

  reg  [7:0]   visit_holds;

  always @* begin
    visit_holds = row_holds;
    if (accept_held && (accept_held_source == visit_source))
      visit_holds = visit_holds | accept_lane;
    if (accept_valid && (accept_source == visit_source))
      visit_holds = visit_holds | (8'd1 << accept_plane);
  end

  // A full plane of which the source holds no flit may be holding its head
  // back. A stalled plane passes over a source that holds a flit of a
  // stalled plane whose last data flit entered the core no later than its
  // own last one. The source's flit there entered no later still, and its
  // head, sent in an earlier cycle, before the passing plane's last flit.
  // Had the head come on the passing plane, it would have arrived first.
  reg  [7:0]   older_held;

  always @* begin
    for (plane = 0; plane < 8; plane = plane + 1) begin
      older_held[plane] = 1'b0;
      for (later = 0; later < 8; later = later + 1)
        older_held[plane] = older_held[plane] | (stalled[later] & visit_holds[later] & older[8*later + plane]);
    end
  end

  wire [7:0]   keeping_head = keeping & ~visit_holds & ~(stalled & older_held);

  always @(posedge clk) begin
    if (!rst_n)
      visit_kept_out <= 1'b0;
    else if (visit_valid)
      visit_kept_out <= |keeping_head;
  end

endmodule
