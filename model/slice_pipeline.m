-- ----------------------------------------------------------------------------
-- slice_pipeline.m : slice descriptor pipeline and walker, cycle by cycle
-- ----------------------------------------------------------------------------

-- ============================================================================
-- Sizes and rule switches
-- ============================================================================
const
  CONTEXTS           : 2;
  PAGES              : 3;
  BANKS              : 2;
  BANK_PAGES         : 2;
  PACKET_LIMIT       : 2;
  COUNT_MAX          : 6;
  PACKET_BUDGET      : 4;
  COMMAND_BUDGET     : 2;
  LOG_DEPTH          : 2;

  -- Setting a switch to false restores the earlier form of that rule, so
  -- that the counterexample it allowed can be replayed.
  WRITE_IN_S3        : true;
  NET_PROGRESS       : true;
  HOLD_LAST_PAGE     : true;
  STOP_AT_OPEN_PAGE  : true;
  WALK_AFTER_END     : true;
  SINGLE_PAGE_START  : true;
  ORDERED_COMMANDS   : true;
  BUILD_BEFORE_WALK  : true;

  -- Packets are renamed so that a context's oldest live packet is number 0.
  GONE               : PAGES;

-- ============================================================================
-- Types
-- ============================================================================
type
  Context     : 0..CONTEXTS-1;
  Page        : 0..PAGES-1;
  Bank        : 0..BANKS-1;
  Sequence    : 0..GONE;
  PageCount   : 0..PAGES;
  Count       : 0..COUNT_MAX;
  Length      : 1..2;
  Action      : enum { RELEASE, DISCARD };
  OpKind      : enum { ADMIT, FINISH_PACKET, START, FINISH_WALK };
  BeatKind    : enum { NO_BEAT, SHORT_PACKET, LONG_PACKET, END_BEAT };
  CommandKind : enum { NO_COMMAND, RELEASE_COMMAND, DISCARD_COMMAND };

  Tag : record
    context  : Context;
    sequence : Sequence;
  end;

  LinkRecord : record
    tag   : Tag;
    first : boolean;
    last  : boolean;
    next  : Page;
  end;

  Descriptor : record
    head  : Page;
    tail  : Page;
    open  : boolean;
    count : Count;
  end;

  Operation : record
    valid   : boolean;
    kind    : OpKind;
    context : Context;
    action  : Action;
    length  : Length;
    ended   : boolean;
    desc    : Descriptor;
  end;

  WriteRegister : record
    valid   : boolean;
    context : Context;
    desc    : Descriptor;
  end;

  FreeList : record
    pages : array [0..BANK_PAGES-1] of Page;
    count : 0..BANK_PAGES;
  end;

  Writer : record
    busy     : boolean;
    dropping : boolean;
    context  : Context;
    sequence : Sequence;
    first    : Page;
    page     : Page;
  end;

  WalkerState : enum { WALKER_IDLE, STARTING, WALKING, FINISH_REQUEST, FINISHING };

  Walker : record
    state    : WalkerState;
    context  : Context;
    action   : Action;
    cursor   : Page;
    stop     : Page;
    detached : boolean;
  end;

  Progress : record
    valid   : boolean;
    context : Context;
    page    : Page;
    sent    : Count;
  end;

  Command : record
    valid   : boolean;
    action  : Action;
    context : Context;
  end;

  LivePacket : record
    owed   : boolean;
    doomed : boolean;
  end;

  Fate : enum { NO_FATE, SEND, FREE };

-- ============================================================================
-- State
-- ============================================================================
var
  -- page store and free lists
  link       : array [Page] of LinkRecord;
  freeList   : array [Bank] of FreeList;
  reserved   : PageCount;

  -- context table and descriptor pipeline
  table      : array [Context] of Descriptor;
  s1         : Operation;
  s2         : Operation;
  s3         : Operation;
  writeData  : WriteRegister;

  -- ingress and page writer
  ingressOpen    : boolean;
  ingressContext : Context;
  writer         : Writer;

  -- commands, scheduler and walker
  command    : Command;
  pending    : array [Context] of array [Action] of boolean;
  walker     : Walker;
  progress   : Progress;

  -- notification generator, first-packet records only
  recordBit  : array [Context] of boolean;

  -- traffic still to come
  packetsLeft  : 0..PACKET_BUDGET;
  commandsLeft : 0..COMMAND_BUDGET;
  lastStart    : Context;

  -- reference state
  live        : array [Context] of array [0..PAGES-1] of LivePacket;
  liveCount   : array [Context] of PageCount;
  log         : array [Context] of array [0..LOG_DEPTH-1] of Action;
  logCount    : array [Context] of 0..LOG_DEPTH;
  running     : array [Context] of Action;
  expected    : array [Context] of Sequence;
  egressOpen  : boolean;
  egressTag   : Tag;

