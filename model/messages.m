-- CONFIGURATION
const
  VARIANT: 0;                    -- 0 is the specified design, others are known-bad rules

  -- Known-bad rules, one at a time:
  --  1 a snoop waits behind a request that waits for its GO
  --  2 a device request keeps its entry while its flip runs
  --  3 a host access waits behind a flip line
  --  4 a device read releases its entry at GO, or when DATA is sent
  --  5 a host access to a device-bias page skips the flip while the walker is busy
  --  6 the flip window closes when the bias write is queued
  --  7 write-back data comes with WRITE_LINE and the device keeps answering from its copy
  --  9 a host access during the bias write of a host-to-device flip is served as host bias
  -- 10 walker lines take general entries
  -- 11 every header parks behind any entry and inherits it
  -- 12 the device request hands its entry to the walker's request for its line
  -- 13 a suspended flip's line gives up its entry without keeping its CQID open
  -- 14 a host access to a device-bias page is answered when its flip starts
  -- 15 the line of a host access that waits for its flip is not complete for that flip
  -- 16 a device read of a touched line is served after the bias write
  -- 17 no flip back is started, so touched lines stay with the host
  HOST_LINES: 1;
  DEVICE_PAGES: 1;
  PAGE_LINES: 2;
  GENERAL_ENTRIES: 2;
  SNOOP_ENTRIES: 1;
  WALKER_LINES: 2;
  QUEUE_DEPTH: 2;
  OPERATIONS: 6;                 -- requests and stores the agents may start

  LINES: HOST_LINES + DEVICE_PAGES * PAGE_LINES;
  FLIP_LINES: WALKER_LINES - 1;  -- lines of a flip to device in flight
  ENTRIES: GENERAL_ENTRIES + SNOOP_ENTRIES + WALKER_LINES;

-- TYPES
type
  Line: 0 .. LINES - 1;
  Page: 0 .. DEVICE_PAGES - 1;
  PageLine: 0 .. PAGE_LINES - 1;
  Value: 0 .. 1;
  EntryId: 0 .. ENTRIES - 1;
  EntryOrNone: -1 .. ENTRIES - 1;
  QueueIndex: 0 .. QUEUE_DEPTH - 1;

  Cache: enum { I, S, E, M };
  Bias: enum { HOST_BIAS, DEVICE_BIAS };
  Pool: enum { GENERAL_POOL, SNOOP_POOL, WALKER_POOL };

  Kind: enum {
    M2S_RD, M2S_WR, M2S_RD_FWD,
    SNP_INV, SNP_DATA,
    READ_SHARED, READ_OWN, WRITE_LINE, CLEAN_EVICT,
    WALK_OWN, WALK_INV,
    H2D_GO, H2D_GO_WRITE_PULL, H2D_GO_WRITE_PULL_DROP, H2D_DATA,
    BI_RSP,
    S2M_DATA, S2M_CMP,
    D2H_RD_SHARED, D2H_RD_OWN, D2H_RD_OWN_NO_DATA, D2H_DIRTY_EVICT, D2H_CLEAN_EVICT,
    D2H_SNP_RSP, D2H_DATA,
    DEV_DATA, DEV_ACK,
    BI_INVALIDATE, BI_DOWNGRADE, BI_PULL
  };

  Msg: record
    kind: Kind;
    line: Line;
    value: Value;
    state: Cache;
    dirty: boolean;              -- data follows, data valid, direct write or drop
    id: EntryId;
  end;

  Queue: record
    count: 0 .. QUEUE_DEPTH;
    items: array [QueueIndex] of Msg;
  end;

  EntryKind: enum { HOST_ACCESS, SNOOP, DEV_LOCAL, DEV_HOST, WALK_TO_DEVICE, WALK_TO_HOST };
  Phase: enum { REPLAY, WAIT_BI, WAIT_FLIP, WAIT_FLIP_END, WAIT_BIAS, WAIT_GO, WAIT_PULL, WAIT_ACCEPT,
                WAIT_FWD, WAIT_DATA_RETIRED, WAIT_ACCEPT_RETIRED };

  Entry: record
    kind: EntryKind;
    phase: Phase;
    line: Line;
    request: Msg;
    value: Value;
    grant: Cache;
    hasData: boolean;
    passed: boolean;
    parked: Msg;
  end;

  Flip: record
    active: boolean;
    page: Page;
    done: array [PageLine] of boolean;
    suspended: boolean;
    closing: boolean;
    own: PageLine;                          -- line of the device read that started a flip to device
    touched: array [PageLine] of boolean;   -- complete lines that the host has read since
  end;

  -- Page is kept from the bias write until its flip to host ends, and pending until that flip starts.
  FlipBack: record
    pending: boolean;
    page: Page;
    touched: array [PageLine] of boolean;
    waiting: 0 .. QUEUE_DEPTH;              -- device requests still to compare ahead of it
  end;

  Home: enum { IDLE, SNOOP_READ, SNOOP_WRITE, WAIT_WRITE_DATA, READING, WRITING, RECALL, FORWARD };
  DevRequest: enum { NONE, PENDING_READ, PENDING_WRITE, PENDING_CLEAN };

-- STATE
var
  -- host
  home: array [Line] of Home;
  homeValue: array [Line] of Value;     -- host copy of a device line, or a pending host write
  hostCopy: array [Line] of Cache;      -- device lines
  snoopFilter: array [Line] of Cache;   -- host lines
  recallId: array [Line] of EntryId;

  -- device cache
  devState: array [Line] of Cache;
  devValue: array [Line] of Value;
  devPending: array [Line] of DevRequest;
  devHeld: array [Line] of boolean;     -- evicted line kept until ACK
  devHeldValue: array [Line] of Value;

  -- block
  memory: array [Line] of Value;        -- host memory for host lines, device memory otherwise
  bias: array [Page] of Bias;
  entries: array [EntryId] of Entry;
  toDevice: Flip;
  toHost: Flip;
  back: FlipBack;
  waiter: Msg;
  openLine: array [EntryId] of Line;    -- RdOwnNoData of a suspended flip still open on this CQID
  queuedBias: array [Page] of Bias;     -- late bias write, variant 6 only

  -- channels
  m2sReq: Queue;
  m2sRwd: Queue;
  h2dReq: Queue;
  devReq: Queue;
  hostRequest: array [EntryId] of Msg;  -- D2H Req
  hostResponse: array [Line] of Msg;    -- D2H Rsp with its data, D2H Data
  hostMemory: array [Line] of Msg;      -- S2M NDR and DRS
  blockGo: array [EntryId] of Msg;      -- H2D Rsp
  blockData: array [EntryId] of Msg;    -- H2D Data
  blockDevice: array [EntryId] of Msg;  -- dev_bi_rsp with dev_wdata
  device: array [EntryId] of Msg;       -- dev_rsp and dev_bi

  latest: array [Line] of Value;
  budget: 0 .. OPERATIONS;

-- HELPERS
function IsHostLine(l: Line): boolean;
begin
  return l < HOST_LINES;
