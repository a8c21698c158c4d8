-- ============================================================================
-- pipeline.m : Chiredzi-TOU bank pipeline, cycle by cycle
-- ============================================================================

-- The model has two shapes. Shape 0 puts three lines in one set of two ways,
-- which gives a set that both tiles can overflow and a second way for the
-- write that hides the first. Shape 1 puts two lines in a set of one way,
-- so that rows park for space, and lets five tiles through four slots,
-- which is the fewest that can leave a row of a younger tile in a lower
-- parking place than an older row of the same line. A cover that a shape
-- cannot reach counts as hit in it.
const
  SHAPE      : 0;

  LINE_COUNT : 3 - SHAPE;
  SET_COUNT  : 1;
  WAY_COUNT  : 2 - SHAPE;
  SLOT_COUNT : 2 + 2 * SHAPE;
  -- the bank has four places, and shape 0 fills two with younger rows
  PARK_COUNT : 2 + SHAPE;

  -- Seeded faults. 0 is the design, and every other value takes out one
  -- bypass or reservation. Faults 1, 4 and 5 must end in an error. Faults
  -- 2 and 3 pass, because each leaves the other mechanism in place:
  --   1 one last-write register instead of two
  --   2 reserved ways are neither skipped as victims nor hidden from lookups
  --   3 no compare with stage 4
  --   4 faults 2 and 3 together
  --   5 no bypass of rows parked one to three cycles ahead (the frozen RTL)
  --   6 no overflow entry kept for the oldest tile
  FAULT      : 0;

  -- Overflow store, placed after the ways of every set. A younger tile
  -- leaves one entry fewer than the parking places free for the oldest,
  -- as the bank leaves 3 of 32 with its 4 places.
  OVERFLOW_COUNT : 2;
  RESERVE        : PARK_COUNT - 1;
  OVERFLOW       : SET_COUNT * WAY_COUNT;
  LAST           : OVERFLOW + OVERFLOW_COUNT - 1;
  NO_OWNER   : SLOT_COUNT;
  NONE       : LINE_COUNT;
  NO_PARK    : PARK_COUNT;

  -- A run is bounded to keep it under five minutes. In shape 0 three rows
  -- let the oldest tile fill both ways and need the overflow store.
  ROW_LIMIT   : 3 - SHAPE;
  RUN_ROWS    : 6;
  TILE_LIMIT  : 2 + 3 * SHAPE;
  SNOOP_LIMIT : 2 - 2 * SHAPE;

type
  Line      : 0..LINE_COUNT-1;
  Set       : 0..SET_COUNT-1;
  Way       : 0..WAY_COUNT-1;
  Slot      : 0..SLOT_COUNT-1;
  Owner     : 0..SLOT_COUNT;
  Rank      : 0..SLOT_COUNT-1;
  Place     : 0..LAST;
  ReadSlot  : 0..WAY_COUNT + OVERFLOW_COUNT - 1;
  Choice    : 0..LINE_COUNT;
  ParkIndex : 0..PARK_COUNT-1;
  ParkRef   : 0..PARK_COUNT;

  EntryState : enum { E_I, E_SC };
  Entry : record
    state : EntryState;
    tag   : Line;
    owner : Owner;
  end;

  -- A row op carries its own parking place when it was woken, and the tail
  -- of its line that the stage-1 lookup found.
  OpKind : enum { OP_NONE, OP_SNOOP, OP_ROW, OP_REPLAY };
  Op : record
    kind   : OpKind;
    line   : Line;
    slot   : Slot;
    parked : ParkRef;
    match  : ParkRef;
    read   : array [ReadSlot] of Entry;
  end;

  Write : record
    valid : boolean;
    place : Place;
    value : Entry;
  end;

  WaitKind : enum { W_READY, W_SLOT, W_ENTRY, W_SPACE, W_BEHIND };
  ParkAction : enum { PK_NONE, PK_NEW, PK_AGAIN, PK_RELEASE };
  ParkWrite : record
    action    : ParkAction;
    index     : ParkIndex;
    wait      : WaitKind;
    wait_slot : Slot;
    behind    : ParkIndex;
  end;

  -- a new row parked in stage 4 one or two cycles ago
  ParkNote : record
    valid : boolean;
    line  : Line;
    index : ParkIndex;
  end;

  Stage4 : record
    kind  : OpKind;
    line  : Line;
    slot  : Slot;
    write : Write;
    park  : ParkWrite;
  end;

  Park : record
    valid     : boolean;
    busy      : boolean;
    tail      : boolean;
    slot      : Slot;
    line      : Line;
    wait      : WaitKind;
    wait_slot : Slot;
    behind    : ParkIndex;
  end;

  TxnState : enum { T_NONE, T_RD };
  Txn : record
    state : TxnState;
    slot  : Slot;
    place : Place;
  end;

  RowState : enum { R_NONE, R_QUEUED, R_PIPE, R_PARKED, R_WAKING,
                    R_REPLAY, R_REQUESTED, R_HELD };

  Tile : record
    active : boolean;
    open   : boolean;
    rank   : Rank;
    row    : array [Line] of RowState;
  end;

