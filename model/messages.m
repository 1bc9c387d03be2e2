-- Bucheon-HA home agent, message level

const
  CORES: 2;
  LINES: 2;
  WAYS: 1;
  ENTRIES: 2;
  POINTERS: 1;
  GROUP_SIZE: 2;
  GROUPS: 1;
  VALUES: 2;
  STALE: 0;
  FRESH: 1;
  SLOTS: 10;

  -- 0 is the protocol as specified; the others are known-bad rules that must fail
  VARIANT: 0;
  FREE_AT_COMPACK: 1;
  COMPDATA_AT_MEMDATA: 2;
  COMPDATA_BEFORE_SNPDATA: 3;
  NO_MEMWR_ON_SNPINV: 4;
  WBDATA_IF_LISTED: 5;      -- needs CORES 3 to fail
  CLEANUNIQUE_ALWAYS_COMP: 6;
  VICTIM_IGNORES_HELD: 7;
  BI_FREE_AT_MEMWRACK: 8;

type
  Core: 0..CORES-1;
  Node: 0..CORES+1;
  Line: 0..LINES-1;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Pointer: 0..POINTERS-1;
  PointerCount: 0..POINTERS;
  Group: 0..GROUPS-1;
  Value: 0..VALUES-1;
  Slot: 0..SLOTS-1;

  CoreState: enum { C_I, C_S, C_E, C_M,
                    C_IS, C_IM, C_SM, C_SMI,
                    C_MI, C_MIG, C_XI };

  Opcode: enum { RdShared, RdUnique, CleanUnique, WriteBack, Evict,
                 SnpShared, SnpInv, MemRd,
                 SnpResp, CompAck, MemWrAck,
                 Comp, WbGrant, EvictAck,
                 MemData, SnpData, WbData,
                 CompData, MemWr };

  HomeId: record
    bi: boolean;
    entry: Entry;
  end;

  Message: record
    op: Opcode;
    src: Node;
    dst: Node;
    line: Line;
    hid: HomeId;
    data: Value;
    follows: boolean;
  end;

  FilterState: enum { F_I, F_S, F_E };

  FilterWay: record
    state: FilterState;
    line: Line;
    coarse: boolean;
    count: PointerCount;
    pointer: array [Pointer] of Core;
    vector: array [Group] of boolean;
  end;

  SnoopState: enum { SN_NONE, SN_WAIT, SN_DATA_EARLY, SN_DATA_WAIT, SN_DONE };

  EntryState: enum { T_FREE, T_WAIT, T_REPLAY, T_ACTIVE };

  TrackerEntry: record
    state: EntryState;
    op: Opcode;
    requester: Core;
    line: Line;
    ahead: Entry;
    snoop: array [Core] of SnoopState;
    memRdSent: boolean;
    memDataIn: boolean;
    snoopDataIn: boolean;
    buffer: Value;
    memWrOut: 0..2;
    withData: boolean;
    compSent: boolean;
    compAckIn: boolean;
    writeMemory: boolean;
    wbDataIn: boolean;
  end;

  BiEntry: record
    active: boolean;
    line: Line;
    snoop: array [Core] of SnoopState;
    memWrOut: 0..2;
  end;

  CoreLine: record
    state: CoreState;
    data: Value;
  end;

var
  cache: array [Core] of array [Line] of CoreLine;
  filter: array [Way] of FilterWay;
  tracker: array [Entry] of TrackerEntry;
  bi: BiEntry;
  memory: array [Line] of Value;
  net: array [Slot] of Message;
  draining: boolean;

-- Helpers

function Home(): Node; begin return CORES; end;
function Memory(): Node; begin return CORES + 1; end;

function GroupOf(c: Core): Group;
begin
  return c / GROUP_SIZE;
end;