end;

function PageOf(l: Line): Page;
begin
  return (l - HOST_LINES) / PAGE_LINES;
end;

function IndexOf(l: Line): PageLine;
begin
  return (l - HOST_LINES) % PAGE_LINES;
end;

function LineOf(p: Page; i: PageLine): Line;
begin
  return HOST_LINES + p * PAGE_LINES + i;
end;

function PoolOf(e: EntryId): Pool;
begin
  if e < GENERAL_ENTRIES then
    return GENERAL_POOL;
  elsif e < GENERAL_ENTRIES + SNOOP_ENTRIES then
    return SNOOP_POOL;
  end;
  return WALKER_POOL;
end;

function HasFree(p: Pool): boolean;
begin
  for e: EntryId do
    if PoolOf(e) = p & isundefined(entries[e].kind) then
      return true;
    end;
  end;
  return false;
end;

function FirstFree(p: Pool): EntryId;
begin
  for e: EntryId do
    if PoolOf(e) = p & isundefined(entries[e].kind) then
      return e;
    end;
  end;
  error "no free entry";
  return 0;
end;

function WalkerPool(): Pool;
begin
  if VARIANT = 10 then
    return GENERAL_POOL;
  end;
  return WALKER_POOL;
end;

function IsM2S(h: Msg): boolean;
begin
  return h.kind = M2S_RD | h.kind = M2S_WR;
end;

function IsSnoop(h: Msg): boolean;
begin
  return h.kind = SNP_INV | h.kind = SNP_DATA;
end;

function IsWalker(h: Msg): boolean;
begin
  return h.kind = WALK_OWN | h.kind = WALK_INV;
end;

function IsRead(h: Msg): boolean;
begin
  return h.kind = READ_SHARED | h.kind = READ_OWN;
end;

function FlipCovers(p: Page): boolean;
begin
  return (toDevice.active & toDevice.page = p) | (toHost.active & toHost.page = p);
end;

function WalkerBusy(): boolean;
begin
  return toDevice.active | toHost.active | !isundefined(waiter.kind) | back.pending;
end;

function Touched(l: Line): boolean;
begin
  if isundefined(back.page) then
    return false;
  end;
  return back.page = PageOf(l) & back.touched[IndexOf(l)];
end;

function FlipBackAhead(p: Page): boolean;
begin
  return back.pending & back.page != p;
end;

function DevMustWait(h: Msg): boolean;
var
  p: Page;
begin
  if IsHostLine(h.line) then
    return false;
  end;
  if VARIANT != 7 & (h.kind = WRITE_LINE | h.kind = CLEAN_EVICT) then
    return false;
  end;
  p := PageOf(h.line);
  if VARIANT != 16 & back.pending & Touched(h.line) then
    return true;
  end;
  if !isundefined(waiter.kind) & waiter.line = h.line then
    return FlipCovers(p) | (bias[p] = HOST_BIAS & toHost.active);
  end;
  return FlipCovers(p) | (bias[p] = HOST_BIAS & WalkerBusy());
end;

-- QUEUES AND NETWORKS
procedure Push(var q: Queue; m: Msg);
begin
  assert q.count < QUEUE_DEPTH "queue overflow";
  q.items[q.count] := m;
  q.count := q.count + 1;
end;

procedure Pop(var q: Queue);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    q.items[i] := q.items[i + 1];
  end;
  undefine q.items[QUEUE_DEPTH - 1];
  q.count := q.count - 1;
end;

-- Each message has a fixed slot, by entry or by line, so that no two orders of one set of
-- messages are separate states.
procedure SendHost(k: Kind; l: Line; id: EntryId);
begin
  if k = D2H_SNP_RSP | k = D2H_DATA then
    assert isundefined(hostResponse[l].kind) "D2H response slot busy";
    hostResponse[l].kind := k;
    hostResponse[l].line := l;
    hostResponse[l].id := id;
  elsif k = S2M_DATA | k = S2M_CMP then
    assert isundefined(hostMemory[l].kind) "S2M slot busy";
    hostMemory[l].kind := k;
    hostMemory[l].line := l;
    hostMemory[l].id := id;
  else
    assert isundefined(hostRequest[id].kind) "D2H request slot busy";
    hostRequest[id].kind := k;
    hostRequest[id].line := l;
    hostRequest[id].id := id;
  end;
end;

procedure SendBlock(m: Msg);
begin
  if m.kind = H2D_DATA then
    assert isundefined(blockData[m.id].kind) "H2D data slot busy";
    blockData[m.id] := m;
  elsif m.kind = BI_RSP then
    assert isundefined(blockDevice[m.id].kind) "back-invalidate response slot busy";
    blockDevice[m.id] := m;
  else
    assert isundefined(blockGo[m.id].kind) "H2D response slot busy";
    blockGo[m.id] := m;
  end;
end;

procedure SendDevice(k: Kind; l: Line; id: EntryId);
begin
  assert isundefined(device[id].kind) "device slot busy";
  device[id].kind := k;
  device[id].line := l;
  device[id].id := id;
end;

function GoInFlight(l: Line): boolean;
begin
  for e: EntryId do
    if !isundefined(blockGo[e].kind) & blockGo[e].line = l then
      return true;
    end;
  end;
  return false;
end;

-- TRACKER COMPARE
function WaitsForHost(e: EntryId): boolean;
begin
  return !isundefined(entries[e].kind)
       & ((entries[e].kind = DEV_HOST & entries[e].phase = WAIT_GO & isundefined(entries[e].grant))
        | (entries[e].kind = WALK_TO_DEVICE & entries[e].phase = WAIT_FWD));
end;

function Visible(e: EntryId; h: Msg): boolean;
begin
  if isundefined(entries[e].kind) then
    return false;
  end;
  if entries[e].line != h.line then
    return false;
  end;
  if entries[e].phase = WAIT_DATA_RETIRED | entries[e].phase = WAIT_ACCEPT_RETIRED then
    return false;
  end;

  -- device request waiting for a flip
  if entries[e].kind = DEV_LOCAL & entries[e].phase = WAIT_BIAS then
    return VARIANT = 2 & IsWalker(h);
  end;

  -- host access never waits for a flip line
  if IsM2S(h) & VARIANT != 3 & entries[e].kind = WALK_TO_DEVICE then
    return false;
  end;

  -- snoop passes a request that waits for the host
  if IsSnoop(h) & VARIANT != 1 & WaitsForHost(e) then
    return false;
  end;
  return true;
end;

function Conflict(h: Msg): EntryOrNone;
var
  found: EntryOrNone;
begin
  found := -1;
  for e: EntryId do
    if Visible(e, h) then
      if found != -1 then
        error "two entries hold one line";
      end;
      found := e;
    end;
  end;
  return found;
end;

-- Only a host access parks, and only behind an entry of its own pool, because a parked header
-- inherits the entry. Any other header that hits an entry stops its channel, and the walker
-- tries the line again later.
function CanAccept(h: Msg; p: Pool): boolean;
var
  c: EntryOrNone;
