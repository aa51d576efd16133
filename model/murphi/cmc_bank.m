-- orpiment-cmc bank pipeline with the tracker's issue rules

const
  WAYS: 2;
  LINES: 3;
  FILL_ROWS: 2;
  CORE_MISSES: 2;
  WAITERS: 2;
  INVALIDATES: false;

  -- Rules proposed from the model. Setting one false gives the specification as written.
  FILL_WAITS_FOR_PARK: true;
  PARK_SEES_ROW_WRITES: true;
  FILL_DISCARDS_AT_E6: true;
  MIRROR_MATCHES_WAY: true;

  -- A read takes the write buffer as it stands when the data returns (E7), not at the read (E6).
  FORWARD_AT_E7: true;

  -- Asks for two stores to one beat of different lines two slots apart.
  CHECK_STORE_RATE: false;

type
  Way: 0..WAYS-1;
  Line: scalarset(LINES);
  Bit: 0..1;
  Stage: 3..7;
  MissIndex: 0..CORE_MISSES-1;
  WaiterIndex: 0..WAITERS-1;
  FillRowIndex: 0..FILL_ROWS-1;
  PendingIndex: 0..WAITERS;

  Kind: enum { LOAD, STORE, INVALIDATE };
  OpCode: enum { ACCESS, DATA, FILL, FILL_READ, EVICT, FREE_SLOT };
  LineStateCode: enum { INVALID, EXCLUSIVE, PENDING };

  Row: array[Way] of Line;

  -- One data macro is modelled with its write buffer. An access with other set goes to one of
  -- the other three beats, so its slot does not use this macro.
  Op: record
    code: OpCode;
    kind: Kind;
    line: Line;
    other: boolean;
    way: Way;
    hit: boolean;
    secondary: boolean;
    park: boolean;
    skip: boolean;
    expected: Bit;
    row: Row;
    bank_hit: boolean;
    bank_way: Way;
    read: Bit;
    value: Bit;
  end;

  LineState: record
    tag: Line;
    state: LineStateCode;
    data: Bit;
  end;

  Waiter: record
    kind: Kind;
    other: boolean;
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
  pending_count: 0..WAITERS+1;
  mirror_buffer: WriteBuffer;
  mirror_parked: 0..FILL_ROWS;

  -- bank
  pipe: array[Stage] of Op;
  tag_row: Row;
  line_states: array[Way] of LineStateCode;
  plru: Way;
  macro: array[Way] of Bit;
  buffer: WriteBuffer;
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
    if core_lines[w].state = EXCLUSIVE then
      if core_lines[w].tag = line then
        way := w;
        return true;
      endif;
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

function UsesMacro(o: Op): boolean;
begin
  if !Present(o) then
    return false;
  endif;
  if o.code = FILL | o.code = EVICT then
    return true;
  endif;
  return LoadOrStore(o) & !o.other & !o.skip;
end;

function StoreOp(o: Op): boolean;
begin
  return LoadOrStore(o) & o.kind = STORE & !o.other;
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

procedure Empty(var b: WriteBuffer);
begin
  undefine b;
  b.full := false;
end;

-- One edge of the mirror, with the operations that reach E6 and E7 at that edge
procedure MirrorEdge(var m: WriteBuffer; entering_e6: Op; entering_e7: Op);
begin
  if m.full & !UsesMacro(entering_e6) then
    Empty(m);
  endif;
  if m.full & Discards(entering_e6, true) then
    if m.way = entering_e6.way then
      Empty(m);
    endif;
  endif;
  if m.full & Discards(entering_e7, false) then
    if m.way = entering_e7.way then
      Empty(m);
    endif;
  endif;
  if StoreOp(entering_e7) then
    m.full := true;
    m.way := entering_e7.way;
    m.line := entering_e7.line;
  endif;
end;