function OpIndex(op: Opcode): 0..31;
begin
  switch op
  case RdShared: return 0;
  case RdUnique: return 1;
  case CleanUnique: return 2;
  case WriteBack: return 3;
  case Evict: return 4;
  case SnpShared: return 5;
  case SnpInv: return 6;
  case MemRd: return 7;
  case SnpResp: return 8;
  case CompAck: return 9;
  case MemWrAck: return 10;
  case Comp: return 11;
  case WbGrant: return 12;
  case EvictAck: return 13;
  case MemData: return 14;
  case SnpData: return 15;
  case WbData: return 16;
  case CompData: return 17;
  case MemWr: return 18;
  endswitch;
  return 19;
end;

-- The network is kept sorted by this key, so that it stands for a multiset
function Key(m: Message): 0..1000000;
var k: 0..1000000;
begin
  if isundefined(m.op) then return 1000000; endif;
  k := OpIndex(m.op);
  k := k * (CORES + 2) + m.src;
  k := k * (CORES + 2) + m.dst;
  k := k * LINES + m.line;
  if isundefined(m.hid.bi) then
    k := k * (ENTRIES + 2);
  elsif m.hid.bi then
    k := k * (ENTRIES + 2) + ENTRIES + 1;
  else
    k := k * (ENTRIES + 2) + m.hid.entry + 1;
  endif;
  if isundefined(m.data) then k := k * (VALUES + 1); else k := k * (VALUES + 1) + m.data + 1; endif;
  if isundefined(m.follows) then k := k * 3;
  elsif m.follows then k := k * 3 + 2;
  else k := k * 3 + 1;
  endif;
  return k;
end;

procedure Send(op: Opcode; src: Node; dst: Node; line: Line; hid: HomeId;
               data: Value; follows: boolean);
var m: Message;
var t: Message;
var i: Slot;
begin
  undefine m;
  m.op := op;
  m.src := src;
  m.dst := dst;
  m.line := line;
  switch op
  case RdShared, RdUnique, CleanUnique, WriteBack, Evict:
  else
    m.hid := hid;
  endswitch;
  switch op
  case MemData, SnpData, WbData, CompData, MemWr:
    m.data := data;
  endswitch;
  if op = SnpResp then m.follows := follows; endif;

  assert isundefined(net[SLOTS - 1].op) "network full, raise SLOTS";
  net[SLOTS - 1] := m;
  i := SLOTS - 1;
  while i > 0 & Key(net[i - 1]) > Key(net[i]) do
    t := net[i - 1];
    net[i - 1] := net[i];
    net[i] := t;
    i := i - 1;
  endwhile;
end;

procedure SortNet();
var t: Message;
begin
  for pass: Slot do
    for i: Slot do
      if i > 0 then
        if Key(net[i - 1]) > Key(net[i]) then
          t := net[i - 1];
          net[i - 1] := net[i];
          net[i] := t;
        endif;
      endif;
    endfor;
  endfor;
end;

procedure Take(s: Slot);
begin
  for i: Slot do
    if i >= s & i < SLOTS - 1 then net[i] := net[i + 1]; endif;
  endfor;
  undefine net[SLOTS - 1];
end;

function TrackerId(e: Entry): HomeId;
var h: HomeId;
begin
  h.bi := false;
  h.entry := e;
  return h;
end;

function BiId(): HomeId;
var h: HomeId;
begin
  h.bi := true;
  undefine h.entry;
  return h;
end;

-- A store makes every other copy of the line stale, wherever it is
procedure Store(c: Core; l: Line);
begin
  memory[l] := STALE;
  for d: Core do
    if !isundefined(cache[d][l].data) then cache[d][l].data := STALE; endif;
  endfor;
  cache[c][l].data := FRESH;
  for e: Entry do
    if tracker[e].state != T_FREE & tracker[e].line = l & !isundefined(tracker[e].buffer) then
      tracker[e].buffer := STALE;
    endif;
  endfor;
  for s: Slot do
    if !isundefined(net[s].op) & net[s].line = l & !isundefined(net[s].data) then
      net[s].data := STALE;
    endif;
  endfor;
  SortNet();
