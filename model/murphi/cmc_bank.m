-- orpiment-cmc bank pipeline, cycle by cycle, with the tracker's issue rules and mirrors

const
  WAYS: 2;
  LINES: 3;
  FILL_ROWS: 2;
  CORE_MISSES: 2;
  WAITERS: 2;
  PENDING_OPS: 3;
  INVALIDATES: true;

  -- proposed rules, false gives the specification as written
  FILL_WAITS_FOR_PARK: true;
  PARK_SEES_ROW_WRITES: true;
  FILL_DISCARDS_AT_E6: true;
  MIRROR_MATCHES_WAY: true;

type
  Way: 0..WAYS-1;
  Line: scalarset(LINES);
  Beat: scalarset(2);
  Bit: 0..1;
  Stage: 3..7;
  MissIndex: 0..CORE_MISSES-1;
  WaiterIndex: 0..WAITERS-1;
  FillRowIndex: 0..FILL_ROWS-1;
  PendingIndex: 0..PENDING_OPS-1;

  Kind: enum { LOAD, STORE, INVALIDATE };
  OpCode: enum { ACCESS, DATA, FILL, FILL_READ, EVICT, FREE_SLOT };
  LineStateCode: enum { INVALID, EXCLUSIVE, PENDING };

  Row: array[Way] of Line;

  Op: record
    code: OpCode;
    kind: Kind;
    line: Line;
    beat: Beat;
    way: Way;
    hit: boolean;
    secondary: boolean;
    park: boolean;
    skip: boolean;
    expected: Bit;
    evicted: array[Beat] of Bit;
    row: Row;
    bank_hit: boolean;
    bank_way: Way;
    read: Bit;
    reads: array[Beat] of Bit;
    value: Bit;
  end;

  LineState: record
    tag: Line;
    state: LineStateCode;
    dirty: boolean;
    data: array[Beat] of Bit;
  end;

  Waiter: record
    kind: Kind;
    beat: Beat;
  end;

  Miss: record
    line: Line;
    way: Way;
    eviction_due: boolean;
    parked: boolean;
    waiters: array[WaiterIndex] of Waiter;
    waiter_count: 0..WAITERS;
  end;

  -- The line is a model-only field that lets a drain check whose beat it writes.
  WriteBuffer: record
    full: boolean;
    way: Way;
    data: Bit;
    line: Line;
  end;

  ParkedRow: record
    way: Way;
    row: Row;
  end;

var
  -- emulated cache
  core_lines: array[Way] of LineState;
  core_plru: Way;
  misses: array[MissIndex] of Miss;
  miss_count: 0..CORE_MISSES;
  missed: 0..CORE_MISSES;

  -- tracker
  pending: array[PendingIndex] of Op;
  pending_count: 0..PENDING_OPS;
  mirror_buffers: array[Beat] of WriteBuffer;
  mirror_parked: 0..FILL_ROWS;

  -- bank
  pipe: array[Stage] of Op;
  tag_row: Row;
  line_states: array[Way] of LineStateCode;
  dirty: array[Way] of boolean;
  plru: Way;
  macros: array[Beat] of array[Way] of Bit;
  buffers: array[Beat] of WriteBuffer;
  parked_rows: array[FillRowIndex] of ParkedRow;
  scratch_row: Row;

-- Replacement

function Victim(lines: array[Way] of LineState; p: Way): Way;
begin
  for w: Way do
    if lines[w].state = INVALID then
      return w;
    endif;
  endfor;
  return p;
end;

function Touched(w: Way): Way;
begin
  return WAYS - 1 - w;
end;

function CoreHit(line: Line; var way: Way): boolean;
begin
  for w: Way do
    if core_lines[w].state = EXCLUSIVE & core_lines[w].tag = line then
      way := w;
      return true;
    endif;
  endfor;
  return false;
end;

function MissOf(line: Line; var index: MissIndex): boolean;
begin
  for i: MissIndex do
    if i < miss_count then
      if misses[i].line = line then
        index := i;
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Request-field rules, shared by the bank and the tracker's mirror

function Present(o: Op): boolean;
begin
  return !isundefined(o.code);
end;

function LoadOrStore(o: Op): boolean;
begin
  return Present(o) & (o.code = ACCESS | o.code = DATA) & o.kind != INVALIDATE;
end;