var
  table       : array [Place] of Entry;
  stage1      : Op;
  stage2      : Op;
  stage3      : Op;
  stage4      : Stage4;
  last_write  : array [1..2] of Write;
  last_park   : array [1..2] of ParkNote;
  park        : array [ParkIndex] of Park;
  txn         : array [Line] of Txn;
  tile        : array [Slot] of Tile;
  next_slot   : Slot;
  snoop_q     : Line;
  snoop_q_on  : boolean;
  row_q       : Line;
  row_q_slot  : Slot;
  row_q_on    : boolean;
  fill_q      : Line;
  fill_q_on   : boolean;
  may_hold    : array [Line] of boolean;
  tiles_left  : 0..TILE_LIMIT;
  rows_left   : 0..RUN_ROWS;
  snoops_left : 0..SNOOP_LIMIT;

-- ============================================================================
-- Sets, places and tile order
-- ============================================================================

-- with two sets, the last line is alone in set 1
function set_of(l : Line) : Set;
begin
  if SET_COUNT = 1 | l < LINE_COUNT - 1 then
    return 0;
  end;
  return 1;
end;

function place_of(s : Set; w : ReadSlot) : Place;
begin
  if w >= WAY_COUNT then
    return OVERFLOW + w - WAY_COUNT;
  end;
  return s * WAY_COUNT + w;
end;

function older(a : Owner; b : Slot) : boolean;
begin
  return a != NO_OWNER & a != b & tile[a].active & tile[b].active
       & tile[a].rank < tile[b].rank;
end;

function oldest(s : Slot) : boolean;
begin
  return tile[s].active & tile[s].rank = 0;
end;

function reserved(p : Place) : boolean;
begin
  return exists l : Line do txn[l].state != T_NONE & txn[l].place = p end;
end;

function masked(s : Set; r : ReadSlot) : boolean;
begin
  return FAULT != 2 & FAULT != 4 & reserved(place_of(s, r));
end;

function live(e : Entry) : boolean;
begin
  return e.owner != NO_OWNER;
end;

-- An overflow entry that no live row holds and no request reserves
function overflow_free(p : Place) : boolean;
begin
  return !live(table[p]) & !reserved(p);
end;

-- A row of another tile is parked, or parks in stage 4
function other_parked(s : Slot) : boolean;
begin
  return (exists p : ParkIndex do park[p].valid & park[p].slot != s end)
       | (stage4.park.action = PK_NEW & stage4.slot != s);
end;

-- The overflow entries that a row of tile s may take. The oldest tile takes
-- any. A new or woken row of a younger tile takes an entry below the
-- reserve while every reserve entry is free, or one below the last entry
-- while that is free and no row of another tile is parked.
function overflow_open(s : Slot; kind : OpKind; p : Place) : boolean;
begin
  if oldest(s) | FAULT = 6 then
    return true;
  end;
  if kind = OP_REPLAY then
    return false;
  end;
  return (p < LAST + 1 - RESERVE
          & forall q : Place do q <= LAST - RESERVE | overflow_free(q) end)
       | (p < LAST & overflow_free(LAST) & !other_parked(s));
end;

function in_pipe(l : Line; k : OpKind) : boolean;
begin
  return (stage1.kind = k & stage1.line = l)
       | (stage2.kind = k & stage2.line = l)
       | (stage3.kind = k & stage3.line = l)
       | (stage4.kind = k & stage4.line = l);
end;

function row_count(s : Slot) : 0..LINE_COUNT;
var count : 0..LINE_COUNT;
begin
  count := 0;
  for l : Line do
    if tile[s].row[l] != R_NONE then
      count := count + 1;
    end;
  end;
  return count;
end;

-- ============================================================================
-- Invalid values
-- ============================================================================

procedure clear_entry(var e : Entry);
begin
  e.state := E_I;
  undefine e.tag;
  e.owner := NO_OWNER;
