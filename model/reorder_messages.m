-- ============================================================================
-- reorder_messages.m : message model of receive ordering
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and options
-- ----------------------------------------------------------------------------

-- ORDER_SCOPE is the order that one plane keeps among the flits it carries to
-- this port: 0 none, 1 per source, 2 across all sources.
-- RELEASE_MODE 1 releases a gap only when its head can no longer arrive, so
-- that a hang is not hidden by an early release; 2 releases at any time.
-- RESET_QUIET holds a reset source until its older flits have left the planes.
-- EPOCH_RULE 0 opens a new epoch only on a restart flit; 1 opens it on any
-- flit of another epoch, at 0 for a restart flit and at its number otherwise.

const
  SOURCES         : 2;
  PLANES          : 2;
  CREDITS         : 1;
  WINDOW          : 2;
  SEQ_SPACE       : 8;
  DEPTH           : 2;
  ORDER_SCOPE     : 2;
  RELEASE_MODE    : 1;
  SOURCE_RESETS   : 1;
  RECEIVER_RESETS : 1;
  PLANE_FAILURES  : 1;
  RESET_QUIET     : true;
  EPOCH_RULE      : 1;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  source_t : scalarset(SOURCES);
  plane_t  : scalarset(PLANES);
  seq_t    : 0..SEQ_SPACE-1;
  epoch_t  : 0..SOURCE_RESETS;
  pos_t    : 0..WINDOW-1;
  index_t  : 0..DEPTH-1;
  count_t  : 0..DEPTH;
  credit_t : 0..CREDITS;
  held_t   : 0..WINDOW;

  flit_t : record
    source   : source_t;
    seq      : seq_t;
    restart  : boolean;
    epoch    : epoch_t;
    lossable : boolean;
  end;

  plane_queue_t : record
    count : count_t;
    entry : array[index_t] of flit_t;
  end;

  slot_t : record
    present : boolean;
    plane   : plane_t;
    seq     : seq_t;
    epoch   : epoch_t;
  end;

  receive_t : record
    synced   : boolean;
    epoch    : epoch_t;
    expected : seq_t;
    slot     : array[pos_t] of slot_t;
  end;

  sender_t : record
    epoch   : epoch_t;
    next    : seq_t;
    restart : boolean;
  end;

  delivered_t : record
    valid     : boolean;
    epoch     : epoch_t;
    seq_valid : boolean;
    seq       : seq_t;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

-- fabric holds the flits on their way through each plane, in order of entry
-- into the core. discard counts, per plane, the slots of an old epoch that
-- are still to be freed. delivered is the last flit of each source given to
-- the MAC. Epoch values are the reset count of the source, so successive
-- epochs of one source always differ.

var
  sender    : array[source_t] of sender_t;
  fabric    : array[plane_t] of plane_queue_t;
  credit    : array[plane_t] of credit_t;
  receiver  : array[source_t] of receive_t;
  discard   : array[plane_t] of credit_t;
  failed    : array[plane_t] of boolean;
  failures  : 0..PLANE_FAILURES;
  rx_resets : 0..RECEIVER_RESETS;
  delivered : array[source_t] of delivered_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function distance(q : seq_t; e : seq_t) : seq_t;
begin
  return (q + SEQ_SPACE - e) % SEQ_SPACE;
end;

function held(s : source_t) : held_t;
var n : held_t;
begin
  n := 0;
  for k : pos_t do
    if receiver[s].slot[k].present then
      n := n + 1;
    end;
  end;
  return n;
end;

function held_from(p : plane_t) : 0..SOURCES*WINDOW;
var n : 0..SOURCES*WINDOW;
begin
  n := 0;
  for s : source_t do
    for k : pos_t do
      if receiver[s].slot[k].present & receiver[s].slot[k].plane = p then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function in_fabric(s : source_t; e : epoch_t; q : seq_t) : boolean;
begin
  return exists p : plane_t do
           exists i : index_t do
             i < fabric[p].count
             & fabric[p].entry[i].source = s
             & fabric[p].entry[i].epoch = e
             & fabric[p].entry[i].seq = q
           end
         end;
end;

function restart_in_fabric(s : source_t; e : epoch_t) : boolean;
begin
  return exists p : plane_t do
           exists i : index_t do
             i < fabric[p].count
             & fabric[p].entry[i].source = s
             & fabric[p].entry[i].epoch = e
             & fabric[p].entry[i].restart
           end
         end;
