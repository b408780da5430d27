-- ============================================================================
-- reorder_pipeline.m : cycle model of the receive pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------

-- PICKER_STAGES 1 picks from the ready codes of the same cycle; 2 takes the
-- top class from a register loaded in the cycle before.
-- RELEASE_VIEW 1 lets the sweeper count an accepted flit that waits in I2 as
-- present; 0 looks at the presence map alone.
-- LOSSES bounds the flits lost on the planes, so that no source loses half
-- its sequence space in a row.
-- AGE_LIMIT saturates the age at two, which keeps the first two steps of the
-- temperature code.

const
  SOURCES       : 2;
  WINDOW        : 2;
  SEQ_SPACE     : 8;
  BANKS         : 2;
  BANK_SLOTS    : 2;
  CREDITS       : 2;
  AGE_LIMIT     : 2;
  PICKER_STAGES : 1;
  RELEASE_VIEW  : 1;
  LOSSES        : 2;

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

  flit_t : record
    valid  : boolean;
    source : source_t;
    seq    : seq_t;
  end;

  slotted_t : record
    valid  : boolean;
    source : source_t;
    seq    : seq_t;
    slot   : slot_t;
  end;

  cell_t : record
    source : source_t;
    seq    : seq_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- capture is I0, judged is I2 (accepted in I1), write is I3. picked holds the
-- slot map word of the last pick (P1) and reading is the bank read (P2).
-- Slot 0 to BANK_SLOTS-1 is bank 0, and so on.

var
  next      : array[source_t] of seq_t;
  flying    : array[source_t] of array[pos_t] of boolean;
  credit    : credit_t;
  lost      : 0..LOSSES;

  capture   : flit_t;
  judged    : flit_t;
  write     : slotted_t;

  expected  : array[source_t] of seq_t;
  present   : array[source_t] of array[pos_t] of boolean;
  slot_map  : array[source_t] of array[pos_t] of slot_t;
  free      : array[slot_t] of boolean;
  bank_data : array[slot_t] of cell_t;

  picked    : slotted_t;
  reading   : slotted_t;
  age       : array[source_t] of age_t;
  pointer   : source_t;
  top       : age_t;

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

function holds(f : flit_t; s : source_t; k : pos_t) : boolean;
begin
  return f.valid & f.source = s & f.seq % WINDOW = k;
end;

function holds_slotted(f : slotted_t; s : source_t; k : pos_t) : boolean;
begin
  return f.valid & f.source = s & f.seq % WINDOW = k;
end;

-- End-to-end window. A source sends q only while q - WINDOW is nowhere on
-- its way and the receiver has moved past it, by delivery or release. When
-- nothing of the source is outstanding any more, everything sent was lost
-- and the source goes on, as a transport does after its time-out. It stays
-- within half the sequence space of the expected number.
function outstanding(s : source_t) : boolean;
begin
  return exists k : pos_t do
           flying[s][k]
           | holds(capture, s, k)
           | holds(judged, s, k)
           | holds_slotted(write, s, k)
           | present[s][k]
           | holds_slotted(picked, s, k)
           | holds_slotted(reading, s, k)
         end;
end;

function may_send(s : source_t) : boolean;
var k : pos_t;
begin
  k := next[s] % WINDOW;
  return !flying[s][k]
         & !holds(capture, s, k)
         & !holds(judged, s, k)
         & !holds_slotted(write, s, k)
         & !present[s][k]
         & !holds_slotted(picked, s, k)
         & !holds_slotted(reading, s, k)
         & (distance(next[s], expected[s]) < WINDOW | !outstanding(s))
         & distance(next[s], expected[s]) < SEQ_SPACE / 2 - 1;
end;

function ready(s : source_t) : boolean;
begin
  return present[s][expected[s] % WINDOW];
end;

-- Present for the sweeper: in the map, or accepted and waiting in I2.
function seen(s : source_t; k : pos_t) : boolean;
begin
  return present[s][k] | (RELEASE_VIEW = 1 & holds(judged, s, k));
end;

function release_ready(s : source_t) : boolean;
begin
  return !seen(s, expected[s] % WINDOW)
         & exists k : pos_t do seen(s, k) end;
end;