begin
  if !HasFree(p) then
    return false;
  end;
  c := Conflict(h);
  if c != -1 then
    return isundefined(entries[c].parked.kind) & (VARIANT = 11 | (IsM2S(h) & PoolOf(c) = p));
  end;
  return true;
end;

function KindOf(h: Msg): EntryKind;
begin
  switch h.kind
  case M2S_RD, M2S_WR:
    return HOST_ACCESS;
  case SNP_INV, SNP_DATA:
    return SNOOP;
  case WALK_OWN:
    return WALK_TO_DEVICE;
  case WALK_INV:
    return WALK_TO_HOST;
  end;
  if IsHostLine(h.line) then
    return DEV_HOST;
  end;
  return DEV_LOCAL;
end;

procedure Open(e: EntryId; h: Msg);
begin
  undefine entries[e];
  entries[e].kind := KindOf(h);
  entries[e].phase := REPLAY;
  entries[e].line := h.line;
  entries[e].request := h;
  entries[e].hasData := false;
  entries[e].passed := false;
end;

-- An entry with a parked header passes straight to it and stays valid, so a compare in the
-- retirement cycle still sees the line.
procedure Release(e: EntryId);
var
  h: Msg;
begin
  if isundefined(entries[e].parked.kind) then
    undefine entries[e];
  else
    h := entries[e].parked;
    Open(e, h);
  end;
end;

function WalkerLineBusy(l: Line): boolean;
begin
  for e: EntryId do
    if !isundefined(openLine[e]) then
      if openLine[e] = l then
        return true;
      end;
    end;
    if !isundefined(entries[e].kind) then
      if entries[e].line = l & (entries[e].kind = WALK_TO_DEVICE | entries[e].kind = WALK_TO_HOST) then
        return true;
      end;
      if !isundefined(entries[e].parked.kind) then
        if entries[e].parked.line = l & IsWalker(entries[e].parked) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- A flip to device keeps one walker entry free for a flip to host that suspends it, and sends
-- no line while a line freed during a suspension still waits for its MemRdFwd. Lines in other
-- pools (variants 10 and 12) are not capped.
function ToDeviceRoom(): boolean;
var
  lines: 0 .. ENTRIES;
begin
  lines := 0;
  for e: EntryId do
    if !isundefined(openLine[e]) then
      return false;
    end;
    if PoolOf(e) = WALKER_POOL & !isundefined(entries[e].kind) then
      if entries[e].kind = WALK_TO_DEVICE then
        lines := lines + 1;
      end;
    end;
  end;
  return lines < FLIP_LINES;
end;

-- FLIPS
procedure ClearFlipBack();
begin
  undefine back;
  back.pending := false;
end;

procedure StartToHost(p: Page);
begin
  if back.pending then
    assert back.page = p "flip to host ahead of the flip back";
    back.pending := false;
    undefine back.waiting;
  end;
  if toDevice.active then
    toDevice.suspended := true;
  end;
  toHost.active := true;
  toHost.page := p;
  for i: PageLine do
    toHost.done[i] := false;
  end;
  toHost.suspended := false;
  toHost.closing := false;
end;

procedure StartToDevice(l: Line);
begin
  ClearFlipBack();
  toDevice.active := true;
  toDevice.page := PageOf(l);
  toDevice.own := IndexOf(l);
  for i: PageLine do
    toDevice.done[i] := false;
    toDevice.touched[i] := false;
  end;
  toDevice.suspended := false;
  toDevice.closing := false;
end;

procedure EndFlip(var f: Flip);
begin
  undefine f;
  f.active := false;
end;

procedure FinishToHost();
begin
  bias[toHost.page] := HOST_BIAS;
  if !isundefined(back.page) then
    if back.page = toHost.page then
      ClearFlipBack();
    end;
  end;
  EndFlip(toHost);
  if toDevice.active then
    toDevice.suspended := false;
    for i: PageLine do
      toDevice.done[i] := false;
      toDevice.touched[i] := false;
    end;
  end;
end;

-- The device requests at the head of the channel that wait for this flip are compared ahead of
-- the flip back. A request stopped on an entry is not one of them.
procedure FinishToDevice();
var
  any: boolean;
  waiting: 0 .. QUEUE_DEPTH;
  behind: boolean;
begin
  waiting := 0;
  behind := false;
  for i: QueueIndex do
    if i < devReq.count & !behind then
      if DevMustWait(devReq.items[i]) then
        waiting := waiting + 1;
      else
        behind := true;
      end;
    end;
  end;

  bias[toDevice.page] := DEVICE_BIAS;
  any := false;
  for i: PageLine do
    any := any | toDevice.touched[i];
  end;
  if any then
    back.pending := VARIANT != 17;
    back.page := toDevice.page;
    back.touched := toDevice.touched;
    if VARIANT != 17 then
      back.waiting := waiting;
    end;
  end;
  EndFlip(toDevice);
end;

procedure CheckFlips();
var
  all: boolean;
begin
  if toHost.active & !toHost.closing then
    all := true;
    for i: PageLine do
      all := all & toHost.done[i];
    end;
    if all then
      if VARIANT = 6 then
        queuedBias[toHost.page] := HOST_BIAS;
        EndFlip(toHost);
        if toDevice.active then
          toDevice.suspended := false;
          for i: PageLine do
            toDevice.done[i] := false;
            toDevice.touched[i] := false;
          end;
        end;
      else
        toHost.closing := true;
      end;
    end;
  end;
  if toDevice.active & !toDevice.suspended & !toDevice.closing then
    all := true;
    for i: PageLine do
      all := all & toDevice.done[i] & !WalkerLineBusy(LineOf(toDevice.page, i));
    end;
    if all then
      if VARIANT = 6 then
        queuedBias[toDevice.page] := DEVICE_BIAS;
        EndFlip(toDevice);
      else
        toDevice.closing := true;
      end;
    end;
  end;
end;

-- DECISION
procedure ServeHost(e: EntryId);
var
  h: Msg;
  l: Line;
begin
  h := entries[e].request;
  l := h.line;
  if h.kind = M2S_RD then
    SendHost(S2M_DATA, l, e);
    hostMemory[l].value := memory[l];
  else
    memory[l] := h.value;
    if h.dirty then
      latest[l] := h.value;
    end;
    SendHost(S2M_CMP, l, e);
  end;
  Release(e);
end;

-- A host access to a device-bias page is answered only after its page's flip has written the
-- bias bit. It keeps its line until then, and that line counts as complete for the flip, because
-- the access has just invalidated it.
procedure HoldForFlip(e: EntryId);
begin
  if VARIANT = 14 then
    ServeHost(e);
  else
    if VARIANT != 15 then
      toHost.done[IndexOf(entries[e].line)] := true;
    end;
    entries[e].phase := WAIT_FLIP_END;
  end;
end;

procedure AfterInvalidate(e: EntryId);
var
  p: Page;