function UsesMacro(o: Op; b: Beat): boolean;
begin
  if !Present(o) then
    return false;
  endif;
  if o.code = FILL | o.code = EVICT then
    return true;
  endif;
  return LoadOrStore(o) & o.beat = b & !o.skip;
end;

function StoreOp(o: Op): boolean;
begin
  return LoadOrStore(o) & o.kind = STORE;
end;

function Discards(o: Op; at_e6: boolean): boolean;
begin
  if !Present(o) then
    return false;
  endif;
  if o.code = FILL then
    return at_e6 = FILL_DISCARDS_AT_E6;
  endif;
  return o.code = EVICT & !at_e6;
end;

-- One edge of the mirror: entering_e6 and entering_e7 are the operations that reach those stages.
procedure MirrorEdge(var m: array[Beat] of WriteBuffer; entering_e6: Op; entering_e7: Op);
begin
  for b: Beat do
    if m[b].full & !UsesMacro(entering_e6, b) then
      undefine m[b];
      m[b].full := false;
    endif;
    if m[b].full & Discards(entering_e6, true) then
      if m[b].way = entering_e6.way then
        undefine m[b];
        m[b].full := false;
      endif;
    endif;
    if m[b].full & Discards(entering_e7, false) then
      if m[b].way = entering_e7.way then
        undefine m[b];
        m[b].full := false;
      endif;
    endif;
  endfor;
  if StoreOp(entering_e7) then
    m[entering_e7.beat].full := true;
    m[entering_e7.beat].way := entering_e7.way;
    m[entering_e7.beat].line := entering_e7.line;
    undefine m[entering_e7.beat].data;
  endif;
end;

-- A store issues only when its buffer, as the mirror sees it after the store's own E6, is empty
-- or holds the same line.
function StoreMayIssue(o: Op): boolean;
var m: array[Beat] of WriteBuffer; none: Op;
begin
  if !StoreOp(o) then
    return true;
  endif;
  undefine none;
  m := mirror_buffers;
  MirrorEdge(m, pipe[5], pipe[6]);
  MirrorEdge(m, pipe[4], pipe[5]);
  MirrorEdge(m, pipe[3], pipe[4]);
  MirrorEdge(m, o, pipe[3]);
  if !m[o.beat].full then
    return true;
  endif;
  return m[o.beat].line = o.line & (!MIRROR_MATCHES_WAY | m[o.beat].way = o.way);
end;

function SkipsRead(o: Op): boolean;
begin
  return StoreOp(o) & LoadOrStore(pipe[3]) & pipe[3].line = o.line & pipe[3].beat = o.beat;
end;

-- Bank edges

function Forward(b: Beat; w: Way; macro_value: Bit): Bit;
begin
  if buffers[b].full then
    if buffers[b].way = w then
      return buffers[b].data;
    endif;
  endif;
  return macro_value;
end;

procedure EnterE3(var o: Op);
var row: Row; found: boolean;
begin
  if !Present(o) then
    return;
  endif;
  if o.code != FILL then
    o.row := tag_row;
    return;
  endif;

  found := false;
  if o.park then
    for e: FillRowIndex do
      if !isundefined(parked_rows[e].way) then
        if parked_rows[e].way = o.way then
          row := parked_rows[e].row;
          undefine parked_rows[e];
          found := true;
        endif;
      endif;
    endfor;
    assert found "fill finds no parked row";
  else
    row := scratch_row;
    undefine scratch_row;
  endif;
  row[o.way] := o.line;
  tag_row := row;
  for e: FillRowIndex do
    if !isundefined(parked_rows[e].way) then
      parked_rows[e].row[o.way] := o.line;
    endif;
  endfor;
end;

procedure EnterE4(var o: Op);
begin
  if Present(o) then
    if o.code = FILL_READ then
      scratch_row := o.row;
    endif;
  endif;
end;

function RowHit(o: Op; var way: Way): boolean;
begin
  for w: Way do
    if line_states[w] = EXCLUSIVE & !isundefined(o.row[w]) then
      if o.row[w] = o.line then
        way := w;
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure Park(o: Op; v: Way);
var row: Row; free: boolean;
begin
  if PARK_SEES_ROW_WRITES then
    row := tag_row;
  else
    row := o.row;
  endif;
  row[v] := o.line;
  free := false;
  for e: FillRowIndex do
    if !free & isundefined(parked_rows[e].way) then
      parked_rows[e].way := v;
      parked_rows[e].row := row;
      free := true;
    endif;
  endfor;
  assert free "fill-row buffer overrun";
