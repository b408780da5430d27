-- ============================================================================
-- reorder_pipeline.m : cycle model of the receive pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------

-- Window positions are kept relative to E, as in the reorder control, and a
-- slot map column is the sequence number modulo WINDOW.
--
-- LOSSES bounds the flits lost on the planes and COPIES the flits that a
-- plane delivers twice. RESETS bounds the source resets, each of which opens
-- a new epoch. EARLY_SEND 1 lets a source send q once q - WINDOW has been
-- accepted, one flit beyond the end-to-end window, so that q = E + WINDOW
-- can meet the drain of E.
--
-- READY_LAG 1, the rule of the interface document, accepts a ready flop that
-- rises one cycle late after a release step or a refused new epoch. With 0
-- every head that was present in the cycle before must be pickable, which
-- the design does not meet after a release step (review row V2).
--
-- REQUEST_DROP 2, the rule of the interface document, drops a release
-- request when its source has moved on since the visit, that is when an
-- arrival judged since then has moved E or filled the head, or a release
-- step has moved E.
--
-- The last five options break one rule each and must be found:
-- DRAIN_CORRECTION 0 reads the arriving source without the drain that takes
-- effect in the read cycle, READY_CANDIDATES 0 loads the ready flops without
-- the grant, EPOCH_HOLDOFF 0 applies a pick of the old head to the window
-- of a new epoch, OUTCOME_BYPASS 0 reads the arriving source from its own
-- flops in the cycle in which the outcome register writes them, and
-- REQUEST_DROP 0 lets every release request through. REQUEST_DROP 1 watches
-- the arrivals alone, as the RTL did before run M5 (review row V3), and
-- must be found with the early send. WINDOW_RELEASE 0 lets a release at once
-- set the release flag on a present head, as the RTL did before run U27
-- (review row V3), and must be found with the early send.

const
  SOURCES          : 2;
  WINDOW           : 2;
  SEQ_SPACE        : 8;
  BANKS            : 2;
  BANK_SLOTS       : 2;
  CREDITS          : 2;
  AGE_LIMIT        : 1;
  LOSSES           : 1;
  COPIES           : 0;
  RESETS           : 0;
  EARLY_SEND       : 0;
  READY_LAG        : 1;
  DRAIN_CORRECTION : 1;
  READY_CANDIDATES : 1;
  EPOCH_HOLDOFF    : 1;
  OUTCOME_BYPASS   : 1;
  REQUEST_DROP     : 2;
  WINDOW_RELEASE   : 1;

  DISCARD_IDLE     : 0;
  DISCARD_READ     : 1;
  DISCARD_FILL     : 2;
  DISCARD_FREE     : 3;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  source_t : 0..SOURCES-1;
  choice_t : 0..SOURCES;
  seq_t    : 0..SEQ_SPACE-1;
  pos_t    : 0..WINDOW-1;
  slot_t   : 0..BANKS*BANK_SLOTS-1;
  bank_t   : 0..BANKS;
  credit_t : 0..CREDITS;
  age_t    : 0..AGE_LIMIT;
  epoch_t  : 0..RESETS;
  map_t    : array[pos_t] of boolean;
  row_t    : array[pos_t] of slot_t;

  flit_t : record
    valid   : boolean;
    source  : source_t;
    seq     : seq_t;
    epoch   : epoch_t;
    restart : boolean;
    slot    : slot_t;
  end;

  -- I2, with the state read in I1
  check_t : record
    valid           : boolean;
    source          : source_t;
    seq             : seq_t;
    epoch           : epoch_t;
    restart         : boolean;
    slot            : slot_t;
    read_differs    : boolean;
    chain_differs   : boolean;
    read_expected   : seq_t;
    read_present    : map_t;
    read_epoch      : epoch_t;
    read_synced     : boolean;
    read_releasing  : boolean;
  end;

  -- I3, the outcome register, with the state that the judge left
  final_t : record
    valid         : boolean;
    source        : source_t;
    seq           : seq_t;
    epoch         : epoch_t;
    slot          : slot_t;
    accept        : boolean;
    window        : boolean;
    discard_start : boolean;
    open          : boolean;
    old_present   : map_t;
    old_low       : pos_t;
    new_expected  : seq_t;
    new_present   : map_t;
    new_epoch     : epoch_t;
    new_releasing : boolean;
    moved         : boolean;
  end;

  pick_t : record
    valid  : boolean;
    source : source_t;
    seq    : seq_t;
    epoch  : epoch_t;
  end;

  drained_t : record
    valid  : boolean;
    source : source_t;
    seq    : seq_t;
    epoch  : epoch_t;
    slot   : slot_t;
  end;

  pending_t : record
    valid : boolean;
    row   : source_t;
    mask  : map_t;
    data  : row_t;
  end;

  cell_t : record
    source : source_t;
    seq    : seq_t;
    epoch  : epoch_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- capture is I0, arrival I1 (bank write), check I2 (judge) and final I3
-- (outcome register and slot map write). pick is the registered pick, which
-- the reorder control applies on its edge, sliced is the slot map word of
-- the pick and issue the bank read. Slot 0 to BANK_SLOTS-1 is bank 0, and
-- so on.
--
-- expected, present, epoch, synced and releasing are the per-source flops.
-- The flops of the source in final lag one arrival behind, and its current
-- state is the one in final (see the now_ functions).
--
-- visited is the source whose visit was registered on the last edge and
-- request the release request of this cycle, both SOURCES when none.
-- visit_epoch only serves the request check. swept is the source of the
-- last request let through while its release runs.

