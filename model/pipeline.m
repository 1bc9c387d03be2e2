-- Bucheon-HA filter lookup pipeline, cycle by cycle

const
  SETS: 2;
  WAYS: 1;
  LINES: 3;
  ENTRIES: 3;
  DRAIN_LIMIT: 48;

  -- 0 is the pipeline as specified; the others are known-bad rules that must fail
  VARIANT: 0;
  PORT_C1_ONLY: 1;
  MEMRD_ON_REPLAY: 2;
  CAM_ONE_CYCLE_LATE: 3;
  NO_SET_BUSY: 4;

type
  Line: 0..LINES-1;
  Set: 0..SETS-1;
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Stage: 2..5;
  Op: enum { RdShared, RdUnique, Evict };
  WayState: enum { W_I, W_S, W_E };

  Word: record
    state: WayState;
    line: Line;
  end;
  SetWords: array [Way] of Word;

  Outcome: enum { O_UPDATE, O_FILL, O_REPLAY };

  Lookup: record
    valid: boolean;
    entry: Entry;
    line: Line;
    op: Op;
    held: array [Way] of boolean;
    words: SetWords;
    victim: Way;
    outcome: Outcome;
    takesBi: boolean;
  end;

  EntryState: enum { T_FREE, T_WAIT, T_PIPE, T_ACTIVE };

  TrackerEntry: record
    state: EntryState;
    line: Line;
    op: Op;
    ahead: boolean;
    memRdSent: boolean;
    stale: boolean;
    holds: boolean;
    way: Way;
    visible: boolean;
  end;

var
  bank: array [Set] of SetWords;
  reference: array [Set] of SetWords;
  pipe: array [Stage] of Lookup;
  tracker: array [Entry] of TrackerEntry;
  biActive: boolean;
  biReserved: boolean;
  biLine: Line;
  draining: boolean;
  drainCycles: 0..DRAIN_LIMIT;

function SetOf(l: Line): Set;
begin
  if l < LINES - 1 then return 0; endif;
  return 1;
end;

function IsRead(op: Op): boolean;
begin
  return op = RdShared | op = RdUnique;
end;

procedure ClearLookup(var x: Lookup);
begin
  undefine x;
  x.valid := false;
end;

procedure ClearEntry(e: Entry);
begin
  undefine tracker[e];
  tracker[e].state := T_FREE;
end;

-- Next state of a set, the same function for the bank's R4 and the reference
function NextWords(words: SetWords; op: Op; l: Line; victim: Way; hitting: boolean): SetWords;
var result: SetWords;
begin
  result := words;
  for w: Way do
    if words[w].state != W_I & words[w].line = l then
      switch op
      case RdShared:
        result[w].state := W_S;
      case RdUnique:
        result[w].state := W_E;
      case Evict:
        undefine result[w];
        result[w].state := W_I;
      endswitch;
    endif;
  endfor;
  if !hitting & IsRead(op) then
    result[victim].line := l;
    if op = RdShared then result[victim].state := W_S; else result[victim].state := W_E; endif;
  endif;
  return result;
end;

function Hits(words: SetWords; l: Line): boolean;
begin
  return exists w: Way do words[w].state != W_I & words[w].line = l endexists;
end;

function SetBusy(s: Set): boolean;
begin
  return exists st: Stage do pipe[st].valid & SetOf(pipe[st].line) = s endexists;
end;

-- Bank port rule: no new lookup in c if one was taken in c-1 (now in R2) or c-3 (now in R4)
function PortFree(): boolean;
begin
  if pipe[2].valid then return false; endif;
  if VARIANT != PORT_C1_ONLY & pipe[4].valid then return false; endif;
  return true;
end;

-- Ways of a set that the CAM reports as held by tracker and BI entries
function HeldWay(s: Set; w: Way): boolean;
begin
  return exists e: Entry do
    tracker[e].state = T_ACTIVE & tracker[e].visible & tracker[e].holds
    & SetOf(tracker[e].line) = s & tracker[e].way = w
  endexists;
end;

function LineBusy(l: Line; self: Entry): boolean;
begin
  if biActive & biLine = l then return true; endif;
  return exists e: Entry do
    e != self & tracker[e].state != T_FREE & tracker[e].state != T_WAIT & tracker[e].line = l
  endexists;
end;

function Eligible(e: Entry): boolean;
begin
  return tracker[e].state = T_WAIT & !tracker[e].ahead & !LineBusy(tracker[e].line, e);
