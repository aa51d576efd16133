-- orpiment-cmc event order across the trace and line channels

const
  WAYS: 2;
  LINES: 3;
  WINDOW: 12;
  TABLE_DEPTH: 2;
  LINE_BUFFER: 2;
  CORE_MISSES: 2;
  AHEAD: 3;
  LINE_QUEUE: 6;
  INVALIDATES: false;

  -- The emulation stops its memory, too, while the fabric is full.
  MEMORY_STOPS: false;

  -- The one-channel stamp wait can run out while a fill is still outstanding.
  STAMP_WAIT_SHORT: false;

type
  Way: 0..WAYS-1;
  Line: scalarset(LINES);
  Bit: 0..1;
  Stamp: 0..WINDOW-1;
  Lane: 0..1;
  TableIndex: 0..TABLE_DEPTH-1;
  BufferIndex: 0..LINE_BUFFER-1;
  MissIndex: 0..CORE_MISSES-1;
  TraceIndex: 0..AHEAD-1;
  LineQueueIndex: 0..LINE_QUEUE-1;

  Kind: enum { LOAD, STORE, INVALIDATE };
  LineKind: enum { FILL, EVICTION };
  LineStateCode: enum { INVALID, EXCLUSIVE, PENDING };
  Class: enum { CLASS_HIT, CLASS_WAY, CLASS_VICTIM, CLASS_WRITEBACK, CLASS_LOAD_DATA,
                CLASS_EVICT, CLASS_FILL, CLASS_STAMP, CLASS_OVERFLOW };

  LineState: record
    tag: Line;
    state: LineStateCode;
    dirty: boolean;
    data: Bit;
  end;

  TraceRecord: record
    kind: Kind;
    line: Line;
    data: Bit;
    hit: boolean;
    way: Way;
    writeback: boolean;
    stamp: Stamp;
    held: boolean;
  end;

  LineRecord: record
    kind: LineKind;
    line: Line;
    way: Way;
    data: Bit;
    stamp: Stamp;
  end;

  Waiter: record
    kind: Kind;
    data: Bit;
    stamp: Stamp;
  end;

  CoreMiss: record
    line: Line;
    way: Way;
    eviction_due: boolean;
    waiters: array[MissIndex] of Waiter;
    waiter_count: 0..CORE_MISSES;
  end;

  TableEntry: record
    line: Line;
    way: Way;
    kind: Kind;
    data: Bit;
  end;

  BufferEntry: record
    event: LineRecord;
    issued: boolean;
  end;

var
  -- emulated cache
  core_lines: array[Way] of LineState;
  core_plru: Bit;
  core_misses: array[MissIndex] of CoreMiss;
  core_miss_count: 0..CORE_MISSES;
  core_missed: 0..CORE_MISSES;
  ahead: 0..WINDOW;

  -- fabric
  trace_queue: array[TraceIndex] of TraceRecord;
  trace_count: 0..AHEAD;
  line_queue: array[LineQueueIndex] of LineRecord;
  line_queue_count: 0..LINE_QUEUE;

  -- checker
  lanes: array[Lane] of TraceRecord;
  line_buffer: array[BufferIndex] of BufferEntry;
  line_count: 0..LINE_BUFFER;
  table: array[TableIndex] of TableEntry;
  table_count: 0..TABLE_DEPTH;
  shadow_lines: array[Way] of LineState;
  shadow_plru: Bit;
  first_mismatch: Class;

-- Replacement

function Victim(lines: array[Way] of LineState; plru: Bit): Way;
begin
  for w: Way do
    if lines[w].state = INVALID then
      return w;
    endif;
  endfor;
  return plru;
end;

function Touched(w: Way): Bit;
begin
  if w = 0 then
    return 1;
  endif;
  return 0;
end;

function Valid(l: LineState): boolean;
begin
  return l.state = EXCLUSIVE;
end;

function HitWay(lines: array[Way] of LineState; line: Line; var way: Way): boolean;
begin
  for w: Way do
    if Valid(lines[w]) & lines[w].tag = line then
      way := w;
      return true;
    endif;
  endfor;
  return false;
end;

-- Emulated cache

function CoreMissOf(line: Line; var index: MissIndex): boolean;
begin
  for i: MissIndex do
    if i < core_miss_count & core_misses[i].line = line then
      index := i;
      return true;
    endif;
  endfor;
  return false;
end;

procedure PushTrace(r: TraceRecord);
begin
  trace_queue[trace_count] := r;
  trace_count := trace_count + 1;