end;

function old_in_fabric(s : source_t) : boolean;
begin
  return exists p : plane_t do
           exists i : index_t do
             i < fabric[p].count
             & fabric[p].entry[i].source = s
             & fabric[p].entry[i].epoch != sender[s].epoch
           end
         end;
end;

-- End-to-end window. A source sends q only while no flit of its epoch that
-- lies WINDOW or more behind q is in a plane or in the receive buffer, and
-- only once the receiver has moved past q - WINDOW, by delivery or release.
-- When nothing of the epoch is outstanding any more, everything sent was lost
-- and the source goes on, as a transport does after its time-out. It stays
-- within half the sequence space of the receiver's expected number, which at
-- full size means that fewer than 2^15 numbers in a row are lost.
function may_send(s : source_t) : boolean;
var next        : seq_t;
    outstanding : boolean;
    following   : boolean;
begin
  next := sender[s].next;
  outstanding := false;
  if RESET_QUIET & old_in_fabric(s) then
    return false;
  end;
  for p : plane_t do
    for i : index_t do
      if i < fabric[p].count
         & fabric[p].entry[i].source = s
         & fabric[p].entry[i].epoch = sender[s].epoch then
        outstanding := true;
        if distance(next, fabric[p].entry[i].seq) >= WINDOW then
          return false;
        end;
      end;
    end;
  end;
  for k : pos_t do
    if receiver[s].slot[k].present
       & receiver[s].slot[k].epoch = sender[s].epoch then
      outstanding := true;
      if distance(next, receiver[s].slot[k].seq) >= WINDOW then
        return false;
      end;
    end;
  end;
  following := receiver[s].synced & receiver[s].epoch = sender[s].epoch;
  if following
     & outstanding
     & distance(next, receiver[s].expected) >= WINDOW then
    return false;
  end;
  if following
     & distance(next, receiver[s].expected) >= SEQ_SPACE / 2 - 1 then
    return false;
  end;
  return true;
end;

function may_overtake(p : plane_t; i : index_t) : boolean;
begin
  if ORDER_SCOPE = 2 then
    return i = 0;
  elsif ORDER_SCOPE = 1 then
    return forall j : index_t do
             j >= i | fabric[p].entry[j].source != fabric[p].entry[i].source
           end;
  else
    return true;
  end;
end;

function head_present(s : source_t) : boolean;
begin
  return receiver[s].synced
         & receiver[s].slot[receiver[s].expected % WINDOW].present;
end;

function release_enabled(s : source_t) : boolean;
begin
  return RELEASE_MODE != 0
         & receiver[s].synced
         & !head_present(s)
         & held(s) > 0
         & (RELEASE_MODE = 2
            | !in_fabric(s, receiver[s].epoch, receiver[s].expected));
end;

function discarding() : boolean;
begin
  return exists p : plane_t do discard[p] > 0 end;
end;

-- ----------------------------------------------------------------------------
-- Receiver actions
-- ----------------------------------------------------------------------------

procedure return_credit(p : plane_t);
begin
  if credit[p] = CREDITS then
    error "credit returned to a plane whose pool is full";
  end;
  credit[p] := credit[p] + 1;
end;

procedure remove(p : plane_t; i : index_t);
begin
  for j : index_t do
    if j >= i & j + 1 < fabric[p].count then
      fabric[p].entry[j] := fabric[p].entry[j + 1];
    end;
  end;
  fabric[p].count := fabric[p].count - 1;
  undefine fabric[p].entry[fabric[p].count];
end;

procedure clear_slot(s : source_t; k : pos_t);
begin
  undefine receiver[s].slot[k];
  receiver[s].slot[k].present := false;
end;

procedure accept(f : flit_t; p : plane_t);
var k : pos_t;
begin
  k := f.seq % WINDOW;
  if receiver[f.source].slot[k].present then
    error "arrival accepted into a position that is held";
  end;
  if distance(f.seq, receiver[f.source].expected) >= WINDOW then
    error "arrival accepted outside the window";
  end;
  receiver[f.source].slot[k].present := true;
  receiver[f.source].slot[k].plane := p;
  receiver[f.source].slot[k].seq := f.seq;
  receiver[f.source].slot[k].epoch := f.epoch;