end;

procedure clear_op(var o : Op);
begin
  undefine o;
  o.kind := OP_NONE;
end;

procedure clear_write(var w : Write);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_park_write(var k : ParkWrite);
begin
  undefine k;
  k.action := PK_NONE;
end;

procedure clear_note(var n : ParkNote);
begin
  undefine n;
  n.valid := false;
end;

procedure clear_park(var p : Park);
begin
  undefine p;
  p.valid := false;
end;

-- an invalid entry keeps no tag
procedure canonical(var e : Entry);
begin
  if e.state = E_I & e.owner = NO_OWNER then
    undefine e.tag;
  end;
end;

-- A completed tile releases its dependents at once, which is what the
-- generation advance does in the design.
procedure release(var e : Entry; s : Slot);
begin
  if !isundefined(e.owner) then
    if e.owner = s then
      e.owner := NO_OWNER;
      canonical(e);
    end;
  end;
end;

procedure release_op(var o : Op; s : Slot);
begin
  if o.kind = OP_SNOOP | o.kind = OP_ROW | o.kind = OP_REPLAY then
    for w : ReadSlot do
      release(o.read[w], s);
    end;
  end;
end;

-- ============================================================================
-- Parking space
-- ============================================================================

-- A row parked for space tries again once the table shows a place for it.
-- The bank wakes it on every event that may free one, which is sooner.
function space_for(s : Slot; l : Line) : boolean;
begin
  return (exists w : Way do
            !live(table[place_of(set_of(l), w)])
            & !reserved(place_of(set_of(l), w))
          end)
       | (exists p : Place do
            p >= OVERFLOW & overflow_free(p) & overflow_open(s, OP_ROW, p)
          end);
end;

function park_wake(p : ParkIndex) : boolean;
begin
  if !park[p].valid then
    return false;
  end;
  switch park[p].wait
  case W_READY:
    return true;
  case W_ENTRY:
    return txn[park[p].line].state = T_NONE;
  case W_SPACE:
    return space_for(park[p].slot, park[p].line);
  case W_BEHIND:
    return !park[park[p].behind].valid;
  else
    return false;
  end;
end;

function park_selectable(p : ParkIndex) : boolean;
begin
  return park[p].valid & !park[p].busy & park_wake(p);
end;

function new_row(o : Op) : boolean;
begin
  return o.kind = OP_ROW & o.parked = NO_PARK;
end;

-- Each new row in stages 1 to 3, and one parking in stage 4, may still
-- take a place.
function park_room() : boolean;
var free : 0..PARK_COUNT;
var owed : 0..4;
begin
  free := 0;
  for p : ParkIndex do
    if !park[p].valid then
      free := free + 1;
    end;
  end;
  owed := 0;
  if new_row(stage1) then owed := owed + 1; end;
  if new_row(stage2) then owed := owed + 1; end;
  if new_row(stage3) then owed := owed + 1; end;
  if stage4.park.action = PK_NEW then owed := owed + 1; end;
  return free > owed;
end;

-- lowest free place, apart from the one that stage 4 is taking
function free_place() : ParkIndex;
begin
  for p : ParkIndex do
    if !park[p].valid
       & !(stage4.park.action = PK_NEW & stage4.park.index = p) then
      return p;
    end;
  end;
  error "parking space full";
  return 0;
end;

-- the tail of a line that a stage-1 lookup sees
function tail_of(l : Line) : ParkRef;
begin
  for p : ParkIndex do
    if park[p].valid & park[p].tail & park[p].line = l then
      return p;
    end;
  end;
  return NO_PARK;
end;

-- ============================================================================
-- Issue: arbitration into the issue register
-- ============================================================================

-- snoops, then replays, then woken rows lowest place first, then new rows
procedure arbitrate(var o : Op);
var found : boolean;
begin
  clear_op(o);
  found := false;

  if snoop_q_on then
    o.kind := OP_SNOOP;
    o.line := snoop_q;
    snoop_q_on := false;
    undefine snoop_q;
    found := true;
  end;

  if !found then
    for s : Slot do
      for l : Line do
        if !found & tile[s].active & tile[s].row[l] = R_REPLAY then
          o.kind := OP_REPLAY;
          o.line := l;
          o.slot := s;
          o.parked := NO_PARK;
          tile[s].row[l] := R_PIPE;
          found := true;
        end;
      end;
    end;
  end;

  if !found then
    for p : ParkIndex do
      if !found & park_selectable(p) then
        o.kind := OP_ROW;
        o.line := park[p].line;
        o.slot := park[p].slot;
        o.parked := p;
        cover "parked row wakes" true;
        park[p].busy := true;
        tile[park[p].slot].row[park[p].line] := R_WAKING;
        found := true;
      end;
    end;
  end;

  if !found & row_q_on & park_room() then
    o.kind := OP_ROW;
    o.line := row_q;
    o.slot := row_q_slot;
    o.parked := NO_PARK;
    tile[row_q_slot].row[row_q] := R_PIPE;
    row_q_on := false;
    undefine row_q;
    undefine row_q_slot;
    found := true;
  end;