begin
  p := PageOf(entries[e].line);
  if toHost.active & toHost.page = p then
    HoldForFlip(e);
  elsif bias[p] = HOST_BIAS then
    ServeHost(e);
  elsif toHost.active | (toDevice.active & toDevice.closing) | FlipBackAhead(p) then
    entries[e].phase := WAIT_FLIP;
  elsif VARIANT = 5 & toDevice.active then
    ServeHost(e);
  else
    StartToHost(p);
    HoldForFlip(e);
  end;
end;

procedure DecideDeviceLine(e: EntryId);
var
  h: Msg;
  l: Line;
  p: Page;
begin
  h := entries[e].request;
  l := h.line;
  p := PageOf(l);
  entries[e].kind := DEV_LOCAL;

  -- write-backs pull their data and never flip
  if VARIANT != 7 & h.kind = WRITE_LINE then
    SendDevice(BI_PULL, l, e);
    entries[e].phase := WAIT_PULL;
  elsif VARIANT != 7 & h.kind = CLEAN_EVICT then
    SendDevice(DEV_ACK, l, e);
    entries[e].phase := WAIT_ACCEPT;
  elsif h.kind = WRITE_LINE & h.dirty then
    SendDevice(DEV_ACK, l, e);
    entries[e].phase := WAIT_ACCEPT;

  -- replayed request that finds a flip
  elsif DevMustWait(h) then
    entries[e].phase := WAIT_BIAS;

  -- device bias
  elsif bias[p] = DEVICE_BIAS then
    if IsRead(h) then
      SendDevice(DEV_DATA, l, e);
      device[e].value := memory[l];
      device[e].state := (h.kind = READ_OWN ? E : S);
      entries[e].phase := (VARIANT = 4 ? WAIT_ACCEPT_RETIRED : WAIT_ACCEPT);
    else
      if h.kind = WRITE_LINE then
        memory[l] := h.value;
      end;
      SendDevice(DEV_ACK, l, e);
      entries[e].phase := WAIT_ACCEPT;
    end;

  -- host bias, walker free
  else
    StartToDevice(l);
    if VARIANT = 2 then
      entries[e].phase := WAIT_BIAS;
    elsif VARIANT = 12 then
      waiter := h;
      entries[e].kind := WALK_TO_DEVICE;
      entries[e].phase := WAIT_FWD;
      SendHost(D2H_RD_OWN_NO_DATA, l, e);
    else
      waiter := h;
      Release(e);
    end;
  end;
end;

procedure Decide(e: EntryId);
var
  h: Msg;
  l: Line;
  p: Page;
begin
  h := entries[e].request;
  l := h.line;
  switch h.kind
  case M2S_RD, M2S_WR:
    entries[e].kind := HOST_ACCESS;
    p := PageOf(l);
    if toDevice.active & toDevice.page = p & toDevice.closing & VARIANT != 9 then
      entries[e].phase := WAIT_BIAS;
    elsif toDevice.active & toDevice.page = p then
      if h.kind = M2S_RD & !toDevice.suspended & toDevice.done[IndexOf(l)] then
        if IndexOf(l) = toDevice.own then
          toDevice.done[IndexOf(l)] := false;
        else
          toDevice.touched[IndexOf(l)] := true;
        end;
      end;
      ServeHost(e);
    elsif bias[p] = DEVICE_BIAS | (toHost.active & toHost.page = p) then
      SendDevice(BI_INVALIDATE, l, e);
      entries[e].phase := WAIT_BI;
    else
      ServeHost(e);
    end;

  case SNP_INV, SNP_DATA:
    entries[e].kind := SNOOP;
    SendDevice((h.kind = SNP_INV ? BI_INVALIDATE : BI_DOWNGRADE), l, e);
    entries[e].phase := WAIT_BI;

  case READ_SHARED, READ_OWN, WRITE_LINE, CLEAN_EVICT:
    if IsHostLine(l) then
      entries[e].kind := DEV_HOST;
      switch h.kind
      case READ_SHARED:
        SendHost(D2H_RD_SHARED, l, e);
      case READ_OWN:
        SendHost(D2H_RD_OWN, l, e);
      case WRITE_LINE:
        SendHost(D2H_DIRTY_EVICT, l, e);
        if VARIANT = 7 then
          entries[e].value := h.value;
        end;
      case CLEAN_EVICT:
        SendHost(D2H_CLEAN_EVICT, l, e);
      end;
      entries[e].phase := WAIT_GO;
    else
      DecideDeviceLine(e);
    end;

  case WALK_OWN:
    if toDevice.active & !toDevice.suspended & !toDevice.closing & toDevice.page = PageOf(l) then
      entries[e].kind := WALK_TO_DEVICE;
      entries[e].phase := WAIT_FWD;
      SendHost(D2H_RD_OWN_NO_DATA, l, e);
    else
      Release(e);
    end;

  case WALK_INV:
    if toHost.active & !toHost.closing & toHost.page = PageOf(l) then
      entries[e].kind := WALK_TO_HOST;
      entries[e].phase := WAIT_BI;
      SendDevice(BI_INVALIDATE, l, e);
    else
      Release(e);
    end;
  else
    error "header kind";
  end;
end;

-- Accept a header at compare: park behind a conflict or take an entry and decide.
procedure Accept(h: Msg; p: Pool);
var
  c: EntryOrNone;
  e: EntryId;
begin
  if IsSnoop(h) & VARIANT != 1 then
    for x: EntryId do
      if WaitsForHost(x) & entries[x].line = h.line then
        entries[x].passed := true;
      end;
    end;
  end;
  c := Conflict(h);
  if c != -1 then
    entries[c].parked := h;
    if VARIANT = 7 & h.kind = WRITE_LINE & entries[c].kind = HOST_ACCESS & entries[c].phase != REPLAY then
      entries[c].parked.dirty := true;
    end;
  else
    e := FirstFree(p);
    Open(e, h);
    Decide(e);
  end;
end;

procedure Deliver(e: EntryId);
begin
  SendDevice(DEV_DATA, entries[e].line, e);
  device[e].value := entries[e].value;
  device[e].state := entries[e].grant;
  entries[e].phase := (VARIANT = 4 ? WAIT_ACCEPT_RETIRED : WAIT_ACCEPT);
end;

procedure Accepted(e: EntryId);
begin
  if isundefined(entries[e].kind) then
    error "dev_rsp for a free entry";
  end;
  if entries[e].phase != WAIT_ACCEPT & entries[e].phase != WAIT_ACCEPT_RETIRED then
    error "dev_rsp in wrong phase";
  end;
  Release(e);
  CheckFlips();
end;

function DevHead(): Msg;
begin
  if !isundefined(waiter.kind) & !toDevice.active then
    return waiter;
  end;
  return devReq.items[0];
end;

function DevHeadValid(): boolean;
begin
  return (!isundefined(waiter.kind) & !toDevice.active) | devReq.count > 0;
end;

function ResumeReady(e: EntryId): boolean;
var
  p: Page;