end;

procedure PushLine(r: LineRecord);
begin
  assert line_queue_count < LINE_QUEUE "line queue of the model too short";
  line_queue[line_queue_count] := r;
  line_queue_count := line_queue_count + 1;
end;

procedure TakeStamp(var s: Stamp);
begin
  s := ahead;
  ahead := ahead + 1;
end;

function CoreCanTake(kind: Kind; line: Line): boolean;
var w: Way; i: MissIndex;
begin
  if HitWay(core_lines, line, w) | kind = INVALIDATE then
    return true;
  endif;
  if core_missed = CORE_MISSES then
    return false;
  endif;
  if CoreMissOf(line, i) then
    return true;
  endif;

  -- A victim still waiting for its fill holds the access in the core.
  return core_lines[Victim(core_lines, core_plru)].state != PENDING;
end;

procedure AddWaiter(var m: CoreMiss; r: TraceRecord);
begin
  m.waiters[m.waiter_count].kind := r.kind;
  if r.kind = STORE then
    m.waiters[m.waiter_count].data := r.data;
  else
    m.waiters[m.waiter_count].stamp := r.stamp;
  endif;
  m.waiter_count := m.waiter_count + 1;
end;

procedure CoreAccess(kind: Kind; line: Line; data: Bit);
var r: TraceRecord; w: Way; i: MissIndex; v: Way;
begin
  r.kind := kind;
  r.line := line;
  r.data := 0;
  r.hit := false;
  r.way := 0;
  r.writeback := false;
  r.held := false;
  TakeStamp(r.stamp);

  if HitWay(core_lines, line, w) then
    r.hit := true;
    r.way := w;
    switch kind
    case LOAD:
      r.data := core_lines[w].data;
      core_plru := Touched(w);
    case STORE:
      r.data := data;
      core_lines[w].data := data;
      core_lines[w].dirty := true;
      core_plru := Touched(w);
    case INVALIDATE:
      r.writeback := core_lines[w].dirty;
      core_lines[w].state := INVALID;
      core_lines[w].dirty := false;
      undefine core_lines[w].tag;
      undefine core_lines[w].data;
    endswitch;
    PushTrace(r);
    return;
  endif;

  if kind = INVALIDATE then
    PushTrace(r);
    return;
  endif;

  if kind = STORE then
    r.data := data;
  else
    r.held := true;
  endif;

  -- secondary miss
  if CoreMissOf(line, i) then
    r.way := core_misses[i].way;
    AddWaiter(core_misses[i], r);
    core_missed := core_missed + 1;
    PushTrace(r);
    return;
  endif;

  -- primary miss
  v := Victim(core_lines, core_plru);
  r.way := v;
  r.writeback := Valid(core_lines[v]) & core_lines[v].dirty;
  i := core_miss_count;
  undefine core_misses[i];
  core_misses[i].line := line;
  core_misses[i].way := v;
  core_misses[i].eviction_due := Valid(core_lines[v]);
  core_misses[i].waiter_count := 0;
  AddWaiter(core_misses[i], r);
  core_miss_count := core_miss_count + 1;
  core_missed := core_missed + 1;
  core_plru := Touched(v);
  core_lines[v].state := PENDING;
  core_lines[v].dirty := false;
  PushTrace(r);
end;

procedure ReleaseHeld(s: Stamp; data: Bit);
begin
  for t: TraceIndex do
    if t < trace_count then
      if trace_queue[t].stamp = s then
        assert trace_queue[t].held "held record missing";
        trace_queue[t].data := data;
        trace_queue[t].held := false;
      endif;
    endif;
  endfor;
end;

procedure CoreFill(i: MissIndex; data: Bit);
var r: LineRecord; m: CoreMiss; d: Bit;
begin
  m := core_misses[i];
  r.kind := FILL;
  r.line := m.line;
  r.way := m.way;
  r.data := data;
  TakeStamp(r.stamp);
  PushLine(r);

  -- waiting accesses, in stamp order
  d := data;
  core_lines[m.way].tag := m.line;
  core_lines[m.way].state := EXCLUSIVE;
  core_lines[m.way].dirty := false;
  for k: MissIndex do
    if k < m.waiter_count then
      if m.waiters[k].kind = STORE then
        d := m.waiters[k].data;
        core_lines[m.way].dirty := true;
      else
        ReleaseHeld(m.waiters[k].stamp, d);
      endif;
    endif;
  endfor;
  core_lines[m.way].data := d;
  core_missed := core_missed - m.waiter_count;

  for k: MissIndex do
    if k >= i & k < core_miss_count - 1 then
      core_misses[k] := core_misses[k + 1];
    endif;
  endfor;
  core_miss_count := core_miss_count - 1;
  undefine core_misses[core_miss_count];
