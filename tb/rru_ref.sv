// ============================================================================
// rru_ref.sv : reference model of the RRU for the testbench
// ============================================================================
package rru_ref;

  // ==========================================================================
  // Sizes, flit kinds and register map
  // ==========================================================================
  localparam int PLANES    = 8;
  localparam int ENDPOINTS = 128;
  localparam int WINDOW    = 16;
  localparam int SWEEP     = 512;

  localparam bit [1:0] KIND_DATA     = 2'd0;
  localparam bit [1:0] KIND_REQUEST  = 2'd1;
  localparam bit [1:0] KIND_RESPONSE = 2'd2;
  localparam bit [1:0] KIND_RESERVED = 2'd3;

  localparam bit [63:0] SPRAY_RESET = 64'h0204_0810_2040_81FF;

  localparam bit [15:0] REG_ENDPOINT       = 16'h0000;
  localparam bit [15:0] REG_STATUS         = 16'h0001;
  localparam bit [15:0] REG_FAILED         = 16'h0002;
  localparam bit [15:0] REG_EG_CREDITS     = 16'h0003;
  localparam bit [15:0] REG_CREDIT_TIMEOUT = 16'h0004;
  localparam bit [15:0] REG_RELEASE        = 16'h0005;
  localparam bit [15:0] REG_TX_DROP        = 16'h0006;
  localparam bit [15:0] REG_RX_DUPLICATE   = 16'h0007;
  localparam bit [15:0] REG_RX_STALE       = 16'h0008;
  localparam bit [15:0] REG_RX_WINDOW      = 16'h0009;
  localparam bit [15:0] REG_RX_MGMT_DROP   = 16'h000A;
  localparam bit [15:0] REG_RX_LOST        = 16'h000B;
  localparam bit [15:0] REG_RELEASES       = 16'h000C;
  localparam bit [15:0] REG_REROUTES       = 16'h000D;
  localparam bit [15:0] REG_SWAP_TIME      = 16'h000E;
  localparam bit [15:0] REG_FAIL_TIME      = 16'h000F;

  function automatic bit [15:0] reg_eg_credit(int p); return 16'h0010 + 16'(p);     endfunction
  function automatic bit [15:0] reg_lat_sum(int p);   return 16'h0020 + 16'(4 * p); endfunction
  function automatic bit [15:0] reg_lat_count(int p); return 16'h0021 + 16'(4 * p); endfunction
  function automatic bit [15:0] reg_lat_max(int p);   return 16'h0022 + 16'(4 * p); endfunction
  function automatic bit [15:0] reg_timeouts(int p);  return 16'h0023 + 16'(4 * p); endfunction
  function automatic bit [15:0] reg_spray(int d);     return 16'h0100 + 16'(d);     endfunction
  function automatic bit [15:0] reg_context(int s);   return 16'h0200 + 16'(s);     endfunction

  function automatic bit address_exists(bit [15:0] a);
    return (a <= 16'h0017)
        || (a >= 16'h0020 && a <= 16'h003F)
        || (a >= 16'h0100 && a <= 16'h017F)
        || (a >= 16'h0200 && a <= 16'h027F);
  endfunction

  // ==========================================================================
  // Header fields
  // ==========================================================================
  function automatic int        dest_of(bit [511:0] f);    return int'(f[6:0]);  endfunction
  function automatic int        source_of(bit [511:0] f);  return int'(f[13:7]); endfunction
  function automatic bit [1:0]  kind_of(bit [511:0] f);    return f[15:14];      endfunction
  function automatic bit        restart_of(bit [511:0] f); return f[16];         endfunction
  function automatic bit [14:0] epoch_of(bit [511:0] f);   return f[31:17];      endfunction
  function automatic bit [15:0] seq_of(bit [511:0] f);     return f[47:32];      endfunction
  function automatic bit [31:0] stamp_of(bit [511:0] f);   return f[79:48];      endfunction

  function automatic bit [511:0] with_header(bit [511:0] f, int dest, int source, bit [1:0] kind,
                                             bit restart, bit [14:0] epoch, bit [15:0] seq,
                                             bit [31:0] stamp);
    f[6:0]   = dest[6:0];
    f[13:7]  = source[6:0];
    f[15:14] = kind;
    f[16]    = restart;
    f[31:17] = epoch;
    f[47:32] = seq;
    f[79:48] = stamp;
    return f;
  endfunction

  // ==========================================================================
  // Spray entries
  // ==========================================================================
  function automatic int weight_of(bit [63:0] e, int p);
    return int'(e[8 + 7 * p +: 7]);
  endfunction

  // An entry read back after a reroute pass: plane p no longer live, its
  // weight either kept or cleared, every other field unchanged.
  function automatic bit entry_without(bit [63:0] got, bit [63:0] prior, bit [7:0] removed);
    bit [63:0] mask;
    mask = '1;
    for (int p = 0; p < PLANES; p++) begin
      if (removed[p]) begin
        mask[p]              = 1'b0;
        mask[8 + 7 * p +: 7] = 7'h00;
      end
    end
    if ((got & removed) != 0) return 0;
    if ((got & mask) != (prior & mask)) return 0;
    for (int p = 0; p < PLANES; p++) begin
      if (removed[p] && weight_of(got, p) != 0 && weight_of(got, p) != weight_of(prior, p)) return 0;
    end
    return 1;
  endfunction

  // ==========================================================================
  // Random numbers, independent of the simulator's seed
  // ==========================================================================
  class Random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function bit [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int n);
      bit [31:0] x;
      x = next()[47:16];
      if (n <= 1) return 0;
      return int'(x % 32'(n));
    endfunction

    function int between(int lo, int hi);
      return lo + below(hi - lo + 1);
    endfunction

    function bit [511:0] flit();
      bit [511:0] f;
      for (int i = 0; i < 8; i++) f[64 * i +: 64] = next();
      return f;
    endfunction
  endclass

  // ==========================================================================
  // Transmit side: sequence numbers and weighted round-robin per destination
  // ==========================================================================
  class TransmitModel;
    bit [15:0] next_sequence [ENDPOINTS];
    bit        wrapped       [ENDPOINTS];
    int        current       [ENDPOINTS];
    int        count         [ENDPOINTS];
    bit [63:0] entry         [ENDPOINTS];
    // Numbering of flits dropped for want of a plane, as first seen:
    // -1 not seen yet, 0 they take no number, 1 they take one each.
    int        drop_numbering;

    function new();
      drop_numbering = -1;
      reset();
    endfunction

    function void reset();
      for (int d = 0; d < ENDPOINTS; d++) begin
        next_sequence[d] = '0;
        wrapped[d]       = 1'b0;
        current[d]       = 0;
        count[d]         = 0;
        entry[d]         = SPRAY_RESET;
      end
    endfunction

    function int weight(int d, int p);
      return weight_of(entry[d], p);
    endfunction

    function bit live(int d, int p);
      return entry[d][p];
    endfunction

    // status per plane: 0 not eligible, 1 possibly eligible, 2 surely eligible
    function string pick_data(int d, int chosen, int status [PLANES]);
      int c;
      bit direct;
      c      = current[d];
      direct = (count[d] < weight(d, c));
      for (int i = 0; i <= PLANES; i++) begin
        int p;
        if (i == 0 && !direct) continue;
        p = (c + i) % PLANES;
        if (p == chosen && status[p] != 0) begin
          if (i == 0) begin
            count[d] = count[d] + 1;
          end else begin
            current[d] = p;
            count[d]   = 1;
          end
          return "";
        end
        if (status[p] == 2) begin
          return $sformatf("data flit to %0d on plane %0d, expected plane %0d (current %0d, count %0d, entry %h)",
                           d, chosen, p, c, count[d], entry[d]);
        end
      end
      return $sformatf("data flit to %0d on plane %0d, which is not eligible (entry %h)", d, chosen, entry[d]);
    endfunction

    function string check_seq(int d, bit [15:0] seq, bit restart, int skipped);
      bit [15:0] want;
      bit [15:0] other;
      want  = next_sequence[d];
      other = want + 16'(skipped);
      if (seq == want && (skipped == 0 || drop_numbering != 1)) begin
        if (skipped > 0) drop_numbering = 0;
      end else if (skipped > 0 && seq == other && drop_numbering != 0) begin
        drop_numbering = 1;
      end else begin
        return $sformatf("data flit to %0d has sequence %0d, expected %0d (%0d dropped before it)",
                         d, seq, want, skipped);
      end
      if (restart != (!wrapped[d] && seq < 16)) begin
        return $sformatf("data flit to %0d sequence %0d has restart %0d", d, seq, restart);
      end
      next_sequence[d] = seq + 16'd1;
      if (seq == 16'hFFFF) wrapped[d] = 1'b1;
      return "";
    endfunction
  endclass

  // ==========================================================================
  // Receive side: per-source window after the arrival table
  // ==========================================================================
  typedef enum int {
    RX_ACCEPT,
    RX_SYNC,
    RX_NEW_EPOCH,
    RX_RESYNC,
    RX_DUPLICATE,
    RX_STALE,
    RX_OLD_EPOCH,
    RX_WINDOW,
    RX_EITHER
  } verdict_t;

  class ReceiveModel;
    bit        synced      [ENDPOINTS];
    bit [14:0] epoch       [ENDPOINTS];
    bit [15:0] expected    [ENDPOINTS];
    int        surely_held [ENDPOINTS];
    int        maybe_held  [ENDPOINTS];
    longint    moved       [ENDPOINTS];
    int        held        [bit [22:0]];
    int        maybe       [bit [22:0]];

    // smallest nonzero release setting in force, 0 when the sweeper is off
    int        release_setting;

    int duplicates;
    int stale;
    int window;
    int lost;
    int releases;
    int sweeper_releases [ENDPOINTS];
    int instant_releases [ENDPOINTS];

    // flits whose fate a verdict or a delivery settled, for the bench
    int discarded_ids [$];
    int late_ids      [$];

    // A release at once skips nothing when its head is present. The block
    // judges a flit three edges after xbar_in_data against the drains
    // picked up to the edge before, and a picked flit reaches the bench six
    // edges after its pick (offsets read from the RTL). The model drains at
    // the MAC, so heads that it still holds at the judge may be gone in the
    // block's. A skip from the first missing position behind them is taken
    // as the release at once only when the last of them left by edge
    // judge + 8, and for a short time after that.
    localparam int JUDGED_DRAIN = 8;

    bit [15:0] open_from    [ENDPOINTS];
    longint    open_until   [ENDPOINTS];
    bit        open_drained [ENDPOINTS];

    function new();
      release_setting = 1;
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < ENDPOINTS; s++) begin
        synced[s]           = 1'b0;
        epoch[s]            = '0;
        expected[s]         = '0;
        surely_held[s]      = 0;
        maybe_held[s]       = 0;
        moved[s]            = 0;
        sweeper_releases[s] = 0;
        instant_releases[s] = 0;
        open_from[s]        = '0;
        open_until[s]       = -1;
        open_drained[s]     = 1'b0;
      end
      held.delete();
      maybe.delete();
      discarded_ids.delete();
      late_ids.delete();
      duplicates = 0;
      stale      = 0;
      window     = 0;
      lost       = 0;
      releases   = 0;
    endfunction

    function bit [22:0] key(int s, bit [15:0] q);
      return {s[6:0], q};
    endfunction

    // distance from E[s] to the first surely present position, 16 if none
    function int first_held(int s);
      for (int i = 0; i < WINDOW; i++) begin
        if (held.exists(key(s, expected[s] + 16'(i)))) return i;
      end
      return WINDOW;
    endfunction

    // A sweeper release needs E[s] unmoved over at least one whole visit
    // interval per count, so a head missing for a shorter time is safe.
    function bit release_possible(int s, longint now);
      if (release_setting == 0) return 0;
      if (surely_held[s] == 0) return 0;
      if (held.exists(key(s, expected[s]))) return 0;
      return (now - moved[s]) >= longint'(SWEEP * release_setting - 32);
    endfunction

    function void drop_all(int s);
      bit [22:0] k;
      bit [22:0] doomed [$];
      if (held.first(k)) begin
        do if (int'(k[22:16]) == s) doomed.push_back(k); while (held.next(k));
      end
      foreach (doomed[i]) begin
        discarded_ids.push_back(held[doomed[i]]);
        held.delete(doomed[i]);
      end
      doomed.delete();
      if (maybe.first(k)) begin
        do if (int'(k[22:16]) == s) doomed.push_back(k); while (maybe.next(k));
      end
      foreach (doomed[i]) begin
        discarded_ids.push_back(maybe[doomed[i]]);
        maybe.delete(doomed[i]);
      end
      surely_held[s] = 0;
      maybe_held[s]  = 0;
    endfunction

    function verdict_t judge(int s, bit [15:0] q, bit r, bit [14:0] x, int id, longint now);
      bit [15:0] d;

      if (!synced[s]) begin
        synced[s]       = 1'b1;
        epoch[s]        = x;
        expected[s]     = r ? 16'd0 : q;
        moved[s]        = now;
        held[key(s, q)] = id;
        surely_held[s]  = surely_held[s] + 1;
        return RX_SYNC;
      end

      // Any other epoch is the newer one, by the fabric's order after a reset
      if (x != epoch[s]) begin
        drop_all(s);
        epoch[s]        = x;
        expected[s]     = r ? 16'd0 : q;
        moved[s]        = now;
        held[key(s, q)] = id;
        surely_held[s]  = surely_held[s] + 1;
        return RX_NEW_EPOCH;
      end

      d = q - expected[s];
      if (d < 16) begin
        if (held.exists(key(s, q)) || maybe.exists(key(s, q))) begin
          duplicates = duplicates + 1;
          return RX_DUPLICATE;
        end
        if (release_possible(s, now + 4) && int'(d) < first_held(s)) begin
          maybe[key(s, q)] = id;
          maybe_held[s]    = maybe_held[s] + 1;
          return RX_EITHER;
        end
        held[key(s, q)] = id;
        surely_held[s]  = surely_held[s] + 1;
        return RX_ACCEPT;
      end

      if (d < 16'h8000) begin
        if (surely_held[s] == 0 && maybe_held[s] == 0) begin
          lost            = lost + int'(d);
          expected[s]     = q;
          moved[s]        = now;
          held[key(s, q)] = id;
          surely_held[s]  = surely_held[s] + 1;
          return RX_RESYNC;
        end
        window      = window + 1;
        releases    = releases + 1;
        instant_releases[s] = instant_releases[s] + 1;
        if (first_held(s) == 0) begin
          int run;
          run = 0;
          while (run < WINDOW && held.exists(key(s, expected[s] + 16'(run)))) run = run + 1;
          open_from[s]    = expected[s] + 16'(run);
          open_until[s]   = now + JUDGED_DRAIN;
          open_drained[s] = 1'b0;
        end
        lost        = lost + first_held(s);
        expected[s] = expected[s] + 16'(first_held(s));
        moved[s]    = now;
        return RX_WINDOW;
      end

      stale = stale + 1;
      return RX_STALE;
    endfunction

    // A new-epoch flit held by the model that the block refused because
    // another discard was running
    function void refuse(int s, bit [15:0] q, int id);
      if (held.exists(key(s, q)) && held[key(s, q)] == id) begin
        held.delete(key(s, q));
        surely_held[s] = surely_held[s] - 1;
      end
      stale = stale + 1;
    endfunction

    function string deliver(int s, bit [15:0] q, bit [14:0] x, int id, longint now);
      bit [15:0] skip;
      bit        is_sure;
      is_sure = held.exists(key(s, q)) && held[key(s, q)] == id;
      if (!synced[s] || x != epoch[s]) begin
        return $sformatf("source %0d sequence %0d of epoch %h delivered, window is in epoch %h",
                         s, q, x, epoch[s]);
      end
      if (!is_sure && !(maybe.exists(key(s, q)) && maybe[key(s, q)] == id)) begin
        return $sformatf("source %0d sequence %0d delivered but not held (dropped, or delivered prior)", s, q);
      end
      skip = q - expected[s];
      if (skip != 0) begin
        if (skip >= 16) begin
          return $sformatf("source %0d sequence %0d delivered out of order, expected %0d", s, q, expected[s]);
        end
        for (int i = 0; i < int'(skip); i++) begin
          bit [22:0] k;
          k = key(s, expected[s] + 16'(i));
          if (held.exists(k)) begin
            return $sformatf("source %0d sequence %0d delivered before held sequence %0d",
                             s, q, expected[s] + 16'(i));
          end
          if (maybe.exists(k)) begin
            late_ids.push_back(maybe[k]);
            maybe.delete(k);
            maybe_held[s] = maybe_held[s] - 1;
            stale         = stale + 1;
          end
        end
        if (open_drained[s] && now <= open_until[s] + 24 && expected[s] == open_from[s]) begin
          lost = lost + int'(skip);
        end else begin
          if (!release_possible(s, now)) begin
            return $sformatf("source %0d skipped from %0d to %0d with no release due (E unmoved %0d cycles)",
                             s, expected[s], q, now - moved[s]);
          end
          lost                = lost + int'(skip);
          releases            = releases + 1;
          sweeper_releases[s] = sweeper_releases[s] + 1;
        end
      end
      if (open_until[s] >= 0 && q + 16'd1 == open_from[s]) begin
        open_drained[s] = now <= open_until[s];
      end else if ((q - open_from[s]) < 16'h8000) begin
        open_until[s]   = -1;
        open_drained[s] = 1'b0;
      end
      if (is_sure) begin
        held.delete(key(s, q));
        surely_held[s] = surely_held[s] - 1;
      end else begin
        maybe.delete(key(s, q));
        maybe_held[s] = maybe_held[s] - 1;
      end
      expected[s] = q + 16'd1;
      moved[s]    = now;
      return "";
    endfunction

    function int held_total();
      int n;
      n = 0;
      for (int s = 0; s < ENDPOINTS; s++) n = n + surely_held[s] + maybe_held[s];
      return n;
    endfunction
  endclass

endpackage
