-- SIZES

const
  SOCKET_COUNT: 2;
  WAY_COUNT: 1;                   -- two lines in two ways would never evict
  REQUEST_COUNT: 2;               -- one fragment per request
  FRAGMENT_QUEUE_COUNT: 2;        -- both writes can be queued, the second behind the first
  EVICTION_COUNT: 2;              -- the written line can be evicted twice at once
  TRACKER_QUEUE_COUNT: 1;
  SLICE_QUEUE_COUNT: 2;
  POSTED_COUNT: 3;
  MERGE_LINES: 1;                 -- dirty lines held until their write goes south

  -- RULES OF THE PLAN
  -- Each can be turned off to show the failure that it prevents.
  LIVE_LINE_HOLDS_UPDATES: true;
  LIVE_LINE_HOLDS_EVICTIONS: true;
  SNOOPED_FILL_DISCARDED: true;
  NONCOHERENT_WAITS_FOR_LINE: true;
  DIRTY_DATA_MERGED: true;
  CONTROLLER_FORWARDS: true;      -- a read after a mem_wr transfer sees that write
  FRAGMENT_FOLLOWS_EVICTION: true;
  STARVED_UPDATE_HOLDS_BEATS: true;
  SNOOP_WAITS_FOR_LINE: true;

  -- An eviction can have a dirty target and a stale one, when a sharer's
  -- owned fill passed it, and the dirty answer can come first. Its line is
  -- written south at once and does not hold the merge line while the stale
  -- target's answer waits for one.
  EVICTION_WRITES_BACK_AT_ONCE: true;

type
  Socket: scalarset(SOCKET_COUNT);
  Line: enum { WRITTEN_LINE, OTHER_LINE };
  Way: 0 .. WAY_COUNT - 1;
  RequestIndex: scalarset(REQUEST_COUNT);
  FragmentIndex: scalarset(FRAGMENT_QUEUE_COUNT);
  EvictionIndex: scalarset(EVICTION_COUNT);

  -- DATA
  -- Every data check compares a copy with the newest version of its line,
  -- so a version is either the newest or an older one.
  Version: enum { STALE, NEWEST };
  SocketSet: array [Socket] of boolean;

  -- PEER SOCKETS
  Copy: enum { INVALID, SHARED, OWNED };
  FillState: enum { NO_FILL, FILL_WAITING, FILL_CANCELLED };
  UpdateKind: enum { SHARED_FILL, OWNED_FILL, CLEAN_DROP };

  CacheLine: record
    copy: Copy;
    dirty: boolean;
    data: Version;
    fill: FillState;
    fill_kind: UpdateKind;
  end;

  -- MESSAGES
  Update: record
    line: Line;
    socket: Socket;
    kind: UpdateKind;
  end;

  SliceInput: record
    fragment: boolean;
    request: RequestIndex;
    update: Update;
  end;

  SnoopKind: enum { INVALIDATE, BACK_INVALIDATE };

  BackSnoop: record
    line: Line;
    targets: SocketSet;
    eviction: EvictionIndex;
  end;

  Snoop: record
    valid: boolean;
    line: Line;
    kind: SnoopKind;
  end;

  Response: record
    line: Line;
    dirty: boolean;
    data: Version;
  end;

  Fill: record
    valid: boolean;
    kind: UpdateKind;
    data: Version;
  end;

  WriteItem: record
    writeback: boolean;
    request: RequestIndex;
    eviction: EvictionIndex;
    younger_written: boolean;     -- order record only
  end;

  Posted: record
    line: Line;
    data: Version;
  end;

  -- HOME AGENT
  RequestStage: enum { REQUEST_FREE, REQUEST_HELD, REQUEST_IN_SLICE, REQUEST_SNOOPING,
                       REQUEST_EGRESS, REQUEST_POSTED, REQUEST_ACKED };

  Request: record
    stage: RequestStage;
    line: Line;
    coherent: boolean;
    full: boolean;
    merged: boolean;
    merge_data: Version;
  end;

  EvictionSet: array [EvictionIndex] of boolean;

  FragmentEntry: record
    valid: boolean;
    request: RequestIndex;
    targets: SocketSet;
    waiting: SocketSet;
    follows: EvictionSet;         -- evictions of its line still in the slice
    chained: boolean;             -- an older fragment of its line is queued
    predecessor: FragmentIndex;   -- the youngest such fragment
    owed: boolean;                -- snoop held until nothing of the line is ahead
  end;

  EvictionStage: enum { EVICTION_FREE, EVICTION_SNOOPING, EVICTION_WRITEBACK };

  EvictionEntry: record
    stage: EvictionStage;
    registered: boolean;          -- its snoop has passed the top
    line: Line;
    waiting: SocketSet;
    follows: EvictionSet;         -- older evictions of its line
    owed: boolean;                -- back-invalidate held until they have left
    dirty: boolean;               -- a dirty answer came in
    written: boolean;             -- and its line has gone south
    data: Version;
  end;

  EntryState: enum { ENTRY_INVALID, ENTRY_SHARED, ENTRY_OWNED };

  FilterEntry: record
    state: EntryState;
    line: Line;
    presence: SocketSet;
  end;

var
  -- PEER SOCKETS AND READ TRACKER
  cache: array [Socket] of array [Line] of CacheLine;
  tracker_queue: array [0 .. TRACKER_QUEUE_COUNT - 1] of Update;
  tracker_count: 0 .. TRACKER_QUEUE_COUNT;

  -- CHANNELS
  fill_channel: array [Socket] of array [Line] of Fill;
  slice_queue: array [0 .. SLICE_QUEUE_COUNT - 1] of SliceInput;
  slice_count: 0 .. SLICE_QUEUE_COUNT;
  snoop_port: array [0 .. EVICTION_COUNT - 1] of BackSnoop;
  snoop_port_count: 0 .. EVICTION_COUNT;
  snoop_channel: array [Socket] of array [FragmentIndex] of Snoop;
  back_snoop_channel: array [Socket] of array [EvictionIndex] of Snoop;
  egress: array [0 .. REQUEST_COUNT + EVICTION_COUNT - 1] of WriteItem;
  egress_count: 0 .. REQUEST_COUNT + EVICTION_COUNT;
  ack_channel: array [RequestIndex] of boolean;

  -- HOME AGENT
  requests: array [RequestIndex] of Request;
  completion: array [0 .. REQUEST_COUNT - 1] of RequestIndex;
  request_count: 0 .. REQUEST_COUNT;
  fragments: array [FragmentIndex] of FragmentEntry;
  evictions: array [EvictionIndex] of EvictionEntry;
  filter: array [Way] of FilterEntry;
  nru: array [Way] of boolean;

  -- MEMORY CONTROLLER
  memory: array [Line] of Version;
  posted: array [0 .. POSTED_COUNT - 1] of Posted;
  posted_count: 0 .. POSTED_COUNT;

  -- ORDER RECORD
  order: array [0 .. REQUEST_COUNT + EVICTION_COUNT - 1] of WriteItem;
  order_count: 0 .. REQUEST_COUNT + EVICTION_COUNT;