-- ============================================================================
-- Functions
-- ============================================================================
function bankOf(p : Page) : Bank;
begin
  return p / BANK_PAGES;
end;

function freeTotal() : PageCount;
var count : PageCount;
begin
  count := 0;
  for b : Bank do
    count := count + freeList[b].count;
  end;
  return count;
end;

function isFree(p : Page) : boolean;
begin
  for b : Bank do
    for i : 0..BANK_PAGES-1 do
      if i < freeList[b].count then
        if freeList[b].pages[i] = p then return true; end;
      end;
    end;
  end;
  return false;
end;

function empty(d : Descriptor) : boolean;
begin
  return isundefined(d.head);
end;

function samePage(a : Page; b : Page) : boolean;
begin
  if isundefined(a) | isundefined(b) then
    return isundefined(a) & isundefined(b);
  end;
  return a = b;
end;

function sameDescriptor(a : Descriptor; b : Descriptor) : boolean;
begin
  if empty(a) | empty(b) then
    return empty(a) & empty(b);
  end;
  return a.head = b.head & samePage(a.tail, b.tail)
       & a.open = b.open & a.count = b.count;
end;

-- value of the newest committed write for context c
function newest(c : Context) : Descriptor;
begin
  if !WRITE_IN_S3 & writeData.valid then
    if writeData.context = c then return writeData.desc; end;
  end;
  return table[c];
end;

function walkerOn(c : Context) : boolean;
begin
  return walker.state != WALKER_IDLE & walker.context = c;
end;

function startInFlight() : boolean;
begin
  return (s1.valid & s1.kind = START) | (s2.valid & s2.kind = START)
       | (s3.valid & s3.kind = START);
end;

function other(action : Action) : Action;
begin
  if action = RELEASE then return DISCARD; end;
  return RELEASE;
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

function headReady(c : Context) : boolean;
var d : Descriptor;
begin
  d := newest(c);
  if empty(d) then return true; end;
  if isFree(d.head) then return true; end;
  return !isundefined(link[d.head].last);
end;

function openPage(p : Page) : boolean;
begin
  return writer.busy & writer.page = p;
end;

function inChain(c : Context; target : Page) : boolean;
var p : Page;
    d : Descriptor;
begin
  d := newest(c);
  -- start from the oldest page that context c still holds
  if walkerOn(c)
     & (walker.state = WALKING | walker.state = FINISH_REQUEST | walker.state = FINISHING)
     & !walker.detached then
    if isundefined(walker.cursor) then return false; end;
    p := walker.cursor;
  elsif empty(d) then
    return false;
  else
    p := d.head;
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

function owners(target : Page) : 0..CONTEXTS+3;
var count : 0..CONTEXTS+3;
begin
  count := 0;
  if isFree(target) then count := count + 1; end;
  if openPage(target) then count := count + 1; end;
  if walker.state = WALKING & walker.detached then
    if walker.cursor = target then count := count + 1; end;
  end;
  for c : Context do
    if inChain(c, target) then count := count + 1; end;
  end;
  return count;
end;

function quiescent() : boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !writer.busy & !ingressOpen
       & walker.state = WALKER_IDLE & !command.valid & !egressOpen
       & forall c : Context do
           !pending[c][RELEASE] & !pending[c][DISCARD] & !recordBit[c]
           & logCount[c] = 0 & isundefined(running[c])
           & isundefined(expected[c])
         end;
end;

-- ============================================================================
-- Reference procedures
-- ============================================================================