end;

procedure CoreEviction(i: MissIndex);
var r: LineRecord; w: Way;
begin
  w := core_misses[i].way;
  r.kind := EVICTION;
  r.line := core_lines[w].tag;
  r.way := w;
  r.data := core_lines[w].data;
  TakeStamp(r.stamp);
  PushLine(r);
  core_misses[i].eviction_due := false;
end;

-- Checker

procedure Mismatch(c: Class);
begin
  if isundefined(first_mismatch) then
    first_mismatch := c;
  endif;
end;

function TableOf(line: Line; var way: Way): boolean;
begin
  for t: TableIndex do
    if t < table_count then
      if table[t].line = line then
        way := table[t].way;
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function HasTraceHead(): boolean;
begin
  return !isundefined(lanes[0].stamp) | !isundefined(lanes[1].stamp);
end;

function TraceHead(): Lane;
begin
  if isundefined(lanes[0].stamp) then
    return 1;
  endif;
  return 0;
end;

function HasLineHead(): boolean;
begin
  return exists b: BufferIndex do b < line_count & !line_buffer[b].issued end;
end;

function LineHead(): BufferIndex;
begin
  for b: BufferIndex do
    if b < line_count then
      if !line_buffer[b].issued then
        return b;
      endif;
    endif;
  endfor;
  error "no line head";
end;

function ReportedMiss(r: TraceRecord): boolean;
begin
  return !r.hit & r.kind != INVALIDATE;
end;

procedure CompareOutcome(r: TraceRecord; hit: boolean; way: Way; writeback: boolean);
begin
  if r.hit != hit then
    Mismatch(CLASS_HIT);
  elsif hit & r.way != way then
    Mismatch(CLASS_WAY);
  elsif !hit & r.kind != INVALIDATE & r.way != way then
    Mismatch(CLASS_VICTIM);
  endif;
  if r.writeback != writeback then
    Mismatch(CLASS_WRITEBACK);
  endif;
end;

procedure ApplyAccess(r: TraceRecord; secondary: boolean; reserved: Way);
var w: Way; v: Way;
begin
  if HitWay(shadow_lines, r.line, w) then
    CompareOutcome(r, true, w, r.kind = INVALIDATE & shadow_lines[w].dirty);
    switch r.kind
    case LOAD:
      if shadow_lines[w].data != r.data then
        Mismatch(CLASS_LOAD_DATA);
      endif;
      shadow_plru := Touched(w);
    case STORE:
      shadow_lines[w].data := r.data;
      shadow_lines[w].dirty := true;
      shadow_plru := Touched(w);
    case INVALIDATE:
      shadow_lines[w].state := INVALID;
      shadow_lines[w].dirty := false;
      undefine shadow_lines[w].tag;
      undefine shadow_lines[w].data;
    endswitch;
    return;
  endif;

  if r.kind = INVALIDATE then
    CompareOutcome(r, false, 0, false);
    return;
  endif;

  if secondary then
    CompareOutcome(r, false, reserved, false);
    return;
  endif;

  v := Victim(shadow_lines, shadow_plru);
  CompareOutcome(r, false, v, Valid(shadow_lines[v]) & shadow_lines[v].dirty);
  shadow_plru := Touched(v);
  shadow_lines[v].state := PENDING;
  shadow_lines[v].dirty := false;
end;

procedure TableAllocate(r: TraceRecord; way: Way);
begin
  table[table_count].line := r.line;
  table[table_count].way := way;
  table[table_count].kind := r.kind;
  table[table_count].data := r.data;
  table_count := table_count + 1;
end;