-- HELPERS

function Empty(set: SocketSet): boolean;
begin
  return forall s: Socket do !set[s] end;
end;

function Holds(s: Socket; l: Line): boolean;
begin
  return cache[s][l].copy != INVALID;
end;

-- A fill is on its way once the tracker has read memory for it.
function AboutToFill(s: Socket; l: Line): boolean;
begin
  return fill_channel[s][l].valid & cache[s][l].fill = FILL_WAITING;
end;

function RequestLive(r: RequestIndex; l: Line): boolean;
begin
  return requests[r].stage != REQUEST_FREE & requests[r].line = l;
end;

function EvictionLive(e: EvictionIndex; l: Line): boolean;
begin
  return evictions[e].stage != EVICTION_FREE & evictions[e].line = l;
end;

-- The live-line table: writes from ingress to the south port, evictions from
-- the top's sight of their snoop to their end.
function LineLive(l: Line): boolean;
begin
  return (exists r: RequestIndex do
            RequestLive(r, l) & requests[r].stage != REQUEST_HELD &
            requests[r].stage != REQUEST_POSTED & requests[r].stage != REQUEST_ACKED end)
       | (exists e: EvictionIndex do
            LIVE_LINE_HOLDS_EVICTIONS & EvictionLive(e, l) & evictions[e].registered end);
end;

function DirtyCopy(l: Line): boolean;
begin
  return (exists s: Socket do cache[s][l].dirty end)
       | (exists r: RequestIndex do RequestLive(r, l) & requests[r].merged end)
       | (exists e: EvictionIndex do EvictionLive(e, l) & evictions[e].dirty & !evictions[e].written end);
end;

-- The line as the controller will hold it once its posted writes retire
function MemoryLatest(l: Line): Version;
var data: Version;
begin
  data := memory[l];
  for i := 0 to POSTED_COUNT - 1 do
    if i < posted_count then
      if posted[i].line = l then
        data := posted[i].data;
      end;
    end;
  end;
  return data;
end;

function MemoryRead(l: Line): Version;
begin
  if CONTROLLER_FORWARDS then
    return MemoryLatest(l);
  end;
  return memory[l];
end;

function ItemLine(item: WriteItem): Line;
begin
  if item.writeback then
    return evictions[item.eviction].line;
  else
    return requests[item.request].line;
  end;
end;

function SameItem(a: WriteItem; b: WriteItem): boolean;
begin
  if a.writeback != b.writeback then
    return false;
  elsif a.writeback then
    return a.eviction = b.eviction;
  else
    return a.request = b.request;
  end;
end;

function FragmentItem(r: RequestIndex): WriteItem;
var item: WriteItem;
begin
  undefine item;
  item.writeback := false;
  item.request := r;
  item.younger_written := false;
  return item;
end;

function EvictionItem(e: EvictionIndex): WriteItem;
var item: WriteItem;
begin
  undefine item;
  item.writeback := true;
  item.eviction := e;
  item.younger_written := false;
  return item;
end;

-- NEW VERSIONS

procedure NewVersion(l: Line);
begin
  for s: Socket do
    if Holds(s, l) then
      cache[s][l].data := STALE;
    end;
    if AboutToFill(s, l) then
      fill_channel[s][l].data := STALE;
    end;
  end;
  for r: RequestIndex do
    if RequestLive(r, l) & requests[r].merged then
      requests[r].merge_data := STALE;
    end;
  end;
  for e: EvictionIndex do
    if EvictionLive(e, l) & evictions[e].dirty & !evictions[e].written then
      evictions[e].data := STALE;
    end;
  end;
  for i := 0 to POSTED_COUNT - 1 do
    if i < posted_count then
      if posted[i].line = l then
        posted[i].data := STALE;
      end;
    end;
  end;
  memory[l] := STALE;
end;

-- QUEUES

procedure PushSlice(input: SliceInput);
begin
  if slice_count = SLICE_QUEUE_COUNT then
    error "slice input queue overflow";
  end;
  slice_queue[slice_count] := input;
  slice_count := slice_count + 1;
end;

procedure PushSnoop(snoop: BackSnoop);
begin
  if Empty(snoop.targets) then
    error "snoop without targets";
  end;
  snoop_port[snoop_port_count] := snoop;
  snoop_port_count := snoop_port_count + 1;
end;

procedure PushOrder(item: WriteItem);
begin
  order[order_count] := item;
  order_count := order_count + 1;
end;

procedure RemoveOrder(item: WriteItem);
var found: boolean;
begin
  found := false;
  for i := 0 to REQUEST_COUNT + EVICTION_COUNT - 1 do
    if i < order_count & !found then
      if SameItem(order[i], item) then
        found := true;
      end;
    end;
    if found & i < REQUEST_COUNT + EVICTION_COUNT - 1 then
      order[i] := order[i + 1];
    end;
  end;
  if !found then
    error "write missing from the order record";
  end;
  undefine order[REQUEST_COUNT + EVICTION_COUNT - 1];
  order_count := order_count - 1;
end;

-- A write that reaches memory marks every older live write of its line, and
-- must itself carry no such mark.
procedure WriteInOrder(item: WriteItem);
var l: Line;
var mine: boolean;
begin
  l := ItemLine(item);
  mine := false;
  for i := 0 to REQUEST_COUNT + EVICTION_COUNT - 1 do
    if i < order_count & !mine then
      if SameItem(order[i], item) then
        mine := true;
        assert !order[i].younger_written "writes to one line reach memory out of arrival order";
      elsif ItemLine(order[i]) = l then
        order[i].younger_written := true;
      end;
    end;
  end;
  RemoveOrder(item);
end;

-- With forwarding a posted write is what every later read returns, so it
-- goes straight to memory.
procedure Post(l: Line; data: Version);
begin
  if CONTROLLER_FORWARDS then
    memory[l] := data;
  else
    posted[posted_count].line := l;
    posted[posted_count].data := data;
    posted_count := posted_count + 1;
  end;