end;

procedure Launch(e: Entry; var slot: Lookup);
var s: Set;
begin
  s := SetOf(tracker[e].line);
  slot.valid := true;
  slot.entry := e;
  slot.line := tracker[e].line;
  slot.op := tracker[e].op;
  for w: Way do slot.held[w] := HeldWay(s, w); endfor;
  tracker[e].state := T_PIPE;
  if IsRead(tracker[e].op) & !tracker[e].memRdSent then
    tracker[e].memRdSent := true;
    tracker[e].stale := false;
  endif;
end;

procedure Complete(e: Entry);
begin
  for f: Entry do
    if tracker[f].state = T_WAIT & tracker[f].line = tracker[e].line then
      tracker[f].ahead := false;
    endif;
  endfor;
  ClearEntry(e);
end;

-- One clock cycle of the whole block
procedure Cycle(request: boolean; op: Op; l: Line; finish: boolean; finished: Entry;
                biFinish: boolean; pick: Way);
var launch: Lookup;
var launched: boolean;
var e: Entry;
var s: Set;
var found: boolean;
var expected: SetWords;
var reads: boolean;
var writes: boolean;
begin
  ClearLookup(launch);
  launched := false;

  -- R1: arbitration, CAM by line and by set, from the state at the start of the cycle
  for k: Entry do
    if !launched & Eligible(k) & PortFree() then
      if VARIANT != NO_SET_BUSY & SetBusy(SetOf(tracker[k].line)) then
        launched := true;
      else
        Launch(k, launch);
        launched := true;
      endif;
    endif;
  endfor;

  if request then
    found := false;
    for k: Entry do
      if !found & tracker[k].state = T_FREE then
        e := k;
        found := true;
      endif;
    endfor;
    assert found "request offered with no free entry";
    tracker[e].state := T_WAIT;
    tracker[e].line := l;
    tracker[e].op := op;
    tracker[e].memRdSent := false;
    tracker[e].stale := false;
    tracker[e].holds := false;
    tracker[e].visible := false;
    tracker[e].ahead := exists k: Entry do
      k != e & tracker[k].state != T_FREE & tracker[k].line = l endexists;
    if !tracker[e].ahead & !(biActive & biLine = l) & !launched & PortFree() then
      if VARIANT != NO_SET_BUSY & SetBusy(SetOf(l)) then
        -- set-busy replay in R1: no MemRd leaves with it
        if VARIANT = MEMRD_ON_REPLAY & IsRead(op) then
          tracker[e].memRdSent := true;
        endif;
      else
        Launch(e, launch);
      endif;
      launched := true;
    endif;
  endif;

  -- results that the CAM sees only a cycle later
  if VARIANT = CAM_ONE_CYCLE_LATE then
    for k: Entry do
      if tracker[k].state = T_ACTIVE & !tracker[k].visible then
        tracker[k].visible := true;
      endif;
    endfor;
  endif;

  -- macro ports this cycle: read at the end of R2, write at the end of R5
  reads := pipe[2].valid;
  writes := pipe[5].valid & pipe[5].outcome != O_REPLAY;
  assert !(reads & writes) "read and write hit the bank macros in one cycle";
  assert !(pipe[3].valid & pipe[4].valid) "word register holds two lookups";

  -- R5: write, reference check, result to the tracker
  if pipe[5].valid then
    alias x: pipe[5] do
      e := x.entry;
      s := SetOf(x.line);
      if x.outcome = O_REPLAY then
        tracker[e].state := T_WAIT;
      else
        expected := NextWords(reference[s], x.op, x.line, x.victim, x.outcome = O_UPDATE);
        assert x.words = expected "bank write differs from the reference";
        if x.outcome = O_FILL & reference[s][x.victim].state != W_I then
          assert !LineBusy(reference[s][x.victim].line, e) "victim line has a live transaction";
          for k: Entry do
            if tracker[k].state != T_FREE & tracker[k].line = reference[s][x.victim].line
               & tracker[k].memRdSent then
              tracker[k].stale := true;
            endif;
          endfor;
        endif;
        if x.outcome = O_FILL then
          assert !tracker[e].stale "read completes with memory data older than the victim write-back";
        endif;
        if x.takesBi then
          biActive := true;
          biReserved := false;
          biLine := reference[s][x.victim].line;
        endif;
        bank[s] := x.words;
        reference[s] := expected;
        tracker[e].state := T_ACTIVE;
        tracker[e].holds := Hits(x.words, x.line);
        if tracker[e].holds then
          for w: Way do
            if x.words[w].state != W_I & x.words[w].line = x.line then tracker[e].way := w; endif;
          endfor;
        endif;
        tracker[e].visible := VARIANT != CAM_ONE_CYCLE_LATE;
      endif;
    endalias;
  endif;
  assert bank = reference "filter differs from the reference";

  -- R4: ECC check and next state into the word register
  if pipe[4].valid then
    alias x: pipe[4] do
      if x.outcome != O_REPLAY then
        x.words := NextWords(x.words, x.op, x.line, x.victim, x.outcome = O_UPDATE);
      endif;
    endalias;
  endif;

  -- R3: raw compare and victim choice, leaving out held ways
  if pipe[3].valid then
    alias x: pipe[3] do
      if Hits(x.words, x.line) | !IsRead(x.op) then
        x.outcome := O_UPDATE;
        x.takesBi := false;
      else
        found := false;
        for w: Way do
          if !found & x.words[w].state = W_I then
            x.victim := w;
            found := true;
          endif;
        endfor;
        x.takesBi := false;
        if !found & !x.held[pick] then
          x.victim := pick;
          found := true;
          x.takesBi := true;
        endif;
        if !found | x.takesBi & (biActive | biReserved) then
          x.outcome := O_REPLAY;
          undefine x.victim;
          x.takesBi := false;
        else
          x.outcome := O_FILL;
          if x.takesBi then biReserved := true; endif;
        endif;
      endif;
    endalias;
  endif;

  -- R2: the bank samples the read
  if pipe[2].valid then
    pipe[2].words := bank[SetOf(pipe[2].line)];
  endif;

  -- advance
  pipe[5] := pipe[4];
  pipe[4] := pipe[3];
  pipe[3] := pipe[2];
  pipe[2] := launch;

  -- transactions and BI entries finish
  if finish then Complete(finished); endif;
  if biFinish then
    biActive := false;
    undefine biLine;
  endif;