end;

procedure EnterE5(var o: Op);
var w: Way; v: Way; writeback: boolean;
begin
  if !Present(o) then
    return;
  endif;

  switch o.code
  case ACCESS:
    if RowHit(o, w) then
      assert o.hit & o.way = w "hit or way differs";
      o.bank_hit := true;
      o.bank_way := w;
      switch o.kind
      case LOAD:
        plru := Touched(w);
      case STORE:
        plru := Touched(w);
        dirty[w] := true;
      case INVALIDATE:
        line_states[w] := INVALID;
        dirty[w] := false;
      endswitch;
    else
      assert !o.hit "hit differs";
      o.bank_hit := false;
      if o.kind != INVALIDATE & !o.secondary then
        v := 0;
        while line_states[v] != INVALID & v < WAYS - 1 do
          v := v + 1;
        endwhile;
        if line_states[v] != INVALID then
          v := plru;
        endif;
        assert o.way = v "victim differs";
        plru := Touched(v);
        line_states[v] := PENDING;
        dirty[v] := false;
        if o.park then
          Park(o, v);
        endif;
      endif;
    endif;
  case DATA:
    o.bank_hit := true;
    o.bank_way := o.way;
    if o.kind = STORE then
      dirty[o.way] := true;
    endif;
  case FILL:
    assert line_states[o.way] = PENDING "fill of a way that is not pending";
    line_states[o.way] := EXCLUSIVE;
    dirty[o.way] := !isundefined(o.kind) & o.kind = STORE;
  case EVICT:
    assert line_states[o.way] = PENDING & o.row[o.way] = o.line "eviction of a way that is not pending";
  else
  endswitch;
  undefine o.row;
  undefine o.hit;
  undefine o.secondary;
  undefine o.park;
  if o.code = ACCESS & o.kind = LOAD then
    undefine o.line;
    undefine o.way;
  endif;
end;

function Refilling(w: Way): boolean;
begin
  return exists s: Stage do s <= 4 & Present(pipe[s]) & pipe[s].code = FILL & pipe[s].way = w end;
end;

-- A drain into a way that a fill has already rewritten loses that fill's beat. Before the
-- fill's own E6 the drain is harmless, because the fill writes all four beats.
procedure EnterE6(var o: Op; var drained: array[Beat] of boolean; refilling: array[Way] of boolean);
begin
  for b: Beat do
    drained[b] := false;
    if buffers[b].full & !UsesMacro(o, b) then
      assert line_states[buffers[b].way] != EXCLUSIVE | tag_row[buffers[b].way] = buffers[b].line
        | refilling[buffers[b].way] "a buffered beat outlived its line";
      macros[b][buffers[b].way] := buffers[b].data;
      drained[b] := true;
    endif;
  endfor;
  if !Present(o) then
    return;
  endif;

  switch o.code
  case ACCESS, DATA:
    if LoadOrStore(o) & o.bank_hit & !o.skip then
      o.read := macros[o.beat][o.bank_way];
    endif;
  case EVICT:
    for b: Beat do
      o.reads[b] := macros[b][o.way];
    endfor;
  case FILL:
    for b: Beat do
      macros[b][o.way] := 0;
    endfor;
    if !isundefined(o.kind) then
      if o.kind = STORE then
        macros[o.beat][o.way] := 1;
      else
        assert o.expected = 0 "load data differs";
      endif;
    endif;
  else
  endswitch;
end;

procedure EnterE7(var o: Op; previous: Op);
var base: Bit;
begin
  if !Present(o) then
    return;
  endif;
  if LoadOrStore(o) & o.bank_hit then
    if o.skip then
      base := previous.value;
    else
      base := Forward(o.beat, o.bank_way, o.read);
    endif;
    if o.kind = STORE then
      o.value := 1 - base;
    else
      o.value := base;
    endif;
    assert o.value = o.expected "load data differs, or a store merged into a stale beat";
  elsif o.code = EVICT then
    for b: Beat do
      assert Forward(b, o.way, o.reads[b]) = o.evicted[b] "eviction data differs";
    endfor;
  endif;
end;

-- Beats of a way whose line has left are undefined, so that any later read of them fails.
procedure Forget(w: Way);
begin
  for b: Beat do
    undefine macros[b][w];
  endfor;