end;

-- South credits are free places in the controller's posted queue.
function Credit(): boolean;
begin
  return posted_count < POSTED_COUNT;
end;

-- FILTER

procedure TouchWay(w: Way);
begin
  nru[w] := true;
  if forall v: Way do nru[v] end then
    for v: Way do
      nru[v] := v = w;
    end;
  end;
end;

procedure InvalidateWay(w: Way);
begin
  undefine filter[w];
  filter[w].state := ENTRY_INVALID;
end;

function FindWay(l: Line): 0 .. WAY_COUNT;
begin
  for w: Way do
    if filter[w].state != ENTRY_INVALID then
      if filter[w].line = l then
        return w;
      end;
    end;
  end;
  return WAY_COUNT;
end;

function Victim(): Way;
begin
  for w: Way do
    if filter[w].state = ENTRY_INVALID then
      return w;
    end;
  end;
  for w: Way do
    if !nru[w] then
      return w;
    end;
  end;

  -- With a single way its bit is always set, and that way is the victim.
  if WAY_COUNT > 1 then
    error "no victim way";
  end;
  return 0;
end;

function FreeFragment(): boolean;
begin
  return exists i: FragmentIndex do !fragments[i].valid end;
end;

-- Evictions of a line whose result has not yet left the slice
function EvictionsOf(l: Line): EvictionSet;
var set: EvictionSet;
begin
  for e: EvictionIndex do
    set[e] := evictions[e].stage = EVICTION_SNOOPING & evictions[e].line = l;
  end;
  return set;
end;

function FollowsAny(set: EvictionSet): boolean;
begin
  return exists e: EvictionIndex do set[e] end;
end;

-- A fragment follows the evictions of its line, unless the rule is off for
-- its kind.
function Follows(r: RequestIndex): EvictionSet;
var set: EvictionSet;
begin
  set := EvictionsOf(requests[r].line);
  if !FRAGMENT_FOLLOWS_EVICTION | !(NONCOHERENT_WAITS_FOR_LINE | requests[r].coherent) then
    for e: EvictionIndex do
      set[e] := false;
    end;
  end;
  return set;
end;

-- An older fragment of the line is in the fragment queue.
function LineBusyInSlice(l: Line): boolean;
begin
  return exists i: FragmentIndex do
           fragments[i].valid & requests[fragments[i].request].line = l
         end;
end;

-- A fragment behind an older fragment of its line follows it, unless the
-- rule is off for its kind.
function Chains(r: RequestIndex): boolean;
begin
  return LineBusyInSlice(requests[r].line) & (NONCOHERENT_WAITS_FOR_LINE | requests[r].coherent);
end;

function Followed(i: FragmentIndex): boolean;
begin
  for j: FragmentIndex do
    if fragments[j].valid & fragments[j].chained then
      if fragments[j].predecessor = i then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The youngest queued fragment of a line is the one that no other follows.
function YoungestFragment(l: Line): FragmentIndex;
var youngest: FragmentIndex;
var found: boolean;
begin
  found := false;
  for i: FragmentIndex do
    if fragments[i].valid & !found then
      if requests[fragments[i].request].line = l & !Followed(i) then
        youngest := i;
        found := true;
      end;
    end;
  end;
  if !found then
    error "no youngest fragment of the line";
  end;
  return youngest;
end;

-- A fragment never waits here for its own line. An update waits only for
-- older fragments of its line, which the live-line table keeps out of the
-- slice anyway, and never for eviction room, which the update router has
-- already found.
function HeadCanIssue(): boolean;
var input: SliceInput;
var r: RequestIndex;
var l: Line;
begin
  if slice_count = 0 then
    return false;
  end;
  input := slice_queue[0];
  if !input.fragment then
    return !LineBusyInSlice(input.update.line);
  end;

  r := input.request;
  l := requests[r].line;
  if requests[r].coherent & FindWay(l) != WAY_COUNT | FollowsAny(Follows(r)) | Chains(r) then
    return FreeFragment();
  end;
  return true;
end;

-- A dirty answer holds a merge line until its write goes south.
function MergeLinesHeld(): 0 .. REQUEST_COUNT + EVICTION_COUNT;
var count: 0 .. REQUEST_COUNT + EVICTION_COUNT;
begin
  count := 0;
  for r: RequestIndex do
    if requests[r].stage != REQUEST_FREE & requests[r].merged then
      count := count + 1;
    end;
  end;
  for e: EvictionIndex do
    if evictions[e].stage != EVICTION_FREE & evictions[e].dirty & !evictions[e].written then
      count := count + 1;
    end;
  end;
  return count;
end;

-- A fill commits an eviction entry from its acceptance until it finds no
-- victim or its eviction has finished. The model frees an eviction entry only
-- when the writeback goes south.
function EvictionRoom(): boolean;
var count: 0 .. EVICTION_COUNT + SLICE_QUEUE_COUNT;
begin
  count := 0;
  for e: EvictionIndex do
    if evictions[e].stage != EVICTION_FREE then
      count := count + 1;
    end;
  end;
  for i := 0 to SLICE_QUEUE_COUNT - 1 do
    if i < slice_count then
      if !slice_queue[i].fragment & slice_queue[i].update.kind != CLEAN_DROP then
        count := count + 1;
      end;
    end;
  end;
  return count < EVICTION_COUNT;
end;

-- START

startstate
begin
  for s: Socket do
    for l: Line do
      undefine cache[s][l];
      cache[s][l].copy := INVALID;
      cache[s][l].dirty := false;
      cache[s][l].fill := NO_FILL;
      undefine fill_channel[s][l];
      fill_channel[s][l].valid := false;
    end;
    for i: FragmentIndex do
      undefine snoop_channel[s][i];
      snoop_channel[s][i].valid := false;
    end;
    for e: EvictionIndex do
      undefine back_snoop_channel[s][e];
      back_snoop_channel[s][e].valid := false;
    end;
  end;
  undefine tracker_queue;
  tracker_count := 0;
  undefine slice_queue;
  slice_count := 0;
  undefine snoop_port;
  snoop_port_count := 0;
  undefine egress;
  egress_count := 0;
  for r: RequestIndex do
    ack_channel[r] := false;
    undefine requests[r];
    requests[r].stage := REQUEST_FREE;
  end;
  undefine completion;
  request_count := 0;
  for i: FragmentIndex do
    undefine fragments[i];
    fragments[i].valid := false;
  end;
  for e: EvictionIndex do
    undefine evictions[e];
    evictions[e].stage := EVICTION_FREE;
  end;
  for w: Way do
    InvalidateWay(w);
    nru[w] := false;
  end;
  for l: Line do
    memory[l] := NEWEST;
  end;
  undefine posted;
  posted_count := 0;
  undefine order;
  order_count := 0;
