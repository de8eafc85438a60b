-- ----------------------------------------------------------------------------
-- context_protocol.m : context protocol messages of one slice
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================
const
  CONTEXTS          : 2;
  PAGES             : 3;
  PACKET_PAGES      : 2;
  COMMAND_DEPTH     : 1;
  RECORD_DEPTH      : 1;
  LOG_DEPTH         : 4;

  -- Setting a switch to false restores the earlier form of that rule, so
  -- that the counterexample it allowed can be replayed.
  ORDERED_COMMANDS  : true;
  WALK_AFTER_END    : true;
  RECORD_PER_TYPE   : true;
  BUILD_BEFORE_WALK : true;
  RECHECK_AT_START  : true;

  -- Packets are renamed so that a context's oldest live packet is number 0.
  -- GONE marks an expected record whose packet has already left.
  GONE              : PAGES;

-- ============================================================================
-- Types
-- ============================================================================
type
  Context     : scalarset(CONTEXTS);
  Page        : scalarset(PAGES);
  Sequence    : 0..GONE;
  PageCount   : 0..PAGES;
  Length      : 1..PACKET_PAGES;
  PageIndex   : 0..PACKET_PAGES-1;
  Action      : enum { RELEASE, DISCARD };
  NoticeType  : enum { FIRST, EXPIRED };

  Tag : record
    context  : Context;
    sequence : Sequence;
  end;

  LinkRecord : record
    tag   : Tag;
    index : PageIndex;
    last  : boolean;
    bad   : boolean;
    next  : Page;
  end;

  Descriptor : record
    head  : Page;
    tail  : Page;
    open  : boolean;
    armed : boolean;
  end;

  WriterState : enum { WRITER_IDLE, WRITING, OVERRUN };

  Writer : record
    state     : WriterState;
    context   : Context;
    sequence  : Sequence;
    length    : Length;
    written   : 0..PACKET_PAGES;
    first     : Page;
    page      : Page;
    last      : Page;
    discarded : boolean;
  end;

  WalkerState : enum { WALKER_IDLE, STARTING, WALKING, FINISHING, WAITING_END };

  Walker : record
    state    : WalkerState;
    context  : Context;
    action   : Action;
    cursor   : Page;
    stop     : Page;
    skipping : boolean;
  end;

  Command : record
    action  : Action;
    context : Context;
  end;

  Notice : record
    kind : NoticeType;
    tag  : Tag;
  end;

  -- messages to the descriptor owner from the scheduler and the walker
  StartMessage : record
    valid   : boolean;
    context : Context;
    action  : Action;
  end;

  FinishMessage : record
    valid   : boolean;
    context : Context;
    action  : Action;
    page    : Page;
  end;

  -- reference state
  LivePacket : record
    owed   : boolean;
    doomed : boolean;
  end;

  Fate : enum { NO_FATE, SEND, FREE };

-- ============================================================================
-- State
-- ============================================================================
var
  -- page store
  free        : array [Page] of boolean;
  reserved    : PageCount;
  link        : array [Page] of LinkRecord;

  -- context table
  table       : array [Context] of Descriptor;

  -- ingress and page writer
  writer      : Writer;

  -- command queue, flush scheduler and walker
  queue       : array [0..COMMAND_DEPTH-1] of Command;
  queueCount  : 0..COMMAND_DEPTH;
  pending     : array [Context] of array [Action] of boolean;
  walker      : Walker;

  -- notification generator
  recordBit   : array [Context] of array [NoticeType] of boolean;
  recordType  : array [Context] of NoticeType;
  fifo        : array [0..RECORD_DEPTH-1] of Notice;
  fifoCount   : 0..RECORD_DEPTH;

  -- messages to the descriptor owner
  startSlot   : StartMessage;
  finishSlot  : FinishMessage;

  -- reference state
  live        : array [Context] of array [0..PAGES-1] of LivePacket;
  liveCount   : array [Context] of PageCount;
  log         : array [Context] of array [0..LOG_DEPTH-1] of Action;
  logCount    : array [Context] of 0..LOG_DEPTH;
  running     : array [Context] of Action;
  expected    : array [Context] of array [NoticeType] of Sequence;
  egressOpen  : boolean;
  egressTag   : Tag;
  egressIndex : PageIndex;