end;

-- Filter helpers

function Listed(w: Way; c: Core): boolean;
begin
  if filter[w].state = F_I then return false; endif;
  if filter[w].coarse then return filter[w].vector[GroupOf(c)]; endif;
  for p: Pointer do
    if p < filter[w].count & filter[w].pointer[p] = c then return true; endif;
  endfor;
  return false;
end;

function ExactlyListed(w: Way; c: Core): boolean;
begin
  return filter[w].state != F_I & !filter[w].coarse & Listed(w, c);
end;

function HasWay(l: Line): boolean;
begin
  return exists w: Way do filter[w].state != F_I & filter[w].line = l endexists;
end;

function FindWay(l: Line): Way;
begin
  for w: Way do
    if filter[w].state != F_I & filter[w].line = l then return w; endif;
  endfor;
  error "line not in the filter";
end;

procedure ClearWay(w: Way);
begin
  undefine filter[w];
  filter[w].state := F_I;
end;

procedure SetOwner(w: Way; l: Line; c: Core);
begin
  undefine filter[w];
  filter[w].state := F_E;
  filter[w].line := l;
  filter[w].coarse := false;
  filter[w].count := 1;
  filter[w].pointer[0] := c;
end;

procedure AddSharer(w: Way; c: Core);
var n: PointerCount;
begin
  if filter[w].coarse then
    filter[w].vector[GroupOf(c)] := true;
  elsif !Listed(w, c) then
    n := filter[w].count;
    if n < POINTERS then
      filter[w].pointer[n] := c;
      filter[w].count := n + 1;
    else
      -- pointers overflow into the coarse vector
      for g: Group do filter[w].vector[g] := false; endfor;
      for p: Pointer do filter[w].vector[GroupOf(filter[w].pointer[p])] := true; endfor;
      filter[w].vector[GroupOf(c)] := true;
      undefine filter[w].pointer;
      undefine filter[w].count;
      filter[w].coarse := true;
    endif;
  endif;
  filter[w].state := F_S;
end;

procedure RemovePointer(w: Way; c: Core);
var n: PointerCount;
var kept: array [Pointer] of Core;
begin
  n := 0;
  undefine kept;
  for p: Pointer do
    if p < filter[w].count & filter[w].pointer[p] != c then
      kept[n] := filter[w].pointer[p];
      n := n + 1;
    endif;
  endfor;
  if n = 0 then
    ClearWay(w);
  else
    filter[w].pointer := kept;
    filter[w].count := n;
  endif;
end;

function Held(l: Line): boolean;
begin
  if bi.active & bi.line = l then return true; endif;
  for e: Entry do
    if (tracker[e].state = T_ACTIVE | tracker[e].state = T_REPLAY) & tracker[e].line = l then
      return true;
    endif;
  endfor;
  return false;
end;

function IsRead(op: Opcode): boolean;
begin
  return op = RdShared | op = RdUnique | op = CleanUnique;
end;

-- Snoop state helpers

function SnoopsDone(e: Entry): boolean;
begin
  for c: Core do
    if tracker[e].snoop[c] != SN_NONE & tracker[e].snoop[c] != SN_DONE then return false; endif;
  endfor;
  return true;
end;

function AnnouncedDataIn(e: Entry): boolean;
begin
  for c: Core do
    if tracker[e].snoop[c] = SN_DATA_WAIT then return false; endif;
  endfor;
  return true;
end;

-- No message in flight may still carry the home ID that is about to be reused
function InFlight(h: HomeId): boolean;
begin
  for s: Slot do
    if !isundefined(net[s].op) & !isundefined(net[s].hid.bi) & net[s].op != EvictAck then
      if net[s].hid.bi = h.bi then
        if h.bi then return true; endif;
        if net[s].hid.entry = h.entry then return true; endif;
      endif;
    endif;
  endfor;
  return false;