end;

-- PEER SOCKETS

procedure OfferUpdate(l: Line; s: Socket; kind: UpdateKind);
begin
  tracker_queue[tracker_count].line := l;
  tracker_queue[tracker_count].socket := s;
  tracker_queue[tracker_count].kind := kind;
  tracker_count := tracker_count + 1;
end;

procedure Settle(t: Socket; l: Line; keep_shared: boolean);
begin
  if cache[t][l].dirty then
    Post(l, cache[t][l].data);
    cache[t][l].dirty := false;
  end;
  if !keep_shared then
    undefine cache[t][l].data;
    cache[t][l].copy := INVALID;
  elsif cache[t][l].copy = OWNED then
    cache[t][l].copy := SHARED;
  end;
end;

ruleset s: Socket; l: Line do

  -- The tracker settles conflicting copies before it offers the update, and
  -- keeps either one owned fill of a line or shared fills in flight.
  rule "socket asks for a shared fill"
    l = WRITTEN_LINE & cache[s][l].copy = INVALID & cache[s][l].fill = NO_FILL &
    tracker_count < TRACKER_QUEUE_COUNT & Credit() &
    !(exists t: Socket do t != s & cache[t][l].fill != NO_FILL & cache[t][l].fill_kind = OWNED_FILL end)
  ==>
  begin
    for t: Socket do
      if t != s & cache[t][l].copy = OWNED then
        Settle(t, l, true);
      end;
    end;
    cache[s][l].fill := FILL_WAITING;
    cache[s][l].fill_kind := SHARED_FILL;
    OfferUpdate(l, s, SHARED_FILL);
  end;

  rule "socket asks for an owned fill"
    l = WRITTEN_LINE & cache[s][l].copy != OWNED & cache[s][l].fill = NO_FILL &
    tracker_count < TRACKER_QUEUE_COUNT & Credit() &
    !(exists t: Socket do t != s & cache[t][l].fill != NO_FILL end)
  ==>
  begin
    for t: Socket do
      if t != s & Holds(t, l) then
        Settle(t, l, false);
      end;
    end;
    cache[s][l].fill := FILL_WAITING;
    cache[s][l].fill_kind := OWNED_FILL;
    OfferUpdate(l, s, OWNED_FILL);
  end;

  rule "socket drops a clean copy"
    l = WRITTEN_LINE & Holds(s, l) & !cache[s][l].dirty & cache[s][l].fill = NO_FILL &
    tracker_count < TRACKER_QUEUE_COUNT
  ==>
  begin
    undefine cache[s][l].data;
    cache[s][l].copy := INVALID;
    OfferUpdate(l, s, CLEAN_DROP);
  end;

end;

-- An owner that writes the line does so as its fill arrives. A later write
-- would add states but no new order of events at the block.
ruleset s: Socket; l: Line; stores: boolean do
  rule "socket receives its fill"
    fill_channel[s][l].valid &
    (!stores | (cache[s][l].fill = FILL_WAITING & fill_channel[s][l].kind = OWNED_FILL))
  ==>
  begin
    switch cache[s][l].fill
    case FILL_WAITING:
      assert fill_channel[s][l].data = NEWEST "a fill brings stale data";
      if fill_channel[s][l].kind = OWNED_FILL then
        cache[s][l].copy := OWNED;
      else
        cache[s][l].copy := SHARED;
      end;
      cache[s][l].dirty := false;
      cache[s][l].data := fill_channel[s][l].data;
      if stores then
        NewVersion(l);
        cache[s][l].data := NEWEST;
        cache[s][l].dirty := true;
      end;
    case FILL_CANCELLED:
      cover "a cancelled fill is discarded" true;
    else
      error "fill without a request";
    end;
    cache[s][l].fill := NO_FILL;
    undefine cache[s][l].fill_kind;
    undefine fill_channel[s][l];
    fill_channel[s][l].valid := false;
  end;

end;

-- A socket answers every snoop at once, gives up its copy and discards any
-- fill of the line that is still to come.
function Answer(s: Socket; l: Line): Response;
var response: Response;
begin
  undefine response;
  response.line := l;
  response.dirty := cache[s][l].dirty;
  if response.dirty then
    response.data := cache[s][l].data;
  end;
  return response;
end;

procedure GiveUp(s: Socket; l: Line);
begin
  undefine cache[s][l].data;
  cache[s][l].copy := INVALID;
  cache[s][l].dirty := false;
  if cache[s][l].fill = FILL_WAITING then
    cover "a snoop meets an outstanding fill" true;
    if SNOOPED_FILL_DISCARDED then
      cache[s][l].fill := FILL_CANCELLED;
      if fill_channel[s][l].valid then
        undefine fill_channel[s][l].data;
      end;
    end;
  end;
end;

-- EGRESS

procedure WriteSouth(item: WriteItem);
var r: RequestIndex;
var e: EvictionIndex;
var l: Line;
begin
  WriteInOrder(item);

  if item.writeback then
    e := item.eviction;
    l := evictions[e].line;
    if evictions[e].stage = EVICTION_FREE | !evictions[e].dirty | evictions[e].written then
      error "writeback of an eviction without a dirty line";
    end;
    cover "an eviction writes back dirty data" true;
    cover "an eviction writes back before its other answers" !Empty(evictions[e].waiting);
    assert evictions[e].data = NEWEST "eviction writes back stale data";
    Post(l, evictions[e].data);
    if EVICTION_WRITES_BACK_AT_ONCE then
      evictions[e].written := true;
      undefine evictions[e].data;
    else
      if evictions[e].stage != EVICTION_WRITEBACK then
        error "writeback of an eviction in an unexpected stage";
      end;
      undefine evictions[e];
      evictions[e].stage := EVICTION_FREE;
    end;
    return;
  end;

  r := item.request;
  l := requests[r].line;
  if requests[r].stage != REQUEST_EGRESS then
    error "fragment leaves egress in an unexpected stage";
  end;

  -- The bytes that a partial write leaves out come from the dirty line, or
  -- else stay as the controller holds them.
  if !requests[r].full then
    if requests[r].merged then
      cover "a partial write is merged with dirty data" true;
      assert requests[r].merge_data = NEWEST "merge uses stale dirty data";
    else
      assert MemoryLatest(l) = NEWEST "partial write lands on stale memory";
    end;
  end;
  NewVersion(l);
  Post(l, NEWEST);
  requests[r].stage := REQUEST_POSTED;
  requests[r].merged := false;
  undefine requests[r].merge_data;
  ack_channel[r] := true;