var
  next       : array[source_t] of seq_t;
  tx_epoch   : array[source_t] of epoch_t;
  fresh      : array[source_t] of boolean;
  flying     : array[source_t] of map_t;
  credit     : credit_t;
  lost       : 0..LOSSES;
  copied     : 0..COPIES;
  resets     : 0..RESETS;

  capture    : flit_t;
  arrival    : flit_t;
  check      : check_t;
  bypass     : boolean;
  final      : final_t;

  expected   : array[source_t] of seq_t;
  present    : array[source_t] of map_t;
  epoch      : array[source_t] of epoch_t;
  synced     : array[source_t] of boolean;
  releasing  : array[source_t] of boolean;

  slot_map   : array[source_t] of row_t;
  pending    : array[0..1] of pending_t;
  free       : array[slot_t] of boolean;
  bank_data  : array[slot_t] of cell_t;

  discard_step   : DISCARD_IDLE..DISCARD_FREE;
  discard_source : source_t;
  discard_mask   : map_t;
  discard_held   : map_t;
  discard_list   : row_t;

  ready      : array[source_t] of boolean;
  age        : array[source_t] of age_t;
  pointer    : source_t;
  pick       : pick_t;
  sliced     : drained_t;
  issue      : drained_t;

  visited        : choice_t;
  request        : choice_t;
  visit_expected : seq_t;
  visit_epoch    : epoch_t;
  watch_moved    : boolean;
  swept          : choice_t;


-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function distance(q : seq_t; e : seq_t) : seq_t;
begin
  return (q + SEQ_SPACE - e) % SEQ_SPACE;
end;

function bank_of(k : slot_t) : bank_t;
begin
  return k / BANK_SLOTS;
end;

function shifted(m : map_t) : map_t;
var r : map_t;
begin
  for j : pos_t do
    if j + 1 < WINDOW then
      r[j] := m[j + 1];
    else
      r[j] := false;
    end;
  end;
  return r;
end;

function later(m : map_t; from : 0..WINDOW) : boolean;
begin
  return exists j : pos_t do j >= from & m[j] end;
end;

function same(a : map_t; b : map_t) : boolean;
begin
  return forall j : pos_t do a[j] = b[j] end;
end;

function any(m : map_t) : boolean;
begin
  return exists j : pos_t do m[j] end;
end;

function bit(m : map_t; j : 0..WINDOW) : boolean;
begin
  return j < WINDOW & m[j];
end;

-- Current state of a source
function written(s : source_t) : boolean;
begin
  return final.valid & final.source = s;
end;

function now_expected(s : source_t) : seq_t;
begin
  return written(s) ? final.new_expected : expected[s];
end;

function now_bit(s : source_t; j : 0..WINDOW) : boolean;
begin
  return written(s) ? bit(final.new_present, j) : bit(present[s], j);
end;

function now_any(s : source_t) : boolean;
begin
  return exists j : pos_t do now_bit(s, j) end;
end;

function now_epoch(s : source_t) : epoch_t;
begin
  return written(s) ? final.new_epoch : epoch[s];
end;

function now_synced(s : source_t) : boolean;
begin
  return written(s) | synced[s];
end;

function now_releasing(s : source_t) : boolean;
begin
  return written(s) ? final.new_releasing : releasing[s];
end;

function column(s : source_t; j : pos_t) : pos_t;
begin
  return (now_expected(s) + j) % WINDOW;
end;

-- A held-off pick is one of the old head of a source that a new epoch has
-- just replaced. Its drain is not applied to the new window.
function pick_held() : boolean;
begin
  return EPOCH_HOLDOFF = 1
         & pick.valid & final.valid & final.open & pick.source = final.source;
end;

function hit(s : source_t) : boolean;
begin
  return pick.valid & !pick_held() & pick.source = s;
end;

-- Head as the next cycle sees it, with the registered pick applied
function head_present(s : source_t) : boolean;
begin
  return now_synced(s) & (hit(s) ? now_bit(s, 1) : now_bit(s, 0));
end;

-- Visit of the sweeper, through the outcome register and with the pending
-- drain applied. Only a visit that may lead to a release is stepped.
function visit_gap(v : source_t) : boolean;
begin
  return now_synced(v)
         & !(hit(v) ? now_bit(v, 1) : now_bit(v, 0))
         & (exists j : pos_t do j >= 2 & now_bit(v, j) end
            | !hit(v) & now_bit(v, 1));
end;

function in_stage(f : flit_t; s : source_t; q : seq_t) : boolean;
begin
  return f.valid & f.source = s & f.seq = q & f.epoch = tx_epoch[s];
end;

function in_drain(s : source_t; q : seq_t) : boolean;
begin
  return pick.valid & pick.source = s & pick.seq = q & pick.epoch = tx_epoch[s]
         | sliced.valid & sliced.source = s & sliced.seq = q & sliced.epoch = tx_epoch[s]
         | issue.valid & issue.source = s & issue.seq = q & issue.epoch = tx_epoch[s];
end;

function in_map(s : source_t; q : seq_t) : boolean;
var d : seq_t;
begin
  d := distance(q, now_expected(s));
  return now_synced(s) & now_epoch(s) = tx_epoch[s] & d < WINDOW & now_bit(s, d);
end;

function in_arrival(s : source_t; q : seq_t) : boolean;
begin
  return in_stage(capture, s, q) | in_stage(arrival, s, q)
         | check.valid & check.source = s & check.seq = q & check.epoch = tx_epoch[s];
end;

-- End-to-end window. A source sends q only while q - WINDOW is nowhere on its
-- way and the receiver has moved past it, by delivery or release. When
-- nothing of the source is outstanding any more, everything sent was lost
-- and the source goes on, as a transport does after its time-out.
function outstanding(s : source_t) : boolean;
begin
  return (exists k : pos_t do flying[s][k] end)
         | (exists q : seq_t do in_arrival(s, q) | in_map(s, q) | in_drain(s, q) end)
         | final.valid & final.source = s & final.epoch = tx_epoch[s];
end;

function may_send(s : source_t) : boolean;
var prior : seq_t;
    d     : seq_t;
begin
  prior := (next[s] + SEQ_SPACE - WINDOW) % SEQ_SPACE;
  if flying[s][next[s] % WINDOW] | in_arrival(s, prior) then
    return false;
  end;
  if EARLY_SEND = 0 & (in_map(s, prior) | in_drain(s, prior)) then
    return false;
  end;
  if now_synced(s) & now_epoch(s) = tx_epoch[s] then
    d := distance(next[s], now_expected(s));
    return (d < WINDOW + EARLY_SEND | !outstanding(s))
           & d < SEQ_SPACE / 2 - 1;
  end;
  return fresh[s] & next[s] < WINDOW | !outstanding(s);