-- I2 takes a free slot in a bank other than the one that P1 will read in the
-- next cycle, when I3 writes. Within a bank the lowest free slot is taken,
-- because the slots of one bank are alike for every check here.
function may_allocate(b : bank_t) : boolean;
begin
  return b < BANKS
         & (exists k : slot_t do free[k] & bank_of(k) = b end)
         & (!picked.valid | b != bank_of(picked.slot));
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

function holders(k : slot_t) : 0..SOURCES*WINDOW+2;
var n : 0..SOURCES*WINDOW+2;
begin
  n := 0;
  for s : source_t do
    for j : pos_t do
      if present[s][j] & slot_map[s][j] = k then
        n := n + 1;
      end;
    end;
  end;
  if picked.valid & picked.slot = k then
    n := n + 1;
  end;
  if reading.valid & reading.slot = k then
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

-- Release: the expected number moves to the next position that is present
-- as the sweeper sees it.
procedure move_to_present(s : source_t);
var e    : seq_t;
    step : 0..WINDOW;
begin
  e := expected[s];
  step := 0;
  while step < WINDOW & !seen(s, e % WINDOW) do
    e := (e + 1) % SEQ_SPACE;
    step := step + 1;
  end;
  if step = WINDOW then
    error "release found no present position";
  end;
  expected[s] := e;
end;

procedure return_credit();
begin
  if credit = CREDITS then
    error "credit returned to a full pool";
  end;
  credit := credit + 1;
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
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

-- arrival and sweep name a source, or none when equal to SOURCES; room is the
-- output buffer's room; allocate is the bank in which I2 takes a slot.

