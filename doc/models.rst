===============
Protocol models
===============

Two Murphi models check the rules that order events and schedule the banks before
the tracker and bank RTL depend on them. The event order model follows records from
the emulated cache through the trace and line channels into the tracker and applies
them to a shadow. The bank pipeline model follows one bank cycle by cycle, with the
tracker's issue rules and its mirrors. Both compare the checker with an emulated cache
that is correct by construction, so any mismatch, assertion or deadlock is a fault of
the rules. They live in ``model/murphi`` and are checked with rumur. The C that rumur
writes is compiled with ``cc -O2 -mcx16 -pthread`` and run on two threads.

``make -C model/murphi`` builds and runs every configuration below into
``build/murphi``. It is not part of CI.

Event order model
=================

``cmc_order.m`` holds three parts.

- The emulated cache keeps one set of two ways with a one-bit PLRU, issues LOAD and
  STORE accesses to three lines, and keeps up to two missed accesses outstanding. Every
  record takes the next stamp. A primary miss chooses the lowest INVALID way or the PLRU
  victim and sends an eviction first when the victim was valid. Memory returns the fill
  at any later time, and the waiting accesses are applied to the line in stamp order.
  Memory always returns 0 and a store writes 0 or 1, so a store that is lost or applied
  out of order shows.
- The fabric keeps a queue for each channel and presents a record as soon as the
  tracker can take it. A missed LOAD's record carries the bytes returned to the core, so
  it is held until its fill has come back, and the newer trace records wait behind it.
- The checker has the trace input register with both lanes, a line buffer whose
  entries stay until some time after issue, the in-flight table, the stamp rules of the
  specification (Ordering) and a shadow of the set. The bank is atomic here. A fill
  applies its waiting accesses at once, oldest first, as the riding access and the data
  operations do.

The model checks these properties.

- The checker never logs a class against this cache. A fill or eviction that the shadow
  does not expect logs FILL or EVICT, so it stops the search like a wrong outcome or
  wrong load data. Since the cache applies its events in stamp order, this also shows
  that the checker applies the events of the set in that order.
- A valid line is in one way only, and a reserved way belongs to one line of the
  in-flight table.