end;

procedure Egress(item: WriteItem);
begin
  egress[egress_count] := item;
  egress_count := egress_count + 1;
end;

-- OWED SNOOPS

procedure SendInvalidates(i: FragmentIndex);
var l: Line;
begin
  l := requests[fragments[i].request].line;
  if Empty(fragments[i].targets) then
    error "snoop without targets";
  end;
  for s: Socket do
    if fragments[i].targets[s] then
      if snoop_channel[s][i].valid then
        error "snoop channel slot busy";
      end;
      snoop_channel[s][i].valid := true;
      snoop_channel[s][i].line := l;
      snoop_channel[s][i].kind := INVALIDATE;
    end;
  end;
end;

procedure SendBackInvalidate(e: EvictionIndex);
var snoop: BackSnoop;
begin
  snoop.line := evictions[e].line;
  snoop.targets := evictions[e].waiting;
  snoop.eviction := e;
  PushSnoop(snoop);
end;

-- An owed snoop leaves as soon as nothing of its line is ahead. The snoop
-- unit's delay is left out, since a snoop may wait in its channel anyway.
procedure SendOwed();
begin
  for i: FragmentIndex do
    if fragments[i].valid & fragments[i].owed &
       !FollowsAny(fragments[i].follows) & !fragments[i].chained then
      fragments[i].owed := false;
      SendInvalidates(i);
    end;
  end;
  for e: EvictionIndex do
    if evictions[e].stage = EVICTION_SNOOPING & evictions[e].owed & !FollowsAny(evictions[e].follows) then
      evictions[e].owed := false;
      SendBackInvalidate(e);
    end;
  end;
end;

-- RESPONSE UNIT

-- A fragment is done once every target has answered and nothing of its line
-- is left ahead of it in the slice. An eviction is done once every target
-- has answered and the older evictions of its line have left.
function FragmentDone(i: FragmentIndex): boolean;
begin
  return fragments[i].valid & !fragments[i].owed & Empty(fragments[i].waiting) &
         !FollowsAny(fragments[i].follows) & !fragments[i].chained;
end;

function EvictionDone(e: EvictionIndex): boolean;
begin
  return evictions[e].stage = EVICTION_SNOOPING & !evictions[e].owed &
         Empty(evictions[e].waiting) & !FollowsAny(evictions[e].follows);
end;

procedure RetireFragment(i: FragmentIndex);
var r: RequestIndex;
begin
  r := fragments[i].request;
  requests[r].stage := REQUEST_EGRESS;
  Egress(FragmentItem(r));
  undefine fragments[i];
  fragments[i].valid := false;
  for j: FragmentIndex do
    if fragments[j].valid & fragments[j].chained then
      if fragments[j].predecessor = i then
        fragments[j].chained := false;
        undefine fragments[j].predecessor;
      end;
    end;
  end;
end;

-- A dirty eviction's result goes to egress, where the later writes of its
-- line queue behind it.
procedure RetireEviction(e: EvictionIndex);
begin
  if evictions[e].dirty then
    evictions[e].stage := EVICTION_WRITEBACK;
    Egress(EvictionItem(e));
  else
    RemoveOrder(EvictionItem(e));
    undefine evictions[e];
    evictions[e].stage := EVICTION_FREE;
  end;
  for i: FragmentIndex do
    if fragments[i].valid then
      fragments[i].follows[e] := false;
    end;
  end;
  for v: EvictionIndex do
    if evictions[v].stage != EVICTION_FREE then
      evictions[v].follows[e] := false;
    end;
  end;
end;

-- Results leave at once, each after those it follows. The result arbiter
-- grants no eviction while a fragment is done, so a fragment parked behind
-- an eviction leaves ahead of a later eviction of its line.
procedure RetireFinished();
var granted: boolean;
begin
  for pass := 0 to FRAGMENT_QUEUE_COUNT + EVICTION_COUNT - 1 do
    granted := false;
    for i: FragmentIndex do
      if FragmentDone(i) then
        RetireFragment(i);
        granted := true;
      end;
    end;
    if !granted then
      for e: EvictionIndex do
        if !granted & EvictionDone(e) then
          RetireEviction(e);
          granted := true;
        end;
      end;
    end;
  end;
  SendOwed();
end;

procedure TakeResponse(s: Socket; i: FragmentIndex; response: Response);
var r: RequestIndex;
var count: 0 .. SOCKET_COUNT;
begin
  if !fragments[i].valid then
    error "response to a free fragment queue entry";
  end;
  if !fragments[i].waiting[s] then
    error "response from a socket that owes none";
  end;
  r := fragments[i].request;
  if response.line != requests[r].line then
    error "response for another line";
  end;
  fragments[i].waiting[s] := false;

  -- Merge buffer
  if response.dirty then
    if requests[r].merged then
      error "second dirty response";
    end;
    count := 0;
    for t: Socket do
      if fragments[i].targets[t] then
        count := count + 1;
      end;
    end;
    assert count = 1 "dirty response to a snoop with several targets";
    requests[r].merged := DIRTY_DATA_MERGED;
    requests[r].merge_data := response.data;
  end;

  RetireFinished();
end;

procedure TakeBackResponse(s: Socket; e: EvictionIndex; response: Response);
begin
  if evictions[e].stage != EVICTION_SNOOPING then
    error "response to an idle eviction";
  end;
  if !evictions[e].waiting[s] then
    error "response from a socket that owes none";
  end;
  if response.line != evictions[e].line then
    error "response for another line";
  end;
  evictions[e].waiting[s] := false;
  if response.dirty then
    if evictions[e].dirty then
      error "second dirty response";
    end;
    evictions[e].dirty := true;
    evictions[e].data := response.data;
  end;

  RetireFinished();
end;

-- A response reaches the top in the step that sends it. Its delay is left
-- out because the block takes nothing from the answering socket before the
-- response (a new update of the line waits behind the live line). The top
-- takes a response, clean or dirty, only while a merge line is free, so a
-- socket answers only then.

