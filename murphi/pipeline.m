-- SIZES

const
  SOCKET_COUNT: 1;
  SET_COUNT: 1;
  WAY_COUNT: 2;
  LINE_COUNT: 3;
  FRAGMENT_CREDITS: 6;
  UPDATE_ROOM: 3;
  INPUT_QUEUE_COUNT: 9;           -- FRAGMENT_CREDITS + UPDATE_ROOM
  FRAGMENT_QUEUE_COUNT: 2;
  EVICTION_COUNT: 3;
  FILL_MARGIN: 2;                 -- fills that may still be on their way
  AHEAD_LIMIT: 7;
  MERGE_LINES: 1;                 -- dirty answers held until their entry retires
  INPUT_LIMIT: 6;                 -- fragments and updates the top sends in one run

  -- RULES OF THE SLICE AND THE UPDATE ROUTER
  -- Each can be turned off to show the failure that it prevents.
  NONCOHERENT_SET_STALL: true;
  FILL_ADMISSION: true;
  FRAGMENT_RESERVE: true;
  FRAGMENT_FOLLOWS_EVICTION: true;
  RESERVED_FRAGMENT_HOLDS_SET: true;
  EVICTION_CLOSES_PORT: true;
  ENTRY_WRITE_TAKES_PORT: true;
  UPDATE_ROOM_AFTER_CREDITS: true;
  EVICTION_FOLLOWS_LINE: true;
  FRAGMENT_FOLLOWS_FRAGMENT: true;
  SNOOP_WAITS_FOR_LINE: true;

  -- COVERAGE OF THIS RUN
  EXPECT_EVICTIONS: true;
  EXPECT_TWO_EVICTIONS: false;
  EXPECT_FULL_QUEUE: true;
  EXPECT_PORT_STALL: false;
  EXPECT_SECOND_EVICTION_OF_LINE: true;
  EXPECT_EVICTION_BEHIND_FRAGMENT: false;
  EXPECT_CREDITS_OUT: false;

type
  Socket: 0 .. SOCKET_COUNT - 1;
  Line: scalarset(LINE_COUNT);
  SetIndex: 0 .. SET_COUNT - 1;
  Way: 0 .. WAY_COUNT - 1;
  QueueIndex: 0 .. INPUT_QUEUE_COUNT - 1;
  FragmentIndex: 0 .. FRAGMENT_QUEUE_COUNT - 1;
  EvictionIndex: 0 .. EVICTION_COUNT - 1;
  Grant: 0 .. FRAGMENT_QUEUE_COUNT + EVICTION_COUNT;   -- the last value grants nothing
  Ahead: 0 .. AHEAD_LIMIT;
  Reserved: 0 .. INPUT_LIMIT + EVICTION_COUNT;
  SocketSet: array [Socket] of boolean;
  EvictionSet: array [EvictionIndex] of boolean;

  OpKind: enum { COHERENT, NONCOHERENT, SHARED_FILL, OWNED_FILL, CLEAN_DROP };

  -- Every fragment and eviction counts the older fragments and evictions of
  -- its line that still owe a result. A result leaves only after those that
  -- it must follow.
  Op: record
    valid: boolean;
    kind: OpKind;
    line: Line;
    socket: Socket;
    ahead: Ahead;
    reserved: boolean;            -- holds a fragment-queue reservation
    follows: EvictionSet;         -- evictions of its line, from issue on
    chained: boolean;             -- an older fragment of its line is queued
    predecessor: FragmentIndex;   -- the youngest such fragment
  end;

  EntryState: enum { ENTRY_INVALID, ENTRY_SHARED, ENTRY_OWNED };

  Entry: record
    state: EntryState;
    line: Line;
    presence: SocketSet;
  end;

  SetEntries: array [Way] of Entry;

  ReadStage: record
    op: Op;
    data: SetEntries;             -- macro output, then read register
  end;

  ActionStage: record
    op: Op;
    result: boolean;
    write: boolean;
    way: Way;
    entry: Entry;
    allocate: boolean;            -- fragment-queue entry, for a hit or a parked fragment
    targets: SocketSet;
    evict: boolean;
    victim: Line;
    victim_targets: SocketSet;
  end;

  FragmentEntry: record
    valid: boolean;
    line: Line;
    waiting: SocketSet;
    follows: EvictionSet;
    chained: boolean;
    predecessor: FragmentIndex;
    ahead: Ahead;
    dirty: boolean;               -- holds a merge line
  end;

  -- The back-invalidate is picked by the top's snoop arbiter, spends one
  -- cycle in the west port register, and is in the live-line table from the
  -- cycle after.
  SnoopStage: enum { SNOOP_HELD, SNOOP_PICKED, SNOOP_SENT, SNOOP_SEEN };

  EvictionEntry: record
    valid: boolean;
    line: Line;
    waiting: SocketSet;
    follows: EvictionSet;         -- older evictions of its line
    ahead: Ahead;
    snoop: SnoopStage;
    dirty: boolean;
  end;

  Response: record
    valid: boolean;
    eviction: boolean;
    dirty: boolean;
    index: 0 .. 2;
    socket: Socket;
  end;