-- ============================================================================
-- Functions
-- ============================================================================
function freeCount() : PageCount;
var count : PageCount;
begin
  count := 0;
  for p : Page do
    if free[p] then count := count + 1; end;
  end;
  return count;
end;

function other(action : Action) : Action;
begin
  if action = RELEASE then return DISCARD; end;
  return RELEASE;
end;

function walkerOn(c : Context) : boolean;
begin
  return walker.state != WALKER_IDLE & walker.context = c;
end;

function writing() : boolean;
begin
  return writer.state = WRITING | writer.state = OVERRUN;
end;

function openPage(p : Page) : boolean;
begin
  return writer.state = WRITING & writer.page = p;
end;

function recordPending(c : Context; kind : NoticeType) : boolean;
begin
  if RECORD_PER_TYPE then return recordBit[c][kind]; end;
  return recordBit[c][FIRST] & recordType[c] = kind;
end;

function anyRecordPending(c : Context) : boolean;
begin
  return recordBit[c][FIRST] | recordBit[c][EXPIRED];
end;

-- A record waits until the first page of the context's head packet is written.
function headReady(c : Context) : boolean;
begin
  if isundefined(table[c].head) then return true; end;
  if free[table[c].head] then return true; end;
  return !isundefined(link[table[c].head].last);
end;

function inChain(c : Context; target : Page) : boolean;
var p : Page;
begin
  -- start from the oldest page that context c still holds
  if walkerOn(c) & (walker.state = WALKING | walker.state = FINISHING) then
    p := walker.cursor;
  elsif walkerOn(c) & walker.state = WAITING_END then
    return false;
  elsif isundefined(table[c].head) then
    return false;
  else
    p := table[c].head;
  end;

  for step : 1..PAGES do
    if openPage(p) then return false; end;
    if p = target then return true; end;
    if isundefined(link[p].last) then return false; end;
    if isundefined(link[p].next) then return false; end;
    p := link[p].next;
  end;
  return false;
end;

function owners(target : Page) : 0..CONTEXTS+2;
var count : 0..CONTEXTS+2;
begin
  count := 0;
  if free[target] then count := count + 1; end;
  if openPage(target) then count := count + 1; end;
  for c : Context do
    if inChain(c, target) then count := count + 1; end;
  end;
  return count;
end;

function fateOf(c : Context) : Fate;
var action : Action;
begin
  if !isundefined(running[c]) then
    action := running[c];
  elsif logCount[c] > 0 then
    action := log[c][0];
  else
    return NO_FATE;
  end;
  if action = RELEASE then return SEND; end;
  return FREE;
end;

function quiescent() : boolean;
begin
  return writer.state = WRITER_IDLE & walker.state = WALKER_IDLE
       & queueCount = 0 & fifoCount = 0
       & !startSlot.valid & !finishSlot.valid
       & forall c : Context do
           !pending[c][RELEASE] & !pending[c][DISCARD]
           & !recordBit[c][FIRST] & !recordBit[c][EXPIRED]
           & logCount[c] = 0 & isundefined(running[c])
           & isundefined(expected[c][FIRST]) & isundefined(expected[c][EXPIRED])
         end;
end;

-- ============================================================================
-- Reference procedures
-- ============================================================================