end;

-- ============================================================================
-- Stage 1: read of the ways and lookup of the parked tails
-- ============================================================================

-- Stage 3 needs the tag and state only of an entry for its own line, so
-- other entries are kept as their owner alone.
procedure reduce(var e : Entry; l : Line);
begin
  if !isundefined(e.tag) then
    if e.tag != l then
      e.state := E_I;
      undefine e.tag;
    end;
  end;
end;

procedure read_set(var o : Op);
begin
  if o.kind = OP_SNOOP | o.kind = OP_ROW | o.kind = OP_REPLAY then
    for w : Way do
      o.read[w] := table[place_of(set_of(o.line), w)];
      reduce(o.read[w], o.line);
    end;
  end;
  if new_row(o) then
    o.match := tail_of(o.line);
  end;
end;

-- ============================================================================
-- Stage 3: bypass and decision
-- ============================================================================

function same_set(o : Op; w : Write) : boolean;
begin
  return w.valid & exists r : ReadSlot do w.place = place_of(set_of(o.line), r) end;
end;

procedure forward(var o : Op; w : Write);
begin
  if w.valid then
    for r : ReadSlot do
      if w.place = place_of(set_of(o.line), r) then
        o.read[r] := w.value;
        reduce(o.read[r], o.line);
      end;
    end;
  end;
end;

procedure set_write(var w : Write; p : Place; st : EntryState; l : Line; owner : Owner);
begin
  w.valid := true;
  w.place := p;
  w.value.state := st;
  w.value.tag := l;
  w.value.owner := owner;
end;

procedure decide_snoop(o : Op; var w : Write; var squashed : boolean);
var hit : boolean;
var owner : Owner;
begin
  hit := false;
  owner := NO_OWNER;
  if txn[o.line].state = T_NONE then
    for r : ReadSlot do
      if !hit & !masked(set_of(o.line), r)
         & o.read[r].state = E_SC & o.read[r].tag = o.line then
        hit := true;
        owner := o.read[r].owner;
        set_write(w, place_of(set_of(o.line), r), E_I, o.line, owner);
      end;
    end;
  end;

  -- every row that holds the line must be squashed
  for s : Slot do
    if tile[s].active & tile[s].row[o.line] = R_HELD then
      assert hit & owner = s "snoop misses a tracked line";
    end;
  end;
  squashed := hit & owner != NO_OWNER;
  if squashed then
    tile[owner].row[o.line] := R_REPLAY;
  end;
end;

-- A row writes its entry in its own pass, with the state that its request
-- will reach, and the request table hides the way until the completion.
-- A woken row gives up its place in stage 4.
procedure allocate(o : Op; r : ReadSlot; var w : Write; var k : ParkWrite);
begin
  txn[o.line].state := T_RD;
  txn[o.line].slot := o.slot;
  txn[o.line].place := place_of(set_of(o.line), r);
  set_write(w, place_of(set_of(o.line), r), E_SC, o.line, o.slot);
  tile[o.slot].row[o.line] := R_REQUESTED;
  if o.parked != NO_PARK then
    k.action := PK_RELEASE;
    k.index := o.parked;
  end;
end;

-- A replay goes back to its queue. A woken row keeps its place, and a new
-- row takes the lowest free one as the new tail of its line.
procedure park_row(o : Op; wait : WaitKind; holder : Owner; behind : ParkRef;
                   var k : ParkWrite);
begin
  if o.kind = OP_REPLAY then
    tile[o.slot].row[o.line] := R_REPLAY;
    return;
  end;
  tile[o.slot].row[o.line] := R_PARKED;
  if o.parked != NO_PARK then
    k.action := PK_AGAIN;
    k.index := o.parked;
  else
    k.action := PK_NEW;
    k.index := free_place();
  end;
  k.wait := wait;
  if wait = W_SLOT then
    k.wait_slot := holder;
  end;
  if wait = W_BEHIND then
    k.behind := behind;
  end;