begin
  p := PageOf(entries[e].line);
  if entries[e].kind = HOST_ACCESS then
    return !(toDevice.active & toDevice.page = p & toDevice.closing);
  end;
  return !DevMustWait(entries[e].request);
end;

-- START
ruleset start: 0 .. (DEVICE_PAGES * DEVICE_PAGES + DEVICE_PAGES) do
startstate "start"
var
  code: 0 .. (DEVICE_PAGES * DEVICE_PAGES + DEVICE_PAGES);
begin
  undefine homeValue;
  undefine recallId;
  undefine devValue;
  undefine devHeldValue;
  undefine entries;
  undefine waiter;
  ClearFlipBack();
  undefine openLine;
  undefine queuedBias;
  undefine m2sReq;
  undefine m2sRwd;
  undefine h2dReq;
  undefine devReq;
  undefine hostRequest;
  undefine hostResponse;
  undefine hostMemory;
  undefine blockGo;
  undefine blockData;
  undefine blockDevice;
  undefine device;
  m2sReq.count := 0;
  m2sRwd.count := 0;
  h2dReq.count := 0;
  devReq.count := 0;
  for l: Line do
    home[l] := IDLE;
    devState[l] := I;
    devPending[l] := NONE;
    devHeld[l] := false;
    memory[l] := 0;
    latest[l] := 0;
    if IsHostLine(l) then
      snoopFilter[l] := I;
      undefine hostCopy[l];
    else
      hostCopy[l] := I;
      undefine snoopFilter[l];
    end;
  end;
  budget := OPERATIONS;
  code := start;
  for p: Page do
    bias[p] := (code % 2 = 1 ? DEVICE_BIAS : HOST_BIAS);
    code := code / 2;
  end;
  EndFlip(toDevice);
  EndFlip(toHost);
end;
end;

-- HOST, HOST MEMORY LINES
ruleset l: Line do

rule "host reads its memory"
  budget > 0 & IsHostLine(l) & home[l] = IDLE & snoopFilter[l] != E
==>
begin
  budget := budget - 1;
  assert memory[l] = latest[l] "host reads stale host memory";
end;

rule "host snoops for a read"
  budget > 0 & IsHostLine(l) & home[l] = IDLE & snoopFilter[l] = E & h2dReq.count < QUEUE_DEPTH & !GoInFlight(l)
==>
var
  m: Msg;
begin
  budget := budget - 1;
  m.kind := SNP_DATA;
  m.line := l;
  Push(h2dReq, m);
  home[l] := SNOOP_READ;
end;

ruleset v: Value do
rule "host writes its memory"
  budget > 0 & IsHostLine(l) & home[l] = IDLE & snoopFilter[l] = I
==>
begin
  budget := budget - 1;
  assert devState[l] = I "host writes a line the device holds";
  memory[l] := v;
  latest[l] := v;
end;

rule "host snoops for a write"
  budget > 0 & IsHostLine(l) & home[l] = IDLE & snoopFilter[l] != I & h2dReq.count < QUEUE_DEPTH & !GoInFlight(l)
==>
var
  m: Msg;
begin
  budget := budget - 1;
  m.kind := SNP_INV;
  m.line := l;
  Push(h2dReq, m);
  home[l] := SNOOP_WRITE;
  homeValue[l] := v;
end;
end;

end;

ruleset x: Line do
rule "host takes a snoop response"
  !isundefined(hostResponse[x].kind) & hostResponse[x].kind = D2H_SNP_RSP
==>
var
  l: Line;
begin
  l := hostResponse[x].line;
  if home[l] != SNOOP_READ & home[l] != SNOOP_WRITE then
    error "unexpected snoop response";
  end;
  if hostResponse[x].dirty then
    memory[l] := hostResponse[x].value;
  end;
  if home[l] = SNOOP_READ then
    assert memory[l] = latest[l] "snoop gives stale data";
    snoopFilter[l] := hostResponse[x].state;
  else
    assert hostResponse[x].state = I "snoop invalidate leaves a copy";
    snoopFilter[l] := I;
    assert devState[l] = I "host writes a line the device holds";
    memory[l] := homeValue[l];
    latest[l] := homeValue[l];
    undefine homeValue[l];
  end;
  home[l] := IDLE;
  undefine hostResponse[x];
end;
end;

ruleset x: EntryId do
rule "host grants a device request"
  !isundefined(hostRequest[x].kind) & IsHostLine(hostRequest[x].line) & home[hostRequest[x].line] = IDLE
  & (hostRequest[x].kind = D2H_RD_SHARED | hostRequest[x].kind = D2H_RD_OWN | hostRequest[x].kind = D2H_CLEAN_EVICT)
==>
var
  l: Line;
  go: Msg;
  data: Msg;
begin
  l := hostRequest[x].line;
  go.kind := H2D_GO;
  go.line := l;
  go.id := hostRequest[x].id;
  data.kind := H2D_DATA;
  data.line := l;
  data.id := hostRequest[x].id;
  data.value := memory[l];
  switch hostRequest[x].kind
  case D2H_RD_SHARED:
    go.state := S;
    snoopFilter[l] := S;
    SendBlock(data);
  case D2H_RD_OWN:
    go.state := E;
    snoopFilter[l] := E;
    SendBlock(data);
  case D2H_CLEAN_EVICT:
    go.state := I;
    snoopFilter[l] := I;
  end;
  SendBlock(go);
  undefine hostRequest[x];
end;
end;

ruleset x: EntryId do
ruleset pull: boolean do
rule "host answers a dirty evict"
  !isundefined(hostRequest[x].kind) & hostRequest[x].kind = D2H_DIRTY_EVICT & home[hostRequest[x].line] = IDLE
  & (pull | snoopFilter[hostRequest[x].line] = I)
==>
var
  m: Msg;
begin
  m.line := hostRequest[x].line;
  m.id := hostRequest[x].id;
  if pull then
    m.kind := H2D_GO_WRITE_PULL;
    home[m.line] := WAIT_WRITE_DATA;
  else
    m.kind := H2D_GO_WRITE_PULL_DROP;
  end;
  snoopFilter[m.line] := I;
  SendBlock(m);
  undefine hostRequest[x];
end;
end;
end;

ruleset x: Line do
rule "host takes write data"
  !isundefined(hostResponse[x].kind) & hostResponse[x].kind = D2H_DATA
==>
var
  l: Line;
begin
  l := hostResponse[x].line;
  if home[l] != WAIT_WRITE_DATA then
    error "unexpected D2H data";
  end;
  if hostResponse[x].dirty then
    assert hostResponse[x].value = latest[l] "device writes back stale data";
    memory[l] := hostResponse[x].value;
  end;
  home[l] := IDLE;
  undefine hostResponse[x];
end;
end;

-- HOST, DEVICE MEMORY LINES

ruleset x: Line do
rule "host takes read data"
  !isundefined(hostMemory[x].kind) & hostMemory[x].kind = S2M_DATA