ruleset s: Socket; i: FragmentIndex do
  rule "socket answers an invalidate"
    snoop_channel[s][i].valid & MergeLinesHeld() < MERGE_LINES
  ==>
  var l: Line;
  var response: Response;
  begin
    l := snoop_channel[s][i].line;
    if snoop_channel[s][i].kind != INVALIDATE then
      error "unexpected invalidate";
    end;
    response := Answer(s, l);
    GiveUp(s, l);
    TakeResponse(s, i, response);
    undefine snoop_channel[s][i];
    snoop_channel[s][i].valid := false;
  end;
end;

ruleset s: Socket; e: EvictionIndex do
  rule "socket answers a back-invalidate"
    back_snoop_channel[s][e].valid & MergeLinesHeld() < MERGE_LINES
  ==>
  var l: Line;
  var response: Response;
  begin
    l := back_snoop_channel[s][e].line;
    if back_snoop_channel[s][e].kind != BACK_INVALIDATE then
      error "unexpected back-invalidate";
    end;
    response := Answer(s, l);
    GiveUp(s, l);
    TakeBackResponse(s, e, response);
    undefine back_snoop_channel[s][e];
    back_snoop_channel[s][e].valid := false;
  end;
end;

-- OTHER LINE

-- The other line is there to evict the written line and to be evicted by it.
-- The sockets' copies of it are left out: its updates come from the tracker
-- at any time, and its holders answer back-invalidates clean.
ruleset s: Socket do
  rule "tracker offers an update of the other line"
    tracker_count < TRACKER_QUEUE_COUNT
  ==>
  begin
    OfferUpdate(OTHER_LINE, s, SHARED_FILL);
  end;
end;

-- MESH WRITES

function BeatHeld(): boolean;
begin
  return exists r: RequestIndex do requests[r].stage = REQUEST_HELD end;
end;

-- The update at the head of the read tracker's queue waits for a write of
-- its line.
function UpdateWaitsFor(l: Line): boolean;
begin
  return tracker_count > 0 & tracker_queue[0].line = l & LineLive(l);
end;

procedure IngressToSlice(r: RequestIndex);
var input: SliceInput;
begin
  requests[r].stage := REQUEST_IN_SLICE;
  undefine input;
  input.fragment := true;
  input.request := r;
  PushSlice(input);
end;

-- Software sends a noncoherent write only to a line that no socket holds or
-- is filling. Once an update has waited long enough, a beat of its line is
-- held in the ingress register, which stops the mesh port, and the update is
-- taken ahead of it. The beat then follows the update into the slice. The
-- model lets any beat be held while an update of its line waits.
ruleset l: Line; coherent: boolean; full: boolean; held: boolean do
  rule "mesh write"
    l = WRITTEN_LINE & request_count < REQUEST_COUNT & !BeatHeld() &
    (coherent | forall s: Socket do !Holds(s, l) & cache[s][l].fill = NO_FILL end) &
    (held & STARVED_UPDATE_HOLDS_BEATS & UpdateWaitsFor(l) | !held & slice_count < SLICE_QUEUE_COUNT)
  ==>
  var found: boolean;
  begin
    cover "a noncoherent write follows a coherent write of its line that has not gone south"
      !coherent & exists r: RequestIndex do
        RequestLive(r, l) & requests[r].coherent & requests[r].stage != REQUEST_HELD &
        requests[r].stage != REQUEST_POSTED & requests[r].stage != REQUEST_ACKED
      end;
    found := false;
    for r: RequestIndex do
      if !found & requests[r].stage = REQUEST_FREE then
        found := true;
        requests[r].stage := REQUEST_HELD;
        requests[r].line := l;
        requests[r].coherent := coherent;
        requests[r].full := full;
        requests[r].merged := false;
        completion[request_count] := r;
        if !held then
          IngressToSlice(r);
        end;
      end;
    end;
    request_count := request_count + 1;
  end;
end;

-- UPDATE ROUTER

-- The router takes an update only while the slice has an eviction entry for
-- it besides those of the fills already taken, and holds a clean drop the
-- same way. Without the ingress hold, an update that has waited long enough
-- would be taken beside the live writes of its line.
ruleset starving: boolean do
rule "update router takes an update"
  tracker_count > 0 & EvictionRoom() &
  slice_count + (BeatHeld() ? 2 : 1) <= SLICE_QUEUE_COUNT &
  (starving & !STARVED_UPDATE_HOLDS_BEATS &
     !(exists e: EvictionIndex do EvictionLive(e, tracker_queue[0].line) & evictions[e].registered end) |
   !starving & !(LIVE_LINE_HOLDS_UPDATES & LineLive(tracker_queue[0].line)))
==>
var update: Update;
var input: SliceInput;
var data: Version;
begin
  update := tracker_queue[0];
  for i := 0 to TRACKER_QUEUE_COUNT - 1 do
    if i + 1 < tracker_count then
      tracker_queue[i] := tracker_queue[i + 1];
    else
      undefine tracker_queue[i];
    end;
  end;
  tracker_count := tracker_count - 1;

  -- The transfer is the tracker's permission to read memory.
  if update.kind != CLEAN_DROP & update.line = WRITTEN_LINE then
    if fill_channel[update.socket][update.line].valid then
      error "second fill of one line to one socket";
    end;
    data := MemoryRead(update.line);
    assert data = NEWEST "the read tracker reads stale data";
    fill_channel[update.socket][update.line].valid := true;
    fill_channel[update.socket][update.line].kind := update.kind;
    if cache[update.socket][update.line].fill = FILL_WAITING then
      fill_channel[update.socket][update.line].data := data;
    end;
  end;

  cover "an update is taken while the top has not yet seen an eviction of its line"
    exists e: EvictionIndex do EvictionLive(e, update.line) & !evictions[e].registered end;
  cover "an update is taken between a write's transfer and its acknowledgement"
    exists r: RequestIndex do RequestLive(r, update.line) & requests[r].stage = REQUEST_POSTED end;
  cover "an update is taken ahead of a beat held at ingress"
    exists r: RequestIndex do RequestLive(r, update.line) & requests[r].stage = REQUEST_HELD end;

  undefine input;
  input.fragment := false;
  input.update := update;
  PushSlice(input);
  for r: RequestIndex do
    if requests[r].stage = REQUEST_HELD then
      IngressToSlice(r);
    end;
  end;
end;
end;

-- SLICE