end;

-- One clock edge with n entering E3
procedure Clock(n: Op);
var e3: Op; e4: Op; e5: Op; e6: Op; e7: Op; leaving: Op; drained: array[Beat] of boolean; b: Beat;
    refilling: array[Way] of boolean;
begin
  for w: Way do
    refilling[w] := Refilling(w);
  endfor;
  leaving := pipe[7];
  e7 := pipe[6];
  e6 := pipe[5];
  e5 := pipe[4];
  e4 := pipe[3];
  e3 := n;

  MirrorEdge(mirror_buffers, e6, e7);

  EnterE7(e7, leaving);
  if Present(e7) then
    if e7.code = EVICT then
      Forget(e7.way);
    endif;
  endif;
  EnterE3(e3);
  EnterE4(e4);
  EnterE5(e5);
  EnterE6(e6, drained, refilling);

  -- write buffers after the edge
  for c: Beat do
    if drained[c] then
      undefine buffers[c];
      buffers[c].full := false;
    endif;
    if buffers[c].full & Discards(e6, true) then
      if buffers[c].way = e6.way then
        undefine buffers[c];
        buffers[c].full := false;
      endif;
    endif;
    if buffers[c].full & Discards(e7, false) then
      if buffers[c].way = e7.way then
        undefine buffers[c];
        buffers[c].full := false;
      endif;
    endif;
  endfor;
  if LoadOrStore(e7) & e7.kind = STORE & e7.bank_hit then
    b := e7.beat;
    assert !buffers[b].full | buffers[b].way = e7.bank_way "a full write buffer is overwritten";
    buffers[b].full := true;
    buffers[b].way := e7.bank_way;
    buffers[b].data := e7.value;
    buffers[b].line := e7.line;
  endif;

  -- Only the beat that a store in the next slot may reuse stays in the last stage.
  undefine pipe[7];
  if LoadOrStore(e7) & e7.bank_hit then
    pipe[7].value := e7.value;
  endif;
  pipe[6] := e6;
  pipe[5] := e5;
  pipe[4] := e4;
  pipe[3] := e3;
end;

-- Emulated cache and tracker

function CanAccess(kind: Kind; line: Line): boolean;
var w: Way; i: MissIndex;
begin
  if CoreHit(line, w) | kind = INVALIDATE then
    return true;
  endif;
  if missed = CORE_MISSES then
    return false;
  endif;
  if MissOf(line, i) then
    return misses[i].waiter_count < WAITERS;
  endif;
  return core_lines[Victim(core_lines, core_plru)].state != PENDING;
end;

function RequestOp(kind: Kind; line: Line; beat: Beat): Op;
var o: Op; w: Way; i: MissIndex;
begin
  undefine o;
  o.code := ACCESS;
  o.kind := kind;
  o.line := line;
  o.beat := beat;
  if CoreHit(line, w) then
    o.way := w;
  elsif MissOf(line, i) then
    o.way := misses[i].way;
  else
    o.way := Victim(core_lines, core_plru);
  endif;
  o.skip := false;
  o.skip := SkipsRead(o);
  return o;
end;

-- The emulated cache looks the access up when the tracker issues it, which is its stamp order.
function AccessOp(kind: Kind; line: Line; beat: Beat): Op;
var o: Op; w: Way; i: MissIndex; v: Way;
begin
  undefine o;
  o.code := ACCESS;
  o.kind := kind;
  o.line := line;
  if kind != INVALIDATE then
    o.beat := beat;
  endif;
  o.secondary := false;
  o.park := false;
  o.skip := false;
  if CoreHit(line, w) then
    o.hit := true;
    o.way := w;
    switch kind
    case LOAD:
      o.expected := core_lines[w].data[beat];
      core_plru := Touched(w);
    case STORE:
      core_lines[w].data[beat] := 1 - core_lines[w].data[beat];
      o.expected := core_lines[w].data[beat];
      core_lines[w].dirty := true;
      core_plru := Touched(w);
    case INVALIDATE:
      undefine core_lines[w];
      core_lines[w].state := INVALID;
      core_lines[w].dirty := false;
    endswitch;
    o.skip := SkipsRead(o);
    return o;
  endif;

  o.hit := false;
  if kind = INVALIDATE then
    return o;
  endif;

  if MissOf(line, i) then
    o.secondary := true;
    o.way := misses[i].way;
    misses[i].waiters[misses[i].waiter_count].kind := kind;
    misses[i].waiters[misses[i].waiter_count].beat := beat;
    misses[i].waiter_count := misses[i].waiter_count + 1;
  else
    v := Victim(core_lines, core_plru);
    o.way := v;
    o.park := mirror_parked < FILL_ROWS;
    if o.park then
      mirror_parked := mirror_parked + 1;
    endif;
    i := miss_count;
    undefine misses[i];
    misses[i].line := line;
    misses[i].way := v;
    misses[i].eviction_due := core_lines[v].state = EXCLUSIVE;
    misses[i].parked := o.park;
    misses[i].waiters[0].kind := kind;
    misses[i].waiters[0].beat := beat;
    misses[i].waiter_count := 1;
    miss_count := miss_count + 1;
    core_plru := Touched(v);
    core_lines[v].state := PENDING;
    core_lines[v].dirty := false;
  endif;
  missed := missed + 1;
  o.skip := SkipsRead(o);
  return o;