-- Renames context c's packets after its oldest one leaves.
procedure retire(c : Context);
begin
  assert liveCount[c] > 0 "packet left a context that holds none";
  for i : 0..PAGES-2 do
    if i + 1 < liveCount[c] then
      live[c][i] := live[c][i + 1];
    end;
  end;
  undefine live[c][liveCount[c] - 1];
  liveCount[c] := liveCount[c] - 1;

  -- The walker may still hold the last page of the packet that left.
  for p : Page do
    if !isundefined(link[p].tag.context) then
      if link[p].tag.context = c then
        if link[p].tag.sequence = 0 then
          assert walker.cursor = p "page of a packet that left is still in use";
          undefine link[p].tag;
        else
          link[p].tag.sequence := link[p].tag.sequence - 1;
        end;
      end;
    end;
  end;
  if writing() then
    if writer.context = c then
      assert writer.sequence > 0 "packet left before its end of packet was recorded";
      writer.sequence := writer.sequence - 1;
    end;
  end;
  for kind : NoticeType do
    if !isundefined(expected[c][kind]) then
      if expected[c][kind] = 0 | expected[c][kind] = GONE then
        expected[c][kind] := GONE;
      else
        expected[c][kind] := expected[c][kind] - 1;
      end;
    end;
  end;
end;

-- A command or an expiry takes effect on context c. The first action in line
-- decides the fate of the packets it finds and of those admitted before it ends.
procedure accept(c : Context; action : Action);
begin
  if isundefined(running[c]) & logCount[c] = 0 then
    for i : 0..PAGES-1 do
      if i < liveCount[c] then
        if action = RELEASE then
          live[c][i].owed := true;
        else
          live[c][i].doomed := true;
        end;
      end;
    end;
  end;
  if logCount[c] = 0 then
    log[c][0] := action;
    logCount[c] := 1;
  elsif log[c][logCount[c] - 1] != action then
    assert logCount[c] < LOG_DEPTH "command log deeper than the model holds";
    log[c][logCount[c]] := action;
    logCount[c] := logCount[c] + 1;
  end;
end;

procedure expect(c : Context; kind : NoticeType);
begin
  assert isundefined(expected[c][kind]) "record lost under a newer one of its type";
  expected[c][kind] := 0;
end;

procedure send(c : Context; p : Page);
begin
  if link[p].index = 0 then
    assert !egressOpen "packet started inside another packet";
    assert link[p].tag.sequence = 0 "packet sent out of arrival order";
    assert !live[c][0].doomed "packet sent after a discard took it";
    assert live[c][0].owed "packet sent without a release";
    egressOpen  := true;
    egressTag   := link[p].tag;
    egressIndex := 0;
  else
    assert egressOpen "page sent outside its packet";
    assert egressTag.context = link[p].tag.context
         & egressTag.sequence = link[p].tag.sequence "page sent inside another packet";
    assert egressIndex + 1 = link[p].index "page of a packet skipped";
    egressIndex := link[p].index;
  end;
  if link[p].last then
    egressOpen := false;
    undefine egressTag;
    undefine egressIndex;
  end;
end;

procedure drop(c : Context; p : Page);
begin
  if link[p].index = 0 then
    assert link[p].tag.sequence = 0 "packet freed out of arrival order";
    assert !live[c][0].owed | link[p].bad "packet owed to a release was freed";
  end;
end;

procedure release(p : Page);
begin
  assert !free[p] "page freed twice";
  free[p] := true;
  undefine link[p];
end;

procedure empty(c : Context);
begin
  undefine table[c];
  table[c].open  := false;
  table[c].armed := false;
  undefine running[c];
  undefine walker;
  walker.state := WALKER_IDLE;
end;

-- ============================================================================
-- Ingress and page writer
-- ============================================================================
ruleset c : Context; length : Length; first : Page do
  rule "packet admitted"
    writer.state = WRITER_IDLE & free[first] & freeCount() - reserved >= length
  ==>
  begin
    assert !table[c].open "admission behind a packet that is still open";

    free[first]      := false;
    reserved         := reserved + length - 1;
    writer.state     := WRITING;
    writer.context   := c;
    writer.sequence  := liveCount[c];
    writer.length    := length;
    writer.written   := 0;
    writer.first     := first;
    writer.page      := first;
    writer.discarded := false;

    assert liveCount[c] < PAGES "more live packets than pages";
    live[c][liveCount[c]].owed   := fateOf(c) = SEND;
    live[c][liveCount[c]].doomed := fateOf(c) = FREE;
    liveCount[c] := liveCount[c] + 1;

    if isundefined(table[c].head) then
      table[c].head  := first;
      table[c].tail  := first;
      table[c].open  := true;
      table[c].armed := true;
      recordBit[c][FIRST] := true;
      if !RECORD_PER_TYPE then recordType[c] := FIRST; end;
      expect(c, FIRST);
    else
      link[table[c].tail].next := first;
      table[c].tail := first;
      table[c].open := true;
    end;
  end;