-- A store issues only when its buffer, as the mirror sees it after the store's own E6,
-- is empty or holds the same line in the same way.
function StoreMayIssue(o: Op): boolean;
var m: WriteBuffer;
begin
  if !StoreOp(o) then
    return true;
  endif;
  m := mirror_buffer;
  MirrorEdge(m, pipe[5], pipe[6]);
  MirrorEdge(m, pipe[4], pipe[5]);
  MirrorEdge(m, pipe[3], pipe[4]);
  MirrorEdge(m, o, pipe[3]);
  if !m.full then
    return true;
  endif;
  return m.line = o.line & (!MIRROR_MATCHES_WAY | m.way = o.way);
end;

function SkipsRead(o: Op): boolean;
begin
  return StoreOp(o) & LoadOrStore(pipe[3]) & !pipe[3].other & pipe[3].line = o.line;
end;

-- Bank edges

function Forward(w: Way; macro_value: Bit): Bit;
begin
  if buffer.full then
    if buffer.way = w then
      return buffer.data;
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

procedure EnterE4(o: Op);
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
var w: Way; v: Way;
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
      if o.kind = INVALIDATE then
        line_states[w] := INVALID;
      else
        plru := Touched(w);
      endif;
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
        if o.park then
          Park(o, v);
        endif;
      endif;
    endif;
  case DATA:
    o.bank_hit := true;
    o.bank_way := o.way;
  case FILL:
    assert line_states[o.way] = PENDING "fill of a way that is not pending";
    line_states[o.way] := EXCLUSIVE;
  case EVICT:
    assert line_states[o.way] = PENDING & o.row[o.way] = o.line "eviction of a way that is not pending";
  else
  endswitch;

  -- Fields that no later stage reads are dropped, so that states differ only where it matters.
  undefine o.row;
  undefine o.hit;
  undefine o.secondary;
  undefine o.park;
  if o.code = ACCESS & o.kind = LOAD then
    undefine o.line;
    undefine o.way;
  endif;
end;

-- A drain into a way that a fill has already rewritten loses that fill's beat. Before the
-- fill's own E6 the drain does no harm, because the fill writes every beat.
procedure EnterE6(var o: Op; var drained: boolean; refilling: array[Way] of boolean);
begin
  drained := false;
  if buffer.full & !UsesMacro(o) then
    assert line_states[buffer.way] != EXCLUSIVE | tag_row[buffer.way] = buffer.line
      | refilling[buffer.way] "a buffered beat outlived its line";
    macro[buffer.way] := buffer.data;
    drained := true;
  endif;
  if !Present(o) then
    return;
  endif;

  switch o.code
  case ACCESS, DATA:
    if LoadOrStore(o) & o.bank_hit & !o.other & !o.skip then
      o.read := macro[o.bank_way];
      if !FORWARD_AT_E7 then
        o.read := Forward(o.bank_way, o.read);
      endif;
    endif;
  case EVICT:
    o.read := macro[o.way];
  case FILL:
    macro[o.way] := 0;
    if !isundefined(o.kind) & !o.other then
      if o.kind = STORE then
        macro[o.way] := 1;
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
  if LoadOrStore(o) & o.bank_hit & !o.other then
    if o.skip then
      base := previous.value;
    elsif FORWARD_AT_E7 then
      base := Forward(o.bank_way, o.read);
    else
      base := o.read;
    endif;
    if o.kind = STORE then
      o.value := 1 - base;
    else
      o.value := base;
    endif;
    assert o.value = o.expected "load data differs, or a store merged into a stale beat";
  elsif o.code = EVICT then
    assert Forward(o.way, o.read) = o.expected "eviction data differs";
  endif;
end;

function Refilling(w: Way): boolean;
begin
  return exists s: Stage do s <= 4 & Present(pipe[s]) & pipe[s].code = FILL & pipe[s].way = w end;
end;