end;

function EvictOp(i: MissIndex): Op;
var o: Op; w: Way;
begin
  undefine o;
  w := misses[i].way;
  o.code := EVICT;
  o.skip := false;
  o.line := core_lines[w].tag;
  o.way := w;
  o.evicted := core_lines[w].data;
  undefine core_lines[w].data;
  undefine core_lines[w].tag;
  misses[i].eviction_due := false;
  return o;
end;

-- Applies a waiting access to the emulated cache and gives its data operation.
function WaiterOp(w: Way; line: Line; x: Waiter): Op;
var o: Op;
begin
  undefine o;
  o.code := DATA;
  o.kind := x.kind;
  o.line := line;
  o.beat := x.beat;
  o.way := w;
  o.skip := false;
  if x.kind = STORE then
    core_lines[w].data[x.beat] := 1 - core_lines[w].data[x.beat];
    core_lines[w].dirty := true;
  endif;
  o.expected := core_lines[w].data[x.beat];
  o.skip := SkipsRead(o);
  return o;
end;

-- The fill frees the miss, its first waiter rides with it and the rest queue as data operations.
function FillOp(i: MissIndex; parked: boolean): Op;
var o: Op; m: Miss; w: Way; d: Op;
begin
  m := misses[i];
  w := m.way;
  undefine o;
  o.code := FILL;
  o.line := m.line;
  o.way := w;
  o.park := parked;
  o.skip := false;
  if parked then
    mirror_parked := mirror_parked - 1;
  endif;

  undefine core_lines[w];
  core_lines[w].tag := m.line;
  core_lines[w].state := EXCLUSIVE;
  core_lines[w].dirty := false;
  for b: Beat do
    core_lines[w].data[b] := 0;
  endfor;
  d := WaiterOp(w, m.line, m.waiters[0]);
  o.kind := d.kind;
  o.beat := d.beat;
  o.expected := d.expected;
  for k: WaiterIndex do
    if k > 0 & k < m.waiter_count then
      pending[pending_count] := WaiterOp(w, m.line, m.waiters[k]);
      pending_count := pending_count + 1;
    endif;
  endfor;

  missed := missed - m.waiter_count;
  for k: MissIndex do
    if k >= i & k < miss_count - 1 then
      misses[k] := misses[k + 1];
    endif;
  endfor;
  miss_count := miss_count - 1;
  undefine misses[miss_count];
  return o;
end;

function FillMayIssue(i: MissIndex): boolean;
begin
  if !FILL_WAITS_FOR_PARK | !misses[i].parked then
    return true;
  endif;
  return !exists s: Stage do s <= 4 & Present(pipe[s]) & pipe[s].code = ACCESS & pipe[s].park
    & pipe[s].way = misses[i].way end;
end;

procedure PopPending();
begin
  for k: PendingIndex do
    if k + 1 < PENDING_OPS then
      pending[k] := pending[k + 1];
    else
      undefine pending[k];
    endif;
  endfor;
  pending_count := pending_count - 1;
end;

-- A pending data operation keeps its skip decision from the slot before it.
function PendingMayIssue(): boolean;
var o: Op;
begin
  o := pending[0];
  if o.code = FREE_SLOT then
    return true;
  endif;
  o.skip := SkipsRead(o);
  return StoreMayIssue(o);
end;

function Quiet(): boolean;
begin
  return forall s: Stage do s = 7 | !Present(pipe[s]) end & pending_count = 0;