==>
var
  l: Line;
begin
  l := hostMemory[x].line;
  if home[l] != READING then
    error "unexpected S2M DRS";
  end;
  assert hostMemory[x].value = latest[l] "host reads stale device memory";
  hostCopy[l] := E;
  homeValue[l] := hostMemory[x].value;
  home[l] := IDLE;
  undefine hostMemory[x];
end;
end;

ruleset x: Line do
rule "host takes a completion"
  !isundefined(hostMemory[x].kind) & hostMemory[x].kind = S2M_CMP
==>
var
  l: Line;
begin
  l := hostMemory[x].line;
  if home[l] = WRITING then
    home[l] := IDLE;
  elsif home[l] = RECALL then
    home[l] := FORWARD;
  else
    error "unexpected S2M NDR";
  end;
  undefine hostMemory[x];
end;
end;

ruleset x: EntryId do
rule "host recalls a line for the device"
  !isundefined(hostRequest[x].kind) & hostRequest[x].kind = D2H_RD_OWN_NO_DATA & home[hostRequest[x].line] = IDLE
  & (hostCopy[hostRequest[x].line] != M | m2sRwd.count < QUEUE_DEPTH)
==>
var
  l: Line;
  m: Msg;
begin
  l := hostRequest[x].line;
  recallId[l] := hostRequest[x].id;
  if hostCopy[l] = M then
    m.kind := M2S_WR;
    m.line := l;
    m.value := homeValue[l];
    m.dirty := false;
    Push(m2sRwd, m);
    home[l] := RECALL;
  else
    home[l] := FORWARD;
  end;
  hostCopy[l] := I;
  undefine homeValue[l];
  undefine hostRequest[x];
end;
end;


ruleset l: Line do

rule "host forwards ownership"
  home[l] = FORWARD & m2sReq.count < QUEUE_DEPTH
==>
var
  m: Msg;
begin
  m.kind := M2S_RD_FWD;
  m.line := l;
  m.id := recallId[l];
  Push(m2sReq, m);
  undefine recallId[l];
  home[l] := IDLE;
end;

rule "host reads device memory"
  budget > 0 & !IsHostLine(l) & home[l] = IDLE & hostCopy[l] = I & m2sReq.count < QUEUE_DEPTH
==>
var
  m: Msg;
begin
  budget := budget - 1;
  m.kind := M2S_RD;
  m.line := l;
  Push(m2sReq, m);
  home[l] := READING;
end;

ruleset v: Value do
rule "host stores to device memory"
  budget > 0 & !IsHostLine(l) & (hostCopy[l] = E | hostCopy[l] = M)
==>
begin
  budget := budget - 1;
  hostCopy[l] := M;
  homeValue[l] := v;
  latest[l] := v;
end;

rule "host writes device memory uncached"
  budget > 0 & !IsHostLine(l) & home[l] = IDLE & hostCopy[l] = I & m2sRwd.count < QUEUE_DEPTH
==>
var
  m: Msg;
begin
  budget := budget - 1;
  m.kind := M2S_WR;
  m.line := l;
  m.value := v;
  m.dirty := true;
  Push(m2sRwd, m);
  home[l] := WRITING;
end;
end;

rule "host writes back device memory"
  !IsHostLine(l) & home[l] = IDLE & hostCopy[l] = M & m2sRwd.count < QUEUE_DEPTH
==>
var
  m: Msg;
begin
  m.kind := M2S_WR;
  m.line := l;
  m.value := homeValue[l];
  m.dirty := false;
  Push(m2sRwd, m);
  hostCopy[l] := I;
  undefine homeValue[l];
  home[l] := WRITING;
end;

rule "host drops a clean copy"
  !IsHostLine(l) & hostCopy[l] = E
==>
begin
  hostCopy[l] := I;
  undefine homeValue[l];
end;

-- DEVICE CACHE
ruleset own: boolean do
rule "device reads"
  budget > 0 & devPending[l] = NONE & (devState[l] = I | (own & devState[l] = S)) & devReq.count < QUEUE_DEPTH
==>
var
  m: Msg;
begin
  budget := budget - 1;
  m.kind := (own ? READ_OWN : READ_SHARED);
  m.line := l;
  Push(devReq, m);
  devPending[l] := PENDING_READ;
end;
end;

ruleset v: Value do
rule "device stores"
  budget > 0 & (devState[l] = E | devState[l] = M)
==>
begin
  budget := budget - 1;
  devState[l] := M;
  devValue[l] := v;
  latest[l] := v;
end;
end;

rule "device evicts a dirty line"
  devPending[l] = NONE & devState[l] = M & devReq.count < QUEUE_DEPTH
==>
var
  m: Msg;
begin
  m.kind := WRITE_LINE;
  m.line := l;
  if VARIANT = 7 then
    m.value := devValue[l];
    m.dirty := false;
  end;
  Push(devReq, m);
  devHeld[l] := true;
  devHeldValue[l] := devValue[l];
  devState[l] := I;
  undefine devValue[l];
  devPending[l] := PENDING_WRITE;
end;

rule "device evicts a clean line"
  devPending[l] = NONE & (devState[l] = S | devState[l] = E) & devReq.count < QUEUE_DEPTH
==>
var
  m: Msg;
begin
  m.kind := CLEAN_EVICT;
  m.line := l;
  Push(devReq, m);
  devState[l] := I;
  undefine devValue[l];
  devPending[l] := PENDING_CLEAN;
end;

end;

ruleset s: EntryId do

rule "device takes a response"
  !isundefined(device[s].kind) & (device[s].kind = DEV_DATA | device[s].kind = DEV_ACK)
==>
var
  l: Line;
  id: EntryId;
begin
  l := device[s].line;
  id := device[s].id;
  if device[s].kind = DEV_DATA then
    if devPending[l] != PENDING_READ then
      error "unexpected DATA";
    end;
    devState[l] := device[s].state;
    devValue[l] := device[s].value;
  else
    if devPending[l] != PENDING_WRITE & devPending[l] != PENDING_CLEAN then
      error "unexpected ACK";
    end;
    devHeld[l] := false;
    undefine devHeldValue[l];
  end;
  devPending[l] := NONE;
  undefine device[s];
  Accepted(id);
end;

-- The device answers from a line that it is evicting. With the write pulled, it then gives the
-- copy up, so the later pull finds nothing and the block writes nothing.
rule "device answers a back-invalidate"
  !isundefined(device[s].kind) & device[s].kind != DEV_DATA & device[s].kind != DEV_ACK
==>
var
  l: Line;
  m: Msg;