end;

-- Number of the flight at lane k: the one of next - WINDOW to next - 1 that
-- has this remainder.
function flying_seq(s : source_t; k : pos_t) : seq_t;
var back : 0..WINDOW;
begin
  back := (next[s] + WINDOW - k) % WINDOW;
  if back = 0 then
    back := WINDOW;
  end;
  return (next[s] + SEQ_SPACE - back) % SEQ_SPACE;
end;

-- I0 takes a free slot in a bank other than the one that the drain reads in
-- the next cycle, when I1 writes. Within a bank the lowest free slot is
-- taken, because the slots of one bank are alike for every check here.
function may_allocate(b : bank_t) : boolean;
begin
  return b < BANKS
         & (exists k : slot_t do free[k] & bank_of(k) = b end)
         & (!sliced.valid | b != bank_of(sliced.slot));
end;

function lowest_free(b : bank_t) : slot_t;
begin
  for k : slot_t do
    if free[k] & bank_of(k) = b then
      return k;
    end;
  end;
  error "no free slot in the bank";
  return 0;
end;

-- Slot map entry as stored: a waiting write, else the RAM
function stored(s : source_t; c : pos_t) : slot_t;
begin
  for e : 0..1 do
    if pending[e].valid & pending[e].row = s & pending[e].mask[c] then
      return pending[e].data[c];
    end;
  end;
  if isundefined(slot_map[s][c]) then
    error "slot map entry of a held position is empty";
  end;
  return slot_map[s][c];
end;

-- Slot of a present position: the write of I3 lands on this edge
function placed(s : source_t; c : pos_t) : slot_t;
begin
  if final.valid & final.accept & final.source = s & final.seq % WINDOW = c then
    return final.slot;
  end;
  return stored(s, c);
end;

-- Old position of the discard that starts in I3, at column c. The head
-- picked in the judge cycle is left out.
function old_column(c : pos_t) : boolean;
var m     : map_t;
    low   : pos_t;
begin
  m := final.old_present;
  low := final.old_low;
  if pick.valid & pick.source = final.source then
    m := shifted(m);
    low := (low + 1) % WINDOW;
  end;
  return exists j : pos_t do m[j] & (low + j) % WINDOW = c end;
end;

function holders(k : slot_t) : 0..2*SOURCES*WINDOW+8;
var n : 0..2*SOURCES*WINDOW+8;
begin
  n := 0;
  for s : source_t do
    if now_synced(s) then
      for j : pos_t do
        if now_bit(s, j) & placed(s, column(s, j)) = k then
          n := n + 1;
        end;
      end;
    end;
  end;
  if pick.valid & pick_held() & stored(pick.source, pick.seq % WINDOW) = k then
    n := n + 1;
  end;
  if final.valid & final.discard_start then
    for c : pos_t do
      if old_column(c) & stored(final.source, c) = k then
        n := n + 1;
      end;
    end;
  end;
  if discard_step != DISCARD_IDLE then
    for c2 : pos_t do
      if discard_mask[c2] then
        if discard_step = DISCARD_READ & !discard_held[c2] then
          if slot_map[discard_source][c2] = k then
            n := n + 1;
          end;
        elsif discard_list[c2] = k then
          n := n + 1;
        end;
      end;
    end;
  end;
  if arrival.valid & arrival.slot = k then
    n := n + 1;
  end;
  if check.valid & check.slot = k then
    n := n + 1;
  end;
  if final.valid & !final.accept & final.slot = k then
    n := n + 1;
  end;
  if sliced.valid & sliced.slot = k then
    n := n + 1;
  end;
  if issue.valid & issue.slot = k then
    n := n + 1;
  end;
  return n;
end;

function used_slots() : 0..BANKS*BANK_SLOTS;
var n : 0..BANKS*BANK_SLOTS;
begin
  n := 0;
  for k : slot_t do
    if !free[k] then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure return_credit();
begin
  if credit = CREDITS then
    error "credit returned to a full pool";
  end;
  credit := credit + 1;
end;

procedure release_slot(k : slot_t);
begin
  if free[k] then
    error "slot freed twice";
  end;
  free[k] := true;
  undefine bank_data[k];
  return_credit();
end;

-- ----------------------------------------------------------------------------
-- Sources and planes
-- ----------------------------------------------------------------------------

ruleset s : source_t do
  rule "send"
    may_send(s)
  ==>
  begin
    flying[s][next[s] % WINDOW] := true;
    next[s] := (next[s] + 1) % SEQ_SPACE;
    if next[s] = 0 then
      fresh[s] := false;
    end;
  end;

  -- A reset starts a new epoch at 0. Interface requirement 6 keeps every
  -- flit of the old epoch ahead of the new ones.
  rule "reset"
    resets < RESETS
    & !(exists k : pos_t do flying[s][k] end)
  ==>
  begin
    resets := resets + 1;
    tx_epoch[s] := tx_epoch[s] + 1;
    next[s] := 0;
    fresh[s] := true;
  end;
end;

ruleset s : source_t; k : pos_t do
  rule "lose"
    flying[s][k] & lost < LOSSES
  ==>
  begin
    flying[s][k] := false;
    lost := lost + 1;
  end;

  -- A copy of a flit that has arrived and has not been delivered
  rule "copy"
    copied < COPIES
    & !flying[s][k]
    & (in_map(s, flying_seq(s, k)) | in_drain(s, flying_seq(s, k)))
  ==>
  begin
    flying[s][k] := true;
    copied := copied + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- landing names the source of the flit captured, sweep the source that the
-- sweeper visits, each none when equal to SOURCES. room is the output
-- buffer's room and allocate the bank in which I0 takes a slot. One visit
-- and its request are in flight at a time, as in the sweeper's frame of
-- four cycles. The sweeper comes back to a source only 512 cycles later,
-- so a source is not visited again while the release of its last request
-- still runs.