end;

-- Start

startstate
var none: Op;
begin
  undefine core_lines;
  for w: Way do
    core_lines[w].state := INVALID;
    core_lines[w].dirty := false;
    line_states[w] := INVALID;
    dirty[w] := false;
    endfor;
  undefine macros;
  core_plru := 0;
  plru := 0;
  undefine misses;
  miss_count := 0;
  missed := 0;
  undefine pending;
  pending_count := 0;
  undefine mirror_buffers;
  undefine buffers;
  for b: Beat do
    mirror_buffers[b].full := false;
    buffers[b].full := false;
  endfor;
  mirror_parked := 0;
  undefine pipe;
  undefine tag_row;
  undefine parked_rows;
  undefine scratch_row;
end;

-- Issue, one slot per rule

rule "slot without an operation"
  pending_count = 0 | !PendingMayIssue()
==>
var none: Op;
begin
  undefine none;
  Clock(none);
end;

rule "pending operation"
  pending_count > 0 & PendingMayIssue()
==>
var o: Op;
begin
  o := pending[0];
  PopPending();
  if o.code = FREE_SLOT then
    undefine o;
  else
    o.skip := SkipsRead(o);
  endif;
  Clock(o);
end;

ruleset line: Line; beat: Beat; kind: Kind do
  rule "access"
    pending_count = 0 & (INVALIDATES | kind != INVALIDATE) & CanAccess(kind, line)
    & StoreMayIssue(RequestOp(kind, line, beat))
  ==>
  begin
    Clock(AccessOp(kind, line, beat));
  end;
end;

ruleset i: MissIndex do
  rule "eviction"
    pending_count = 0 & i < miss_count & misses[i].eviction_due
  ==>
  begin
    Clock(EvictOp(i));
  end;

  rule "fill"
    pending_count = 0 & i < miss_count & !misses[i].eviction_due & misses[i].parked & FillMayIssue(i)
  ==>
  begin
    Clock(FillOp(i, true));
  end;

  -- A fill whose miss found the fill-row buffer full reads the row first and leaves a slot free.
  rule "fill read"
    pending_count = 0 & i < miss_count & !misses[i].eviction_due & !misses[i].parked
  ==>
  var o: Op; f: Op;
  begin
    undefine o;
    o.code := FILL_READ;
    o.way := misses[i].way;
    o.skip := false;
    f := FillOp(i, false);
    assert pending_count + 2 <= PENDING_OPS "pending queue of the model too short";
    for k: PendingIndex do
      if PENDING_OPS - 1 - k >= 2 then
        pending[PENDING_OPS - 1 - k] := pending[PENDING_OPS - 3 - k];
      endif;
    endfor;
    undefine pending[0];
    pending[0].code := FREE_SLOT;
    pending[1] := f;
    pending_count := pending_count + 2;
    Clock(o);
  end;
end;

-- Properties

invariant "one line per way"
  forall v: Way do forall w: Way do
    v != w & line_states[v] = EXCLUSIVE & line_states[w] = EXCLUSIVE -> tag_row[v] != tag_row[w]
  end end;

invariant "a way is reserved once"
  forall i: MissIndex do forall k: MissIndex do
    i < k & k < miss_count -> misses[i].way != misses[k].way
  end end;

invariant "a quiet bank holds the emulated cache's lines"
  Quiet() -> plru = core_plru & forall w: Way do
    line_states[w] = core_lines[w].state & dirty[w] = core_lines[w].dirty
    & (core_lines[w].state = EXCLUSIVE -> tag_row[w] = core_lines[w].tag
       & forall b: Beat do Forward(b, w, macros[b][w]) = core_lines[w].data[b] end)
  end;

invariant "the mirror is never behind the bank"
  forall b: Beat do buffers[b].full -> mirror_buffers[b].full end;

cover "store reuses the read of the slot before"
  exists s: Stage do Present(pipe[s]) & pipe[s].skip end;

cover "fill through the scratch row"
  Present(pipe[3]) & pipe[3].code = FILL_READ;

cover "eviction meets a buffered beat of its way"
  Present(pipe[6]) & pipe[6].code = EVICT & exists b: Beat do buffers[b].full & buffers[b].way = pipe[6].way end;

cover "two rows parked"
  forall e: FillRowIndex do !isundefined(parked_rows[e].way) end;