end;

procedure FreeEntry(e: Entry);
begin
  assert !InFlight(TrackerId(e)) "home ID reused while a message for it is in flight";
  for f: Entry do
    if tracker[f].state != T_FREE & !isundefined(tracker[f].ahead) then
      if tracker[f].ahead = e then undefine tracker[f].ahead; endif;
    endif;
  endfor;
  undefine tracker[e];
  tracker[e].state := T_FREE;
end;

-- Completion and release of a tracker entry
procedure Advance(e: Entry);
var ready: boolean;
var done: boolean;
begin
  if tracker[e].state != T_ACTIVE then return; endif;

  if IsRead(tracker[e].op) & !tracker[e].compSent then
    if VARIANT = COMPDATA_AT_MEMDATA then
      ready := tracker[e].memDataIn & AnnouncedDataIn(e);
    elsif VARIANT = COMPDATA_BEFORE_SNPDATA then
      ready := true;
      for c: Core do
        if tracker[e].snoop[c] = SN_WAIT | tracker[e].snoop[c] = SN_DATA_EARLY then ready := false; endif;
      endfor;
    else
      ready := SnoopsDone(e);
    endif;
    if tracker[e].withData then
      ready := ready & (tracker[e].memDataIn | tracker[e].snoopDataIn);
      if ready then
        Send(CompData, Home(), tracker[e].requester, tracker[e].line, TrackerId(e),
             tracker[e].buffer, false);
        tracker[e].compSent := true;
      endif;
    elsif ready then
      Send(Comp, Home(), tracker[e].requester, tracker[e].line, TrackerId(e), 0, false);
      tracker[e].compSent := true;
    endif;
  endif;

  if IsRead(tracker[e].op) then
    if VARIANT = FREE_AT_COMPACK then
      done := tracker[e].compAckIn;
    elsif VARIANT = COMPDATA_AT_MEMDATA then
      done := tracker[e].compAckIn & tracker[e].memDataIn & tracker[e].memWrOut = 0;
    else
      done := tracker[e].compAckIn & SnoopsDone(e) & tracker[e].memWrOut = 0
              & (!tracker[e].memRdSent | tracker[e].memDataIn);
    endif;
  elsif tracker[e].op = WriteBack then
    done := tracker[e].wbDataIn & tracker[e].memWrOut = 0;
  else
    done := true;
  endif;
  if done then FreeEntry(e); endif;
end;

procedure AdvanceBi();
var done: boolean;
begin
  if !bi.active then return; endif;
  done := true;
  for c: Core do
    if bi.snoop[c] = SN_WAIT | bi.snoop[c] = SN_DATA_WAIT | bi.snoop[c] = SN_DATA_EARLY then
      done := false;
    endif;
  endfor;
  if done & bi.memWrOut = 0 then
    assert !InFlight(BiId()) "BI home ID reused while a message for it is in flight";
    undefine bi;
    bi.active := false;
  endif;
end;

-- Snoops sent for a transaction or a victim
procedure SnoopWay(w: Way; op: Opcode; skipping: boolean; skip: Core; h: HomeId;
                   var snoop: array [Core] of SnoopState);
begin
  for c: Core do
    snoop[c] := SN_NONE;
    if Listed(w, c) & !(skipping & c = skip) then
      snoop[c] := SN_WAIT;
      Send(op, Home(), c, filter[w].line, h, 0, false);
    endif;
  endfor;
end;

