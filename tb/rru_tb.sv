// ============================================================================
// rru_tb.sv : self-checking top-level testbench of the RRU
// ============================================================================
`timescale 1ns/1ps

module rru_tb;
  import rru_ref::*;

  localparam int        OWN_EP      = 37;
  localparam int        MGMT_EP     = 126;
  localparam int        LAG         = 10;
  localparam longint    NEVER       = 64'sh3FFF_FFFF_FFFF_FFFF;
  localparam bit [31:0] ANCIENT_AGE = 32'h4000_0000;

  // ==========================================================================
  // Ports and clock
  // ==========================================================================
  logic         clk;
  logic         die_rst_n;
  logic [7:0]   die_credit;
  logic [7:0]   die_link_down;
  logic [31:0]  die_time;
  logic         mac_tx_valid;
  logic [511:0] mac_tx_data;
  wire          mac_tx_ready;
  wire          mac_rx_valid;
  wire  [511:0] mac_rx_data;
  logic         mac_rx_ready;
  wire          xbar_eg_valid;
  wire  [2:0]   xbar_eg_plane;
  wire  [511:0] xbar_eg_data;
  logic         xbar_in_valid;
  logic [2:0]   xbar_in_plane;
  logic [511:0] xbar_in_data;
  wire  [7:0]   xbar_in_credit;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  rru dut (
    .clk            (clk),
    .die_rst_n      (die_rst_n),
    .die_credit     (die_credit),
    .die_link_down  (die_link_down),
    .die_time       (die_time),
    .mac_tx_valid   (mac_tx_valid),
    .mac_tx_data    (mac_tx_data),
    .mac_tx_ready   (mac_tx_ready),
    .mac_rx_valid   (mac_rx_valid),
    .mac_rx_data    (mac_rx_data),
    .mac_rx_ready   (mac_rx_ready),
    .xbar_eg_valid  (xbar_eg_valid),
    .xbar_eg_plane  (xbar_eg_plane),
    .xbar_eg_data   (xbar_eg_data),
    .xbar_in_valid  (xbar_in_valid),
    .xbar_in_plane  (xbar_in_plane),
    .xbar_in_data   (xbar_in_data),
    .xbar_in_credit (xbar_in_credit),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  real period_ns;

  initial begin
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  string        test_name;
  string        trial_name;
  longint       now;
  longint       watchdog;
  bit [31:0]    time_base;
  bit           failed;
  bit           keep_going;
  int           fail_count;
  event         tick;
  Random        rng;
  TransmitModel tx_model;
  ReceiveModel  rx_model;

  // reset and initialisation
  int         reset_hold;
  bit         reset_low;
  longint     reset_fall;
  longint     reset_rise;
  longint     init_end;
  int         phase;
  longint     judge_from;
  longint     time_step_edge [$];
  bit [31:0]  time_step_size [$];
  int         grants;
  bit         epoch_known;
  bit [14:0]  block_epoch;
  longint     endpoint_write_edge;
  bit         ready_seen;
  bit         credit_noise;
  bit         stray_pending;
  int         first_arrival;
  bit [511:0] stray_flit;

  // egress core
  int     pool;
  longint sent_count       [PLANES];
  longint returned         [PLANES];
  longint discarded        [PLANES];
  longint returned_ring    [PLANES][32];
  longint outstanding_ring [PLANES][64];
  longint return_due       [PLANES][$];
  bit     hold_returns     [PLANES];
  int     return_budget    [PLANES];
  int     return_delay_min [PLANES];
  int     return_delay_max [PLANES];
  longint last_egress      [PLANES];
  longint last_return      [PLANES];
  int     plane_use        [ENDPOINTS][PLANES];

  // plane failures as seen at the egress
  bit [7:0] link_down;
  bit [7:0] link_down_prev;
  longint   fail_from      [PLANES];
  longint   fail_sure      [PLANES];
  longint   clear_from     [PLANES];
  longint   clear_sure     [PLANES];
  bit       strip_due      [PLANES];
  longint   link_down_edge [PLANES];

  // MAC transmit
  typedef struct {
    bit [511:0] data;
    longint     t_tx;
    bit         maydrop;
  } tx_record_t;

  tx_record_t tx_queue         [ENDPOINTS][$];
  bit [511:0] tx_forced        [$];
  bit         tx_hold;
  bit [511:0] tx_word;
  bit         tx_on;
  int         tx_rate;
  int         tx_dests         [$];
  int         tx_mgmt_permil;
  bit         avoid_dest       [ENDPOINTS];
  int         tx_drop_expected;
  int         tx_latency_max;
  bit         tx_latency_on;
  int         tx_latency_bound;
  bit         reroute_watch;
  int         reroute_tx_max;
  longint     reroute_tx_edge;
  longint     tx_last_edge;
  bit         ready_watch;
  int         ready_low_run;
  int         ready_low_max;
  bit         gap_on;
  int         gap_dest;
  longint     gap_prev_egress;
  longint     gap_prev_tx;
  int         gap_max;
  int         gap_pairs;

  // ingress fabric and remote sources
  typedef struct {
    bit [511:0] data;
    int         id;
    longint     ready;
  } fabric_entry_t;

  typedef enum int {
    F_FABRIC, F_LOST, F_ACCEPT, F_DROP, F_EITHER, F_DELIVERED, F_DISCARDED, F_CANCELLED, F_LATE
  } fate_t;

  typedef struct {
    bit [511:0] data;
    fate_t    state;
    longint t_xbar;
    longint t_rx;
    int     plane;
  } sent_record_t;

  sent_record_t  sent             [int];
  int            next_id;
  fabric_entry_t fabric           [PLANES][$];
  longint        fabric_last      [PLANES];
  int            fabric_delay_min [PLANES];
  int            fabric_delay_max [PLANES];
  int            fabric_turn;
  int            in_credit        [PLANES];
  int            in_held          [PLANES];
  int            uncredited       [PLANES];
  longint        full_from        [PLANES];
  bit [31:0]     last_stamp       [PLANES];
  bit            stamp_seen       [PLANES];
  bit            stamp_ancient    [PLANES];
  longint        stamp_edge       [PLANES];
  bit            stamp_order      [PLANES][PLANES];
  bit [7:0]      spray_planes;
  bit            sources_on;
  int            sends_per_cycle;
  int            backlog_limit;
  int            source_turn;
  bit            single_mode;
  int            single_next;

  bit        source_on    [ENDPOINTS];
  bit [14:0] source_epoch [ENDPOINTS];
  bit [15:0] source_next  [ENDPOINTS];
  bit        source_fresh [ENDPOINTS];
  bit [15:0] source_base  [ENDPOINTS];
  int        source_left  [ENDPOINTS];
  int        source_rate  [ENDPOINTS];
  int        source_plane [ENDPOINTS];

  // receive side
  bit        ready_ring         [8];
  longint    stall_from;
  longint    stall_to;
  longint    stall_gap;
  int        stall_permil;
  int        rx_pace;
  int        rx_latency_max;
  longint    rx_last_edge;
  bit        starve_on;
  int        starve_sources     [$];
  longint    starve_from;
  longint    last_delivery      [ENDPOINTS];
  int        starve_max;
  int        mgmt_drop_expected;
  longint    extra_request_edge;
  bit [31:0] latency_sum        [PLANES];
  int        latency_count      [PLANES];
  bit [31:0] latency_max        [PLANES];

  // transfer trace for debugging, +trace_from=N +trace_to=M
  longint trace_from;
  longint trace_to;
  int     window_in;
  int     window_starved;
  int     window_missed;
  int     egress_count;
  int     delivered_count;
  int     arrival_count;

  // spray entries of the directed runs, from the case file
  bit [63:0] spray_entries [5];

  // delivery order for the drain rotation checks
  bit     order_on;
  int     order_source [$];
  longint order_edge   [$];

  // new-epoch flits that met a running discard, and their second copies
  bit     maybe_refused [int];
  int     twin_of       [int];

  // flits judged by the model only once a flit of their source has left
  int     judge_after   [int];
  int     deferred      [$];

  // window figures
  longint window_from;
  longint window_to;
  int     window_egress;
  int     window_rx;

  // management agent
  bit        mgmt_busy;
  bit        mgmt_done;
  bit        mgmt_error;
  bit        mgmt_write;
  bit [15:0] mgmt_address;
  bit [7:0]  mgmt_tag;
  bit [7:0]  mgmt_next_tag;
  bit [63:0] mgmt_read_data;
  bit [63:0] mgmt_write_data;
  longint    mgmt_request_edge;
  longint    mgmt_response_edge;
  int        mgmt_plane;
  bit [14:0] mgmt_epoch;

  // egress port hold between flits
  bit         egress_held;
  int         egress_last_plane;
  bit [511:0] egress_last_data;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic bit [31:0] time_at(longint e);
    bit [31:0] t;
    t = time_base + 32'(e);
    foreach (time_step_edge[i]) if (e >= time_step_edge[i]) t = t + time_step_size[i];
    return t;
  endfunction

  // die_time moves on by the given count from the next edge on, as after a
  // pause of that many cycles. Sweeps and the bench's edge counts do not.
  function automatic void step_die_time(bit [31:0] by);
    time_step_edge.push_back(now + 1);
    time_step_size.push_back(by);
  endfunction

  // v lies in lo to hi, modulo 2^32, since die_time may wrap after a step
  function automatic bit stamp_within(bit [31:0] v, bit [31:0] lo, bit [31:0] hi);
    return (v - lo) <= (hi - lo);
  endfunction

  // +keep_going reports up to 40 failures before stopping, for diagnosis
  function automatic void fail(string why);
    if (!failed || (keep_going && fail_count < 40)) begin
      failed     = 1'b1;
      fail_count = fail_count + 1;
      if (trial_name != "") why = {why, " (", trial_name, ")"};
      $display("BENCH FAIL %s [test %s, edge %0d, die_time %0d]", why, test_name, now, time_at(now));
      if (!keep_going || fail_count >= 40) $finish;
    end
  endfunction

  function automatic void info(string what);
    $display("INFO %s: %s (edge %0d)", test_name, what, now);
  endfunction

  // ==========================================================================
  // Failure model and plane status at the egress
  // ==========================================================================
  function automatic void reset_failures();
    for (int p = 0; p < PLANES; p++) begin
      fail_from[p]      = NEVER;
      fail_sure[p]      = NEVER;
      clear_from[p]     = NEVER;
      clear_sure[p]     = NEVER;
      strip_due[p]      = 1'b0;
      link_down_edge[p] = NEVER;
    end
  endfunction

  // 0 not failed, 1 either, 2 failed
  function automatic int fail_state(int p, longint t);
    if (t < fail_from[p]) return 0;
    if (t < fail_sure[p]) return 1;
    if (t < clear_from[p]) return 2;
    if (t < clear_sure[p]) return 1;
    return 0;
  endfunction

  function automatic void plane_fails(int p, longint lo, longint hi);
    if (fail_from[p] != NEVER && now < clear_sure[p]) return;
    fail_from[p]  = lo;
    fail_sure[p]  = hi;
    clear_from[p] = NEVER;
    clear_sure[p] = NEVER;
    strip_due[p]  = 1'b1;
  endfunction

  function automatic bit [7:0] failed_mask();
    bit [7:0] m;
    m = '0;
    for (int p = 0; p < PLANES; p++) if (fail_state(p, now) != 0) m[p] = 1'b1;
    return m;
  endfunction

  function automatic longint outstanding(int p);
    return sent_count[p] - returned[p] - discarded[p];
  endfunction

  // 0 no credit, 1 either, 2 surely one
  function automatic int credit_state(int p);
    longint seen;
    seen = (now > LAG) ? returned_ring[p][(now - LAG) % 32] : 0;
    if (pool - (sent_count[p] - seen - discarded[p]) >= 1) return 2;
    if (pool - outstanding(p) >= 1) return 1;
    return 0;
  endfunction

  function automatic void plane_status(int d, bit weighted, output int st [PLANES]);
    for (int p = 0; p < PLANES; p++) begin
      int fs;
      int cs;
      st[p] = 2;
      if (!tx_model.live(d, p)) st[p] = 0;
      else if (weighted && tx_model.weight(d, p) == 0) st[p] = 0;
      else begin
        fs = fail_state(p, now);
        cs = credit_state(p);
        if (fs == 2 || cs == 0) st[p] = 0;
        else if (fs == 1 || cs == 1) st[p] = 1;
      end
    end
  endfunction

  function automatic string lowest_plane(int chosen, int st [PLANES]);
    for (int p = 0; p < PLANES; p++) begin
      if (p == chosen && st[p] != 0) return "";
      if (st[p] == 2) return $sformatf("flit on plane %0d, lowest eligible plane is %0d", chosen, p);
    end
    return $sformatf("flit on plane %0d, which is not eligible", chosen);
  endfunction

  // a destination with no plane that is surely live and not failed
  function automatic bit may_be_dead(int d);
    for (int p = 0; p < PLANES; p++) begin
      if (tx_model.live(d, p) && fail_state(p, now + 8) == 0 && fail_state(p, now) == 0) return 0;
    end
    return 1;
  endfunction

  // ==========================================================================
  // Fabric toward the ingress
  // ==========================================================================
  function automatic void push_fabric(int p, bit [511:0] f, int id, longint when);
    fabric_entry_t e;
    if (when < fabric_last[p]) when = fabric_last[p];
    fabric_last[p] = when;
    e.data         = f;
    e.id           = id;
    e.ready        = when;
    fabric[p].push_back(e);
  endfunction

  function automatic int fabric_size();
    int n;
    n = 0;
    for (int p = 0; p < PLANES; p++) n = n + fabric[p].size();
    return n;
  endfunction

  // Plane p is older than plane q when its last captured data flit carries
  // a stamp no later than q's, so two planes with one stamp are each older.
  // An ancient stamp is older than any other, and of two ancient stamps
  // neither is older. The order is fixed when the later of the two flits
  // is captured.
  function automatic bit plane_older(int p, int q);
    return stamp_order[p][q];
  endfunction

  function automatic void order_stamp(int p, bit [31:0] stamp, bit [31:0] age);
    bit arriving_ancient;
    arriving_ancient = age >= ANCIENT_AGE;
    for (int q = 0; q < PLANES; q++) begin
      bit [31:0] ahead;
      bit [31:0] behind;
      if (q == p || !stamp_seen[q]) continue;
      ahead  = last_stamp[q] - stamp;
      behind = stamp - last_stamp[q];
      if (arriving_ancient || stamp_ancient[q]) begin
        stamp_order[p][q] = !stamp_ancient[q];
        stamp_order[q][p] = !arriving_ancient;
      end else begin
        stamp_order[p][q] = !ahead[31];
        stamp_order[q][p] = !behind[31];
      end
    end
    last_stamp[p]    = stamp;
    stamp_seen[p]    = 1'b1;
    stamp_ancient[p] = arriving_ancient;
    stamp_edge[p]    = now;
  endfunction

  function automatic int new_data(int s, bit [15:0] q, bit r, bit [14:0] x, output bit [511:0] f);
    int id;
    id         = next_id;
    next_id    = next_id + 1;
    f          = rng.flit();
    f[511:480] = 32'(id);
    f          = with_header(f, OWN_EP, s, KIND_DATA, r, x, q, time_at(now));
    sent[id]   = '{data: f, state: F_FABRIC, t_xbar: NEVER, t_rx: NEVER, plane: -1};
    return id;
  endfunction

  function automatic int inject(int s, bit [15:0] q, bit r, bit [14:0] x, int p, int delay);
    bit [511:0] f;
    int         id;
    id = new_data(s, q, r, x, f);
    push_fabric(p, f, id, now + delay);
    return id;
  endfunction

  function automatic int inject_at(int s, bit [15:0] q, bit r, bit [14:0] x, int p, longint when);
    bit [511:0] f;
    int         id;
    id = new_data(s, q, r, x, f);
    push_fabric(p, f, id, when);
    return id;
  endfunction

  function automatic int random_plane();
    int choices [$];
    for (int p = 0; p < PLANES; p++) if (spray_planes[p] && !link_down[p]) choices.push_back(p);
    if (choices.size() == 0) return -1;
    return choices[rng.below(choices.size())];
  endfunction

  function automatic int send_next(int s, int p, int delay);
    int id;
    bit r;
    r              = source_fresh[s] && source_next[s] < 16;
    id             = inject(s, source_next[s], r, source_epoch[s], p, delay);
    source_next[s] = source_next[s] + 16'd1;
    if (source_left[s] > 0) source_left[s] = source_left[s] - 1;
    return id;
  endfunction

  function automatic bit restart_bit(int s, bit [15:0] q);
    return source_fresh[s] && q < 16;
  endfunction

  function automatic bit window_open(int s);
    return (source_next[s] - source_base[s]) < 16'(WINDOW);
  endfunction

  function automatic void source_restart(int s);
    bit [14:0] x;
    x = 15'(rng.next());
    if (x == source_epoch[s]) x = x ^ 15'h0155;
    source_epoch[s] = x;
    source_next[s]  = 16'd0;
    source_base[s]  = 16'd0;
    source_fresh[s] = 1'b1;
  endfunction

  function automatic void source_midstream(int s, bit [15:0] q);
    source_epoch[s] = 15'(rng.next());
    source_next[s]  = q;
    source_base[s]  = q;
    source_fresh[s] = 1'b0;
  endfunction

  function automatic void run_sources();
    int n;
    if (!sources_on) return;
    if (single_mode) begin
      int s;
      int p;
      s = single_next;
      if (source_on[s] && window_open(s)) begin
        p = s % PLANES;
        void'(send_next(s, p, fabric_delay_min[p]));
        single_next = (single_next + 1) % ENDPOINTS;
      end
      return;
    end
    n = 0;
    for (int i = 0; i < ENDPOINTS; i++) begin
      int s;
      int p;
      if (n >= sends_per_cycle || fabric_size() >= backlog_limit) break;
      s = (source_turn + i) % ENDPOINTS;
      if (!source_on[s] || source_left[s] == 0 || !window_open(s)) continue;
      if (rng.below(100) >= source_rate[s]) continue;
      p = (source_plane[s] >= 0) ? source_plane[s] : random_plane();
      if (p < 0) break;
      void'(send_next(s, p, rng.between(fabric_delay_min[p], fabric_delay_max[p])));
      n           = n + 1;
      source_turn = (s + 1) % ENDPOINTS;
    end
  endfunction

  // ==========================================================================
  // Arrival at the ingress and the receive scoreboard
  // ==========================================================================
  function automatic void mark(int id, fate_t st);
    if (sent.exists(id)) sent[id].state = st;
  endfunction

  function automatic void on_arrival(fabric_entry_t e, int p);
    bit [1:0] kind;
    kind = kind_of(e.data);
    if (kind == KIND_REQUEST) begin
      if (mgmt_busy && e.data[87:80] == mgmt_tag && mgmt_request_edge == NEVER) begin
        mgmt_request_edge = now;
        if (mgmt_write && mgmt_address == REG_ENDPOINT && endpoint_write_edge == NEVER) endpoint_write_edge = now;
        // a clear can act once the written-off credits are back
        if (mgmt_write && mgmt_address == REG_FAILED) begin
          for (int q = 0; q < PLANES; q++) begin
            if (e.data[112 + q] && fail_from[q] != NEVER && clear_from[q] == NEVER) begin
              if (e.data[120 + q] || outstanding(q) == 0) clear_from[q] = now;
            end
          end
        end
      end else begin
        mgmt_drop_expected = mgmt_drop_expected + 1;
        extra_request_edge = now;
      end
      return;
    end
    if (kind != KIND_DATA) begin
      mgmt_drop_expected = mgmt_drop_expected + 1;
      return;
    end
    begin
      int s;
      s = source_of(e.data);
      if (first_arrival < 0) first_arrival = e.id;

      // The first copy was refused if it has not left by the time the
      // second one arrives
      if (twin_of.exists(e.id) && sent[twin_of[e.id]].state != F_DELIVERED) begin
        rx_model.refuse(s, seq_of(sent[twin_of[e.id]].data), twin_of[e.id]);
        mark(twin_of[e.id], F_DROP);
      end
      sent[e.id].t_xbar = now;
      sent[e.id].plane  = p;
      order_stamp(p, stamp_of(e.data), time_at(now) - stamp_of(e.data));
      latency_sum[p]   = latency_sum[p] + (time_at(now) - stamp_of(e.data));
      latency_count[p] = latency_count[p] + 1;
      if ((time_at(now) - stamp_of(e.data)) > latency_max[p]) latency_max[p] = time_at(now) - stamp_of(e.data);
      if (judge_after.exists(e.id)) deferred.push_back(e.id);
      else judge_arrival(e.id);
    end
  endfunction

  function automatic void judge_arrival(int id);
    bit [511:0] f;
    verdict_t   v;
    f = sent[id].data;
    v = rx_model.judge(source_of(f), seq_of(f), restart_of(f), epoch_of(f), id, now);
    case (v)
      RX_ACCEPT, RX_SYNC, RX_NEW_EPOCH, RX_RESYNC: mark(id, F_ACCEPT);
      RX_EITHER: mark(id, F_EITHER);
      default: mark(id, F_DROP);
    endcase
    if (maybe_refused.exists(id) && sent[id].state == F_ACCEPT) mark(id, F_EITHER);
    while (rx_model.discarded_ids.size() > 0) mark(rx_model.discarded_ids.pop_front(), F_DISCARDED);
  endfunction

  // cycles since the longest-held head arrived, -1 with no head held
  function automatic longint oldest_head();
    longint age;
    age = -1;
    for (int s = 0; s < ENDPOINTS; s++) begin
      bit [22:0] k;
      k = rx_model.key(s, rx_model.expected[s]);
      if (rx_model.held.exists(k) && now - sent[rx_model.held[k]].t_xbar > age) age = now - sent[rx_model.held[k]].t_xbar;
    end
    return age;
  endfunction

  function automatic void on_delivery(bit [511:0] f);
    int    id;
    int    s;
    string err;
    if (kind_of(f) != KIND_DATA) fail($sformatf("flit of type %0d delivered to the MAC", kind_of(f)));
    id = int'(f[511:480]);
    if (!sent.exists(id)) begin
      fail($sformatf("unknown flit delivered to the MAC (source %0d sequence %0d)", source_of(f), seq_of(f)));
      return;
    end
    if (sent[id].data != f) begin
      fail($sformatf("flit from source %0d sequence %0d changed on its way to the MAC", source_of(f), seq_of(f)));
      return;
    end
    case (sent[id].state)
      F_ACCEPT, F_EITHER: ;
      F_DELIVERED: fail($sformatf("source %0d sequence %0d delivered twice", source_of(f), seq_of(f)));
      F_DROP:      fail($sformatf("source %0d sequence %0d delivered, the arrival rules drop it", source_of(f), seq_of(f)));
      F_DISCARDED: fail($sformatf("source %0d sequence %0d delivered, a new epoch discards it", source_of(f), seq_of(f)));
      F_LATE:      fail($sformatf("source %0d sequence %0d delivered after its gap was released", source_of(f), seq_of(f)));
      default:     fail($sformatf("source %0d sequence %0d delivered from before a reset or never sent", source_of(f), seq_of(f)));
    endcase
    s   = source_of(f);
    err = rx_model.deliver(s, seq_of(f), epoch_of(f), id, now);
    if (err != "") fail(err);
    while (rx_model.late_ids.size() > 0) mark(rx_model.late_ids.pop_front(), F_LATE);
    sent[id].state = F_DELIVERED;
    sent[id].t_rx  = now;
    if (epoch_of(f) == source_epoch[s] && (seq_of(f) - source_base[s]) < 16'h8000) source_base[s] = seq_of(f) + 16'd1;
    if (now - sent[id].t_xbar > rx_latency_max) rx_latency_max = int'(now - sent[id].t_xbar);
    last_delivery[s] = now;
    rx_last_edge     = now;
    if (order_on) begin
      order_source.push_back(s);
      order_edge.push_back(now);
    end
    for (int i = deferred.size() - 1; i >= 0; i--) begin
      if (source_of(sent[deferred[i]].data) == s && judge_after[deferred[i]] == int'(seq_of(f))) begin
        judge_arrival(deferred[i]);
        deferred.delete(i);
      end
    end
  endfunction

  // ==========================================================================
  // Egress scoreboard
  // ==========================================================================
  function automatic void on_response(int p, bit [511:0] f);
    int    st  [PLANES];
    string err;
    if (!mgmt_busy) begin
      fail($sformatf("management response with tag %0d and no request outstanding", f[87:80]));
      return;
    end
    if (f[87:80] != mgmt_tag || f[88] != mgmt_write || f[111:96] != mgmt_address) begin
      fail($sformatf("response tag %0d write %0d address %h, request was tag %0d write %0d address %h",
                     f[87:80], f[88], f[111:96], mgmt_tag, mgmt_write, mgmt_address));
    end
    if (f[89] != !address_exists(mgmt_address)) begin
      fail($sformatf("response to address %h has error bit %0d", mgmt_address, f[89]));
    end
    if (mgmt_write && f[175:112] != 0) fail($sformatf("write response carries data %h", f[175:112]));
    if (mgmt_request_edge == NEVER) fail("response before its request reached the block");
    if (!stamp_within(stamp_of(f), time_at(mgmt_request_edge), time_at(now))) begin
      fail($sformatf("response time stamp %0d outside %0d to %0d", stamp_of(f), time_at(mgmt_request_edge), time_at(now)));
    end

    // the write has taken effect before its response is sent
    if (mgmt_write && !f[89]) begin
      if (mgmt_address >= 16'h0100 && mgmt_address <= 16'h017F) tx_model.entry[mgmt_address - 16'h0100] = mgmt_write_data;
      if (mgmt_address == REG_EG_CREDITS) pool = int'(mgmt_write_data[6:0]);
      if (mgmt_address == REG_RELEASE) begin
        int a;
        int b;
        a = int'(mgmt_write_data[7:0]);
        b = int'(mgmt_write_data[15:8]);
        rx_model.release_setting = (a == 0) ? b : (b == 0) ? a : (a < b) ? a : b;
      end
      if (mgmt_address == REG_FAILED) begin
        for (int q = 0; q < PLANES; q++) begin
          if (mgmt_write_data[q] && clear_from[q] != NEVER && clear_sure[q] == NEVER) clear_sure[q] = now + 1;
        end
      end
    end
    plane_status(MGMT_EP, 1'b0, st);
    err = lowest_plane(p, st);
    if (err != "") fail({"management response: ", err});
    mgmt_error         = f[89];
    mgmt_read_data     = f[175:112];
    mgmt_response_edge = now;
    mgmt_busy          = 1'b0;
    mgmt_done          = 1'b1;
  endfunction

  function automatic void on_egress(int p, bit [511:0] f);
    int         d;
    bit [1:0]   kind;
    string      err;
    int         st      [PLANES];
    int         skipped;
    bit         found;
    tx_record_t rec;

    d    = dest_of(f);
    kind = kind_of(f);

    if (source_of(f) != OWN_EP) fail($sformatf("egress flit with source %0d, ENDPOINT is %0d", source_of(f), OWN_EP));
    if (!epoch_known) begin
      bit [14:0] lo;
      int        off;
      lo  = 15'(time_at(reset_rise - 1));
      off = int'(15'(epoch_of(f) - lo));
      if (off > 10) fail($sformatf("epoch %h is not die_time[14:0] at initialisation (release at %h)", epoch_of(f), lo));
      block_epoch = epoch_of(f);
      epoch_known = 1'b1;
      info($sformatf("epoch %h, die_time at reset release %0d plus %0d", epoch_of(f), time_at(reset_rise), off - 1));
    end else if (epoch_of(f) != block_epoch) begin
      fail($sformatf("egress flit with epoch %h, block epoch is %h", epoch_of(f), block_epoch));
    end
    if (fail_state(p, now) == 2) fail($sformatf("egress flit on failed plane %0d", p));

    if (kind == KIND_RESPONSE && d == MGMT_EP) begin
      if (seq_of(f) != 0 || restart_of(f)) fail("management response with a sequence number or restart");
      on_response(p, f);
    end else if (kind == KIND_RESERVED) begin
      fail("flit of type 3 sent to the core");
    end else begin
      skipped = 0;
      found   = 1'b0;
      while (tx_queue[d].size() > 0) begin
        if (tx_queue[d][0].data[511:80] == f[511:80] && tx_queue[d][0].data[15:14] == kind) begin
          rec   = tx_queue[d].pop_front();
          found = 1'b1;
          break;
        end
        if (!tx_queue[d][0].maydrop) break;
        if (kind_of(tx_queue[d][0].data) == KIND_DATA) skipped = skipped + 1;
        tx_drop_expected = tx_drop_expected + 1;
        void'(tx_queue[d].pop_front());
      end
      if (!found) begin
        fail($sformatf("egress flit to %0d of type %0d is not the next one the MAC sent there (%0d waiting)",
                       d, kind, tx_queue[d].size()));
        return;
      end
      if (!stamp_within(stamp_of(f), time_at(rec.t_tx) - 32'd2, time_at(now))) begin
        fail($sformatf("time stamp %0d outside %0d to %0d", stamp_of(f), time_at(rec.t_tx), time_at(now)));
      end
      if (kind == KIND_DATA) begin
        plane_status(d, 1'b1, st);
        err = tx_model.pick_data(d, p, st);
        if (err != "") fail(err);
        err = tx_model.check_seq(d, seq_of(f), restart_of(f), skipped);
        if (err != "") fail(err);
        plane_use[d][p] = plane_use[d][p] + 1;
      end else begin
        if (seq_of(f) != 0 || restart_of(f)) fail("management flit from the MAC with a sequence number or restart");
        plane_status(d, 1'b1, st);
        err = lowest_plane(p, st);
        if (err != "") fail({"management flit from the MAC: ", err});
      end
      if (tx_latency_on && now - rec.t_tx > tx_latency_max) tx_latency_max = int'(now - rec.t_tx);
      if (reroute_watch && now - rec.t_tx > reroute_tx_max) begin
        reroute_tx_max  = int'(now - rec.t_tx);
        reroute_tx_edge = now;
      end
      if (now - rec.t_tx > tx_latency_bound) begin
        fail($sformatf("flit to %0d held %0d cycles between MAC and core", d, now - rec.t_tx));
      end
      if (gap_on && d == gap_dest && kind == KIND_DATA) begin
        if (gap_prev_tx != NEVER && rec.t_tx == gap_prev_tx + 1) begin
          if (now - gap_prev_egress > gap_max) gap_max = int'(now - gap_prev_egress);
          gap_pairs = gap_pairs + 1;
        end
        gap_prev_tx     = rec.t_tx;
        gap_prev_egress = now;
      end
    end

    // egress credit of the core
    sent_count[p] = sent_count[p] + 1;
    if (outstanding(p) > pool) fail($sformatf("plane %0d has %0d flits out with a pool of %0d", p, outstanding(p), pool));
    begin
      longint due;
      due = now + rng.between(return_delay_min[p], return_delay_max[p]);
      if (return_due[p].size() > 0 && due < return_due[p][$]) due = return_due[p][$];
      return_due[p].push_back(due);
    end
    last_egress[p] = now;
    tx_last_edge   = now;
  endfunction

  // ==========================================================================
  // MAC transmit generator
  // ==========================================================================
  function automatic bit [511:0] mac_flit(int d, bit [1:0] kind);
    bit [511:0] f;
    f          = rng.flit();
    f[511:480] = 32'(next_id);
    next_id    = next_id + 1;
    f[6:0]     = d[6:0];
    f[15:14]   = kind;
    return f;
  endfunction

  function automatic bit next_tx(output bit [511:0] f);
    int       d;
    int       r;
    bit [1:0] kind;
    if (tx_forced.size() > 0) begin
      f = tx_forced.pop_front();
      return 1;
    end
    if (!tx_on || tx_dests.size() == 0) return 0;
    if (rng.below(100) >= tx_rate) return 0;
    d = tx_dests[rng.below(tx_dests.size())];
    if (avoid_dest[d]) return 0;
    kind = KIND_DATA;
    r    = rng.below(1000);
    if (r < tx_mgmt_permil && d != MGMT_EP) kind = (r % 2 == 0) ? KIND_REQUEST : KIND_RESPONSE;
    f = mac_flit(d, kind);
    return 1;
  endfunction

  function automatic void on_tx(bit [511:0] f);
    tx_record_t rec;
    int         d;
    d = dest_of(f);
    if (kind_of(f) == KIND_RESERVED) begin
      tx_drop_expected = tx_drop_expected + 1;
      return;
    end
    rec.data    = f;
    rec.t_tx    = now;
    rec.maydrop = may_be_dead(d);
    tx_queue[d].push_back(rec);
  endfunction

  // ==========================================================================
  // Reset of the block and of its peers
  // ==========================================================================
  function automatic void peers_reset();
    phase               = 0;
    judge_from          = now + 5;
    grants              = 0;
    epoch_known         = 1'b0;
    endpoint_write_edge = NEVER;
    ready_seen          = 1'b0;
    pool                = 64;
    tx_hold             = 1'b0;
    tx_drop_expected    = 0;
    mgmt_drop_expected  = 0;
    mgmt_busy           = 1'b0;
    egress_held         = 1'b0;
    for (int p = 0; p < PLANES; p++) begin
      foreach (fabric[p][i]) if (fabric[p][i].id >= 0) mark(fabric[p][i].id, F_CANCELLED);
      fabric[p].delete();
      fabric_last[p] = 0;
      in_credit[p]   = 0;
      in_held[p]     = 0;
      uncredited[p]  = 0;
      full_from[p]   = NEVER;
      stamp_seen[p]  = 1'b0;
      stamp_ancient[p] = 1'b0;
      for (int q = 0; q < PLANES; q++) stamp_order[p][q] = 1'b0;
      sent_count[p]  = 0;
      returned[p]   = 0;
      discarded[p]  = 0;
      return_due[p].delete();
      for (int i = 0; i < 32; i++) returned_ring[p][i] = 0;
      for (int i = 0; i < 64; i++) outstanding_ring[p][i] = 0;
      latency_sum[p]   = 0;
      latency_count[p] = 0;
      latency_max[p]   = 0;
    end
    for (int d = 0; d < ENDPOINTS; d++) begin
      tx_queue[d].delete();
      source_base[d] = source_next[d];
    end
    foreach (sent[id]) begin
      if (sent[id].state == F_ACCEPT || sent[id].state == F_EITHER) sent[id].state = F_CANCELLED;
    end
    tx_model.reset();
    rx_model.clear();
    rx_model.release_setting = 1;
    reset_failures();
    first_arrival = -1;
  endfunction

  // ==========================================================================
  // Cycle engine: observe at the falling edge, drive for the next rising edge
  // ==========================================================================
  function automatic void step();
    bit         tx_ready;
    bit         rx_valid;
    bit [511:0] rx_data;
    bit         eg_valid;
    int         eg_plane;
    bit [511:0] eg_data;
    bit [7:0]   credit_in;
    bit         reset_now;

    now = now + 1;
    if (now > watchdog) fail("watchdog expired");

    tx_ready  = mac_tx_ready;
    rx_valid  = mac_rx_valid;
    rx_data   = mac_rx_data;
    eg_valid  = xbar_eg_valid;
    eg_plane  = int'(xbar_eg_plane);
    eg_data   = xbar_eg_data;
    credit_in = xbar_in_credit;

    // reset input
    if (reset_hold > 0) begin
      reset_now = 1'b1;
      if (!reset_low) begin
        reset_low  = 1'b1;
        reset_fall = now;
        peers_reset();
      end
      reset_hold = reset_hold - 1;
    end else begin
      reset_now = 1'b0;
      if (reset_low) begin
        reset_low  = 1'b0;
        reset_rise = now;
      end
    end

    // phases of reset and initialisation
    if (phase == 0 && now >= judge_from) phase = 1;
    if (phase == 1) begin
      if (tx_ready) fail("mac_tx_ready high during reset or initialisation");
      if (rx_valid) fail("mac_rx_valid high during reset or initialisation");
      if (eg_valid) fail("xbar_eg_valid high during reset or initialisation");
      if (credit_in != 0) begin
        if (reset_low || now < reset_rise + 128) fail($sformatf("ingress credit %h granted %0d edges after reset release", credit_in, now - reset_rise));
        phase     = 2;
        init_end  = now;
        info($sformatf("first ingress credits %0d edges after reset release", now - reset_rise));
      end else if (!reset_low && now > reset_rise + 140) begin
        fail("no ingress credit 140 edges after reset release");
      end
    end
    if (phase >= 2 && tx_ready) begin
      if (endpoint_write_edge == NEVER || now <= endpoint_write_edge + 1) fail("mac_tx_ready high before ENDPOINT was written");
      ready_seen = 1'b1;
    end

    // observe transfers at this edge
    if (now >= trace_from && now <= trace_to) begin
      string line;
      line = $sformatf("TRACE %0d rst %0d ph %0d txr %0d", now, reset_low, phase, tx_ready);
      if (eg_valid) line = {line, $sformatf(" | eg p%0d d%0d k%0d s%0d q%0d", eg_plane, dest_of(eg_data), kind_of(eg_data), source_of(eg_data), seq_of(eg_data))};
      if (rx_valid) line = {line, $sformatf(" | rx s%0d q%0d id%0d", source_of(rx_data), seq_of(rx_data), rx_data[511:480])};
      if (credit_in != 0) line = {line, $sformatf(" | cr %h", credit_in)};
      $display("%s", line);
    end
    if (eg_valid) egress_count = egress_count + 1;
    if (rx_valid) delivered_count = delivered_count + 1;
    if (phase >= 2 && eg_valid) begin
      egress_held       = 1'b1;
      egress_last_plane = eg_plane;
      egress_last_data  = eg_data;
    end else if (phase >= 2 && egress_held) begin
      if (eg_plane != egress_last_plane) fail($sformatf("xbar_eg_plane changed to %0d while xbar_eg_valid was low", eg_plane));
      if (eg_data != egress_last_data) fail("xbar_eg_data changed while xbar_eg_valid was low");
    end else if (phase >= 1 && eg_plane != 0) begin
      fail($sformatf("xbar_eg_plane is %0d between reset and the first flit", eg_plane));
    end
    if (phase >= 2 && eg_valid) begin
      on_egress(eg_plane, eg_data);
      if (now >= window_from && now < window_to) window_egress = window_egress + 1;
    end
    if (phase >= 2 && rx_valid) begin
      if (!ready_ring[(now - 2) % 8]) fail("mac_rx_valid two edges after mac_rx_ready was low");
      on_delivery(rx_data);
      if (now >= window_from && now < window_to) window_rx = window_rx + 1;
    end

    // MAC transmit
    if (!tx_hold) tx_hold = next_tx(tx_word);
    mac_tx_valid = tx_hold;
    mac_tx_data  = tx_word;
    if (tx_hold && tx_ready) begin
      if (phase >= 2) on_tx(tx_word);
      tx_hold = 1'b0;
    end
    if (ready_watch) begin
      if (!tx_ready) begin
        ready_low_run = ready_low_run + 1;
        if (ready_low_run > ready_low_max) ready_low_max = ready_low_run;
      end else begin
        ready_low_run = 0;
      end
    end

    // ingress transfer, then the credits granted at this edge
    xbar_in_valid = 1'b0;
    xbar_in_plane = '0;
    xbar_in_data  = '0;
    if (stray_pending) begin
      xbar_in_valid = 1'b1;
      xbar_in_plane = 3'd1;
      xbar_in_data  = stray_flit;
      stray_pending = 1'b0;
    end else if (phase >= 2) begin
      for (int i = 0; i < PLANES; i++) begin
        int p;
        p = (fabric_turn + i) % PLANES;
        if (fabric[p].size() > 0 && fabric[p][0].ready <= now && (in_credit[p] > 0 || uncredited[p] > 0)) begin
          fabric_entry_t e;
          if (in_credit[p] <= 0) uncredited[p] = uncredited[p] - 1;
          e             = fabric[p].pop_front();
          xbar_in_valid = 1'b1;
          xbar_in_plane = 3'(p);
          xbar_in_data  = e.data;
          in_credit[p]  = in_credit[p] - 1;
          in_held[p]    = in_held[p] + 1;
          fabric_turn   = (p + 1) % PLANES;
          arrival_count = arrival_count + 1;
          if (now >= window_from && now < window_to) window_in = window_in + 1;
          if (now >= trace_from && now <= trace_to) begin
            $display("TRACE %0d in p%0d k%0d s%0d q%0d r%0d x%h id%0d", now, p, kind_of(e.data), source_of(e.data),
                     seq_of(e.data), restart_of(e.data), epoch_of(e.data), e.id);
          end
          on_arrival(e, p);
          break;
        end
      end
    end
    if (now >= window_from && now < window_to && !xbar_in_valid) window_starved = window_starved + 1;
    if (now >= window_from && now < window_to && !rx_valid) begin
      longint age;
      age = oldest_head();
      if (age >= 16) window_missed = window_missed + 1;
      if (now >= trace_from && now <= trace_to) $display("TRACE %0d no flit to the MAC, oldest head %0d", now, age);
    end
    if (phase == 2) begin
      if (credit_in != 8'hFF) fail($sformatf("ingress credit %h in grant cycle %0d, expected FF for 48 cycles", credit_in, grants));
      grants = grants + 1;
      for (int p = 0; p < PLANES; p++) in_credit[p] = in_credit[p] + 1;
      if (grants == 48) phase = 3;
    end else if (phase == 3) begin
      for (int p = 0; p < PLANES; p++) begin
        if (credit_in[p]) begin
          in_credit[p] = in_credit[p] + 1;
          in_held[p]   = in_held[p] - 1;
          if (in_held[p] < 0) fail($sformatf("ingress credit of plane %0d returned with no flit held", p));
        end

        // last credit taken, for the order in which planes filled
        if (in_credit[p] > 0) full_from[p] = NEVER;
        else if (full_from[p] == NEVER) full_from[p] = now;
      end
    end

    // egress credit returns
    die_credit = '0;
    for (int p = 0; p < PLANES; p++) begin
      returned_ring[p][now % 32] = returned[p];
      if (return_due[p].size() > 0 && return_due[p][0] <= now && (!hold_returns[p] || return_budget[p] > 0)) begin
        die_credit[p] = 1'b1;
        void'(return_due[p].pop_front());
        returned[p]  = returned[p] + 1;
        last_return[p] = now;
        if (hold_returns[p]) return_budget[p] = return_budget[p] - 1;
      end
      outstanding_ring[p][now % 64] = outstanding(p);
    end
    if (credit_noise && phase <= 1 && (reset_low || now < reset_rise + 110)) die_credit = 8'hFF;
    if (now >= trace_from && now <= trace_to && die_credit != 0) $display("TRACE %0d die_credit %h", now, die_credit);

    // receive ready
    begin
      bit r;
      r = 1'b1;
      if (now >= stall_from && now < stall_to && now != stall_gap) r = 1'b0;
      if (stall_permil > 0 && rng.below(1000) < stall_permil) r = 1'b0;
      if (rx_pace > 0 && (now - init_end) % rx_pace != 0) r = 1'b0;
      ready_ring[now % 8] = r;
      mac_rx_ready        = r;
    end

    // starvation watch of the receive pick
    if (starve_on && now > starve_from) begin
      foreach (starve_sources[i]) begin
        int        s;
        bit [22:0] k;
        s = starve_sources[i];
        k = rx_model.key(s, rx_model.expected[s]);
        if (rx_model.held.exists(k) && sent[rx_model.held[k]].t_xbar + 12 < now) begin
          longint since;
          longint start;
          // Waiting counts from the end of the stall at the earliest
          start = (last_delivery[s] > sent[rx_model.held[k]].t_xbar + 12) ? last_delivery[s] : sent[rx_model.held[k]].t_xbar + 12;
          if (start < starve_from) start = starve_from;
          since = now - start;
          if (since > starve_max) starve_max = int'(since);
        end
      end
    end

    // remote sources
    if (phase == 3) run_sources();

    // link state and failure bookkeeping
    for (int p = 0; p < PLANES; p++) begin
      if (phase >= 2 && link_down[p] && !link_down_prev[p]) begin
        link_down_edge[p] = now;
        plane_fails(p, now + 2, now + 7);
        foreach (fabric[p][i]) if (fabric[p][i].id >= 0) mark(fabric[p][i].id, F_LOST);
        fabric[p].delete();
      end
      if (strip_due[p] && now >= fail_sure[p]) begin
        strip_due[p] = 1'b0;
        for (int d = 0; d < ENDPOINTS; d++) tx_model.entry[d][p] = 1'b0;
      end
      if (clear_sure[p] != NEVER && now >= clear_sure[p]) begin
        fail_from[p]  = NEVER;
        fail_sure[p]  = NEVER;
        clear_from[p] = NEVER;
        clear_sure[p] = NEVER;
      end
    end

    // The level before the end of initialisation counts as up, so a link
    // that is still down then fails its plane at the first credit edge. The
    // block fails it two edges earlier, but no flit can leave before
    // ENDPOINT is written.
    link_down_prev = (phase >= 2) ? link_down : 8'h00;

    if (failed_mask() != 0 || link_down != 0) begin
      for (int d = 0; d < ENDPOINTS; d++) begin
        if (tx_queue[d].size() > 0 && may_be_dead(d)) begin
          foreach (tx_queue[d][i]) tx_queue[d][i].maydrop = 1'b1;
        end
      end
    end

    // stamps that have reached the ancient age
    for (int p = 0; p < PLANES; p++) begin
      if (stamp_seen[p] && (time_at(now) - last_stamp[p]) >= ANCIENT_AGE) stamp_ancient[p] = 1'b1;
    end

    die_rst_n     = !reset_now;
    die_link_down = link_down;
    die_time      = time_at(now);
  endfunction

  // Each step observes the outputs of the cycle and drives the inputs for
  // the rising edge numbered now, so both sides see the same transfer.
  always @(negedge clk) begin
    if (!failed || keep_going) begin
      step();
      -> tick;
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic cycles(int n);
    repeat (n) @(tick);
  endtask

  task automatic settle();
    cycles(30);
  endtask

  task automatic until_edge(longint e);
    while (now < e) @(tick);
  endtask

  function automatic bit [511:0] request(bit [7:0] tag, bit write, bit [15:0] addr, bit [63:0] wdata);
    bit [511:0] f;
    f          = rng.flit();
    f          = with_header(f, OWN_EP, MGMT_EP, KIND_REQUEST, 1'b0, mgmt_epoch, 16'd0, time_at(now));
    f[87:80]   = tag;
    f[88]      = write;
    f[89]      = 1'b0;
    f[111:96]  = addr;
    f[175:112] = wdata;
    return f;
  endfunction

  task automatic mgmt(input bit write, input bit [15:0] addr, input bit [63:0] wdata, output bit [63:0] rdata);
    longint start;
    mgmt_tag          = mgmt_next_tag;
    mgmt_next_tag     = mgmt_next_tag + 8'd1;
    mgmt_write        = write;
    mgmt_address      = addr;
    mgmt_write_data   = wdata;
    mgmt_busy         = 1'b1;
    mgmt_done         = 1'b0;
    mgmt_request_edge = NEVER;
    push_fabric(mgmt_plane, request(mgmt_tag, write, addr, wdata), -1, now + 1);
    start = now;
    while (!mgmt_done) begin
      @(tick);
      if (now - start > 3000) begin
        fail($sformatf("no response to %s of address %h", write ? "write" : "read", addr));
        break;
      end
    end
    rdata = mgmt_read_data;
  endtask

  task automatic read_reg(input bit [15:0] addr, output bit [63:0] data);
    mgmt(1'b0, addr, 64'd0, data);
  endtask

  task automatic write_reg(input bit [15:0] addr, input bit [63:0] data);
    bit [63:0] ignored;
    mgmt(1'b1, addr, data, ignored);
  endtask

  task automatic expect_reg(input bit [15:0] addr, input bit [63:0] want, input string what);
    bit [63:0] got;
    read_reg(addr, got);
    if (got != want) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, got, want));
  endtask

  // Write whose response the block drops for want of a plane; the agent
  // waits a fixed time instead of the response.
  task automatic write_unanswered(input bit [15:0] addr, input bit [63:0] data);
    mgmt_tag          = mgmt_next_tag;
    mgmt_next_tag     = mgmt_next_tag + 8'd1;
    mgmt_write        = 1'b1;
    mgmt_address      = addr;
    mgmt_busy         = 1'b1;
    mgmt_done         = 1'b0;
    mgmt_request_edge = NEVER;
    push_fabric(mgmt_plane, request(mgmt_tag, 1'b1, addr, data), -1, now + 1);
    cycles(80);
    if (mgmt_done) fail("response sent for a destination with no live plane");
    if (mgmt_request_edge == NEVER) fail("unanswered request never reached the block");
    mgmt_busy        = 1'b0;
    tx_drop_expected = tx_drop_expected + 1;
  endtask

  task automatic spray_write(input int d, input bit [63:0] e);
    avoid_dest[d] = 1'b1;
    cycles(12);
    write_reg(reg_spray(d), e);
    cycles(2);
    for (int p = 0; p < PLANES; p++) plane_use[d][p] = 0;
    avoid_dest[d] = 1'b0;
  endtask

  task automatic wait_pass_done(input longint deadline);
    bit [63:0] v;
    forever begin
      read_reg(REG_STATUS, v);
      if (!v[1]) break;
      if (now > deadline) fail("reroute pass still running");
      cycles(16);
    end
  endtask

  function automatic bit tx_idle();
    if (tx_hold || tx_forced.size() > 0) return 0;
    for (int d = 0; d < ENDPOINTS; d++) begin
      foreach (tx_queue[d][i]) if (!tx_queue[d][i].maydrop) return 0;
    end
    return 1;
  endfunction

  task automatic wait_drained(input int limit);
    longint start;
    start = now;
    forever begin
      if (fabric_size() == 0 && rx_model.held_total() == 0 && tx_idle() && !mgmt_busy
          && now > tx_last_edge + 30 && now > rx_last_edge + 30) break;
      if (now - start > limit) begin
        fail($sformatf("traffic not drained: %0d in the fabric, %0d held at the receiver, transmit %s",
                       fabric_size(), rx_model.held_total(), tx_idle() ? "idle" : "busy"));
        break;
      end
      @(tick);
    end
    for (int d = 0; d < ENDPOINTS; d++) begin
      tx_drop_expected = tx_drop_expected + tx_queue[d].size();
      tx_queue[d].delete();
    end
  endtask

  task automatic wait_rx_idle(input int limit);
    longint start;
    start = now;
    while (!(fabric_size() == 0 && rx_model.held_total() == 0 && !mgmt_busy && now > rx_last_edge + 20)) begin
      if (now - start > limit) begin
        fail($sformatf("receive side not drained: %0d in the fabric, %0d held at the receiver, %0d request outstanding",
                       fabric_size(), rx_model.held_total(), mgmt_busy));
        break;
      end
      @(tick);
    end
  endtask

  task automatic wait_delivered(input int id, input int limit);
    longint start;
    start = now;
    while (sent[id].state != F_DELIVERED) begin
      if (now - start > limit) begin
        fail($sformatf("flit %0d not delivered within %0d cycles", id, limit));
        break;
      end
      @(tick);
    end
  endtask

  task automatic quiet(input int n);
    tx_on      = 1'b0;
    sources_on = 1'b0;
    wait_drained(4000);
    cycles(n);
  endtask

  // Each source of the group holds depth - 1 flits behind its head, and the
  // heads arrive on consecutive edges. A picked source restarts at age 0, so
  // once every source has left once the drain must take them in strict
  // rotation, one per cycle, until the first of them runs out.
  task automatic drain_rotation(input int group [$], input int depth);
    int     ids   [$];
    int     heads [$];
    int     count [int];
    bit     seen  [int];
    int     first;
    int     last;
    longint start;
    string  order;

    foreach (group[i]) begin
      int        s;
      bit [15:0] e;
      s = group[i];
      e = source_next[s];
      for (int j = 1; j < depth; j++) begin
        ids.push_back(inject(s, e + 16'(j), restart_bit(s, e + 16'(j)), source_epoch[s], (i * depth + j) % PLANES, 3));
      end
    end
    start = now;
    foreach (ids[i]) begin
      while (sent[ids[i]].t_xbar == NEVER && now - start < 300) @(tick);
    end
    if (now - start >= 300) fail("bench: flits of a rotation group did not arrive");
    cycles(4);

    order_source.delete();
    order_edge.delete();
    order_on = 1'b1;
    foreach (group[i]) begin
      int s;
      s = group[i];
      heads.push_back(inject(s, source_next[s], restart_bit(s, source_next[s]), source_epoch[s], 0, 3));
      source_next[s] = source_next[s] + 16'(depth);
    end
    foreach (heads[i]) wait_delivered(heads[i], 300);
    foreach (ids[i]) wait_delivered(ids[i], 300);
    order_on = 1'b0;

    // from the delivery at which the last source of the group first leaves
    // to the one at which the first source runs out
    first = -1;
    last  = order_source.size() - 1;
    foreach (order_source[i]) begin
      int s;
      s       = order_source[i];
      seen[s] = 1'b1;
      count[s] = count.exists(s) ? count[s] + 1 : 1;
      if (first < 0 && seen.num() == group.size()) first = i;
      if (count[s] == depth && i < last) last = i;
      order = {order, $sformatf(" %0d", s)};
    end
    if (first < 0) begin
      fail($sformatf("drain rotation: not every source of the group delivered (order%s)", order));
      return;
    end
    for (int i = first; i + group.size() - 1 <= last; i++) begin
      bit distinct [int];
      for (int j = 0; j < group.size(); j++) distinct[order_source[i + j]] = 1'b1;
      if (distinct.num() != group.size()) begin
        fail($sformatf("drain of %0d sources that stay ready not in strict rotation from delivery %0d (order%s)",
                       group.size(), i, order));
        break;
      end
    end
    for (int i = first + 1; i <= last; i++) begin
      if (order_edge[i] != order_edge[i - 1] + 1) begin
        fail($sformatf("drain idle %0d cycles while %0d sources were ready (order%s)",
                       order_edge[i] - order_edge[i - 1] - 1, group.size(), order));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Bring-up and closing checks, common to every run
  // ==========================================================================
  task automatic bring_up();
    reset_hold = 8;
    cycles(2);
    while (phase < 2) begin
      @(tick);
      if (now > 400) fail("initialisation did not end");
    end
    cycles(20);
    if (ready_seen) fail("mac_tx_ready high before ENDPOINT was written");
    write_reg(REG_ENDPOINT, 64'(OWN_EP));
    begin
      longint start;
      start = now;
      while (!ready_seen) begin
        @(tick);
        if (now - start > 60) fail("mac_tx_ready did not rise after ENDPOINT was written");
      end
    end
    while (phase < 3) @(tick);
  endtask

  task automatic check_counters(input bit [7:0] failed_exp, input int reroutes_exp);
    bit [63:0] v;
    read_reg(REG_STATUS, v);
    if (v[0] != 1'b1 || v[1] != 1'b0 || v[15:8] != failed_exp || v[23:16] != link_down || v[31:24] != 0) begin
      fail($sformatf("STATUS %h, expected done, no pass, failed %h, link-down %h, no clear waiting",
                     v, failed_exp, link_down));
    end
    expect_reg(REG_TX_DROP,      64'(tx_drop_expected),    "TX_DROP");
    expect_reg(REG_RX_DUPLICATE, 64'(rx_model.duplicates), "RX_DUPLICATE");
    expect_reg(REG_RX_STALE,     64'(rx_model.stale),      "RX_STALE");
    expect_reg(REG_RX_WINDOW,    64'(rx_model.window),     "RX_WINDOW");
    expect_reg(REG_RX_MGMT_DROP, 64'(mgmt_drop_expected),  "RX_MGMT_DROP");
    expect_reg(REG_RX_LOST,      64'(rx_model.lost),       "RX_LOST");
    expect_reg(REG_RELEASES,     64'(rx_model.releases),   "RELEASES");
    expect_reg(REG_REROUTES,     64'(reroutes_exp),   "REROUTES");
  endtask

  // EG_CREDIT[p] against what the core holds while the request is served
  task automatic check_egress_credit(input int p);
    bit [63:0] v;
    longint    lo;
    longint    hi;
    read_reg(reg_eg_credit(p), v);
    lo = NEVER;
    hi = 0;
    if (mgmt_response_edge - mgmt_request_edge > 50) fail("bench: EG_CREDIT read took too long to judge");
    for (longint t = mgmt_request_edge - LAG; t <= mgmt_response_edge; t++) begin
      if (outstanding_ring[p][t % 64] < lo) lo = outstanding_ring[p][t % 64];
      if (outstanding_ring[p][t % 64] > hi) hi = outstanding_ring[p][t % 64];
    end
    if (fail_state(p, now) != 0) begin
      lo = 0;
      hi = 0;
    end
    if (longint'(v) > pool - lo || longint'(v) < pool - hi - 6) begin
      fail($sformatf("EG_CREDIT[%0d] reads %0d, the core holds %0d to %0d of a pool of %0d", p, v, lo, hi, pool));
    end
  endtask

  // LAT_SUM, LAT_COUNT and LAT_MAX of plane p against the arrivals, read
  // while no data flit is in the fabric. The block samples the latency a
  // few cycles after the bench, so every flit may carry the same offset.
  task automatic read_latency(input int p, output bit [31:0] sum, output bit [31:0] count, output bit [31:0] most);
    bit [63:0] v;
    bit [31:0] excess;
    int        offset;
    if (fabric_size() != 0) fail("bench: latency counters read while data flits are in the fabric");
    read_reg(reg_lat_count(p), v);
    count = v[31:0];
    read_reg(reg_lat_sum(p), v);
    sum = v[31:0];
    read_reg(reg_lat_max(p), v);
    most = v[31:0];
    if (count != 32'(latency_count[p])) fail($sformatf("LAT_COUNT[%0d] reads %0d, %0d data flits arrived", p, count, latency_count[p]));
    excess = sum - latency_sum[p];
    offset = int'(signed'(most - latency_max[p]));
    if (offset < -3 || offset > 3 || excess != 32'(offset * latency_count[p])) begin
      fail($sformatf("plane %0d latency sum %0d max %0d, arrivals give %0d and %0d", p, sum, most, latency_sum[p], latency_max[p]));
    end
  endtask

  // CONTEXT[s] against the receive model. Release counts are compared for
  // sources without an at-once release, whose count the map leaves open.
  // With idle_sweep set the block has been idle for a whole sweep, so the
  // visit count and the gap bit are zero and a synchronised source shows its
  // E[s].
  task automatic check_context(input int s, input bit idle_sweep);
    bit [63:0] v;
    read_reg(reg_context(s), v);
    if (rx_model.instant_releases[s] == 0 && v[39:24] != 16'(rx_model.sweeper_releases[s])) begin
      fail($sformatf("CONTEXT[%0d] counts %0d releases, expected %0d", s, v[39:24], rx_model.sweeper_releases[s]));
    end
    if (v[63:41] != 0) fail($sformatf("CONTEXT[%0d] reads %h, bits 63:41 are not 0", s, v));
    if (idle_sweep) begin
      if (v[23:16] != 0) fail($sformatf("CONTEXT[%0d] counts %0d visits with no flit held", s, v[23:16]));
      if (v[40]) fail($sformatf("CONTEXT[%0d] shows a gap at the last visit with no flit held", s));
      if (rx_model.synced[s] && v[15:0] != rx_model.expected[s]) begin
        fail($sformatf("CONTEXT[%0d] holds expected sequence %0d, E is %0d", s, v[15:0], rx_model.expected[s]));
      end
    end
  endtask

  // The count is read twice, one sweep apart, so that every listed source
  // has been visited and written back between the reads
  task automatic check_contexts();
    int list [$];
    for (int s = 0; s < ENDPOINTS; s += 19) list.push_back(s);
    list.push_back(ENDPOINTS - 1);
    for (int s = 0; s < ENDPOINTS && list.size() < 12; s++) begin
      if (rx_model.sweeper_releases[s] > 0 && s % 19 != 0 && s != ENDPOINTS - 1) list.push_back(s);
    end
    foreach (list[i]) check_context(list[i], 1'b0);
    cycles(SWEEP + 8);
    foreach (list[i]) check_context(list[i], 1'b1);
  endtask

  task automatic wrap_up(input bit [7:0] failed_exp, input int reroutes_exp);
    quiet(10);
    for (int p = 0; p < PLANES; p++) begin
      return_delay_min[p] = 2;
      return_delay_max[p] = 4;
    end
    cycles(80);
    check_counters(failed_exp, reroutes_exp);
    for (int p = 0; p < PLANES; p++) begin
      cycles(8);
      check_egress_credit(p);
    end
    check_contexts();
    cycles(60);
    info($sformatf("%0d flits to the core, %0d from the core, %0d to the MAC", egress_count, arrival_count, delivered_count));
    for (int p = 0; p < PLANES; p++) begin
      if (in_credit[p] != 48) fail($sformatf("plane %0d: %0d ingress credits back at the end, expected 48", p, in_credit[p]));
      if (outstanding(p) != 0 && !hold_returns[p]) fail($sformatf("plane %0d: %0d egress credits not returned", p, outstanding(p)));
    end
    foreach (sent[id]) begin
      if (sent[id].state == F_ACCEPT || sent[id].state == F_EITHER) begin
        fail($sformatf("source %0d sequence %0d accepted but never delivered", source_of(sent[id].data), seq_of(sent[id].data)));
      end
    end
  endtask

  function automatic void window_report();
    info($sformatf("window of %0d cycles: %0d flits to the core, %0d from the core, %0d to the MAC, ingress idle %0d cycles",
                   window_to - window_from, window_egress, window_in, window_rx, window_starved));
    info($sformatf("%0d window cycles without a flit to the MAC while a head had waited 16 cycles", window_missed));
  endfunction

  function automatic string gbps(int flits, longint span);
    real r;
    r = real'(flits) / real'(span) * 512.0 * 1.0625;
    return $sformatf("%.1f", r);
  endfunction

  // ==========================================================================
  // Traffic set-up
  // ==========================================================================
  function automatic void defaults();
    for (int p = 0; p < PLANES; p++) begin
      fabric_delay_min[p] = 3 + 2 * p;
      fabric_delay_max[p] = 9 + 2 * p;
      return_delay_min[p]     = 10;
      return_delay_max[p]     = 30;
      hold_returns[p]   = 1'b0;
      return_budget[p] = 0;
    end
    for (int s = 0; s < ENDPOINTS; s++) begin
      source_on[s]    = 1'b0;
      source_left[s]  = -1;
      source_rate[s]  = 100;
      source_plane[s] = -1;
      source_restart(s);
    end
    spray_planes     = 8'hFF;
    sends_per_cycle  = 2;
    backlog_limit    = 48;
    tx_rate          = 100;
    tx_mgmt_permil   = 0;
    tx_latency_bound = 200;
  endfunction

  function automatic void use_sources(int first, int count);
    for (int s = first; s < first + count; s++) source_on[s % ENDPOINTS] = 1'b1;
  endfunction

  function automatic void use_destinations(int first, int count);
    tx_dests.delete();
    for (int d = first; d < first + count; d++) tx_dests.push_back(d % ENDPOINTS);
  endfunction

  // WRR proportions of one destination against its entry
  function automatic void check_shares(int d);
    int total;
    int wsum;
    int wmax;
    total = 0;
    wsum  = 0;
    wmax  = 0;
    for (int p = 0; p < PLANES; p++) begin
      total = total + plane_use[d][p];
      if (tx_model.live(d, p)) begin
        wsum = wsum + tx_model.weight(d, p);
        if (tx_model.weight(d, p) > wmax) wmax = tx_model.weight(d, p);
      end
    end
    if (wsum == 0 || total < 2 * wsum) return;
    for (int p = 0; p < PLANES; p++) begin
      real share;
      share = tx_model.live(d, p) ? real'(total) * real'(tx_model.weight(d, p)) / real'(wsum) : 0.0;
      if (real'(plane_use[d][p]) > share + real'(wmax) + 1.0 || real'(plane_use[d][p]) < share - real'(wmax) - 1.0) begin
        fail($sformatf("destination %0d sent %0d of %0d flits on plane %0d, weights give %.1f", d, plane_use[d][p], total, p, share));
      end
    end
  endfunction

  function automatic void clear_shares();
    for (int d = 0; d < ENDPOINTS; d++) for (int p = 0; p < PLANES; p++) plane_use[d][p] = 0;
  endfunction

  // ==========================================================================
  // Run 1: sustained workload
  // ==========================================================================
  task automatic run_workload();
    realtime power_from_ns;
    realtime power_to_ns;
    watchdog = 9000;
    bring_up();
    use_sources(0, 96);
    source_on[OWN_EP] = 1'b0;
    for (int p = 0; p < PLANES; p++) begin
      fabric_delay_min[p] = 4 + p;
      fabric_delay_max[p] = 8 + p;
    end
    use_destinations(0, 128);
    tx_mgmt_permil = 4;
    for (int i = 0; i < 4; i++) tx_forced.push_back(mac_flit(rng.below(128), KIND_RESERVED));
    tx_on         = 1'b1;
    sources_on    = 1'b1;
    tx_latency_on = 1'b1;
    cycles(400);
    tx_mgmt_permil = 0;

    // A receive stall just ahead of the window leaves a backlog of ready
    // heads, so flits that the planes reorder do not idle the drain.
    window_from = now + 100;
    window_to   = window_from + 2048;
    stall_from  = window_from - 50;
    stall_to    = window_from - 10;

    // The throughput window is also the one for power, so its bounds are
    // printed in simulation time, each at the step that opens its cycle
    until_edge(window_from);
    power_from_ns = $realtime;
    until_edge(window_to);
    power_to_ns = $realtime;
    until_edge(window_to + 1);
    tx_latency_on = 1'b0;
    wrap_up(8'h00, 0);

    // back-to-back arrivals on each plane
    for (int p = 0; p < PLANES; p++) begin
      int burst [$];
      source_midstream(100 + p, 16'(500 * p));
      for (int i = 0; i < 4; i++) burst.push_back(send_next(100 + p, p, 3));
      foreach (burst[i]) wait_delivered(burst[i], 200);
    end

    for (int p = 0; p < PLANES; p++) begin
      bit [31:0] sum;
      bit [31:0] count;
      bit [31:0] most;
      read_latency(p, sum, count, most);
      expect_reg(reg_timeouts(p), 64'd0, "TIMEOUTS");
    end
    window_report();
    $display("FIGURE egress_gbps %s", gbps(window_egress, window_to - window_from));
    $display("FIGURE rx_gbps %s", gbps(window_rx, window_to - window_from));
    $display("FIGURE tx_to_egress_cycles %0d", tx_latency_max);
    $display("FIGURE power_from_ns %0d", longint'($floor(power_from_ns)));
    $display("FIGURE power_to_ns %0d", longint'($floor(power_to_ns)));
  endtask

  // ==========================================================================
  // Run 2: burst to one destination
  // ==========================================================================
  task automatic run_same_dest();
    watchdog = 6000;
    bring_up();
    write_reg(reg_spray(9), spray_entries[0]);
    use_sources(60, 8);
    for (int s = 60; s < 68; s++) source_rate[s] = 30;
    use_destinations(20, 12);
    sources_on = 1'b1;
    tx_on      = 1'b1;
    cycles(100);
    tx_on    = 1'b0;
    gap_on   = 1'b1;
    gap_dest = 9;
    for (int i = 0; i < 300; i++) tx_forced.push_back(mac_flit(9, KIND_DATA));
    for (int i = 0; i < 200; i++) begin
      int d;
      d = (i % 7 == 2 || i % 5 == 4) ? 10 : 9;
      tx_forced.push_back(mac_flit(d, (i % 23 == 11) ? KIND_REQUEST : KIND_DATA));
    end
    for (int i = 0; i < 100; i++) tx_forced.push_back(mac_flit((i % 3 == 0) ? 9 : 20 + i % 12, KIND_DATA));
    while (tx_forced.size() > 0) @(tick);
    cycles(40);
    check_shares(9);
    check_shares(10);
    tx_on = 1'b1;
    cycles(100);
    wrap_up(8'h00, 0);
    if (gap_pairs < 299) fail($sformatf("only %0d back-to-back pairs to destination 9 measured", gap_pairs));
    $display("FIGURE same_dest_gap_cycles %0d", gap_max);
  endtask

  // ==========================================================================
  // Run 3: link-down of one plane in mid-traffic
  // ==========================================================================
  // Telemetry of every plane, read with the remote sources paused so that
  // the three counters of a plane belong to one set of arrivals
  task automatic latency_figures(input string phase);
    sources_on = 1'b0;
    while (fabric_size() != 0) begin
      if (now > watchdog - 100) fail("bench: fabric not empty for the latency reads");
      @(tick);
    end
    cycles(12);
    for (int p = 0; p < PLANES; p++) begin
      bit [31:0] sum;
      bit [31:0] count;
      bit [31:0] most;
      read_latency(p, sum, count, most);
      $display("FIGURE plane_latency_%s_p%0d_sum %0d", phase, p, sum);
      $display("FIGURE plane_latency_%s_p%0d_count %0d", phase, p, count);
      $display("FIGURE plane_latency_%s_p%0d_max %0d", phase, p, most);
    end
    sources_on = 1'b1;
  endtask

  task automatic run_plane_fail();
    bit [63:0] v;
    bit [63:0] swap;
    longint    down;
    longint    full_edge;
    longint    reroute;
    longint    swap_cycles;
    longint    idle_cycles;
    longint    credit_cycles;
    bit [63:0] custom;
    watchdog = 9000 + 330 * SWEEP;
    bring_up();
    write_reg(REG_RELEASE, 64'h0101);
    use_sources(0, 24);
    source_on[OWN_EP % 24] = 1'b0;
    use_destinations(30, 40);
    tx_on      = 1'b1;
    sources_on = 1'b1;

    // the core keeps every credit of plane 5 until after its clear
    hold_returns[5] = 1'b1;
    cycles(500);

    // telemetry before the failure, after the last data flit on plane 5
    spray_planes = 8'hDF;
    latency_figures("before");

    // six flits that will be lost on plane 5
    for (int s = 0; s < 6; s++) begin
      if (window_open(s + 1) && source_on[s + 1]) void'(send_next(s + 1, 5, 40));
    end
    cycles(10);
    while (outstanding(5) < pool) begin
      if (now > 3000) fail("bench: the pool of plane 5 is not out");
      @(tick);
    end

    // Eight credits of plane 5 come back and the link goes down three edges
    // after the first, so that flits picked for plane 5 are still on their
    // way to the egress
    return_budget[5] = 8;
    while (die_credit[5] == 1'b0) begin
      if (now > 3100) fail("bench: no credit of plane 5 returned");
      @(tick);
    end
    cycles(3);
    link_down[5]   = 1'b1;
    reroute_watch  = 1'b1;
    reroute_tx_max = 0;
    cycles(1);
    down = link_down_edge[5];

    read_reg(reg_eg_credit(5), v);
    if (v != 64'(pool)) fail($sformatf("EG_CREDIT[5] reads %0d after link-down, expected the pool of %0d", v, pool));
    full_edge = mgmt_response_edge;
    read_reg(REG_STATUS, v);
    if (v[15:8] != 8'h20 || v[23:16] != 8'h20) fail($sformatf("STATUS %h after link-down of plane 5", v));
    if (now < down + 100 && !v[1]) fail("STATUS shows no reroute pass 100 cycles into the failure");
    custom = spray_entries[3];
    spray_write(50, custom);
    read_reg(REG_STATUS, v);
    if (v[1]) fail("SPRAY write during the pass answered while the pass still runs");
    wait_pass_done(down + 1500);
    reroute_watch = 1'b0;
    read_reg(REG_SWAP_TIME, swap);
    expect_reg(REG_REROUTES, 64'd1, "REROUTES after one failure");
    read_reg(REG_FAIL_TIME, v);
    if (v[31:0] < time_at(down) || v[31:0] > time_at(down + 4)) fail($sformatf("FAIL_TIME %0d, link-down at %0d", v, time_at(down)));
    if (time_at(mgmt_response_edge) < swap[31:0]) fail("SPRAY write during the pass answered before the swap");
    expect_reg(reg_spray(50), custom, "SPRAY[50] written during the pass");
    read_reg(reg_spray(51), v);
    if (!entry_without(v, SPRAY_RESET, 8'h20)) fail($sformatf("SPRAY[51] reads %h after the reroute", v));

    // Plane 5 idle, table swapped and credits back, each within 300 cycles
    // of the link-down. The credits are known to be back by the response
    // to the EG_CREDIT read issued on the edge after it.
    swap_cycles   = longint'(swap[31:0] - time_at(down));
    idle_cycles   = (last_egress[5] >= down) ? last_egress[5] - down : 0;
    credit_cycles = full_edge - down;
    info($sformatf("swap %0d, last flit on plane 5 %0d, credits full %0d cycles after link-down",
                   swap_cycles, idle_cycles, credit_cycles));
    info($sformatf("longest MAC to egress delay of the pass %0d cycles, %0d cycles after link-down",
                   reroute_tx_max, reroute_tx_edge - down));
    if (swap_cycles < 2 || swap_cycles > 300) fail($sformatf("table swapped %0d cycles after link-down, bound 300", swap_cycles));
    if (idle_cycles > 6) fail($sformatf("flit on plane 5 %0d cycles after link-down, none from cycle 7 on", idle_cycles));
    if (credit_cycles > 300) fail($sformatf("credits of plane 5 back %0d cycles after link-down, bound 300", credit_cycles));
    reroute = swap_cycles;
    if (idle_cycles > reroute) reroute = idle_cycles;
    if (credit_cycles > reroute) reroute = credit_cycles;
    cycles(1300);

    // telemetry after the failure, with plane 5 still failed
    latency_figures("after");

    // the clear waits for every written-off credit
    link_down[5] = 1'b0;
    cycles(5);
    write_reg(REG_FAILED, 64'h20);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 8'h20 || v[31:24] != 8'h20) fail($sformatf("STATUS %h while the clear of plane 5 waits for %0d credits", v, outstanding(5)));
    return_budget[5] = int'(outstanding(5)) - 1;
    while (return_budget[5] > 0) @(tick);
    cycles(4);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 8'h20 || v[31:24] != 8'h20) fail($sformatf("STATUS %h with one written-off credit of plane 5 left", v));
    hold_returns[5] = 1'b0;
    while (return_due[5].size() > 0) @(tick);
    clear_from[5] = now;
    clear_sure[5] = now + 12;
    cycles(20);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0 || v[31:24] != 0) fail($sformatf("STATUS %h after the last credit of plane 5 returned", v));

    // Destination 50 is live on plane 5 again, so new flits use it once the
    // clear has taken effect. The pool is read back after they return.
    tx_on = 1'b0;
    cycles(20);
    while (outstanding(5) > 0) begin
      if (now > clear_from[5] + 3000) fail("bench: flits on plane 5 not returned after the clear");
      @(tick);
    end
    expect_reg(reg_eg_credit(5), 64'(pool), "EG_CREDIT[5] after the clear");
    two_planes_after_failure();
    stamp_ordered_stalls();
    ancient_stamp_stalls();
    tied_stamp_stalls();
    heads_lost_ahead();
    wrap_up(8'h40, 10);
    $display("FIGURE reroute_cycles %0d", reroute);
    $display("FIGURE tx_to_egress_reroute_cycles %0d", reroute_tx_max);
  endtask

  // RELEASE is 0x0404, so the post-failure setting plays no part and the MAC
  // is always ready. Forty sources from 64 up each send flit 0 on plane 6,
  // where it is still in flight when the plane fails, and flits 1 to 3 on
  // plane 0. Forty-eight of those take every ingress credit of plane 0 and
  // wait for their lost heads. Source 1 sends flit 0 on plane 0 behind them
  // and flit 1 on plane 3. Only the forty lost heads leave gaps that will
  // never fill, so those gaps must be released and their flits delivered,
  // while source 1 keeps its gap until flit 0 gets through. Management
  // requests take plane 2 meanwhile, since plane 0 is blocked.
  task automatic heads_lost_ahead();
    localparam int FIRST = 64;
    localparam int COUNT = 40;
    localparam int S     = 1;
    localparam int LIMIT = 24 * SWEEP;
    int        tails [$];
    int        gap   [2];
    bit [63:0] stale;
    bit [63:0] lost;
    bit [63:0] v;
    longint    start;
    int        waiting;
    sources_on = 1'b0;
    wait_rx_idle(1000);
    trial_name = "heads lost ahead of a held plane";
    write_reg(REG_RELEASE, 64'h0404);
    read_reg(REG_RX_STALE, stale);
    read_reg(REG_RX_LOST, lost);
    mgmt_plane = 2;
    start      = now + 4;
    for (int s = FIRST; s < FIRST + COUNT; s++) begin
      source_restart(s);
      void'(inject_at(s, 16'd0, 1'b1, source_epoch[s], 6, start + 400));
      for (int q = 1; q < 4; q++) tails.push_back(inject_at(s, 16'(q), 1'b1, source_epoch[s], 0, start));
      source_next[s] = 16'd4;
    end
    source_restart(S);
    gap[0]         = inject_at(S, 16'd0, 1'b1, source_epoch[S], 0, start);
    gap[1]         = inject_at(S, 16'd1, 1'b1, source_epoch[S], 3, start + 70);
    source_next[S] = 16'd2;
    until_edge(start + 100);
    link_down[6] = 1'b1;
    cycles(1);
    if (in_credit[0] != 0 || sent[gap[1]].t_xbar == NEVER) begin
      fail($sformatf("bench: %0d ingress credits of plane 0 left at the failure of plane 6, so flit 0 of source %0d was not kept out", in_credit[0], S));
    end

    // the forty gaps are released and source 1's head gets through
    do begin
      @(tick);
      waiting = 0;
      foreach (tails[i]) if (sent[tails[i]].state != F_DELIVERED) waiting++;
      if (sent[gap[0]].state == F_FABRIC || sent[gap[0]].state == F_ACCEPT || sent[gap[0]].state == F_EITHER) waiting++;
    end while (waiting > 0 && now < start + LIMIT);
    if (sent[gap[0]].state == F_DROP || sent[gap[0]].state == F_LATE) begin
      fail($sformatf("flit 0 of source %0d not delivered: it waited on plane 0 behind flits that held every ingress credit for heads lost on plane 6", S));
    end
    if (waiting > 0) begin
      fail($sformatf("%0d flits of source %0d and of the %0d sources whose heads were lost on plane 6 not delivered within %0d cycles",
                     waiting, S, COUNT, LIMIT));
    end
    wait_delivered(gap[1], 200);
    if (sent[gap[0]].state == F_DELIVERED && sent[gap[1]].t_rx <= sent[gap[0]].t_rx) fail($sformatf("flit 1 of source %0d delivered ahead of flit 0", S));
    wait_rx_idle(1000);
    mgmt_plane = 0;
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d, expected 0", v[31:0] - stale[31:0]));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'(COUNT)) fail($sformatf("RX_LOST grew by %0d, expected %0d for the heads lost on plane 6", v[31:0] - lost[31:0], COUNT));
    if (sent[gap[0]].state == F_DELIVERED) begin
      info($sformatf("heads lost ahead of a held plane: the last of the %0d sources delivered and flit 0 of source %0d %0d and %0d cycles after the failure",
                     COUNT, S, last_tail(tails) - link_down_edge[6], sent[gap[0]].t_rx - link_down_edge[6]));
    end
    trial_name = "";
  endtask

  function automatic longint last_tail(int ids [$]);
    longint last;
    last = 0;
    foreach (ids[i]) if (sent[ids[i]].t_rx != NEVER && sent[ids[i]].t_rx > last) last = sent[ids[i]].t_rx;
    return last;
  endfunction

  // RELEASE is 0x0404 and the MAC is always ready. Sources 80 to 95 each
  // send flit 0 on plane 5, where it is held up in the fabric, and flits 1
  // to 3 on plane 2, which take every ingress credit of plane 2. Flit 0 of
  // source 22 waits on plane 2 behind them, and its flit 1 comes early on
  // plane 3. Sources 64 to 79 then send flit 0 on plane 5 and flits 1 to 3
  // on plane 3, of which 47 are captured and take the rest of the credits
  // of plane 3. Plane 5 fails and loses the 32 heads. Every source sends
  // one flit a cycle, in the order above, so plane 2's last flit carries
  // the earlier stamp. Once both planes stall, its sources age until the
  // first of them are released, which frees it, while source 22 holds a
  // flit of plane 3 only and must keep its count. Flit 0 of source 22 must
  // be delivered ahead of flit 1, and RX_LOST must grow by exactly the 32
  // lost heads. Plane 5 is cleared afterwards, as in the first part of this
  // run.
  task automatic two_planes_after_failure();
    localparam int S     = 22;
    localparam int LIMIT = 28 * SWEEP;
    int        tails [$];
    int        gap   [2];
    bit [63:0] stale;
    bit [63:0] lost;
    bit [63:0] v;
    longint    start;
    longint    down;
    int        waiting;
    sources_on = 1'b0;
    wait_rx_idle(1000);
    trial_name = "two planes full after a plane failure";
    write_reg(REG_RELEASE, 64'h0404);
    read_reg(REG_RX_STALE, stale);
    read_reg(REG_RX_LOST, lost);
    start = now + 12;
    for (int s = 80; s < 96; s++) begin
      source_restart(s);
      void'(inject_at(s, 16'd0, 1'b1, source_epoch[s], 5, start + 400));
      source_next[s] = 16'd4;
    end
    for (int q = 1; q < 4; q++) begin
      cycles(1);
      for (int s = 80; s < 96; s++) tails.push_back(inject_at(s, 16'(q), 1'b1, source_epoch[s], 2, start));
    end
    cycles(1);
    source_restart(S);
    gap[0] = inject_at(S, 16'd0, 1'b1, source_epoch[S], 2, start);
    cycles(1);
    gap[1]         = inject_at(S, 16'd1, 1'b1, source_epoch[S], 3, start);
    source_next[S] = 16'd2;
    cycles(1);
    for (int s = 64; s < 80; s++) begin
      source_restart(s);
      void'(inject_at(s, 16'd0, 1'b1, source_epoch[s], 5, start + 400));
      source_next[s] = 16'd4;
    end
    for (int q = 1; q < 4; q++) begin
      cycles(1);
      for (int s = 64; s < 80; s++) tails.push_back(inject_at(s, 16'(q), 1'b1, source_epoch[s], 3, start + 80));
    end
    until_edge(start + 160);
    if (in_credit[2] != 0 || in_credit[3] != 0 || full_from[2] >= full_from[3] || !plane_older(2, 3) || plane_older(3, 2)
        || fabric[3].size() != 1 || sent[gap[1]].t_xbar == NEVER || sent[gap[0]].t_xbar != NEVER) begin
      fail($sformatf("bench: planes 2 and 3 not full in that order, nor stamped in it, with flit 0 of source %0d kept out (%0d and %0d credits left)",
                     S, in_credit[2], in_credit[3]));
    end
    link_down[5] = 1'b1;
    cycles(1);
    down = link_down_edge[5];

    do begin
      @(tick);
      waiting = 0;
      foreach (tails[i]) if (sent[tails[i]].state != F_DELIVERED) waiting++;
      if (sent[gap[0]].state == F_FABRIC || sent[gap[0]].state == F_ACCEPT || sent[gap[0]].state == F_EITHER) waiting++;
    end while (waiting > 0 && now < down + LIMIT);
    if (sent[gap[0]].state == F_DROP || sent[gap[0]].state == F_LATE) begin
      fail($sformatf("flit 0 of source %0d not delivered: it waited on plane 2 behind flits whose heads were lost on plane 5, and the source held a flit of the later full plane 3 only",
                     S));
    end
    if (waiting > 0) begin
      fail($sformatf("%0d flits of sources 64 to 95 and %0d not delivered within %0d cycles of the failure of plane 5", waiting, S, LIMIT));
    end
    wait_delivered(gap[1], 200);
    if (sent[gap[0]].state == F_DELIVERED && sent[gap[1]].t_rx <= sent[gap[0]].t_rx) fail($sformatf("flit 1 of source %0d delivered ahead of flit 0", S));
    wait_rx_idle(1000);
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d, expected 0", v[31:0] - stale[31:0]));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'd32) fail($sformatf("RX_LOST grew by %0d, expected 32 for the heads lost on plane 5", v[31:0] - lost[31:0]));
    if (sent[gap[0]].state == F_DELIVERED) begin
      info($sformatf("two planes full after a failure: flit 0 of source %0d delivered %0d cycles and the last of the 96 held flits %0d cycles after the failure",
                     S, sent[gap[0]].t_rx - down, last_tail(tails) - down));
    end

    // clear plane 5 again
    wait_pass_done(now + 1500);
    link_down[5] = 1'b0;
    cycles(5);
    write_reg(REG_FAILED, 64'h20);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0 || v[31:24] != 0) fail($sformatf("STATUS %h after clearing plane 5 with no credit out", v));
    write_reg(REG_RELEASE, 64'h0101);
    trial_name = "";
  endtask

  // RELEASE is 0x0404 and the MAC is always ready. Sources 80 to 95 send
  // flit 0 on plane down, where it is held up until the plane fails, and
  // flits 1 to 3 on plane slow. Flit 0 of source s follows them there and
  // its flit 1 goes on plane fast. Sources 64 to 79 then send flit 0 on
  // plane down and flits 1 to 3 on plane fast. Every source sends one flit
  // a cycle. The transit of plane slow is longer by skew cycles, so plane
  // fast fills first although its last flit entered the core later. Plane
  // down fails and loses the 32 heads, and both full planes stall. Plane
  // slow's last flit carries the earlier stamp, so plane fast passes over
  // sources 80 to 95, which age and free plane slow once released, while
  // source s holds a flit of plane fast only and must keep its count until
  // its flit 0 arrives. Every flit but the lost heads must be delivered in
  // order, with nothing stale and RX_LOST grown by exactly 32.
  task automatic stamp_ordered_stall(input int slow, input int fast, input int down, input int skew, input int s);
    localparam int TRANSIT = 60;
    localparam int LIMIT   = 32 * SWEEP;
    int        tails [$];
    int        gap   [2];
    bit [63:0] stale;
    bit [63:0] lost;
    bit [63:0] v;
    longint    cut;
    longint    down_edge;
    longint    filled [2];
    int        waiting;
    wait_rx_idle(1000);
    trial_name = $sformatf("planes %0d and %0d stalled, transits %0d cycles apart", slow, fast, skew);
    // requests on the lowest plane that stays open
    for (int p = PLANES - 1; p >= 0; p--) if (p != slow && p != fast && p != down) mgmt_plane = p;
    write_reg(REG_RELEASE, 64'h0404);
    read_reg(REG_RX_STALE, stale);
    read_reg(REG_RX_LOST, lost);
    cut = now + TRANSIT + skew + 160;

    // sources 80 to 95, source s, then sources 64 to 79
    for (int i = 80; i < 96; i++) begin
      source_restart(i);
      void'(inject_at(i, 16'd0, 1'b1, source_epoch[i], down, cut + 100));
      source_next[i] = 16'd4;
    end
    for (int q = 1; q < 4; q++) begin
      cycles(1);
      for (int i = 80; i < 96; i++) tails.push_back(inject_at(i, 16'(q), 1'b1, source_epoch[i], slow, now + TRANSIT + skew));
    end
    cycles(1);
    source_restart(s);
    gap[0] = inject_at(s, 16'd0, 1'b1, source_epoch[s], slow, now + TRANSIT + skew);
    cycles(1);
    gap[1]         = inject_at(s, 16'd1, 1'b1, source_epoch[s], fast, now + TRANSIT);
    source_next[s] = 16'd2;
    cycles(1);
    for (int i = 64; i < 80; i++) begin
      source_restart(i);
      void'(inject_at(i, 16'd0, 1'b1, source_epoch[i], down, cut + 100));
      source_next[i] = 16'd4;
    end
    for (int q = 1; q < 4; q++) begin
      cycles(1);
      for (int i = 64; i < 80; i++) tails.push_back(inject_at(i, 16'(q), 1'b1, source_epoch[i], fast, now + TRANSIT));
    end

    until_edge(cut);
    filled[0] = full_from[fast];
    filled[1] = full_from[slow];
    if (in_credit[slow] != 0 || in_credit[fast] != 0 || filled[0] >= filled[1] || fabric[fast].size() != 1
        || sent[gap[1]].t_xbar == NEVER || sent[gap[0]].t_xbar != NEVER) begin
      fail($sformatf("bench: plane %0d not full ahead of plane %0d with flit 0 of source %0d kept out (%0d and %0d credits left)",
                     fast, slow, s, in_credit[fast], in_credit[slow]));
    end
    if (!plane_older(slow, fast) || plane_older(fast, slow)) fail($sformatf("bench: plane %0d's last flit not stamped ahead of plane %0d's", slow, fast));
    link_down[down] = 1'b1;
    cycles(1);
    down_edge = link_down_edge[down];

    do begin
      @(tick);
      waiting = 0;
      foreach (tails[i]) if (sent[tails[i]].state != F_DELIVERED) waiting++;
      if (sent[gap[0]].state == F_FABRIC || sent[gap[0]].state == F_ACCEPT || sent[gap[0]].state == F_EITHER) waiting++;
    end while (waiting > 0 && now < down_edge + LIMIT);
    if (sent[gap[0]].state == F_DROP || sent[gap[0]].state == F_LATE) begin
      fail($sformatf("flit 0 of source %0d not delivered: it waited on plane %0d, whose last flit was stamped ahead of plane %0d's, and plane %0d filled first",
                     s, slow, fast, fast));
    end
    if (waiting > 0) begin
      fail($sformatf("%0d flits of sources 64 to 95 and %0d not delivered within %0d cycles of the failure of plane %0d", waiting, s, LIMIT, down));
    end
    wait_delivered(gap[1], 200);
    if (sent[gap[0]].state == F_DELIVERED && sent[gap[1]].t_rx <= sent[gap[0]].t_rx) fail($sformatf("flit 1 of source %0d delivered ahead of flit 0", s));
    wait_rx_idle(1000);
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d, expected 0", v[31:0] - stale[31:0]));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'd32) fail($sformatf("RX_LOST grew by %0d, expected 32 for the heads lost on plane %0d", v[31:0] - lost[31:0], down));
    if (sent[gap[0]].state == F_DELIVERED) begin
      info($sformatf("planes %0d and %0d full from edges %0d and %0d, plane %0d failed on edge %0d, flit 0 of source %0d delivered on edge %0d, the last held flit on edge %0d",
                     fast, slow, filled[0], filled[1], down, down_edge, s, sent[gap[0]].t_rx, last_tail(tails)));
    end

    // clear plane down again
    wait_pass_done(now + 1500);
    link_down[down] = 1'b0;
    cycles(5);
    write_reg(REG_FAILED, 64'(1) << down);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0 || v[31:24] != 0) fail($sformatf("STATUS %h after clearing plane %0d with no credit out", v, down));
    mgmt_plane = 0;
    trial_name = "";
  endtask

  // Planes 2 and 0 first, the older plane numbered above the later one,
  // then planes 3 and 5 the other way round with a shorter skew
  task automatic stamp_ordered_stalls();
    sources_on = 1'b0;
    stamp_ordered_stall(2, 0, 7, 232, 1);
    stamp_ordered_stall(3, 5, 1, 150, 40);
    write_reg(REG_RELEASE, 64'h0101);
  endtask

  // RELEASE is 0x0404 and the MAC is always ready. Sixteen sources first,
  // first + 8, ... first + 120 send flit 0 on plane down, where it is held
  // up until the plane fails, and flits 1 to 3 on plane older, which take
  // every ingress credit of it. Flit 0 of source s follows them there.
  // die_time then moves on by 0xC0000000, as after a long pause, before
  // source s sends flit 1 on plane later and sources 4, 12, ... 124 send
  // flit 0 on plane down and flits 1 to 3 on plane later. Plane later's last
  // stamp thus lies more than 2^31 after plane older's, which a 32-bit
  // compare alone would put ahead. The holders are spread over the whole
  // source range so that each round exercises other sources' counts.
  // Source s is numbered below every holder of plane later. Under a wrong
  // order it would then be released in the sweep in which plane later's
  // holders are, before any of them drains and ends plane later's stall.
  //
  // With PAUSE_FULL plane older fills before the pause, so its kept stamp
  // turns ancient while it is full. Otherwise its flits wait in the fabric
  // across the pause and bring an ancient stamp with them, after plane
  // later has filled (PAUSE_LAST), or interleaved with plane later's flits
  // so that plane later's last flit comes a cycle after plane older's
  // (PAUSE_MIXED). Either way plane older is the older: plane later passes
  // over plane older's holders, which are released and free plane older,
  // while source s must keep its count until its flit 0 arrives. Every
  // flit but the 32 lost heads must be delivered in order, with nothing
  // stale.
  localparam int PAUSE_FULL  = 0;
  localparam int PAUSE_LAST  = 1;
  localparam int PAUSE_MIXED = 2;

  task automatic ancient_stamp_stall(input int older, input int later, input int down, input int first, input int s, input int plan);
    localparam int        TRANSIT = 60;
    localparam int        LIMIT   = 32 * SWEEP;
    localparam bit [31:0] PAUSE   = 32'hC000_0000;
    int        tails [$];
    int        gap   [2];
    bit [63:0] stale;
    bit [63:0] lost;
    bit [63:0] v;
    bit [31:0] apart;
    longint    cut;
    longint    older_ready;
    longint    later_ready;
    longint    start;
    longint    down_edge;
    bit        order_ok;
    string     how;
    int        waiting;
    int        older_holders [$];
    int        later_holders [$];
    for (int i = 0; i < 16; i++) begin
      older_holders.push_back(first + 8 * i);
      later_holders.push_back(4 + 8 * i);
    end
    if (first == 4 || s % 8 == first || s >= 4) fail("bench: holders of the two planes and source s overlap");
    wait_rx_idle(1000);
    case (plan)
      PAUSE_FULL: how = "while full";
      PAUSE_LAST: how = "on arrival";
      default:    how = "on arrival, planes interleaved";
    endcase
    trial_name = $sformatf("plane %0d's stamp ancient %s, plane %0d stamped after the pause", older, how, later);
    for (int p = PLANES - 1; p >= 0; p--) if (p != older && p != later && p != down) mgmt_plane = p;
    write_reg(REG_RELEASE, 64'h0404);
    read_reg(REG_RX_STALE, stale);
    read_reg(REG_RX_LOST, lost);
    start       = now;
    older_ready = (plan == PAUSE_FULL) ? now + TRANSIT : now + 2 * TRANSIT + 200;
    later_ready = (plan == PAUSE_MIXED) ? older_ready + 1 : NEVER;
    cut         = now + 2 * TRANSIT + 400;

    // plane older's holders, then the head of source s
    foreach (older_holders[i]) begin
      int h;
      h = older_holders[i];
      source_restart(h);
      void'(inject_at(h, 16'd0, 1'b1, source_epoch[h], down, cut + 100));
      source_next[h] = 16'd4;
    end
    for (int q = 1; q < 4; q++) begin
      cycles(1);
      foreach (older_holders[i]) begin
        int h;
        h = older_holders[i];
        tails.push_back(inject_at(h, 16'(q), 1'b1, source_epoch[h], older, older_ready));
      end
    end
    cycles(1);
    source_restart(s);
    gap[0] = inject_at(s, 16'd0, 1'b1, source_epoch[s], older, older_ready);

    // the pause, after plane older has filled with PAUSE_FULL
    if (plan == PAUSE_FULL) begin
      while (in_credit[older] != 0 || fabric[older].size() != 1) begin
        if (now > start + TRANSIT + 200) fail($sformatf("bench: plane %0d not full before the pause", older));
        @(tick);
      end
      cycles(4);
    end
    cycles(1);
    step_die_time(PAUSE);
    cycles(1);

    // source s, then plane later's holders
    if (later_ready == NEVER) later_ready = now + TRANSIT;
    gap[1]         = inject_at(s, 16'd1, 1'b1, source_epoch[s], later, later_ready);
    source_next[s] = 16'd2;
    cycles(1);
    foreach (later_holders[i]) begin
      int h;
      h = later_holders[i];
      source_restart(h);
      void'(inject_at(h, 16'd0, 1'b1, source_epoch[h], down, cut + 100));
      source_next[h] = 16'd4;
    end
    for (int q = 1; q < 4; q++) begin
      cycles(1);
      foreach (later_holders[i]) begin
        int h;
        h = later_holders[i];
        tails.push_back(inject_at(h, 16'(q), 1'b1, source_epoch[h], later, later_ready));
      end
    end

    until_edge(cut);
    apart = last_stamp[later] - last_stamp[older];
    case (plan)
      PAUSE_FULL: order_ok = stamp_edge[older] + TRANSIT < stamp_edge[later];
      PAUSE_LAST: order_ok = stamp_edge[later] < stamp_edge[older];
      default:    order_ok = stamp_edge[older] < stamp_edge[later] && stamp_edge[later] < stamp_edge[older] + 8;
    endcase
    if (in_credit[older] != 0 || in_credit[later] != 0 || fabric[older].size() != 1 || fabric[later].size() != 1
        || sent[gap[1]].t_xbar == NEVER || sent[gap[0]].t_xbar != NEVER || !order_ok) begin
      fail($sformatf("bench: planes %0d and %0d not full as planned with flit 0 of source %0d kept out (%0d and %0d credits left, last flits on edges %0d and %0d)",
                     older, later, s, in_credit[older], in_credit[later], stamp_edge[older], stamp_edge[later]));
    end
    if (!stamp_ancient[older] || stamp_ancient[later] || !apart[31] || !plane_older(older, later) || plane_older(later, older)) begin
      fail($sformatf("bench: plane %0d's stamp not ancient and older than plane %0d's, %h later", older, later, apart));
    end
    link_down[down] = 1'b1;
    cycles(1);
    down_edge = link_down_edge[down];

    do begin
      @(tick);
      waiting = 0;
      foreach (tails[i]) if (sent[tails[i]].state != F_DELIVERED) waiting++;
      if (sent[gap[0]].state == F_FABRIC || sent[gap[0]].state == F_ACCEPT || sent[gap[0]].state == F_EITHER) waiting++;
    end while (waiting > 0 && now < down_edge + LIMIT);
    if (sent[gap[0]].state == F_DROP || sent[gap[0]].state == F_LATE) begin
      fail($sformatf("flit 0 of source %0d not delivered: it waited on plane %0d, whose ancient stamp makes it the older, while its flit 1 was held on plane %0d",
                     s, older, later));
    end
    if (waiting > 0) begin
      fail($sformatf("%0d flits of the 32 holders and source %0d not delivered within %0d cycles of the failure of plane %0d", waiting, s, LIMIT, down));
    end
    wait_delivered(gap[1], 200);
    if (sent[gap[0]].state == F_DELIVERED && sent[gap[1]].t_rx <= sent[gap[0]].t_rx) fail($sformatf("flit 1 of source %0d delivered ahead of flit 0", s));
    wait_rx_idle(1000);
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d, expected 0", v[31:0] - stale[31:0]));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'd32) fail($sformatf("RX_LOST grew by %0d, expected 32 for the heads lost on plane %0d", v[31:0] - lost[31:0], down));
    if (sent[gap[0]].state == F_DELIVERED) begin
      info($sformatf("plane %0d's stamp ancient, plane %0d's %h later, plane %0d failed on edge %0d, flit 0 of source %0d delivered on edge %0d, the last held flit on edge %0d",
                     older, later, apart, down, down_edge, s, sent[gap[0]].t_rx, last_tail(tails)));
    end

    // the block measured the latency across the pause
    if (plan != PAUSE_FULL) begin
      bit [31:0] sum;
      bit [31:0] count;
      bit [31:0] most;
      read_latency(older, sum, count, most);
      if (most < ANCIENT_AGE) fail($sformatf("LAT_MAX[%0d] reads %h after flits that waited across the pause", older, most));
    end

    // clear plane down again
    wait_pass_done(now + 1500);
    link_down[down] = 1'b0;
    cycles(5);
    write_reg(REG_FAILED, 64'(1) << down);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0 || v[31:24] != 0) fail($sformatf("STATUS %h after clearing plane %0d with no credit out", v, down));
    mgmt_plane = 0;
    trial_name = "";
  endtask

  // Plane older numbered below plane later, then above it, then below
  task automatic ancient_stamp_stalls();
    sources_on = 1'b0;
    ancient_stamp_stall(1, 4, 7, 0, 2, PAUSE_FULL);
    ancient_stamp_stall(3, 2, 5, 1, 3, PAUSE_LAST);
    ancient_stamp_stall(0, 6, 4, 7, 2, PAUSE_MIXED);
    write_reg(REG_RELEASE, 64'h0101);
  endtask

  // RELEASE is 0x0404 and the MAC is always ready. Sixteen holders of each
  // of two planes send flit 0 on plane down, where it is held up until the
  // plane fails, and flits 1 to 3 on their own plane. Both groups send each
  // flit number in the same cycle, so the last flits of the two planes
  // carry one stamp and each plane is older than the other. The lower
  // numbered plane has the longer transit, so its last flit is captured
  // later. Plane down fails and loses the 32 heads, and both full planes
  // stall. Neither plane keeps the count of the other's holders, so both
  // groups age from the same sweep and the holder numbered lowest, a holder
  // of plane lead, is released first. Were plane other alone the older,
  // plane lead's holders would keep their counts until plane other freed a
  // credit, and a holder of plane other would be released first. Every
  // flit but the lost heads must be delivered in order, with nothing stale.
  task automatic tied_stamp_stall(input int lead, input int other, input int down, input int lead_first, input int other_first);
    localparam int TRANSIT = 60;
    localparam int SKEW    = 24;
    localparam int LIMIT   = 32 * SWEEP;
    int        planes  [2];
    int        holders [2][$];
    int        tails   [$];
    bit [63:0] stale;
    bit [63:0] lost;
    bit [63:0] v;
    longint    ready   [2];
    longint    cut;
    longint    down_edge;
    int        lower;
    int        upper;
    int        first_id;
    int        waiting;
    planes = '{lead, other};
    for (int i = 0; i < 16; i++) begin
      holders[0].push_back(lead_first + 8 * i);
      holders[1].push_back(other_first + 8 * i);
    end
    if (lead_first >= other_first || lead_first % 8 == other_first % 8 || other_first >= 8) fail("bench: holders of plane lead not numbered lowest");
    lower = (lead < other) ? lead : other;
    upper = (lead < other) ? other : lead;
    wait_rx_idle(1000);
    trial_name = $sformatf("planes %0d and %0d stalled on one stamp, holders of plane %0d numbered lowest", lower, upper, lead);
    for (int p = PLANES - 1; p >= 0; p--) if (p != lead && p != other && p != down) mgmt_plane = p;
    write_reg(REG_RELEASE, 64'h0404);
    read_reg(REG_RX_STALE, stale);
    read_reg(REG_RX_LOST, lost);
    cut = now + TRANSIT + SKEW + 200;
    for (int k = 0; k < 2; k++) ready[k] = now + TRANSIT + ((planes[k] == lower) ? SKEW : 0);

    // heads on plane down, then each flit number of both groups in one cycle
    for (int k = 0; k < 2; k++) begin
      foreach (holders[k][i]) begin
        int h;
        h = holders[k][i];
        source_restart(h);
        void'(inject_at(h, 16'd0, 1'b1, source_epoch[h], down, cut + 100));
        source_next[h] = 16'd4;
      end
    end
    for (int q = 1; q < 4; q++) begin
      cycles(1);
      for (int k = 0; k < 2; k++) begin
        foreach (holders[k][i]) begin
          int h;
          h = holders[k][i];
          tails.push_back(inject_at(h, 16'(q), 1'b1, source_epoch[h], planes[k], ready[k]));
        end
      end
    end

    until_edge(cut);
    if (in_credit[lead] != 0 || in_credit[other] != 0 || fabric[lead].size() != 0 || fabric[other].size() != 0
        || stamp_edge[lower] <= stamp_edge[upper]) begin
      fail($sformatf("bench: planes %0d and %0d not full with plane %0d's last flit captured later (%0d and %0d credits left)",
                     lower, upper, lower, in_credit[lower], in_credit[upper]));
    end
    if (last_stamp[lead] != last_stamp[other] || stamp_ancient[lead] || stamp_ancient[other]
        || !plane_older(lead, other) || !plane_older(other, lead)) begin
      fail($sformatf("bench: last stamps of planes %0d and %0d are %h and %h, not one recent stamp", lead, other, last_stamp[lead], last_stamp[other]));
    end
    link_down[down] = 1'b1;
    cycles(1);
    down_edge = link_down_edge[down];

    do begin
      @(tick);
      waiting = 0;
      foreach (tails[i]) if (sent[tails[i]].state != F_DELIVERED) waiting++;
    end while (waiting > 0 && now < down_edge + LIMIT);
    if (waiting > 0) begin
      fail($sformatf("%0d flits of the 32 holders of planes %0d and %0d not delivered within %0d cycles of the failure of plane %0d",
                     waiting, lead, other, LIMIT, down));
    end

    // first holder to reach the MAC
    first_id = -1;
    foreach (tails[i]) begin
      if (sent[tails[i]].t_rx != NEVER && (first_id < 0 || sent[tails[i]].t_rx < sent[first_id].t_rx)) first_id = tails[i];
    end
    if (first_id >= 0 && source_of(sent[first_id].data) % 8 != lead_first) begin
      fail($sformatf("source %0d, a holder of plane %0d, released first: on one stamp plane %0d must pass over it as plane %0d passes over source %0d",
                     source_of(sent[first_id].data), other, lead, other, lead_first));
    end
    wait_rx_idle(1000);
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d, expected 0", v[31:0] - stale[31:0]));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'd32) fail($sformatf("RX_LOST grew by %0d, expected 32 for the heads lost on plane %0d", v[31:0] - lost[31:0], down));
    if (first_id >= 0) begin
      info($sformatf("planes %0d and %0d stamped %h, plane %0d failed on edge %0d, source %0d delivered first on edge %0d, the last held flit on edge %0d",
                     lower, upper, last_stamp[lower], down, down_edge, source_of(sent[first_id].data), sent[first_id].t_rx, last_tail(tails)));
    end

    // clear plane down again
    wait_pass_done(now + 1500);
    link_down[down] = 1'b0;
    cycles(5);
    write_reg(REG_FAILED, 64'(1) << down);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0 || v[31:24] != 0) fail($sformatf("STATUS %h after clearing plane %0d with no credit out", v, down));
    mgmt_plane = 0;
    trial_name = "";
  endtask


  // RELEASE is 0x0404 and the MAC is always ready. Sixteen holders of each
  // of planes lower and upper send flit 0 on plane late, where it waits
  // HOLD cycles in the fabric, and flits 1 to 3 on their own plane, plane
  // lower's holders three cycles ahead of plane upper's. die_time then
  // moves on by 0xC0000000, as after a long pause, and both planes' flits
  // cross the pause, so each plane's last flit brings an ancient stamp.
  // Neither plane is older, so each keeps the counts of the other's holders
  // through the stall and no head is released while it is still coming. A
  // design that took either plane as the older, by number or by the
  // stamps' 32-bit difference, would release its holders' heads about ten
  // sweeps after the planes filled and then drop them as stale. Every flit
  // must be delivered in order, with RX_LOST and RX_STALE unchanged.
  task automatic ancient_pair_hold(input int lower, input int upper, input int late, input int lower_first, input int upper_first);
    localparam int        TRANSIT = 60;
    localparam int        HOLD    = 16 * SWEEP;
    localparam int        LIMIT   = 4 * SWEEP;
    localparam bit [31:0] PAUSE   = 32'hC000_0000;
    int        planes  [2];
    int        holders [2][$];
    int        heads   [$];
    int        tails   [$];
    bit [63:0] stale;
    bit [63:0] lost;
    bit [63:0] v;
    longint    ready;
    longint    cut;
    longint    due;
    int        waiting;
    planes = '{lower, upper};
    for (int i = 0; i < 16; i++) begin
      holders[0].push_back(lower_first + 8 * i);
      holders[1].push_back(upper_first + 8 * i);
    end
    if (lower >= upper || lower_first % 8 == upper_first % 8) fail("bench: planes or holders of the ancient pair overlap");
    wait_rx_idle(1000);
    trial_name = $sformatf("planes %0d and %0d stalled on two ancient stamps", lower, upper);
    for (int p = PLANES - 1; p >= 0; p--) if (p != lower && p != upper && p != late) mgmt_plane = p;
    write_reg(REG_RELEASE, 64'h0404);
    read_reg(REG_RX_STALE, stale);
    read_reg(REG_RX_LOST, lost);
    ready = now + 2 * TRANSIT + 20;
    cut   = ready + 200;
    due   = cut + HOLD;

    // heads on plane late, then plane lower's flits ahead of plane upper's
    for (int k = 0; k < 2; k++) begin
      foreach (holders[k][i]) begin
        int h;
        h = holders[k][i];
        source_restart(h);
        heads.push_back(inject_at(h, 16'd0, 1'b1, source_epoch[h], late, due));
        source_next[h] = 16'd4;
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int q = 1; q < 4; q++) begin
        cycles(1);
        foreach (holders[k][i]) begin
          int h;
          h = holders[k][i];
          tails.push_back(inject_at(h, 16'(q), 1'b1, source_epoch[h], planes[k], ready));
        end
      end
    end

    // the pause, with every flit still in the fabric
    cycles(1);
    step_die_time(PAUSE);
    until_edge(cut);
    if (in_credit[lower] != 0 || in_credit[upper] != 0 || fabric[lower].size() != 0 || fabric[upper].size() != 0
        || fabric[late].size() != 32) begin
      fail($sformatf("bench: planes %0d and %0d not full with the 32 heads on plane %0d (%0d and %0d credits left)",
                     lower, upper, late, in_credit[lower], in_credit[upper]));
    end
    if (!stamp_ancient[lower] || !stamp_ancient[upper] || last_stamp[lower] == last_stamp[upper]
        || plane_older(lower, upper) || plane_older(upper, lower)) begin
      fail($sformatf("bench: stamps %h and %h of planes %0d and %0d not two distinct ancient stamps",
                     last_stamp[lower], last_stamp[upper], lower, upper));
    end

    // no holder flit reaches the MAC ahead of the heads
    while (now < due) begin
      @(tick);
      foreach (tails[i]) begin
        if (sent[tails[i]].state == F_DELIVERED) begin
          fail($sformatf("source %0d sequence %0d delivered %0d cycles after the planes filled, while its head still waited on plane %0d",
                         source_of(sent[tails[i]].data), seq_of(sent[tails[i]].data), now - cut, late));
          break;
        end
      end
    end

    do begin
      @(tick);
      waiting = 0;
      foreach (tails[i]) if (sent[tails[i]].state != F_DELIVERED) waiting++;
      foreach (heads[i]) if (sent[heads[i]].state != F_DELIVERED) waiting++;
    end while (waiting > 0 && now < due + LIMIT);
    if (waiting > 0) begin
      fail($sformatf("%0d flits of the 32 holders of planes %0d and %0d not delivered within %0d cycles of their heads' arrival",
                     waiting, lower, upper, LIMIT));
    end
    wait_rx_idle(1000);
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d, expected 0 with no head released", v[31:0] - stale[31:0]));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] != lost[31:0]) fail($sformatf("RX_LOST grew by %0d, expected 0 with no head released", v[31:0] - lost[31:0]));
    info($sformatf("planes %0d and %0d stamped %h and %h, both ancient, heads sent on through plane %0d from edge %0d, the last held flit delivered on edge %0d",
                   lower, upper, last_stamp[lower], last_stamp[upper], late, due, last_tail(tails)));
    mgmt_plane = 0;
    trial_name = "";
  endtask

  // One stamp with the holders of the upper plane numbered lowest, then of
  // the lower plane, then two ancient stamps
  task automatic tied_stamp_stalls();
    sources_on = 1'b0;
    tied_stamp_stall(4, 1, 7, 1, 3);
    tied_stamp_stall(2, 5, 3, 2, 6);
    ancient_pair_hold(1, 6, 3, 2, 7);
    write_reg(REG_RELEASE, 64'h0101);
  endtask

  // ==========================================================================
  // Run 4: credit timeout
  // ==========================================================================
  task automatic run_credit_timeout();
    bit [63:0] v;
    longint    stop_edge;
    longint    expire;
    int        timeouts_expected [PLANES];
    int        reroutes;
    watchdog = 16000;
    bring_up();
    write_reg(REG_CREDIT_TIMEOUT, 64'd0);
    use_sources(40, 12);
    for (int s = 40; s < 52; s++) source_rate[s] = 40;
    use_destinations(0, 32);
    tx_on      = 1'b1;
    sources_on = 1'b1;
    cycles(200);

    // no timeout while disabled
    hold_returns[2] = 1'b1;
    cycles(400);
    hold_returns[2] = 1'b0;
    cycles(100);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0) fail($sformatf("plane failed with CREDIT_TIMEOUT 0 (STATUS %h)", v));

    write_reg(REG_CREDIT_TIMEOUT, 64'd300);
    cycles(50);
    hold_returns[3] = 1'b1;
    cycles(1);
    stop_edge = last_return[3];

    // the count runs only while credits are out
    if (outstanding(3) == 0) begin
      while (last_egress[3] <= stop_edge) @(tick);
      stop_edge = last_egress[3];
    end
    expire = stop_edge + 300;
    info($sformatf("credits of plane 3 held, the timeout counts from edge %0d", stop_edge));
    plane_fails(3, expire - 6, expire + 20);
    until_edge(expire + 400);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 8'h08) fail($sformatf("STATUS %h, plane 3 should have timed out", v));
    read_reg(REG_FAIL_TIME, v);
    if (v[31:0] < time_at(expire - 6) || v[31:0] > time_at(expire + 8)) begin
      fail($sformatf("FAIL_TIME %0d, credits of plane 3 out without a return from %0d", v[31:0], time_at(stop_edge)));
    end
    info($sformatf("plane 3 failed %0d cycles after the timeout started", longint'(v[31:0]) - longint'(time_at(stop_edge))));
    for (int p = 0; p < PLANES; p++) expect_reg(reg_timeouts(p), (p == 3) ? 64'd1 : 64'd0, "TIMEOUTS");
    expect_reg(reg_eg_credit(3), 64'(pool), "EG_CREDIT[3] after the timeout");
    wait_pass_done(expire + 1500);
    expect_reg(REG_REROUTES, 64'd1, "REROUTES after the timeout");

    // stuck credits come back late
    hold_returns[3] = 1'b0;
    cycles(150);
    expect_reg(reg_eg_credit(3), 64'(pool), "EG_CREDIT[3] after late returns");
    cycles(200);

    // Every plane times out with its whole pool out, four planes at a time,
    // and each clear then waits for the last of 64 written-off credits
    write_reg(REG_FAILED, 64'h08);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0) fail($sformatf("STATUS %h after clearing plane 3 with its credits back", v));
    for (int p = 0; p < PLANES; p++) timeouts_expected[p] = (p == 3) ? 1 : 0;
    reroutes = 1;
    use_destinations(0, 4);
    for (int d = 0; d < 4; d++) spray_write(d, SPRAY_RESET);
    write_reg(reg_spray(MGMT_EP), SPRAY_RESET);
    write_reg(REG_CREDIT_TIMEOUT, 64'd800);
    for (int half = 0; half < 2; half++) begin
      bit [7:0] group;
      longint   first_send [PLANES];
      longint   start;
      longint   latest;
      bit       waiting;
      group = (half == 0) ? 8'h0F : 8'hF0;

      // all credits back, then the core keeps those of the group
      tx_on = 1'b0;
      start = now;
      do begin
        @(tick);
        waiting = !tx_idle();
        for (int p = 0; p < PLANES; p++) if (outstanding(p) != 0) waiting = 1'b1;
        if (now - start > 1000) begin
          fail("bench: egress credits not back before the timeouts");
          break;
        end
      end while (waiting);
      cycles(4);
      for (int p = 0; p < PLANES; p++) begin
        first_send[p] = NEVER;
        if (group[p]) hold_returns[p] = 1'b1;
        return_budget[p] = 0;
      end

      // each timer runs from the first flit on its plane, with no return
      start  = now;
      latest = 0;
      tx_on  = 1'b1;
      do begin
        @(tick);
        waiting = 1'b0;
        for (int p = 0; p < PLANES; p++) begin
          if (group[p] && first_send[p] == NEVER) begin
            if (last_egress[p] > start) begin
              first_send[p] = last_egress[p];
              plane_fails(p, first_send[p] + 800 - 8, first_send[p] + 800 + 20);
              if (first_send[p] > latest) latest = first_send[p];
            end else begin
              waiting = 1'b1;
            end
          end
        end
        if (now - start > 300) begin
          fail("bench: no flit on a plane of the timeout group");
          break;
        end
      end while (waiting);
      until_edge(latest + 800 + 40);
      for (int p = 0; p < PLANES; p++) begin
        if (group[p] && outstanding(p) != pool) fail($sformatf("bench: plane %0d timed out with %0d of %0d credits out", p, outstanding(p), pool));
      end
      read_reg(REG_STATUS, v);
      if (v[15:8] != group) fail($sformatf("STATUS %h, planes %h should have timed out", v, group));
      for (int p = 0; p < PLANES; p++) begin
        if (group[p]) timeouts_expected[p] = timeouts_expected[p] + 1;
        expect_reg(reg_timeouts(p), 64'(timeouts_expected[p]), "TIMEOUTS");
        if (group[p]) expect_reg(reg_eg_credit(p), 64'(pool), "EG_CREDIT after a timeout with the pool out");
      end
      wait_pass_done(now + 1500);
      reroutes = reroutes + 1;
      expect_reg(REG_REROUTES, 64'(reroutes), "REROUTES after four timeouts within a few cycles");

      // the clears wait until one credit of each plane is left, then act
      write_reg(REG_FAILED, 64'(group));
      read_reg(REG_STATUS, v);
      if (v[15:8] != group || v[31:24] != group) fail($sformatf("STATUS %h while the clears of planes %h wait for 64 credits each", v, group));
      for (int p = 0; p < PLANES; p++) if (group[p]) return_budget[p] = int'(outstanding(p)) - 1;
      do begin
        @(tick);
        waiting = 1'b0;
        for (int p = 0; p < PLANES; p++) if (return_budget[p] > 0) waiting = 1'b1;
      end while (waiting);
      cycles(4);
      read_reg(REG_STATUS, v);
      if (v[15:8] != group || v[31:24] != group) fail($sformatf("STATUS %h with one written-off credit left on planes %h", v, group));
      for (int p = 0; p < PLANES; p++) hold_returns[p] = 1'b0;
      do begin
        @(tick);
        waiting = 1'b0;
        for (int p = 0; p < PLANES; p++) if (group[p] && return_due[p].size() > 0) waiting = 1'b1;
      end while (waiting);
      for (int p = 0; p < PLANES; p++) begin
        if (group[p]) begin
          clear_from[p] = now;
          clear_sure[p] = now + 12;
        end
      end
      cycles(20);
      read_reg(REG_STATUS, v);
      if (v[15:8] != 0 || v[31:24] != 0) fail($sformatf("STATUS %h after the last credits of planes %h returned", v, group));
      for (int d = 0; d < 4; d++) spray_write(d, SPRAY_RESET);
      write_reg(reg_spray(MGMT_EP), SPRAY_RESET);
    end
    wrap_up(8'h00, reroutes);
  endtask

  // ==========================================================================
  // Run 5: management interleaved with data
  // ==========================================================================
  task automatic run_mgmt();
    bit [63:0] v;
    bit [63:0] e17;
    bit [63:0] e40;
    longint    down;
    watchdog = 9000;
    bring_up();

    // reset values and the register map
    expect_reg(REG_ENDPOINT, 64'h100 | 64'(OWN_EP), "ENDPOINT");
    read_reg(REG_STATUS, v);
    if (v[0] != 1'b1 || v[15:8] != 0) fail($sformatf("STATUS %h after bring-up", v));
    expect_reg(REG_FAILED, 64'd0, "FAILED");
    expect_reg(REG_EG_CREDITS, 64'd64, "EG_CREDITS");
    expect_reg(REG_CREDIT_TIMEOUT, 64'd1024, "CREDIT_TIMEOUT");
    expect_reg(REG_RELEASE, 64'h0104, "RELEASE");
    expect_reg(reg_spray(0), SPRAY_RESET, "SPRAY[0]");
    expect_reg(reg_spray(127), SPRAY_RESET, "SPRAY[127]");
    expect_reg(reg_eg_credit(7), 64'd64, "EG_CREDIT[7]");
    expect_reg(reg_context(5), 64'd0, "CONTEXT[5]");
    write_reg(REG_CREDIT_TIMEOUT, 64'hFFFF_FFFF_FFFF_1234);
    expect_reg(REG_CREDIT_TIMEOUT, 64'h1234, "CREDIT_TIMEOUT");
    write_reg(REG_CREDIT_TIMEOUT, 64'd1024);
    write_reg(REG_RELEASE, 64'hFFFF_0000_0000_0203);
    expect_reg(REG_RELEASE, 64'h0203, "RELEASE");
    write_reg(REG_RELEASE, 64'h0104);
    write_reg(REG_ENDPOINT, 64'(OWN_EP));
    expect_reg(REG_ENDPOINT, 64'h100 | 64'(OWN_EP), "ENDPOINT after a second write");

    // unknown addresses
    read_reg(16'h0018, v);
    if (!mgmt_error) fail("read of 0018 without the error bit");
    read_reg(16'h0040, v);
    write_reg(16'h0180, 64'h0);
    write_reg(16'h0280, 64'h0);
    read_reg(16'h0300, v);
    read_reg(16'hFFFF, v);
    expect_reg(reg_spray(0), SPRAY_RESET, "SPRAY[0] after a write to 0180");

    // one pair both ways, interleaved with requests
    source_on[MGMT_EP]   = 1'b1;
    source_rate[MGMT_EP] = 25;
    for (int p = 0; p < PLANES; p++) begin
      fabric_delay_min[p] = 4;
      fabric_delay_max[p] = 4;
    end
    use_sources(80, 6);
    use_destinations(17, 1);
    tx_dests.push_back(40);
    tx_dests.push_back(60);
    tx_dests.push_back(MGMT_EP);
    tx_dests.push_back(MGMT_EP);
    tx_rate        = 70;
    tx_mgmt_permil = 30;
    tx_on          = 1'b1;
    sources_on     = 1'b1;
    for (int i = 0; i < 3; i++) tx_forced.push_back(mac_flit(60, KIND_RESERVED));
    for (int i = 0; i < 20; i++) begin
      read_reg(REG_RX_MGMT_DROP, v);
      cycles(rng.between(2, 20));
    end

    // two table writes with traffic between, then a plane down
    e17 = spray_entries[1];
    e40 = spray_entries[2];
    clear_shares();
    spray_write(17, e17);
    cycles(300);
    spray_write(40, e40);
    cycles(300);
    check_shares(17);
    check_shares(40);
    expect_reg(reg_spray(17), e17, "SPRAY[17] after a second table write");

    // no ingress flit is lost with the plane, so no release is due
    spray_planes = 8'hFD;
    cycles(60);
    link_down[1] = 1'b1;
    cycles(1);
    down = link_down_edge[1];
    cycles(20);
    wait_pass_done(down + 1500);
    read_reg(reg_spray(17), v);
    if (!entry_without(v, e17, 8'h02)) fail($sformatf("SPRAY[17] reads %h after the reroute, written %h", v, e17));
    read_reg(reg_spray(40), v);
    if (!entry_without(v, e40, 8'h02)) fail($sformatf("SPRAY[40] reads %h after the reroute, written %h", v, e40));
    read_reg(reg_spray(60), v);
    if (!entry_without(v, SPRAY_RESET, 8'h02)) fail($sformatf("SPRAY[60] reads %h after the reroute", v));
    clear_shares();
    cycles(300);
    check_shares(17);
    check_shares(40);

    // a second request while one is held: next cycle, and halfway to the
    // first one's response
    sources_on = 1'b0;
    wait_rx_idle(1000);
    read_reg(REG_STATUS, v);
    begin
      int         gaps  [2];
      longint     span;
      bit [511:0] extra;
      span    = mgmt_response_edge - mgmt_request_edge;
      gaps[0] = 1;
      gaps[1] = int'(span / 2);
      foreach (gaps[i]) begin
        mgmt_tag          = mgmt_next_tag;
        mgmt_next_tag     = mgmt_next_tag + 8'd2;
        mgmt_write        = 1'b0;
        mgmt_address      = REG_STATUS;
        mgmt_busy         = 1'b1;
        mgmt_done         = 1'b0;
        mgmt_request_edge = NEVER;
        push_fabric(0, request(mgmt_tag, 1'b0, REG_STATUS, 64'd0), -1, now + 1);
        push_fabric(0, request(mgmt_tag + 8'd1, 1'b0, REG_ENDPOINT, 64'd0), -1, now + 1 + gaps[i]);
        cycles(100);
        if (!mgmt_done) fail("no response to the first of two requests");
        if (extra_request_edge >= mgmt_response_edge) fail("bench: second request arrived after the first was answered");
        info($sformatf("second request %0d cycles after the first, %0d before its response",
                       extra_request_edge - mgmt_request_edge, mgmt_response_edge - extra_request_edge));
      end
      extra = rng.flit();
      extra = with_header(extra, OWN_EP, 90, KIND_RESPONSE, 1'b0, 15'd3, 16'd0, time_at(now));
      push_fabric(2, extra, -1, now + 1);
      extra = with_header(extra, OWN_EP, 91, KIND_RESERVED, 1'b0, 15'd3, 16'd0, time_at(now));
      push_fabric(3, extra, -1, now + 1);
      cycles(40);
    end
    sources_on = 1'b1;
    cycles(100);
    wrap_up(8'h02, 1);
    if (mgmt_drop_expected != 4) fail($sformatf("bench counted %0d management drops, expected 4", mgmt_drop_expected));
    if (tx_drop_expected != 3) fail($sformatf("bench counted %0d transmit drops, expected 3", tx_drop_expected));
  endtask

  // ==========================================================================
  // Run 6: reset in mid-traffic
  // ==========================================================================
  function automatic string live_handshakes();
    string live;
    live = "";
    if (mac_tx_ready) live = {live, " mac_tx_ready"};
    if (mac_rx_valid) live = {live, " mac_rx_valid"};
    if (xbar_eg_valid) live = {live, " xbar_eg_valid"};
    if (xbar_in_credit != 0) live = {live, $sformatf(" xbar_in_credit=%h", xbar_in_credit)};
    return live;
  endfunction

  // die_rst_n is first low at edge reset_fall. The internal reset is active
  // in the cycle that ends three edges later, and no port may hand over a
  // flit or a credit from that edge on. The traffic runs at full rate both
  // ways, so every handshake is still live one edge earlier.
  task automatic reset_quiet_ports();
    string live;
    until_edge(reset_fall + 2);
    live = live_handshakes();
    if (!mac_tx_ready || !mac_rx_valid || !xbar_eg_valid || xbar_in_credit == 0) begin
      fail($sformatf("bench: traffic not at full rate both ways at the reset, live at edge A + 2:%s", live));
    end
    for (int k = 3; k < 5; k++) begin
      until_edge(reset_fall + k);
      live = live_handshakes();
      if (live != "") fail($sformatf("port handshake at edge A + %0d, die_rst_n first low at edge A:%s", k, live));
    end
  endtask

  // The flit on the egress port at edge A + 2 is the last one before the
  // reset. From edge A + 3 until the first flit after it, xbar_eg_data must
  // keep that flit's data, and xbar_eg_plane its plane until the plane
  // reads 0 from the reset on.
  task automatic reset_egress_hold();
    int         plane;
    bit [511:0] data;
    bit         cleared;
    until_edge(reset_fall + 2);
    if (!xbar_eg_valid) begin
      fail("bench: no egress flit at edge A + 2");
      return;
    end
    plane   = int'(xbar_eg_plane);
    data    = xbar_eg_data;
    cleared = 1'b0;
    forever begin
      @(tick);
      if (xbar_eg_valid || now > reset_fall + 2000) break;
      if (xbar_eg_data != data) begin
        fail($sformatf("xbar_eg_data changed at edge A + %0d while xbar_eg_valid was low, die_rst_n first low at edge A", now - reset_fall));
        break;
      end
      if (xbar_eg_plane == 0) begin
        cleared = 1'b1;
      end else if (cleared || int'(xbar_eg_plane) != plane) begin
        fail($sformatf("xbar_eg_plane changed to %0d at edge A + %0d while xbar_eg_valid was low, the last flit was on plane %0d",
                       xbar_eg_plane, now - reset_fall, plane));
        break;
      end
    end
  endtask

  task automatic run_reset();
    int        w;
    bit [14:0] old_epoch;
    int        ids       [$];
    watchdog = 9000;
    bring_up();
    for (int s = 0; s < 16; s++) begin
      source_midstream(s, 16'(40000 + 37 * s));
      source_on[s] = 1'b1;
    end
    source_on[OWN_EP % 16] = 1'b0;
    use_destinations(100, 24);
    tx_on      = 1'b1;
    sources_on = 1'b1;
    cycles(400);

    // reset while both directions run; the peers keep their numbering
    credit_noise = 1'b1;
    reset_hold   = 6;
    cycles(1);
    fork
      reset_egress_hold();
    join_none
    reset_quiet_ports();
    until_edge(reset_fall + 5);

    // a transfer in the first cycle after reset ends
    stray_flit    = rng.flit();
    stray_flit    = with_header(stray_flit, OWN_EP, 90, KIND_DATA, 1'b0, 15'h1234, 16'd5000, time_at(now));
    stray_pending = 1'b1;
    while (phase < 2) @(tick);
    credit_noise = 1'b0;
    cycles(100);
    if (ready_seen) fail("mac_tx_ready rose after reset before ENDPOINT was written");
    write_reg(REG_ENDPOINT, 64'(OWN_EP));
    while (!ready_seen) @(tick);
    for (int p = 0; p < PLANES; p++) check_egress_credit(p);
    cycles(300);
    if (first_arrival < 0) fail("no ingress flit after reset");
    if (sent[first_arrival].state != F_DELIVERED) fail("first ingress flit after reset not delivered");

    // source 90 after the stray flit
    source_midstream(90, 16'd200);
    source_on[90]   = 1'b1;
    source_left[90] = 10;

    // restart of one peer: flit 0 on a slow plane, 1 to 3 on fast ones
    w = 77;
    source_midstream(w, 16'd3000);
    for (int i = 0; i < 5; i++) ids.push_back(send_next(w, 4, 3));
    foreach (ids[i]) wait_delivered(ids[i], 600);
    settle();
    old_epoch = source_epoch[w];
    source_restart(w);
    ids.delete();
    ids.push_back(inject(w, 16'd0, 1'b1, source_epoch[w], 6, 90));
    for (int i = 1; i < 4; i++) ids.push_back(inject(w, 16'(i), 1'b1, source_epoch[w], i, 3));
    source_next[w] = 16'd4;
    cycles(30);
    if (sent[ids[1]].state == F_DELIVERED) fail("restart flit 1 delivered ahead of flit 0");
    wait_delivered(ids[0], 300);
    source_on[w]   = 1'b1;
    source_left[w] = 26;
    foreach (ids[i]) wait_delivered(ids[i], 300);
    begin
      longint start;
      start = now;
      while (source_left[w] != 0) begin
        if (now - start > 800) fail("bench: restarted peer did not send its flits");
        @(tick);
      end
    end
    for (int i = 1; i < ids.size(); i++) begin
      if (sent[ids[i]].t_rx <= sent[ids[i - 1]].t_rx) fail("restart flits delivered out of order");
    end

    // restart of a peer whose sixteen restart flits were all lost: its first
    // plain flit of the new epoch opens the epoch at its own number. The
    // other sources keep the planes busy, so flits 17 to 19 are sent only
    // once flit 16 is on xbar_in_data, to avoid an arrival order in which
    // 17 opens the epoch and 16 is stale.
    w = 78;
    source_midstream(w, 16'd7000);
    ids.delete();
    for (int i = 0; i < 3; i++) ids.push_back(send_next(w, 2, 3));
    foreach (ids[i]) wait_delivered(ids[i], 600);
    settle();
    old_epoch = source_epoch[w];
    source_restart(w);
    if (source_epoch[w] == old_epoch) fail("bench: restarted peer kept its epoch");
    ids.delete();
    ids.push_back(inject(w, 16'd16, 1'b0, source_epoch[w], 1, 3));
    begin
      longint start;
      start = now;
      while (sent[ids[0]].t_xbar == NEVER) begin
        if (sent[ids[0]].state != F_FABRIC || now - start > 300) begin
          fail("flit 16 of the restarted peer not on xbar_in_data within 300 cycles");
          break;
        end
        @(tick);
      end
    end
    for (int i = 1; i < 4; i++) ids.push_back(inject(w, 16'(16 + i), 1'b0, source_epoch[w], 1 + i % 3, 3));
    source_next[w] = 16'd20;
    foreach (ids[i]) wait_delivered(ids[i], 300);
    for (int i = 1; i < ids.size(); i++) begin
      if (sent[ids[i]].t_rx <= sent[ids[i - 1]].t_rx) fail("flits of an epoch opened without restart delivered out of order");
    end

    // A peer past its wrap whose first flit here is plain and numbered below
    // 16 opens its window at that number and is delivered without a release
    w = 95;
    source_midstream(w, 16'd3);
    ids.delete();
    for (int i = 0; i < 3; i++) ids.push_back(send_next(w, 5, 3));
    foreach (ids[i]) wait_delivered(ids[i], 100);
    cycles(200);
    wrap_up(8'h00, 0);
  endtask

  // ==========================================================================
  // Run 7: receive backpressure
  // ==========================================================================
  task automatic run_rx_stall();
    longint t;
    int     base;
    watchdog = 75000;
    bring_up();
    for (int p = 0; p < PLANES; p++) begin
      fabric_delay_min[p] = 1;
      fabric_delay_max[p] = 3;
    end
    sends_per_cycle = 1;

    // one full-rate source, ready low for 40 cycles
    source_on[20] = 1'b1;
    sources_on    = 1'b1;
    cycles(200);
    base = rx_latency_max;
    info($sformatf("one source: latency %0d cycles before the stall", base));
    t          = now + 10;
    stall_from = t;
    stall_to   = t + 40;
    cycles(250);
    if (rx_latency_max > base + 40 + 24) fail($sformatf("latency %0d across a 40-cycle stall, %0d before", rx_latency_max, base));
    rx_latency_max = 0;
    cycles(100);
    if (rx_latency_max > base + 8) fail($sformatf("latency %0d after the stall, %0d before", rx_latency_max, base));
    source_on[20] = 1'b0;
    wait_drained(500);

    // two full-rate sources, ready low for 30 cycles
    source_on[30]   = 1'b1;
    source_on[31]   = 1'b1;
    sends_per_cycle = 2;
    rx_latency_max  = 0;
    cycles(200);
    base       = rx_latency_max;
    t          = now + 10;
    stall_from = t;
    stall_to   = t + 30;
    starve_sources.push_back(30);
    starve_sources.push_back(31);
    starve_from = t + 30;
    starve_on   = 1'b1;
    cycles(250);
    starve_on = 1'b0;
    if (starve_max > 6) fail($sformatf("a ready source waited %0d cycles for the drain", starve_max));
    if (rx_latency_max > base + 30 + 40) fail($sformatf("latency %0d across a 30-cycle stall, %0d before", rx_latency_max, base));
    source_on[30] = 1'b0;
    source_on[31] = 1'b0;
    wait_drained(500);

    // many sources with short random stalls
    use_sources(0, 16);
    source_on[OWN_EP % 16] = 1'b0;
    use_destinations(0, 16);
    tx_on        = 1'b1;
    stall_permil = 150;
    cycles(500);
    stall_permil = 0;

    // Stalls of 1 to 14 cycles fill the output buffer to different depths,
    // so that its head stands at each entry while it is full. The sources
    // start at random numbers, so the buffered headers vary in every bit.
    for (int s = 0; s < 16; s++) source_on[s] = 1'b0;
    for (int s = 48; s < 56; s++) begin
      source_midstream(s, 16'(rng.next()));
      source_on[s] = 1'b1;
    end
    cycles(60);
    for (int i = 0; i < 64; i++) begin
      stall_from = now + rng.between(1, 10);
      stall_to   = stall_from + rng.between(1, 14);
      until_edge(stall_to + 1);
    end
    // Age classes near saturation. While the MAC stalls, five flits of
    // source f fill the output buffer and block the drain. Sixteen heads
    // then wait about 290 cycles and sixteen more 80 to 95 cycles, so the
    // first group is a class above the second and leaves first, whatever
    // the round-robin pointer. The second group follows f in the pointer's
    // order, so a source that reached the top class early would leave first.
    // The first wait is past 256 cycles, where an age that did not saturate
    // at 128 would have wrapped to a low class.
    for (int s = 0; s < 56; s++) source_on[s] = 1'b0;
    wait_rx_idle(1000);
    for (int g = 0; g < 8; g++) begin
      int     f;
      int     old_group   [$];
      int     young_group [$];
      bit     is_old      [int];
      bit     is_young    [int];
      int     ids         [$];
      longint start;
      f     = (16 * g + 127) % ENDPOINTS;
      start = now + 4;
      stall_from = start;
      stall_to   = start + 330;
      for (int i = 0; i < 16; i++) begin
        young_group.push_back(16 * g + i);
        old_group.push_back((16 * g + i + 64) % ENDPOINTS);
      end
      for (int i = 0; i < 5; i++) ids.push_back(send_next(f, i % PLANES, 6));
      foreach (old_group[i]) begin
        is_old[old_group[i]] = 1'b1;
        ids.push_back(inject_at(old_group[i], source_next[old_group[i]], restart_bit(old_group[i], source_next[old_group[i]]),
                                source_epoch[old_group[i]], 1, start + 30));
        source_next[old_group[i]] = source_next[old_group[i]] + 16'd1;
      end
      foreach (young_group[i]) begin
        is_young[young_group[i]] = 1'b1;
        ids.push_back(inject_at(young_group[i], source_next[young_group[i]], restart_bit(young_group[i], source_next[young_group[i]]),
                                source_epoch[young_group[i]], 2, start + 236));
        source_next[young_group[i]] = source_next[young_group[i]] + 16'd1;
      end
      order_source.delete();
      order_edge.delete();
      order_on = 1'b1;
      foreach (ids[i]) wait_delivered(ids[i], 600);
      order_on = 1'b0;
      if (order_source.size() != 37) begin
        fail($sformatf("bench: %0d deliveries in the age class trial, expected 37", order_source.size()));
      end else begin
        string order;
        bit    wrong;
        wrong = 1'b0;
        foreach (order_source[i]) begin
          order = {order, $sformatf(" %0d", order_source[i])};
          if (i < 5 && order_source[i] != f) wrong = 1'b1;
          if (i >= 5 && i < 21 && !is_old.exists(order_source[i])) wrong = 1'b1;
          if (i >= 21 && !is_young.exists(order_source[i])) wrong = 1'b1;
        end
        if (wrong) fail($sformatf("heads that waited about 290 cycles did not leave before those that waited 80 to 95 (order%s)", order));
      end
    end

    // Round robin within one class. Every source has a head, the source that
    // fills the output buffer one behind its five flits, and the pointer
    // stands in the middle, then at the top; the ages have saturated. Below
    // saturation, the heads of each trial stay in one band of the code from
    // the first pick to their own. The first trial of each class has 63
    // below the pointer and at least two heads above it. Classes 1 and 2
    // hold too few cycles for three heads, so 63 is picked there alone with
    // a second flit behind it, and a head above 63 becomes ready one cycle
    // later, in class 0 beside that flit. The filling source is picked at
    // age 0, in class 0.
    //
    // A pointer bit left set after a grant shows only at a source below the
    // granted one that is in the class of the next pick. Each class from 7
    // to 3 therefore has a twin trial whose heads arrive in the order of
    // their picks, so that all are picked at one age and the band of class
    // k holds 2^(k-1) of them. The pointer stands at 125, and all heads but
    // 126 and 127 lie below it, spread over the groups of eight and the
    // member positions. The twins of classes 2 and 1 repeat the lone pick
    // with a source in another group and member position, the fresh head
    // above it in class 2 and below it in class 1. In classes 1 and 2 only
    // the bit of the lone source is checked, and in classes 3 to 7 only the
    // bits of the heads below the pointer.
    begin
      int arrivals [$];
      int expected [$];

      // every source, pointer in the middle
      for (int s = 127; s >= 0; s--) if (s != 76) arrivals.push_back(s);
      for (int s = 77; s < 128; s++) expected.push_back(s);
      for (int s = 0; s <= 76; s++) expected.push_back(s);
      round_robin_trial(76, 1, arrivals, 140, expected, 8, -1);

      // every source, pointer at the top
      arrivals.delete();
      expected.delete();
      for (int s = 0; s < 128; s++) if (s != 126) arrivals.push_back(s);
      expected.push_back(127);
      for (int s = 0; s <= 126; s++) expected.push_back(s);
      round_robin_trial(126, 1, arrivals, 140, expected, 8, -1);

      // classes 7 to 3
      arrivals = '{127, 123, 117, 110, 104, 101, 99, 96, 88, 80, 71, 64, 63, 62, 56, 47, 40, 31, 15, 7, 0};
      expected = '{101, 104, 110, 117, 123, 127, 0, 7, 15, 31, 40, 47, 56, 62, 63, 64, 71, 80, 88, 96, 99};
      round_robin_trial(100, 0, arrivals, 78, expected, 7, -1);

      arrivals = '{126, 127};
      for (int s = 1; s < 125; s += 2) arrivals.push_back(s);
      expected = arrivals;
      round_robin_trial(125, 0, arrivals, 64, expected, 7, -1);

      arrivals = '{120, 97, 91, 89, 70, 64, 63, 60, 38, 5};
      expected = '{91, 97, 120, 5, 38, 60, 63, 64, 70, 89};
      round_robin_trial(90, 0, arrivals, 40, expected, 6, -1);

      arrivals = '{126, 127};
      for (int s = 36; s < 125; s += 3) arrivals.push_back(s);
      expected = arrivals;
      round_robin_trial(125, 0, arrivals, 32, expected, 6, -1);

      arrivals = '{90, 81, 79, 70, 63, 10};
      expected = '{81, 90, 10, 63, 70, 79};
      round_robin_trial(80, 0, arrivals, 19, expected, 5, -1);

      arrivals = '{126, 127};
      for (int s = 5; s < 125; s += 9) arrivals.push_back(s);
      expected = arrivals;
      round_robin_trial(125, 0, arrivals, 16, expected, 5, -1);

      arrivals = '{100, 71, 63, 20};
      expected = '{71, 100, 20, 63};
      round_robin_trial(70, 0, arrivals, 9, expected, 4, -1);

      arrivals = '{126, 127, 6, 23, 40, 57, 74, 91};
      expected = arrivals;
      round_robin_trial(125, 0, arrivals, 8, expected, 4, -1);

      arrivals = '{71, 100, 63};
      expected = '{71, 100, 63};
      round_robin_trial(70, 0, arrivals, 4, expected, 3, -1);

      arrivals = '{126, 127, 12, 85};
      expected = arrivals;
      round_robin_trial(125, 0, arrivals, 4, expected, 3, -1);

      // classes 2 and 1, picked alone
      arrivals = '{63, 63, -1, 90};
      expected = '{63, 90, 63};
      round_robin_trial(100, 0, arrivals, -1, expected, 2, 90);

      arrivals = '{9, 9, -1, 50};
      expected = '{9, 50, 9};
      round_robin_trial(100, 0, arrivals, -1, expected, 2, 50);

      arrivals = '{63, 63, 90};
      expected = '{63, 90, 63};
      round_robin_trial(100, 0, arrivals, -1, expected, 1, 90);

      arrivals = '{114, 114, 30};
      expected = '{114, 30, 114};
      round_robin_trial(100, 0, arrivals, -1, expected, 1, 30);

      // Every pointer bit of classes 1 to 7. Source 126, then 127, is picked
      // alone in the class, and the next pick waits until every source has
      // a head in class 8, the granted one a second flit. After 126 all but
      // 127 lie at or below the pointer, after 127 all of them, so a bit
      // left set shows at the next pick, and after 126 so does a bit of 127
      // left clear. The heads are taken in class 8 because one pointer
      // serves every class and no lower class can hold all of them at once.
      for (int k = 1; k < 8; k++) begin
        for (int g = 126; g < 128; g++) begin
          arrivals.delete();
          expected.delete();
          for (int s = 0; s < 128; s++) arrivals.push_back(s);
          for (int s = g + 1; s < 128; s++) expected.push_back(s);
          for (int s = 0; s <= g; s++) expected.push_back(s);
          lone_pick_trial(63, g, (3 << k) / 4, k, arrivals, expected, 128, 8);
        end
      end

      // A bit of the next source left clear after a grant shows when that
      // source is the first above the pointer and another head beside it
      // would be taken instead. In classes 2 to 7 every source in turn is
      // picked one cycle after the one below it, each at the age where the
      // next head has just reached the class and the one after it has not.
      for (int k = 2; k < 8; k++) begin
        arrivals.delete();
        for (int s = 0; s < 128; s++) arrivals.push_back(s);
        arrivals.push_back(0);
        stream_trial(127, arrivals, (1 << (k - 1)) + 1, k);
      end

      // Class 1 holds one age, so the source below is picked there alone,
      // and the source and the one above it follow in class 2.
      for (int s = 1; s < 127; s++) begin
        arrivals.delete();
        arrivals.push_back(s);
        arrivals.push_back(s + 1);
        lone_pick_trial((s + 64) % 128, s - 1, 1, 1, arrivals, arrivals, 2, 2);
      end
    end

    head_behind_stall();
    discard_sweep();
    stream_bursts();
    kept_out_map();
    stalled_plane_pair();
    head_behind_slow_mac();
    judged_at_visit('{-2, -1, 1});
    stall_past_held_buffer();
    flit_without_credit();
    stall_at_setting_255();
    wrap_up(8'h00, 0);

    // Run after the closing checks, on a source of the trial above
    judged_at_visit('{0});
  endtask

  // Default settings. The MAC holds mac_rx_ready low for 3,600 cycles.
  // Sixty flits of four sources, fifteen each and in order, come on plane 5
  // and take every ingress credit of the plane while they wait for the MAC.
  // Flit 0 of source 91 follows them on plane 5, and flit 1 comes on plane 0
  // about 100 cycles later. That head is kept out by the block itself and
  // will arrive once the MAC drains, so its gap must not be released however
  // long the stall lasts. Flit 0 must be delivered ahead of flit 1, with
  // nothing counted as stale or lost.
  task automatic head_behind_stall();
    localparam int S     = 91;
    localparam int STALL = 3600;
    int        ids   [$];
    int        gap   [2];
    bit [63:0] stale;
    bit [63:0] lost;
    bit [63:0] v;
    longint    start;
    wait_rx_idle(1000);
    trial_name = "head behind a receive stall";
    read_reg(REG_RX_STALE, stale);
    read_reg(REG_RX_LOST, lost);
    start      = now + 4;
    stall_from = start;
    stall_to   = start + STALL;
    for (int s = 92; s < 96; s++) begin
      for (int j = 0; j < 15; j++) begin
        ids.push_back(inject_at(s, source_next[s] + 16'(j), restart_bit(s, source_next[s] + 16'(j)), source_epoch[s], 5, start + 2));
      end
      source_next[s] = source_next[s] + 16'd15;
    end
    source_restart(S);
    gap[0]         = inject_at(S, 16'd0, 1'b1, source_epoch[S], 5, start + 2);
    gap[1]         = inject_at(S, 16'd1, 1'b1, source_epoch[S], 0, start + 160);
    source_next[S] = 16'd2;

    until_edge(start + 200);
    if (in_credit[5] != 0 || sent[gap[0]].t_xbar != NEVER || sent[gap[1]].t_xbar == NEVER) begin
      fail($sformatf("bench: %0d ingress credits of plane 5 left during the stall, so flit 0 of source %0d was not kept out", in_credit[5], S));
    end
    until_edge(stall_to);
    if (sent[gap[0]].t_xbar != NEVER) fail($sformatf("bench: flit 0 of source %0d captured during the stall", S));

    while (sent[gap[0]].state == F_FABRIC || sent[gap[0]].state == F_ACCEPT || sent[gap[0]].state == F_EITHER) begin
      if (now > stall_to + 1000) break;
      @(tick);
    end
    if (sent[gap[0]].state != F_DELIVERED) begin
      fail($sformatf("flit 0 of source %0d not delivered: it waited on plane 5 behind flits that held every ingress credit during a stall of %0d cycles",
                     S, STALL));
    end
    wait_delivered(gap[1], 200);
    if (sent[gap[1]].t_rx <= sent[gap[0]].t_rx) fail($sformatf("flit 1 of source %0d delivered ahead of flit 0", S));
    foreach (ids[i]) wait_delivered(ids[i], 1000);
    wait_rx_idle(1000);
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d over the stall, expected 0", v[31:0] - stale[31:0]));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] != lost[31:0]) fail($sformatf("RX_LOST grew by %0d over the stall, expected 0", v[31:0] - lost[31:0]));
    if (sent[gap[0]].state == F_DELIVERED) info($sformatf("head behind a receive stall: flits 0 and 1 of source %0d delivered in order after %0d cycles", S, STALL));
    trial_name = "";
  endtask

  // ==========================================================================
  // Heads kept out by a full plane
  // ==========================================================================
  // The sweeper visits source s on edge init_end + 4s of every sweep, and a
  // sweep ends one edge after the visit of source 127.
  function automatic longint visit_after(int s, longint t);
    longint v;
    v = init_end + 4 * s;
    if (v <= t) v = v + SWEEP * ((t - v) / SWEEP + 1);
    return v;
  endfunction

  function automatic longint sweep_end_after(longint t);
    return visit_after(ENDPOINTS - 1, t - 1) + 1;
  endfunction

  // Every source holds flits 1 to 8 past E on planes 0 to 7, with its head
  // missing, and then opens a new epoch, which discards all eight. The
  // sources go in batches of 32, so that no plane runs out of credits, and
  // their new-epoch flits come 16 edges apart, so that no discard meets
  // another. The count of held flits of every source and plane is then back
  // at zero, which the kept-out rounds below rely on.
  task automatic discard_sweep();
    int held    [$];
    int openers [$];
    wait_rx_idle(1000);
    trial_name = "discards of every source and plane";
    for (int first = 0; first < ENDPOINTS; first += 32) begin
      held.delete();
      openers.delete();
      for (int s = first; s < first + 32; s++) begin
        bit [15:0] e;
        e = source_next[s];
        for (int j = 1; j <= PLANES; j++) held.push_back(inject(s, e + 16'(j), restart_bit(s, e + 16'(j)), source_epoch[s], j - 1, 3));
      end
      while (fabric_size() > 0) @(tick);
      for (int s = first; s < first + 32; s++) begin
        source_restart(s);
        openers.push_back(inject(s, 16'd0, 1'b1, source_epoch[s], s % PLANES, 4 + 16 * (s - first)));
        source_next[s] = 16'd1;
      end
      foreach (openers[i]) wait_delivered(openers[i], 1000);
      foreach (held[i]) begin
        if (sent[held[i]].state != F_DISCARDED) begin
          fail($sformatf("flit of source %0d held ahead of a new epoch was not discarded", source_of(sent[held[i]].data)));
        end
      end
    end
    wait_rx_idle(1000);
    trial_name = "";
  endtask

  // Every source streams two bursts, of eight flits and then of seven, on
  // plane s modulo 8, one source at a time. Each flit of a burst arrives
  // one edge after the last while the earlier ones drain, so that arrivals
  // and drains of one source and plane meet in one cycle all through the
  // burst, whatever the drain's latency. The count of held flits must still
  // return to zero, which the kept-out round of that plane checks, since
  // there the source holds none of the plane's flits.
  task automatic stream_bursts();
    wait_rx_idle(1000);
    trial_name = "bursts of one source on one plane";
    for (int length = 8; length > 6; length--) begin
      for (int s = 0; s < ENDPOINTS; s++) begin
        int last;
        for (int j = 0; j < length; j++) last = send_next(s, s % PLANES, 3);
        wait_delivered(last, 100);
      end
    end
    wait_rx_idle(1000);
    trial_name = "";
  endtask

  // Setting of one visit. Plane p is held full while the MAC stalls: the
  // holders, the 16 sources that lie offset above p modulo 8, each hold
  // flits 1 to 3 past E on plane p with the head missing, and their flits 4
  // wait behind.
  // Every other source holds flit 1 on another plane with its head missing.
  // A holder's gap must age, so it is released at the second visit that
  // finds it, and its head, sent after that visit, is stale. Every other
  // source holds none of the full plane's flits, so its count stays at 0
  // and its head, sent after the same visit, must be delivered. The MAC
  // stall keeps plane p full after the releases.
  task automatic kept_out_round(input int p, input int offset);
    int        later  [ENDPOINTS];
    int        heads  [ENDPOINTS];
    bit        holder [ENDPOINTS];
    bit [15:0] e      [ENDPOINTS];
    bit [63:0] lost;
    bit [63:0] stale;
    bit [63:0] v;
    longint    t0;
    longint    send;
    longint    start;
    read_reg(REG_RX_LOST, lost);
    read_reg(REG_RX_STALE, stale);
    t0         = now + 4;
    stall_from = t0;
    stall_to   = NEVER;
    for (int s = 0; s < ENDPOINTS; s++) begin
      e[s]      = source_next[s];
      holder[s] = (s + PLANES - p) % PLANES == offset;
      if (holder[s]) begin
        later[s] = inject_at(s, e[s] + 16'd1, restart_bit(s, e[s] + 16'd1), source_epoch[s], p, t0);
        for (int j = 2; j < 4; j++) void'(inject_at(s, e[s] + 16'(j), restart_bit(s, e[s] + 16'(j)), source_epoch[s], p, t0));
      end else begin
        later[s] = inject_at(s, e[s] + 16'd1, restart_bit(s, e[s] + 16'd1), source_epoch[s], (p + 1 + s % 7) % PLANES, t0);
      end
    end
    for (int s = 0; s < ENDPOINTS; s++) begin
      if (holder[s]) void'(inject_at(s, e[s] + 16'd4, restart_bit(s, e[s] + 16'd4), source_epoch[s], p, t0));
    end

    // heads once every source has had the visit after the one that found its gap
    send  = 0;
    start = now;
    while (in_credit[p] != 0 && now - start < 400) @(tick);
    for (int s = 0; s < ENDPOINTS; s++) begin
      while (sent[later[s]].t_xbar == NEVER && now - start < 400) @(tick);
      if (sent[later[s]].t_xbar == NEVER) begin
        fail($sformatf("bench: flit 1 of source %0d not on xbar_in_data in the kept-out round of plane %0d", s, p));
        return;
      end
      if (visit_after(s, sent[later[s]].t_xbar + 8) + SWEEP + 8 > send) send = visit_after(s, sent[later[s]].t_xbar + 8) + SWEEP + 8;
    end
    if (in_credit[p] != 0) fail($sformatf("bench: plane %0d not full in its kept-out round", p));
    for (int s = 0; s < ENDPOINTS; s++) begin
      heads[s] = inject_at(s, e[s], restart_bit(s, e[s]), source_epoch[s], holder[s] ? (p + 1) % PLANES : (p + 1 + s % 7) % PLANES, send);
    end
    until_edge(send);
    stall_to = now + 1;

    start = now;
    for (int s = 0; s < ENDPOINTS; s++) begin
      while (sent[heads[s]].state == F_FABRIC || sent[heads[s]].state == F_ACCEPT || sent[heads[s]].state == F_EITHER) begin
        if (now - start > 1000) break;
        @(tick);
      end
      if (holder[s] && sent[heads[s]].state == F_DELIVERED) begin
        fail($sformatf("gap of source %0d not released while it held flits of the full plane %0d", s, p));
      end else if (!holder[s] && sent[heads[s]].state != F_DELIVERED) begin
        fail($sformatf("head of source %0d not delivered: its gap was released while plane %0d was full and it held none of its flits", s, p));
      end
      source_next[s] = holder[s] ? e[s] + 16'd5 : e[s] + 16'd2;
    end
    wait_rx_idle(1000);
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'd16) fail($sformatf("RX_LOST grew by %0d in the kept-out round of plane %0d, expected 16", v[31:0] - lost[31:0], p));
    read_reg(REG_RX_STALE, v);
    if (v[31:0] - stale[31:0] != 32'd16) fail($sformatf("RX_STALE grew by %0d in the kept-out round of plane %0d, expected 16", v[31:0] - stale[31:0], p));
  endtask

  // One round per plane, so that every source is tried as a holder of one
  // plane and as a source kept out by the other seven. A plane keeps counts
  // through the sweep after the one in which it was last full, so each
  // round starts no earlier than a sweep end after the last one drained.
  //
  // Planes 3 and 0 then take one more round each, with the holders drawn
  // from another residue (sources 1, 9, ... 121 on plane 3 and 7, 15, ...
  // 127 on plane 0), which tries the held counts of 32 more sources and
  // planes.
  task automatic kept_out_map();
    int extra [2][2] = '{'{3, 6}, '{0, 7}};
    wait_rx_idle(1000);
    write_reg(REG_RELEASE, 64'h0101);
    for (int p = 0; p < PLANES; p++) begin
      trial_name = $sformatf("kept-out round of plane %0d", p);
      kept_out_round(p, 2);
      until_edge(sweep_end_after(now) + 8);
    end
    foreach (extra[i]) begin
      trial_name = $sformatf("kept-out round of plane %0d, holders %0d above it", extra[i][0], extra[i][1]);
      kept_out_round(extra[i][0], extra[i][1]);
      until_edge(sweep_end_after(now) + 8);
    end
    info("kept-out map: on each plane in turn and on planes 3 and 0 again, the 16 holders released and the 112 other gaps kept");
    trial_name = "";
  endtask

  // Releases from two stalled planes at a setting of one visit. The older
  // plane is the one whose last data flit carries the earlier stamp, and
  // the stimulus keeps the two stamps apart. Its holders age from the
  // stall on, and the first of them visited is released. Its release takes
  // effect three edges after the visit and its flit 1 is ready two edges
  // later, which ends the older plane's stall, so a holder visited four
  // edges after the first is released too and every later one is kept by
  // the later plane, now the only stalled one. The holders of the later
  // plane are kept through the sweep after the one in which the older plane
  // was last full and are released at their next visit. The rest of the
  // older plane's holders follow in the same way two sweeps after the later
  // plane was last full.
  task automatic pair_releases(input int holders [$], input int later [$], input int planes [$], input int older,
                               input int younger, input longint stall);
    localparam int READY_LAG = 5;
    longint older_free;
    longint younger_free;
    longint first;
    longint due;
    int     waiting;
    older_free   = NEVER;
    younger_free = NEVER;
    first        = NEVER;
    foreach (holders[i]) if (planes[i] == older && visit_after(holders[i], stall) < first) first = visit_after(holders[i], stall);

    // edges from which each plane has held a credit for good
    do begin
      @(tick);
      if (now >= stall) begin
        if (in_credit[older] <= 0) older_free = NEVER;
        else if (older_free == NEVER) older_free = now;
        if (in_credit[younger] <= 0) younger_free = NEVER;
        else if (younger_free == NEVER) younger_free = now;
      end
      waiting = 0;
      foreach (later[i]) if (sent[later[i]].state != F_DELIVERED) waiting++;
    end while (waiting > 0 && now < stall + 6 * SWEEP);
    if (older_free == NEVER || younger_free == NEVER) begin
      fail($sformatf("planes %0d and %0d not both drained within six sweeps of their stall on edge %0d", older, younger, stall));
      return;
    end

    foreach (later[i]) begin
      int s;
      s   = holders[i];
      due = visit_after(s, stall);
      if (planes[i] == older && due >= first + READY_LAG) due = visit_after(s, sweep_end_after(younger_free - 2) + SWEEP);
      if (planes[i] == younger) due = visit_after(s, sweep_end_after(older_free - 2) + SWEEP);
      if (sent[later[i]].state != F_DELIVERED) begin
        fail($sformatf("gap of source %0d on plane %0d not released, expected at its visit on edge %0d (planes %0d and %0d stalled on edge %0d, first release at the visit on edge %0d, free from edges %0d and %0d)",
                       s, planes[i], due, older, younger, stall, first, older_free, younger_free));
      end else if (sent[later[i]].t_rx <= due || sent[later[i]].t_rx > due + 40) begin
        fail($sformatf("gap of source %0d on plane %0d released on edge %0d, expected at its visit on edge %0d (planes %0d and %0d stalled on edge %0d, first release at the visit on edge %0d, free from edges %0d and %0d)",
                       s, planes[i], sent[later[i]].t_rx, due, older, younger, stall, first, older_free, younger_free));
      end
    end
    info($sformatf("planes %0d and %0d stalled on edge %0d: first release at the visit on edge %0d, plane %0d free from edge %0d, plane %0d from edge %0d",
                   older, younger, stall, first, older, older_free, younger, younger_free));
  endtask

  // Setting of one visit. Plane 2 is held full by sources 64 to 79, three
  // flits each, and plane 5 by sources 80 to 93 and 121 (source 121 holds
  // eight flits), with every head missing and never sent, so each plane
  // keeps out the gaps of the other's sources. Source 80 then opens a new
  // epoch in the middle of the second sweep after plane 2 filled, and the
  // three flits of source 94 take the credits of its discard, so plane 5
  // is not full for a few cycles and its count starts again. Plane 2
  // stalls after three whole sweeps full and plane 5 two sweeps later, and
  // no gap ages before then. Every source sends one flit a cycle, those of
  // plane 2 first and source 94 last, so plane 2's last flit carries the
  // earlier stamp. From then on plane 2 is the older stalled plane, so the
  // first of its holders visited are released, and the rest follow in the
  // order of pair_releases.
  task automatic stalled_plane_pair();
    localparam int FIRST = 2;
    localparam int LATE  = 5;
    localparam int X     = 80;
    localparam int Y     = 94;
    int        sources [$];
    int        counts  [$];
    int        later   [$];
    int        holders [$];
    int        planes  [$];
    int        refill  [$];
    int        opener;
    bit [63:0] lost;
    bit [63:0] v;
    longint    t0;
    longint    fill;
    longint    stall_first;
    longint    stall_late;
    longint    start;
    wait_rx_idle(1000);
    trial_name = "two planes full of flits whose heads were lost";
    write_reg(REG_RELEASE, 64'h0101);
    read_reg(REG_RX_LOST, lost);
    for (int s = 64; s < 80; s++) begin
      sources.push_back(s);
      counts.push_back(3);
    end
    sources.push_back(121);
    counts.push_back(8);
    for (int s = 80; s < 93; s++) begin
      sources.push_back(s);
      counts.push_back(3);
    end
    sources.push_back(93);
    counts.push_back(1);
    sources.push_back(Y);
    counts.push_back(3);

    // both planes fill in the middle of a sweep
    t0 = sweep_end_after(now + 8) + 100;
    for (int g = 0; g < 3; g++) begin
      for (int j = 1; j <= 8; j++) begin
        bit any;
        any = 1'b0;
        foreach (sources[i]) begin
          int        s;
          int        id;
          bit [15:0] q;
          s = sources[i];
          if (((s < 80) ? 0 : (s == Y) ? 2 : 1) != g || j > counts[i]) continue;
          q   = source_next[s] + 16'(j);
          id  = inject_at(s, q, restart_bit(s, q), source_epoch[s], (s < 80) ? FIRST : LATE, t0);
          any = 1'b1;
          if (j == 1 && s != X) begin
            later.push_back(id);
            holders.push_back(s);
          end
          if (s == Y) refill.push_back(id);
        end
        if (any) cycles(1);
      end
    end
    foreach (sources[i]) source_next[sources[i]] = source_next[sources[i]] + 16'(counts[i] + 1);
    until_edge(t0);
    start = now;
    while (in_credit[FIRST] != 0 || in_credit[LATE] != 0) begin
      if (now - start > 400) break;
      @(tick);
    end
    fill = now;
    if (in_credit[FIRST] != 0 || in_credit[LATE] != 0 || sweep_end_after(fill) - fill < 16 || sweep_end_after(fill) - fill > SWEEP - 16) begin
      fail($sformatf("bench: planes %0d and %0d not full in the middle of a sweep (edge %0d)", FIRST, LATE, fill));
    end
    stall_first = sweep_end_after(fill) + 3 * SWEEP;

    // the discard of source 80 frees plane 5 for a few cycles
    source_restart(X);
    opener         = inject_at(X, 16'd0, 1'b1, source_epoch[X], 0, sweep_end_after(fill) + SWEEP + SWEEP / 2);
    source_next[X] = 16'd1;
    wait_delivered(opener, 3 * SWEEP);
    foreach (refill[i]) while (sent[refill[i]].t_xbar == NEVER && now < fill + 4 * SWEEP) @(tick);
    if (in_credit[LATE] != 0 || sent[refill[2]].t_xbar == NEVER) fail($sformatf("bench: plane %0d not refilled after the discard", LATE));
    stall_late = sweep_end_after(sent[refill[2]].t_xbar) + 3 * SWEEP;
    if (stall_late < stall_first + 2 * SWEEP) fail("bench: plane 5 did not become full again two sweeps after plane 2");
    if (full_from[FIRST] >= full_from[LATE]) fail($sformatf("bench: plane %0d not full since before plane %0d", FIRST, LATE));
    if (!plane_older(FIRST, LATE) || plane_older(LATE, FIRST)) fail($sformatf("bench: plane %0d's last flit not stamped ahead of plane %0d's", FIRST, LATE));

    foreach (holders[i]) planes.push_back((holders[i] < 80) ? FIRST : LATE);
    pair_releases(holders, later, planes, FIRST, LATE, stall_late);
    wait_rx_idle(1000);
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'(later.size())) fail($sformatf("RX_LOST grew by %0d, expected %0d", v[31:0] - lost[31:0], later.size()));
    info($sformatf("two full planes: plane %0d stalled on edge %0d, plane %0d on edge %0d, %0d gaps released",
                   FIRST, stall_first, LATE, stall_late, later.size()));
    write_reg(REG_RELEASE, 64'h0104);
    trial_name = "";
  endtask

  // Plane P fills while the MAC stalls: sixty flits of sources 100 to 103,
  // in order, take every ingress credit of the plane and the last of them
  // wait in the fabric. Returns once the core has held no credit of P for
  // 40 cycles.
  task automatic fill_plane(input int p, input longint when, output int ids [$]);
    longint full_since;
    for (int s = 100; s < 104; s++) begin
      for (int j = 0; j < 15; j++) begin
        ids.push_back(inject_at(s, source_next[s] + 16'(j), restart_bit(s, source_next[s] + 16'(j)), source_epoch[s], p, when));
      end
      source_next[s] = source_next[s] + 16'd15;
    end
    until_edge(when);
    full_since = NEVER;
    while (now < when + 400) begin
      @(tick);
      if (in_credit[p] != 0) full_since = NEVER;
      else if (full_since == NEVER) full_since = now;
      if (full_since != NEVER && now - full_since >= 40) break;
    end
    if (full_since == NEVER || now - full_since < 40) fail($sformatf("bench: plane %0d not full 400 cycles into the MAC stall", p));
  endtask

  // Setting of one visit. Plane 3 fills while the MAC stalls, flit 1 of
  // source 12 comes on plane 0, and flit 0 waits on plane 3 behind the
  // fillers. In each of three sweeps the MAC takes one flit, 40 edges
  // before the visit of source 12, and the core keeps the credit that this
  // frees until four edges after the visit. The plane is thus open through
  // each visit and full through the rest of the sweep, so every visit must
  // keep the count, and flit 0 must be delivered ahead of flit 1 once the
  // MAC drains.
  task automatic head_behind_slow_mac();
    localparam int S      = 12;
    localparam int P      = 3;
    localparam int ROUNDS = 3;
    int        fillers [$];
    int        gap     [2];
    bit [15:0] e;
    bit [63:0] stale;
    bit [63:0] lost;
    bit [63:0] v;
    longint    start;
    longint    found;
    longint    visit   [ROUNDS];
    wait_rx_idle(1000);
    trial_name = "head behind a slow MAC";
    write_reg(REG_RELEASE, 64'h0101);
    read_reg(REG_RX_STALE, stale);
    read_reg(REG_RX_LOST, lost);
    start          = now + 4;
    stall_from     = start;
    stall_to       = NEVER;
    e              = source_next[S];
    gap[1]         = inject_at(S, e + 16'd1, restart_bit(S, e + 16'd1), source_epoch[S], 0, start + 2);
    fill_plane(P, start + 2, fillers);
    gap[0]         = inject_at(S, e, restart_bit(S, e), source_epoch[S], P, start + 2);
    source_next[S] = e + 16'd2;
    if (sent[gap[1]].t_xbar == NEVER || fabric[P].size() <= ROUNDS) begin
      fail($sformatf("bench: %0d flits wait for plane %0d, flit 1 of source %0d %s", fabric[P].size(), P, S,
                     (sent[gap[1]].t_xbar == NEVER) ? "not sent" : "sent"));
    end

    // one flit held back for each round, the rest until the MAC drains
    found = visit_after(S, sent[gap[1]].t_xbar + 3);
    visit[0] = visit_after(S, (found > now + 60) ? found : now + 60);
    for (int k = 1; k < ROUNDS; k++) visit[k] = visit[k - 1] + SWEEP;
    foreach (fabric[P][i]) fabric[P][i].ready = (i < ROUNDS) ? visit[i] + 4 : visit[ROUNDS - 1] + 60;
    fabric_last[P] = visit[ROUNDS - 1] + 60;

    for (int k = 0; k < ROUNDS; k++) begin
      until_edge(visit[k] - 41);
      if (in_credit[P] != 0) fail($sformatf("bench: plane %0d not full ahead of round %0d", P, k));
      stall_gap = visit[k] - 40;
      until_edge(visit[k]);
      if (in_credit[P] <= 0) fail($sformatf("bench: no credit of plane %0d with the core at the visit of source %0d in round %0d", P, S, k));
    end
    until_edge(visit[ROUNDS - 1] + 60);
    stall_gap = NEVER;
    stall_to  = now + 1;

    while (sent[gap[0]].state == F_FABRIC || sent[gap[0]].state == F_ACCEPT || sent[gap[0]].state == F_EITHER) begin
      if (now > visit[ROUNDS - 1] + 1000) break;
      @(tick);
    end
    if (sent[gap[0]].state != F_DELIVERED) begin
      fail($sformatf("flit 0 of source %0d not delivered: it waited on plane %0d, which the MAC opened only around each visit", S, P));
    end
    wait_delivered(gap[1], 200);
    if (sent[gap[1]].t_rx <= sent[gap[0]].t_rx) fail($sformatf("flit 1 of source %0d delivered ahead of flit 0", S));
    foreach (fillers[i]) wait_delivered(fillers[i], 500);
    wait_rx_idle(1000);
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d behind the slow MAC, expected 0", v[31:0] - stale[31:0]));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] != lost[31:0]) fail($sformatf("RX_LOST grew by %0d behind the slow MAC, expected 0", v[31:0] - lost[31:0]));
    if (sent[gap[0]].state == F_DELIVERED) info($sformatf("head behind a slow MAC: flits 0 and 1 of source %0d delivered in order after %0d rounds", S, ROUNDS));
    trial_name = "";
  endtask

  // Setting of one visit. Sources from 20 up hold flit 1 on plane 0 with
  // the head missing and never sent, and the visits of one sweep find the
  // gaps. Plane 4 then fills while the MAC stalls, and drains again. In the
  // next sweep flit 2 of each source comes on plane 4, judged the given
  // number of edges after its visit, a flit being judged three edges after
  // it is on xbar_in_data. A source whose flit 2 is judged in the cycle
  // before its visit or earlier holds a flit of plane 4 at the visit, so
  // the plane cannot keep its head out and the visit must release it. A
  // source whose flit 2 is judged in the visit's cycle or later holds none
  // there, so that visit must keep the count, and the visit a sweep later
  // releases it.
  task automatic judged_at_visit(input int offsets [$]);
    localparam int FIRST = 20;
    localparam int P     = 4;
    int         later   [$];
    int         probes  [$];
    int         fillers [$];
    bit [511:0] flit;
    longint     visit   [$];
    longint     due;
    longint     start;
    bit [63:0]  lost;
    bit [63:0]  v;
    wait_rx_idle(1000);
    trial_name = "flits judged around the visit";
    write_reg(REG_RELEASE, 64'h0101);
    read_reg(REG_RX_LOST, lost);
    start = now + 4;
    foreach (offsets[i]) begin
      int        s;
      bit [15:0] e;
      s              = FIRST + i;
      e              = source_next[s];
      later.push_back(inject_at(s, e + 16'd1, restart_bit(s, e + 16'd1), source_epoch[s], 0, start));
      probes.push_back(new_data(s, e + 16'd2, restart_bit(s, e + 16'd2), source_epoch[s], flit));
      source_next[s] = e + 16'd3;
    end
    while (sent[later[$]].t_xbar == NEVER && now < start + 100) @(tick);
    foreach (later[i]) visit.push_back(visit_after(FIRST + i, sent[later[i]].t_xbar + 3) + SWEEP);

    // plane 4 full in the sweep of the visits that find the gaps
    until_edge(visit[$] - SWEEP + 20);
    stall_from = now + 1;
    stall_to   = NEVER;
    fill_plane(P, now + 2, fillers);
    stall_to = now + 1;
    foreach (fillers[i]) wait_delivered(fillers[i], 500);
    if (now > visit[0] - 40 || fabric[P].size() != 0 || in_credit[P] <= 0) begin
      fail($sformatf("bench: plane %0d not drained 40 edges ahead of the visit of source %0d", P, FIRST));
    end

    foreach (probes[i]) push_fabric(P, sent[probes[i]].data, probes[i], visit[i] + offsets[i] - 3);
    until_edge(visit[$] + SWEEP + 60);
    foreach (probes[i]) begin
      if (sent[probes[i]].t_xbar != visit[i] + offsets[i] - 3) begin
        fail($sformatf("bench: flit 2 of source %0d on xbar_in_data at edge %0d, not %0d", FIRST + i, sent[probes[i]].t_xbar, visit[i] + offsets[i] - 3));
      end
    end
    foreach (later[i]) begin
      due = (offsets[i] < 0) ? visit[i] : visit[i] + SWEEP;
      info($sformatf("source %0d: flit 2 on xbar_in_data at edge %0d, visit on edge %0d, flit 1 delivered on edge %0d",
                     FIRST + i, sent[probes[i]].t_xbar, visit[i], sent[later[i]].t_rx));
      if (sent[later[i]].state != F_DELIVERED) begin
        fail($sformatf("gap of source %0d not released, flit 2 on plane %0d judged %0d edges after its visit", FIRST + i, P, offsets[i]));
      end else if (sent[later[i]].t_rx <= due || sent[later[i]].t_rx > due + 40) begin
        fail($sformatf("gap of source %0d released on edge %0d, flit 2 on plane %0d judged %0d edges after its visit on edge %0d, expected the visit on edge %0d",
                       FIRST + i, sent[later[i]].t_rx, P, offsets[i], visit[i], due));
      end
    end
    foreach (probes[i]) wait_delivered(probes[i], 100);
    wait_rx_idle(1000);
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'(offsets.size())) begin
      fail($sformatf("RX_LOST grew by %0d, expected %0d for the missing heads", v[31:0] - lost[31:0], offsets.size()));
    end
    write_reg(REG_RELEASE, 64'h0104);
    trial_name = "";
  endtask

  // Eight flits of source 120 fill the receive buffer while the MAC stalls
  task automatic buffer_episode(input longint from, input int length);
    localparam int Z = 120;
    int ids [$];
    until_edge(from - 4);
    stall_from = from;
    stall_to   = from + length;
    for (int j = 0; j < 8; j++) ids.push_back(send_next(Z, 0, 6));
    until_edge(from + length);
    foreach (ids[i]) wait_delivered(ids[i], 100);
  endtask

  // Flits 1 to 3 past E of sixteen sources from first on, with the heads
  // missing, one flit of each source a cycle
  task automatic hold_three(input int first, input int p, input longint when, output int ids [$]);
    bit [15:0] e [16];
    for (int i = 0; i < 16; i++) e[i] = source_next[first + i];
    for (int j = 1; j <= 3; j++) begin
      for (int i = 0; i < 16; i++) begin
        int id;
        id = inject_at(first + i, e[i] + 16'(j), restart_bit(first + i, e[i] + 16'(j)), source_epoch[first + i], p, when);
        if (j == 1) ids.push_back(id);
      end
      cycles(1);
    end
    for (int i = 0; i < 16; i++) source_next[first + i] = e[i] + 16'd4;
  endtask

  // Setting of one visit. Planes 3 and 6 are held full by sources 64 to 79
  // and 80 to 95, three flits each, with every head missing and never sent,
  // so each plane keeps out the other's sources. Flit 0 of source 10 waits
  // on plane 3 behind the holders, and its flit 1 comes on plane 0. Plane
  // 3's flits are sent first, so its last flit carries the earlier stamp
  // and it is the older plane once both stall. In each whole sweep after
  // the fill, eight flits of source 120 fill the receive buffer during a
  // MAC stall of 30 cycles, except in the second sweep, through all of
  // which the MAC stalls and the buffer stays full. That sweep is not
  // counted, so both planes stall at the fourth sweep end after the fill,
  // not the third, and no holder may be released before it. The holders
  // are then released in the order of pair_releases. Source 10 holds no
  // flit of either plane and stays kept out, so its flit 0 must be
  // delivered ahead of flit 1 once plane 3 drains.
  task automatic stall_past_held_buffer();
    localparam int FIRST  = 3;
    localparam int SECOND = 6;
    localparam int W      = 10;
    int        later   [$];
    int        second  [$];
    int        holders [$];
    int        planes  [$];
    int        older;
    int        gap     [2];
    bit [15:0] e;
    bit [63:0] lost;
    bit [63:0] stale;
    bit [63:0] v;
    longint    t0;
    longint    fill;
    longint    ends    [5];
    longint    start;
    wait_rx_idle(1000);
    trial_name = "stall past a sweep of held receive buffer";
    write_reg(REG_RELEASE, 64'h0101);
    read_reg(REG_RX_LOST, lost);
    read_reg(REG_RX_STALE, stale);
    t0 = sweep_end_after(now + 8) + 100;
    hold_three(64, FIRST, t0, later);
    e      = source_next[W];
    gap[0] = inject_at(W, e, restart_bit(W, e), source_epoch[W], FIRST, t0);
    cycles(1);
    gap[1]         = inject_at(W, e + 16'd1, restart_bit(W, e + 16'd1), source_epoch[W], 0, t0);
    source_next[W] = e + 16'd2;
    cycles(1);
    hold_three(80, SECOND, t0, second);
    later = {later, second};
    for (int s = 64; s < 96; s++) begin
      holders.push_back(s);
      planes.push_back((s < 80) ? FIRST : SECOND);
    end
    until_edge(t0);
    start = now;
    while (in_credit[FIRST] != 0 || in_credit[SECOND] != 0) begin
      if (now - start > 400) break;
      @(tick);
    end
    fill = now;
    if (in_credit[FIRST] != 0 || in_credit[SECOND] != 0 || sweep_end_after(fill) - fill < 16) begin
      fail($sformatf("bench: planes %0d and %0d not full in the middle of a sweep (edge %0d)", FIRST, SECOND, fill));
    end
    if (plane_older(FIRST, SECOND) == plane_older(SECOND, FIRST)) fail($sformatf("bench: planes %0d and %0d not ordered by stamp", FIRST, SECOND));
    older   = plane_older(FIRST, SECOND) ? FIRST : SECOND;
    ends[0] = sweep_end_after(fill);
    for (int k = 1; k < 5; k++) ends[k] = ends[k - 1] + SWEEP;

    // the buffer full in part of sweeps 1, 3 and 4 and through sweep 2
    buffer_episode(ends[0] + 200, 30);
    buffer_episode(ends[1] - 60, SWEEP + 120);
    buffer_episode(ends[2] + 200, 30);
    buffer_episode(ends[3] + 200, 30);

    // holders released from the stall on, source 10 kept
    pair_releases(holders, later, planes, older, FIRST + SECOND - older, ends[4]);
    while (sent[gap[0]].state == F_FABRIC || sent[gap[0]].state == F_ACCEPT || sent[gap[0]].state == F_EITHER) begin
      if (now > ends[4] + 5 * SWEEP + 200) break;
      @(tick);
    end
    if (sent[gap[0]].state != F_DELIVERED) begin
      fail($sformatf("flit 0 of source %0d not delivered: it waited on plane %0d, stalled, while the source held no flit of either stalled plane", W, FIRST));
    end
    wait_delivered(gap[1], 200);
    if (sent[gap[1]].t_rx <= sent[gap[0]].t_rx) fail($sformatf("flit 1 of source %0d delivered ahead of flit 0", W));
    wait_rx_idle(1000);
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'(later.size())) fail($sformatf("RX_LOST grew by %0d, expected %0d", v[31:0] - lost[31:0], later.size()));
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d, expected 0", v[31:0] - stale[31:0]));
    info($sformatf("stall past a held buffer: planes %0d and %0d stalled on edge %0d, %0d gaps released, source %0d kept",
                   FIRST, SECOND, ends[4], later.size(), W));
    write_reg(REG_RELEASE, 64'h0104);
    trial_name = "";
  endtask

  // Setting of one visit. Plane 2 fills while the MAC stalls, and the core
  // then sends one of the flits that wait without a credit, which breaks
  // the interface. Flit 1 of source 14 comes on plane 0, and flit 0 waits on
  // plane 2 behind the fillers. The core holds no credit of plane 2 through
  // three more visits of source 14, so the plane stays full and the gap
  // must be kept; flit 0 must be delivered ahead of flit 1 once the MAC
  // drains.
  task automatic flit_without_credit();
    localparam int S = 14;
    localparam int P = 2;
    int        fillers [$];
    int        gap     [2];
    bit [15:0] e;
    bit [63:0] stale;
    bit [63:0] lost;
    bit [63:0] v;
    longint    start;
    longint    overdrawn;
    wait_rx_idle(1000);
    trial_name = "flit sent without a credit";
    write_reg(REG_RELEASE, 64'h0101);
    read_reg(REG_RX_STALE, stale);
    read_reg(REG_RX_LOST, lost);
    start          = now + 4;
    stall_from     = start;
    stall_to       = NEVER;
    e              = source_next[S];
    gap[1]         = inject_at(S, e + 16'd1, restart_bit(S, e + 16'd1), source_epoch[S], 0, start + 2);
    fill_plane(P, start + 2, fillers);
    gap[0]         = inject_at(S, e, restart_bit(S, e), source_epoch[S], P, start + 2);
    source_next[S] = e + 16'd2;

    uncredited[P] = 1;
    while (uncredited[P] != 0 && now < start + 500) @(tick);
    overdrawn = now;
    if (uncredited[P] != 0 || in_credit[P] != -1) fail($sformatf("bench: no flit sent on plane %0d without a credit", P));
    until_edge(visit_after(S, overdrawn) + 2 * SWEEP + 40);
    stall_to = now + 1;

    while (sent[gap[0]].state == F_FABRIC || sent[gap[0]].state == F_ACCEPT || sent[gap[0]].state == F_EITHER) begin
      if (now > stall_to + 1000) break;
      @(tick);
    end
    if (sent[gap[0]].state != F_DELIVERED) begin
      fail($sformatf("flit 0 of source %0d not delivered: it waited on plane %0d, full, after the core sent a flit there without a credit", S, P));
    end
    wait_delivered(gap[1], 200);
    if (sent[gap[1]].t_rx <= sent[gap[0]].t_rx) fail($sformatf("flit 1 of source %0d delivered ahead of flit 0", S));
    foreach (fillers[i]) wait_delivered(fillers[i], 500);
    wait_rx_idle(1000);
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d, expected 0", v[31:0] - stale[31:0]));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] != lost[31:0]) fail($sformatf("RX_LOST grew by %0d, expected 0", v[31:0] - lost[31:0]));
    if (sent[gap[0]].state == F_DELIVERED) info($sformatf("flit without a credit: flits 0 and 1 of source %0d delivered in order", S));
    write_reg(REG_RELEASE, 64'h0104);
    trial_name = "";
  endtask

  // RELEASE[7:0] is 255, so a plane stalls only after 257 whole sweeps
  // full, which needs a stall count of nine bits. Planes 3 and 6 are held
  // full as in stall_past_held_buffer, and the receive buffer stays free.
  // Plane 3's last flit carries the earlier stamp, as there. Holders 64 and
  // 95 must show a visit count of 0 at their last visit before the stall.
  // At the two visits after it the holder of the older plane must show 1
  // and then 2, and the holder of the later plane 0, since the older
  // stalled plane keeps its count. A setting of one visit then releases
  // every holder in the order of pair_releases, counted from the response
  // to the write.
  task automatic stall_at_setting_255();
    localparam int FIRST  = 3;
    localparam int SECOND = 6;
    int        later   [$];
    int        second  [$];
    int        holders [$];
    int        planes  [$];
    int        checked [2] = '{64, 95};
    int        older;
    int        count;
    bit [15:0] e       [int];
    bit [63:0] lost;
    bit [63:0] v;
    longint    t0;
    longint    fill;
    longint    stall_at;
    longint    start;
    wait_rx_idle(1000);
    trial_name = "stall count at a setting of 255";
    if (watchdog < now + 262 * SWEEP + 6000) watchdog = now + 262 * SWEEP + 6000;
    write_reg(REG_RELEASE, 64'h01FF);
    read_reg(REG_RX_LOST, lost);
    t0 = sweep_end_after(now + 8) + 100;
    for (int s = 64; s < 96; s++) begin
      e[s] = source_next[s];
      holders.push_back(s);
      planes.push_back((s < 80) ? FIRST : SECOND);
    end
    hold_three(64, FIRST, t0, later);
    hold_three(80, SECOND, t0, second);
    later = {later, second};
    until_edge(t0);
    start = now;
    while (in_credit[FIRST] != 0 || in_credit[SECOND] != 0) begin
      if (now - start > 400) break;
      @(tick);
    end
    fill = now;
    if (in_credit[FIRST] != 0 || in_credit[SECOND] != 0) fail($sformatf("bench: planes %0d and %0d not full", FIRST, SECOND));
    if (plane_older(FIRST, SECOND) == plane_older(SECOND, FIRST)) fail($sformatf("bench: planes %0d and %0d not ordered by stamp", FIRST, SECOND));
    older    = plane_older(FIRST, SECOND) ? FIRST : SECOND;
    stall_at = sweep_end_after(fill) + 257 * SWEEP;

    for (int k = -1; k < 2; k++) begin
      foreach (checked[i]) begin
        int s;
        s     = checked[i];
        count = (((s < 80) ? FIRST : SECOND) == older) ? k + 1 : 0;
        until_edge(visit_after(s, stall_at + k * SWEEP) + 8);
        read_reg(reg_context(s), v);
        if (v[23:16] != 8'(count) || !v[40] || v[15:0] != e[s]) begin
          fail($sformatf("CONTEXT[%0d] holds E = %0d, %0d visits and gap bit %0d at visit %0d from the stall, expected E = %0d, %0d and 1 (plane %0d older)",
                         s, v[15:0], v[23:16], v[40], k + 1, e[s], count, older));
        end
      end
    end

    write_reg(REG_RELEASE, 64'h0101);
    pair_releases(holders, later, planes, older, FIRST + SECOND - older, mgmt_response_edge);
    wait_rx_idle(1000);
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'(later.size())) fail($sformatf("RX_LOST grew by %0d, expected %0d", v[31:0] - lost[31:0], later.size()));
    info($sformatf("stall at a setting of 255: planes %0d and %0d stalled on edge %0d, %0d sweeps after the fill", FIRST, SECOND, stall_at, (stall_at - fill) / SWEEP));
    write_reg(REG_RELEASE, 64'h0104);
    trial_name = "";
  endtask

  // Round robin after a stall. Five flits of last_pick fill the output
  // buffer while the MAC stalls, so last_pick holds the pointer, and behind
  // more wait after them. The flits in arrivals then come one per cycle, -1
  // leaving a cycle empty, and the stall ends so that the last of them is
  // last_age cycles old at the first pick. Each head in arrivals but fresh
  // must be in class top from the first pick to its own; fresh must be
  // picked in its first ready cycle.
  task automatic round_robin_trial(input int last_pick, input int behind, input int arrivals [$], input int last_age,
                                   input int expected [$], input int top, input int fresh);
    // Edges from arrival to ready, and from pick to delivery
    localparam int READY_LAG   = 5;
    localparam int DELIVER_LAG = 6;
    int     ids   [$];
    int     heads [$];
    bit     seen  [int];
    longint start;
    longint first;
    longint low;
    longint high;

    wait_rx_idle(1000);
    start      = now + 4;
    first      = start + 7 + behind;
    stall_from = start;
    stall_to   = first + arrivals.size() - 1 + READY_LAG + last_age - 1;
    low        = (top == 0) ? 0 : longint'(1) << (top - 1);
    high       = (top == 8) ? NEVER : (longint'(1) << top) - 1;

    // pointer at the last pick
    for (int i = 0; i < 5 + behind; i++) ids.push_back(send_next(last_pick, i % PLANES, 6 + i));

    // flits, one per cycle
    foreach (arrivals[i]) begin
      int s;
      s = arrivals[i];
      if (s >= 0) begin
        ids.push_back(inject_at(s, source_next[s], restart_bit(s, source_next[s]), source_epoch[s], i % PLANES, first + i));
        source_next[s] = source_next[s] + 16'd1;
        if (!seen.exists(s) && s != fresh) heads.push_back(ids[ids.size() - 1]);
        seen[s] = 1'b1;
      end
    end

    order_source.delete();
    order_edge.delete();
    order_on = 1'b1;
    foreach (ids[i]) wait_delivered(ids[i], 600);
    order_on = 1'b0;

    // delivery order
    if (order_source.size() != 5 + expected.size()) begin
      fail($sformatf("bench: %0d deliveries in the round-robin trial, expected %0d", order_source.size(), 5 + expected.size()));
    end else begin
      string order;
      string want;
      bit    wrong;
      wrong = 1'b0;
      for (int i = 0; i < 5; i++) want = {want, $sformatf(" %0d", last_pick)};
      foreach (expected[i]) want = {want, $sformatf(" %0d", expected[i])};
      foreach (order_source[i]) begin
        order = {order, $sformatf(" %0d", order_source[i])};
        if (i < 5 && order_source[i] != last_pick) wrong = 1'b1;
        if (i >= 5 && order_source[i] != expected[i - 5]) wrong = 1'b1;
      end
      if (wrong) fail($sformatf("heads of class %0d not taken in round-robin order after source %0d (order%s, expected%s)",
                                top, last_pick, order, want));
    end

    // ages at the picks
    begin
      longint first_pick;
      first_pick = NEVER;
      for (int i = 5 + behind; i < ids.size(); i++) begin
        if (sent[ids[i]].t_rx - DELIVER_LAG < first_pick) first_pick = sent[ids[i]].t_rx - DELIVER_LAG;
      end
      foreach (heads[i]) begin
        longint ready;
        longint pick;
        ready = sent[heads[i]].t_xbar + READY_LAG;
        pick  = sent[heads[i]].t_rx - DELIVER_LAG;
        if (first_pick - ready < low || pick - ready > high) begin
          fail($sformatf("bench: head of source %0d %0d cycles old at the first pick and %0d at its own, outside class %0d",
                         source_of(sent[heads[i]].data), first_pick - ready, pick - ready, top));
        end
      end
      if (fresh >= 0) begin
        foreach (ids[i]) begin
          if (i >= 5 + behind && source_of(sent[ids[i]].data) == fresh) begin
            longint age;
            age = (sent[ids[i]].t_rx - DELIVER_LAG) - (sent[ids[i]].t_xbar + READY_LAG);
            if (age != 0) fail($sformatf("bench: head of source %0d picked %0d cycles after it became ready, expected at once", fresh, age));
          end
        end
      end
    end
  endtask

  // Round robin after a lone pick. Five flits of filler fill the output
  // buffer while the MAC stalls. The head of granted then waits lone_age
  // cycles, and ready is high for one edge of the stall, so that granted is
  // picked alone, in class top, and the buffer is full again. The heads come
  // one per cycle after that pick, and the stall ends when the last is
  // last_age cycles old. Each head must be in class next_top from the next
  // pick to its own.
  task automatic lone_pick_trial(input int filler, input int granted, input int lone_age, input int top,
                                 input int heads [$], input int expected [$], input int last_age, input int next_top);
    localparam int READY_LAG   = 5;
    localparam int DELIVER_LAG = 6;
    int     ids [$];
    longint start;
    longint first;
    longint opening;
    longint low;
    longint high;

    wait_rx_idle(1000);
    start      = now + 4;
    first      = start + 7;
    opening    = first + READY_LAG + lone_age - 1;
    stall_from = start;
    stall_gap  = opening;
    stall_to   = opening + heads.size() + READY_LAG + last_age - 1;
    low        = (next_top == 0) ? 0 : longint'(1) << (next_top - 1);
    high       = (next_top == 8) ? NEVER : (longint'(1) << next_top) - 1;

    // pointer at the filler, then the lone head
    for (int i = 0; i < 5; i++) ids.push_back(send_next(filler, i % PLANES, 6 + i));
    ids.push_back(inject_at(granted, source_next[granted], restart_bit(granted, source_next[granted]), source_epoch[granted],
                            0, first));
    source_next[granted] = source_next[granted] + 16'd1;

    // heads, one per cycle after the lone pick
    foreach (heads[i]) begin
      int s;
      s = heads[i];
      ids.push_back(inject_at(s, source_next[s], restart_bit(s, source_next[s]), source_epoch[s], i % PLANES, opening + 1 + i));
      source_next[s] = source_next[s] + 16'd1;
    end

    order_source.delete();
    order_edge.delete();
    order_on = 1'b1;
    foreach (ids[i]) wait_delivered(ids[i], 1000);
    order_on  = 1'b0;
    stall_gap = NEVER;

    // delivery order
    if (order_source.size() != 6 + expected.size()) begin
      fail($sformatf("bench: %0d deliveries in the lone pick trial, expected %0d", order_source.size(), 6 + expected.size()));
    end else begin
      string order;
      string want;
      bit    wrong;
      int    early;
      wrong = 1'b0;
      early = 0;
      for (int i = 0; i < 5; i++) want = {want, $sformatf(" %0d", filler)};
      want = {want, $sformatf(" %0d", granted)};
      foreach (expected[i]) want = {want, $sformatf(" %0d", expected[i])};
      foreach (order_source[i]) begin
        order = {order, $sformatf(" %0d", order_source[i])};
        if (i < 5 && order_source[i] != filler) wrong = 1'b1;
        if (i == 5 && order_source[i] != granted) wrong = 1'b1;
        if (i > 5 && order_source[i] != expected[i - 6]) wrong = 1'b1;
        if (order_edge[i] < stall_to) early++;
      end
      if (wrong) fail($sformatf("heads of class %0d not taken in round-robin order after source %0d, picked in class %0d (order%s, expected%s)",
                                next_top, granted, top, order, want));
      if (early != 1) fail($sformatf("bench: %0d deliveries at the one-edge opening of the stall, expected 1", early));
    end

    // ages at the picks
    begin
      longint lone_ready;
      longint first_pick;
      lone_ready = sent[ids[5]].t_xbar + READY_LAG;
      if (opening + 1 - lone_ready != lone_age) begin
        fail($sformatf("bench: head of source %0d %0d cycles old at its lone pick, expected %0d", granted, opening + 1 - lone_ready, lone_age));
      end
      first_pick = NEVER;
      for (int i = 6; i < ids.size(); i++) begin
        if (sent[ids[i]].t_rx - DELIVER_LAG < first_pick) first_pick = sent[ids[i]].t_rx - DELIVER_LAG;
      end
      for (int i = 6; i < ids.size(); i++) begin
        longint ready;
        longint pick;
        ready = sent[ids[i]].t_xbar + READY_LAG;
        pick  = sent[ids[i]].t_rx - DELIVER_LAG;
        if (first_pick - ready < low || pick - ready > high) begin
          fail($sformatf("bench: head of source %0d %0d cycles old at the first pick and %0d at its own, outside class %0d",
                         source_of(sent[ids[i]].data), first_pick - ready, pick - ready, next_top));
        end
      end
    end
  endtask

  // Round robin in a stream. Five flits of filler fill the output buffer
  // while the MAC stalls, the flits in arrivals come one per cycle, and the
  // stall ends when the first is age cycles old, so that every head is
  // picked at that age, in class top.
  task automatic stream_trial(input int filler, input int arrivals [$], input int age, input int top);
    localparam int READY_LAG   = 5;
    localparam int DELIVER_LAG = 6;
    int     ids [$];
    longint start;
    longint first;

    wait_rx_idle(1000);
    start      = now + 4;
    first      = start + 7;
    stall_from = start;
    stall_to   = first + READY_LAG + age - 1;
    for (int i = 0; i < 5; i++) ids.push_back(send_next(filler, i % PLANES, 6 + i));
    foreach (arrivals[i]) begin
      int s;
      s = arrivals[i];
      ids.push_back(inject_at(s, source_next[s], restart_bit(s, source_next[s]), source_epoch[s], i % PLANES, first + i));
      source_next[s] = source_next[s] + 16'd1;
    end

    order_source.delete();
    order_edge.delete();
    order_on = 1'b1;
    foreach (ids[i]) wait_delivered(ids[i], 600);
    order_on = 1'b0;

    // delivery order
    if (order_source.size() != 5 + arrivals.size()) begin
      fail($sformatf("bench: %0d deliveries in the stream trial, expected %0d", order_source.size(), 5 + arrivals.size()));
    end else begin
      string order;
      string want;
      bit    wrong;
      wrong = 1'b0;
      for (int i = 0; i < 5; i++) want = {want, $sformatf(" %0d", filler)};
      foreach (arrivals[i]) want = {want, $sformatf(" %0d", arrivals[i])};
      foreach (order_source[i]) begin
        order = {order, $sformatf(" %0d", order_source[i])};
        if (i < 5 && order_source[i] != filler) wrong = 1'b1;
        if (i >= 5 && order_source[i] != arrivals[i - 5]) wrong = 1'b1;
      end
      if (wrong) fail($sformatf("heads of class %0d not taken in round-robin order after source %0d (order%s, expected%s)",
                                top, filler, order, want));
    end

    // ages at the picks
    for (int i = 5; i < ids.size(); i++) begin
      longint held;
      held = (sent[ids[i]].t_rx - DELIVER_LAG) - (sent[ids[i]].t_xbar + READY_LAG);
      if (held != age) fail($sformatf("bench: head of source %0d picked %0d cycles old in the stream, expected %0d",
                                      source_of(sent[ids[i]].data), held, age));
    end
  endtask

  // ==========================================================================
  // Run 8: single flits from every source
  // ==========================================================================
  task automatic run_single_flit();
    watchdog = 16000;
    bring_up();
    for (int s = 0; s < ENDPOINTS; s++) begin
      source_midstream(s, 16'(rng.next()));
      source_on[s] = 1'b1;
    end
    for (int p = 0; p < PLANES; p++) begin
      fabric_delay_min[p] = 4;
      fabric_delay_max[p] = 4;
    end
    single_mode = 1'b1;
    single_next = 0;
    use_destinations(0, 128);
    tx_rate    = 30;
    tx_on      = 1'b1;
    sources_on = 1'b1;
    cycles(400);
    window_from = now + 1;
    window_to   = window_from + 1024;
    until_edge(window_to + 1);

    // idle for four sweeps: no visit counts and no release
    quiet(10);
    cycles(4 * SWEEP + 64);
    for (int s = 0; s < ENDPOINTS; s++) check_context(s, 1'b1);

    // a gap in every source, each released by its next visit
    begin
      int ids [$];
      write_reg(REG_RELEASE, 64'h0101);
      for (int s = 0; s < ENDPOINTS; s++) begin
        bit [15:0] e;
        e              = source_next[s];
        ids.push_back(inject(s, e + 16'd1, restart_bit(s, e + 16'd1), source_epoch[s], s % PLANES, 4));
        source_next[s] = e + 16'd2;
      end
      foreach (ids[i]) wait_delivered(ids[i], 3 * SWEEP);
    end

    // release counts of the contexts while no source has had an at-once
    // release, then the release beside a drain
    check_contexts();
    release_beside_drain();
    wrap_up(8'h00, 0);
    window_report();
    $display("FIGURE rx_single_gbps %s", gbps(window_rx, window_to - window_from));
  endtask

  // Release beside a drain, for every source. Source s holds e + 2, its
  // head e arrives, and a flit far ahead of the window follows on the next
  // edge. That flit is judged with e present, one cycle before the pick of
  // e, so its release at once finds the head present and skips nothing,
  // and the drain of e, which takes effect as the release would start,
  // leaves the gap at e + 1 to the sweeper. The sweeper is off, so e + 2
  // must wait for e + 1, which arrives later and must be delivered. A flit
  // is picked five edges after it is on xbar_in_data and seen on
  // mac_rx_data six edges after its pick, as read from the RTL, so the
  // head leaving eleven edges after it arrived places the meeting.
  task automatic release_beside_drain();
    int     tails [ENDPOINTS];
    int     heads [ENDPOINTS];
    int     fars  [ENDPOINTS];
    int     late  [ENDPOINTS];
    string  prompt;
    string  lost;
    longint start;
    wait_rx_idle(1000);
    write_reg(REG_RELEASE, 64'h0000);
    trial_name = "release beside a drain";
    for (int s = 0; s < ENDPOINTS; s++) begin
      tails[s] = inject(s, source_next[s] + 16'd2, restart_bit(s, source_next[s] + 16'd2), source_epoch[s], s % PLANES, 3);
    end
    start = now + 200;
    for (int s = 0; s < ENDPOINTS; s++) begin
      bit [15:0] e;
      int        p;
      e        = source_next[s];
      p        = (s + 3) % PLANES;
      heads[s] = inject_at(s, e, restart_bit(s, e), source_epoch[s], p, start + 24 * s);
      fars[s]  = inject_at(s, e + 16'd40, 1'b0, source_epoch[s], p, start + 24 * s + 1);
    end
    until_edge(start + 24 * ENDPOINTS + 40);

    for (int s = 0; s < ENDPOINTS; s++) begin
      if (sent[heads[s]].state != F_DELIVERED) fail($sformatf("head of source %0d not delivered beside the release", s));
      if (sent[heads[s]].t_rx - sent[heads[s]].t_xbar != 11 || sent[fars[s]].t_xbar != sent[heads[s]].t_xbar + 1) begin
        fail($sformatf("bench: head of source %0d on xbar_in_data at edge %0d and on mac_rx_data at %0d, the flit ahead at %0d, so the meeting was missed",
                       s, sent[heads[s]].t_xbar, sent[heads[s]].t_rx, sent[fars[s]].t_xbar));
      end
      if (sent[tails[s]].state == F_DELIVERED) prompt = {prompt, $sformatf(" %0d", s)};
      late[s]        = inject(s, source_next[s] + 16'd1, restart_bit(s, source_next[s] + 16'd1), source_epoch[s], 0, 3);
      source_next[s] = source_next[s] + 16'd3;
    end
    if (prompt != "") fail($sformatf("release at once beside the drain of a present head stepped over e + 1 in sources%s", prompt));
    until_edge(now + 300);
    foreach (late[s]) if (sent[late[s]].state != F_DELIVERED) lost = {lost, $sformatf(" %0d", s)};
    if (lost != "") fail($sformatf("e + 1 behind the drained head not delivered in sources%s", lost));
    foreach (tails[s]) wait_delivered(tails[s], 300);
    info("release beside a drain: e + 2 waited for e + 1 in every source");

    // With the head missing, the release at once steps over it, in every
    // source, while the sweeper is still off
    trial_name = "release at once over a missing head";
    start      = now + 20;
    for (int s = 0; s < ENDPOINTS; s++) begin
      bit [15:0] e;
      int        p;
      e              = source_next[s];
      p              = (s + 5) % PLANES;
      tails[s]       = inject_at(s, e + 16'd1, restart_bit(s, e + 16'd1), source_epoch[s], p, start + 8 * s);
      fars[s]        = inject_at(s, e + 16'd40, 1'b0, source_epoch[s], p, start + 8 * s + 2);
      source_next[s] = e + 16'd2;
    end
    until_edge(start + 8 * ENDPOINTS + 40);
    foreach (tails[s]) begin
      if (sent[tails[s]].state != F_DELIVERED || sent[tails[s]].t_rx > sent[fars[s]].t_xbar + 20) begin
        fail($sformatf("e + 1 of source %0d not delivered within 20 cycles of the flit ahead of the window", s));
      end
    end
    info("release at once over a missing head: e + 1 delivered in every source");
    trial_name = "";
  endtask

  // ==========================================================================
  // Run 9: incast with late heads
  // ==========================================================================
  // Five of the eight banks are filled to their last slot while the drain is
  // idle. Flits are sent one per cycle, five held behind missing heads and
  // then three duplicates, which take a slot and give it back. With the
  // allocator's rotation from bank 0 after reset, the held flits land in
  // banks 0 to 4 and the duplicates in 5 to 7. Eight more held flits then
  // meet five full banks. The interface does not give the allocation order,
  // so with another order other banks fill, and every flit is still checked
  // when it reaches the MAC.
  task automatic bank_fill();
    localparam int HOLDERS = 41;
    int     held  [$];
    int     heads [$];
    int     count;
    longint start;

    start = now + 8;
    for (int k = 0; k < 520; k++) begin
      bit copy;
      int h;
      int id;
      copy = k < 512 && k % 8 >= 4 && k % 8 < 7;
      h    = copy ? held.size() - 1 : held.size();
      id   = inject_at(h % HOLDERS, 16'(1 + h / HOLDERS), 1'b1, source_epoch[h % HOLDERS], (k + k / 8) % PLANES, start + k);
      if (!copy) held.push_back(id);
    end
    until_edge(start + 540);
    count = 0;
    foreach (held[i]) begin
      if (sent[held[i]].t_xbar == NEVER) count = count + 1;
    end
    if (count > 0) fail($sformatf("bench: %0d flits of the bank fill not sent in time", count));

    // heads, then every source drains
    for (int s = 0; s < HOLDERS; s++) begin
      heads.push_back(inject(s, 16'd0, 1'b1, source_epoch[s], s % PLANES, 3));
      source_next[s] = 16'((held.size() - 1 - s) / HOLDERS + 2);
    end
    foreach (heads[i]) wait_delivered(heads[i], 600);
    foreach (held[i]) wait_delivered(held[i], 600);
    wait_rx_idle(500);
  endtask

  // Default settings. The MAC takes one flit in 64 cycles: mac_rx_ready is
  // high only on the edges init_end + 64k, eight at the same offsets in
  // every sweep, so no sweep goes uncounted for a full receive buffer.
  // Sources 0 to 100 each send flits 0 and 1 on planes 1 to 6, at most 34 a
  // plane, so none of those planes fills. Right after them sources 104 to
  // 107 send flits 0 to 14 on plane 0, of which 48 are captured and 12
  // wait, and sources 120 to 123 send flit 0 on plane 0 behind those and
  // flits 1 to 12 on plane 7, which take every credit of plane 7. Plane 0
  // takes a credit back only when the MAC takes one of its flits, so the
  // heads of sources 120 to 123 reach the core only after more than 200
  // flits have left, long after plane 7 has stalled. Every flit held on
  // plane 0 belongs to a ready source, so plane 0 never stalls and keeps
  // the counts of sources 120 to 123. Their heads must be delivered ahead
  // of flit 1, with nothing counted as stale or lost and no plane failed.
  // The MAC takes a flit in every cycle once the heads have left.
  task automatic two_planes_behind_slow_mac();
    localparam int PACE  = 64;
    localparam int LIMIT = 17000;
    int        early  [$];
    int        held   [$];
    int        heads  [$];
    int        firsts [$];
    int        tails  [$];
    int        rest   [$];
    int        waiting;
    bit [63:0] stale;
    bit [63:0] lost;
    bit [63:0] v;
    longint    start;
    longint    filled [2];
    longint    stall;
    longint    fourth;
    longint    back;
    longint    paced;
    wait_rx_idle(1000);
    trial_name = "two planes full behind a slow MAC";
    read_reg(REG_RX_STALE, stale);
    read_reg(REG_RX_LOST, lost);
    start   = now + 4;
    rx_pace = PACE;
    for (int s = 0; s <= 100; s++) begin
      source_restart(s);
      for (int q = 0; q < 2; q++) early.push_back(inject_at(s, 16'(q), 1'b1, source_epoch[s], 1 + (2 * s + q) % 6, start));
      source_next[s] = 16'd2;
    end
    foreach (early[i]) while (sent[early[i]].t_xbar == NEVER && now < start + 400) @(tick);
    if (sent[early[$]].t_xbar == NEVER) fail("bench: flits of sources 0 to 100 not on xbar_in_data within 400 cycles");

    // plane 0, then plane 7
    for (int s = 104; s < 108; s++) source_restart(s);
    for (int q = 0; q < 15; q++) begin
      for (int s = 104; s < 108; s++) held.push_back(inject_at(s, 16'(q), 1'b1, source_epoch[s], 0, now + 1));
    end
    for (int s = 104; s < 108; s++) source_next[s] = 16'd15;
    for (int i = 0; i < 4; i++) begin
      int s;
      s = 120 + i;
      source_restart(s);
      heads.push_back(inject_at(s, 16'd0, 1'b1, source_epoch[s], 0, now + 1));
      for (int q = 1; q < 13; q++) tails.push_back(inject_at(s, 16'(q), 1'b1, source_epoch[s], 7, now + 1));
      firsts.push_back(tails[$ - 11]);
      source_next[s] = 16'd13;
    end
    foreach (tails[i]) while (sent[tails[i]].t_xbar == NEVER && now < start + 800) @(tick);
    cycles(2);
    filled[0] = full_from[0];
    filled[1] = full_from[7];
    if (sent[tails[$]].t_xbar == NEVER || filled[0] == NEVER || filled[1] == NEVER || fabric[0].size() != 16) begin
      fail($sformatf("bench: planes 0 and 7 not full with 16 flits waiting on plane 0 (%0d waiting, %0d and %0d credits left)",
                     fabric[0].size(), in_credit[0], in_credit[7]));
    end

    // plane 7 stalls after six whole sweeps at the default setting of four
    stall  = sweep_end_after(filled[1]) + 6 * SWEEP;
    fourth = visit_after(123, stall) + 3 * SWEEP;

    // the heads, at one flit in 64 cycles
    back = NEVER;
    do begin
      @(tick);
      if (back == NEVER && in_credit[0] > 0) back = now;
      waiting = 0;
      foreach (heads[i]) if (sent[heads[i]].state == F_FABRIC || sent[heads[i]].state == F_ACCEPT || sent[heads[i]].state == F_EITHER) waiting++;
    end while (waiting > 0 && now < start + LIMIT);
    paced   = now;
    rx_pace = 0;
    if (sent[heads[0]].t_xbar != NEVER && sent[heads[0]].t_xbar <= fourth) begin
      fail($sformatf("bench: flit 0 of source 120 on xbar_in_data at edge %0d, not after the fourth visit of source 123 since plane 7 stalled (edge %0d)",
                     sent[heads[0]].t_xbar, fourth));
    end
    foreach (heads[i]) begin
      if (sent[heads[i]].state == F_DROP || sent[heads[i]].state == F_LATE) begin
        fail($sformatf("flit 0 of source %0d not delivered: it waited on plane 0, full of flits of ready sources, while plane 7 held its flits 1 to 12", 120 + i));
      end
    end
    if (waiting > 0) fail($sformatf("%0d heads of sources 120 to 123 not delivered within %0d cycles", waiting, LIMIT));

    // the rest at full rate
    rest = {early, held, tails};
    do begin
      @(tick);
      waiting = 0;
      foreach (rest[i]) if (sent[rest[i]].state != F_DELIVERED) waiting++;
    end while (waiting > 0 && now < paced + 1000);
    if (waiting > 0) fail($sformatf("%0d flits of sources 0 to 107 and 120 to 123 not delivered within 1000 cycles of the last head", waiting));
    foreach (heads[i]) begin
      if (sent[heads[i]].state == F_DELIVERED && sent[firsts[i]].t_rx <= sent[heads[i]].t_rx) fail($sformatf("flit 1 of source %0d delivered ahead of flit 0", 120 + i));
    end
    wait_rx_idle(1000);
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d, expected 0", v[31:0] - stale[31:0]));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] != lost[31:0]) fail($sformatf("RX_LOST grew by %0d, expected 0", v[31:0] - lost[31:0]));
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0) fail($sformatf("STATUS %h, a plane failed behind the slow MAC", v));
    info($sformatf("two planes behind a slow MAC: planes 0 and 7 full from edges %0d and %0d, plane 7 stalled on edge %0d, plane 0 took a credit back on edge %0d, heads of sources 120 to 123 on xbar_in_data from edge %0d and delivered by edge %0d, %0d cycles after the start",
                   filled[0], filled[1], stall, back, sent[heads[0]].t_xbar, paced, paced - start));
    trial_name = "";
  endtask

  // Setting of one visit. The MAC takes one flit in 256 cycles, so that
  // every sweep counts. Plane C fills with flits 1 to 12 of four sources
  // whose heads wait on plane P, and plane P fills just after it with
  // flits 1 to 10 of four sources whose heads wait on plane C and with
  // flits 8 to 15 of the holder. The holder's flits 0 to 7 come first on
  // the other planes, so it stays ready and is the only ready source that
  // holds flits of P. Sixteen sources with two flits each on those planes
  // share the drain with it, so that it leaves no flit of P before the MAC
  // is opened. Plane C stalls after three whole sweeps. Plane P must not,
  // and must keep the counts of the sources whose heads it holds back, as
  // their visits after the point where P would have stalled find them. The
  // MAC is then opened, and every flit must be delivered in order, with
  // nothing stale or lost and no plane failed.
  task automatic ready_holder_round(input int p, input int c, input int holder);
    localparam int PACE = 256;
    int        others  [$];
    int        kept    [$];
    int        fillers [$];
    int        heads   [$];
    int        firsts  [$];
    int        later   [$];
    int        fill    [$];
    int        rest    [$];
    int        waiting;
    bit [63:0] stale;
    bit [63:0] lost;
    bit [63:0] v;
    longint    start;
    longint    filled  [2];
    longint    stall;
    longint    open;
    wait_rx_idle(1000);
    trial_name = $sformatf("ready holder %0d of plane %0d", holder, p);
    read_reg(REG_RX_STALE, stale);
    read_reg(REG_RX_LOST, lost);
    for (int q = 0; q < PLANES; q++) if (q != p && q != c) others.push_back(q);
    for (int i = 0; i < 4; i++) begin
      kept.push_back((holder + 1 + i) % ENDPOINTS);
      fillers.push_back((holder + 5 + i) % ENDPOINTS);
    end
    start   = now + 4;
    rx_pace = PACE;

    // ready sources, then the holder's first flits
    for (int i = 0; i < 16; i++) begin
      int s;
      s = (holder + 9 + i) % ENDPOINTS;
      source_restart(s);
      for (int q = 0; q < 2; q++) rest.push_back(inject_at(s, 16'(q), 1'b1, source_epoch[s], others[(i + q) % others.size()], start));
      source_next[s] = 16'd2;
    end
    source_restart(holder);
    for (int q = 0; q < 8; q++) rest.push_back(inject_at(holder, 16'(q), 1'b1, source_epoch[holder], others[q % others.size()], start + 40));

    // plane C, then plane P
    foreach (kept[i]) source_restart(kept[i]);
    foreach (fillers[i]) source_restart(fillers[i]);
    for (int q = 1; q < 13; q++) begin
      foreach (kept[i]) begin
        fill.push_back(inject_at(kept[i], 16'(q), 1'b1, source_epoch[kept[i]], c, start + 80));
        if (q == 1) later.push_back(fill[$]);
      end
    end
    foreach (fillers[i]) heads.push_back(inject_at(fillers[i], 16'd0, 1'b1, source_epoch[fillers[i]], c, start + 80));
    for (int q = 1; q < 11; q++) begin
      foreach (fillers[i]) begin
        fill.push_back(inject_at(fillers[i], 16'(q), 1'b1, source_epoch[fillers[i]], p, start + 140));
        if (q == 1) firsts.push_back(fill[$]);
      end
    end
    for (int q = 8; q < 16; q++) fill.push_back(inject_at(holder, 16'(q), 1'b1, source_epoch[holder], p, start + 140));
    foreach (kept[i]) heads.push_back(inject_at(kept[i], 16'd0, 1'b1, source_epoch[kept[i]], p, start + 140));
    firsts = {firsts, later};
    foreach (kept[i]) source_next[kept[i]] = 16'd13;
    foreach (fillers[i]) source_next[fillers[i]] = 16'd11;
    source_next[holder] = 16'd16;

    foreach (fill[i]) while (sent[fill[i]].t_xbar == NEVER && now < start + 600) @(tick);
    cycles(2);
    filled[0] = full_from[c];
    filled[1] = full_from[p];
    if (sent[fill[$]].t_xbar == NEVER || filled[0] == NEVER || filled[1] == NEVER || filled[0] >= filled[1]) begin
      fail($sformatf("bench: plane %0d not full ahead of plane %0d (%0d and %0d credits left)", c, p, in_credit[c], in_credit[p]));
    end

    // P would stall after three whole sweeps, and the next visits release
    stall = sweep_end_after(filled[1] + 8) + 3 * SWEEP;
    open  = 0;
    foreach (kept[i]) if (visit_after(kept[i], stall) > open) open = visit_after(kept[i], stall);
    open = open + 8;
    while (now < open) begin
      @(tick);
      if (in_credit[p] != 0 || in_credit[c] != 0) begin
        fail($sformatf("bench: plane %0d or %0d took a credit back on edge %0d, ahead of edge %0d", p, c, now, open));
        break;
      end
    end
    rx_pace = 0;

    rest = {rest, fill, heads};
    do begin
      @(tick);
      waiting = 0;
      foreach (rest[i]) if (sent[rest[i]].state != F_DELIVERED && sent[rest[i]].state != F_DROP && sent[rest[i]].state != F_LATE) waiting++;
    end while (waiting > 0 && now < open + 1000);
    for (int i = 4; i < 8; i++) begin
      if (sent[heads[i]].state == F_DROP || sent[heads[i]].state == F_LATE) begin
        fail($sformatf("flit 0 of source %0d not delivered: it waited on plane %0d, whose only ready holder was source %0d, while plane %0d stalled",
                       kept[i - 4], p, holder, c));
      end
    end
    foreach (rest[i]) begin
      if (sent[rest[i]].state != F_DELIVERED) begin
        fail($sformatf("source %0d sequence %0d not delivered within 1000 cycles of the MAC opening", source_of(sent[rest[i]].data), seq_of(sent[rest[i]].data)));
        break;
      end
    end
    foreach (heads[i]) begin
      if (sent[firsts[i]].t_rx <= sent[heads[i]].t_rx) fail($sformatf("flit 1 of source %0d delivered ahead of flit 0", source_of(sent[heads[i]].data)));
    end
    wait_rx_idle(1000);
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d, expected 0", v[31:0] - stale[31:0]));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] != lost[31:0]) fail($sformatf("RX_LOST grew by %0d, expected 0", v[31:0] - lost[31:0]));
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0) fail($sformatf("STATUS %h, a plane failed", v));
    info($sformatf("ready holder %0d of plane %0d: planes %0d and %0d full from edges %0d and %0d, MAC opened on edge %0d",
                   holder, p, c, p, filled[0], filled[1], open));
    trial_name = "";
  endtask

  // One round for every plane. The holders are 48 sources apart, one in
  // each group of 16 sources.
  task automatic ready_holder_rounds();
    write_reg(REG_RELEASE, 64'h0101);
    for (int p = 0; p < PLANES; p++) ready_holder_round(p, (p + 3) % PLANES, (36 + 48 * p) % ENDPOINTS);
    write_reg(REG_RELEASE, 64'h0104);
  endtask

  // RELEASE is 0x0202 and the MAC takes one flit in 128 cycles. Source 103
  // is picked last, and sources 0 to 100 then hold flits 0 and 1 on planes
  // 0 and 4 to 7, so the round robin serves each of them before sources 104
  // and 105. Those send flits 0 to depth - 1 on plane 2, and sources 108 to
  // 111 send flit 0 on plane 1, where it is held up, and fill plane 2 with
  // their next flits. Sources 112 to 127 send flit 0 on plane 1 and flits 1
  // to 3 on plane 3, which fills after plane 2. Plane 1 fails and loses the
  // twenty heads. Sources 104 and 105 are ready holders of plane 2 at any
  // depth up to the whole window, so plane 2 never stalls and keeps the
  // counts of sources 112 to 127, and plane 3 keeps those of sources 108 to
  // 111. No gap may be released before plane 2 returns its first credit.
  // The MAC is then opened, the twenty gaps are released as the rules
  // allow, and every other flit must be delivered in order.
  task automatic deep_ready_holder(input int depth);
    localparam int PACE = 128;
    int        spread [5] = '{0, 4, 5, 6, 7};
    int        early  [$];
    int        held   [$];
    int        heads  [$];
    int        rest   [$];
    int        tail;
    int        waiting;
    bit [63:0] releases;
    bit [63:0] lost;
    bit [63:0] stale;
    bit [63:0] v;
    longint    start;
    longint    filled [2];
    longint    down;
    longint    freed;
    wait_rx_idle(1000);
    trial_name = $sformatf("ready holders of %0d flits of a full plane", depth);
    tail = (48 - 2 * depth) / 4;
    write_reg(REG_RELEASE, 64'h0202);
    read_reg(REG_RELEASES, releases);
    read_reg(REG_RX_LOST, lost);
    read_reg(REG_RX_STALE, stale);
    wait_delivered(send_next(103, 0, 3), 200);

    // sources 0 to 100
    rx_pace = PACE;
    start   = now + 4;
    for (int s = 0; s <= 100; s++) begin
      source_restart(s);
      early.push_back(inject_at(s, 16'd0, 1'b1, source_epoch[s], spread[(2 * s) % 5], start));
      source_next[s] = 16'd2;
    end
    cycles(1);
    for (int s = 0; s <= 100; s++) early.push_back(inject_at(s, 16'd1, 1'b1, source_epoch[s], spread[(2 * s + 1) % 5], start));
    foreach (early[i]) while (sent[early[i]].t_xbar == NEVER && now < start + 400) @(tick);
    if (sent[early[$]].t_xbar == NEVER) fail("bench: flits of sources 0 to 100 not on xbar_in_data within 400 cycles");

    // plane 2, then plane 3
    for (int s = 104; s < 128; s++) source_restart(s);
    for (int q = 0; q < depth; q++) begin
      for (int s = 104; s < 106; s++) held.push_back(inject_at(s, 16'(q), 1'b1, source_epoch[s], 2, now + 3));
      for (int s = 108; s < 112; s++) begin
        if (q == 0) heads.push_back(inject_at(s, 16'd0, 1'b1, source_epoch[s], 1, now + 1000));
        else if (q <= tail) held.push_back(inject_at(s, 16'(q), 1'b1, source_epoch[s], 2, now + 3));
      end
      cycles(1);
    end
    for (int q = 0; q < 4; q++) begin
      for (int s = 112; s < 128; s++) begin
        if (q == 0) heads.push_back(inject_at(s, 16'd0, 1'b1, source_epoch[s], 1, now + 1000));
        else held.push_back(inject_at(s, 16'(q), 1'b1, source_epoch[s], 3, now + 3));
      end
      cycles(1);
    end
    for (int s = 104; s < 106; s++) source_next[s] = 16'(depth);
    for (int s = 108; s < 112; s++) source_next[s] = 16'(tail + 1);
    for (int s = 112; s < 128; s++) source_next[s] = 16'd4;
    foreach (held[i]) while (sent[held[i]].t_xbar == NEVER && now < start + 800) @(tick);
    cycles(4);
    filled[0] = full_from[2];
    filled[1] = full_from[3];
    if (sent[held[$]].t_xbar == NEVER || in_credit[2] != 0 || in_credit[3] != 0 || filled[0] >= filled[1]
        || !plane_older(2, 3) || fabric[1].size() != 20) begin
      fail($sformatf("bench: planes 2 and 3 not full in that order with 20 heads held up on plane 1 (%0d and %0d credits left, %0d heads)",
                     in_credit[2], in_credit[3], fabric[1].size()));
    end
    link_down[1] = 1'b1;
    cycles(1);
    down = link_down_edge[1];

    // nothing released up to the first credit of plane 2
    while (in_credit[2] <= 0 && now < down + 40 * SWEEP) @(tick);
    freed = now;
    if (in_credit[2] <= 0) fail("bench: plane 2 returned no credit within 40 sweeps of the failure");
    if (freed < sweep_end_after(filled[1]) + 8 * SWEEP) begin
      fail($sformatf("bench: plane 2 returned a credit on edge %0d, too early for a stall of both planes and two visits", freed));
    end
    read_reg(REG_RELEASES, v);
    if (v[31:0] != releases[31:0]) begin
      fail($sformatf("RELEASES grew by %0d before plane 2 returned its first credit on edge %0d, expected 0", v[31:0] - releases[31:0], freed));
    end
    read_reg(REG_RX_LOST, v);
    if (v[31:0] != lost[31:0]) begin
      fail($sformatf("RX_LOST grew by %0d before plane 2 returned its first credit on edge %0d, expected 0", v[31:0] - lost[31:0], freed));
    end

    // the rest with the MAC open
    rx_pace = 0;
    rest    = {early, held};
    do begin
      @(tick);
      waiting = 0;
      foreach (rest[i]) if (sent[rest[i]].state != F_DELIVERED) waiting++;
    end while (waiting > 0 && now < freed + 24 * SWEEP);
    if (waiting > 0) fail($sformatf("%0d flits not delivered within 24 sweeps of the MAC opening", waiting));
    foreach (heads[i]) if (sent[heads[i]].state != F_LOST) fail($sformatf("flit 0 of source %0d not lost on plane 1", source_of(sent[heads[i]].data)));
    wait_rx_idle(1000);
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d, expected 0", v[31:0] - stale[31:0]));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'd20) fail($sformatf("RX_LOST grew by %0d, expected 20 for the heads lost on plane 1", v[31:0] - lost[31:0]));
    info($sformatf("ready holders of %0d flits: planes 2 and 3 full from edges %0d and %0d, plane 1 failed on edge %0d, plane 2 took a credit back on edge %0d, all delivered by edge %0d",
                   depth, filled[0], filled[1], down, freed, last_tail(rest)));

    // clear plane 1 again
    wait_pass_done(now + 1500);
    link_down[1] = 1'b0;
    cycles(5);
    write_reg(REG_FAILED, 64'h02);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0 || v[31:24] != 0) fail($sformatf("STATUS %h after clearing plane 1 with no credit out", v));
    write_reg(REG_RELEASE, 64'h0104);
    trial_name = "";
  endtask

  task automatic run_incast();
    int ids   [$];
    int heads [$];
    watchdog = 130000;
    bring_up();
    bank_fill();

    // age order: every source in a pair, then in a triple, each group kept
    // ready with eight flits per source
    for (int s = 0; s < 64; s++) begin
      int group [$];
      group = (s % 2 == 0) ? '{s, s + 64} : '{s + 64, s};
      drain_rotation(group, 8);
    end
    for (int s = 0; s < 43; s++) begin
      int group [$];
      group = (s < 42) ? '{s, s + 43, s + 86} : '{s, s + 43, 127};
      drain_rotation(group, 8);
    end
    info($sformatf("drain rotation of 64 pairs and 43 triples done at edge %0d", now));

    for (int round = 0; round < 2; round++) begin
      longint start;
      ids.delete();
      heads.delete();
      for (int s = 0; s < 32; s++) begin
        int src;
        src = 64 + s;
        heads.push_back(send_next(src, 2, (round == 0) ? 300 : 250));
        for (int i = 1; i < 16; i++) begin
          int p;
          p = rng.below(7);
          if (p >= 2) p = p + 1;
          ids.push_back(send_next(src, p, rng.between(2, 8)));
        end
      end
      start = now;
      foreach (heads[i]) wait_delivered(heads[i], 2000);
      foreach (ids[i]) wait_delivered(ids[i], 2000);
      info($sformatf("round %0d: 512 flits delivered %0d cycles after the first was sent", round, now - start));
      wait_drained(500);
    end
    two_planes_behind_slow_mac();
    ready_holder_rounds();
    deep_ready_holder(16);
    deep_ready_holder(14);
    use_sources(64, 32);
    use_destinations(0, 20);
    tx_on      = 1'b1;
    sources_on = 1'b1;
    cycles(300);
    wrap_up(8'h00, 2);
  endtask

  // ==========================================================================
  // Run 10: window errors and the late head around a release
  // ==========================================================================
  task automatic run_window();
    int        id;
    int        probe;
    int        ids       [$];
    bit [15:0] e;
    longint    t_release;
    longint    lag;
    longint    turn;
    int        offsets   [9];
    int        heads     [9];
    int        tails     [9];
    longint    down;
    longint    after_fail;
    watchdog = 52000;
    bring_up();
    write_reg(REG_RELEASE, 64'h0000);
    for (int p = 0; p < PLANES; p++) begin
      fabric_delay_min[p] = 3;
      fabric_delay_max[p] = 3;
    end

    // synchronise the sources, some with restart and some mid-stream
    for (int s = 10; s < 15; s++) source_on[s] = 1'b1;
    source_on[20] = 1'b1;
    for (int s = 40; s < 49; s++) begin
      source_midstream(s, 16'(1000 * s));
      source_on[s] = 1'b1;
    end
    for (int s = 0; s < ENDPOINTS; s++) source_left[s] = 4;
    sources_on = 1'b1;
    cycles(150);
    sources_on = 1'b0;
    wait_drained(500);

    // duplicate of a held flit
    e = source_next[10];
    void'(inject(10, e + 16'd1, restart_bit(10, e + 16'd1), source_epoch[10], 1, 3));
    settle();
    void'(inject(10, e + 16'd1, restart_bit(10, e + 16'd1), source_epoch[10], 2, 3));
    settle();
    id              = inject(10, e, restart_bit(10, e), source_epoch[10], 3, 3);
    source_next[10] = e + 16'd2;
    wait_delivered(id, 100);
    settle();

    // stale by distance
    e = source_next[14];
    void'(inject(14, e - 16'd3, restart_bit(14, e - 16'd3), source_epoch[14], 1, 3));
    settle();
    id              = inject(14, e, restart_bit(14, e), source_epoch[14], 4, 3);
    source_next[14] = e + 16'd1;
    wait_delivered(id, 100);

    // ahead of the window with nothing held: resynchronise
    e               = source_next[11];
    id              = inject(11, e + 16'd40, 1'b0, source_epoch[11], 1, 3);
    source_next[11] = e + 16'd41;
    wait_delivered(id, 100);
    settle();

    // ahead of the window with flits held: release at once
    e = source_next[12];
    ids.delete();
    ids.push_back(inject(12, e + 16'd1, restart_bit(12, e + 16'd1), source_epoch[12], 1, 3));
    ids.push_back(inject(12, e + 16'd2, restart_bit(12, e + 16'd2), source_epoch[12], 2, 3));
    settle();
    probe = inject(12, e + 16'd30, 1'b0, source_epoch[12], 3, 3);
    wait_delivered(ids[0], 100);
    lag = sent[ids[0]].t_rx - sent[probe].t_xbar;
    wait_delivered(ids[1], 100);
    settle();
    void'(inject(12, e, restart_bit(12, e), source_epoch[12], 4, 3));
    source_next[12] = e + 16'd3;
    settle();

    // new epoch with flits held: they are discarded
    e = source_next[13];
    ids.delete();
    ids.push_back(inject(13, e + 16'd1, restart_bit(13, e + 16'd1), source_epoch[13], 1, 3));
    ids.push_back(inject(13, e + 16'd2, restart_bit(13, e + 16'd2), source_epoch[13], 2, 3));
    settle();
    source_restart(13);
    id              = inject(13, 16'd0, 1'b1, source_epoch[13], 5, 3);
    source_next[13] = 16'd1;
    wait_delivered(id, 100);
    for (int s = 10; s < 15; s++) source_left[s] = 6;
    sources_on = 1'b1;
    cycles(60);
    sources_on = 1'b0;
    wait_drained(500);
    foreach (ids[i]) if (sent[ids[i]].state != F_DISCARDED) fail("flit held across a new epoch was not discarded");

    // sweeper release, which also gives the visit phase
    write_reg(REG_RELEASE, 64'h0101);
    e = source_next[20];
    ids.delete();
    ids.push_back(inject(20, e + 16'd1, restart_bit(20, e + 16'd1), source_epoch[20], 1, 3));
    ids.push_back(inject(20, e + 16'd2, restart_bit(20, e + 16'd2), source_epoch[20], 2, 3));
    wait_delivered(ids[0], 1600);
    t_release = sent[ids[0]].t_rx;
    info($sformatf("sweeper released source 20 after %0d cycles, at-once release takes %0d cycles to the MAC",
                   t_release - sent[ids[1]].t_xbar, lag));
    void'(inject(20, e, restart_bit(20, e), source_epoch[20], 3, 3));
    source_next[20] = e + 16'd3;
    settle();

    // late heads landing around the release, one source per offset
    // The visit of source 40 follows the one of source 20 by 80 cycles in
    // every sweep. Its gap opens one sweep and 60 cycles ahead, so that the
    // visit before finds it at a count of 0 and that visit releases it.
    offsets = '{-6, -2, 2, 4, 5, 6, 7, 8, 12};
    turn    = t_release + 4 * (40 - 20) - lag;
    while (turn < now + SWEEP + 80) turn = turn + SWEEP;
    until_edge(turn - SWEEP - 60);
    for (int i = 0; i < 9; i++) begin
      int g;
      g = 40 + i;
      e = source_next[g];
      void'(inject(g, e + 16'd1, 1'b0, source_epoch[g], 1, 3));
      tails[i]       = inject(g, e + 16'd2, 1'b0, source_epoch[g], 2, 3);
      heads[i]       = inject_at(g, e, 1'b0, source_epoch[g], 7, turn + 4 * i + offsets[i]);
      source_next[g] = e + 16'd3;
    end
    foreach (tails[i]) wait_delivered(tails[i], 1400);
    foreach (heads[i]) begin
      while (sent[heads[i]].state == F_FABRIC || sent[heads[i]].state == F_ACCEPT || sent[heads[i]].state == F_EITHER) begin
        if (now > turn + 1400) fail($sformatf("late head of source %0d neither delivered nor dropped", 40 + i));
        @(tick);
      end
    end
    settle();
    for (int i = 0; i < 9; i++) begin
      info($sformatf("late head of source %0d at offset %0d: %s", 40 + i, offsets[i],
                     (sent[heads[i]].state == F_DELIVERED) ? "delivered, no release" : "dropped after the release"));
    end
    request_meetings();
    release_past_gap();
    visit_after_return();

    // Post-failure setting for RELEASE[15:8] + 1 sweeps after a failure,
    // normal one after. The gap of source 11 is a sweep old at the failure,
    // so a visit has found it and the next one counts. The gap of source 13
    // opens in the second post-failure sweep, so the visit under that
    // setting finds it at a count of 0 and only the normal setting of 4
    // releases it.
    wait_rx_idle(1000);
    write_reg(REG_RELEASE, 64'h0104);
    cycles(SWEEP + 8);
    e               = source_next[11];
    id              = inject(11, e + 16'd1, restart_bit(11, e + 16'd1), source_epoch[11], 1, 3);
    source_next[11] = e + 16'd2;
    cycles(SWEEP + 20);
    link_down[7] = 1'b1;
    cycles(1);
    down = link_down_edge[7];
    while (sent[id].state != F_DELIVERED && now < down + SWEEP + 64) @(tick);
    if (sent[id].state != F_DELIVERED) fail("gap of source 11 not released within the sweep after a plane failure");
    wait_delivered(id, 4 * SWEEP);
    after_fail = sent[id].t_rx - down;
    until_edge(down + SWEEP + 100);
    e               = source_next[13];
    id              = inject(13, e + 16'd1, restart_bit(13, e + 16'd1), source_epoch[13], 2, 3);
    source_next[13] = e + 16'd2;
    wait_delivered(id, 5 * SWEEP + 200);
    lag = sent[id].t_rx - sent[id].t_xbar;
    info($sformatf("release of source 11 %0d cycles after the failure, of source 13 %0d cycles after its gap",
                   after_fail, lag));
    if (lag < 4 * SWEEP - 8 || lag > 5 * SWEEP + 64) fail($sformatf("gap of source 13 released after %0d cycles with a setting of 4 visits", lag));
    wait_pass_done(now + 1500);
    same_cycle_meetings();
    pick_meetings();

    // A second failure, of plane 6, on an edge of the other parity than the
    // first, so that the post-failure setting is tried from both parities of
    // the sweeper's four-cycle frame. The gap of source 12 is again a sweep
    // old at the failure.
    wait_rx_idle(1000);
    e               = source_next[12];
    id              = inject(12, e + 16'd1, restart_bit(12, e + 16'd1), source_epoch[12], 1, 3);
    source_next[12] = e + 16'd2;
    cycles(SWEEP + 8);
    if (now % 2 != down % 2) cycles(1);
    link_down[6] = 1'b1;
    cycles(1);
    if (link_down_edge[6] % 2 == down % 2) fail("bench: both link-downs on edges of one parity");
    while (sent[id].state != F_DELIVERED && now < link_down_edge[6] + SWEEP + 64) @(tick);
    if (sent[id].state != F_DELIVERED) begin
      fail("gap of source 12 not released within the sweep after the second plane failure");
    end else begin
      info($sformatf("release of source 12 %0d cycles after the second failure, %0d edges after the first",
                     sent[id].t_rx - link_down_edge[6], link_down_edge[6] - down));
    end
    wait_pass_done(now + 1500);
    young_gap_after_failure();
    post_failure_trial(5, 64'h0104, 50, 52);
    post_failure_trial(3, 64'h0204, 54, 56);
    lowered_release_window();

    for (int s = 40; s < 49; s++) begin
      source_left[s] = 20;
      source_on[s]   = 1'b1;
    end
    for (int p = 0; p < PLANES; p++) begin
      fabric_delay_min[p] = 2;
      fabric_delay_max[p] = 12;
    end
    sources_on = 1'b1;
    cycles(200);
    wrap_up(8'h00, 6);
    for (int i = 0; i < 9; i++) begin
      bit [63:0] v;
      read_reg(reg_context(40 + i), v);
      if (v[39:24] != 16'(rx_model.sweeper_releases[40 + i])) fail($sformatf("CONTEXT[%0d] counts %0d releases, expected %0d", 40 + i, v[39:24], rx_model.sweeper_releases[40 + i]));
    end
  endtask

  // Default settings, so the post-failure setting is one visit. Source 112
  // has E = 1 and nothing present at one visit, plane 4 fails 294 edges
  // later, and at the next visit, in the post-failure sweep, flit 2 has
  // been present for a few cycles with flit 1 still on its way. That gap has
  // been seen by no earlier visit and will fill, so it must not be released.
  // Flit 1 comes eight edges after flit 2 on another plane and must be
  // delivered first, with nothing counted as stale or lost.
  //
  // The sweeper visits source s on edge init_end + 4s of every sweep, as
  // read from the RTL.
  task automatic young_gap_after_failure();
    localparam int S = 112;
    int        flits [3];
    bit [63:0] stale;
    bit [63:0] lost;
    bit [63:0] v;
    longint    visit;
    longint    start;
    wait_rx_idle(1000);
    trial_name = "young gap after a failure";
    write_reg(REG_RELEASE, 64'h0104);
    source_restart(S);
    flits[0] = inject(S, 16'd0, 1'b1, source_epoch[S], 1, 3);
    wait_delivered(flits[0], 100);
    read_reg(REG_RX_STALE, stale);
    read_reg(REG_RX_LOST, lost);
    visit = init_end + 4 * S;
    while (visit < now + 8) visit = visit + SWEEP;

    flits[2]       = inject_at(S, 16'd2, 1'b1, source_epoch[S], 2, visit + SWEEP - 6);
    flits[1]       = inject_at(S, 16'd1, 1'b1, source_epoch[S], 3, visit + SWEEP + 2);
    source_next[S] = 16'd3;
    until_edge(visit + 293);
    link_down[4] = 1'b1;
    cycles(1);
    if (link_down_edge[4] != visit + 294) fail("bench: plane 4 did not fail 294 edges after the visit");

    start = now;
    while (sent[flits[1]].state != F_DELIVERED || sent[flits[2]].state != F_DELIVERED) begin
      if (sent[flits[1]].state == F_DROP || sent[flits[1]].state == F_LATE || now - start > SWEEP + 100) break;
      @(tick);
    end
    if (sent[flits[2]].t_xbar != visit + SWEEP - 6 || sent[flits[1]].t_xbar != visit + SWEEP + 2) begin
      fail($sformatf("bench: flits 2 and 1 of source %0d on xbar_in_data at edges %0d and %0d, not %0d and %0d, so the visit was missed",
                     S, sent[flits[2]].t_xbar, sent[flits[1]].t_xbar, visit + SWEEP - 6, visit + SWEEP + 2));
    end
    if (sent[flits[1]].state != F_DELIVERED) begin
      fail($sformatf("flit 1 of source %0d not delivered: its gap was 6 cycles old at the first visit that saw it, in the sweep after a failure", S));
    end else if (sent[flits[2]].state != F_DELIVERED || sent[flits[2]].t_rx <= sent[flits[1]].t_rx) begin
      fail($sformatf("flit 2 of source %0d not delivered after flit 1", S));
    end
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d over the young gap of source %0d, expected 0", v[31:0] - stale[31:0], S));
    read_reg(REG_RX_LOST, v);
    if (v[31:0] != lost[31:0]) fail($sformatf("RX_LOST grew by %0d over the young gap of source %0d, expected 0", v[31:0] - lost[31:0], S));
    wait_pass_done(now + 1500);
    if (sent[flits[1]].state == F_DELIVERED) info($sformatf("young gap after a failure: flits 1 and 2 of source %0d delivered in order", S));
    trial_name = "";
  endtask

  // The post-failure setting lasts RELEASE[15:8] + 1 sweeps from the
  // failure of plane p. Flit 1 of source young comes twenty edges after the
  // failure, with its head never sent, so the first visit after the failure
  // finds the gap, and the visit RELEASE[15:8] sweeps later, the last under
  // the post-failure setting, must release it. Flit 1 of source late comes
  // after its first visit, so its gap is found a sweep later, and its visit
  // RELEASE[15:8] + 1 sweeps after that falls under the normal setting of 4
  // and must keep the gap. Its head comes after that visit and must be
  // delivered.
  task automatic post_failure_trial(input int p, input bit [63:0] setting, input int young, input int late);
    int        visits;
    int        tails [2];
    int        head;
    bit [63:0] lost;
    bit [63:0] stale;
    bit [63:0] v;
    longint    down;
    longint    first;
    longint    due;
    longint    keep;
    wait_rx_idle(1000);
    visits     = int'(setting[15:8]);
    trial_name = $sformatf("post-failure setting of %0d visits", visits);
    write_reg(REG_RELEASE, setting);
    read_reg(REG_RX_LOST, lost);
    read_reg(REG_RX_STALE, stale);
    down = visit_after(young, now + 200) - 100;
    until_edge(down - 1);
    link_down[p] = 1'b1;
    cycles(1);
    if (link_down_edge[p] != down) fail($sformatf("bench: plane %0d failed on edge %0d, not %0d", p, link_down_edge[p], down));

    source_restart(young);
    source_restart(late);
    first    = visit_after(young, down);
    due      = first + visits * SWEEP;
    keep     = visit_after(late, down) + (visits + 1) * SWEEP;
    tails[0] = inject_at(young, 16'd1, 1'b1, source_epoch[young], 1, down + 20);
    tails[1] = inject_at(late, 16'd1, 1'b1, source_epoch[late], 2, visit_after(late, down) + 40);
    source_next[young] = 16'd2;
    source_next[late]  = 16'd2;

    while (sent[tails[0]].state != F_DELIVERED && now < due + 100) @(tick);
    if (sent[tails[0]].state != F_DELIVERED) begin
      fail($sformatf("gap of source %0d, found by its first visit after the failure of plane %0d, not released %0d sweeps later",
                     young, p, visits));
    end else if (sent[tails[0]].t_rx <= due || sent[tails[0]].t_rx > due + 40) begin
      fail($sformatf("gap of source %0d released on edge %0d, the visit %0d sweeps after the one that found it is edge %0d",
                     young, sent[tails[0]].t_rx, visits, due));
    end

    head = inject_at(late, 16'd0, 1'b1, source_epoch[late], 2, keep + 20);
    wait_delivered(tails[1], keep + 300 - now);
    if (sent[head].state != F_DELIVERED || sent[tails[1]].t_rx <= sent[head].t_rx) begin
      fail($sformatf("head of source %0d not delivered ahead of flit 1: its gap was released on edge %0d, under the normal setting",
                     late, keep));
    end
    wait_pass_done(now + 1500);
    wait_rx_idle(1000);
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'd1) fail($sformatf("RX_LOST grew by %0d, expected 1 for the head of source %0d", v[31:0] - lost[31:0], young));
    read_reg(REG_RX_STALE, v);
    if (v[31:0] != stale[31:0]) fail($sformatf("RX_STALE grew by %0d, expected 0", v[31:0] - stale[31:0]));
    info($sformatf("post-failure setting of %0d visits: source %0d released on edge %0d, %0d edges after the failure; source %0d kept",
                   visits, young, sent[tails[0]].t_rx, sent[tails[0]].t_rx - down, late));
    trial_name = "";
  endtask

  // RELEASE is 0x0308 when plane 6 fails alone on edge F, which opens a
  // window of 4 sweeps, and a write of 0x0208 enters 1,700 edges later,
  // after visit 384 of that window. The window must then end at the next
  // visit. Sources 41, 110, 49 and 35 send flit 0 and, ten edges later,
  // flit 2 from F + 2,448 on, and flit 1 never comes. Every gap is first
  // found under the normal setting of 8, so flit 2 must leave after the
  // visit 8 sweeps on from the first that can find the gap, and by the one
  // 8 sweeps on from the last. Planes 3 to 7 are cleared first so that
  // plane 6 fails alone, and afterwards plane 6 is cleared and RELEASE is
  // set back to 0x0204.
  task automatic lowered_release_window();
    int        sources      [4] = '{41, 110, 49, 35};
    int        heads        [4];
    int        tails        [4];
    longint    first        [4];
    longint    last         [4];
    bit        checked      [4];
    bit [15:0] address      [3] = '{REG_RX_LOST, REG_RELEASES, REG_RX_STALE};
    bit [63:0] start_counts [3];
    bit [63:0] end_counts   [3];
    bit [63:0] v;
    longint    down;
    longint    lowered;
    longint    deadline;
    int        left;
    string     delays;
    wait_rx_idle(1000);
    trial_name = "window after a lowered RELEASE[15:8]";

    // planes 3 to 7 back
    for (int p = 3; p < PLANES; p++) link_down[p] = 1'b0;
    cycles(10);
    write_reg(REG_FAILED, 64'hF8);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0 || v[23:16] != 0) fail($sformatf("STATUS %h after clearing planes 3 to 7", v));
    write_reg(REG_RELEASE, 64'h0308);
    foreach (address[i]) read_reg(address[i], start_counts[i]);

    // plane 6 fails, then RELEASE[15:8] drops to 2 late in the window
    link_down[6] = 1'b1;
    cycles(1);
    down = link_down_edge[6];
    if (link_down != 8'h40) fail($sformatf("bench: link-down %h when plane 6 failed", link_down));
    until_edge(down + 1699);
    write_reg(REG_RELEASE, 64'h0208);
    lowered = mgmt_request_edge;
    if (lowered < down + 4 * 384 + 8 || mgmt_response_edge > down + 4 * 512 - 8) begin
      fail($sformatf("bench: RELEASE write entered %0d and was answered %0d edges after the failure, not between visits 384 and 512 of the window",
                     lowered - down, mgmt_response_edge - down));
    end

    // flit 0 and, ten edges later, flit 2 of every source
    foreach (sources[i]) begin
      int s;
      s = sources[i];
      source_restart(s);
      heads[i]       = inject_at(s, 16'd0, 1'b1, source_epoch[s], i, down + 2448 + 10 * i);
      tails[i]       = inject_at(s, 16'd2, 1'b1, source_epoch[s], i + 1, down + 2458 + 10 * i);
      source_next[s] = 16'd3;
    end
    foreach (heads[i]) wait_delivered(heads[i], 1000);
    foreach (tails[i]) begin
      if (sent[tails[i]].t_xbar == NEVER) fail($sformatf("bench: flit 2 of source %0d not captured", sources[i]));
    end

    // A visit can find the gap once flit 2 is captured, and surely does
    // once flit 2 has been judged and flit 0 has left
    deadline = 0;
    foreach (sources[i]) begin
      longint settled;
      settled  = sent[tails[i]].t_xbar + 8;
      if (sent[heads[i]].t_rx > settled) settled = sent[heads[i]].t_rx;
      first[i] = visit_after(sources[i], sent[tails[i]].t_xbar);
      last[i]  = visit_after(sources[i], settled);
      if (last[i] + 8 * SWEEP + 40 > deadline) deadline = last[i] + 8 * SWEEP + 40;
    end

    left = 4;
    while (left > 0 && now <= deadline) begin
      foreach (sources[i]) begin
        longint t;
        if (checked[i] || sent[tails[i]].state != F_DELIVERED) continue;
        checked[i] = 1'b1;
        left       = left - 1;
        t          = sent[tails[i]].t_rx;
        if (t <= first[i] + 8 * SWEEP) begin
          fail({$sformatf("gap of source %0d released too early: flit 2 left on edge %0d, %0d edges after its capture and %0d after the first visit that could find the gap, ",
                          sources[i], t, t - sent[tails[i]].t_xbar, t - first[i]),
                $sformatf("where the normal setting of 8 allows no release before %0d (plane 6 failed on edge %0d, RELEASE 0x0208 in %0d edges later)",
                          8 * SWEEP, down, lowered - down)});
        end else if (t > last[i] + 8 * SWEEP + 40) begin
          fail($sformatf("gap of source %0d released on edge %0d, %0d edges after the last visit that could first find it, expected 8 sweeps",
                         sources[i], t, t - last[i]));
        end
        delays = {delays, (delays == "") ? "" : ", ", $sformatf("%0d after %0d", sources[i], t - first[i])};
      end
      if (left > 0) @(tick);
    end
    foreach (sources[i]) begin
      if (!checked[i]) begin
        fail($sformatf("gap of source %0d not released by edge %0d, 8 sweeps after the last visit that could first find it",
                       sources[i], last[i] + 8 * SWEEP + 40));
      end
    end

    wait_rx_idle(1000);
    foreach (address[i]) read_reg(address[i], end_counts[i]);
    if (end_counts[0][31:0] - start_counts[0][31:0] != 32'd4) fail($sformatf("RX_LOST grew by %0d, expected 4", end_counts[0][31:0] - start_counts[0][31:0]));
    if (end_counts[1][31:0] - start_counts[1][31:0] != 32'd4) fail($sformatf("RELEASES grew by %0d, expected 4", end_counts[1][31:0] - start_counts[1][31:0]));
    if (end_counts[2][31:0] - start_counts[2][31:0] != 32'd0) fail($sformatf("RX_STALE grew by %0d, expected 0", end_counts[2][31:0] - start_counts[2][31:0]));

    // plane 6 cleared and the run's setting back
    wait_pass_done(now + 1500);
    link_down[6] = 1'b0;
    cycles(10);
    write_reg(REG_FAILED, 64'h40);
    write_reg(REG_RELEASE, 64'h0204);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0 || v[23:16] != 0) fail($sformatf("STATUS %h after clearing plane 6", v));
    info($sformatf("window after a lowered RELEASE[15:8]: plane 6 failed on edge %0d, RELEASE 0x0208 in %0d edges later, sources released %s edges from the first visit that could find the gap",
                   down, lowered - down, delays));
    trial_name = "";
  endtask

  // Source 30 holds E = 1 with its head missing and flits 2 and 4 present
  // at two visits in a row. The first finds the gap at a count of 0, the
  // second counts and the sweeper requests a release two edges later. A
  // flit one past the window releases the source at once, and its step over
  // the head falls in the cycle of the visit, which does not see it. E is
  // then on flit 2, whose drain takes effect while the request would start.
  // The request must be dropped and must not go on over the later gap at 3,
  // which no visit has seen. Flit 3 arrives afterwards and must be
  // delivered.
  //
  // The sweeper visits source s on edge init_end + 4s of every sweep and
  // requests two edges later. A flit is judged three edges after it is on
  // xbar_in_data, a release at once steps two edges after its judge, and
  // the head that a step reaches is seen on mac_rx_data eight edges after
  // the step. These offsets are read from the RTL.
  task automatic release_past_gap();
    localparam int S = 30;
    int        head;
    int        later;
    int        ids          [$];
    bit [63:0] start_counts [4];
    bit [63:0] end_counts   [4];
    bit [15:0] address      [4] = '{REG_RX_WINDOW, REG_RX_LOST, REG_RX_STALE, REG_RELEASES};
    bit [63:0] v;
    longint    visit;
    longint    start;
    wait_rx_idle(1000);
    trial_name = "release past a later gap";

    // E = 1, with the gap found by the visit a sweep before the case
    source_restart(S);
    head = inject(S, 16'd0, 1'b1, source_epoch[S], 1, 3);
    wait_delivered(head, 100);
    visit = init_end + 4 * S;
    while (visit < now + 8) visit = visit + SWEEP;
    visit = visit + 2 * SWEEP;
    foreach (address[i]) read_reg(address[i], start_counts[i]);
    until_edge(visit - SWEEP - 40);

    // 2 and 4 present, 1 never sent, then one past the window and the late 3
    ids.push_back(inject(S, 16'd2, 1'b1, source_epoch[S], 1, 3));
    ids.push_back(inject(S, 16'd4, 1'b1, source_epoch[S], 2, 3));
    void'(inject_at(S, 16'd17, 1'b0, source_epoch[S], 5, visit - 5));
    later = inject_at(S, 16'd3, 1'b1, source_epoch[S], 6, visit + 12);
    source_next[S] = 16'd5;
    until_edge(visit - 40);

    start = now;
    while (sent[later].state != F_DELIVERED) begin
      if (sent[later].state == F_DROP || sent[later].state == F_LATE || now - start > 400) begin
        fail($sformatf("flit 3 of source %0d, in a gap that no visit had seen, not delivered", S));
        break;
      end
      @(tick);
    end
    foreach (ids[i]) wait_delivered(ids[i], 300);
    if (sent[ids[0]].t_rx != visit + 8) begin
      fail($sformatf("bench: flit 2 of source %0d left on edge %0d, not %0d, so the step was not in the visit cycle", S, sent[ids[0]].t_rx, visit + 8));
    end
    wait_rx_idle(1000);

    // The visit counted, so the request came and was dropped. It is
    // counted in RELEASES and CONTEXT, and only the gap at 1 is lost.
    rx_model.releases            = rx_model.releases + 1;
    rx_model.sweeper_releases[S] = rx_model.sweeper_releases[S] + 1;
    foreach (address[i]) read_reg(address[i], end_counts[i]);
    if (end_counts[0][31:0] - start_counts[0][31:0] != 32'd1) fail($sformatf("RX_WINDOW grew by %0d, expected 1", end_counts[0][31:0] - start_counts[0][31:0]));
    if (end_counts[1][31:0] - start_counts[1][31:0] != 32'd1) fail($sformatf("RX_LOST grew by %0d, expected 1 for the gap at 1", end_counts[1][31:0] - start_counts[1][31:0]));
    if (end_counts[2][31:0] - start_counts[2][31:0] != 32'd0) fail($sformatf("RX_STALE grew by %0d, expected 0", end_counts[2][31:0] - start_counts[2][31:0]));
    if (end_counts[3][31:0] - start_counts[3][31:0] != 32'd2) fail($sformatf("RELEASES grew by %0d, expected the release at once and the dropped request", end_counts[3][31:0] - start_counts[3][31:0]));
    read_reg(reg_context(S), v);
    if (v[39:24] != 16'(rx_model.sweeper_releases[S])) fail($sformatf("CONTEXT[%0d] counts %0d releases, expected %0d", S, v[39:24], rx_model.sweeper_releases[S]));
    info($sformatf("release past a later gap: the request after the step was dropped and flit 3 of source %0d delivered", S));
    trial_name = "";
  endtask

  // Sources 31 and 32 hold E = 1 with flit 2 present at one visit, which
  // finds the gap. Before the next, source 31 opens a new epoch with its
  // restart flits 0 and 2, and source 32 is released at once onto 2, drains
  // it, resynchronises four times, the last time to 0, and then holds 2.
  // Both drain 0, so the next visit finds E back at 1 with the head missing
  // and a later flit present, as the last one did. E has moved since the
  // last visit, so that visit must not count, and a setting of one visit
  // must not release either source. Flit 1 of each arrives after that visit
  // and must be delivered.
  task automatic visit_after_return();
    int        late  [2];
    int        tails [2];
    int        ids   [$];
    bit [63:0] v;
    longint    visit;
    longint    start;
    wait_rx_idle(1000);
    trial_name = "visit after E came back";
    for (int s = 31; s <= 32; s++) begin
      source_restart(s);
      ids.push_back(inject(s, 16'd0, 1'b1, source_epoch[s], s % PLANES, 3));
    end
    foreach (ids[i]) wait_delivered(ids[i], 100);
    visit = init_end + 4 * 31;
    while (visit < now + 48) visit = visit + SWEEP;
    until_edge(visit - 40);

    // the gap at 1 that the first visit finds
    void'(inject(31, 16'd2, 1'b1, source_epoch[31], 2, 3));
    void'(inject(32, 16'd2, 1'b1, source_epoch[32], 3, 3));
    until_edge(visit + 60);

    // new epoch of 31, and release at once and resynchronisations of 32,
    // each drained before the next
    source_restart(31);
    void'(inject(31, 16'd0, 1'b1, source_epoch[31], 1, 3));
    tails[0] = inject(31, 16'd2, 1'b1, source_epoch[31], 2, 6);
    void'(inject(32, 16'd17, 1'b0, source_epoch[32], 3, 3));
    void'(inject(32, 16'd20001, 1'b0, source_epoch[32], 3, 23));
    void'(inject(32, 16'd40001, 1'b0, source_epoch[32], 3, 43));
    void'(inject(32, 16'd60001, 1'b0, source_epoch[32], 3, 63));
    void'(inject(32, 16'd0, 1'b0, source_epoch[32], 3, 83));
    tails[1] = inject(32, 16'd2, 1'b0, source_epoch[32], 3, 103);
    late[0]  = inject_at(31, 16'd1, 1'b1, source_epoch[31], 4, visit + SWEEP + 40);
    late[1]  = inject_at(32, 16'd1, 1'b0, source_epoch[32], 5, visit + SWEEP + 44);
    source_next[31] = 16'd3;
    source_next[32] = 16'd3;

    // the visit must have cleared the count, not released
    until_edge(visit + SWEEP + 12);
    for (int i = 0; i < 2; i++) begin
      read_reg(reg_context(31 + i), v);
      if (v[15:0] != 16'd1 || v[23:16] != 8'd0 || !v[40]) begin
        fail($sformatf("CONTEXT[%0d] holds E = %0d, %0d visits and gap bit %0d after the visit that found E back at 1, expected E = 1, none and 1",
                       31 + i, v[15:0], v[23:16], v[40]));
      end
    end
    start = now;
    for (int i = 0; i < 2; i++) begin
      while (sent[late[i]].state != F_DELIVERED) begin
        if (sent[late[i]].state == F_DROP || sent[late[i]].state == F_LATE || now - start > 400) begin
          fail($sformatf("flit 1 of source %0d, whose E came back to the value of the last visit, not delivered", 31 + i));
          break;
        end
        @(tick);
      end
      wait_delivered(tails[i], 100);
    end
    info("visit after E came back: no count and no release for sources 31 and 32, flit 1 of each delivered");
    trial_name = "";
  endtask

  // Heads (sources 40 to 42) and new-epoch openers (44, 46, 48) judged two,
  // one and zero edges ahead of the sweeper's request for their source, with
  // later flits present and a second gap behind. A flit is judged three edges
  // after it is on xbar_in_data, and the request of source s starts two edges
  // after init_end + 4s, as read from the RTL. The later flits arrive one
  // sweep and 60 cycles ahead of the request, so that the visit before it
  // finds each gap at a count of 0 and the visit of the request counts one.
  // The head of source 43 is judged one edge after its request and must be
  // released, which proves that the others were placed on the meeting.
  task automatic request_meetings();
    int        sources [7] = '{40, 41, 42, 43, 44, 46, 48};
    int        ahead   [7] = '{2, 1, 0, -1, 2, 1, 0};
    int        ids     [$];
    int        probe;
    bit [63:0] lost;
    bit [63:0] stale;
    bit [63:0] v;
    longint    request;
    wait_rx_idle(1000);
    read_reg(REG_RX_LOST, lost);
    read_reg(REG_RX_STALE, stale);
    request = init_end + 2 + 4 * 40;
    while (request < now + SWEEP + 100) request = request + SWEEP;
    until_edge(request - SWEEP - 60);

    for (int i = 0; i < 7; i++) begin
      int        g;
      bit [15:0] e;
      longint    when;
      g    = sources[i];
      e    = source_next[g];
      when = request + 4 * (g - 40) - 3 - ahead[i];
      if (g < 44) begin
        void'(inject(g, e + 16'd2, 1'b0, source_epoch[g], 1, 3));
        void'(inject(g, e + 16'd3, 1'b0, source_epoch[g], 2, 3));
        if (g == 43) begin
          void'(inject(g, e + 16'd1, 1'b0, source_epoch[g], 1, 3));
          probe = inject_at(g, e, 1'b0, source_epoch[g], 7, when);
        end else begin
          ids.push_back(inject_at(g, e, 1'b0, source_epoch[g], 7, when));
          ids.push_back(inject_at(g, e + 16'd1, 1'b0, source_epoch[g], 6, when + 13));
        end
        source_next[g] = e + 16'd4;
      end else begin
        void'(inject(g, e + 16'd1, 1'b0, source_epoch[g], 1, 3));
        source_restart(g);
        ids.push_back(inject_at(g, 16'd0, 1'b1, source_epoch[g], 3, when));
        ids.push_back(inject_at(g, 16'd2, 1'b1, source_epoch[g], 4, when + 1));
        ids.push_back(inject_at(g, 16'd1, 1'b1, source_epoch[g], 5, when + 13));
        source_next[g] = 16'd3;
      end
    end
    until_edge(request - 60);
    foreach (ids[i]) wait_delivered(ids[i], 600);
    wait_rx_idle(1000);

    // The six dropped requests still count in RELEASES and CONTEXT
    for (int i = 0; i < 7; i++) begin
      if (sources[i] == 43) continue;
      rx_model.releases                     = rx_model.releases + 1;
      rx_model.sweeper_releases[sources[i]] = rx_model.sweeper_releases[sources[i]] + 1;
    end

    // only the late probe is counted
    if (sent[probe].state == F_DELIVERED) fail("head of source 43 judged after its release request was delivered, so the meetings missed the request");
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - lost[31:0] != 32'd1) fail($sformatf("RX_LOST grew by %0d over the request meetings, expected 1 for the late probe", v[31:0] - lost[31:0]));
    read_reg(REG_RX_STALE, v);
    if (v[31:0] - stale[31:0] != 32'd1) fail($sformatf("RX_STALE grew by %0d over the request meetings, expected 1 for the late probe", v[31:0] - stale[31:0]));
    info("request meetings: heads and new epochs judged 2, 1 and 0 edges ahead of the release request delivered in order");
  endtask

  // Arrivals that meet a release, a discard or a waiting slot map write of
  // another source, directed. Plane 7 is down, so no flit is sent on it.
  task automatic same_cycle_meetings();
    bit [63:0] v;
    int        ids         [$];
    int        lost_before;
    longint    base;
    wait_rx_idle(1000);
    write_reg(REG_RELEASE, 64'h0000);
    for (int s = 0; s < ENDPOINTS; s++) begin
      if (rx_model.synced[s] && rx_model.epoch[s] == source_epoch[s]) begin
        source_next[s] = rx_model.expected[s];
      end else begin
        source_midstream(s, 16'(rng.next()));
        ids.push_back(send_next(s, s % 7, 3));
      end
    end
    foreach (ids[i]) wait_delivered(ids[i], 1000);
    wait_rx_idle(1000);
    expect_reg(REG_RX_LOST, 64'(rx_model.lost), "RX_LOST before the release trials");
    lost_before = rx_model.lost;

    // A gap of 15 is released at once by a flit ahead of the window, and a
    // restart flit of a new epoch arrives six cycles later, during the steps.
    // It discards the flit behind the gap and ends the release, so its own
    // gap of three waits for flits 0 to 2.
    ids.delete();
    base = now + 10;
    for (int s = 0; s < ENDPOINTS; s++) begin
      int        p;
      bit [15:0] e;
      p = s % 7;
      until_edge(base + 40 * s);
      e = source_next[s];
      void'(inject(s, e + 16'd15, restart_bit(s, e + 16'd15), source_epoch[s], p, 3));
      void'(inject(s, e + 16'd40, restart_bit(s, e + 16'd40), source_epoch[s], p, 12));
      source_restart(s);
      ids.push_back(inject(s, 16'd3, 1'b1, source_epoch[s], p, 18));
      for (int q = 0; q < 3; q++) ids.push_back(inject(s, 16'(q), 1'b1, source_epoch[s], p, 60));
      source_next[s] = 16'd4;
    end
    foreach (ids[i]) wait_delivered(ids[i], 1000);
    wait_rx_idle(1000);

    // The steps made before the new epoch opens depend on when the release
    // starts, which the interface leaves open, so RX_LOST is held to one to
    // eight steps per trial and then taken as the model's count.
    read_reg(REG_RX_LOST, v);
    if (v[31:0] - 32'(lost_before) < 32'(ENDPOINTS) || v[31:0] - 32'(lost_before) > 32'(8 * ENDPOINTS)) begin
      fail($sformatf("RX_LOST grew by %0d over %0d releases cut short after six cycles", v[31:0] - 32'(lost_before), ENDPOINTS));
    end
    rx_model.lost = lost_before + int'(v[31:0] - 32'(lost_before));

    // A new-epoch flit that arrives right behind the opener of another
    // source meets its discard. It is either refused or accepted, and its
    // copy 30 cycles later opens the epoch or is stale, so exactly one copy
    // is delivered.
    for (int b = 0; b < ENDPOINTS; b++) begin
      int a;
      int opener;
      int copy_one;
      int copy_two;
      a = (b + 64) % ENDPOINTS;
      for (int j = 1; j <= 2; j++) begin
        void'(inject(a, source_next[a] + 16'(j), restart_bit(a, source_next[a] + 16'(j)), source_epoch[a], j, 3));
        void'(inject(b, source_next[b] + 16'(j), restart_bit(b, source_next[b] + 16'(j)), source_epoch[b], j + 2, 3));
      end
      cycles(15);
      source_restart(a);
      source_restart(b);
      opener   = inject(a, 16'd0, 1'b1, source_epoch[a], 5, 3);
      copy_one = inject(b, 16'd0, 1'b1, source_epoch[b], 5, 3);
      maybe_refused[copy_one] = 1'b1;
      cycles(30);
      copy_two = inject(b, 16'd0, 1'b1, source_epoch[b], 5, 3);
      twin_of[copy_two] = copy_one;
      source_next[a] = 16'd1;
      source_next[b] = 16'd1;
      wait_delivered(opener, 300);
      begin
        longint start;
        start = now;
        while (sent[copy_one].state != F_DELIVERED && sent[copy_two].state != F_DELIVERED) begin
          if (now - start > 300) begin
            fail($sformatf("new epoch of source %0d opened by neither copy of its first flit", b));
            break;
          end
          @(tick);
        end
      end
      cycles(10);
    end

    // Source s drains in every cycle while its flit 12 arrives, so that
    // flit's slot map write waits. A new epoch of source t arrives next with
    // a stale flit of that epoch right behind it, at the opener's position.
    for (int k = 0; k < 6; k++) begin
      int        s;
      int        t;
      int        late;
      int        gap;
      bit [15:0] e;
      longint    when;
      s    = 60 + k;
      t    = 90 + k;
      late = 4 + 2 * (k % 3);
      gap  = late + 2 + 2 * (k / 3);
      e    = source_next[s];
      ids.delete();
      for (int j = 1; j < 16; j++) begin
        if (j != 12) ids.push_back(inject(s, e + 16'(j), restart_bit(s, e + 16'(j)), source_epoch[s], j % 6, 3));
      end
      for (int j = 1; j <= 4; j++) begin
        void'(inject(t, source_next[t] + 16'(j), restart_bit(t, source_next[t] + 16'(j)), source_epoch[t], 6, 3));
      end
      cycles(25);
      source_restart(t);
      when = now + 3;
      ids.push_back(inject_at(s, e, restart_bit(s, e), source_epoch[s], 0, when));
      ids.push_back(inject_at(s, e + 16'd12, restart_bit(s, e + 16'd12), source_epoch[s], 0, when + late));
      ids.push_back(inject_at(t, 16'd0, 1'b1, source_epoch[t], 0, when + gap));
      void'(inject_at(t, 16'hC000, 1'b0, source_epoch[t], 0, when + gap + 1));
      source_next[s] = e + 16'd16;
      source_next[t] = 16'd1;
      foreach (ids[i]) wait_delivered(ids[i], 300);
      cycles(20);
    end
    write_reg(REG_RELEASE, 64'h0104);
  endtask

  // Arrivals judged around the pick of the last present flit of their
  // source, one trial and one source at a time, with the sweeper off. The
  // source holds b + 1 to b + 3 and its head b arrives, so the four are
  // picked on consecutive cycles. The trial flit is judged k cycles after
  // the pick of e = b + 3, for k from -2 to 2. It is e + 15, e + 16 or
  // e + 17, or the restart flit of a new epoch, which the new-epoch opener
  // of a second source with flits held follows on the next edge.
  //
  // A flit is judged three edges after it is on xbar_in_data, as read from
  // the RTL. It is on mac_rx_data five cycles after its pick, which the
  // bench records one step later. Trial -1 sends no trial flit and gives
  // the delivery edges that every other trial must repeat. The model drains at the MAC, so it judges the trial flit
  // only once the flit whose drain the block applies first has left: the
  // one picked a cycle before the judge, or for a new epoch the one picked
  // in the judge cycle.
  task automatic pick_meetings();
    int     run [4];
    longint span;
    wait_rx_idle(1000);
    write_reg(REG_RELEASE, 64'h0000);
    for (int trial = -1; trial < 20; trial++) begin
      int        s;
      int        t;
      int        kind;
      int        k;
      int        probe;
      int        opener;
      int        twin;
      bit        want;
      bit [15:0] b;
      bit [15:0] e;
      longint    head;
      longint    when;
      string     what;
      s    = 100 + trial;
      t    = 123 + trial % 5;
      kind = (trial < 0) ? -1 : trial / 5;
      k    = (trial < 0) ? 0 : trial % 5 - 2;
      b    = source_next[s];
      e    = b + 16'd3;
      what = (kind == 3) ? "new-epoch restart flit" : $sformatf("sequence e + %0d", 15 + kind);
      for (int i = 1; i < 4; i++) run[i] = inject(s, b + 16'(i), restart_bit(s, b + 16'(i)), source_epoch[s], i, 3);
      head   = now + 12;
      run[0] = inject_at(s, b, restart_bit(s, b), source_epoch[s], 0, head);
      when   = head + span - 9 + k;
      if (kind == 3) begin
        for (int j = 1; j <= 2; j++) void'(inject(t, source_next[t] + 16'(j), restart_bit(t, source_next[t] + 16'(j)), source_epoch[t], 5, 3));
        source_restart(s);
        source_restart(t);
        probe              = inject_at(s, 16'd0, 1'b1, source_epoch[s], 4, when);
        opener             = inject_at(t, 16'd0, 1'b1, source_epoch[t], 5, when + 1);
        judge_after[probe] = int'(e) + ((k < 0) ? k : 0);
        if (k <= 0) begin
          maybe_refused[opener] = 1'b1;
          twin                  = inject_at(t, 16'd0, 1'b1, source_epoch[t], 5, when + 31);
          twin_of[twin]         = opener;
        end
        source_next[s] = 16'd1;
        source_next[t] = 16'd1;
      end else if (kind >= 0) begin
        probe              = inject_at(s, e + 16'(15 + kind), 1'b0, source_epoch[s], 4, when);
        judge_after[probe] = int'(e) + ((k < 1) ? k - 1 : 0);
      end
      cycles(40);

      // the gap below an accepted e + 15 or e + 16
      if (kind == 0 || kind == 1) begin
        for (int j = 1; j < 15 + kind; j++) void'(inject(s, e + 16'(j), restart_bit(s, e + 16'(j)), source_epoch[s], j % 5, 3));
      end
      cycles(60);

      if (trial < 0) span = sent[run[3]].t_rx - head;
      for (int i = 0; i < 4; i++) begin
        if (sent[run[i]].state == F_DELIVERED && sent[run[i]].t_rx != head + span - 3 + i) begin
          fail($sformatf("bench: flit b + %0d of source %0d left on edge %0d, not %0d, so the pick meeting was missed",
                         i, s, sent[run[i]].t_rx, head + span - 3 + i));
        end
      end
      if (kind >= 0) begin
        want = (kind == 3) || k >= ((kind == 0) ? 0 : 1);
        if ((sent[probe].state == F_DELIVERED) != want) begin
          fail($sformatf("%s of source %0d judged %0d cycles after the pick of e was %s", what, s, k, want ? "not delivered" : "delivered"));
        end
        if (kind == 3 && k > 0 && sent[opener].state != F_DELIVERED) begin
          fail($sformatf("new-epoch opener of source %0d refused beside source %0d, whose new epoch needed no discard", t, s));
        end
      end
      wait_rx_idle(1000);
      if (kind < 3) source_next[s] = rx_model.expected[s];
      expect_reg(REG_RX_WINDOW,    64'(rx_model.window),     $sformatf("RX_WINDOW after pick trial %0d", trial));
      expect_reg(REG_RX_LOST,      64'(rx_model.lost),       $sformatf("RX_LOST after pick trial %0d", trial));
      expect_reg(REG_RX_STALE,     64'(rx_model.stale),      $sformatf("RX_STALE after pick trial %0d", trial));
      expect_reg(REG_RX_DUPLICATE, 64'(rx_model.duplicates), $sformatf("RX_DUPLICATE after pick trial %0d", trial));
      expect_reg(REG_RELEASES,     64'(rx_model.releases),   $sformatf("RELEASES after pick trial %0d", trial));
    end
    info($sformatf("pick meetings: 20 trials around the pick of the last present flit, %0d edges from head to its MAC edge", span + 3));
    write_reg(REG_RELEASE, 64'h0104);
  endtask

  // ==========================================================================
  // Run 11: links down from reset, then all planes fail
  // ==========================================================================
  // Plane 0 is down through reset and initialisation, plane 6 only through
  // reset, and plane 7 goes down halfway through initialisation. Planes 0
  // and 7 must fail as initialisation ends, plane 6 must not.
  task automatic down_through_init();
    bit [63:0] v;
    bit [63:0] swap;
    bit [31:0] init_time;
    longint    down;
    longint    swap_cycles;

    // bring-up with links down
    link_down    = 8'h41;
    credit_noise = 1'b1;
    mgmt_plane   = 1;
    fork
      bring_up();
      begin
        while (reset_rise == NEVER) @(tick);
        until_edge(reset_rise + 60);
        link_down[6] = 1'b0;
        link_down[7] = 1'b1;
      end
    join
    credit_noise = 1'b0;
    use_destinations(50, 4);
    tx_on = 1'b1;

    // Counted from the reset release as edge 0, initialisation takes the
    // 128 cycles that end at edges 3 to 130, and the grants start at 132
    init_time = time_at(reset_rise + 130);
    if (init_end != reset_rise + 132) fail($sformatf("first ingress credit %0d edges after reset release, expected 132", init_end - reset_rise));

    // planes 0 and 7 failed at once
    read_reg(REG_STATUS, v);
    if (v[0] != 1'b1 || v[15:8] != 8'h81 || v[23:16] != 8'h81 || v[31:24] != 0) begin
      fail($sformatf("STATUS %h after initialisation with links 0 and 7 down", v));
    end
    // A pass takes about 520 cycles, so a read within 100 of its start
    // must find it running
    if (now >= init_end + 100) fail("bench: first STATUS read more than 100 cycles after initialisation");
    else if (!v[1]) fail("STATUS shows no reroute pass after initialisation with links down");
    expect_reg(REG_FAILED, 64'h81, "FAILED after initialisation with links 0 and 7 down");
    expect_reg(REG_FAIL_TIME, 64'(init_time), "FAIL_TIME of links down when initialisation ended");
    expect_reg(reg_eg_credit(0), 64'(pool), "EG_CREDIT[0] failed since initialisation");
    expect_reg(reg_eg_credit(7), 64'(pool), "EG_CREDIT[7] failed since initialisation");
    expect_reg(reg_timeouts(0), 64'd0, "TIMEOUTS[0] after a link-down failure");
    wait_pass_done(init_end + 1500);
    expect_reg(REG_REROUTES, 64'd1, "REROUTES after two planes failed as initialisation ended");
    // The swap may come anywhere in cycles 2 to 300 of the failure
    read_reg(REG_SWAP_TIME, swap);
    swap_cycles = longint'(swap[31:0] - init_time);
    if (swap_cycles < 2 || swap_cycles > 300) fail($sformatf("table swapped %0d cycles after initialisation, bound 300", swap_cycles));
    read_reg(reg_spray(50), v);
    if (!entry_without(v, SPRAY_RESET, 8'h81)) fail($sformatf("SPRAY[50] reads %h after the reroute of planes 0 and 7", v));
    if (sent_count[0] != 0 || sent_count[7] != 0) begin
      fail($sformatf("%0d flits on plane 0 and %0d on plane 7 after initialisation", sent_count[0], sent_count[7]));
    end

    // links up, both planes cleared at once with no credit written off
    link_down = 8'h00;
    cycles(5);
    clear_from[0] = now;
    clear_from[7] = now;
    write_reg(REG_FAILED, 64'h81);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0 || v[23:16] != 0 || v[31:24] != 0) fail($sformatf("STATUS %h after clearing planes 0 and 7", v));
    for (int d = 50; d < 54; d++) spray_write(d, SPRAY_RESET);
    write_reg(reg_spray(MGMT_EP), SPRAY_RESET);
    clear_shares();
    cycles(150);
    begin
      int used [PLANES];
      for (int p = 0; p < PLANES; p++) begin
        used[p] = 0;
        for (int d = 50; d < 54; d++) used[p] = used[p] + plane_use[d][p];
      end
      if (used[0] == 0 || used[7] == 0) fail($sformatf("planes 0 and 7 carry %0d and %0d flits after their clear", used[0], used[7]));
    end

    // plane 0 down again, a new rising edge
    if (now - last_egress[0] > 20) fail("bench: plane 0 idle before its second link-down");
    link_down[0] = 1'b1;
    cycles(1);
    down = link_down_edge[0];
    read_reg(REG_STATUS, v);
    if (v[15:8] != 8'h01 || v[23:16] != 8'h01 || !v[1]) fail($sformatf("STATUS %h after the second link-down of plane 0", v));
    expect_reg(REG_FAIL_TIME, 64'(time_at(down)), "FAIL_TIME of the second link-down of plane 0");
    expect_reg(reg_eg_credit(0), 64'(pool), "EG_CREDIT[0] after the second link-down");
    wait_pass_done(down + 1500);
    expect_reg(REG_REROUTES, 64'd2, "REROUTES after the second link-down of plane 0");
    read_reg(REG_SWAP_TIME, swap);
    swap_cycles = longint'(swap[31:0] - time_at(down));
    if (swap_cycles < 2 || swap_cycles > 300) fail($sformatf("table swapped %0d cycles after the second link-down, bound 300", swap_cycles));
    if (last_egress[0] > down + 6) fail($sformatf("flit on plane 0 %0d cycles after its second link-down", last_egress[0] - down));

    // plane 0 and the spray entries back for the rest of the run
    tx_on        = 1'b0;
    link_down[0] = 1'b0;
    while (return_due[0].size() > 0) @(tick);
    cycles(4);
    clear_from[0] = now;
    write_reg(REG_FAILED, 64'h01);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0 || v[31:24] != 0) fail($sformatf("STATUS %h after clearing plane 0 again", v));
    for (int d = 50; d < 60; d++) spray_write(d, SPRAY_RESET);
    write_reg(reg_spray(MGMT_EP), SPRAY_RESET);
    mgmt_plane = 0;
  endtask

  task automatic run_all_planes();
    bit [63:0] v;
    longint    down;
    watchdog = 12000;
    down_through_init();
    write_reg(reg_spray(33), spray_entries[4]);
    use_sources(8, 8);
    for (int s = 8; s < 16; s++) source_rate[s] = 40;
    use_destinations(33, 1);
    for (int d = 50; d < 60; d++) tx_dests.push_back(d);
    tx_dests.push_back(33);
    tx_on        = 1'b1;
    sources_on   = 1'b1;
    spray_planes = 8'hF3;
    cycles(300);

    // plane 2, then plane 3 during the pass: destination 33 loses both
    ready_watch   = 1'b1;
    ready_low_max = 0;
    link_down[2]  = 1'b1;
    cycles(20);
    link_down[3] = 1'b1;
    cycles(1);
    down = link_down_edge[3];
    cycles(200);
    if (ready_low_max > 8) fail($sformatf("mac_tx_ready low %0d cycles after destination 33 lost its planes", ready_low_max));
    wait_pass_done(down + 1500);
    expect_reg(REG_REROUTES, 64'd3, "REROUTES after a second failure during the pass");
    cycles(100);
    link_down[2] = 1'b0;
    link_down[3] = 1'b0;
    cycles(10);
    write_reg(REG_FAILED, 64'h0C);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0) fail($sformatf("STATUS %h after clearing planes 2 and 3", v));
    spray_write(33, spray_entries[4]);
    cycles(300);

    // every plane fails in mid-traffic
    sources_on = 1'b0;
    wait_rx_idle(1000);
    ready_low_max = 0;
    link_down     = 8'hFF;
    cycles(1);
    down = link_down_edge[0];
    cycles(300);
    if (ready_low_max > 8) fail($sformatf("mac_tx_ready low %0d cycles after all planes failed", ready_low_max));
    ready_watch = 1'b0;
    tx_on       = 1'b0;
    cycles(500);
    wait_drained(500);
    link_down = 8'h00;
    cycles(10);
    write_unanswered(REG_FAILED, 64'hFF);
    for (int p = 0; p < PLANES; p++) clear_sure[p] = now;
    write_reg(reg_spray(MGMT_EP), SPRAY_RESET);
    wrap_up(8'h00, 4);
  endtask

  // ==========================================================================
  // Run 12: clearing a failed plane with credits still out
  // ==========================================================================
  task automatic run_plane_clear();
    bit [63:0] v;
    longint    last;
    watchdog = 9000;
    bring_up();
    write_reg(REG_EG_CREDITS, 64'd12);
    for (int p = 0; p < PLANES; p++) check_egress_credit(p);
    use_sources(100, 8);
    for (int s = 100; s < 108; s++) source_rate[s] = 40;
    spray_planes = 8'hAF;
    use_destinations(70, 8);
    tx_on      = 1'b1;
    sources_on = 1'b1;
    cycles(200);

    // plane 4 fails while the core still holds its credits
    hold_returns[4] = 1'b1;
    cycles(60);
    if (outstanding(4) < 3) fail("bench: too few credits of plane 4 held by the core");
    link_down[4] = 1'b1;
    cycles(20);
    expect_reg(reg_eg_credit(4), 64'd12, "EG_CREDIT[4] after link-down");
    return_budget[4] = 2;
    cycles(40);
    expect_reg(reg_eg_credit(4), 64'd12, "EG_CREDIT[4] after late returns");
    wait_pass_done(now + 1500);
    link_down[4] = 1'b0;
    cycles(5);
    write_reg(REG_FAILED, 64'h10);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 8'h10 || v[31:24] != 8'h10) fail($sformatf("STATUS %h while the clear of plane 4 waits for credits", v));
    for (int d = 70; d < 78; d++) spray_write(d, SPRAY_RESET);
    cycles(50);
    hold_returns[4] = 1'b0;
    while (return_due[4].size() > 0) @(tick);
    last          = now;
    clear_from[4] = last;
    clear_sure[4] = last + 12;
    cycles(20);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0 || v[31:24] != 0) fail($sformatf("STATUS %h after the last credit of plane 4 returned", v));
    clear_shares();
    cycles(200);
    begin
      int used;
      used = 0;
      for (int d = 70; d < 78; d++) used = used + plane_use[d][4];
      if (used == 0) fail("plane 4 not used again after its clear");
    end

    // plane 6 cleared at once with its old credits discarded
    hold_returns[6] = 1'b1;
    cycles(60);
    if (outstanding(6) < 3) fail("bench: too few credits of plane 6 held by the core");
    link_down[6] = 1'b1;
    cycles(20);
    wait_pass_done(now + 1500);
    link_down[6] = 1'b0;
    cycles(5);
    discarded[6] = discarded[6] + outstanding(6);
    return_due[6].delete();
    hold_returns[6] = 1'b0;
    write_reg(REG_FAILED, 64'h4040);
    read_reg(REG_STATUS, v);
    if (v[15:8] != 0 || v[31:24] != 0) fail($sformatf("STATUS %h after clearing plane 6 with its credits discarded", v));
    for (int d = 70; d < 78; d++) spray_write(d, SPRAY_RESET);
    return_delay_min[6] = 100;
    return_delay_max[6] = 140;
    tx_latency_bound = 2000;
    cycles(500);
    wrap_up(8'h00, 2);
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================
  initial begin
    failed              = 1'b0;
    fail_count          = 0;
    keep_going          = $test$plusargs("keep_going");
    now                 = 1;
    watchdog            = 20000;
    reset_hold          = 0;
    reset_low           = 1'b1;
    reset_fall          = 1;
    reset_rise          = NEVER;
    phase               = 0;
    judge_from          = 6;
    grants              = 0;
    epoch_known         = 1'b0;
    block_epoch         = '0;
    endpoint_write_edge = NEVER;
    ready_seen          = 1'b0;
    credit_noise        = 1'b0;
    stray_pending       = 1'b0;
    stray_flit          = '0;
    pool                = 64;
    link_down           = '0;
    link_down_prev      = '0;
    tx_hold             = 1'b0;
    tx_word             = '0;
    tx_on               = 1'b0;
    tx_drop_expected    = 0;
    tx_latency_max      = 0;
    tx_latency_on       = 1'b0;
    reroute_watch       = 1'b0;
    reroute_tx_max      = 0;
    reroute_tx_edge     = NEVER;
    tx_last_edge        = 0;
    ready_watch         = 1'b0;
    ready_low_run       = 0;
    ready_low_max       = 0;
    gap_on              = 1'b0;
    gap_dest            = 0;
    gap_prev_egress     = NEVER;
    gap_prev_tx         = NEVER;
    gap_max             = 0;
    gap_pairs           = 0;
    order_on            = 1'b0;
    next_id             = 1;
    fabric_turn         = 0;
    sources_on          = 1'b0;
    source_turn         = 0;
    single_mode         = 1'b0;
    single_next         = 0;
    stall_from          = NEVER;
    stall_to            = NEVER;
    stall_gap           = NEVER;
    stall_permil        = 0;
    rx_pace             = 0;
    rx_latency_max      = 0;
    rx_last_edge        = 0;
    starve_on           = 1'b0;
    starve_from         = NEVER;
    starve_max          = 0;
    mgmt_drop_expected  = 0;
    extra_request_edge  = NEVER;
    window_from         = NEVER;
    window_to           = NEVER;
    window_egress       = 0;
    window_rx           = 0;
    mgmt_busy           = 1'b0;
    mgmt_done           = 1'b0;
    mgmt_error          = 1'b0;
    mgmt_write          = 1'b0;
    mgmt_address        = '0;
    mgmt_tag            = '0;
    mgmt_next_tag       = 8'd1;
    mgmt_read_data      = '0;
    mgmt_request_edge   = NEVER;
    mgmt_response_edge  = NEVER;
    mgmt_plane          = 0;
    for (int i = 0; i < 8; i++) ready_ring[i] = 1'b1;
    for (int d = 0; d < ENDPOINTS; d++) begin
      avoid_dest[d]    = 1'b0;
      last_delivery[d] = 0;
      for (int p = 0; p < PLANES; p++) plane_use[d][p] = 0;
    end
    for (int p = 0; p < PLANES; p++) begin
      last_egress[p] = 0;
      last_return[p] = 0;
    end

    first_arrival = -1;
    trace_from    = NEVER;
    trace_to      = 0;
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    window_in       = 0;
    window_starved  = 0;
    window_missed   = 0;
    egress_count    = 0;
    delivered_count = 0;
    arrival_count   = 0;
    test_name       = "workload";
    trial_name      = "";
    void'($value$plusargs("test=%s", test_name));
    time_base = 32'h0001_0000;
    for (int i = 0; i < test_name.len(); i++) time_base = time_base * 32'd31 + 32'(test_name[i]);
    time_base = time_base & 32'h0FFF_FFFF;
    begin
      int seed;
      seed = 0;
      void'($value$plusargs("seed=%d", seed));
      rng = new(64'(time_base) * 64'h1000_0001 + 64'(seed) * 64'h9E37_79B9);
    end
    tx_model        = new();
    rx_model        = new();
    mgmt_epoch      = 15'(rng.next());
    mgmt_write_data = '0;
    defaults();
    peers_reset();
    for (int i = 0; i < 5; i++) spray_entries[i] = '0;
    $readmemh("tests/cases/spray_entries.hex", spray_entries);

    die_rst_n     = 1'b0;
    die_credit    = '0;
    die_link_down = '0;
    die_time      = time_at(1);
    mac_tx_valid  = 1'b0;
    mac_tx_data   = '0;
    mac_rx_ready  = 1'b1;
    xbar_in_valid = 1'b0;
    xbar_in_plane = '0;
    xbar_in_data  = '0;
    scan_en       = 1'b0;
    scan_in       = '0;

    for (int i = 0; i < 5; i++) if (spray_entries[i][7:0] == 0) fail("tests/cases/spray_entries.hex missing or short");

    case (test_name)
      "workload":       run_workload();
      "same_dest":      run_same_dest();
      "plane_fail":     run_plane_fail();
      "credit_timeout": run_credit_timeout();
      "mgmt":           run_mgmt();
      "reset":          run_reset();
      "rx_stall":       run_rx_stall();
      "single_flit":    run_single_flit();
      "incast":         run_incast();
      "window":         run_window();
      "all_planes":     run_all_planes();
      "plane_clear":    run_plane_clear();
      default:          fail({"unknown test ", test_name});
    endcase

    if (failed) $finish;
    if (!failed) begin
      $display("FIGURE cycles %0d", now);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