-- Stamps are kept relative to the next stamp expected, which is 0.
procedure Advance();
begin
  for t: TraceIndex do
    if t < trace_count then
      trace_queue[t].stamp := trace_queue[t].stamp - 1;
    endif;
  endfor;
  for l: Lane do
    if !isundefined(lanes[l].stamp) then
      lanes[l].stamp := lanes[l].stamp - 1;
    endif;
  endfor;
  for q: LineQueueIndex do
    if q < line_queue_count then
      line_queue[q].stamp := line_queue[q].stamp - 1;
    endif;
  endfor;
  for b: BufferIndex do
    if b < line_count then
      if !line_buffer[b].issued then
        line_buffer[b].event.stamp := line_buffer[b].event.stamp - 1;
      endif;
    endif;
  endfor;
  for i: MissIndex do
    if i < core_miss_count then
      for k: MissIndex do
        if k < core_misses[i].waiter_count then
          if !isundefined(core_misses[i].waiters[k].stamp) then
            core_misses[i].waiters[k].stamp := core_misses[i].waiters[k].stamp - 1;
          endif;
        endif;
      endfor;
    endif;
  endfor;
  ahead := ahead - 1;
end;

procedure PopLane(l: Lane);
begin
  undefine lanes[l];
  Advance();
end;

procedure ApplyFill(e: LineRecord);
var first: boolean; t: 0..TABLE_DEPTH;
begin
  if shadow_lines[e.way].state != PENDING then
    Mismatch(CLASS_FILL);
  endif;
  shadow_lines[e.way].tag := e.line;
  shadow_lines[e.way].state := EXCLUSIVE;
  shadow_lines[e.way].dirty := false;
  shadow_lines[e.way].data := e.data;

  -- The oldest entry rides with the fill, the others follow as data operations.
  t := 0;
  while t < table_count do
    if table[t].line = e.line then
      if table[t].kind = STORE then
        shadow_lines[e.way].data := table[t].data;
        shadow_lines[e.way].dirty := true;
      elsif shadow_lines[e.way].data != table[t].data then
        Mismatch(CLASS_LOAD_DATA);
      endif;
      for k: TableIndex do
        if k >= t & k < table_count - 1 then
          table[k] := table[k + 1];
        endif;
      endfor;
      table_count := table_count - 1;
      undefine table[table_count];
    else
      t := t + 1;
    endif;
  endwhile;
end;

procedure ApplyEviction(e: LineRecord);
begin
  if shadow_lines[e.way].state != PENDING | shadow_lines[e.way].tag != e.line then
    Mismatch(CLASS_EVICT);
  elsif shadow_lines[e.way].data != e.data then
    Mismatch(CLASS_EVICT);
  endif;
end;

function TraceEmpty(): boolean;
begin
  return !HasTraceHead() & trace_count = 0;
end;

function LineEmpty(): boolean;
begin
  return !HasLineHead() & line_queue_count = 0;
end;

-- The fabric presents a record as soon as it has one, so delivery is folded into every step.
procedure Deliver();
var count: 0..2;
begin
  if isundefined(lanes[0].stamp) & isundefined(lanes[1].stamp) & trace_count > 0 then
    if !trace_queue[0].held then
      count := 1;
      lanes[0] := trace_queue[0];
      if trace_count > 1 then
        if !trace_queue[1].held then
          count := 2;
          lanes[1] := trace_queue[1];
        endif;
      endif;
      for t: TraceIndex do
        if t + count < AHEAD then
          trace_queue[t] := trace_queue[t + count];
        else
          undefine trace_queue[t];
        endif;
      endfor;
      trace_count := trace_count - count;
    endif;
  endif;

  while line_queue_count > 0 & line_count < LINE_BUFFER do
    line_buffer[line_count].event := line_queue[0];
    line_buffer[line_count].issued := false;
    line_count := line_count + 1;
    for q: LineQueueIndex do
      if q + 1 < LINE_QUEUE then
        line_queue[q] := line_queue[q + 1];
      else
        undefine line_queue[q];
      endif;
    endfor;
    line_queue_count := line_queue_count - 1;
  endwhile;
end;

-- Start

startstate
begin
  undefine core_lines;
  for w: Way do
    core_lines[w].state := INVALID;
    core_lines[w].dirty := false;
  endfor;
  shadow_lines := core_lines;
  core_plru := 0;
  shadow_plru := 0;
  undefine core_misses;
  core_miss_count := 0;
  core_missed := 0;
  ahead := 0;
  undefine trace_queue;
  trace_count := 0;
  undefine line_queue;
  line_queue_count := 0;
  undefine lanes;
  undefine line_buffer;
  line_count := 0;
  undefine table;
  table_count := 0;
  undefine first_mismatch;
end;

-- Emulated cache

ruleset line: Line; kind: Kind; data: Bit do
  rule "core access"
    ahead < AHEAD & trace_count < AHEAD & (kind = STORE | data = 0)
    & (INVALIDATES | kind != INVALIDATE) & CoreCanTake(kind, line)
  ==>
  begin
    CoreAccess(kind, line, data);
    Deliver();
  end;