-- Lookup: filter read, next state, victim and snoops, all in one step
procedure Lookup(e: Entry);
var w: Way;
var hit: boolean;
var found: boolean;
var op: Opcode;
var c: Core;
var l: Line;
var owner: Core;
begin
  op := tracker[e].op;
  c := tracker[e].requester;
  l := tracker[e].line;

  if IsRead(op) & !tracker[e].memRdSent then
    Send(MemRd, Home(), Memory(), l, TrackerId(e), 0, false);
    tracker[e].memRdSent := true;
    tracker[e].memDataIn := false;
    tracker[e].compSent := false;
    tracker[e].compAckIn := false;
    tracker[e].snoopDataIn := false;
    tracker[e].memWrOut := 0;
  endif;

  hit := HasWay(l);
  if hit then w := FindWay(l); endif;

  -- miss on a read needs a way, taken from an invalid one or a victim
  if IsRead(op) & !hit then
    found := false;
    for v: Way do
      if !found & filter[v].state = F_I then
        w := v;
        found := true;
      endif;
    endfor;
    if !found then
      for v: Way do
        if !found & (VARIANT = VICTIM_IGNORES_HELD | !Held(filter[v].line)) then
          w := v;
          found := true;
        endif;
      endfor;
      if !found | bi.active then
        tracker[e].state := T_REPLAY;
        return;
      endif;
      bi.active := true;
      bi.line := filter[w].line;
      bi.memWrOut := 0;
      SnoopWay(w, SnpInv, false, c, BiId(), bi.snoop);
    endif;
    ClearWay(w);
    filter[w].line := l;
    hit := true;
  endif;

  tracker[e].state := T_ACTIVE;
  for d: Core do tracker[e].snoop[d] := SN_NONE; endfor;

  switch op
  case RdShared:
    tracker[e].withData := true;
    if filter[w].state = F_E then
      owner := filter[w].pointer[0];
      assert owner != c "RdShared from the listed owner";
      SnoopWay(w, SnpShared, true, c, TrackerId(e), tracker[e].snoop);
    endif;
    if filter[w].state = F_I then
      filter[w].coarse := false;
      filter[w].count := 0;
    endif;
    AddSharer(w, c);

  case RdUnique, CleanUnique:
    if op = CleanUnique & (ExactlyListed(w, c) & filter[w].state = F_S
                           | VARIANT = CLEANUNIQUE_ALWAYS_COMP & filter[w].state != F_I) then
      tracker[e].withData := false;
    else
      tracker[e].withData := true;
    endif;
    if filter[w].state != F_I then
      SnoopWay(w, SnpInv, true, c, TrackerId(e), tracker[e].snoop);
    endif;
    SetOwner(w, l, c);

  case WriteBack:
    tracker[e].writeMemory := false;
    if hit then
      if filter[w].state = F_E & ExactlyListed(w, c) then
        tracker[e].writeMemory := true;
        ClearWay(w);
      elsif VARIANT = WBDATA_IF_LISTED & Listed(w, c) then
        tracker[e].writeMemory := true;
      endif;
    endif;
    tracker[e].wbDataIn := false;
    Send(WbGrant, Home(), c, l, TrackerId(e), 0, false);

  case Evict:
    if hit then
      if filter[w].state = F_E & ExactlyListed(w, c) then
        ClearWay(w);
      elsif filter[w].state = F_S & ExactlyListed(w, c) then
        RemovePointer(w, c);
      endif;
    endif;
    Send(EvictAck, Home(), c, l, TrackerId(e), 0, false);
  endswitch;

  if op = WriteBack then tracker[e].memWrOut := 0; endif;
  Advance(e);
end;

-- Core side of a snoop
procedure CoreSnoop(m: Message);
var c: Core;
var l: Line;
var follows: boolean;
var data: Value;
begin
  c := m.dst;
  l := m.line;
  follows := false;
  data := 0;
  alias line: cache[c][l] do
    switch line.state
    case C_M, C_MI:
      follows := true;
      data := line.data;
    endswitch;

    if m.op = SnpShared then
      switch line.state
      case C_M, C_E: line.state := C_S;
      case C_MI: line.state := C_MIG;
      endswitch;
    else
      switch line.state
      case C_M, C_E, C_S:
        line.state := C_I;
        undefine line.data;
      case C_SM:
        line.state := C_SMI;
        undefine line.data;
      case C_MI: line.state := C_MIG;
      endswitch;
    endif;
  endalias;

  Send(SnpResp, c, Home(), l, m.hid, 0, follows);
  if follows then
    Send(SnpData, c, Home(), l, m.hid, data, false);
  endif;