end;

ruleset next : Page do
  rule "page closes, packet goes on"
    writer.state = WRITING & writer.written + 1 < writer.length & free[next]
  ==>
  var p : Page;
  begin
    p := writer.page;
    if writer.discarded then
      free[p] := true;
    else
      link[p].tag.context  := writer.context;
      link[p].tag.sequence := writer.sequence;
      link[p].index        := writer.written;
      link[p].last         := false;
      link[p].bad          := false;
      link[p].next         := next;
    end;
    free[next]     := false;
    reserved       := reserved - 1;
    writer.written := writer.written + 1;
    writer.page    := next;
  end;
end;

-- End of packet is recorded with the final malformed flag.
procedure endPacket(p : Page; bad : boolean);
var c : Context;
begin
  c := writer.context;
  if writer.discarded then
    assert writer.sequence = 0 "packet freed out of arrival order";
    assert !live[c][0].owed "packet owed to a release was freed";
    undefine writer;
    writer.state := WRITER_IDLE;
    retire(c);
  else
    assert table[c].open & table[c].tail = writer.first
      "end of packet for a packet the context does not hold";
    assert !(bad & egressOpen & egressTag.context = c
             & egressTag.sequence = writer.sequence) "malformed packet partly sent";
    if !isundefined(link[writer.first].last) then
      link[writer.first].bad := bad;
    end;
    table[c].tail := p;
    table[c].open := false;
    undefine writer;
    writer.state := WRITER_IDLE;
  end;
end;

-- An early end leaves part of the reservation unused. A late end fills the
-- reservation and the beats after it are dropped.
ruleset early : boolean; late : boolean do
  rule "page closes, packet ends"
    writer.state = WRITING & !(early & late)
    & (early -> writer.written + 1 < writer.length)
    & (late -> writer.written + 1 = writer.length)
  ==>
  var p : Page;
  begin
    p := writer.page;
    if writer.discarded then
      free[p] := true;
    else
      link[p].tag.context  := writer.context;
      link[p].tag.sequence := writer.sequence;
      link[p].index        := writer.written;
      link[p].last         := true;
      link[p].bad          := false;
    end;
    reserved := reserved - (writer.length - writer.written - 1);
    writer.written := writer.written + 1;
    undefine writer.page;

    if late then
      writer.state := OVERRUN;
      writer.last  := p;
    else
      endPacket(p, early);
    end;
  end;
end;

rule "dropped beats end"
  writer.state = OVERRUN
==>
begin
  endPacket(writer.last, true);
end;

-- ============================================================================
-- Command port and queue
-- ============================================================================
ruleset c : Context; action : Action do
  rule "command arrives"
    queueCount < COMMAND_DEPTH
  ==>
  begin
    queue[queueCount].action  := action;
    queue[queueCount].context := c;
    queueCount := queueCount + 1;
  end;
end;

rule "command leaves queue"
  queueCount > 0
  & (ORDERED_COMMANDS ->
       !pending[queue[0].context][other(queue[0].action)]
       & !(walkerOn(queue[0].context) & walker.action = other(queue[0].action)))
==>
var command : Command;
begin
  command := queue[0];
  for i : 0..COMMAND_DEPTH-1 do
    if i + 1 < queueCount then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queueCount - 1];
  queueCount := queueCount - 1;

  accept(command.context, command.action);
  pending[command.context][command.action] := true;
end;