var
  -- TOP
  inputs_left: 0 .. INPUT_LIMIT;
  ended: boolean;
  top_credits: 0 .. FRAGMENT_CREDITS;
  top_fragment: Op;               -- splitter output register
  top_update: Op;
  update_sent_last: boolean;
  update_ready_seen: boolean;
  credit_seen: boolean;

  -- SLICE PORT REGISTERS
  fragment_port: Op;
  update_port: Op;
  response_port: Response;
  credit_out: boolean;
  update_ready_out: boolean;

  -- INPUT QUEUE
  queue: array [QueueIndex] of Op;
  queue_count: 0 .. INPUT_QUEUE_COUNT;

  -- LOOKUP PIPELINE
  macro_stage: ReadStage;         -- address sampled, edge 2
  read_stage: ReadStage;          -- read register, edge 3
  action_stage: ActionStage;      -- compare and way select, edge 4

  -- RESERVATIONS
  fragment_reserved: 0 .. FRAGMENT_QUEUE_COUNT + 4;
  eviction_reserved: Reserved;

  -- MERGE BUFFER
  -- Egress is not modelled, so a dirty line leaves the buffer when its entry
  -- retires.
  merge_held: 0 .. MERGE_LINES;

  -- TABLES
  macro: array [SetIndex] of SetEntries;
  nru: array [SetIndex] of array [Way] of boolean;
  fragments: array [FragmentIndex] of FragmentEntry;
  evictions: array [EvictionIndex] of EvictionEntry;

-- HELPERS

-- Every line is in set 0. The two-set run gives each line a set of its own.
function SetOf(l: Line): SetIndex;
begin
  return 0;
end;

function IsFragment(op: Op): boolean;
begin
  return op.valid & (op.kind = COHERENT | op.kind = NONCOHERENT);
end;

function IsCoherent(op: Op): boolean;
begin
  return op.valid & op.kind = COHERENT;
end;

function IsUpdate(op: Op): boolean;
begin
  return op.valid & !IsFragment(op);
end;

function IsFill(op: Op): boolean;
begin
  return op.valid & (op.kind = SHARED_FILL | op.kind = OWNED_FILL);
end;

function UsesMacro(op: Op): boolean;
begin
  return op.valid & op.kind != NONCOHERENT;
end;

function Empty(set: SocketSet): boolean;
begin
  return forall s: Socket do !set[s] end;
end;

function None(set: EvictionSet): boolean;
begin
  return forall e: EvictionIndex do !set[e] end;
end;

-- Evictions of a line, from the eviction buffer's line match
function EvictionsOf(l: Line): EvictionSet;
var set: EvictionSet;
begin
  for e: EvictionIndex do
    set[e] := evictions[e].valid & evictions[e].line = l;
  end;
  return set;
end;

function NoEvictions(): EvictionSet;
var set: EvictionSet;
begin
  for e: EvictionIndex do
    set[e] := false;
  end;
  return set;
end;

function NoOp(): Op;
var op: Op;
begin
  undefine op;
  op.valid := false;
  return op;
end;

function InvalidEntry(): Entry;
var entry: Entry;
begin
  undefine entry;
  entry.state := ENTRY_INVALID;
  return entry;
end;

function SameEntry(a: Entry; b: Entry): boolean;
begin
  if a.state != b.state then
    return false;
  end;
  if a.state = ENTRY_INVALID then
    return true;
  end;
  return a.line = b.line & forall s: Socket do a.presence[s] = b.presence[s] end;
end;

function FragmentDone(entry: FragmentEntry): boolean;
begin
  return entry.valid & Empty(entry.waiting) & None(entry.follows) & !entry.chained;
end;

-- A snoop leaves only when nothing of its line is ahead in the slice.
function FragmentMaySnoop(entry: FragmentEntry): boolean;
begin
  return !SNOOP_WAITS_FOR_LINE | None(entry.follows) & !entry.chained;
end;

-- The youngest queued fragment of a line, which has the most items ahead
function YoungestFragment(l: Line): FragmentIndex;
var found: boolean;
var youngest: FragmentIndex;
begin
  found := false;
  for i: FragmentIndex do
    if fragments[i].valid & fragments[i].line = l then
      if !found | fragments[i].ahead > fragments[youngest].ahead then
        youngest := i;
      end;
      found := true;
    end;
  end;
  return youngest;
end;

function EvictionDone(entry: EvictionEntry): boolean;
begin
  return entry.valid & Empty(entry.waiting) & None(entry.follows);
end;

function LineOf(op: Op; l: Line): boolean;
begin
  return IsFragment(op) & op.line = l;
end;

-- Fragments and evictions of a line that still owe a result, from the
-- splitter output register to the result port. An eviction that the action
-- register is about to write counts younger items when it is written.
function OwedResults(l: Line): 0 .. 16;
var count: 0 .. 16;
begin
  count := 0;
  if LineOf(top_fragment, l) then count := count + 1; end;
  if LineOf(fragment_port, l) then count := count + 1; end;
  for i: QueueIndex do
    if i < queue_count then
      if LineOf(queue[i], l) then count := count + 1; end;
    end;
  end;
  if LineOf(macro_stage.op, l) then count := count + 1; end;
  if LineOf(read_stage.op, l) then count := count + 1; end;
  if LineOf(action_stage.op, l) then count := count + 1; end;
  for i: FragmentIndex do
    if fragments[i].valid & fragments[i].line = l then count := count + 1; end;
  end;
  for e: EvictionIndex do
    if evictions[e].valid & evictions[e].line = l then count := count + 1; end;
  end;
  return count;