- Every state can move on (rumur's deadlock search). The emulated cache stops issuing
  once three records are stamped and not yet applied, so a state in which the checker
  cannot go on ends with no rule enabled. The search therefore covers the idle core,
  where the trace channel is empty and the line buffer is full of fills and evictions.

Covers show that the line buffer fills while the trace channel is idle, that the
in-flight table fills, that an eviction waits at the line head for an older trace
record (for example the eviction of a line that arrives ahead of an older load hit of
that line), and that secondary misses occur.

Stamps are held relative to the next stamp expected, so wrap is not exercised. The
specification compares only equality, and the model checks that fewer records are in
flight than stamps exist.

Bank pipeline model
===================

``cmc_bank.m`` holds one bank with one set of two ways and three lines, stages E3 to E7,
and the tracker's issue rules. E1 and E2 delay every operation alike and are left out.
Each rule is one slot, in which the tracker issues an operation or nothing.

============  ================================================================
stage         what the model does at the edge
============  ================================================================
E3            tag row read, or a FILL's row write from its parked row or the
              scratch row, with the update of the other parked rows of the set
E4            a FILL_READ's row goes to the scratch row
E5            hit, way and victim compare, line state and PLRU written, a primary
              miss parks its row
E6            the data macro is read or, for a FILL, written. A full write
              buffer drains when the slot does not use the macro
E7            load and eviction data compare, forwarding from the write buffer,
              a store's merged beat enters the buffer, discards
============  ================================================================

Only one of the four data macros is modelled, with its write buffer. An access to one
of the other beats is a slot that does not use this macro, and FILL and EVICT use it as
they use all four. A beat holds one bit and a store inverts it, so a store merged into a
stale beat shows as well as a lost one. The tracker issues in stamp order, asks for
``req_park`` while its mirror of the fill-row buffer has room, sends a fill whose miss
did not park as FILL_READ, a free slot and FILL, follows a fill with its data
operations, and issues a STORE only when its mirror of the write buffer allows it. The
line state and PLRU written at E5 are seen by the next slot's E5.

The model checks the load data, the store results and the eviction data of every
operation against the emulated cache, the outcome of every access, that a buffered beat
is never drained into a way after a fill of another line has written it (design review
finding R1), that a valid line has its tag in the tag row and sits in one way only, that
a way is reserved once, that the mirror's write buffer is full whenever the bank's is,
and that a quiet bank holds exactly the emulated cache's lines. Because the emulated
cache applies every event at issue, in stamp order, these checks also show that the
events of the set take effect in stamp order. Covers show that a store reuses the read
of the slot before it (design review finding R5), that a load takes the write buffer,
and that an eviction meets a buffered beat of its way. Where the configuration allows
it, they also show that two rows are parked, that a fill goes through the scratch row
(finding R12), and that data operations run. A fill writes its parked row at its own
E3 and its beats at E6, as finding R2 put it.

Configurations and results
==========================

The runs below are from ``make -C model/murphi`` on a development machine that other
jobs were using at the time, so the times vary with its load.

================  ========================================================  ===========  ======
run               size                                                      states       time
================  ========================================================  ===========  ======
order             2 ways, 3 lines, table 2, line buffer 2, fabric 3         5,430,073    44 s
order_overflow    as order, table 1, fabric 2                               4,368,496    27 s
bank              2 fill rows, 2 misses, 2 accesses per miss                3,048,692    113 s
bank_fill_read    as bank, 1 fill row                                       3,182,776    115 s
bank_invalidate   INVALIDATE on, 1 fill row, 1 miss, 1 access per miss      2,584,876    113 s
================  ========================================================  ===========  ======

The whole ``make``, with the counterexample runs below, took 12 minutes. The script
``run_model.sh`` fails a run when the model lacks a constant that the run sets, when
the verifier runs past five minutes or prints no state count, and when it reports
another result than the one expected. Each of these cases was seen to fail once.

In ``order_overflow`` the emulated cache keeps two missed accesses against a table of
one. The access that finds the table full is issued without an entry and logs
OVERFLOW, and the model then allows later mismatches, as the specification does. It
checks that this never deadlocks. The fill that would free an entry is always newer
than the waiting access, so the wait of the specification (In-flight table) ends by the
time-out in every case.

Findings
========

Each finding has a counterexample in ``model/murphi/counterexamples``, and the target
``counterexamples`` brings each back by taking its rule out of the model. Each should
become a testbench case. The models above run with the proposed rules, which are not
yet in the specification.

==================  =======  =========  ==========================================================
counterexample      steps    states     proposed rule
==================  =======  =========  ==========================================================
stamp_wait          4        93         The one-channel stamp wait must be longer than the
                                        longest time from a LOAD miss to its fill, so it should
                                        be a register field, and the integration notes should
                                        require this.
memory_stops        3        91         The emulated memory must keep returning fills while the
                                        channels back-pressure (integration notes).
fill_before_park    2        11         A FILL whose row is parked issues at least three slots
                                        after its miss.
stale_parked_row    6        1,057      A miss parks the tag row as it stands at its E5,
                                        including a row write at its E4 or E5 edge.
late_fill_discard   16       2,241,590  A FILL discards a buffered beat of its set and way at
                                        its E6. An EVICT still discards at its E7.
mirror_way          17       1,113,216  A store may follow a buffered beat of the same set and
                                        tag only in the same way.
forward_at_e6       11       26,882     A read takes the write buffer as it stands while its
                                        data returns (E6 to E7).
store_rate          none     3,048,692  Stores to one beat of different lines run at one per
                                        three cycles, or a merged beat is written through at E7.
==================  =======  =========  ==========================================================

A step is one slot in the bank model and one event (a record sent, a fill returned, an
issue) in the event order model. The states column gives the states searched before the
error in one run. With two threads this number changes from run to run, while the trace
stays as short.

The first two come from the record of a missed LOAD. Its data field holds the bytes
returned to the core, which exist only after the fill, while its stamp must come before
the fill's, since the in-flight table takes the miss before the fill frees it. The
specification does not say when such a record is sent. The model takes it to be stamped
at the lookup and sent once the fill has returned, in stamp order on the trace channel.
A LOAD miss whose fill takes longer than 256 cycles then shows an eviction or fill at
the line head with an empty trace channel, and the one-channel wait logs a false STAMP.
If the emulation also stops its memory when the fabric is full, the checker deadlocks.

The next three are holes in the bank's row and buffer timing. A miss parks its row at
E5 and a fill reads it at its own E3, so a fill needs three slots after its miss, and
the specification does not state this wait. A fill of another way in the two slots
after a miss writes the row between the miss's read and its parking, so the rule that
updates parked rows must also reach a row about to be parked. A write buffer keeps the beat of a line that INVALIDATE removed without
an eviction, and a FILL that discards it at E7 lets it drain over the filled beat at
that same edge, which is R1 again.

The mirror compares set and tag while the discards compare set and way. A STORE to a
line that is being evicted misses, reserves another way, and replaces the mirror's
record of the real buffered beat with one in the other way. An eviction of that way
then empties the mirror while the bank's buffer is still full.

``forward_at_e6`` records a decision rather than a fault. The rule that a read of the
buffered address takes the buffer holds only if the compare uses the buffer after the
read's own E6 edge, because the store of the slot before loads it at that edge.

``store_rate`` is a cover that the rules cannot meet. Each store needs a read and a write
of the single-port macro, but the merged beat reaches the buffer one edge after the read,
and the tracker cannot count on the slot after the store being free, so a second store
to another line waits two free slots.

Decisions
=========

The rules left these points open, and the models take them as follows.

- A missed LOAD's record is stamped at the lookup and sent after its fill, as above.
- The emulated cache holds an access whose PLRU victim is PENDING until that way is
  filled, as the specification (Access kinds and transitions) puts it, so such an
  access never appears.
- A STORE that reuses the read of the slot before takes that slot's final beat, which
  is the merged beat when that slot was a store.
- "Empty at that point" for a STORE means that the mirror's buffer is empty, or holds
  the same line, after the store's own E6 edge, counting only operations already issued.
- The tracker's mirror takes a fill-row entry when it issues the miss and frees it when
  it issues the fill. The bank takes it at the miss's E5 and frees it at the fill's E3.
- FILL_READ loads the scratch row at its E4, and the FILL two slots later writes it at
  its E3.
- A drain and a discard at one edge write the buffered beat and then empty the buffer.
- The waits of the specification are untimed. The stamp wait is taken to outlast the
  fabric and the release of issued line buffer entries, and the in-flight wait ends by
  the time-out.

Left out
========

The models are cut to finish in under five minutes each, and these parts are not
checked by them.

- Sizes: one set of two ways with three lines instead of 256 sets of four ways, a
  one-bit PLRU instead of the tree, a line buffer of two entries instead of four, an
  in-flight table of two entries instead of 32, and a fill-row buffer of two entries
  instead of four. "Full" is therefore reached with fewer requests than in the design.
- Event order model: one bank, so two events never issue in one cycle. The bank is
  atomic. DOWNGRADE is left out, and INVALIDATE is in the model but switched off
  (INVALIDATES), because it multiplies the states by about nine and is checked in the
  bank model. Also left out are the SHARED state, a record on lane 1 alone, malformed
  records, lost or skipped stamps, the start of checking (CTRL.check_en) and stamp wrap.
  The entries freed when a result shows class HIT never occur against a correct cache.
- Bank pipeline model: one of four data macros, one bit a beat, no dirty bit or
  writeback, no DOWNGRADE, no ECC, no line data bus timing and no results to the
  tracker. INVALIDATE is checked only with one outstanding miss. A miss has at most two
  waiting accesses. The tracker's in-flight table is the emulated cache's list of
  misses.
- Neither model has more than one bank, the crossbar, the log, the registers or resets.