ruleset landing : choice_t; lane : pos_t; sweep : choice_t; room : boolean;
        allocate : bank_t do
  rule "cycle"
    (landing = SOURCES
     & lane = 0
     | landing < SOURCES
       & flying[landing][lane]
       & credit > 0)
    & (sweep = SOURCES
       | visited = SOURCES & request = SOURCES & sweep != swept
         & visit_gap(sweep))
    & (room | exists j : source_t do ready[j] end)
    & (!capture.valid & allocate = 0
       | capture.valid & may_allocate(allocate)
       | capture.valid
         & !(exists b : bank_t do may_allocate(b) end)
         & allocate = 0)
  ==>
  var step           : array[source_t] of boolean;
      skip_here      : array[source_t] of boolean;
      skip_later     : array[source_t] of boolean;
      start          : array[source_t] of boolean;
      moves          : array[source_t] of boolean;
      moves_later    : array[source_t] of boolean;
      write_hit      : boolean;
      write_skip     : boolean;
      request_valid  : boolean;
      watch_hit      : boolean;
      watch_step     : boolean;
      read_written   : boolean;
      current_expected  : seq_t;
      current_present   : map_t;
      current_epoch     : epoch_t;
      current_synced    : boolean;
      current_releasing : boolean;
      check_skip_later  : boolean;
      last           : map_t;
      keep           : array[source_t] of boolean;
      ready_stay     : array[source_t] of boolean;
      ready_step     : array[source_t] of boolean;
      grant          : array[source_t] of boolean;
      was_present    : array[source_t] of map_t;
      was_expected   : array[source_t] of seq_t;
      was_epoch      : array[source_t] of epoch_t;
      was_synced     : array[source_t] of boolean;
      new_check      : check_t;
      new_final      : final_t;
      new_arrival    : flit_t;
      new_pick       : pick_t;
      new_sliced     : drained_t;
      new_pending    : array[0..1] of pending_t;
      window_start   : boolean;
      final_discard  : boolean;
      held           : boolean;
      allow          : boolean;
      found          : boolean;
      choice         : source_t;
      best           : age_t;
      read_hit       : boolean;
      read_skip      : boolean;
      read_skip_later: boolean;
      read_step      : boolean;
      read_start     : boolean;
      s              : source_t;
      c              : pos_t;
      cell           : cell_t;
      read_bank      : bank_t;
      -- judge
      arrive         : boolean;
      base_expected  : seq_t;
      base_present   : map_t;
      base_epoch     : epoch_t;
      base_synced    : boolean;
      base_releasing : boolean;
      check_hit      : boolean;
      check_skip     : boolean;
      check_step     : boolean;
      map            : map_t;
      d              : seq_t;
      restart        : boolean;
      epoch_differs  : boolean;
      row_unsynced   : boolean;
      row_new_epoch  : boolean;
      row_window     : boolean;
      in_window      : boolean;
      ahead          : boolean;
      behind         : boolean;
      taken          : boolean;
      any_present    : boolean;
      refused        : boolean;
      open_epoch     : boolean;
      place          : boolean;
      resync         : boolean;
      accept         : boolean;
      changed        : boolean;
      changed_to     : seq_t;
      new_map        : map_t;
      -- slot map write port
      new_valid      : boolean;
      new_row        : source_t;
      new_column     : pos_t;
      merge          : array[0..1] of boolean;
      alone          : boolean;
      read_valid     : boolean;
      read_row       : source_t;
      protect        : boolean;
      blocked        : array[0..1] of boolean;
      blocked_new    : boolean;
      write          : array[0..1] of boolean;
      write_new      : boolean;
      place_a        : boolean;
      place_b        : boolean;
      forward        : array[0..1] of boolean;
      undo           : boolean;
      free_column    : pos_t;
      freeing        : boolean;
      entry          : 0..1;
      h              : seq_t;
  begin
    undefine new_check;
    new_check.valid := false;
    undefine new_final;
    new_final.valid := false;
    undefine new_arrival;
    new_arrival.valid := false;
    undefine new_pick;
    new_pick.valid := false;
    undefine new_sliced;
    new_sliced.valid := false;
    row_new_epoch := false;
    open_epoch := false;
    changed := false;

    for j : source_t do
      was_present[j] := present[j];
      if written(j) then
        was_present[j] := final.new_present;
      end;
      was_expected[j] := now_expected(j);
      was_epoch[j] := now_epoch(j);
      was_synced[j] := now_synced(j);
    end;

    -- Release request, dropped when an arrival judged since its visit has
    -- moved E or filled the head, or a release step has moved E
    watch_hit := false;
    if visited < SOURCES then
      watch_hit := final.valid & final.moved & final.source = visited;
    elsif request < SOURCES then
      watch_hit := final.valid & final.moved & final.source = request;
    end;
    request_valid := request < SOURCES
                     & !(REQUEST_DROP >= 1 & (watch_moved | watch_hit));
    cover "release request dropped after its source moved on"
      request < SOURCES & !request_valid;

    -- Drain and release step of every source on this edge
    held := pick_held();
    -- A release at once whose judged head is present skips nothing and
    -- sets no release flag
    window_start := final.valid & final.window
                    & (WINDOW_RELEASE = 0 | !final.new_present[0]);
    final_discard := final.valid & final.discard_start;
    for j : source_t do
      skip_here[j] := releasing[j] & synced[j] & !hit(j)
                      & !present[j][0] & later(present[j], 1);
      skip_later[j] := releasing[j] & synced[j] & hit(j)
                       & !bit(present[j], 1) & later(present[j], 2);
      step[j] := hit(j) | skip_here[j];
      start[j] := request_valid & request = j | window_start & final.source = j;
      moves[j] := step[j];
      moves_later[j] := skip_later[j];
    end;

    -- Write of the outcome register, with the step of this cycle applied
    -- before it
    write_hit := false;
    write_skip := false;
    if final.valid then
      s := final.source;
      write_hit := hit(s);
      write_skip := final.new_releasing & !write_hit
                    & !final.new_present[0] & later(final.new_present, 1);
      moves[s] := write_hit | write_skip;
      moves_later[s] := final.new_releasing & write_hit
                        & !bit(final.new_present, 1) & later(final.new_present, 2);
    end;

    -- Release step of the visited source that its visit did not see, in the
    -- visit cycle and the one after it. A step in the request cycle is the
    -- step over the gap that the visit saw.
    watch_step := false;
    if sweep < SOURCES then
      watch_step := written(sweep) ? write_skip : skip_here[sweep];
    elsif visited < SOURCES then
      watch_step := written(visited) ? write_skip : skip_here[visited];
    end;
    watch_step := REQUEST_DROP = 2 & watch_step;
    -- Only a release of an arrival ahead of the window can run at a visit
    cover "release step of a visited source before its request"
      EARLY_SEND = 0 | watch_step;

    -- The request meets the gap that its visit saw
    if request_valid then
      s := request;
      last := present[s];
      if written(s) then
        last := final.new_present;
      end;
      swept := s;
      if !now_synced(s) | now_epoch(s) != visit_epoch
         | (now_expected(s) + (hit(s) ? 1 : 0)) % SEQ_SPACE != visit_expected
         | (hit(s) ? bit(last, 1) : last[0]) then
        error "a release request meets another gap than its visit saw";
      end;
    end;

    -- A pick of the registered pick names a present head
    if pick.valid & !held then
      s := pick.source;
      if !now_synced(s) | !now_bit(s, 0)
         | now_expected(s) != pick.seq | now_epoch(s) != pick.epoch then
        error "a pick names an absent head";
      end;
    end;

    -- Bank read and slot free (issue)
    read_bank := BANKS;
    if issue.valid then
      read_bank := bank_of(issue.slot);
      if free[issue.slot] | isundefined(bank_data[issue.slot].seq) then
        error "bank read of a free slot";
      end;
      cell := bank_data[issue.slot];
      if cell.source != issue.source
         | cell.seq != issue.seq
         | cell.epoch != issue.epoch then
        error "bank read returned another flit";
      end;
    end;

    -- Bank write (I1)
    if arrival.valid then
      if bank_of(arrival.slot) = read_bank then
        error "bank written and read in one cycle";
      end;
      bank_data[arrival.slot].source := arrival.source;
      bank_data[arrival.slot].seq := arrival.seq;
      bank_data[arrival.slot].epoch := arrival.epoch;
    end;

    -- Judge (I2)
    arrive := check.valid;
    if arrive then
      s := check.source;
      base_expected := bypass ? final.new_expected : check.read_expected;
      if bypass then
        base_present := final.new_present;
      else
        base_present := check.read_present;
      end;
      base_epoch := bypass ? final.new_epoch : check.read_epoch;
      base_synced := bypass | check.read_synced;
      base_releasing := bypass ? final.new_releasing : check.read_releasing;

      check_hit := pick.valid & pick.source = s
                   & !(EPOCH_HOLDOFF = 1 & bypass & final.open);
      check_skip := base_releasing & base_synced & !check_hit
                    & !base_present[0] & later(base_present, 1);
      check_skip_later := base_releasing & base_synced & check_hit
                          & !bit(base_present, 1) & later(base_present, 2);
      check_step := check_hit | check_skip;
      map := base_present;
      if check_step then
        map := shifted(base_present);
      end;

      -- The judge must see the state that the source holds
      if base_synced != now_synced(s)
         | now_synced(s)
           & (base_expected != now_expected(s)
              | !same(base_present, was_present[s])
              | base_epoch != now_epoch(s)
              | base_releasing != now_releasing(s)
              | check_step != moves[s]) then
        error "the judge sees another state than the source holds";
      end;

      d := distance(check.seq, (base_expected + (check_step ? 1 : 0)) % SEQ_SPACE);
      restart := check.restart & check.seq < WINDOW;
      epoch_differs := bypass ? check.chain_differs : check.read_differs;
      row_unsynced := !base_synced;
      row_new_epoch := base_synced & epoch_differs;
      row_window := base_synced & !epoch_differs;

      in_window := d < WINDOW;
      ahead := d < SEQ_SPACE / 2 & !in_window;
      behind := d >= SEQ_SPACE / 2;
      taken := in_window & map[d];
      any_present := any(map);
      refused := row_new_epoch & any_present
                 & (discard_step != DISCARD_IDLE | final_discard);
      open_epoch := row_unsynced | row_new_epoch & !refused;
      place := row_window & in_window & !taken;
      resync := row_window & ahead & !any_present;
      accept := open_epoch | place | resync;
      changed := open_epoch | resync;
      changed_to := ((row_unsynced | row_new_epoch) & restart) ? 0 : check.seq;

      if row_window & in_window & taken & COPIES = 0 then
        error "duplicate row reached, but planes never duplicate a flit";
      end;
      if row_window & ahead & any_present & EARLY_SEND = 0 then
        error "arrival ahead of the window while flits of its source wait";
      end;

      for j : pos_t do
        if open_epoch then
          new_map[j] := restart ? j = check.seq : j = 0;
        elsif resync then
          new_map[j] := j = 0;
        else
          new_map[j] := map[j] | place & j = d;
        end;
      end;

      new_final.valid := true;
      new_final.source := s;
      new_final.seq := check.seq;
      new_final.epoch := check.epoch;
      new_final.slot := check.slot;
      new_final.accept := accept;
      new_final.window := row_window & ahead & any_present;
      new_final.discard_start := row_new_epoch & any_present & !refused;
      new_final.open := open_epoch;
      new_final.old_present := map;
      new_final.old_low := (base_expected + (check_step ? 1 : 0)) % WINDOW;
      new_final.new_expected := changed ? changed_to
                                : (base_expected + (check_step ? 1 : 0)) % SEQ_SPACE;
      new_final.new_present := new_map;
      new_final.new_epoch := open_epoch ? check.epoch : base_epoch;
      -- A release that starts on the edge of an arrival that moves E
      -- belongs to the window that the arrival replaced
      new_final.new_releasing := (start[s] | check_skip | check_skip_later)
                                 & !changed;
      new_final.moved := open_epoch | resync | place & d = 0;

      cover "arrival judged while a drain of its source takes effect"
        check_hit;
      cover "q = E + WINDOW judged while the drain of E takes effect"
        EARLY_SEND = 0
        | check_hit & check.seq = (base_expected + WINDOW) % SEQ_SPACE & accept;
      cover "copy of a head judged while its drain takes effect"
        COPIES = 0 | check_hit & check.seq = base_expected;
      cover "new-epoch arrival judged while the old head's drain takes effect"
        RESETS = 0 | row_new_epoch & check_hit;
      -- A refusal needs a second new epoch and a credit for each of the
      -- old flit, the opening flit and the refused one
      cover "new-epoch arrival refused while a discard runs"
        RESETS < 2 | CREDITS < 3 | refused;
    end;

    -- Ready candidates and grant (P0)
    for j : source_t do
      keep[j] := (synced[j] | written(j))
                 & !(arrive & check.source = j & row_new_epoch);
      last := present[j];
      if written(j) then
        last := final.new_present;
      end;
      ready_stay[j] := keep[j] & (hit(j) ? bit(last, 1) : last[0]);
      ready_step[j] := keep[j] & (hit(j) ? bit(last, 2) : bit(last, 1));
    end;

    allow := room & !final_discard;

    best := 0;
    for j : source_t do
      if ready[j] & age[j] > best then
        best := age[j];
      end;
    end;
    found := false;
    choice := pointer;
    if allow then
      for n := 0 to SOURCES - 1 do
        s := (pointer + n) % SOURCES;
        if !found & ready[s] & age[s] >= best then
          found := true;
          choice := s;
        end;
      end;
    end;
    for j : source_t do
      grant[j] := found & j = choice;
    end;

    if found then
      new_pick.valid := true;
      new_pick.source := choice;
      -- The head position is taken from the flops, also in the write
      -- cycle, as in the reorder control
      new_pick.seq := (expected[choice] + (pick.valid & pick.source = choice ? 1 : 0))
                      % SEQ_SPACE;
      new_pick.epoch := now_epoch(choice);
      pointer := (choice + 1) % SOURCES;
      cover "arrival judged in the cycle its source's head is picked"
        arrive & check.source = choice;
      cover "new-epoch arrival judged in the cycle the old head is picked"
        RESETS = 0 | arrive & check.source = choice & row_new_epoch;
    end;

    for j : source_t do
      if grant[j] | !ready[j] then
        age[j] := 0;
      elsif age[j] < AGE_LIMIT then
        age[j] := age[j] + 1;
      end;
      if READY_CANDIDATES = 1 & grant[j] then
        ready[j] := ready_step[j];
      else
        ready[j] := ready_stay[j];
      end;
      -- A release steps only over positions that were missing when it was
      -- decided. A request's release starts on a missing head, because a
      -- fill drops the request, and a release at once whose head is present
      -- sets no flag, so no release meets a drain of its head.
      if moves_later[j] then
        error "a release goes on behind a drained head";
      end;
    end;

    -- Slot map write port (I3)
    new_valid := final.valid & final.accept;
    new_row := 0;
    new_column := 0;
    if new_valid then
      new_row := final.source;
      new_column := final.seq % WINDOW;
    end;
    for e : 0..1 do
      merge[e] := new_valid & pending[e].valid & pending[e].row = new_row
                  & (e = 0 | !merge[0]);
    end;
    alone := new_valid & !merge[0] & !merge[1];
    read_valid := pick.valid | discard_step = DISCARD_READ;
    read_row := 0;
    if discard_step = DISCARD_READ then
      read_row := discard_source;
    elsif pick.valid then
      read_row := pick.source;
    end;
    if pick.valid & discard_step = DISCARD_READ then
      error "slot map read by the drain and the discard in one cycle";
    end;
    protect := final_discard;

    for e : 0..1 do
      new_pending[e] := pending[e];
      if merge[e] then
        new_pending[e].mask[new_column] := true;
        new_pending[e].data[new_column] := final.slot;
      end;
      blocked[e] := pending[e].valid
                    & (read_valid & read_row = pending[e].row
                       | protect & final.source = pending[e].row);
    end;
    blocked_new := new_valid
                   & (read_valid & read_row = new_row | protect & final.source = new_row);
    write[0] := pending[0].valid & !blocked[0];
    write[1] := pending[1].valid & !blocked[1] & !write[0];
    write_new := alone & !blocked_new & !write[0] & !write[1];
    place_a := alone & (write[0] | !write[1] & !write_new & !pending[0].valid);
    place_b := alone & !place_a & !write_new;
    if place_b & pending[1].valid & !write[1] then
      error "slot map write lost: both pending entries are taken";
    end;
    cover "slot map write held by a read of its row"
      alone & blocked_new;

    -- Forward of a waiting position to the drain
    for e : 0..1 do
      forward[e] := pick.valid & pending[e].valid & pending[e].row = pick.source
                    & pending[e].mask[pick.seq % WINDOW];
    end;
    if pick.valid then
      new_sliced.valid := true;
      new_sliced.source := pick.source;
      new_sliced.seq := pick.seq;
      new_sliced.epoch := pick.epoch;
      c := pick.seq % WINDOW;
      if forward[0] then
        new_sliced.slot := pending[0].data[c];
      elsif forward[1] then
        new_sliced.slot := pending[1].data[c];
      elsif isundefined(slot_map[pick.source][c]) then
        error "slot map read of an empty position";
      else
        new_sliced.slot := slot_map[pick.source][c];
      end;
      -- A waiting write meets the next pick of its row only with three
      -- positions or more
      cover "pick takes its slot from a waiting write"
        WINDOW < 3 | forward[0] | forward[1];
    end;

    -- Discard of the old epoch
    undo := final.valid & !final.accept;
    freeing := false;
    if discard_step = DISCARD_FREE & any(discard_mask) & !undo then
      freeing := true;
      free_column := 0;
      for c2 : pos_t do
        if discard_mask[WINDOW - 1 - c2] then
          free_column := WINDOW - 1 - c2;
        end;
      end;
    end;

    -- Discard read: the RAM word that the fill takes in the next cycle
    if discard_step = DISCARD_READ then
      for c2 : pos_t do
        if discard_mask[c2] & !discard_held[c2] then
          if isundefined(slot_map[discard_source][c2]) then
            error "discard read an empty position";
          end;
          discard_list[c2] := slot_map[discard_source][c2];
        end;
      end;
    end;

    -- RAM write and the drain read's dead entry
    if pick.valid then
      undefine slot_map[pick.source][pick.seq % WINDOW];
    end;
    if discard_step = DISCARD_READ then
      for c2 : pos_t do
        if discard_mask[c2] & !discard_held[c2] then
          undefine slot_map[discard_source][c2];
        end;
      end;
    end;
    for e : 0..1 do
      if write[e] then
        for c2 : pos_t do
          if new_pending[e].mask[c2] then
            slot_map[new_pending[e].row][c2] := new_pending[e].data[c2];
          end;
        end;
        new_pending[e].valid := false;
      end;
    end;
    if write_new then
      slot_map[new_row][new_column] := final.slot;
    end;
    if place_a | place_b then
      entry := place_a ? 0 : 1;
      undefine new_pending[entry];
      new_pending[entry].valid := true;
      new_pending[entry].row := new_row;
      for c2 : pos_t do
        new_pending[entry].mask[c2] := c2 = new_column;
      end;
      new_pending[entry].data[new_column] := final.slot;
    end;
    for e : 0..1 do
      if !new_pending[e].valid then
        undefine new_pending[e];
        new_pending[e].valid := false;
      end;
    end;

    if final_discard then
      -- The old head picked now is delivered and left out
      map := final.old_present;
      c := final.old_low;
      if pick.valid & pick.source = final.source then
        map := shifted(map);
        c := (c + 1) % WINDOW;
      end;
      for c2 : pos_t do
        discard_mask[c2] := false;
      end;
      for j : pos_t do
        if map[j] then
          discard_mask[(c + j) % WINDOW] := true;
        end;
      end;
      discard_source := final.source;
      undefine discard_list;
      for c2 : pos_t do
        discard_held[c2] := false;
      end;
      for e : 0..1 do
        if pending[e].valid & pending[e].row = final.source
           & !(e = 1 & pending[0].valid & pending[0].row = final.source) then
          for c2 : pos_t do
            discard_held[c2] := pending[e].mask[c2];
            if pending[e].mask[c2] & discard_mask[c2] then
              discard_list[c2] := pending[e].data[c2];
            end;
          end;
        end;
      end;
      discard_step := DISCARD_READ;
    elsif discard_step = DISCARD_READ then
      discard_step := DISCARD_FILL;
    elsif discard_step = DISCARD_FILL then
      discard_step := DISCARD_FREE;
    elsif discard_step = DISCARD_FREE then
      if freeing then
        release_slot(discard_list[free_column]);
        discard_mask[free_column] := false;
        undefine discard_list[free_column];
      end;
      if !any(discard_mask) then
        discard_step := DISCARD_IDLE;
        undefine discard_source;
        undefine discard_mask;
        undefine discard_held;
        undefine discard_list;
      end;
    end;
    pending := new_pending;

    -- Refused arrival's slot and credit
    if undo then
      release_slot(final.slot);
    end;

    -- Bank read frees its slot on this edge
    if issue.valid then
      release_slot(issue.slot);
    end;

    -- Read of the arriving source (I1)
    if arrival.valid then
      s := arrival.source;
      read_written := OUTCOME_BYPASS = 1 & written(s);
      current_expected := expected[s];
      current_present := present[s];
      current_epoch := epoch[s];
      current_synced := synced[s];
      current_releasing := releasing[s];
      if read_written then
        current_expected := final.new_expected;
        current_present := final.new_present;
        current_epoch := final.new_epoch;
        current_synced := true;
        current_releasing := final.new_releasing;
      end;
      read_hit := hit(s) & DRAIN_CORRECTION = 1;
      read_skip := current_releasing & current_synced & !read_hit
                   & !current_present[0] & later(current_present, 1);
      read_skip_later := current_releasing & current_synced & read_hit
                         & !bit(current_present, 1) & later(current_present, 2);
      read_step := read_hit | read_skip;
      read_start := start[s];

      new_check.valid := true;
      new_check.source := s;
      new_check.seq := arrival.seq;
      new_check.epoch := arrival.epoch;
      new_check.restart := arrival.restart;
      new_check.slot := arrival.slot;
      new_check.read_differs := arrival.epoch != current_epoch;
      if arrive & open_epoch then
        new_check.chain_differs := arrival.epoch != check.epoch;
      elsif arrive then
        new_check.chain_differs := arrival.epoch != base_epoch;
      else
        new_check.chain_differs := arrival.epoch != current_epoch;
      end;
      new_check.read_expected := (current_expected + (read_step ? 1 : 0)) % SEQ_SPACE;
      new_check.read_present := current_present;
      if read_step then
        new_check.read_present := shifted(current_present);
      end;
      new_check.read_epoch := current_epoch;
      new_check.read_synced := current_synced;
      new_check.read_releasing := read_start | read_skip | read_skip_later;
    end;
    bypass := check.valid & arrival.valid & check.source = arrival.source;

    -- Window state of every source on this edge. The arrival judged now
    -- reaches its source on the next edge, from final.
    for j : source_t do
      if written(j) then
        expected[j] := (final.new_expected + (moves[j] ? 1 : 0)) % SEQ_SPACE;
        present[j] := final.new_present;
        if moves[j] then
          present[j] := shifted(final.new_present);
        end;
        epoch[j] := final.new_epoch;
        synced[j] := true;
        releasing[j] := start[j] | write_skip | moves_later[j];
      else
        if step[j] then
          expected[j] := (expected[j] + 1) % SEQ_SPACE;
          present[j] := shifted(present[j]);
        end;
        releasing[j] := start[j] | skip_here[j] | skip_later[j];
      end;
    end;

    -- Sweeper visit and request
    if request < SOURCES then
      request := SOURCES;
      undefine visit_expected;
      undefine visit_epoch;
      watch_moved := false;
    end;
    if visited < SOURCES then
      request := visited;
      visited := SOURCES;
      watch_moved := watch_moved | watch_hit | watch_step;
    end;
    if sweep < SOURCES then
      visited := sweep;
      visit_expected := (was_expected[sweep] + (hit(sweep) ? 1 : 0)) % SEQ_SPACE;
      visit_epoch := was_epoch[sweep];
      watch_moved := watch_step;
    end;

    -- Slot allocation (I0)
    if capture.valid then
      if !may_allocate(allocate) then
        error "no free slot outside the bank read in the next cycle";
      end;
      new_arrival := capture;
      new_arrival.slot := lowest_free(allocate);
      free[new_arrival.slot] := false;
    end;

    -- Ingress capture
    undefine capture;
    capture.valid := false;
    if landing < SOURCES then
      capture.valid := true;
      capture.source := landing;
      capture.seq := flying_seq(landing, lane);
      capture.epoch := tx_epoch[landing];
      capture.restart := fresh[landing];
      flying[landing][lane] := false;
      credit := credit - 1;
    end;

    -- E moves only forward within an epoch
    -- Pipeline registers
    issue := sliced;
    sliced := new_sliced;
    pick := new_pick;
    final := new_final;
    check := new_check;
    arrival := new_arrival;

    for j : source_t do
      if was_synced[j] & was_epoch[j] = now_epoch(j)
         & distance(now_expected(j), was_expected[j]) >= SEQ_SPACE / 2 then
        error "E moved back";
      end;
    end;
    if swept < SOURCES & !now_releasing(swept) then
      swept := SOURCES;
    end;

    -- Idle fields and dead slot map entries are left undefined, which
    -- merges states that differ only in them. Reading one is an error.
    if final.valid & !final.discard_start then
      undefine final.old_present;
      undefine final.old_low;
    end;
    if check.valid & bypass then
      undefine check.read_differs;
      undefine check.read_expected;
      undefine check.read_present;
      undefine check.read_epoch;
      undefine check.read_synced;
    elsif check.valid then
      undefine check.chain_differs;
    end;
    for j : source_t do
      for c2 : pos_t do
        if !(now_synced(j)
               & exists k : pos_t do now_bit(j, k) & column(j, k) = c2 end
             | discard_step = DISCARD_READ & discard_source = j
               & discard_mask[c2] & !discard_held[c2]
             | pick.valid & pick_held() & pick.source = j & pick.seq % WINDOW = c2
             | final.valid & final.discard_start & final.source = j
               & old_column(c2)) then
          undefine slot_map[j][c2];
        end;
      end;
    end;

    -- A head that was present before this edge is ready after it
    for j : source_t do
      h := (now_expected(j) + (pick.valid & pick.source = j ? 1 : 0)) % SEQ_SPACE;
      d := distance(h, was_expected[j]);
      if was_synced[j] & now_synced(j) & was_epoch[j] = now_epoch(j)
         & d < WINDOW & was_present[j][d]
         & head_present(j) & !ready[j]
         & !(READY_LAG = 1 & (now_releasing(j) | final.valid & final.source = j)) then
        error "ready flop low for a head present in the cycle before";
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for s : source_t do
    next[s] := 0;
    tx_epoch[s] := 0;
    fresh[s] := true;
    expected[s] := 0;
    epoch[s] := 0;
    synced[s] := false;
    releasing[s] := false;
    ready[s] := false;
    age[s] := 0;
    for k : pos_t do
      flying[s][k] := false;
      present[s][k] := false;
      undefine slot_map[s][k];
    end;
  end;
  for k : slot_t do
    free[k] := true;
    undefine bank_data[k];
  end;
  for e : 0..1 do
    undefine pending[e];
    pending[e].valid := false;
  end;
  credit := CREDITS;
  lost := 0;
  copied := 0;
  resets := 0;
  undefine capture;
  capture.valid := false;
  undefine arrival;
  arrival.valid := false;
  undefine check;
  check.valid := false;
  bypass := false;
  undefine final;
  final.valid := false;
  undefine pick;
  pick.valid := false;
  undefine sliced;
  sliced.valid := false;
  undefine issue;
  issue.valid := false;
  discard_step := DISCARD_IDLE;
  undefine discard_source;
  undefine discard_mask;
  undefine discard_held;
  undefine discard_list;
  pointer := 0;
  visited := SOURCES;
  request := SOURCES;
  undefine visit_expected;
  undefine visit_epoch;
  watch_moved := false;
  swept := SOURCES;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every ingress credit is in the pool, in I0 or in a slot"
  credit + (capture.valid ? 1 : 0) + used_slots() = CREDITS;

invariant "a slot in use is held by exactly one flit, a free one by none"
  forall k : slot_t do
    free[k] ? holders(k) = 0 : holders(k) = 1
  end;

invariant "a ready flop never names an absent head"
  forall s : source_t do
    !ready[s] | head_present(s)
  end;

invariant "some flit can always move"
  !(exists s : source_t do
      (exists k : pos_t do flying[s][k] end) | now_synced(s) & now_any(s)
    end
    | capture.valid | arrival.valid | check.valid | final.valid
    | pick.valid | sliced.valid | issue.valid | discard_step != DISCARD_IDLE)
  | capture.valid | arrival.valid | check.valid | final.valid
  | pick.valid | sliced.valid | issue.valid | discard_step != DISCARD_IDLE
  | (exists s : source_t do
       ready[s] | now_releasing(s) | now_synced(s) & now_any(s)
     end)
  | (credit > 0
     & exists s : source_t do exists k : pos_t do flying[s][k] end end);