end;

function FragmentLive(l: Line): boolean;
begin
  return LineOf(top_fragment, l)
       | LineOf(fragment_port, l)
       | (exists i: QueueIndex do i < queue_count & LineOf(queue[i], l) end)
       | LineOf(macro_stage.op, l)
       | LineOf(read_stage.op, l)
       | LineOf(action_stage.op, l)
       | (exists i: FragmentIndex do fragments[i].valid & fragments[i].line = l end);
end;

-- An older fragment of line l, ranked below the given rank, still owes its
-- result. Fragments in the pipeline arrived after every eviction entry.
function OlderFragmentOwed(l: Line; rank: Ahead): boolean;
begin
  return exists i: FragmentIndex do
           fragments[i].valid & fragments[i].line = l & fragments[i].ahead < rank
         end;
end;

-- Older items of a line that owe a result, seen from the action register
function OlderOwed(l: Line): Ahead;
var count: 0 .. 16;
begin
  count := 0;
  for i: FragmentIndex do
    if fragments[i].valid & fragments[i].line = l then count := count + 1; end;
  end;
  for e: EvictionIndex do
    if evictions[e].valid & evictions[e].line = l then count := count + 1; end;
  end;
  return count;
end;

procedure Younger(var op: Op; l: Line);
begin
  if LineOf(op, l) then
    op.ahead := op.ahead + 1;
  end;
end;

procedure Older(var op: Op; l: Line; rank: Ahead);
begin
  if LineOf(op, l) then
    if op.ahead > rank then
      op.ahead := op.ahead - 1;
    end;
  end;
end;

-- A result of line l with the given rank leaves. Every item of the line
-- ranked behind it moves up one.
procedure ResultLeaves(l: Line; rank: Ahead);
begin
  Older(top_fragment, l, rank);
  Older(fragment_port, l, rank);
  for i: QueueIndex do
    if i < queue_count then
      Older(queue[i], l, rank);
    end;
  end;
  Older(macro_stage.op, l, rank);
  Older(read_stage.op, l, rank);
  Older(action_stage.op, l, rank);
  for i: FragmentIndex do
    if fragments[i].valid & fragments[i].line = l & fragments[i].ahead > rank then
      fragments[i].ahead := fragments[i].ahead - 1;
    end;
  end;
  for e: EvictionIndex do
    if evictions[e].valid & evictions[e].line = l & evictions[e].ahead > rank then
      evictions[e].ahead := evictions[e].ahead - 1;
    end;
  end;
end;

procedure DropEviction(var op: Op; e: EvictionIndex);
begin
  if IsFragment(op) then
    op.follows[e] := false;
  end;
end;

procedure DropFragment(var op: Op; i: FragmentIndex);
begin
  if IsFragment(op) & op.chained then
    if op.predecessor = i then
      op.chained := false;
      undefine op.predecessor;
    end;
  end;
end;

procedure TouchWay(set: SetIndex; w: Way);
begin
  nru[set][w] := true;
  if forall v: Way do nru[set][v] end then
    for v: Way do
      nru[set][v] := v = w;
    end;
  end;
end;

-- START

startstate
begin
  inputs_left := INPUT_LIMIT;
  ended := false;
  top_credits := FRAGMENT_CREDITS;
  top_fragment := NoOp();
  top_update := NoOp();
  update_sent_last := false;
  update_ready_seen := true;
  credit_seen := false;
  fragment_port := NoOp();
  update_port := NoOp();
  undefine response_port;
  response_port.valid := false;
  credit_out := false;
  update_ready_out := true;
  for i: QueueIndex do
    queue[i] := NoOp();
  end;
  queue_count := 0;
  undefine macro_stage;
  macro_stage.op := NoOp();
  undefine read_stage;
  read_stage.op := NoOp();
  undefine action_stage;
  action_stage.op := NoOp();
  fragment_reserved := 0;
  eviction_reserved := 0;
  merge_held := 0;
  for set: SetIndex do
    for w: Way do
      macro[set][w] := InvalidEntry();
      nru[set][w] := false;
    end;
  end;
  for i: FragmentIndex do
    undefine fragments[i];
    fragments[i].valid := false;
  end;
  for e: EvictionIndex do
    undefine evictions[e];
    evictions[e].valid := false;
  end;
end;

-- RESULT PORT

-- The action stage has the result port, because the pipeline behind it
-- cannot stall. Otherwise the arbiter grants one finished entry, in an order
-- that the model leaves open, except that an eviction waits while any
-- fragment is finished.
function GrantAllowed(grant: Grant): boolean;
begin
  if action_stage.op.valid & action_stage.result then
    return grant = FRAGMENT_QUEUE_COUNT + EVICTION_COUNT;
  end;
  if grant < FRAGMENT_QUEUE_COUNT then
    return FragmentDone(fragments[grant]);
  end;
  if grant < FRAGMENT_QUEUE_COUNT + EVICTION_COUNT then
    return EvictionDone(evictions[grant - FRAGMENT_QUEUE_COUNT]) &
           !(EVICTION_FOLLOWS_LINE & exists i: FragmentIndex do FragmentDone(fragments[i]) end);
  end;
  return !(exists i: FragmentIndex do FragmentDone(fragments[i]) end) &
         !(exists e: EvictionIndex do EvictionDone(evictions[e]) end);
end;