begin
  l := device[s].line;
  m.kind := BI_RSP;
  m.line := l;
  m.id := device[s].id;
  m.dirty := false;
  if device[s].kind = BI_PULL then
    if devPending[l] != PENDING_WRITE then
      error "unexpected pull";
    end;
    m.state := I;
    if devHeld[l] then
      m.dirty := true;
      m.value := devHeldValue[l];
    end;
  elsif devState[l] != I then
    m.state := devState[l];
    if devState[l] = M then
      m.dirty := true;
      m.value := devValue[l];
    end;
    if device[s].kind = BI_INVALIDATE then
      devState[l] := I;
      undefine devValue[l];
    elsif device[s].kind = BI_DOWNGRADE then
      devState[l] := S;
    end;
  elsif devHeld[l] then
    m.dirty := true;
    m.value := devHeldValue[l];
    if VARIANT = 7 then
      m.state := M;
    else
      m.state := I;
      devHeld[l] := false;
      undefine devHeldValue[l];
    end;
  else
    m.state := I;
  end;
  SendBlock(m);
  undefine device[s];
end;

end;

-- BLOCK, HEADER CHANNELS
rule "block takes M2S Req"
  m2sReq.count > 0
  & (m2sReq.items[0].kind = M2S_RD_FWD | CanAccept(m2sReq.items[0], GENERAL_POOL))
==>
var
  h: Msg;
  e: EntryId;
begin
  h := m2sReq.items[0];
  Pop(m2sReq);
  if h.kind = M2S_RD_FWD & !isundefined(openLine[h.id]) then
    if openLine[h.id] != h.line then
      error "MemRdFwd for another open line";
    end;
    undefine openLine[h.id];
    CheckFlips();
  elsif h.kind = M2S_RD_FWD then
    e := h.id;
    if isundefined(entries[e].kind) then
      error "MemRdFwd for a free entry";
    end;
    if entries[e].kind != WALK_TO_DEVICE | entries[e].phase != WAIT_FWD | entries[e].line != h.line then
      error "unexpected MemRdFwd";
    end;
    if toDevice.active & !toDevice.suspended & toDevice.page = PageOf(h.line) then
      toDevice.done[IndexOf(h.line)] := true;
    end;
    Release(e);
    CheckFlips();
  else
    Accept(h, GENERAL_POOL);
  end;
end;

rule "block takes M2S RwD"
  m2sRwd.count > 0 & CanAccept(m2sRwd.items[0], GENERAL_POOL)
==>
var
  h: Msg;
begin
  h := m2sRwd.items[0];
  Pop(m2sRwd);
  Accept(h, GENERAL_POOL);
end;

rule "block takes a snoop"
  h2dReq.count > 0 & CanAccept(h2dReq.items[0], SNOOP_POOL)
==>
var
  h: Msg;
begin
  h := h2dReq.items[0];
  Pop(h2dReq);
  Accept(h, SNOOP_POOL);
end;

-- While a flip back is pending, the device channel stops once the requests that waited for the
-- flip have been compared.
function DeviceStopped(): boolean;
begin
  return back.pending & isundefined(waiter.kind) & back.waiting = 0;
end;

rule "block takes a device request"
  DevHeadValid() & !DeviceStopped() & !DevMustWait(DevHead()) & CanAccept(DevHead(), GENERAL_POOL)
==>
var
  h: Msg;
begin
  h := DevHead();
  if !isundefined(waiter.kind) & !toDevice.active then
    undefine waiter;
  else
    Pop(devReq);
    if back.pending then
      back.waiting := back.waiting - 1;
    end;
  end;
  Accept(h, GENERAL_POOL);
end;

rule "device request waits for the flip back"
  back.pending & back.waiting > 0 & devReq.count > 0 & isundefined(waiter.kind) & DevMustWait(devReq.items[0])
==>
begin
  back.waiting := 0;
end;

-- As for any flip to host, the flip back also starts when the requests ahead of it have no
-- general entry to be compared in. Host accesses to another device-bias page wait for it and can
-- hold every general entry.
rule "walker starts the flip back"
  back.pending & !toHost.active & !toDevice.active
  & ((isundefined(waiter.kind) & back.waiting = 0) | !HasFree(GENERAL_POOL))
==>
begin
  StartToHost(back.page);
end;

function WalkerHeader(k: Kind; l: Line): Msg;
var
  h: Msg;
begin
  undefine h;
  h.kind := k;
  h.line := l;
  return h;
end;

ruleset i: PageLine do
rule "walker requests a line for the device"
  toDevice.active & !toDevice.suspended & !toDevice.closing & !toDevice.done[i]
  & !WalkerLineBusy(LineOf(toDevice.page, i))
  & ToDeviceRoom()
  & CanAccept(WalkerHeader(WALK_OWN, LineOf(toDevice.page, i)), WalkerPool())
==>
begin
  Accept(WalkerHeader(WALK_OWN, LineOf(toDevice.page, i)), WalkerPool());
end;

rule "walker invalidates a line for the host"
  toHost.active & !toHost.closing & !toHost.done[i] & !WalkerLineBusy(LineOf(toHost.page, i))
  & CanAccept(WalkerHeader(WALK_INV, LineOf(toHost.page, i)), WalkerPool())
==>
begin
  Accept(WalkerHeader(WALK_INV, LineOf(toHost.page, i)), WalkerPool());
end;
end;

-- BLOCK, ENTRIES
ruleset e: EntryId do

rule "entry replays its parked header"
  !isundefined(entries[e].kind) & entries[e].phase = REPLAY
==>
begin
  Decide(e);
  CheckFlips();
end;

rule "host access starts its flip"
  !isundefined(entries[e].kind) & entries[e].phase = WAIT_FLIP
  & !toHost.active & !(toDevice.active & toDevice.closing) & !FlipBackAhead(PageOf(entries[e].line))
==>
begin
  AfterInvalidate(e);
  CheckFlips();
end;

rule "host access joins its page's flip"
  !isundefined(entries[e].kind) & entries[e].phase = WAIT_FLIP
  & toHost.active & toHost.page = PageOf(entries[e].line)
==>
begin
  HoldForFlip(e);
  CheckFlips();
end;

rule "host access is answered after its flip"
  !isundefined(entries[e].kind) & entries[e].phase = WAIT_FLIP_END
  & !(toHost.active & toHost.page = PageOf(entries[e].line))
==>
begin
  ServeHost(e);
  CheckFlips();
end;

-- The line stays busy in the walker until its MemRdFwd comes, which may find the entry taken
-- by a line of the flip to host.
rule "suspended flip line gives up its entry"
  !isundefined(entries[e].kind) & entries[e].kind = WALK_TO_DEVICE & entries[e].phase = WAIT_FWD
  & toDevice.active & toDevice.suspended
==>
begin
  if VARIANT != 13 then
    openLine[e] := entries[e].line;
  end;
  Release(e);
end;

rule "entry resumes after a flip"
  !isundefined(entries[e].kind) & entries[e].phase = WAIT_BIAS & ResumeReady(e)
==>
begin
  Decide(e);
  CheckFlips();
end;

end;

-- BLOCK, RESPONSES
procedure TakeResponse(m: Msg);
var
  e: EntryId;
  l: Line;