end;

function FreeEntry(): boolean;
begin
  return exists e: Entry do tracker[e].state = T_FREE endexists;
end;

function Quiet(): boolean;
begin
  return !biActive & (forall e: Entry do tracker[e].state = T_FREE endforall);
end;

startstate "reset"
  for s: Set do
    undefine bank[s];
    for w: Way do bank[s][w].state := W_I; endfor;
  endfor;
  reference := bank;
  for st: Stage do ClearLookup(pipe[st]); endfor;
  for e: Entry do ClearEntry(e); endfor;
  biActive := false;
  biReserved := false;
  undefine biLine;
  draining := false;
  undefine drainCycles;
end;

-- Normal running: any request each cycle, transactions and BI entries finish at any time
ruleset op: Op; l: Line; p: Way do
  rule "cycle with request"
    !draining & FreeEntry()
  ==>
    Cycle(true, op, l, false, 0, false, p);
  end;
end;

ruleset p: Way do
  rule "cycle"
    !draining
  ==>
    Cycle(false, RdShared, 0, false, 0, false, p);
  end;

  ruleset e: Entry do
    rule "cycle, transaction finishes"
      !draining & tracker[e].state = T_ACTIVE
    ==>
      Cycle(false, RdShared, 0, true, e, false, p);
    end;
  end;

  rule "cycle, BI entry finishes"
    !draining & biActive
  ==>
    Cycle(false, RdShared, 0, false, 0, true, p);
  end;
end;

-- Draining: no new requests, everything finishes as soon as it can, within a bound
rule "drain"
  !draining
==>
  draining := true;
  drainCycles := 0;
end;

ruleset p: Way do
  rule "drain cycle"
    draining & !Quiet()
  ==>
  var done: boolean;
  begin
    assert drainCycles < DRAIN_LIMIT "a request did not complete";
    done := false;
    for e: Entry do
      if !done & tracker[e].state = T_ACTIVE then
        Cycle(false, RdShared, 0, true, e, biActive, p);
        done := true;
      endif;
    endfor;
    if !done then Cycle(false, RdShared, 0, false, 0, biActive, p); endif;
    drainCycles := drainCycles + 1;
  end;
end;

rule "resume"
  draining & Quiet()
==>
  draining := false;
  undefine drainCycles;
end;