-- One clock edge, with n entering E3
procedure Clock(n: Op);
var e3: Op; e4: Op; e5: Op; e6: Op; e7: Op; leaving: Op; drained: boolean;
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

  MirrorEdge(mirror_buffer, e6, e7);

  EnterE7(e7, leaving);
  if Present(e7) then
    if e7.code = EVICT then
      undefine macro[e7.way];
    endif;
  endif;
  EnterE3(e3);
  EnterE4(e4);
  EnterE5(e5);
  EnterE6(e6, drained, refilling);

  -- write buffer after the edge
  if drained then
    Empty(buffer);
  endif;
  if buffer.full & Discards(e6, true) then
    if buffer.way = e6.way then
      Empty(buffer);
    endif;
  endif;
  if buffer.full & Discards(e7, false) then
    if buffer.way = e7.way then
      Empty(buffer);
    endif;
  endif;
  if StoreOp(e7) & e7.bank_hit then
    assert !buffer.full | buffer.way = e7.bank_way "a full write buffer is overwritten";
    buffer.full := true;
    buffer.way := e7.bank_way;
    buffer.data := e7.value;
    buffer.line := e7.line;
  endif;

  -- Only the beat that a store in the next slot may reuse stays in the last stage.
  undefine pipe[7];
  if LoadOrStore(e7) & !e7.other & e7.bank_hit then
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

function RequestOp(kind: Kind; line: Line; other: boolean): Op;
var o: Op; w: Way; i: MissIndex;
begin
  undefine o;
  o.code := ACCESS;
  o.kind := kind;
  o.line := line;
  o.other := other;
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

-- The emulated cache looks the access up when the tracker issues it, in stamp order.
function AccessOp(kind: Kind; line: Line; other: boolean): Op;
var o: Op; w: Way; i: MissIndex; v: Way;
begin
  o := RequestOp(kind, line, other);
  o.secondary := false;
  o.park := false;
  if CoreHit(line, w) then
    o.hit := true;
    switch kind
    case LOAD:
      o.expected := core_lines[w].data;
      core_plru := Touched(w);
    case STORE:
      if !other then
        core_lines[w].data := 1 - core_lines[w].data;
      endif;
      o.expected := core_lines[w].data;
      core_plru := Touched(w);
    case INVALIDATE:
      undefine core_lines[w];
      core_lines[w].state := INVALID;
    endswitch;
    if other then
      undefine o.expected;
    endif;
    return o;
  endif;

  o.hit := false;
  if kind = INVALIDATE then
    return o;
  endif;

  if MissOf(line, i) then
    o.secondary := true;
    misses[i].waiters[misses[i].waiter_count].kind := kind;
    misses[i].waiters[misses[i].waiter_count].other := other;
    misses[i].waiter_count := misses[i].waiter_count + 1;
  else
    v := o.way;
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
    misses[i].waiters[0].other := other;
    misses[i].waiter_count := 1;
    miss_count := miss_count + 1;
    core_plru := Touched(v);
    core_lines[v].state := PENDING;
  endif;
  missed := missed + 1;
  return o;
end;

function EvictOp(i: MissIndex): Op;
var o: Op; w: Way;
begin
  undefine o;
  w := misses[i].way;
  o.code := EVICT;
  o.skip := false;
  o.other := false;
  o.line := core_lines[w].tag;
  o.way := w;
  o.expected := core_lines[w].data;
  undefine core_lines[w].data;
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
  o.other := x.other;
  o.way := w;
  if !x.other then
    if x.kind = STORE then
      core_lines[w].data := 1 - core_lines[w].data;
    endif;
    o.expected := core_lines[w].data;
  endif;
  o.skip := false;
  return o;
end;

-- The fill frees the miss. Its first waiter rides with it and the rest queue as data operations.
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
  core_lines[w].data := 0;
  d := WaiterOp(w, m.line, m.waiters[0]);
  o.kind := d.kind;
  o.other := d.other;
  if !d.other then
    o.expected := d.expected;
  endif;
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
  if !FILL_WAITS_FOR_PARK then
    return true;
  endif;
  return !exists s: Stage do s <= 4 & Present(pipe[s]) & pipe[s].code = ACCESS & pipe[s].park
    & pipe[s].way = misses[i].way end;
end;