end;

-- Home side of a snoop response or snoop data
procedure HomeSnoopResponse(m: Message; var snoop: array [Core] of SnoopState);
var c: Core;
begin
  c := m.src;
  if m.op = SnpResp then
    switch snoop[c]
    case SN_WAIT:
      if m.follows then snoop[c] := SN_DATA_WAIT; else snoop[c] := SN_DONE; endif;
    case SN_DATA_EARLY:
      assert m.follows "SnpResp without data after SnpData";
      snoop[c] := SN_DONE;
    else
      error "unexpected SnpResp";
    endswitch;
  else
    switch snoop[c]
    case SN_WAIT: snoop[c] := SN_DATA_EARLY;
    case SN_DATA_WAIT: snoop[c] := SN_DONE;
    else
      error "unexpected SnpData";
    endswitch;
  endif;
end;

procedure Deliver(m: Message);
var e: Entry;
var c: Core;
begin
  -- memory
  if m.dst = Memory() then
    if m.op = MemRd then
      Send(MemData, Memory(), Home(), m.line, m.hid, memory[m.line], false);
    elsif m.op = MemWr then
      memory[m.line] := m.data;
      Send(MemWrAck, Memory(), Home(), m.line, m.hid, 0, false);
    else
      error "unexpected message at memory";
    endif;
    return;
  endif;

  -- cores
  if m.dst != Home() then
    c := m.dst;
    alias line: cache[c][m.line] do
      switch m.op
      case SnpShared, SnpInv:
        CoreSnoop(m);
      case CompData:
        assert m.data = FRESH "CompData returns a stale value";
        switch line.state
        case C_IS: line.state := C_S;
        case C_IM, C_SM, C_SMI: line.state := C_E;
        else error "unexpected CompData";
        endswitch;
        line.data := m.data;
        Send(CompAck, c, Home(), m.line, m.hid, 0, false);
      case Comp:
        if line.state = C_SM then
          line.state := C_E;
        else
          error "unexpected Comp (CleanUnique after losing the copy)";
        endif;
        Send(CompAck, c, Home(), m.line, m.hid, 0, false);
      case WbGrant:
        if line.state = C_MI | line.state = C_MIG then
          Send(WbData, c, Home(), m.line, m.hid, line.data, false);
          undefine line;
          line.state := C_I;
        else
          error "unexpected WbGrant";
        endif;
      case EvictAck:
        if line.state = C_XI then
          line.state := C_I;
        else
          error "unexpected EvictAck";
        endif;
      else
        error "unexpected message at a core";
      endswitch;
    endalias;
    return;
  endif;

  -- home: new request takes a free entry and queues behind any entry on its line
  if m.op = RdShared | m.op = RdUnique | m.op = CleanUnique | m.op = WriteBack | m.op = Evict then
    undefine e;
    for f: Entry do
      if isundefined(e) & tracker[f].state = T_FREE then e := f; endif;
    endfor;
    assert !isundefined(e) "request delivered with no free entry";
    undefine tracker[e];
    tracker[e].state := T_WAIT;
    tracker[e].op := m.op;
    tracker[e].requester := m.src;
    tracker[e].line := m.line;
    tracker[e].memRdSent := false;
    for f: Entry do
      if f != e & tracker[f].state != T_FREE then
        if tracker[f].line = m.line then tracker[e].ahead := f; endif;
      endif;
    endfor;
    return;
  endif;

  -- home: responses and data for a BI entry
  if m.hid.bi then
    assert bi.active & bi.line = m.line "message for a free or reused BI entry";
    switch m.op
    case SnpResp:
      HomeSnoopResponse(m, bi.snoop);
    case SnpData:
      HomeSnoopResponse(m, bi.snoop);
      Send(MemWr, Home(), Memory(), m.line, BiId(), m.data, false);
      bi.memWrOut := bi.memWrOut + 1;
    case MemWrAck:
      assert bi.memWrOut > 0 "unexpected MemWrAck at BI";
      bi.memWrOut := bi.memWrOut - 1;
      if VARIANT = BI_FREE_AT_MEMWRACK then
        for d: Core do
          if bi.snoop[d] != SN_NONE then bi.snoop[d] := SN_DONE; endif;
        endfor;
      endif;
    else
      error "unexpected message at BI";
    endswitch;
    AdvanceBi();
    return;
  endif;

  -- home: responses and data for a tracker entry
  e := m.hid.entry;
  assert (tracker[e].state = T_ACTIVE | tracker[e].state = T_REPLAY & m.op = MemData)
         & tracker[e].line = m.line "message for a free or reused entry";
  switch m.op
  case SnpResp:
    HomeSnoopResponse(m, tracker[e].snoop);
  case SnpData:
    HomeSnoopResponse(m, tracker[e].snoop);
    -- dirty snoop data always wins over memory data
    tracker[e].buffer := m.data;
    tracker[e].snoopDataIn := true;
    if !(VARIANT = NO_MEMWR_ON_SNPINV & tracker[e].op != RdShared) then
      Send(MemWr, Home(), Memory(), m.line, TrackerId(e), m.data, false);
      tracker[e].memWrOut := tracker[e].memWrOut + 1;
    endif;
  case MemData:
    assert tracker[e].memRdSent & !tracker[e].memDataIn "unexpected MemData";
    tracker[e].memDataIn := true;
    if !tracker[e].snoopDataIn then tracker[e].buffer := m.data; endif;
  case MemWrAck:
    assert tracker[e].memWrOut > 0 "unexpected MemWrAck";
    tracker[e].memWrOut := tracker[e].memWrOut - 1;
  case CompAck:
    assert IsRead(tracker[e].op) & tracker[e].compSent & !tracker[e].compAckIn "unexpected CompAck";
    tracker[e].compAckIn := true;
  case WbData:
    assert tracker[e].op = WriteBack & !tracker[e].wbDataIn "unexpected WbData";
    tracker[e].wbDataIn := true;
    if tracker[e].writeMemory then
      Send(MemWr, Home(), Memory(), m.line, TrackerId(e), m.data, false);
      tracker[e].memWrOut := tracker[e].memWrOut + 1;
    endif;
  else
    error "unexpected message at home";
  endswitch;
  Advance(e);