end;

-- The tail of the line for a new row. A place given up since the lookup is
-- no tail. A row of the line that parks one to three cycles ahead has not
-- parked at the lookup, so its place comes from stage 4 or the last-park
-- records, and the newest wins.
function tail_for(o : Op) : ParkRef;
var behind : ParkRef;
begin
  cover "new row parks behind a row three cycles ahead"
    SHAPE = 0 | (FAULT != 5 & last_park[2].valid & last_park[2].line = o.line);
  cover "new row parks behind a row two cycles ahead"
    SHAPE = 0 | (FAULT != 5 & last_park[1].valid & last_park[1].line = o.line);
  cover "new row parks behind a row one cycle ahead"
    SHAPE = 0 | (FAULT != 5 & stage4.park.action = PK_NEW & stage4.line = o.line);
  behind := o.match;
  if behind != NO_PARK & stage4.park.action = PK_RELEASE
     & stage4.park.index = behind then
    behind := NO_PARK;
  end;
  if FAULT != 5 then
    if last_park[2].valid & last_park[2].line = o.line then
      behind := last_park[2].index;
    end;
    if last_park[1].valid & last_park[1].line = o.line then
      behind := last_park[1].index;
    end;
    if stage4.park.action = PK_NEW & stage4.line = o.line then
      behind := stage4.park.index;
    end;
  end;
  return behind;
end;

procedure decide_row(o : Op; var w : Write; var k : ParkWrite);
var l : Line;
var s : Slot;
var claim : Owner;
var claim_place : ReadSlot;
var victim : ReadSlot;
var chosen : boolean;
var behind : ParkRef;
begin
  l := o.line;
  s := o.slot;
  claim := NO_OWNER;
  undefine claim_place;
  behind := NO_PARK;
  if new_row(o) then
    behind := tail_for(o);
  end;

  -- who holds the line now
  if txn[l].state = T_NONE then
    for r : ReadSlot do
      if !masked(set_of(l), r) & live(o.read[r])
         & !isundefined(o.read[r].tag) then
        assert claim = NO_OWNER "two entries hold one line";
        claim := o.read[r].owner;
        claim_place := r;
      end;
    end;
  end;

  cover "row parks behind a parked row" SHAPE = 0 | behind != NO_PARK;
  cover "replay takes its reserved entry"
    SHAPE = 1 | (o.kind = OP_REPLAY & txn[l].state = T_NONE & claim = s);

  -- a new row parks behind the tail of its line whatever else it finds
  if behind != NO_PARK then
    park_row(o, W_BEHIND, NO_OWNER, behind, k);
    return;
  end;

  if txn[l].state != T_NONE then
    assert txn[l].slot != s "row meets a request of its own tile";
    assert older(txn[l].slot, s) "row waits for a younger tile";
    park_row(o, W_ENTRY, NO_OWNER, NO_PARK, k);
    return;
  end;

  if claim != NO_OWNER & claim != s then
    assert older(claim, s) "row waits for a younger tile";
    cover "row parks behind an older row" true;
    park_row(o, W_SLOT, claim, NO_PARK, k);
    return;
  end;

  if claim = s then
    assert o.kind = OP_REPLAY "row finds a live dependent of its own tile";
    allocate(o, claim_place, w, k);
    return;
  end;

  -- a shared copy with no live dependent is taken over in place, or in an
  -- overflow entry that the row may not take, waited for
  chosen := false;
  for r : ReadSlot do
    if !chosen & !masked(set_of(l), r)
       & o.read[r].state = E_SC & o.read[r].tag = l then
      chosen := true;
      victim := r;
    end;
  end;
  cover "shared copy taken over in place" chosen;
  if chosen & victim >= WAY_COUNT then
    if !overflow_open(s, o.kind, place_of(set_of(l), victim)) then
      park_row(o, W_SPACE, NO_OWNER, NO_PARK, k);
      return;
    end;
  end;
  cover "row meets a reserved way"
    exists r : Way do reserved(place_of(set_of(l), r)) end;

  for r : Way do
    if !chosen & !masked(set_of(l), r) & !live(o.read[r]) then
      chosen := true;
      victim := r;
    end;
  end;

  -- the lowest overflow entry that the row may take
  for r : ReadSlot do
    if !chosen & r >= WAY_COUNT & !masked(set_of(l), r) & !live(o.read[r])
       & overflow_open(s, o.kind, place_of(set_of(l), r)) then
      chosen := true;
      victim := r;
    end;
  end;
  cover "row uses the overflow store"
    SHAPE = 1 | (chosen & victim >= WAY_COUNT);
  cover "row of a younger tile uses the overflow store"
    SHAPE = 1 | (chosen & victim >= WAY_COUNT & !oldest(s));
  cover "row parks on a full set" SHAPE = 0 | !chosen;

  if !chosen then
    park_row(o, W_SPACE, NO_OWNER, NO_PARK, k);
    return;
  end;

  allocate(o, victim, w, k);