-- Renames context c's packets after its oldest one leaves.
procedure retire(c : Context; held : Page);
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
          assert p = held "page of a packet that left is still in use";
          undefine link[p].tag;
        else
          link[p].tag.sequence := link[p].tag.sequence - 1;
        end;
      end;
    end;
  end;
  if writer.busy then
    if writer.context = c then
      assert writer.sequence > 0 "packet left before its end of packet was recorded";
      writer.sequence := writer.sequence - 1;
    end;
  end;
  if !isundefined(expected[c]) then
    if expected[c] = 0 | expected[c] = GONE then
      expected[c] := GONE;
    else
      expected[c] := expected[c] - 1;
    end;
  end;
end;

-- A command takes effect on context c.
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

procedure send(c : Context; p : Page);
begin
  if link[p].first then
    assert !egressOpen "packet started inside another packet";
    assert link[p].tag.sequence = 0 "packet sent out of arrival order";
    assert !live[c][0].doomed "packet sent after a discard took it";
    assert live[c][0].owed "packet sent without a release";
    egressOpen := true;
    egressTag  := link[p].tag;
  else
    assert egressOpen "page sent outside its packet";
    assert egressTag.context = link[p].tag.context
         & egressTag.sequence = link[p].tag.sequence "page sent inside another packet";
  end;
  if link[p].last then
    egressOpen := false;
    undefine egressTag;
  end;
end;

procedure drop(c : Context; p : Page);
begin
  if link[p].first then
    assert link[p].tag.sequence = 0 "packet freed out of arrival order";
    assert !live[c][0].owed "packet owed to a release was freed";
  end;
end;

-- ============================================================================
-- Page procedures
-- ============================================================================
procedure pushFree(p : Page);
var b : Bank;
begin
  assert !isFree(p) "page freed twice";
  b := bankOf(p);
  assert freeList[b].count < BANK_PAGES "free list overflow";
  freeList[b].pages[freeList[b].count] := p;
  freeList[b].count := freeList[b].count + 1;
  undefine link[p];
end;

-- Takes a page from the bank other than avoid when that bank has one.
procedure popFree(avoid : Bank; var p : Page);
var b : Bank;
begin
  b := (avoid + 1) % BANKS;
  if freeList[b].count = 0 then b := avoid; end;
  assert freeList[b].count > 0 "no free page behind a reservation";
  p := freeList[b].pages[0];
  for i : 0..BANK_PAGES-2 do
    if i + 1 < freeList[b].count then
      freeList[b].pages[i] := freeList[b].pages[i + 1];
    end;
  end;
  undefine freeList[b].pages[freeList[b].count - 1];
  freeList[b].count := freeList[b].count - 1;
end;

procedure writeRecord(p : Page; first : boolean; last : boolean);
begin
  link[p].tag.context  := writer.context;
  link[p].tag.sequence := writer.sequence;
  link[p].first        := first;
  link[p].last         := last;
  undefine link[p].next;
end;

procedure clearOp(var op : Operation);
begin
  undefine op;
  op.valid := false;
end;

-- ============================================================================
-- Clock cycle
-- ============================================================================
ruleset beat : BeatKind; beatContext : Context;
        order : CommandKind; orderContext : Context do
rule "cycle"
  ((beat = NO_BEAT | beat = END_BEAT) -> beatContext = 0)
  & (order = NO_COMMAND -> orderContext = 0)
  & ((beat = SHORT_PACKET | beat = LONG_PACKET) -> !ingressOpen & packetsLeft > 0)
  & (beat = END_BEAT -> ingressOpen)
  & (order != NO_COMMAND -> !command.valid & commandsLeft > 0)
==>
var c          : Context;
    p          : Page;
    d          : Descriptor;
    result     : Descriptor;
    read       : Descriptor;
    prior      : Progress;
    freed      : Page;
    net        : Count;
    op         : Operation;
    finishing  : boolean;
    built      : boolean;
    pick       : Context;
    liveBefore : array [Context] of PageCount;