end;

function Accepts(m: Message): boolean;
begin
  if m.dst = Home() & (m.op = RdShared | m.op = RdUnique | m.op = CleanUnique
                       | m.op = WriteBack | m.op = Evict) then
    -- requests wait only for a free tracker entry
    return exists e: Entry do tracker[e].state = T_FREE endexists;
  endif;
  return true;
end;

-- Start

startstate "reset"
  undefine cache;
  for c: Core do
    for l: Line do cache[c][l].state := C_I; endfor;
  endfor;
  for w: Way do ClearWay(w); endfor;
  undefine tracker;
  for e: Entry do tracker[e].state := T_FREE; endfor;
  undefine bi;
  bi.active := false;
  for l: Line do
    memory[l] := FRESH;
  endfor;
  undefine net;
  draining := false;
end;

-- Cores

-- A core keeps one request outstanding at a time, to bound the state space
function Busy(c: Core): boolean;
begin
  return draining | exists l: Line do
    cache[c][l].state != C_I & cache[c][l].state != C_S
    & cache[c][l].state != C_E & cache[c][l].state != C_M
  endexists;
end;

ruleset c: Core; l: Line do
  alias line: cache[c][l] do

    rule "RdShared"
      line.state = C_I & !Busy(c)
    ==>
      line.state := C_IS;
      Send(RdShared, c, Home(), l, BiId(), 0, false);
    end;

    rule "RdUnique"
      line.state = C_I & !Busy(c)
    ==>
      line.state := C_IM;
      Send(RdUnique, c, Home(), l, BiId(), 0, false);
    end;

    rule "CleanUnique"
      line.state = C_S & !Busy(c)
    ==>
      line.state := C_SM;
      Send(CleanUnique, c, Home(), l, BiId(), 0, false);
    end;

    rule "Evict"
      (line.state = C_S | line.state = C_E) & !Busy(c)
    ==>
      line.state := C_XI;
      undefine line.data;
      Send(Evict, c, Home(), l, BiId(), 0, false);
    end;

    rule "WriteBack"
      line.state = C_M & !Busy(c)
    ==>
      line.state := C_MI;
      Send(WriteBack, c, Home(), l, BiId(), 0, false);
    end;

    rule "store"
      !draining & (line.state = C_E | line.state = C_M & memory[l] = FRESH)
    ==>
      line.state := C_M;
      Store(c, l);
    end;

  endalias;