end;

procedure decide(var o : Op; var w : Write; var k : ParkWrite);
var squashed : boolean;
begin
  squashed := false;
  clear_write(w);
  clear_park_write(k);
  if o.kind = OP_SNOOP | o.kind = OP_ROW | o.kind = OP_REPLAY then
    -- the overflow store is flip-flops, read by stage 3 itself
    for r : ReadSlot do
      if r >= WAY_COUNT then
        o.read[r] := table[place_of(set_of(o.line), r)];
        reduce(o.read[r], o.line);
      end;
    end;
    cover "stage 3 takes an entry from the write two cycles back"
      same_set(o, last_write[2]) & FAULT != 1;
    cover "stage 3 takes an entry from the write one cycle back"
      same_set(o, last_write[1]);
    cover "stage 3 takes an entry from stage 4"
      same_set(o, stage4.write);
    if FAULT != 1 then
      forward(o, last_write[2]);
    end;
    forward(o, last_write[1]);
    if FAULT != 3 & FAULT != 4 then
      forward(o, stage4.write);
    end;
  end;

  cover "snoop meets a request in flight"
    SHAPE = 1 | (o.kind = OP_SNOOP & txn[o.line].state != T_NONE);
  switch o.kind
  case OP_SNOOP:
    decide_snoop(o, w, squashed);
  case OP_ROW, OP_REPLAY:
    decide_row(o, w, k);
  else
  end;
  cover "snoop squashes a live row" SHAPE = 1 | squashed;
end;

-- ============================================================================
-- Stage 4: writes
-- ============================================================================

procedure write_table(w : Write);
begin
  if live(table[w.place]) then
    assert table[w.place].tag = w.value.tag & table[w.place].owner = w.value.owner
      "entry overwritten while live";
  end;
  table[w.place] := w.value;
  canonical(table[w.place]);
end;

-- A place given up here is no tail for a lookup made before it
procedure forget_match(var o : Op; p : ParkIndex);
begin
  if new_row(o) then
    if o.match = p then
      o.match := NO_PARK;
    end;
  end;
end;

procedure write_park(k : ParkWrite; l : Line; s : Slot; var read_now : Op);
begin
  switch k.action
  case PK_NEW:
    assert !park[k.index].valid "parking place taken twice";
    park[k.index].valid := true;
    park[k.index].tail := true;
    park[k.index].slot := s;
    park[k.index].line := l;
    if k.wait = W_BEHIND then
      park[k.behind].tail := false;
    end;
  case PK_AGAIN:
    assert park[k.index].valid & park[k.index].busy "woken row lost its place";
  case PK_RELEASE:
    clear_park(park[k.index]);
    forget_match(read_now, k.index);
    forget_match(stage2, k.index);
    return;
  else
    return;
  end;
  park[k.index].busy := false;
  park[k.index].wait := k.wait;
  undefine park[k.index].wait_slot;
  undefine park[k.index].behind;
  switch k.wait
  case W_SLOT:
    park[k.index].wait_slot := k.wait_slot;
  case W_BEHIND:
    park[k.index].behind := k.behind;
  else
  end;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate
begin
  for p : Place do
    clear_entry(table[p]);
  end;
  clear_op(stage1);
  clear_op(stage2);
  clear_op(stage3);
  undefine stage4;
  stage4.kind := OP_NONE;
  clear_write(stage4.write);
  clear_park_write(stage4.park);
  clear_write(last_write[1]);
  clear_write(last_write[2]);
  clear_note(last_park[1]);
  clear_note(last_park[2]);
  for p : ParkIndex do
    clear_park(park[p]);
  end;
  for l : Line do
    txn[l].state := T_NONE;
    undefine txn[l].slot;
    undefine txn[l].place;
  end;
  for s : Slot do
    tile[s].active := false;
    tile[s].open := false;
    undefine tile[s].rank;
    for l : Line do
      tile[s].row[l] := R_NONE;
    end;
  end;
  next_slot := 0;
  undefine snoop_q;
  snoop_q_on := false;
  undefine row_q;
  undefine row_q_slot;
  row_q_on := false;
  undefine fill_q;
  fill_q_on := false;
  for l : Line do
    may_hold[l] := false;
  end;
  tiles_left := TILE_LIMIT;
  rows_left := RUN_ROWS;
  snoops_left := SNOOP_LIMIT;