-- An eviction leaves after the older evictions of its line, and after every
-- fragment that finished with them. Without that rule two evictions of one
-- line may leave in either order, and a noncoherent fragment parked behind
-- the first can be overtaken by the second.
procedure SendResult(grant: Grant; var retiring: EvictionSet);
var line: Line;
var rank: Ahead;
var e: EvictionIndex;
begin
  for v: EvictionIndex do
    retiring[v] := false;
  end;

  if action_stage.op.valid & action_stage.result then
    assert action_stage.op.ahead = 0 "results of one line leave out of arrival order";
    cover "a result takes the port from a finished entry"
      exists i: FragmentIndex do FragmentDone(fragments[i]) end |
      exists v: EvictionIndex do EvictionDone(evictions[v]) end;
    ResultLeaves(action_stage.op.line, 0);
    return;
  end;

  if grant < FRAGMENT_QUEUE_COUNT then
    assert fragments[grant].ahead = 0 "results of one line leave out of arrival order";
    line := fragments[grant].line;
    if fragments[grant].dirty then
      merge_held := merge_held - 1;
    end;
    undefine fragments[grant];
    fragments[grant].valid := false;
    fragment_reserved := fragment_reserved - 1;
    ResultLeaves(line, 0);
  elsif grant < FRAGMENT_QUEUE_COUNT + EVICTION_COUNT then
    e := grant - FRAGMENT_QUEUE_COUNT;
    line := evictions[e].line;
    rank := evictions[e].ahead;
    if OlderFragmentOwed(line, rank) then
      error "results of one line leave out of arrival order";
    end;
    if EVICTION_FOLLOWS_LINE & rank != 0 then
      error "two evictions of one line leave out of order";
    end;
    if evictions[e].dirty then
      merge_held := merge_held - 1;
    end;
    undefine evictions[e];
    evictions[e].valid := false;
    eviction_reserved := eviction_reserved - 1;
    retiring[e] := true;
    ResultLeaves(line, rank);
  end;
end;

-- RESPONSE PORT

procedure TakeResponse();
begin
  if !response_port.valid then
    return;
  end;
  if response_port.eviction then
    if !evictions[response_port.index].valid | !evictions[response_port.index].waiting[response_port.socket] then
      error "response to an eviction that owes none";
    end;
    evictions[response_port.index].waiting[response_port.socket] := false;
    if response_port.dirty then
      evictions[response_port.index].dirty := true;
    end;
  else
    if !fragments[response_port.index].valid | !fragments[response_port.index].waiting[response_port.socket] then
      error "response to a fragment that owes none";
    end;
    fragments[response_port.index].waiting[response_port.socket] := false;
    if response_port.dirty then
      fragments[response_port.index].dirty := true;
    end;
  end;
  if response_port.dirty then
    merge_held := merge_held + 1;
  end;
end;

-- ACTION REGISTER

-- The fragment-queue entry and the eviction entry are written at the edge
-- after the compare, as in the slice.
procedure WriteEntries();
var found: boolean;
var l: Line;
begin
  if !action_stage.op.valid then
    return;
  end;

  if action_stage.allocate then
    found := false;
    for i: FragmentIndex do
      if !found & !fragments[i].valid then
        found := true;
        fragments[i].valid := true;
        fragments[i].line := action_stage.op.line;
        fragments[i].waiting := action_stage.targets;
        fragments[i].follows := action_stage.op.follows;
        fragments[i].chained := action_stage.op.chained;
        if action_stage.op.chained then
          fragments[i].predecessor := action_stage.op.predecessor;
        end;
        fragments[i].ahead := action_stage.op.ahead;
        fragments[i].dirty := false;
      end;
    end;
    if !found then
      error "fragment queue overflow";
    end;
  end;

  if action_stage.evict then
    l := action_stage.victim;
    found := false;
    for e: EvictionIndex do
      if !found & !evictions[e].valid then
        found := true;
        evictions[e].ahead := OlderOwed(l);
        if EVICTION_FOLLOWS_LINE then
          evictions[e].follows := EvictionsOf(l);
        else
          evictions[e].follows := NoEvictions();
        end;
        evictions[e].valid := true;
        evictions[e].line := l;
        evictions[e].waiting := action_stage.victim_targets;
        evictions[e].snoop := SNOOP_HELD;
        evictions[e].dirty := false;
      end;
    end;
    if !found then
      error "eviction buffer overflow";
    end;

    -- Items behind the update arrived after the eviction.
    Younger(read_stage.op, l);
    Younger(macro_stage.op, l);
    for i: QueueIndex do
      if i < queue_count then
        Younger(queue[i], l);
      end;
    end;
    Younger(fragment_port, l);
    Younger(top_fragment, l);
  end;
end;

-- COMPARE AND WAY SELECT