end;

ruleset i: MissIndex do
  rule "core eviction"
    i < core_miss_count & core_misses[i].eviction_due & (!MEMORY_STOPS | ahead < AHEAD)
  ==>
  begin
    CoreEviction(i);
    Deliver();
  end;
end;

-- Memory always returns 0, so a store that is lost or applied out of order shows.
ruleset i: MissIndex do
  rule "memory fill"
    i < core_miss_count & !core_misses[i].eviction_due & (!MEMORY_STOPS | ahead < AHEAD)
  ==>
  begin
    CoreFill(i, 0);
    Deliver();
  end;
end;

-- Tracker issue, one event per cycle in this bank

rule "issue trace record"
  HasTraceHead() & lanes[TraceHead()].stamp = 0
==>
var l: Lane; r: TraceRecord; way: Way; secondary: boolean;
begin
  l := TraceHead();
  r := lanes[l];
  secondary := false;
  way := r.way;
  if ReportedMiss(r) then
    secondary := TableOf(r.line, way);
    if table_count < TABLE_DEPTH then
      TableAllocate(r, way);
    else
      -- The fill that would free an entry is newer, so the wait ends only by time-out.
      Mismatch(CLASS_OVERFLOW);
    endif;
  endif;
  ApplyAccess(r, secondary, way);
  PopLane(l);
  Deliver();
end;

rule "issue line record"
  HasLineHead() & line_buffer[LineHead()].event.stamp = 0
==>
var b: BufferIndex;
begin
  b := LineHead();
  if line_buffer[b].event.kind = FILL then
    ApplyFill(line_buffer[b].event);
  else
    ApplyEviction(line_buffer[b].event);
  endif;
  line_buffer[b].issued := true;
  undefine line_buffer[b].event.stamp;
  Advance();
  Deliver();
end;

rule "line buffer release"
  line_count > 0 & line_buffer[0].issued
==>
begin
  for b: BufferIndex do
    if b + 1 < LINE_BUFFER then
      line_buffer[b] := line_buffer[b + 1];
    else
      undefine line_buffer[b];
    endif;
  endfor;
  line_count := line_count - 1;
  Deliver();
end;

-- Stamp faults

rule "stamp lost, both heads"
  HasTraceHead() & HasLineHead() & lanes[TraceHead()].stamp != 0
  & line_buffer[LineHead()].event.stamp != 0
==>
begin
  Mismatch(CLASS_STAMP);
end;

-- An untimed model cannot count 256 cycles. The wait is taken to outlast the fabric and the
-- release of issued line buffer entries. With STAMP_WAIT_SHORT it may also run out while a
-- missed LOAD's record waits in the fabric for its fill, as it does when memory takes longer.
rule "stamp lost, one head"
  HasTraceHead() & LineEmpty() & lanes[TraceHead()].stamp != 0
  | HasLineHead() & line_buffer[LineHead()].event.stamp != 0
    & (STAMP_WAIT_SHORT & !HasTraceHead() | TraceEmpty())
==>
begin
  Mismatch(CLASS_STAMP);
end;

-- Properties

invariant "no mismatch against a correct emulated cache"
  isundefined(first_mismatch) | CORE_MISSES > TABLE_DEPTH & first_mismatch = CLASS_OVERFLOW;

invariant "one line per way"
  !isundefined(first_mismatch) | forall v: Way do forall w: Way do
    v != w & Valid(shadow_lines[v]) & Valid(shadow_lines[w]) -> shadow_lines[v].tag != shadow_lines[w].tag
  end end;

invariant "a way is reserved once"
  !isundefined(first_mismatch) | forall s: TableIndex do forall t: TableIndex do
    s < table_count & t < table_count & table[s].line != table[t].line -> table[s].way != table[t].way
  end end;

invariant "stamp window fits the model"
  ahead < WINDOW;

cover "line buffer full with the trace channel idle"
  line_count = LINE_BUFFER & TraceEmpty();

cover "in-flight table full"
  table_count = TABLE_DEPTH;

cover "eviction waits for an older record"
  HasLineHead() & line_buffer[LineHead()].event.kind = EVICTION
  & line_buffer[LineHead()].event.stamp != 0;

cover "secondary miss"
  TABLE_DEPTH = 1 | exists s: TableIndex do exists t: TableIndex do
    s < t & t < table_count & table[s].line = table[t].line end end;