end;

procedure release(s : source_t);
var e : seq_t;
begin
  e := receiver[s].expected;
  while !receiver[s].slot[e % WINDOW].present do
    e := (e + 1) % SEQ_SPACE;
  end;
  if receiver[s].slot[e % WINDOW].seq != e then
    error "release stopped at a position that holds another number";
  end;
  receiver[s].expected := e;
end;

procedure discard_source(s : source_t);
begin
  for k : pos_t do
    if receiver[s].slot[k].present then
      discard[receiver[s].slot[k].plane] := discard[receiver[s].slot[k].plane] + 1;
      clear_slot(s, k);
    end;
  end;
end;

-- Arrival rows in the order of the specification; the first match decides.
procedure arrive(f : flit_t; p : plane_t);
var s : source_t;
    d : seq_t;
    k : pos_t;
begin
  s := f.source;
  k := f.seq % WINDOW;

  -- Not synchronised
  if !receiver[s].synced then
    receiver[s].synced := true;
    receiver[s].epoch := f.epoch;
    if f.restart then
      receiver[s].expected := 0;
    else
      receiver[s].expected := f.seq;
    end;
    accept(f, p);

  -- New epoch, refused while another discard runs
  elsif f.epoch != receiver[s].epoch & (f.restart | EPOCH_RULE = 1) then
    if held(s) > 0 & discarding() then
      return_credit(p);
    else
      discard_source(s);
      receiver[s].epoch := f.epoch;
      if f.restart then
        receiver[s].expected := 0;
      else
        receiver[s].expected := f.seq;
      end;
      accept(f, p);
    end;

  -- Old epoch
  elsif f.epoch != receiver[s].epoch then
    return_credit(p);

  -- Window, ahead, stale
  else
    d := distance(f.seq, receiver[s].expected);
    if d < WINDOW then
      if receiver[s].slot[k].present then
        error "duplicate row reached, but planes never duplicate a flit";
      end;
      accept(f, p);
    elsif d < SEQ_SPACE / 2 then
      if held(s) = 0 then
        receiver[s].expected := f.seq;
        accept(f, p);
      else
        return_credit(p);
        release(s);
      end;
    else
      return_credit(p);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Sources and planes
-- ----------------------------------------------------------------------------

ruleset s : source_t; p : plane_t do
  rule "send"
    !failed[p] & fabric[p].count < DEPTH & may_send(s)
  ==>
  var f : flit_t;
  begin
    f.source := s;
    f.seq := sender[s].next;
    f.restart := sender[s].restart;
    f.epoch := sender[s].epoch;
    f.lossable := false;
    fabric[p].entry[fabric[p].count] := f;
    fabric[p].count := fabric[p].count + 1;
    sender[s].next := (sender[s].next + 1) % SEQ_SPACE;
    if sender[s].next = WINDOW then
      sender[s].restart := false;
    end;
  end;
end;

ruleset p : plane_t; i : index_t do
  rule "deliver"
    i < fabric[p].count & credit[p] > 0 & may_overtake(p, i)
  ==>
  var f : flit_t;
  begin
    f := fabric[p].entry[i];
    remove(p, i);
    credit[p] := credit[p] - 1;
    arrive(f, p);
  end;
end;

-- A flit on a failed plane, or on its way during a reset, may be lost.
ruleset p : plane_t; i : index_t do
  rule "lose"
    i < fabric[p].count & (failed[p] | fabric[p].entry[i].lossable)
  ==>
  begin
    remove(p, i);
  end;
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

ruleset s : source_t do
  rule "drain"
    head_present(s)
  ==>
  var k : pos_t;
  begin
    -- Data and order at the MAC
    k := receiver[s].expected % WINDOW;
    if receiver[s].slot[k].seq != receiver[s].expected
       | receiver[s].slot[k].epoch != receiver[s].epoch then
      error "head position holds another flit";
    end;

    if delivered[s].valid & receiver[s].slot[k].epoch < delivered[s].epoch then
      error "flit of an older epoch delivered after a newer one";
    end;
    if delivered[s].seq_valid
       & receiver[s].slot[k].epoch = delivered[s].epoch
       & (distance(receiver[s].slot[k].seq, delivered[s].seq) = 0
          | distance(receiver[s].slot[k].seq, delivered[s].seq) >= SEQ_SPACE / 2) then
      error "flit delivered out of order or twice";
    end;
    delivered[s].valid := true;
    delivered[s].epoch := receiver[s].slot[k].epoch;
    delivered[s].seq_valid := true;
    delivered[s].seq := receiver[s].slot[k].seq;

    -- Slot free and credit return
    return_credit(receiver[s].slot[k].plane);
    clear_slot(s, k);
    receiver[s].expected := (receiver[s].expected + 1) % SEQ_SPACE;
  end;