procedure Compare(stage: ReadStage; var fill_kept: boolean);
var op: Op;
var set: SetIndex;
var current: SetEntries;
var hit: boolean;
var w: Way;
var v: Way;
var entry: Entry;
var found: boolean;
var changed: boolean;
var holder: boolean;
begin
  op := stage.op;
  fill_kept := false;
  undefine action_stage;
  action_stage.op := op;
  action_stage.result := false;
  action_stage.write := false;
  action_stage.allocate := false;
  action_stage.evict := false;
  if !op.valid then
    return;
  end;

  set := SetOf(op.line);
  hit := false;
  if UsesMacro(op) then
    -- The macro already holds every earlier decision, the last one written
    -- at this edge.
    current := macro[set];
    for u: Way do
      assert SameEntry(stage.data[u], current[u]) "a lookup reads a stale entry";
    end;
    for u: Way do
      if !hit & stage.data[u].state != ENTRY_INVALID then
        if stage.data[u].line = op.line then
          hit := true;
          w := u;
        end;
      end;
    end;
  end;

  -- Fragment: a coherent hit snoops, a fragment behind an eviction or an
  -- older fragment of its line parks, any other gives its result now.
  if IsFragment(op) then
    if op.kind = COHERENT & hit then
      action_stage.allocate := true;
      action_stage.targets := stage.data[w].presence;
      action_stage.write := true;
      action_stage.way := w;
      action_stage.entry := InvalidEntry();
    elsif !None(op.follows) | op.chained then
      action_stage.allocate := true;
      for s: Socket do
        action_stage.targets[s] := false;
      end;
    else
      action_stage.result := true;
      if op.reserved then
        fragment_reserved := fragment_reserved - 1;
      end;
    end;
    return;
  end;

  -- Update on a tracked line. An unchanged entry is not written.
  if hit then
    entry := stage.data[w];
    holder := entry.presence[op.socket];
    switch op.kind
    case SHARED_FILL:
      changed := !(entry.state = ENTRY_SHARED & holder);
      entry.state := ENTRY_SHARED;
      entry.presence[op.socket] := true;
    case OWNED_FILL:
      changed := !(entry.state = ENTRY_OWNED & holder);
      entry.state := ENTRY_OWNED;
      for s: Socket do
        entry.presence[s] := s = op.socket;
      end;
    case CLEAN_DROP:
      changed := holder;
      if entry.state = ENTRY_OWNED & holder then
        entry := InvalidEntry();
      else
        entry.presence[op.socket] := false;
      end;
    end;
    if entry.state != ENTRY_INVALID & Empty(entry.presence) then
      entry := InvalidEntry();
    end;
    fill_kept := IsFill(op);
    if changed then
      TouchWay(set, w);
      action_stage.write := true;
      action_stage.way := w;
      action_stage.entry := entry;
    end;
    return;
  end;
  if op.kind = CLEAN_DROP then
    return;
  end;

  -- Allocation
  found := false;
  for u: Way do
    if !found & stage.data[u].state = ENTRY_INVALID then
      found := true;
      v := u;
    end;
  end;
  for u: Way do
    if !found & !nru[set][u] then
      found := true;
      v := u;
    end;
  end;
  if !found then
    error "no victim way";
  end;

  if stage.data[v].state != ENTRY_INVALID then
    action_stage.evict := true;
    action_stage.victim := stage.data[v].line;
    action_stage.victim_targets := stage.data[v].presence;
  else
    fill_kept := true;
  end;

  undefine entry;
  entry.line := op.line;
  for s: Socket do
    entry.presence[s] := s = op.socket;
  end;
  if op.kind = OWNED_FILL then
    entry.state := ENTRY_OWNED;
  else
    entry.state := ENTRY_SHARED;
  end;
  TouchWay(set, v);
  action_stage.write := true;
  action_stage.way := v;
  action_stage.entry := entry;
end;

-- ISSUE

function HoldsSet(op: Op): boolean;
begin
  if !op.valid then
    return false;
  end;
  if RESERVED_FRAGMENT_HOLDS_SET then
    return IsUpdate(op) | op.reserved;
  end;
  return IsUpdate(op) | IsCoherent(op);
end;

-- The same-set stall and the same-line wait, with the fixes
function Stalled(op: Op): boolean;
var set: SetIndex;
begin
  set := SetOf(op.line);

  -- The macros have one port, and an entry write leaves the action register
  -- at the edge where a new lookup would sample its address.
  if ENTRY_WRITE_TAKES_PORT & action_stage.op.valid & action_stage.write then
    return true;
  end;

  -- A fill ahead of a noncoherent fragment may evict the fragment's line, and
  -- the eviction is known only at its compare. The fragment therefore takes
  -- the same-set stall although it reads no entry. A fragment that has
  -- reserved a fragment-queue entry holds its set until the entry is written,
  -- so that the next fragment of its line finds it in the queue.
  if UsesMacro(op) | NONCOHERENT_SET_STALL then
    if HoldsSet(macro_stage.op) & SetOf(macro_stage.op.line) = set then return true; end;
    if HoldsSet(read_stage.op) & SetOf(read_stage.op.line) = set then return true; end;
    if RESERVED_FRAGMENT_HOLDS_SET & action_stage.op.valid & action_stage.allocate &
       SetOf(action_stage.op.line) = set then
      return true;
    end;
  end;

  -- Whether a fragment hits is known only at its compare, so a coherent
  -- fragment, or one that will park, issues only with a fragment-queue entry
  -- reserved.
  if FRAGMENT_RESERVE & op.reserved & fragment_reserved >= FRAGMENT_QUEUE_COUNT then
    return true;
  end;

  -- Same-line wait, on the fragment queue only. A fragment follows the older
  -- fragment instead.
  if (IsUpdate(op) | !FRAGMENT_FOLLOWS_FRAGMENT) &
     exists i: FragmentIndex do fragments[i].valid & fragments[i].line = op.line end then
    return true;
  end;
  return false;
end;