begin
  undefine freed;
  undefine result;
  undefine read;
  prior      := progress;
  liveBefore := liveCount;

  -- record builder
  built := false;
  for x : Context do
    if !built & recordBit[x] & headReady(x) then
      built := true;
      c := x;
    end;
  end;
  if built then
    d := newest(c);
    if empty(d) then error "record built for a context with no packet"; end;
    if isundefined(link[d.head].last) then error "record built from a free page"; end;
    assert link[d.head].tag.context = c & link[d.head].tag.sequence = expected[c]
      "record built with another packet's fields";
    undefine expected[c];
    recordBit[c] := false;
  end;

  -- walker, one page a cycle
  if walker.state = WALKING then
    c := walker.context;
    p := walker.cursor;
    if WALK_AFTER_END & writer.busy & writer.first = p then
      -- end of packet not yet recorded
    elsif STOP_AT_OPEN_PAGE & openPage(p) then
      -- writer's open page
    else
      if isundefined(link[p].last) then error "walker read a link record not yet written"; end;
      assert link[p].tag.context = c "walker reached a page of another context";
      if walker.action = RELEASE then
        send(c, p);
      else
        drop(c, p);
      end;
      if link[p].last then
        retire(c, p);
        if !walker.detached then
          progress.sent := progress.sent + 1;
        end;
      end;

      if walker.detached then
        freed := p;
        undefine walker;
        walker.state := WALKER_IDLE;
      elsif p = walker.stop then
        progress.page := p;
        walker.state  := FINISH_REQUEST;
        if !HOLD_LAST_PAGE then
          freed := p;
        end;
      else
        if isundefined(link[p].next) then error "walker found a broken chain"; end;
        walker.cursor := link[p].next;
        progress.page := p;
        freed := p;
      end;
    end;
  end;

  -- S3 check and update
  if s3.valid then
    c := s3.context;
    d := s3.desc;
    assert sameDescriptor(d, newest(c)) "operation used a stale descriptor";
    result := d;

    switch s3.kind
    case ADMIT:
      assert !d.open "admission behind a packet that is still open";
      assert !writer.busy & !writer.dropping "first beat while the writer holds a packet";
      net := d.count;
      if NET_PROGRESS & prior.valid then
        if prior.context = c then
          assert prior.sent <= d.count "progress ahead of the descriptor";
          net := d.count - prior.sent;
        end;
      end;

      if net >= PACKET_LIMIT then
        assert liveBefore[c] >= PACKET_LIMIT
          "arrival dropped at the limit while the context holds fewer packets";
        writer.dropping := !s3.ended;
      elsif freeTotal() - reserved < s3.length then
        writer.dropping := !s3.ended;
      else
        assert liveCount[c] < PAGES "more live packets than pages";
        if empty(d) then
          popFree(0, p);
        else
          popFree(bankOf(d.tail), p);
        end;
        reserved := reserved + s3.length - 1;

        writer.context  := c;
        writer.sequence := liveCount[c];
        live[c][liveCount[c]].owed   := fateOf(c) = SEND;
        live[c][liveCount[c]].doomed := fateOf(c) = FREE;
        liveCount[c] := liveCount[c] + 1;

        if s3.ended then
          writeRecord(p, true, true);
          undefine writer;
          writer.busy := false;
          writer.dropping := false;
        else
          writer.busy  := true;
          writer.first := p;
          writer.page  := p;
        end;

        if empty(d) then
          result.head  := p;
          result.count := 1;
          recordBit[c] := true;
          assert isundefined(expected[c]) "record lost under a newer one";
          expected[c]  := 0;
        else
          if isFree(d.tail) then error "packet linked to a page that is free"; end;
          link[d.tail].next := p;
          assert d.count < COUNT_MAX "packet count overflow";
          result.count := d.count + 1;
        end;
        result.tail := p;
        result.open := !s3.ended;
      end;

    case FINISH_PACKET:
      if writer.dropping then
        writer.dropping := false;
      else
        assert writer.busy & writer.context = c "end of packet without a packet";
        assert d.open & d.tail = writer.first "end of packet for a packet the context does not hold";
        popFree(bankOf(writer.page), p);
        reserved := reserved - 1;
        writeRecord(writer.page, true, false);
        link[writer.page].next := p;
        writeRecord(p, false, true);
        undefine writer;
        writer.busy := false;
        writer.dropping := false;
        result.tail := p;
        result.open := false;
      end;

    case START:
      assert walker.state = STARTING & walker.context = c & walker.action = s3.action
        "start for a walk not requested";
      if BUILD_BEFORE_WALK & recordBit[c] then
        -- An admission ahead set a record after the scheduler looked.
        undefine walker;
        walker.state := WALKER_IDLE;
        pending[c][s3.action] := true;
        undefine running[c];
        if logCount[c] = 0 then
          log[c][0] := s3.action;
          logCount[c] := 1;
        elsif log[c][0] != s3.action then
          assert logCount[c] < LOG_DEPTH "command log deeper than the model holds";
          log[c][1] := log[c][0];
          log[c][0] := s3.action;
          logCount[c] := 2;
        end;
      elsif empty(d) then
        -- empty context, counted and ignored
        undefine walker;
        walker.state := WALKER_IDLE;
        undefine running[c];
      elsif SINGLE_PAGE_START & s3.action = RELEASE & d.head = d.tail & !d.open then
        -- one complete page empties the context at once
        walker.state    := WALKING;
        walker.cursor   := d.head;
        walker.detached := true;
        undefine walker.stop;
        undefine result;
        result.open  := false;
        result.count := 0;
        undefine running[c];
      else
        walker.state    := WALKING;
        walker.cursor   := d.head;
        walker.stop     := d.tail;
        walker.detached := false;
        progress.valid   := true;
        progress.context := c;
        progress.sent    := 0;
        undefine progress.page;
      end;

    case FINISH_WALK:
      assert walker.state = FINISHING & walker.context = c "finish for a walk not running";
      assert prior.valid & prior.context = c "finish without progress";
      assert prior.sent <= d.count "progress ahead of the descriptor";
      finishing := d.tail = prior.page & !d.open;
      if !HOLD_LAST_PAGE & d.count = prior.sent then
        finishing := true;
      end;

      assert isundefined(freed) "two pages returned in one cycle";
      if finishing then
        if HOLD_LAST_PAGE then
          freed := prior.page;
        end;
        undefine result;
        result.open  := false;
        result.count := 0;
        undefine walker;
        walker.state := WALKER_IDLE;
        undefine progress;
        progress.valid := false;
        undefine running[c];
      else
        -- packets arrived behind the walk, which goes on from the link
        if isFree(prior.page) then error "walk goes on from a page that is free"; end;
        if isundefined(link[prior.page].next) then error "walk goes on from a page without a link"; end;
        result.count := d.count - prior.sent;
        walker.state  := WALKING;
        walker.cursor := link[prior.page].next;
        walker.stop   := d.tail;
        progress.sent := 0;
        freed := prior.page;
      end;
    end;
  end;

  -- S2 forwarding
  -- The operation one behind takes the S3 result and the one two behind takes
  -- the write register. The one three behind has read the macro after the write.
  if s2.valid then
    if s3.valid & s3.context = s2.context then
      s2.desc := result;
    elsif writeData.valid & writeData.context = s2.context then
      s2.desc := writeData.desc;
    end;
  end;

  -- S1 read before the write
  if s1.valid then
    read := table[s1.context];
  end;

  -- table write and write register
  if WRITE_IN_S3 then
    if s3.valid then table[s3.context] := result; end;
  else
    if writeData.valid then table[writeData.context] := writeData.desc; end;
  end;
  undefine writeData;
  writeData.valid := false;
  if s3.valid then
    writeData.valid   := true;
    writeData.context := s3.context;
    writeData.desc    := result;
  end;

  -- pipeline advance
  s3 := s2;
  s2 := s1;
  if s2.valid then
    s2.desc := read;
  end;
  clearOp(op);

  -- S0 operation select, beats first
  if beat = SHORT_PACKET | beat = LONG_PACKET then
    op.valid   := true;
    op.kind    := ADMIT;
    op.context := beatContext;
    op.ended   := beat = SHORT_PACKET;
    op.length  := 1;
    if beat = LONG_PACKET then
      op.length      := 2;
      ingressOpen    := true;
      ingressContext := beatContext;
    end;
    packetsLeft := packetsLeft - 1;
  elsif beat = END_BEAT then
    op.valid   := true;
    op.kind    := FINISH_PACKET;
    op.context := ingressContext;
    ingressOpen := false;
    undefine ingressContext;
  elsif walker.state = FINISH_REQUEST then
    op.valid   := true;
    op.kind    := FINISH_WALK;
    op.context := walker.context;
    op.action  := walker.action;
    walker.state := FINISHING;
  elsif walker.state = WALKER_IDLE & !startInFlight() then
    -- round robin from the context after the last one started
    pick := (lastStart + 1) % CONTEXTS;
    if !pending[pick][RELEASE] & !pending[pick][DISCARD] then
      pick := lastStart;
    end;
    for action : Action do
      if !op.valid & pending[pick][action]
         & (BUILD_BEFORE_WALK -> !recordBit[pick]) then
        assert logCount[pick] > 0 "action started with no command for it";
        assert log[pick][0] = action "commands to one context took effect out of order";
        if logCount[pick] = 2 then
          log[pick][0] := log[pick][1];
        end;
        undefine log[pick][logCount[pick] - 1];
        logCount[pick] := logCount[pick] - 1;
        running[pick] := action;
        pending[pick][action] := false;
        op.valid   := true;
        op.kind    := START;
        op.context := pick;
        op.action  := action;
        walker.state   := STARTING;
        walker.context := pick;
        walker.action  := action;
        lastStart      := pick;
      end;
    end;
  end;
  s1 := op;

  -- free page return
  if !isundefined(freed) then
    pushFree(freed);
  end;

  -- command queue
  if command.valid then
    c := command.context;
    if !ORDERED_COMMANDS
       | (!pending[c][other(command.action)]
          & !(walkerOn(c) & walker.action = other(command.action))) then
      accept(c, command.action);
      pending[c][command.action] := true;
      undefine command;
      command.valid := false;
    end;
  end;
  if order != NO_COMMAND then
    commandsLeft    := commandsLeft - 1;
    command.valid   := true;
    command.context := orderContext;
    if order = RELEASE_COMMAND then
      command.action := RELEASE;
    else
      command.action := DISCARD;
    end;
  end;