end;

ruleset s : source_t do
  rule "release"
    release_enabled(s)
  ==>
  begin
    release(s);
  end;
end;

ruleset p : plane_t do
  rule "discard"
    discard[p] > 0
  ==>
  begin
    discard[p] := discard[p] - 1;
    return_credit(p);
  end;
end;

-- ----------------------------------------------------------------------------
-- Faults
-- ----------------------------------------------------------------------------

ruleset p : plane_t do
  rule "fail plane"
    !failed[p] & failures < PLANE_FAILURES
  ==>
  begin
    failed[p] := true;
    failures := failures + 1;
  end;
end;

ruleset s : source_t do
  rule "reset source"
    sender[s].epoch < SOURCE_RESETS
  ==>
  begin
    sender[s].epoch := sender[s].epoch + 1;
    sender[s].next := 0;
    sender[s].restart := true;
    for p : plane_t do
      for i : index_t do
        if i < fabric[p].count & fabric[p].entry[i].source = s then
          fabric[p].entry[i].lossable := true;
        end;
      end;
    end;
  end;
end;

-- The core's credit state and its buffers for this port restart with the
-- receiver. Flits still on their way through a plane survive or are lost.
-- Sequence order at the MAC is checked again from the first flit after the
-- reset; epoch order is checked across it.
rule "reset receiver"
  rx_resets < RECEIVER_RESETS
==>
begin
  rx_resets := rx_resets + 1;
  for s : source_t do
    undefine receiver[s];
    receiver[s].synced := false;
    for k : pos_t do
      receiver[s].slot[k].present := false;
    end;
    delivered[s].seq_valid := false;
    undefine delivered[s].seq;
  end;
  for p : plane_t do
    credit[p] := CREDITS;
    discard[p] := 0;
    for i : index_t do
      if i < fabric[p].count then
        fabric[p].entry[i].lossable := true;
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
    sender[s].epoch := 0;
    sender[s].next := 0;
    sender[s].restart := true;
    undefine receiver[s];
    receiver[s].synced := false;
    for k : pos_t do
      receiver[s].slot[k].present := false;
    end;
    undefine delivered[s];
    delivered[s].valid := false;
    delivered[s].seq_valid := false;
  end;
  for p : plane_t do
    undefine fabric[p];
    fabric[p].count := 0;
    credit[p] := CREDITS;
    discard[p] := 0;
    failed[p] := false;
  end;
  failures := 0;
  rx_resets := 0;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every ingress credit is in the pool, in a slot or being discarded"
  forall p : plane_t do
    credit[p] + held_from(p) + discard[p] = CREDITS
  end;

-- A hang is a state with flits waiting and no step that moves one: no drain,
-- no delivery with a credit, no discard and no release of a lost head.
invariant "some flit can always move"
  RELEASE_MODE != 1
  | (!(exists p : plane_t do fabric[p].count > 0 end)
     & !(exists s : source_t do held(s) > 0 end))
  | (exists s : source_t do head_present(s) | release_enabled(s) end)
  | (exists p : plane_t do
       (credit[p] > 0 & fabric[p].count > 0) | discard[p] > 0
     end);

invariant "a receiver on another epoch can still be moved to the current one"
  forall s : source_t do
    !(EPOCH_RULE = 0
      & receiver[s].synced
      & receiver[s].epoch != sender[s].epoch
      & !sender[s].restart
      & !restart_in_fabric(s, sender[s].epoch))
  end;

invariant "the receive window stays in step with its source"
  forall s : source_t do
    !(receiver[s].synced & receiver[s].epoch = sender[s].epoch)
    | distance(sender[s].next, receiver[s].expected) < SEQ_SPACE / 2
  end;
