// ============================================================================
// reorder_ctrl.v : per-source window state, arrival check and slot map
// ============================================================================
module reorder_ctrl (
  input              clk,
  input              rst_n,
  input      [7:0]   group_rst_n,
  input              test_enable,

  // Data flit header, decode stage
  input              arrival_valid,
  input      [6:0]   arrival_source,
  input      [127:0] arrival_select,
  input      [15:0]  arrival_sequence,
  input              arrival_restart,
  input      [14:0]  arrival_epoch,
  input      [2:0]   arrival_plane,
  input              alloc_valid,
  input      [8:0]   alloc_slot,

  // Drain
  input              pick_valid,
  input      [6:0]   pick_source,
  input      [3:0]   pick_position,
  output     [127:0] ready_stay,
  output     [127:0] ready_step,
  output     [511:0] head_position,
  output             drain_hold,
  output     [191:0] slotmap_row,
  output reg         forward_valid,
  output reg [11:0]  forward_entry,

  // Gap sweeper
  input              visit_valid,
  input      [6:0]   visit_source,
  output reg [15:0]  visit_expected,
  output reg         visit_head_missing,
  output reg         visit_later_present,
  output reg         visit_expected_set,
  input              release_request_valid,
  input      [6:0]   release_request_source,

  // Slot free and credit returns
  output reg         release_free_valid,
  output reg [8:0]   release_free_slot,
  output             drop_credit_valid,
  output     [2:0]   drop_credit_plane,
  output reg         discard_credit_valid,
  output reg [2:0]   discard_credit_plane,
  output reg [6:0]   discard_credit_source,
  output             accept_valid,
  output     [6:0]   accept_source,
  output     [2:0]   accept_plane,

  // Counters
  output reg [31:0]  rx_duplicate_count,
  output reg [31:0]  rx_stale_count,
  output reg [31:0]  rx_window_count,
  output reg [31:0]  rx_lost_count,
  output reg [31:0]  release_count
);

  integer position;

  // E plus one, written as a prefix AND so that synthesis cannot fold a
  // late step select into an adder's carry chain
  function [15:0] plus_one(input [15:0] value);
    integer bit_number;
    begin
      for (bit_number = 0; bit_number < 16; bit_number = bit_number + 1)
        plus_one[bit_number] = value[bit_number] ^ (&(value | ~((16'd1 << bit_number) - 16'd1)));
    end
  endfunction

  // ==========================================================================
  // Per-source state
  // ==========================================================================
  // The presence map is kept relative to E, so bit 0 is the head. A source
  // that is not synchronised has no flit, and its other fields are unused.
  //
  // A pick takes effect on the state one cycle late, from the registered
  // pick, so the grant never reaches this unit. An arrival is judged against
  // the drains picked in earlier cycles and the release step of its cycle.
  //
  // The judged state of an arrival is written one cycle after the judge,
  // from the outcome register, so that the judge never fans out to the 128
  // sources. In the write cycle the stored state of that source is one
  // arrival behind. Its readers (the arrival read, the sweeper visit and the
  // ready candidates) take the outcome register instead.
  wire [2047:0] expected_all;
  wire [2047:0] present_all;
  wire [1919:0] epoch_all;
  wire [127:0]  synced_all;
  wire [127:0]  skip_here_all;
  wire [127:0]  skip_later_all;
  wire [127:0]  set_all;
  wire [127:0]  source_rst_n;

  // Arrival in the judge, which only clears the ready candidates
  reg          check_valid;
  reg  [6:0]   check_source;
  reg  [14:0]  check_epoch;
  wire [127:0] check_select = check_valid ? ({127'd0, 1'b1} << check_source) : 128'd0;
  wire         new_epoch_seen;

  // Write of the arrival judged in the last cycle
  wire [127:0] write_select;
  wire [15:0]  write_expected;
  wire [15:0]  write_present;
  wire [14:0]  write_epoch;
  wire         write_releasing;
  wire         write_skip;
  wire         write_stay;
  wire         write_step;
  reg          final_changed;

  // Drain of the registered pick, held off a window that a new epoch has
  // just replaced. Both decodes run in parallel, off the source compare.
  wire         pick_applies;
  wire         final_opened;
  wire [6:0]   opened_source;
  wire [127:0] pick_mark = pick_valid ? ({127'd0, 1'b1} << pick_source) : 128'd0;
  wire [127:0] opened_mark = final_opened ? ({127'd0, 1'b1} << opened_source) : 128'd0;
  wire [127:0] pick_hit = pick_mark & ~opened_mark;

  // Sweeper visit
  wire [127:0] visit_select;

  // Release starts
  wire         window_start;
  wire         window_release;
  wire [127:0] release_start;
  wire [127:0] skip;

  genvar entry;
  generate
    for (entry = 0; entry < 128; entry = entry + 1) begin : gen_source
      reg  [15:0] expected;
      reg  [15:0] present;
      reg  [14:0] epoch;
      reg         synced;
      reg         releasing;
      reg         set_since_visit;

      // Reset copy of the group of 16
      assign source_rst_n[entry] = group_rst_n[entry / 16];

      wire        arrive = check_select[entry];
      wire        write = write_select[entry];
      wire        hit = pick_hit[entry];

      // A releasing source steps over its missing head one position per
      // cycle. The step waits for a cycle without a drain of the source, so
      // that the state moves by at most one position per edge.
      wire        skip_here = releasing & synced & ~hit & ~present[0] & (|present[15:1]);
      wire        skip_later = releasing & synced & hit & ~present[1] & (|present[15:2]);
      wire        step = hit | skip_here;

      always @(posedge clk) begin
        if (write)
          expected <= write_expected;
        else if (step)
          expected <= expected + 16'd1;
      end

      always @(posedge clk) begin
        if (write)
          present <= write_present;
        else if (step)
          present <= present >> 1;
      end

      always @(posedge clk) begin
        if (write)
          epoch <= write_epoch;
      end

      always @(posedge clk) begin
        if (!source_rst_n[entry]) begin
          synced <= 1'b0;
          releasing <= 1'b0;
        end else begin
          if (write)
            synced <= 1'b1;
          releasing <= write ? write_releasing : (release_start[entry] | skip_here | skip_later);
        end
      end

      // E set by an outcome since the last visit. Steps alone cannot bring
      // E back to the value that the visit stored within one sweep.
      always @(posedge clk) begin
        if (!source_rst_n[entry])
          set_since_visit <= 1'b0;
        else if (visit_valid & visit_select[entry])
          set_since_visit <= 1'b0;
        else if (write & final_changed)
          set_since_visit <= 1'b1;
      end

      // An arrival of another epoch may take the head away in its judge
      // cycle, so it clears both candidates then
      wire        keep = (synced | write) & ~(arrive & new_epoch_seen);

      assign expected_all[16*entry +: 16] = expected;
      assign present_all[16*entry +: 16] = present;
      assign epoch_all[15*entry +: 15] = epoch;
      assign synced_all[entry] = synced;
      assign set_all[entry] = set_since_visit;
      assign skip_here_all[entry] = releasing & synced & ~present[0] & (|present[15:1]);
      assign skip_later_all[entry] = releasing & synced & ~present[1] & (|present[15:2]);
      assign skip[entry] = write ? write_skip : skip_here;
      assign ready_stay[entry] = keep & (write ? write_stay : (hit ? present[1] : present[0]));
      assign ready_step[entry] = keep & (write ? write_step : (hit ? present[2] : present[1]));
      // The position takes the pick without the hold-off, which never
      // meets a source picked now: its new epoch cleared the ready flop.
      // A source that is granted in its write cycle has the E of the
      // outcome, because an arrival that moves E leaves it not ready.
      assign head_position[4*entry +: 4] = expected[3:0] + {3'd0, pick_mark[entry]};
    end
  endgenerate

  // ==========================================================================
  // Arrival check
  // ==========================================================================
  // The state of the arriving source is read in one cycle and judged in the
  // next. The judge corrects the read state for the arrival judged in
  // between and applies the drain and release step of its own cycle.

  // --------------------------------------------------------------------------
  // Read of the arriving source
  // --------------------------------------------------------------------------
  // One-hot select written as one OR reduction per state bit, so that it
  // maps to a balanced tree. Bits: E 15:0, map 31:16, epoch 46:32, sync 47,
  // release step now 48 and after the drain 49. The steps are formed per
  // source ahead of the select, where the map is early, and the drain
  // term is applied after it.
  wire [6399:0] arrival_bits;
  wire [49:0]   current_state;

  genvar state_bit;
  genvar member;
  generate
    for (state_bit = 0; state_bit < 50; state_bit = state_bit + 1) begin : gen_arrival_bit
      for (member = 0; member < 128; member = member + 1) begin : gen_member
        if (state_bit < 16) begin : gen_expected
          assign arrival_bits[128*state_bit + member] = expected_all[16*member + state_bit] & arrival_select[member];
        end else if (state_bit < 32) begin : gen_present
          assign arrival_bits[128*state_bit + member] = present_all[16*member + state_bit - 16] & arrival_select[member];
        end else if (state_bit < 47) begin : gen_epoch
          assign arrival_bits[128*state_bit + member] = epoch_all[15*member + state_bit - 32] & arrival_select[member];
        end else if (state_bit == 47) begin : gen_synced
          assign arrival_bits[128*state_bit + member] = synced_all[member] & arrival_select[member];
        end else if (state_bit == 48) begin : gen_skip_here
          assign arrival_bits[128*state_bit + member] = skip_here_all[member] & arrival_select[member];
        end else begin : gen_skip_later
          assign arrival_bits[128*state_bit + member] = skip_later_all[member] & arrival_select[member];
        end
      end
      assign current_state[state_bit] = |arrival_bits[128*state_bit +: 128];
    end
  endgenerate

  // The stored state lacks the arrival judged in the last cycle, which is
  // taken from the outcome register
  reg          final_valid;
  reg  [127:0] final_select;
  reg  [6:0]   final_source;
  reg  [15:0]  final_new_expected;
  reg  [15:0]  final_next_expected;
  reg  [15:0]  final_new_present;
  reg  [14:0]  final_new_epoch;
  reg          final_new_releasing;

  wire         read_written = final_valid & (final_source == arrival_source);

  wire [15:0]  current_expected  = read_written ? final_new_expected  : current_state[15:0];
  wire [15:0]  current_present   = read_written ? final_new_present   : current_state[31:16];
  wire [14:0]  current_epoch     = read_written ? final_new_epoch     : current_state[46:32];
  wire         current_synced    = read_written | current_state[47];

  wire         open_epoch;
  wire [14:0]  base_epoch;

  // Outcome register of the check stage
  reg  [3:0]   final_position;
  reg  [2:0]   final_plane;
  reg  [8:0]   final_slot;
  reg          final_accept;
  reg          final_duplicate;
  reg          final_stale;
  reg          final_window;
  reg          final_discard_start;
  reg          final_open;
  reg  [15:0]  final_lost_count;
  reg          final_moved;
  reg  [15:0]  final_old_present;
  reg  [3:0]   final_old_low;

  // Distance of the arrival in I1 from the E that the arrival judged now
  // starts from or sets, with and without the steps of both cycles, so
  // that the judge of the next cycle only selects one
  wire [15:0]  current_next;
  wire [15:0]  kept_gap_0;
  wire [15:0]  kept_gap_1;
  wire [15:0]  kept_gap_2;
  wire [15:0]  changed_gap_0;
  wire [15:0]  changed_gap_1;
  wire         new_changed;
  wire         check_step;

  // Drain and release step on the read edge
  increment current_increment (
    .value  (current_expected),
    .result (current_next)
  );

  wire         read_hit = pick_applies & (pick_source == arrival_source);
  // The select carries the release step conditions without the drain,
  // which is this same pick and is applied after the select
  wire         written_skip = final_new_releasing & ~final_new_present[0] & (|final_new_present[15:1]);
  wire         written_skip_later = final_new_releasing & ~final_new_present[1] & (|final_new_present[15:2]);
  wire         read_skip = ~read_hit & (read_written ? written_skip : current_state[48]);
  wire         read_skip_later = read_hit & (read_written ? written_skip_later : current_state[49]);
  wire         read_step = read_hit | read_skip;
  wire         request_valid;
  wire         read_start = (request_valid & (release_request_source == arrival_source)) | (window_release & (final_source == arrival_source));

  reg  [15:0]  check_sequence;
  reg  [11:0]  check_high_less;
  reg          check_restart;
  reg  [2:0]   check_plane;
  reg  [8:0]   check_slot;
  reg          read_differs;
  reg          chain_differs;
  reg  [15:0]  read_expected;
  reg  [15:0]  chain_kept_0;
  reg  [15:0]  chain_kept_1;
  reg  [15:0]  chain_kept_2;
  reg  [15:0]  chain_changed_0;
  reg  [15:0]  chain_changed_1;
  reg  [15:0]  read_present;
  reg  [14:0]  read_epoch;
  reg          read_synced;
  reg          read_releasing;

  always @(posedge clk) begin
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= arrival_valid & alloc_valid;
  end

  always @(posedge clk) begin
    check_source <= arrival_source;
    check_sequence <= arrival_sequence;
    check_high_less <= arrival_sequence[15:4] - 12'd1;
    check_restart <= arrival_restart;
    check_epoch <= arrival_epoch;
    check_plane <= arrival_plane;
    check_slot <= alloc_slot;
    // Epoch compares against the stored epoch and against the epoch that
    // the arrival judged in this cycle leaves
    read_differs <= arrival_epoch != current_epoch;
    chain_differs <= open_epoch ? (arrival_epoch != check_epoch) : (arrival_epoch != base_epoch);
    read_expected <= read_step ? current_next : current_expected;
    chain_kept_0 <= kept_gap_0;
    chain_kept_1 <= kept_gap_1;
    chain_kept_2 <= kept_gap_2;
    chain_changed_0 <= changed_gap_0;
    chain_changed_1 <= changed_gap_1;
    read_present <= read_step ? (current_present >> 1) : current_present;
    read_epoch <= current_epoch;
    read_synced <= current_synced;
    read_releasing <= read_start | read_skip | read_skip_later;
  end

  // --------------------------------------------------------------------------
  // Correction for the arrival judged in between
  // --------------------------------------------------------------------------
  reg          bypass;
  reg          final_stepped;

  always @(posedge clk) begin
    bypass <= check_valid & (check_source == arrival_source);
  end

  wire [15:0]  base_expected  = bypass ? final_new_expected : read_expected;
  wire [15:0]  base_present   = bypass ? final_new_present : read_present;
  assign base_epoch = bypass ? final_new_epoch : read_epoch;
  wire         base_synced    = bypass | read_synced;
  wire         base_releasing = bypass ? final_new_releasing : read_releasing;

  // --------------------------------------------------------------------------
  // Drain and release step of the judge cycle
  // --------------------------------------------------------------------------
  wire         check_hit = pick_valid & (pick_source == check_source) & ~(bypass & final_open);
  wire         check_skip = base_releasing & base_synced & ~check_hit & ~base_present[0] & (|base_present[15:1]);
  wire         check_skip_later = base_releasing & base_synced & check_hit & ~base_present[1] & (|base_present[15:2]);
  assign       check_step = check_hit | check_skip;
  wire         check_start = (request_valid & (release_request_source == check_source)) | (window_release & (final_source == check_source));
  wire [15:0]  map = check_step ? (base_present >> 1) : base_present;
  wire [15:0]  base_next = plus_one(base_expected);
  wire [3:0]   low = check_step ? base_next[3:0] : base_expected[3:0];

  // --------------------------------------------------------------------------
  // Outcome
  // --------------------------------------------------------------------------
  wire [15:0]  chain_now     = final_changed ? chain_changed_0 : final_stepped ? chain_kept_1 : chain_kept_0;
  wire [15:0]  chain_less    = final_changed ? chain_changed_1 : final_stepped ? chain_kept_2 : chain_kept_1;
  wire [15:0]  distance_now  = bypass ? chain_now : check_sequence - read_expected;
  wire [15:0]  distance_less = bypass ? chain_less : check_sequence + ~read_expected;

  // The window test of the read E is made without the subtract, which would
  // lead the judge. The distance is below 16 exactly when the upper twelve
  // bits of the number equal those of E, or those of E plus one after a
  // borrow from the low four.
  wire         high_same = check_sequence[15:4] == read_expected[15:4];
  wire         high_next = check_high_less == read_expected[15:4];

  // A restart bit on a number beyond the first 16 breaks the sender's rule
  // and is ignored
  wire         restart = check_restart & (check_sequence[15:4] == 12'd0);
  wire         row_unsynced = ~base_synced;
  wire         epoch_differs = bypass ? chain_differs : read_differs;
  // Fabric order after a reset makes any other epoch the newer one
  wire         row_new_epoch = base_synced & epoch_differs;
  wire         row_window = base_synced & ~epoch_differs;
  wire [15:0]  first_present = restart ? (16'd1 << check_sequence[3:0]) : 16'd1;

  // Only one discard at a time
  wire         final_discard;
  reg          final_hold;
  reg          discard_busy;
  wire         discard_running = discard_busy | final_discard;

  wire [15:0]  changed_expected = ((row_unsynced | row_new_epoch) & restart) ? 16'd0 : check_sequence;
  wire [15:0]  changed_next = ((row_unsynced | row_new_epoch) & restart) ? 16'd1 : plus_one(check_sequence);
  wire [15:0]  base_after_next = plus_one(base_next);

  // The judge is built once for a held and once for a stepped state, and
  // the step selects one at the outcome register. The step waits on the
  // pick compare, which would otherwise lead the judge and its fanout.
  wire [173:0] judged;

  genvar step_case;
  generate
    for (step_case = 0; step_case < 2; step_case = step_case + 1) begin : gen_judge
      wire [15:0] case_map = step_case ? (base_present >> 1) : base_present;
      wire [15:0] case_distance = step_case ? distance_less : distance_now;
      wire [15:0] kept_expected = step_case ? base_next : base_expected;
      wire [15:0] kept_next = step_case ? base_after_next : base_next;

      wire        low_borrow = step_case ? (check_sequence[3:0] <= read_expected[3:0]) : (check_sequence[3:0] < read_expected[3:0]);
      wire        high_borrow = step_case ? (check_sequence[14:0] <= read_expected[14:0]) : (check_sequence[14:0] < read_expected[14:0]);
      wire        read_window = low_borrow ? high_next : high_same;
      wire        read_behind = check_sequence[15] ^ read_expected[15] ^ high_borrow;

      wire        in_window = bypass ? (case_distance[15:4] == 12'd0) : read_window;
      wire        behind = bypass ? case_distance[15] : read_behind;
      wire        ahead = ~behind & ~in_window;
      wire        taken = case_map[case_distance[3:0]];
      wire        any_present = |case_map;
      wire        refused = row_new_epoch & any_present & discard_running;
      wire        opens = row_unsynced | (row_new_epoch & ~refused);
      wire        place = row_window & in_window & ~taken;
      wire        resync = row_window & ahead & ~any_present;
      wire        changed = opens | resync;

      assign judged[87*step_case +: 87] = {
        changed ? changed_expected : kept_expected,
        changed ? changed_next : kept_next,
        opens ? first_present : resync ? 16'd1 : place ? (case_map | (16'd1 << case_distance[3:0])) : case_map,
        opens ? check_epoch : base_epoch,
        resync ? case_distance : 16'd0,
        opens,
        changed,
        opens | place | resync,
        row_window & in_window & taken,
        refused | (row_window & behind),
        row_window & ahead & any_present,
        row_new_epoch & any_present & ~refused,
        opens | resync | (place & (case_distance[3:0] == 4'd0))
      };
    end
  endgenerate

  wire [15:0]  outcome_expected;
  wire [15:0]  outcome_next;
  wire [15:0]  new_present;
  wire [14:0]  outcome_epoch;
  wire [15:0]  outcome_lost;
  wire         outcome_accept;
  wire         outcome_duplicate;
  wire         outcome_stale;
  wire         outcome_window;
  wire         outcome_discard;
  wire         outcome_moved;

  assign {outcome_expected, outcome_next, new_present, outcome_epoch, outcome_lost, open_epoch, new_changed,
          outcome_accept, outcome_duplicate, outcome_stale, outcome_window, outcome_discard, outcome_moved}
         = check_step ? judged[87 +: 87] : judged[0 +: 87];

  assign kept_gap_0    = arrival_sequence - base_expected;
  assign kept_gap_1    = arrival_sequence + ~base_expected;
  assign kept_gap_2    = arrival_sequence + ~base_expected - 16'd1;
  assign changed_gap_0 = arrival_sequence - changed_expected;
  assign changed_gap_1 = arrival_sequence + ~changed_expected;
  assign new_epoch_seen = row_new_epoch;

  // A release that starts on the edge of an arrival that moves E belongs to
  // the old window, which that arrival has already replaced
  wire         new_releasing = (check_start | check_skip | check_skip_later) & ~new_changed;

  // --------------------------------------------------------------------------
  // Outcome register
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n)
      final_valid <= 1'b0;
    else
      final_valid <= check_valid;
  end

  // The write of the judged state selects its source from a one-hot copy
  // of the outcome's source. Decoded after the register, the select reached
  // the per-source clock gate enables through 700 ps of decode and fanout
  // (run C1, -107.7 ps at SS after the tree).
  always @(posedge clk)
    final_select <= (check_valid ? ({127'd0, 1'b1} << check_source) : 128'd0) & source_rst_n;

  // Own copy of the discard start for the drain hold, which crosses to the
  // scheduler and gates all of its grants
  always @(posedge clk) begin
    if (!rst_n)
      final_hold <= 1'b0;
    else
      final_hold <= check_valid & outcome_discard;
  end

  always @(posedge clk) begin
    final_source <= check_source;
    final_position <= check_sequence[3:0];
    final_plane <= check_plane;
    final_slot <= check_slot;
    final_new_expected <= outcome_expected;
    final_next_expected <= outcome_next;
    final_new_present <= new_present;
    final_new_epoch <= outcome_epoch;
    final_new_releasing <= new_releasing;
    final_changed <= new_changed;
    final_stepped <= check_step;
    final_accept <= outcome_accept;
    final_duplicate <= outcome_duplicate;
    final_stale <= outcome_stale;
    final_window <= outcome_window;
    final_discard_start <= outcome_discard;
    final_open <= open_epoch;
    final_lost_count <= outcome_lost;
    final_moved <= outcome_moved;
    final_old_present <= map;
    final_old_low <= low;
  end

  // --------------------------------------------------------------------------
  // Outcome of the cycle
  // --------------------------------------------------------------------------
  // A pick made in the check cycle comes after the arrival. Where the
  // arrival opened a new epoch, the picked head is left out of the discard
  // and its drain is not applied to the new window.
  wire         pick_same = pick_valid & (pick_source == final_source);
  wire         final_accepted = final_valid & final_accept;
  wire         final_dropped = final_valid & ~final_accept;
  wire [15:0]  final_lost = final_valid ? final_lost_count : 16'd0;
  wire [15:0]  old_present = pick_same ? (final_old_present >> 1) : final_old_present;
  wire [3:0]   old_low = final_old_low + {3'd0, pick_same};

  assign final_discard = final_valid & final_discard_start;
  assign pick_applies = pick_valid & ~(final_valid & final_open & (pick_source == final_source));
  assign final_opened = final_valid & final_open;
  assign opened_source = final_source;

  // --------------------------------------------------------------------------
  // Write of the judged state
  // --------------------------------------------------------------------------
  // The outcome holds the state after the judge cycle, and E plus one for
  // a step. The drain and release step of the write cycle is applied here,
  // once, ahead of the fanout to the sources.
  wire         write_hit = pick_valid & (pick_source == final_source) & ~final_open;
  wire         write_missing = ~final_new_present[0] & (|final_new_present[15:1]);
  wire         write_second = ~final_new_present[1] & (|final_new_present[15:2]);
  wire         write_moves = write_hit | write_skip;

  assign write_select    = final_select;
  assign write_skip      = final_new_releasing & ~write_hit & write_missing;
  assign write_expected  = write_moves ? final_next_expected : final_new_expected;
  assign write_present   = write_moves ? (final_new_present >> 1) : final_new_present;
  assign write_epoch     = final_new_epoch;
  assign write_releasing = (request_valid & (release_request_source == final_source)) | window_release | write_skip
                         | (final_new_releasing & write_hit & write_second);
  assign write_stay      = write_hit ? final_new_present[1] : final_new_present[0];
  assign write_step      = write_hit ? final_new_present[2] : final_new_present[1];

  // ==========================================================================
  // Release
  // ==========================================================================
  // A release starts on the sweeper's request or at once for a flit ahead
  // of the window with flits present
  assign window_start = final_valid & final_window;

  // A release at once whose judged head is present skips nothing. It sets
  // no release flag, because a drain of that head from a later pick would
  // otherwise take the flag on over the gap behind it.
  assign window_release = window_start & ~final_new_present[0];
  wire [127:0] request_bit = request_valid ? ({127'd0, 1'b1} << release_request_source) : 128'd0;
  wire [127:0] window_bit = final_window ? final_select : 128'd0;

  assign release_start = request_bit | window_bit;

  // --------------------------------------------------------------------------
  // Sweeper requests that the source has outrun
  // --------------------------------------------------------------------------
  // A request is based on the state at its visit. It is dropped when an
  // arrival judged since that visit has moved E of the source or filled its
  // head, or a release step has moved E, because the gap it was meant to
  // release is gone. An arrival judged in the cycle of the request is
  // handled in the judge and the stored state, and a step in that cycle is
  // the step over the gap that the visit saw. The steps are watched from
  // their registered bits, so the step of the visit cycle, which the visit
  // does not see, is watched in the cycle after it (run M5).
  reg          watch_moved;
  reg  [6:0]   watch_source;
  wire         watch_hit = final_valid & final_moved & (final_source == watch_source);
  wire         watch_step;

  always @(posedge clk) begin
    if (!rst_n)
      watch_moved <= 1'b0;
    else if (visit_valid)
      watch_moved <= 1'b0;
    else if (watch_hit | watch_step)
      watch_moved <= 1'b1;
  end

  always @(posedge clk) begin
    if (visit_valid)
      watch_source <= visit_source;
  end

  assign request_valid = release_request_valid & ~((watch_moved | watch_hit | watch_step) & (release_request_source == watch_source));

  // Numbers stepped over, counted by an adder tree and registered before
  // RX_LOST. Node n adds nodes 2n+1 and 2n+2, the leaves are the step bits,
  // and each node is one bit wider than its children. The step bits are
  // registered first, to keep the tree off the pick decode.
  reg  [127:0]  skip_seen;
  reg  [7:0]    skip_count;
  wire [2039:0] skip_tree;

  genvar node;
  generate
    for (node = 0; node < 255; node = node + 1) begin : gen_skip_node
      localparam integer WIDTH = 9 - $clog2(node + 2);
      if (node >= 127) begin : gen_leaf
        assign skip_tree[8*node +: 8] = {7'd0, skip_seen[node - 127]};
      end else begin : gen_sum
        assign skip_tree[8*node +: 8] = {{(9-WIDTH){1'b0}}, skip_tree[8*(2*node + 1) +: WIDTH-1]} + {{(9-WIDTH){1'b0}}, skip_tree[8*(2*node + 2) +: WIDTH-1]};
      end
    end
  endgenerate

  always @(posedge clk)
    skip_seen <= skip & source_rst_n;

  always @(posedge clk) begin
    if (!rst_n)
      skip_count <= 8'd0;
    else
      skip_count <= skip_tree[7:0];
  end

  // Release step of the watched source in the last cycle
  assign watch_step = skip_seen[watch_source];

  // --------------------------------------------------------------------------
  // Sweeper visit
  // --------------------------------------------------------------------------
  assign visit_select = {127'd0, 1'b1} << visit_source;

  wire [2687:0] visit_bits;
  wire [20:0]   side_state;

  generate
    for (state_bit = 0; state_bit < 21; state_bit = state_bit + 1) begin : gen_visit_bit
      for (member = 0; member < 128; member = member + 1) begin : gen_member
        if (state_bit < 16) begin : gen_expected
          assign visit_bits[128*state_bit + member] = expected_all[16*member + state_bit] & visit_select[member];
        end else if (state_bit == 16) begin : gen_head
          assign visit_bits[128*state_bit + member] = present_all[16*member] & visit_select[member];
        end else if (state_bit == 17) begin : gen_second
          assign visit_bits[128*state_bit + member] = present_all[16*member + 1] & visit_select[member];
        end else if (state_bit == 18) begin : gen_later
          assign visit_bits[128*state_bit + member] = (|present_all[16*member + 2 +: 14]) & visit_select[member];
        end else if (state_bit == 19) begin : gen_synced
          assign visit_bits[128*state_bit + member] = synced_all[member] & visit_select[member];
        end else begin : gen_set
          assign visit_bits[128*state_bit + member] = set_all[member] & visit_select[member];
        end
      end
      assign side_state[state_bit] = |visit_bits[128*state_bit +: 128];
    end
  endgenerate

  // A source in its write cycle is seen through the outcome register
  wire         side_written  = final_valid & (final_source == visit_source);
  wire [19:0]  side_current = side_written ? {1'b1, |final_new_present[15:2], final_new_present[1:0], final_new_expected} : side_state[19:0];

  // A pending drain of the visited source is applied here, so the sweeper
  // sees the state that the next arrival is judged against
  wire         side_hit      = pick_applies & (pick_source == visit_source);
  wire [15:0]  side_expected = side_current[15:0] + {15'd0, side_hit};
  wire         side_head     = side_hit ? side_current[17] : side_current[16];
  wire         side_later    = side_current[18] | (~side_hit & side_current[17]);
  wire         side_synced   = side_current[19];
  wire         side_set      = side_state[20] | (side_written & final_changed);

  // E of a source that was never synchronised has no reset value, so the
  // sweeper sees 0 for it
  always @(posedge clk) begin
    if (visit_valid) begin
      visit_expected <= side_synced ? side_expected : 16'd0;
      visit_head_missing <= side_synced & ~side_head;
      visit_later_present <= side_synced & side_later;
      visit_expected_set <= side_synced & side_set;
    end
  end

  // ==========================================================================
  // Slot map
  // ==========================================================================
  // Row s holds the 16 positions of source s, 12 bits each (plane, slot).
  // Each RAM holds 4 bits of every position.
  //
  // A row that is read on an edge is never written on that edge. A write to
  // such a row waits in one of two pending entries, which merge later writes
  // of the same row and forward a waiting position to the drain. At most two
  // rows are blocked on one edge (the read and a discard's protected row),
  // so two entries always suffice.

  // --------------------------------------------------------------------------
  // Discard control
  // --------------------------------------------------------------------------
  localparam DISCARD_READ = 2'd1;
  localparam DISCARD_FILL = 2'd2;
  localparam DISCARD_FREE = 2'd3;

  reg  [1:0]   discard_step;
  reg  [6:0]   discard_source;
  reg  [15:0]  discard_mask;
  reg  [15:0]  discard_held;
  reg  [191:0] discard_list;

  wire         discard_read = discard_step == DISCARD_READ;

  // The pick of the start cycle is held, which frees the read port for the
  // discard's read of the old row on the next edge
  assign drain_hold = final_hold;

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------
  reg          pending_valid_a;
  reg  [6:0]   pending_row_a;
  reg  [15:0]  pending_mask_a;
  reg  [191:0] pending_data_a;
  reg          pending_valid_b;
  reg  [6:0]   pending_row_b;
  reg  [15:0]  pending_mask_b;
  reg  [191:0] pending_data_b;

  wire         read_valid = pick_valid | discard_read;
  wire [6:0]   read_row = discard_read ? discard_source : pick_source;

  wire         new_valid = final_accepted;
  wire [6:0]   new_row = final_source;
  wire [15:0]  new_mask = 16'd1 << final_position;
  wire [191:0] new_data = {16{final_plane, final_slot}};

  wire         merge_a = new_valid & pending_valid_a & (pending_row_a == new_row);
  wire         merge_b = new_valid & pending_valid_b & (pending_row_b == new_row) & ~merge_a;
  wire         alone = new_valid & ~merge_a & ~merge_b;

  reg  [191:0] new_bits;

  always @* begin
    for (position = 0; position < 16; position = position + 1)
      new_bits[12*position +: 12] = {12{new_mask[position]}};
  end

  wire [15:0]  merged_mask_a = merge_a ? (pending_mask_a | new_mask) : pending_mask_a;
  wire [191:0] merged_data_a = merge_a ? ((pending_data_a & ~new_bits) | (new_data & new_bits)) : pending_data_a;
  wire [15:0]  merged_mask_b = merge_b ? (pending_mask_b | new_mask) : pending_mask_b;
  wire [191:0] merged_data_b = merge_b ? ((pending_data_b & ~new_bits) | (new_data & new_bits)) : pending_data_b;

  wire         protect_valid = final_discard;
  wire [6:0]   protect_row = final_source;

  wire         blocked_a = (read_valid & (read_row == pending_row_a)) | (protect_valid & (protect_row == pending_row_a));
  wire         blocked_b = (read_valid & (read_row == pending_row_b)) | (protect_valid & (protect_row == pending_row_b));
  wire         blocked_new = (read_valid & (read_row == new_row)) | (protect_valid & (protect_row == new_row));

  wire         write_a = pending_valid_a & ~blocked_a;
  wire         write_b = pending_valid_b & ~blocked_b & ~write_a;
  wire         write_new = alone & ~blocked_new & ~write_a & ~write_b;
  wire         place_a = alone & (write_a | (~write_b & ~write_new & ~pending_valid_a));
  wire         place_b = alone & ~place_a & ~write_new;

  wire         write_enable = write_a | write_b | write_new;
  wire [6:0]   write_row = write_a ? pending_row_a : write_b ? pending_row_b : new_row;
  wire [15:0]  write_mask = write_a ? merged_mask_a : write_b ? merged_mask_b : new_mask;
  wire [191:0] write_data = write_a ? merged_data_a : write_b ? merged_data_b : new_data;

  wire         next_valid_a = place_a | (pending_valid_a & ~write_a);
  wire [6:0]   next_row_a = place_a ? new_row : pending_row_a;
  wire [15:0]  next_mask_a = place_a ? new_mask : merged_mask_a;
  wire [191:0] next_data_a = place_a ? new_data : merged_data_a;
  wire         next_valid_b = place_b | (pending_valid_b & ~write_b);
  wire [6:0]   next_row_b = place_b ? new_row : pending_row_b;
  wire [15:0]  next_mask_b = place_b ? new_mask : merged_mask_b;
  wire [191:0] next_data_b = place_b ? new_data : merged_data_b;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_a <= 1'b0;
      pending_valid_b <= 1'b0;
    end else begin
      pending_valid_a <= next_valid_a;
      pending_valid_b <= next_valid_b;
    end
  end

  always @(posedge clk) begin
    pending_row_a <= next_row_a;
    pending_mask_a <= next_mask_a;
    pending_data_a <= next_data_a;
    pending_row_b <= next_row_b;
    pending_mask_b <= next_mask_b;
    pending_data_b <= next_data_b;
  end

  // --------------------------------------------------------------------------
  // Forward to the drain
  // --------------------------------------------------------------------------
  // The row read on this edge keeps its waiting positions in the pending
  // entries, so the drain takes its head from there instead of the RAM. The
  // write of this cycle is left out: its position became present on the
  // last edge, after the pick, and may reuse the column of the head that
  // is read now.
  wire         forward_a = pick_valid & pending_valid_a & (pending_row_a == pick_source) & pending_mask_a[pick_position];
  wire         forward_b = pick_valid & pending_valid_b & (pending_row_b == pick_source) & pending_mask_b[pick_position];

  always @(posedge clk) begin
    forward_valid <= forward_a | forward_b;
    forward_entry <= forward_a ? pending_data_a[12*pick_position +: 12] : pending_data_b[12*pick_position +: 12];
  end

  // --------------------------------------------------------------------------
  // RAMs
  // --------------------------------------------------------------------------
  reg  [63:0]  ram_mask_0;
  reg  [63:0]  ram_mask_1;
  reg  [63:0]  ram_mask_2;
  reg  [63:0]  ram_data_0;
  reg  [63:0]  ram_data_1;
  reg  [63:0]  ram_data_2;
  wire [63:0]  ram_read_0;
  wire [63:0]  ram_read_1;
  wire [63:0]  ram_read_2;
  reg  [191:0] row_entries;

  always @* begin
    for (position = 0; position < 16; position = position + 1) begin
      ram_data_0[4*position +: 4] = write_data[12*position +: 4];
      ram_data_1[4*position +: 4] = write_data[12*position + 4 +: 4];
      ram_data_2[4*position +: 4] = write_data[12*position + 8 +: 4];
      ram_mask_0[4*position +: 4] = {4{write_mask[position]}};
      ram_mask_1[4*position +: 4] = {4{write_mask[position]}};
      ram_mask_2[4*position +: 4] = {4{write_mask[position]}};
      row_entries[12*position +: 12] = {ram_read_2[4*position +: 4], ram_read_1[4*position +: 4], ram_read_0[4*position +: 4]};
    end
  end

  assign slotmap_row = row_entries;

  regfile_128x64 u_slotmap0 (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_valid),
    .read_address  (read_row),
    .read_data     (ram_read_0),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (ram_data_0),
    .write_mask    (ram_mask_0)
  );

  regfile_128x64 u_slotmap1 (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_valid),
    .read_address  (read_row),
    .read_data     (ram_read_1),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (ram_data_1),
    .write_mask    (ram_mask_1)
  );

  regfile_128x64 u_slotmap2 (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (read_valid),
    .read_address  (read_row),
    .read_data     (ram_read_2),
    .write_enable  (write_enable),
    .write_address (write_row),
    .write_data    (ram_data_2),
    .write_mask    (ram_mask_2)
  );

  // ==========================================================================
  // Discard of a previous epoch
  // ==========================================================================
  // Start cycle: the old positions are turned from relative to absolute and
  // the pending entry of the row is copied, because it holds old positions
  // that the RAM lacks. The row is protected on the next edge and read on
  // the one after, so the restart flit's own write cannot reach the RAM
  // before the old row has been read.
  wire [15:0]  old_absolute = (old_present << old_low) | (old_present >> (5'd16 - {1'b0, old_low}));
  wire         snapshot_a = pending_valid_a & (pending_row_a == final_source);
  wire         snapshot_b = pending_valid_b & (pending_row_b == final_source);
  wire [15:0]  snapshot_mask = snapshot_a ? pending_mask_a : snapshot_b ? pending_mask_b : 16'd0;
  wire [191:0] snapshot_data = snapshot_a ? pending_data_a : pending_data_b;

  reg  [3:0]   free_position;

  always @* begin
    free_position = 4'd0;
    for (position = 15; position >= 0; position = position - 1) begin
      if (discard_mask[position])
        free_position = position[3:0];
    end
  end

  // A refused arrival's slot goes back first, and the discard waits
  wire         undo = final_dropped;
  wire         discard_free = (discard_step == DISCARD_FREE) & (discard_mask != 16'd0) & ~undo;
  wire [11:0]  free_entry = discard_list[12*free_position +: 12];
  wire [15:0]  free_bit = 16'd1 << free_position;

  always @(posedge clk) begin
    if (!rst_n) begin
      discard_busy <= 1'b0;
      discard_step <= 2'd0;
    end else if (final_discard) begin
      discard_busy <= 1'b1;
      discard_step <= DISCARD_READ;
    end else if (discard_step == DISCARD_READ)
      discard_step <= DISCARD_FILL;
    else if (discard_step == DISCARD_FILL)
      discard_step <= DISCARD_FREE;
    else if ((discard_step == DISCARD_FREE) && ((discard_mask & ~(discard_free ? free_bit : 16'd0)) == 16'd0)) begin
      discard_busy <= 1'b0;
      discard_step <= 2'd0;
    end
  end

  always @(posedge clk) begin
    if (final_discard) begin
      discard_source <= final_source;
      discard_mask <= old_absolute;
      discard_held <= snapshot_mask;
      discard_list <= snapshot_data;
    end else if (discard_step == DISCARD_FILL) begin
      for (position = 0; position < 16; position = position + 1) begin
        if (!discard_held[position])
          discard_list[12*position +: 12] <= row_entries[12*position +: 12];
      end
    end else if (discard_free)
      discard_mask <= discard_mask & ~free_bit;
  end

  // ==========================================================================
  // Slot free and credit returns
  // ==========================================================================
  // Frees and discard credits leave from registers, one edge after the
  // decision, so that the discard's search never reaches the allocator's
  // free map or the credit counters. A dropped flit's credit goes at once.
  always @(posedge clk) begin
    if (!rst_n) begin
      release_free_valid <= 1'b0;
      discard_credit_valid <= 1'b0;
    end else begin
      release_free_valid <= undo | discard_free;
      discard_credit_valid <= discard_free;
    end
  end

  always @(posedge clk) begin
    release_free_slot <= undo ? final_slot : free_entry[8:0];
    discard_credit_plane <= free_entry[11:9];
    discard_credit_source <= discard_source;
  end

  assign drop_credit_valid = final_dropped;
  assign drop_credit_plane = final_plane;

  assign accept_valid  = final_accepted;
  assign accept_source = final_source;
  assign accept_plane  = final_plane;

  // ==========================================================================
  // Counters
  // ==========================================================================
  // Each count steps under an enable, so that the late event flags do not
  // enter the carry chains
  wire         release_both = release_request_valid & window_start;

  always @(posedge clk) begin
    if (!rst_n)
      rx_duplicate_count <= 32'd0;
    else if (final_valid & final_duplicate)
      rx_duplicate_count <= rx_duplicate_count + 32'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      rx_stale_count <= 32'd0;
    else if (final_valid & final_stale)
      rx_stale_count <= rx_stale_count + 32'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      rx_window_count <= 32'd0;
    else if (final_valid & final_window)
      rx_window_count <= rx_window_count + 32'd1;
  end

  always @(posedge clk) begin
    if (!rst_n)
      rx_lost_count <= 32'd0;
    else
      rx_lost_count <= rx_lost_count + {16'd0, final_lost} + {24'd0, skip_count};
  end

  always @(posedge clk) begin
    if (!rst_n)
      release_count <= 32'd0;
    else if (release_request_valid | window_start)
      release_count <= release_both ? release_count + 32'd2 : release_count + 32'd1;
  end

endmodule