procedure Push(op: Op);
begin
  if !op.valid then
    return;
  end;
  if queue_count = INPUT_QUEUE_COUNT then
    error "input queue overflow";
  end;
  queue[queue_count] := op;
  queue_count := queue_count + 1;
end;

procedure Pop();
begin
  for i: QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    else
      queue[i] := NoOp();
    end;
  end;
  queue_count := queue_count - 1;
end;

-- TOP

-- The top loads its output registers and the response port register between
-- two edges, each at most once a cycle, within its credits, the update_ready
-- it sees, one update every two cycles and the run's inputs.
ruleset coherent: boolean; l: Line do
  rule "top sends a fragment"
    !top_fragment.valid & top_credits > 0 & inputs_left > 0
  ==>
  begin
    top_credits := top_credits - 1;
    inputs_left := inputs_left - 1;
    top_fragment.ahead := OwedResults(l);
    top_fragment.reserved := false;
    top_fragment.chained := false;
    top_fragment.valid := true;
    if coherent then
      top_fragment.kind := COHERENT;
    else
      top_fragment.kind := NONCOHERENT;
    end;
    top_fragment.line := l;
  end;
end;

-- An update never meets a live fragment of its line, which the live-line
-- table at the top holds back. The table also holds an eviction from the
-- cycle after its back-invalidate leaves the west port. The update router's
-- compare is registered, so in the cycle in which the back-invalidate is in
-- the port register the router closes the port itself.
ruleset kind: OpKind; s: Socket; l: Line do
  rule "top sends an update"
    kind != COHERENT & kind != NONCOHERENT &
    !top_update.valid & update_ready_seen & !update_sent_last & inputs_left > 0 &
    !FragmentLive(l) &
    !(exists e: EvictionIndex do
        evictions[e].valid & evictions[e].line = l &
        (evictions[e].snoop = SNOOP_SEEN | EVICTION_CLOSES_PORT & evictions[e].snoop = SNOOP_SENT)
      end)
  ==>
  begin
    if exists e: EvictionIndex do
         evictions[e].valid & evictions[e].line = l & evictions[e].snoop = SNOOP_SENT
       end then
      error "an update is taken while an eviction of its line is outstanding";
    end;
    inputs_left := inputs_left - 1;
    top_update.valid := true;
    top_update.reserved := false;
    top_update.kind := kind;
    top_update.line := l;
    top_update.socket := s;
  end;
end;

-- The snoop arbiter sends one back-invalidate a cycle, after any delay.
ruleset e: EvictionIndex do
  rule "top sends a back-invalidate west"
    evictions[e].valid & evictions[e].snoop = SNOOP_HELD &
    (!SNOOP_WAITS_FOR_LINE | None(evictions[e].follows)) &
    !(exists v: EvictionIndex do evictions[v].valid & evictions[v].snoop = SNOOP_PICKED end)
  ==>
  begin
    evictions[e].snoop := SNOOP_PICKED;
  end;
end;

-- The top takes a response only while a merge line is free, since it cannot
-- see beforehand whether the response is dirty.
ruleset to_eviction: boolean; index: 0 .. 2; s: Socket; dirty: boolean do
  rule "a response arrives"
    !response_port.valid & merge_held < MERGE_LINES &
    (to_eviction & index < EVICTION_COUNT & evictions[index].valid &
     evictions[index].snoop = SNOOP_SEEN & evictions[index].waiting[s] |
     !to_eviction & index < FRAGMENT_QUEUE_COUNT & fragments[index].valid & fragments[index].waiting[s] &
     FragmentMaySnoop(fragments[index]))
  ==>
  begin
    response_port.valid := true;
    response_port.eviction := to_eviction;
    response_port.dirty := dirty;
    response_port.index := index;
    response_port.socket := s;
  end;
end;

-- UPDATE READY

function QueuedFragments(): 0 .. INPUT_QUEUE_COUNT;
var count: 0 .. INPUT_QUEUE_COUNT;
begin
  count := 0;
  for i: QueueIndex do
    if i < queue_count & IsFragment(queue[i]) then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Free queue entries, less one for every fragment credit that the top holds
-- or has in flight, because those fragments can arrive first.
function UpdateRoom(count: 0 .. INPUT_QUEUE_COUNT; fragments: 0 .. INPUT_QUEUE_COUNT): -8 .. 8;
begin
  if UPDATE_ROOM_AFTER_CREDITS then
    return INPUT_QUEUE_COUNT - count - (FRAGMENT_CREDITS - fragments);
  end;
  return INPUT_QUEUE_COUNT - count;
end;

function Drained(): boolean;
begin
  return !top_fragment.valid & !top_update.valid & !fragment_port.valid & !update_port.valid &
         !response_port.valid & !credit_out & !credit_seen & queue_count = 0 &
         !macro_stage.op.valid & !read_stage.op.valid & !action_stage.op.valid &
         (forall i: FragmentIndex do !fragments[i].valid end) &
         (forall e: EvictionIndex do !evictions[e].valid end);
end;

-- CLOCK

ruleset grant: Grant do
rule "clock edge"
  GrantAllowed(grant)