end;

-- ============================================================================
-- Inputs of a cycle
-- ============================================================================

-- The L2 snoops only lines that it may still believe shared here, keeps one
-- snoop per line outstanding, and sends none between its completion and
-- the CompAck.
function snoop_allowed(l : Choice) : boolean;
begin
  if l = NONE then
    return true;
  end;
  return snoops_left > 0 & may_hold[l] & !snoop_q_on
       & !(fill_q_on & fill_q = l) & !in_pipe(l, OP_SNOOP);
end;

function fill_allowed(l : Choice) : boolean;
begin
  if l = NONE then
    return true;
  end;
  return txn[l].state = T_RD & !(fill_q_on & fill_q = l);
end;

function work_waiting() : boolean;
begin
  return (exists s : Slot do
            exists l : Line do
              tile[s].active & tile[s].row[l] = R_REPLAY
            end
          end)
       | (exists p : ParkIndex do park_selectable(p) end);
end;

-- Rows of a tile are issued in line order, and a row is kept for every
-- tile still to come. The row queue takes a row only when it is empty or is
-- emptied in this cycle.
function issue_allowed(l : Choice) : boolean;
begin
  if l = NONE then
    return true;
  end;
  return rows_left > tiles_left
       & (exists s : Slot do
            tile[s].open & tile[s].row[l] = R_NONE
            & row_count(s) < ROW_LIMIT
            & (forall m : Line do m < l | tile[s].row[m] = R_NONE end)
          end)
       & (!row_q_on | (!snoop_q_on & !work_waiting() & park_room()));
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- Stage registers hold the operations that occupy the issue register and
-- stages 2 to 4 in the coming cycle. An operation is granted into the
-- issue register in one cycle and reads the ways in the next, which is its
-- stage 1. A snoop, a completion and a row can arrive in every cycle and
-- are taken at its end. Completions do not use the pipeline.
ruleset snoop_in : Choice; fill_in : Choice; issue_in : Choice do
  rule "clock"
    snoop_allowed(snoop_in) & fill_allowed(fill_in) & issue_allowed(issue_in)
    & (stage1.kind != OP_NONE | stage2.kind != OP_NONE
       | stage3.kind != OP_NONE | stage4.kind != OP_NONE
       | fill_q_on | snoop_q_on | row_q_on | work_waiting()
       | snoop_in != NONE | fill_in != NONE | issue_in != NONE)
  ==>
  var next1 : Op;
  var next2 : Op;
  var next4 : Write;
  var park4 : ParkWrite;
  var write4 : Write;
  begin
    -- issue, then stage 1 reads before this cycle's write lands
    arbitrate(next1);
    next2 := stage1;
    read_set(next2);

    -- stage 3 sees stage 4 and the last-write registers
    decide(stage3, next4, park4);

    -- stage 4 writes
    write4 := stage4.write;
    -- A write older than the stage-1 read is already in the read data, so
    -- the two registers hold just the writes of the last two cycles. The
    -- single register of fault 1 keeps the last write of any age.
    if write4.valid then
      write_table(write4);
    end;
    if FAULT = 1 then
      if write4.valid then
        last_write[1] := write4;
      end;
    else
      last_write[2] := last_write[1];
      last_write[1] := write4;
    end;
    if stage4.kind = OP_ROW then
      write_park(stage4.park, stage4.line, stage4.slot, next2);
    end;
    last_park[2] := last_park[1];
    clear_note(last_park[1]);
    if stage4.park.action = PK_NEW then
      last_park[1].valid := true;
      last_park[1].line := stage4.line;
      last_park[1].index := stage4.park.index;
    end;

    -- a completion frees its request in the cycle after it arrives, and the
    -- CompAck leaves after that
    if fill_q_on then
      may_hold[fill_q] := true;
      tile[txn[fill_q].slot].row[fill_q] := R_HELD;
      txn[fill_q].state := T_NONE;
      undefine txn[fill_q].slot;
      undefine txn[fill_q].place;
      fill_q_on := false;
      undefine fill_q;
    end;

    -- advance
    undefine stage4;
    stage4.kind := stage3.kind;
    if stage3.kind != OP_NONE then
      stage4.line := stage3.line;
    end;
    if stage3.kind = OP_ROW | stage3.kind = OP_REPLAY then
      stage4.slot := stage3.slot;
    end;
    stage4.write := next4;
    stage4.park := park4;
    stage3 := stage2;
    stage2 := next2;
    stage1 := next1;

    -- inputs
    if snoop_in != NONE then
      assert !snoop_q_on "snoop queue overflow";
      snoop_q := snoop_in;
      snoop_q_on := true;
      may_hold[snoop_in] := false;
      snoops_left := snoops_left - 1;
    end;
    if fill_in != NONE then
      assert txn[fill_in].state = T_RD "completion without a request";
      fill_q := fill_in;
      fill_q_on := true;
    end;
    if issue_in != NONE then
      assert !row_q_on "row queue overflow";
      rows_left := rows_left - 1;
      for s : Slot do
        if tile[s].open then
          row_q := issue_in;
          row_q_slot := s;
          row_q_on := true;
          tile[s].row[issue_in] := R_QUEUED;
        end;
      end;
    end;
  end;