-- ============================================================================
-- Flush scheduler and page walker
-- ============================================================================
ruleset c : Context; action : Action do
  rule "scheduler starts action"
    pending[c][action] & walker.state = WALKER_IDLE & !startSlot.valid
    & (BUILD_BEFORE_WALK -> !anyRecordPending(c))
  ==>
  begin
    assert logCount[c] > 0 "action started with no command for it";
    assert log[c][0] = action "commands to one context took effect out of order";
    for i : 0..LOG_DEPTH-2 do
      if i + 1 < logCount[c] then
        log[c][i] := log[c][i + 1];
      end;
    end;
    undefine log[c][logCount[c] - 1];
    logCount[c] := logCount[c] - 1;
    running[c]  := action;

    pending[c][action] := false;
    walker.state      := STARTING;
    walker.context    := c;
    walker.action     := action;
    startSlot.valid   := true;
    startSlot.context := c;
    startSlot.action  := action;
  end;
end;

rule "walker reads page"
  walker.state = WALKING
  & (WALK_AFTER_END -> !(writing() & writer.first = walker.cursor))
  & (!WALK_AFTER_END -> !(openPage(walker.cursor) & walker.action = RELEASE))
==>
var c : Context;
    p : Page;
begin
  c := walker.context;
  p := walker.cursor;

  if openPage(p) then
    -- Discard meets the open page and leaves the rest to the writer.
    writer.discarded := true;
    walker.state := WAITING_END;
    undefine walker.cursor;
    undefine walker.stop;
    undefine walker.skipping;
  else
    if isundefined(link[p].last) then error "walker read an unwritten link record"; end;
    assert link[p].tag.context = c "walker reached a page of another context";

    if link[p].index = 0 then
      walker.skipping := walker.action = DISCARD | link[p].bad;
    end;
    if walker.skipping then
      drop(c, p);
    else
      send(c, p);
    end;
    if link[p].last then
      retire(c);
    end;

    if p = walker.stop then
      walker.state       := FINISHING;
      finishSlot.valid   := true;
      finishSlot.context := c;
      finishSlot.action  := walker.action;
      finishSlot.page    := p;
    else
      if isundefined(link[p].next) then error "walker found a broken chain"; end;
      walker.cursor := link[p].next;
      release(p);
    end;
  end;
end;

rule "discarded packet ends"
  walker.state = WAITING_END & !finishSlot.valid
  & !(writing() & writer.discarded)
==>
begin
  walker.state       := FINISHING;
  finishSlot.valid   := true;
  finishSlot.context := walker.context;
  finishSlot.action  := walker.action;
  undefine finishSlot.page;
end;

-- ============================================================================
-- Descriptor owner
-- ============================================================================
rule "action starts"
  startSlot.valid
==>
var c      : Context;
    action : Action;
begin
  c      := startSlot.context;
  action := startSlot.action;
  undefine startSlot;
  startSlot.valid := false;
  assert walker.state = STARTING & walker.context = c & walker.action = action
    "start for a walk not requested";

  if BUILD_BEFORE_WALK & RECHECK_AT_START & anyRecordPending(c) then
    -- An admission ahead of the start set a record after the scheduler
    -- looked, so the action goes back to its pending bit.
    undefine walker;
    walker.state := WALKER_IDLE;
    undefine running[c];
    pending[c][action] := true;
    if logCount[c] = 0 | log[c][0] != action then
      assert logCount[c] < LOG_DEPTH "command log deeper than the model holds";
      for i : 0..LOG_DEPTH-2 do
        if LOG_DEPTH - 2 - i < logCount[c] then
          log[c][LOG_DEPTH - 1 - i] := log[c][LOG_DEPTH - 2 - i];
        end;
      end;
      log[c][0] := action;
      logCount[c] := logCount[c] + 1;
    end;
  elsif isundefined(table[c].head) then
    -- empty context, counted and ignored
    empty(c);
  else
    walker.state  := WALKING;
    walker.cursor := table[c].head;
    walker.stop   := table[c].tail;
  end;
end;

rule "walk finishes"
  finishSlot.valid
==>
var c : Context;
    p : Page;