end;
end;

-- ============================================================================
-- Start state
-- ============================================================================
startstate "reset"
begin
  undefine link;
  undefine freeList;
  for b : Bank do freeList[b].count := 0; end;
  for p : Page do
    freeList[bankOf(p)].pages[freeList[bankOf(p)].count] := p;
    freeList[bankOf(p)].count := freeList[bankOf(p)].count + 1;
  end;
  reserved := 0;

  undefine table;
  for c : Context do
    table[c].open  := false;
    table[c].count := 0;
    for action : Action do pending[c][action] := false; end;
    recordBit[c] := false;
    liveCount[c] := 0;
    logCount[c]  := 0;
  end;
  clearOp(s1);
  clearOp(s2);
  clearOp(s3);
  undefine writeData;
  writeData.valid := false;

  ingressOpen := false;
  undefine ingressContext;
  undefine writer;
  writer.busy     := false;
  writer.dropping := false;

  undefine command;
  command.valid := false;
  undefine walker;
  walker.state := WALKER_IDLE;
  undefine progress;
  progress.valid := false;

  undefine live;
  undefine log;
  undefine running;
  undefine expected;
  egressOpen := false;
  undefine egressTag;

  packetsLeft  := PACKET_BUDGET;
  commandsLeft := COMMAND_BUDGET;
  lastStart    := CONTEXTS - 1;
end;

-- ============================================================================
-- Properties
-- ============================================================================
invariant "every page has exactly one owner"
  forall p : Page do owners(p) = 1 end;

invariant "no notification lost"
  forall c : Context do !isundefined(expected[c]) -> recordBit[c] end;

invariant "no packet left half sent"
  egressOpen -> walker.state = WALKING | walker.state = FINISH_REQUEST
              | walker.state = FINISHING;

liveness "slice drains"
  quiescent();

cover "A-A: one behind takes the S3 result"
  s3.valid & s2.valid & s3.context = s2.context;

cover "A-x-A: two behind takes the write register"
  writeData.valid & s2.valid & writeData.context = s2.context
  & !(s3.valid & s3.context = s2.context);

cover "A-x-x-A: three behind reads after the write"
  writeData.valid & s1.valid & writeData.context = s1.context
  & !(s2.valid & s2.context = s1.context) & !(s3.valid & s3.context = s1.context);

cover "arrival during a walk with packets sent"
  s3.valid & s3.kind = ADMIT & progress.valid & progress.context = s3.context
  & progress.sent > 0;

cover "walk waits at a packet still being written"
  walker.state = WALKING & writer.busy & writer.first = walker.cursor;