-- A coherent hit snoops the holders, and a fragment of a line under
-- eviction, or behind an older fragment of its line, parks behind them. Both
-- take a fragment-queue entry. A hit with something of its line ahead clears
-- the filter entry at once but owes its snoop until nothing is left ahead.
procedure IssueFragment(r: RequestIndex);
var l: Line;
var w: 0 .. WAY_COUNT;
var hit: boolean;
var follows: EvictionSet;
var chained: boolean;
var predecessor: FragmentIndex;
var found: boolean;
begin
  l := requests[r].line;
  if requests[r].stage != REQUEST_IN_SLICE then
    error "fragment in an unexpected stage";
  end;
  PushOrder(FragmentItem(r));
  w := FindWay(l);
  hit := requests[r].coherent & w != WAY_COUNT;
  follows := Follows(r);
  chained := Chains(r);
  if chained then
    predecessor := YoungestFragment(l);
  end;
  if !hit & !FollowsAny(follows) & !chained then
    requests[r].stage := REQUEST_EGRESS;
    Egress(FragmentItem(r));
    return;
  end;
  cover "a fragment parks behind an eviction of its line" FollowsAny(follows);
  cover "a fragment follows an older fragment of its line" chained;
  cover "a hit owes its snoop behind an eviction" hit & FollowsAny(follows);
  cover "a hit owes its snoop behind an older fragment" hit & chained;

  found := false;
  for i: FragmentIndex do
    if !found & !fragments[i].valid then
      found := true;
      fragments[i].valid := true;
      fragments[i].request := r;
      fragments[i].follows := follows;
      fragments[i].chained := chained;
      if chained then
        fragments[i].predecessor := predecessor;
      end;
      for s: Socket do
        fragments[i].targets[s] := false;
      end;
      if hit then
        fragments[i].targets := filter[w].presence;
      end;
      fragments[i].waiting := fragments[i].targets;
      fragments[i].owed := hit & SNOOP_WAITS_FOR_LINE & (FollowsAny(follows) | chained);
      if hit & !fragments[i].owed then
        SendInvalidates(i);
      end;
    end;
  end;
  if !found then
    error "fragment queue overflow";
  end;
  if hit then
    InvalidateWay(w);
  end;
  requests[r].stage := REQUEST_SNOOPING;
end;

procedure IssueUpdate(update: Update);
var l: Line;
var s: Socket;
var w: 0 .. WAY_COUNT;
var v: Way;
var follows: EvictionSet;
var found: boolean;
begin
  l := update.line;
  s := update.socket;
  w := FindWay(l);

  -- Entry table
  if w != WAY_COUNT then
    switch update.kind
    case SHARED_FILL:
      filter[w].state := ENTRY_SHARED;
      filter[w].presence[s] := true;
    case OWNED_FILL:
      filter[w].state := ENTRY_OWNED;
      for t: Socket do
        filter[w].presence[t] := t = s;
      end;
    case CLEAN_DROP:
      filter[w].presence[s] := false;
    end;
    if Empty(filter[w].presence) then
      InvalidateWay(w);
    end;
    TouchWay(w);
    return;
  end;
  if update.kind = CLEAN_DROP then
    return;
  end;

  -- Allocation
  v := Victim();
  if filter[v].state != ENTRY_INVALID then
    follows := EvictionsOf(filter[v].line);
    cover "an eviction owes its back-invalidate" FollowsAny(follows);
    found := false;
    for e: EvictionIndex do
      if !found & evictions[e].stage = EVICTION_FREE then
        found := true;
        evictions[e].stage := EVICTION_SNOOPING;
        evictions[e].registered := false;
        evictions[e].line := filter[v].line;
        evictions[e].waiting := filter[v].presence;
        evictions[e].follows := follows;
        evictions[e].owed := SNOOP_WAITS_FOR_LINE & FollowsAny(follows);
        evictions[e].dirty := false;
        evictions[e].written := false;
        PushOrder(EvictionItem(e));
        if !evictions[e].owed then
          SendBackInvalidate(e);
        end;
      end;
    end;
    if !found then
      error "eviction buffer overflow";
    end;
    cover "the written line is evicted twice at once"
      filter[v].line = WRITTEN_LINE &
      forall e: EvictionIndex do evictions[e].stage != EVICTION_FREE & evictions[e].line = WRITTEN_LINE end;
  end;
  filter[v].line := l;
  for t: Socket do
    filter[v].presence[t] := t = s;
  end;
  if update.kind = OWNED_FILL then
    filter[v].state := ENTRY_OWNED;
  else
    filter[v].state := ENTRY_SHARED;
  end;
  TouchWay(v);
end;

rule "slice issues"
  HeadCanIssue()
==>
var input: SliceInput;
begin
  input := slice_queue[0];
  for i := 0 to SLICE_QUEUE_COUNT - 1 do
    if i + 1 < slice_count then
      slice_queue[i] := slice_queue[i + 1];
    else
      undefine slice_queue[i];
    end;
  end;
  slice_count := slice_count - 1;

  if input.fragment then
    IssueFragment(input.request);
  else
    IssueUpdate(input.update);
  end;
end;

-- SNOOP ARBITER

-- A snoop for a fragment goes west as the slice sends it, because its line
-- is live from ingress anyway. A back-invalidate makes its line live only
-- when the top sees it, so that hop is kept.
rule "top sends a back-invalidate west"
  snoop_port_count > 0
==>
var snoop: BackSnoop;
begin
  snoop := snoop_port[0];
  for i := 0 to EVICTION_COUNT - 1 do
    if i + 1 < snoop_port_count then
      snoop_port[i] := snoop_port[i + 1];
    else
      undefine snoop_port[i];
    end;
  end;
  snoop_port_count := snoop_port_count - 1;

  for s: Socket do
    if snoop.targets[s] then
      if back_snoop_channel[s][snoop.eviction].valid then
        error "snoop channel slot busy";
      end;
      back_snoop_channel[s][snoop.eviction].valid := true;
      back_snoop_channel[s][snoop.eviction].line := snoop.line;
      back_snoop_channel[s][snoop.eviction].kind := BACK_INVALIDATE;
    end;
  end;
  evictions[snoop.eviction].registered := true;
end;

-- EGRESS

-- With the writeback at once, an eviction's result only frees the eviction,
-- once its line has gone south, and needs no credit.
function EgressHeadReady(): boolean;
begin
  if egress_count = 0 then
    return false;
  elsif EVICTION_WRITES_BACK_AT_ONCE & egress[0].writeback then
    return evictions[egress[0].eviction].written;
  else
    return Credit();
  end;
end;

rule "egress writes south"
  EgressHeadReady()