end;

-- Network, in any order

ruleset s: Slot do
  rule "deliver"
    !isundefined(net[s].op) & Accepts(net[s])
  ==>
  var m: Message;
  begin
    m := net[s];
    Take(s);
    Deliver(m);
  end;
end;

-- Home: lookups of entries that head their line

ruleset e: Entry do
  rule "lookup"
    (tracker[e].state = T_WAIT & isundefined(tracker[e].ahead)
     & !(bi.active & bi.line = tracker[e].line))
    | tracker[e].state = T_REPLAY
  ==>
    Lookup(e);
  end;
end;

-- Properties

invariant "single writer, multiple readers"
  forall c: Core do forall l: Line do
    (cache[c][l].state = C_E | cache[c][l].state = C_M)
    -> forall d: Core do
         d = c | (cache[d][l].state != C_S & cache[d][l].state != C_SM
                  & cache[d][l].state != C_E & cache[d][l].state != C_M)
       endforall
  endforall endforall;

invariant "every copy holds the last written value"
  forall c: Core do forall l: Line do
    (cache[c][l].state = C_S | cache[c][l].state = C_SM
     | cache[c][l].state = C_E | cache[c][l].state = C_M)
    -> cache[c][l].data = FRESH
  endforall endforall;

invariant "one transaction per line, none beside a BI entry"
  forall e: Entry do
    (tracker[e].state = T_ACTIVE | tracker[e].state = T_REPLAY)
    -> (!(bi.active & bi.line = tracker[e].line)
        & forall f: Entry do
            f = e | tracker[f].state = T_FREE | tracker[f].state = T_WAIT
            | tracker[f].line != tracker[e].line
          endforall)
  endforall;

invariant "a line in the filter lists every core that holds it"
  forall c: Core do forall l: Line do
    (cache[c][l].state = C_S | cache[c][l].state = C_E | cache[c][l].state = C_M)
    -> (exists w: Way do filter[w].state != F_I & filter[w].line = l & Listed(w, c) endexists
        | bi.active & bi.line = l
        | exists e: Entry do tracker[e].state != T_FREE & tracker[e].line = l endexists)
  endforall endforall;

-- Progress: cores stop issuing at any point, and every open transaction must then finish.
-- A drained state that can only stutter is reported as a deadlock.

function Quiet(): boolean;
begin
  return !bi.active
         & (forall e: Entry do tracker[e].state = T_FREE endforall)
         & (forall s: Slot do isundefined(net[s].op) endforall);
end;

rule "drain"
  !draining
==>
  draining := true;
end;

rule "resume"
  draining & Quiet()
==>
  draining := false;
end;