ruleset arrival : choice_t; lane : pos_t; sweep : choice_t; room : boolean;
        allocate : bank_t do
  rule "cycle"
    (arrival = SOURCES
     & lane = 0
     | arrival < SOURCES
       & flying[arrival][lane]
       & credit > 0)
    & (sweep = SOURCES | release_ready(sweep) | ready(sweep))
    & (room | exists j : source_t do ready(j) end)
    & (!judged.valid & allocate = 0
       | judged.valid & may_allocate(allocate)
       | judged.valid
         & !(exists b : bank_t do may_allocate(b) end)
         & allocate = 0)
  ==>
  var read_bank  : bank_t;
      new_pick   : slotted_t;
      new_judged : flit_t;
      new_write  : slotted_t;
      new_top    : age_t;
      best       : age_t;
      found      : boolean;
      choice     : source_t;
      slot       : slot_t;
      s          : source_t;
      k          : pos_t;
      d          : seq_t;
  begin
    undefine new_pick;
    new_pick.valid := false;
    undefine new_judged;
    new_judged.valid := false;
    undefine new_write;
    new_write.valid := false;

    -- Bank read (P2)
    read_bank := BANKS;
    if reading.valid then
      read_bank := bank_of(reading.slot);
      if isundefined(bank_data[reading.slot].seq)
         | bank_data[reading.slot].source != reading.source
         | bank_data[reading.slot].seq != reading.seq then
        error "bank read returned another flit";
      end;
      if free[reading.slot] then
        error "slot freed twice";
      end;
    end;

    -- Bank write (I3)
    if write.valid then
      if bank_of(write.slot) = read_bank then
        error "bank written and read in one cycle";
      end;
      bank_data[write.slot].source := write.source;
      bank_data[write.slot].seq := write.seq;
    end;

    -- Drain pick (P0)
    best := 0;
    found := false;
    for j : source_t do
      if ready(j) & (!found | age[j] > best) then
        best := age[j];
        found := true;
      end;
    end;
    new_top := best;
    if PICKER_STAGES = 2 then
      best := top;
    end;

    found := false;
    choice := pointer;
    if room then
      for n := 0 to SOURCES - 1 do
        s := (pointer + n) % SOURCES;
        if !found & ready(s) & age[s] >= best then
          found := true;
          choice := s;
        end;
      end;
      if !found & exists j : source_t do ready(j) end then
        error "no pick in a cycle with a ready source";
      end;
    end;

    for j : source_t do
      if found & j = choice | !ready(j) then
        age[j] := 0;
      elsif age[j] < AGE_LIMIT then
        age[j] := age[j] + 1;
      end;
    end;

    if found then
      k := expected[choice] % WINDOW;
      if judged.valid & judged.source = choice & judged.seq % WINDOW = k then
        error "slot map read and write of one position at one edge";
      end;
      new_pick.valid := true;
      new_pick.source := choice;
      new_pick.seq := expected[choice];
      new_pick.slot := slot_map[choice][k];
      present[choice][k] := false;
      undefine slot_map[choice][k];
      expected[choice] := (expected[choice] + 1) % SEQ_SPACE;
      pointer := (choice + 1) % SOURCES;
    end;
    if PICKER_STAGES = 2 then
      top := new_top;
    end;

    -- Sweeper release, after the drain
    if sweep < SOURCES then
      if release_ready(sweep) then
        move_to_present(sweep);
      end;
    end;

    -- Window check (I1), after drain and release
    if capture.valid then
      s := capture.source;
      k := capture.seq % WINDOW;
      d := distance(capture.seq, expected[s]);
      if d < WINDOW then
        if present[s][k] | holds(judged, s, k) then
          error "duplicate row reached, but planes never duplicate a flit";
        end;
        new_judged := capture;
      elsif d < SEQ_SPACE / 2 then
        if exists j : pos_t do present[s][j] | holds(judged, s, j) end then
          error "arrival ahead of the window while flits of its source wait";
        else
          expected[s] := capture.seq;
          new_judged := capture;
        end;
      else
        return_credit();
      end;
    end;

    -- Slot allocation, slot map write and presence set (I2)
    if judged.valid then
      s := judged.source;
      k := judged.seq % WINDOW;
      if !may_allocate(allocate) then
        error "no free slot outside the bank read in the next cycle";
      end;
      slot := lowest_free(allocate);
      if distance(judged.seq, expected[s]) >= WINDOW then
        error "presence set for a position outside the window";
      end;
      if present[s][k] then
        error "presence set for a position that is held";
      end;
      present[s][k] := true;
      slot_map[s][k] := slot;
      free[slot] := false;
      new_write.valid := true;
      new_write.source := s;
      new_write.seq := judged.seq;
      new_write.slot := slot;
    end;

    -- Slot free and credit return on the read edge
    if reading.valid then
      free[reading.slot] := true;
      undefine bank_data[reading.slot];
      return_credit();
    end;

    -- Ingress capture (I0)
    undefine capture;
    capture.valid := false;
    if arrival < SOURCES then
      capture.valid := true;
      capture.source := arrival;
      capture.seq := flying_seq(arrival, lane);
      flying[arrival][lane] := false;
      credit := credit - 1;
    end;

    -- Pipeline registers
    reading := picked;
    picked := new_pick;
    write := new_write;
    judged := new_judged;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for s : source_t do
    next[s] := 0;
    expected[s] := 0;
    for k : pos_t do
      flying[s][k] := false;
      present[s][k] := false;
      undefine slot_map[s][k];
    end;
    age[s] := 0;
  end;
  for k : slot_t do
    free[k] := true;
    undefine bank_data[k];
  end;
  credit := CREDITS;
  lost := 0;
  undefine capture;
  capture.valid := false;
  undefine judged;
  judged.valid := false;
  undefine write;
  write.valid := false;
  undefine picked;
  picked.valid := false;
  undefine reading;
  reading.valid := false;
  pointer := 0;
  top := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every ingress credit is in the pool, in I0 to I2 or in a slot"
  credit
  + (capture.valid ? 1 : 0)
  + (judged.valid ? 1 : 0)
  + used_slots() = CREDITS;

invariant "a slot in use is held by exactly one flit, a free one by none"
  forall k : slot_t do
    free[k] ? holders(k) = 0 : holders(k) = 1
  end;

invariant "some flit can always move"
  !(exists s : source_t do
      exists k : pos_t do flying[s][k] | present[s][k] end
    end
    | capture.valid | judged.valid | write.valid | picked.valid | reading.valid)
  | capture.valid | judged.valid | write.valid | picked.valid | reading.valid
  | (exists s : source_t do ready(s) | release_ready(s) end)
  | (credit > 0
     & exists s : source_t do exists k : pos_t do flying[s][k] end end);