==>
var old_queue_count: 0 .. INPUT_QUEUE_COUNT;
var old_queue_fragments: 0 .. INPUT_QUEUE_COUNT;
var was_drained: boolean;
var fill_arrival: boolean;
var fill_kept: boolean;
var retiring: EvictionSet;
var follows: EvictionSet;
var chained: boolean;
var predecessor: FragmentIndex;
var retiring_fragment: boolean;
var reserved: boolean;
var candidate: Op;
var from_queue: boolean;
var bypass_update: boolean;
var bypass_fragment: boolean;
var issued: boolean;
begin
  old_queue_count := queue_count;
  old_queue_fragments := QueuedFragments();
  was_drained := Drained();
  fill_arrival := IsFill(update_port);

  -- Issue arbiter: the queue head, or a port register past an empty queue
  chained := false;
  undefine predecessor;
  candidate := NoOp();
  from_queue := false;
  bypass_update := false;
  bypass_fragment := false;
  if queue_count > 0 then
    candidate := queue[0];
    from_queue := true;
  elsif update_port.valid then
    candidate := update_port;
    bypass_update := true;
  elsif fragment_port.valid then
    candidate := fragment_port;
    bypass_fragment := true;
  end;
  if IsFragment(candidate) then
    follows := EvictionsOf(candidate.line);
    if !FRAGMENT_FOLLOWS_EVICTION then
      follows := NoEvictions();
    end;
    candidate.follows := follows;
    candidate.chained := FRAGMENT_FOLLOWS_FRAGMENT &
                         exists i: FragmentIndex do fragments[i].valid & fragments[i].line = candidate.line end;
    if candidate.chained then
      candidate.predecessor := YoungestFragment(candidate.line);
    else
      undefine candidate.predecessor;
    end;
    chained := candidate.chained;
    if chained then
      predecessor := candidate.predecessor;
    end;
    candidate.reserved := IsCoherent(candidate) | !None(follows) | candidate.chained;
  end;
  issued := candidate.valid & !Stalled(candidate);
  cover "a fragment passes the empty input queue" issued & bypass_fragment;
  cover "an update and a fragment reach the slice in one cycle" update_port.valid & fragment_port.valid;
  cover "a fill passes an eviction of its line"
    !EXPECT_EVICTIONS |
    issued & IsFill(candidate) & exists e: EvictionIndex do evictions[e].valid & evictions[e].line = candidate.line end;

  if issued & UsesMacro(candidate) & action_stage.op.valid & action_stage.write then
    error "a lookup and an entry write meet on the macro port";
  end;

  -- Result port, then every fragment drops the eviction or the older
  -- fragment that left
  retiring_fragment := !(action_stage.op.valid & action_stage.result) & grant < FRAGMENT_QUEUE_COUNT;
  SendResult(grant, retiring);
  if retiring_fragment then
    if chained then
      if predecessor = grant then
        chained := false;
        undefine predecessor;
      end;
    end;
    DropFragment(macro_stage.op, grant);
    DropFragment(read_stage.op, grant);
    DropFragment(action_stage.op, grant);
    for i: FragmentIndex do
      if fragments[i].valid & fragments[i].chained then
        if fragments[i].predecessor = grant then
          fragments[i].chained := false;
          undefine fragments[i].predecessor;
        end;
      end;
    end;
  end;
  for e: EvictionIndex do
    if retiring[e] then
      follows[e] := false;
      DropEviction(macro_stage.op, e);
      DropEviction(read_stage.op, e);
      DropEviction(action_stage.op, e);
      for i: FragmentIndex do
        if fragments[i].valid then
          fragments[i].follows[e] := false;
        end;
      end;
      for v: EvictionIndex do
        if evictions[v].valid then
          evictions[v].follows[e] := false;
        end;
      end;
    end;
  end;

  -- Entry write and entries from the action register
  if action_stage.op.valid & action_stage.write then
    macro[SetOf(action_stage.op.line)][action_stage.way] := action_stage.entry;
  end;
  WriteEntries();

  TakeResponse();

  -- Back-invalidates at the top
  for e: EvictionIndex do
    if evictions[e].valid then
      switch evictions[e].snoop
      case SNOOP_PICKED:
        evictions[e].snoop := SNOOP_SENT;
      case SNOOP_SENT:
        evictions[e].snoop := SNOOP_SEEN;
      end;
    end;
  end;

  -- Pipeline advance
  Compare(read_stage, fill_kept);
  read_stage := macro_stage;
  undefine macro_stage;
  macro_stage.op := NoOp();
  -- The head is read again, since results and evictions of its line may
  -- have changed its rank at this edge.
  if issued then
    reserved := candidate.reserved;
    if from_queue then
      candidate := queue[0];
    elsif bypass_update then
      candidate := update_port;
    else
      candidate := fragment_port;
    end;
    if IsFragment(candidate) then
      candidate.follows := follows;
      candidate.chained := chained;
      if chained then
        candidate.predecessor := predecessor;
      else
        undefine candidate.predecessor;
      end;
      candidate.reserved := reserved;
    end;
    macro_stage.op := candidate;
    if UsesMacro(candidate) then
      macro_stage.data := macro[SetOf(candidate.line)];
    end;
    if candidate.reserved then
      fragment_reserved := fragment_reserved + 1;
    end;
    if from_queue then
      Pop();
    end;
  end;

  -- Input queue, an update ahead of a fragment of the same cycle
  if !(issued & bypass_update) then
    Push(update_port);
  end;
  if !(issued & bypass_fragment) then
    Push(fragment_port);
  end;

  -- Eviction reservations: a fill from its arrival at the port register until
  -- its compare finds no victim or its eviction leaves
  if fill_arrival then
    eviction_reserved := eviction_reserved + 1;
  end;
  if fill_kept then
    eviction_reserved := eviction_reserved - 1;
  end;
  if FILL_ADMISSION & eviction_reserved > EVICTION_COUNT then
    error "eviction buffer overflow";
  end;

  -- Top port registers
  if credit_seen then
    top_credits := top_credits + 1;
  end;
  credit_seen := credit_out;
  update_ready_seen := update_ready_out;

  -- Spine
  fragment_port := top_fragment;
  update_port := top_update;
  credit_out := issued & IsFragment(candidate);
  update_ready_out := UpdateRoom(old_queue_count, old_queue_fragments) >= UPDATE_ROOM &
                      (!FILL_ADMISSION | eviction_reserved <= EVICTION_COUNT - FILL_MARGIN);
  if was_drained & !update_ready_out then
    error "update_ready stays low in an idle slice";
  end;
  undefine response_port;
  response_port.valid := false;

  -- Top
  update_sent_last := top_update.valid;
  top_fragment := NoOp();
  top_update := NoOp();