==>
var item: WriteItem;
begin
  item := egress[0];
  for i := 0 to REQUEST_COUNT + EVICTION_COUNT - 1 do
    if i + 1 < egress_count then
      egress[i] := egress[i + 1];
    else
      undefine egress[i];
    end;
  end;
  egress_count := egress_count - 1;
  if EVICTION_WRITES_BACK_AT_ONCE & item.writeback then
    undefine evictions[item.eviction];
    evictions[item.eviction].stage := EVICTION_FREE;
  else
    WriteSouth(item);
  end;
end;

ruleset e: EvictionIndex do
  rule "egress writes an eviction's dirty line south"
    EVICTION_WRITES_BACK_AT_ONCE & evictions[e].stage != EVICTION_FREE & evictions[e].dirty &
    !evictions[e].written & Credit()
  ==>
  begin
    WriteSouth(EvictionItem(e));
  end;
end;

-- MEMORY CONTROLLER

rule "controller retires its oldest write"
  posted_count > 0
==>
begin
  memory[posted[0].line] := posted[0].data;
  for i := 0 to POSTED_COUNT - 1 do
    if i + 1 < posted_count then
      posted[i] := posted[i + 1];
    else
      undefine posted[i];
    end;
  end;
  posted_count := posted_count - 1;
end;

-- COMPLETION UNIT

-- The acknowledgement leaves the controller after any delay, so the line is
-- unprotected from the transfer to its arrival.
ruleset r: RequestIndex do
  rule "top takes an acknowledgement"
    ack_channel[r]
  ==>
  var head: RequestIndex;
  var l: Line;
  var data: Version;
  begin
    if requests[r].stage != REQUEST_POSTED then
      error "acknowledgement of a write not sent";
    end;
    requests[r].stage := REQUEST_ACKED;
    ack_channel[r] := false;

    -- Requests complete in arrival order.
    while request_count > 0 & requests[completion[0]].stage = REQUEST_ACKED do
      head := completion[0];
      l := requests[head].line;
      data := MemoryRead(l);
      assert DirtyCopy(l) | data = NEWEST "completed write not visible";
      undefine requests[head];
      requests[head].stage := REQUEST_FREE;
      for i := 0 to REQUEST_COUNT - 1 do
        if i + 1 < request_count then
          completion[i] := completion[i + 1];
        else
          undefine completion[i];
        end;
      end;
      request_count := request_count - 1;
    end;
  end;
end;

-- OWNERSHIP

invariant "an owner excludes every other holder"
  forall l: Line do forall s: Socket do forall t: Socket do
    (s != t & cache[s][l].copy = OWNED) -> cache[t][l].copy = INVALID
  end end end;

invariant "only an owner is dirty"
  forall l: Line do forall s: Socket do
    cache[s][l].dirty -> cache[s][l].copy = OWNED
  end end;

-- A holder, or a socket that a fill is on its way to, is in its line's entry,
-- or its update is still in the slice queue ahead of every later fragment,
-- or a snoop from the block is owed to it or on its way to it.
function Recorded(s: Socket; l: Line): boolean;
begin
  return (exists w: Way do
            filter[w].state != ENTRY_INVALID & filter[w].line = l & filter[w].presence[s] end)
       | (exists i: 0 .. SLICE_QUEUE_COUNT - 1 do
            i < slice_count & !slice_queue[i].fragment &
            slice_queue[i].update.line = l & slice_queue[i].update.socket = s &
            slice_queue[i].update.kind != CLEAN_DROP end)
       | (exists i: 0 .. EVICTION_COUNT - 1 do
            i < snoop_port_count & snoop_port[i].line = l & snoop_port[i].targets[s] end)
       | (exists i: FragmentIndex do
            snoop_channel[s][i].valid & snoop_channel[s][i].line = l end)
       | (exists i: FragmentIndex do
            fragments[i].valid & fragments[i].owed & fragments[i].targets[s] &
            requests[fragments[i].request].line = l end)
       | (exists e: EvictionIndex do
            evictions[e].stage = EVICTION_SNOOPING & evictions[e].owed & evictions[e].waiting[s] &
            evictions[e].line = l end)
       | (exists e: EvictionIndex do
            back_snoop_channel[s][e].valid & back_snoop_channel[s][e].line = l end);
end;

invariant "the filter misses no holder"
  forall l: Line do forall s: Socket do
    (Holds(s, l) | AboutToFill(s, l)) -> Recorded(s, l)
  end end;

invariant "entries are well formed"
  forall w: Way do
    filter[w].state != ENTRY_INVALID ->
      (!Empty(filter[w].presence) &
       (filter[w].state = ENTRY_OWNED ->
          forall s: Socket do forall t: Socket do
            (filter[w].presence[s] & filter[w].presence[t]) -> s = t
          end end))
  end;

invariant "one entry per line"
  forall v: Way do forall w: Way do
    (v != w & filter[v].state != ENTRY_INVALID & filter[w].state != ENTRY_INVALID) ->
      filter[v].line != filter[w].line
  end end;

-- DATA

invariant "a holder has the newest data"
  forall l: Line do forall s: Socket do
    Holds(s, l) -> cache[s][l].data = NEWEST
  end end;

invariant "two evictions of one line never both take dirty data"
  forall d: EvictionIndex do forall e: EvictionIndex do
    (d != e & evictions[d].stage != EVICTION_FREE & evictions[e].stage != EVICTION_FREE &
     evictions[d].line = evictions[e].line) -> !(evictions[d].dirty & evictions[e].dirty)
  end end;

function NewestKept(l: Line): boolean;
begin
  return MemoryLatest(l) = NEWEST
       | (exists s: Socket do
            cache[s][l].dirty & cache[s][l].data = NEWEST end)
       | (exists r: RequestIndex do
            RequestLive(r, l) & requests[r].merged & requests[r].merge_data = NEWEST end)
       | (exists e: EvictionIndex do
            EvictionLive(e, l) & evictions[e].dirty & !evictions[e].written & evictions[e].data = NEWEST end);
end;

invariant "memory and the dirty copies keep the newest data"
  forall l: Line do NewestKept(l) end;

-- COVERAGE

cover "an update waits behind a live line"
  tracker_count > 0 & LineLive(tracker_queue[0].line);

cover "a dirty answer holds the merge line while another entry awaits answers"
  MergeLinesHeld() = MERGE_LINES &
  (exists i: FragmentIndex do fragments[i].valid & !Empty(fragments[i].waiting) end |
   exists e: EvictionIndex do evictions[e].stage = EVICTION_SNOOPING & !Empty(evictions[e].waiting) end);

liveness "every write completes"
  request_count = 0;