begin
  c := finishSlot.context;
  p := finishSlot.page;
  assert walker.state = FINISHING & walker.context = c & walker.action = finishSlot.action
    "finish for a walk not running";
  undefine finishSlot;
  finishSlot.valid := false;

  if isundefined(p) then
    empty(c);
  elsif table[c].tail = p & !table[c].open then
    release(p);
    empty(c);
  else
    if isundefined(link[p].next) then error "walk goes on from a page without a link"; end;
    walker.state  := WALKING;
    walker.cursor := link[p].next;
    walker.stop   := table[c].tail;
    release(p);
  end;
end;

-- A slot scan finds the context armed. The wheel itself is not modelled.
ruleset c : Context do
  rule "expiry"
    table[c].armed
  ==>
  begin
    table[c].armed := false;
    if ORDERED_COMMANDS
       & (pending[c][RELEASE] | pending[c][DISCARD] | walkerOn(c)) then
      -- the context is already being released or discarded
    else
      pending[c][DISCARD] := true;
      recordBit[c][EXPIRED] := true;
      if !RECORD_PER_TYPE then
        recordBit[c][FIRST] := true;
        recordType[c] := EXPIRED;
      end;
      expect(c, EXPIRED);
      accept(c, DISCARD);
    end;
  end;
end;

-- ============================================================================
-- Notification generator
-- ============================================================================
ruleset c : Context; kind : NoticeType do
  rule "record built"
    recordPending(c, kind) & fifoCount < RECORD_DEPTH & headReady(c)
  ==>
  var tag : Tag;
  begin
    undefine tag;
    if !isundefined(table[c].head) then
      if !isundefined(link[table[c].head].last) then
        tag := link[table[c].head].tag;
      end;
    end;
    assert !isundefined(tag.context) "record built for a context with no packet";
    assert tag.context = c & tag.sequence = expected[c][kind]
      "record built with another packet's fields";
    undefine expected[c][kind];

    if RECORD_PER_TYPE then
      recordBit[c][kind] := false;
    else
      recordBit[c][FIRST] := false;
      recordBit[c][EXPIRED] := false;
      undefine recordType[c];
    end;
    fifo[fifoCount].kind := kind;
    fifo[fifoCount].tag  := tag;
    fifoCount := fifoCount + 1;
  end;
end;

rule "record sent"
  fifoCount > 0
==>
begin
  for i : 0..RECORD_DEPTH-1 do
    if i + 1 < fifoCount then
      fifo[i] := fifo[i + 1];
    end;
  end;
  undefine fifo[fifoCount - 1];
  fifoCount := fifoCount - 1;
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate "reset"
begin
  undefine link;
  undefine table;
  undefine writer;
  undefine queue;
  undefine walker;
  undefine recordType;
  undefine fifo;
  undefine startSlot;
  undefine finishSlot;
  undefine live;
  undefine log;
  undefine running;
  undefine expected;
  undefine egressTag;
  undefine egressIndex;

  for p : Page do free[p] := true; end;
  reserved := 0;
  for c : Context do
    table[c].open  := false;
    table[c].armed := false;
    for action : Action do pending[c][action] := false; end;
    for kind : NoticeType do recordBit[c][kind] := false; end;
    liveCount[c] := 0;
    logCount[c]  := 0;
  end;
  writer.state     := WRITER_IDLE;
  walker.state     := WALKER_IDLE;
  queueCount       := 0;
  fifoCount        := 0;
  startSlot.valid  := false;
  finishSlot.valid := false;
  egressOpen       := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "every page has exactly one owner"
  forall p : Page do owners(p) = 1 end;

invariant "no notification lost"
  forall c : Context do
    forall kind : NoticeType do
      !isundefined(expected[c][kind]) -> recordPending(c, kind)
    end
  end;

invariant "no packet left half sent"
  egressOpen -> walker.state = WALKING | walker.state = FINISHING;

liveness "slice drains"
  quiescent() & forall c : Context do isundefined(table[c].head) end;