procedure PopPending();
begin
  for k: PendingIndex do
    if k < WAITERS then
      pending[k] := pending[k + 1];
    else
      undefine pending[k];
    endif;
  endfor;
  pending_count := pending_count - 1;
end;

-- A data operation decides on skipping its read from the slot right before it.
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
begin
  undefine core_lines;
  for w: Way do
    core_lines[w].state := INVALID;
    line_states[w] := INVALID;
  endfor;
  core_plru := 0;
  plru := 0;
  undefine misses;
  miss_count := 0;
  missed := 0;
  undefine pending;
  pending_count := 0;
  Empty(mirror_buffer);
  Empty(buffer);
  mirror_parked := 0;
  undefine pipe;
  undefine tag_row;
  undefine macro;
  undefine parked_rows;
  undefine scratch_row;
end;

-- Issue, one slot a rule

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

ruleset line: Line; kind: Kind; other: boolean do
  rule "access"
    pending_count = 0 & (INVALIDATES | kind != INVALIDATE) & !(kind != LOAD & other)
    & CanAccess(kind, line) & (kind != STORE | StoreMayIssue(RequestOp(kind, line, other)))
  ==>
  begin
    Clock(AccessOp(kind, line, other));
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

  -- A fill whose miss found the fill-row buffer full reads the row, leaves a slot free, then fills.
  rule "fill read"
    pending_count = 0 & i < miss_count & !misses[i].eviction_due & !misses[i].parked
  ==>
  var o: Op; f: Op;
  begin
    undefine o;
    o.code := FILL_READ;
    o.way := misses[i].way;
    o.skip := false;
    o.other := false;
    f := FillOp(i, false);
    for k: PendingIndex do
      if WAITERS - k >= 2 then
        pending[WAITERS - k] := pending[WAITERS - k - 2];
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
  forall v: Way do
    line_states[v] = EXCLUSIVE -> !isundefined(tag_row[v])
      & forall w: Way do
          v != w & line_states[w] = EXCLUSIVE -> isundefined(tag_row[w]) | tag_row[v] != tag_row[w]
        end
  end;

invariant "a way is reserved once"
  forall i: MissIndex do forall k: MissIndex do
    i < k & k < miss_count -> misses[i].way != misses[k].way
  end end;

invariant "a quiet bank holds the emulated cache's lines"
  Quiet() -> plru = core_plru & forall w: Way do
    line_states[w] = core_lines[w].state
    & (core_lines[w].state = EXCLUSIVE -> tag_row[w] = core_lines[w].tag
       & Forward(w, macro[w]) = core_lines[w].data)
  end;

invariant "the mirror is never behind the bank"
  buffer.full -> mirror_buffer.full;

cover "store reuses the read of the slot before"
  exists s: Stage do Present(pipe[s]) & pipe[s].skip end;

cover "eviction meets a buffered beat of its way"
  Present(pipe[6]) & pipe[6].code = EVICT & buffer.full & buffer.way = pipe[6].way;

cover "load takes the write buffer"
  Present(pipe[6]) & LoadOrStore(pipe[6]) & pipe[6].kind = LOAD & !pipe[6].other
  & pipe[6].bank_hit & buffer.full & buffer.way = pipe[6].bank_way;

cover "fill through the scratch row"
  FILL_ROWS >= CORE_MISSES | Present(pipe[3]) & pipe[3].code = FILL_READ;

cover "two rows parked"
  FILL_ROWS = 1 | forall e: FillRowIndex do !isundefined(parked_rows[e].way) end;

cover "data operation"
  WAITERS = 1 | exists s: Stage do Present(pipe[s]) & pipe[s].code = DATA end;

cover "stores to one beat of different lines two slots apart"
  !CHECK_STORE_RATE
  | StoreOp(pipe[3]) & pipe[3].code = ACCESS & pipe[3].hit & !pipe[3].skip
    & StoreOp(pipe[5]) & pipe[5].code = ACCESS & pipe[5].bank_hit & !pipe[5].skip
    & pipe[3].line != pipe[5].line;