end;

-- ============================================================================
-- Top, array and L2
-- ============================================================================

rule "dispatch tile"
  !tile[next_slot].active & !exists s : Slot do tile[s].open end
  & tiles_left > 0 & rows_left > 0
==>
var count : 0..SLOT_COUNT;
begin
  tiles_left := tiles_left - 1;
  count := 0;
  for s : Slot do
    if tile[s].active then
      count := count + 1;
    end;
  end;
  tile[next_slot].active := true;
  tile[next_slot].open := true;
  tile[next_slot].rank := count;
  next_slot := (next_slot + 1) % SLOT_COUNT;
end;

ruleset s : Slot do
  rule "top closes tile"
    tile[s].open & exists l : Line do tile[s].row[l] != R_NONE end
  ==>
    tile[s].open := false;
  end;

  -- load tiles complete in the order of their deliveries
  rule "tile completes"
    tile[s].active & !tile[s].open & tile[s].rank = 0
    & forall l : Line do
        tile[s].row[l] = R_NONE | tile[s].row[l] = R_HELD
      end
  ==>
  begin
    for p : Place do
      release(table[p], s);
    end;
    release_op(stage1, s);
    release_op(stage2, s);
    release_op(stage3, s);
    if stage4.write.valid then
      release(stage4.write.value, s);
    end;
    for i : 1..2 do
      if last_write[i].valid then
        release(last_write[i].value, s);
      end;
    end;

    -- rows that wait for this tile may go, including one parking now
    for p : ParkIndex do
      if park[p].valid & park[p].wait = W_SLOT then
        if park[p].wait_slot = s then
          park[p].wait := W_READY;
          undefine park[p].wait_slot;
        end;
      end;
    end;
    if stage4.park.action = PK_NEW | stage4.park.action = PK_AGAIN then
      if stage4.park.wait = W_SLOT then
        if stage4.park.wait_slot = s then
          stage4.park.wait := W_READY;
          undefine stage4.park.wait_slot;
        end;
      end;
    end;

    for t : Slot do
      if tile[t].active & tile[t].rank > tile[s].rank then
        tile[t].rank := tile[t].rank - 1;
      end;
    end;
    tile[s].active := false;
    undefine tile[s].rank;
    for l : Line do
      tile[s].row[l] := R_NONE;
    end;
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "no two entries hold one line"
  forall l : Line do
    forall p : Place do
      forall q : Place do
        (p != q & live(table[p]) & live(table[q])
         & table[p].tag = l & table[q].tag = l) -> false
      end
    end
  end;

invariant "no two shared entries for one line"
  forall p : Place do
    forall q : Place do
      (p != q & table[p].state = E_SC & table[q].state = E_SC)
      -> table[p].tag != table[q].tag
    end
  end;

-- Fault 5 breaks this first, and is run to the order that hangs the bank
invariant "one tail per line"
  FAULT = 5 |
  forall p : ParkIndex do
    forall q : ParkIndex do
      (p != q & park[p].valid & park[q].valid & park[p].tail & park[q].tail)
      -> park[p].line != park[q].line
    end
  end;

-- Tiles complete in order, so it is enough that the oldest can always
-- reach its completion
liveness "the oldest tile completes"
  (forall s : Slot do !tile[s].active end)
  | (exists s : Slot do
       oldest(s) & !tile[s].open
       & forall l : Line do
           tile[s].row[l] = R_NONE | tile[s].row[l] = R_HELD
         end
     end);