end;
end;

-- CHECKS

invariant "two allocations never pick one victim"
  forall set: SetIndex do forall v: Way do forall w: Way do
    (v != w & macro[set][v].state != ENTRY_INVALID & macro[set][w].state != ENTRY_INVALID) ->
      macro[set][v].line != macro[set][w].line
  end end end;

invariant "entries hold their own set"
  forall set: SetIndex do forall w: Way do
    macro[set][w].state != ENTRY_INVALID -> SetOf(macro[set][w].line) = set
  end end;

function CreditsOut(): 0 .. 16;
var count: 0 .. 16;
begin
  count := top_credits;
  if top_fragment.valid then count := count + 1; end;
  if fragment_port.valid then count := count + 1; end;
  if credit_out then count := count + 1; end;
  if credit_seen then count := count + 1; end;
  for i: QueueIndex do
    if i < queue_count & IsFragment(queue[i]) then count := count + 1; end;
  end;
  return count;
end;

invariant "fragment credits are conserved"
  CreditsOut() = FRAGMENT_CREDITS;

-- END OF A RUN

-- Once the top has sent its last input and the slice has drained, this rule
-- keeps the end of the run from counting as a deadlock. Any other state in
-- which every rule leaves the state as it is, is one.
rule "run ends"
  inputs_left = 0 & Drained()
==>
begin
  ended := !ended;
end;

-- COVERAGE

cover "update_ready is low"
  !update_ready_out;

cover "update_ready is low for eviction room"
  !FILL_ADMISSION | eviction_reserved > EVICTION_COUNT - FILL_MARGIN;

cover "both fragment queue entries are busy"
  forall i: FragmentIndex do fragments[i].valid end;

cover "a fragment follows an eviction of its line"
  !EXPECT_EVICTIONS |
  exists i: FragmentIndex do fragments[i].valid & !None(fragments[i].follows) end;

cover "two eviction entries are busy"
  !EXPECT_TWO_EVICTIONS |
  exists d: EvictionIndex do exists e: EvictionIndex do d != e & evictions[d].valid & evictions[e].valid end end;

cover "two evictions of one line are live"
  !EXPECT_SECOND_EVICTION_OF_LINE |
  exists d: EvictionIndex do exists e: EvictionIndex do
    d != e & evictions[d].valid & evictions[e].valid & evictions[d].line = evictions[e].line
  end end;

cover "a fragment follows an older fragment of its line"
  exists i: FragmentIndex do fragments[i].valid & fragments[i].chained end;

cover "a dirty answer holds the merge line while another entry awaits answers"
  merge_held = MERGE_LINES &
  (exists i: FragmentIndex do fragments[i].valid & !Empty(fragments[i].waiting) end |
   exists e: EvictionIndex do evictions[e].valid & !Empty(evictions[e].waiting) end);

-- A later eviction of a line has all its answers while an older fragment of
-- the line is still parked behind an earlier eviction.
cover "an eviction waits for a parked fragment of its line"
  !EXPECT_EVICTION_BEHIND_FRAGMENT |
  exists e: EvictionIndex do exists i: FragmentIndex do
    evictions[e].valid & Empty(evictions[e].waiting) &
    fragments[i].valid & fragments[i].line = evictions[e].line & fragments[i].ahead < evictions[e].ahead
  end end;

-- Six credits never run out within six inputs, so the run at four covers the
-- top's wait for a credit.
cover "the top holds no credit while inputs are left"
  !EXPECT_CREDITS_OUT | top_credits = 0 & inputs_left > 0;

-- With six credits no run of six inputs fills the queue with fragments, so the
-- cover asks for four of them and an update behind.
cover "the input queue holds an update behind four fragments"
  !EXPECT_FULL_QUEUE | queue_count = 5 & QueuedFragments() = 4;

-- A lookup of one set waits for the entry write of another.
cover "a lookup waits for the macro port"
  !EXPECT_PORT_STALL |
  action_stage.op.valid & action_stage.write &
  (queue_count > 0 & UsesMacro(queue[0]) & SetOf(queue[0].line) != SetOf(action_stage.op.line) |
   queue_count = 0 & UsesMacro(update_port) & SetOf(update_port.line) != SetOf(action_stage.op.line));