begin
  e := m.id;
  l := m.line;
  if isundefined(entries[e].kind) then
    error "response for a free entry";
  end;
  if entries[e].line != l then
    error "response for another line";
  end;

  switch m.kind
  case H2D_GO:
    if entries[e].kind != DEV_HOST | entries[e].phase != WAIT_GO | !isundefined(entries[e].grant) then
      error "unexpected GO";
    end;
    if entries[e].request.kind = CLEAN_EVICT then
      if m.state != I then
        error "GO state for a clean evict";
      end;
      SendDevice(DEV_ACK, l, e);
      entries[e].phase := WAIT_ACCEPT;
    elsif IsRead(entries[e].request) then
      entries[e].grant := m.state;
      if entries[e].hasData then
        Deliver(e);
      elsif VARIANT = 4 & isundefined(entries[e].parked.kind) then
        entries[e].phase := WAIT_DATA_RETIRED;
      end;
    else
      error "GO for a write";
    end;

  case H2D_GO_WRITE_PULL, H2D_GO_WRITE_PULL_DROP:
    if entries[e].kind != DEV_HOST | entries[e].phase != WAIT_GO | entries[e].request.kind != WRITE_LINE then
      error "unexpected GO_WritePull";
    end;
    if m.kind = H2D_GO_WRITE_PULL_DROP then
      SendDevice(DEV_ACK, l, e);
      entries[e].phase := WAIT_ACCEPT;
    elsif VARIANT = 7 then
      SendHost(D2H_DATA, l, e);
      hostResponse[l].value := entries[e].value;
      hostResponse[l].dirty := !entries[e].passed;
      SendDevice(DEV_ACK, l, e);
      entries[e].phase := WAIT_ACCEPT;
    else
      SendDevice(BI_PULL, l, e);
      entries[e].phase := WAIT_PULL;
    end;

  case H2D_DATA:
    if entries[e].kind != DEV_HOST | !IsRead(entries[e].request) | entries[e].hasData
       | (entries[e].phase != WAIT_GO & entries[e].phase != WAIT_DATA_RETIRED) then
      error "unexpected H2D data";
    end;
    entries[e].hasData := true;
    entries[e].value := m.value;
    if !isundefined(entries[e].grant) then
      Deliver(e);
    end;

  case BI_RSP:
    if entries[e].phase = WAIT_PULL then
      if entries[e].kind = DEV_LOCAL then
        if m.dirty then
          memory[l] := m.value;
        end;
      elsif entries[e].kind = DEV_HOST then
        SendHost(D2H_DATA, l, e);
        hostResponse[l].dirty := m.dirty;
        if m.dirty then
          hostResponse[l].value := m.value;
        end;
      else
        error "pull response for another entry";
      end;
      SendDevice(DEV_ACK, l, e);
      entries[e].phase := WAIT_ACCEPT;
    elsif entries[e].phase = WAIT_BI then
      switch entries[e].kind
      case HOST_ACCESS:
        if m.dirty then
          memory[l] := m.value;
        end;
        AfterInvalidate(e);
      case SNOOP:
        SendHost(D2H_SNP_RSP, l, e);
        hostResponse[l].dirty := m.dirty;
        if m.dirty then
          hostResponse[l].value := m.value;
        end;
        if entries[e].request.kind = SNP_DATA & m.state != I then
          hostResponse[l].state := S;
        else
          hostResponse[l].state := I;
        end;
        Release(e);
      case WALK_TO_HOST:
        if m.dirty then
          memory[l] := m.value;
        end;
        if toHost.active & toHost.page = PageOf(l) then
          toHost.done[IndexOf(l)] := true;
        end;
        Release(e);
      else
        error "back-invalidate response for another entry";
      end;
    else
      error "unexpected back-invalidate response";
    end;
  else
    error "unexpected message to the block";
  end;
  CheckFlips();
end;

ruleset e: EntryId do
rule "block takes H2D Rsp"
  !isundefined(blockGo[e].kind)
==>
var
  m: Msg;
begin
  m := blockGo[e];
  undefine blockGo[e];
  TakeResponse(m);
end;

rule "block takes H2D Data"
  !isundefined(blockData[e].kind)
==>
var
  m: Msg;
begin
  m := blockData[e];
  undefine blockData[e];
  TakeResponse(m);
end;

rule "block takes dev_bi_rsp"
  !isundefined(blockDevice[e].kind)
==>
var
  m: Msg;
begin
  m := blockDevice[e];
  undefine blockDevice[e];
  TakeResponse(m);
end;
end;

-- BLOCK, BIAS WRITES
rule "bias write to the host lands"
  toHost.active & toHost.closing
==>
begin
  FinishToHost();
  CheckFlips();
end;

rule "bias write to the device lands"
  toDevice.active & toDevice.closing
==>
begin
  FinishToDevice();
end;

ruleset p: Page do
rule "late bias write lands"
  !isundefined(queuedBias[p])
==>
begin
  bias[p] := queuedBias[p];
  undefine queuedBias[p];
end;
end;

-- PROPERTIES
invariant "single writer"
  forall l: Line do
    (IsHostLine(l) ->
       ((devState[l] = E | devState[l] = M) -> snoopFilter[l] = E)
     & (devState[l] = S -> snoopFilter[l] != I))
  & (!IsHostLine(l) -> (devState[l] = I | hostCopy[l] = I))
  end;

invariant "data value"
  forall l: Line do
    (devState[l] != I -> devValue[l] = latest[l])
  & (!IsHostLine(l) -> (hostCopy[l] = I | homeValue[l] = latest[l]))
  end;

invariant "bias"
  forall l: Line do
    !IsHostLine(l) ->
      ((bias[PageOf(l)] = HOST_BIAS & isundefined(queuedBias[PageOf(l)]) -> devState[l] = I)
     & (bias[PageOf(l)] = DEVICE_BIAS & isundefined(queuedBias[PageOf(l)]) & !Touched(l) -> hostCopy[l] = I))
  end;

function Quiescent(): boolean;
begin
  if m2sReq.count > 0 | m2sRwd.count > 0 | h2dReq.count > 0 | devReq.count > 0 then
    return false;
  end;
  if toDevice.active | toHost.active | !isundefined(waiter.kind) | back.pending then
    return false;
  end;
  for e: EntryId do
    if !isundefined(entries[e].kind) | !isundefined(openLine[e]) then
      return false;
    end;
  end;
  for e: EntryId do
    if !isundefined(hostRequest[e].kind) | !isundefined(blockGo[e].kind) | !isundefined(blockData[e].kind)
       | !isundefined(blockDevice[e].kind) | !isundefined(device[e].kind) then
      return false;
    end;
  end;
  for l: Line do
    if !isundefined(hostResponse[l].kind) | !isundefined(hostMemory[l].kind) then
      return false;
    end;
  end;
  for l: Line do
    if home[l] != IDLE | devPending[l] != NONE then
      return false;
    end;
  end;
  return true;
end;

-- Agents start nothing once the budget is spent, so any state that is not quiescent and has
-- no rule left to fire is a deadlock.
rule "idle"
  Quiescent()
==>
begin
end;
