==========================
orpiment-cmc specification
==========================

orpiment-cmc is the cache reference model checker of the emulation chip. It
shadows the L1 data cache of one emulated core. The emulation fabric streams the
core's accesses on the trace channel and the cache's fills and evictions on the
line channel. The checker replays every event on its own copy of the cache
state, predicts the outcome that the emulated cache should report, and raises a
trigger when the reported outcome or data differ. It is closed in ASAP7 at
870 MHz (SS, 0.63 V, 100 C) and then taken to 900 MHz by timing ECOs.

The ports and registers are given in the Interface document. This document
gives the rules behind them.

Shadowed cache
==============

The emulated cache is 64 KB, 4-way set associative, with 64-byte lines and
48-bit physical addresses, so it has 256 sets. Sets are interleaved over four
banks, so consecutive lines go to consecutive banks.

=================  ==============
field              address bits
=================  ==============
byte in line       addr[5:0]
beat (16 bytes)    addr[5:4]
byte in beat       addr[3:0]
bank               addr[7:6]
set in the bank    addr[13:8]
tag                addr[47:14]
=================  ==============

Line state
----------

Each line (a set and a way) has a valid bit, a dirty bit and a 2-bit state.

=====  =========  ===============================================
state  name       meaning
=====  =========  ===============================================
0      INVALID    no line
1      SHARED     valid, other caches may hold it
2      EXCLUSIVE  valid, held only here
3      PENDING    way reserved by a miss, fill not yet applied
=====  =========  ===============================================

Valid is 1 exactly for SHARED and EXCLUSIVE. Dirty can be 1 only while valid
or PENDING. EXCLUSIVE with dirty is the usual modified state and SHARED with
dirty is owned. A PENDING line is dirty while a STORE waits for its fill. Where a state is reported as four bits it is {valid, dirty, state[1:0]}.
After a core reset every line is INVALID, clean, and every PLRU field is 0.

Tree PLRU
---------

Each set has a 3-bit tree PLRU field. Bit 0 chooses a half, bit 1 chooses
within ways 0 and 1, bit 2 chooses within ways 2 and 3.

- Victim: if bit 0 is 0 the victim is way 1 when bit 1 is 1, else way 0. If bit
  0 is 1 the victim is way 3 when bit 2 is 1, else way 2.
- Touch of way w: bit 0 becomes 1 for w in {0, 1} and 0 for w in {2, 3}. For
  w = 0 bit 1 becomes 1, for w = 1 bit 1 becomes 0, for w = 2 bit 2 becomes 1,
  for w = 3 bit 2 becomes 0. The other bit is unchanged.

So a touch points the tree away from the way that was touched.

Access kinds and transitions
----------------------------

An access looks up its set. It hits when a way is valid and holds its tag.

==========  ===========================================================  =====================
kind        on a hit of way w                                            predicted writeback
==========  ===========================================================  =====================
LOAD (0)    touch w, state unchanged, load data checked                   0
STORE (1)   touch w, valid 1, dirty 1, EXCLUSIVE, store data merged      0
DOWNGRADE   no touch, dirty 0, SHARED                                     old dirty
\(2)
INVALIDATE  no touch, valid 0, dirty 0, INVALID                          old dirty
\(3)
==========  ===========================================================  =====================

A DOWNGRADE or INVALIDATE that misses changes nothing and predicts victim 0
and writeback 0.

A LOAD or STORE that misses is either a primary or a secondary miss. It is
secondary when an earlier missed access to the same line is still waiting for
its fill (see In-flight table). A secondary miss predicts the way that the
primary miss reserved as its victim, and predicts writeback 0. It changes
nothing, except that a secondary STORE makes that PENDING way dirty.

A primary miss chooses its victim way v: the lowest-numbered way in state
INVALID, else the PLRU victim. It predicts writeback = valid[v] and dirty[v].
It then touches v and sets v to PENDING (valid 0, dirty 1 for a STORE and 0
for a LOAD). The tag row in the
macro still holds the old tag of way v until the fill. A PLRU victim in state
PENDING is outside the contract of the emulated cache, which holds such an
access until the fill. The checker predicts it as stated and lets the compare
report the difference.

The predicted resulting state is the line's state once the access is complete,
including its fill.

================================  ====================
case                              resulting state
================================  ====================
LOAD hit                          the line's state
STORE hit                         {1, 1, EXCLUSIVE}
DOWNGRADE hit                     {1, 0, SHARED}
INVALIDATE hit                    {0, 0, INVALID}
LOAD miss                         {1, 0, EXCLUSIVE}
LOAD miss behind a STORE miss     {1, 1, EXCLUSIVE}
STORE miss                        {1, 1, EXCLUSIVE}
DOWNGRADE or INVALIDATE miss      {0, 0, INVALID}
================================  ====================

A LOAD miss is behind a STORE miss when an older STORE of its line, a primary
or a secondary miss, still waits for the same fill. The fill and the STORE's
data then make the line dirty before the LOAD is complete.

Fills and evictions
-------------------

A miss whose victim was valid is followed on the line channel by an eviction of
the old line from that way, carrying its data, clean or dirty, and then by the
fill of the new line into that way. A miss into an INVALID way has only the
fill. The fill carries the line as it was fetched from memory, before any of
the missed accesses that wait for it.

- Eviction of way w: way w must be PENDING and its tag in the tag row must equal
  the eviction's tag, else class EVICT. The four beats of the shadow's line must
  equal the eviction's data, else class EVICT. The line state is unchanged.
- Fill of way w: way w must be PENDING, else class FILL. The fill writes the tag
  row with the fill's tag in way w, and the four data beats. The line becomes
  {1, 0, EXCLUSIVE}, or {1, 1, EXCLUSIVE} when its first waiting access is a
  STORE. PLRU is not touched.

Missed access data
------------------

Every LOAD or STORE that the emulated cache reports as a miss is kept in the
in-flight table until its fill. The data of these accesses is applied after the
fill in stamp order. The oldest waiting access rides with the fill itself: a
STORE's bytes are merged into the filled beat as it is written, and a LOAD's
bytes are compared with the filled beat. Every further waiting access of the
line is issued to its bank as a data operation in the slots right after the
fill, before any later event. A data operation merges or compares its bytes in
the way of the fill, exactly like the data part of a hit. A STORE data operation
sets the line {1, 1, EXCLUSIVE}. A riding LOAD's LOAD_DATA is logged in the
fill's entry, with the fill's stamp and source 2.

Tag row and SEC-DED
-------------------

Each bank keeps the tags of its 64 sets in one 64x256 macro, row = set. Way w
holds a 41-bit code word in bits 64w+40 to 64w, and bits 64w+63 to 64w+41 are
written 0 and ignored on read. The code word is the tag in bits 33:0 and the
check bits in 40:34.

The code is an extended Hamming code. Number the positions 1 to 40. Positions
1, 2, 4, 8, 16 and 32 hold check bits c0 to c5, and the tag bits t0 to t33 fill
the other positions in rising order (t0 at 3, t1 at 5, t2 at 6, t3 at 7, t4 at
9, and so on). Check bit ci is the XOR of the tag bits whose position has bit i
set. c6 is the XOR of all 34 tag bits and c0 to c5. Word bit 34+i holds ci.

On every read each way is decoded. A syndrome of 0 with correct overall parity
is clean. A wrong overall parity is a single error, which is corrected (a
syndrome of 0 points at c6). A nonzero syndrome with correct overall parity is
a double error. A corrected row counts one ECC_CORRECTED event. A row with a
double error in any way gives class ECC, and the access's other classes are
suppressed. The row in the macro is not rewritten by the read.

Records
=======

Trace record
------------

Each lane carries one 192-bit record. Lane 0 is trace_record[191:0] and lane 1
is trace_record[383:192].

=========  ============  ==================================================
bits       field         use
=========  ============  ==================================================
2:0        kind          0 LOAD, 1 STORE, 2 DOWNGRADE, 3 INVALIDATE
4:3        size          log2 of the access size in bytes (1 to 8 bytes)
52:5       addr          48-bit byte address
116:53     data          load data returned, or store data, in data[8n-1:0];
                         data byte i is the byte at addr + i
117        hit           reported hit
119:118    hit_way       way hit
121:120    victim        victim way of a miss
122        writeback     victim was dirty, or the line was dirty (DOWNGRADE,
                         INVALIDATE)
126:123    state         resulting state {valid, dirty, state[1:0]}
142:127    stamp         event stamp
191:143    reserved      0
=========  ============  ==================================================

A record is malformed, and logged as class MALFORMED without being applied,
when any of these holds:

- kind is 4 to 7, or a reserved bit is 1;
- for LOAD and STORE: addr is not a multiple of the size, or data has a 1 above
  its size;
- for DOWNGRADE and INVALIDATE: size, data or addr[5:0] is not 0, or victim is
  not 0;
- hit is 1 and victim is not 0, or hit is 0 and hit_way is not 0;
- state has code PENDING, valid 1 with INVALID, or valid 0 with a state other
  than INVALID or with dirty 1.

A malformed record uses up its stamp.

Line record
-----------

A line record is taken from the line ports in one transfer: line_kind (0 fill,
1 eviction), line_addr[47:6], line_way[1:0], line_stamp[15:0] and
line_data[511:0], whose bytes are the line's bytes 0 to 63 in rising order (beat
b in bits 128b+127 to 128b). Every bit is used, so a line record is never
malformed.

Ordering
========

The emulated cache numbers its events with one 16-bit counter that steps by one
for each record that it sends on either channel. Lane 0 carries the older of two
records sent together. Each channel delivers its records in stamp order.

The checker applies events in exactly stamp order. It keeps the next stamp
expected, and issues the record whose stamp equals it, from the head of either
channel. Only equality is compared, so wrap of the stamp needs no handling. Two
events with consecutive stamps can issue in one cycle when they go to different
banks and at most one of them is a line event. This order is what makes an
access and a line event on one line, and any two events on one set, apply as
the emulated cache applied them, whichever channel delivered first. An idle
channel never blocks the other, because the next stamp is always at the head of
one channel.

Stamp faults:

- When both channels show a record at their heads and neither carries the
  expected stamp, that stamp can't come any more. The checker logs class STAMP
  and takes the older head (by 16-bit signed difference) as the next stamp.
- When one channel shows a record that is not expected for 256 cycles while the
  other is empty, the checker logs class STAMP and takes that record's stamp.

While checking is off (CTRL.check_en = 0) every record is accepted and
discarded, and the in-flight table is empty. The emulated cache is empty when
checking is turned on, so the first event in stamp order is an access, while
the fill of a missed LOAD reaches the line channel before that LOAD's record.
The checker therefore takes its first stamp from the first record at the trace
head, and a fill at the line head waits for it, also when both heads show a
record in the same cycle. An eviction can't come before an access of an empty
cache, so an eviction alone at the line head gives the first stamp at once. A
fill that waits alone for 256 cycles is a stamp fault as above.

In-flight table
---------------

The in-flight table has IN_FLIGHT_DEPTH entries (16). A LOAD or STORE that is
reported as a miss takes an entry when it issues: its line address, the way it
reports as victim, kind, beat, byte in beat, size, data and stamp. The table is
searched by line address at every issue.

- An access reported as a miss that finds an entry of its line is a secondary
  miss, and its entry takes the way of the earlier entry.
- A fill frees every entry of its line. The oldest rides with the fill, and the
  others issue as data operations in allocation order.
- An access whose result shows class HIT is an outcome that the table can't
  follow, and its entry, if it took one, is freed when the result returns.

A reported miss that finds the table full waits at the head of the trace
channel, so the trace channel back-pressures. The fill that frees an entry is
newer, so if the emulated cache has more missed accesses outstanding than the
table holds, the wait can't end: after 256 cycles the access issues without an
entry and logs class OVERFLOW, and its data is not applied.

Outcome compare and mismatch classes
====================================

Each event is compared field by field with the outcome that the record reports.

===  ==========  ===========================================================
bit  class       raised when
===  ==========  ===========================================================
1    HIT         hit differs
2    WAY         both hit and hit_way differs
3    VICTIM      both miss, LOAD or STORE, and victim differs
4    WRITEBACK   writeback differs
5    STATE       resulting state differs
6    LOAD_DATA   a LOAD's bytes differ from the shadow's (hit or data operation)
7    EVICT       an eviction's way is not PENDING, its tag differs, or its data
                 differs
8    FILL        a fill's way is not PENDING
9    MALFORMED   a trace record is malformed
10   ECC         the tag row read by the event has a double error
11   STAMP       a stamp was skipped
12   OVERFLOW    a missed access found the in-flight table full for 256 cycles
===  ==========  ===========================================================

A LOAD's data is checked only when the shadow hits, or in its data operation.
After the first mismatch the shadow may no longer follow the emulated cache, so
later mismatches can be consequences of the first.

Triggers and log
================

An event with any class set is a mismatch. In the cycle at edge E8 of that event
(see Pipeline), trig_mismatch is 1 for one cycle and trig_summary shows the
classes of all mismatches of that cycle.

===  ==========================
bit  trig_summary
===  ==========================
0    HIT or WAY
1    VICTIM or WRITEBACK
2    STATE
3    LOAD_DATA
4    EVICT or FILL
5    MALFORMED
6    ECC
7    STAMP or OVERFLOW
===  ==========================

trig_stop rises with the first mismatch after a core reset or after STATUS.stop
was cleared, while CTRL.stop_en is 1, and stays high until STATUS.stop is
written with 1.

Each mismatch writes one 64-bit log entry into the 256-entry log, oldest first,
while CTRL.log_en is 1. With log_en at 0 no entry is written and none is
counted as dropped, while triggers and the MISMATCH counter work as usual.
Mismatches of one cycle are written in the order bank 0 to bank 3, then the
tracker's own (MALFORMED, STAMP, OVERFLOW). A mismatch that finds the log or
its write queue full is counted as LOG_DROPPED and not written.

=======  ================================================================
bits     log entry
=======  ================================================================
15:0     stamp
27:16    class mask, bit 16+k-1 for class k
29:28    source: 0 lane 0, 1 lane 1, 2 line record, 3 data operation
31:30    bank (addr[7:6])
63:32    addr[37:6] of the line
=======  ================================================================

Pipeline
========

All stages run on the core clock. Edges count from the edge at which the
record is accepted (E0).

====  ===========  ==============================================================
edge  level        register and the work before it
====  ===========  ==============================================================
E0    tracker      trace input register (a line record: its line buffer entry)
E1    tracker      decode, stamp order, in-flight search, bank schedule, request
                   register of each bank
E2    bank         input register, captured from the tracker's request register
E3    bank         tag macro address; request fields registered
E4    bank         corrected row; line data register for a fill or eviction
E5    bank         compare: hit, way, victim, writeback, state, PLRU, line state
E6    bank         data macro address of the beat (all four for fill, eviction)
E7    bank         result: data compare and outcome classes
E8    tracker      merge into trigger register and log queue
====  ===========  ==============================================================

A record that meets no contention is accepted at E0 and raises its trigger at
E8, 8 cycles later, against the bound of 9.

Nothing but wire and repeaters lies between the tracker's request registers and
the banks' input registers. In the same way the line buffer loads the data of
a fill or eviction into its two line bus registers at E3, from the entry that
its E2 select names, and the bank samples the bus at E4.

A line or PLRU update is seen by the next slot's access to the same set: a fill
writes the tag row at its own E3, so the access in the next slot reads the new
row, and line state and PLRU written at E5 are bypassed to the next slot's
compare.

Bank schedule
=============

Banks never stall. Each cycle the tracker chooses one operation for each bank
and keeps a mirror of each bank's write buffers and fill-row buffer, so that its
choices never collide inside a bank.

=======  =============  ===================================================
op code  operation      macros
=======  =============  ===================================================
0        ACCESS         tag row read at E3, beat macro read at E6 (LOAD and
                        STORE)
1        DATA           tag row read at E3, beat macro read at E6
2        FILL           tag row write at E3 (parked row), all beats written
                        at E6
3        FILL_READ      tag row read at E3 into the bank's fill scratch row
4        EVICT          tag row read at E3, all beats read at E6
=======  =============  ===================================================

Write buffers
-------------

A store is a read-modify-write of one beat. Each data macro has a one-entry
write buffer that holds a merged beat with its set and way. The rules, which
the bank and the tracker's mirror both follow exactly, are stated on the
request fields so that both sides compute them alike.

- A slot uses macro b when its operation is an ACCESS or DATA of kind LOAD or
  STORE to beat b, a FILL or an EVICT. A STORE to beat b does not use macro b
  when the previous slot of that bank was a LOAD or STORE ACCESS or DATA to the
  same set, tag and beat: it takes that slot's beat (or the buffer, which holds
  it) and skips its own read.
- In a slot that does not use macro b, a full buffer b is written to the macro
  at E6 and becomes empty.
- A STORE that hits or a STORE data operation loads its merged beat into buffer
  b at E7. The tracker issues a STORE to beat b only when its buffer will be
  empty at that point, or holds the same set and tag, or the store skips its
  read. Otherwise the store waits a slot.
- A read of the buffered set, way and beat takes the buffer.
- A FILL or EVICT of a set and way discards a buffered beat of that set and way,
  in the bank and in the mirror, after its own read.

The mirror treats every STORE as filling its buffer, even one that will miss, so
it can only be more careful than the bank. Stores to one beat of different lines
in consecutive slots run at one per two cycles, which is the limit of a
single-port macro.

Fill-row buffer
---------------

A primary miss parks the row that its fill will write (the other ways' code
words and the new tag's, with the set and way) in the bank's fill-row buffer of
four entries, when the request asks it to (req_park). The tracker asks for it
when its mirror has a free entry. Every row write to a set updates the parked
rows of that set. A FILL writes its parked row at its own E3 and frees it. A
fill whose miss found the buffer full issues as FILL_READ, a free slot, then
FILL, and costs its bank three slots. So a fill costs its bank one cycle while
at most four misses are outstanding in a bank, and three beyond that.

Rules from the protocol models
------------------------------

The two protocol models (see Protocol models) found cases that the rules above
leave open. These rules settle them and are part of the specification. Each
finding has a counterexample that the testbench is to replay.

- A missed LOAD's record carries the returned data, so the emulated cache sends
  it after the fill, although its stamp comes before the fill's. The line
  channel therefore waits at the stamp of the load for as long as the memory
  takes, and the 256-cycle one-channel wait of Ordering must be longer than the
  emulation's longest time from a miss to its fill (see the integration notes).
- The emulated memory must keep returning fills while either channel
  back-pressures, or the checker and the cache wait on each other.
- A FILL whose row is parked issues at least three slots after its miss, so
  that the miss has parked the row at its E5 before the fill writes it at E3.
- A miss parks the row as it stands at its own E5, including a row write by an
  operation at the miss's E4 or E5.
- A buffered beat of a FILL's set and way must never drain over the filled
  beat. The FILL discards it at its E7, and a drain of that beat at the same
  edge is suppressed. An EVICT discards at E7 too.
- The mirror's exception for a buffer that holds the same line compares set,
  tag and the way that the record reports, so that a missed STORE never stands
  for a beat of another way.
- A read that takes the buffer sees the buffer as it stands between its own E6
  and E7, so a LOAD in the slot after a STORE to its beat sees the STORE.
- A STORE's merged beat counts as buffered from its own E7. When the next slot
  does not use that macro, the beat is written to the macro at that same edge,
  straight from the merge, so stores to one beat of different lines run at one
  per two cycles. Without that write-through the rules above would give one
  per three.

Bank details
------------

- The tag macro is not cleared by a reset, so its rows hold random bits until
  written. The bank keeps a flag for each set that is set by the set's first
  FILL after a reset. Until then the set's ECC result is ignored and a parked
  row of it reads as zero code words.
- A park is keyed by the set and the reported victim way, and happens whenever
  req_park is 1, whatever the shadow sees, because the mirror counts on it. A
  FILL that finds no parked row writes zero code words into the other ways.
- A parked row is the corrected row, and every later FILL's written row of the
  set (injected flips included) replaces it. An injected single error stays
  until its way is filled again or a fill writes the row from a park or
  FILL_READ made after the injection. A double error stays until its way is
  filled again.
- With a double error only the classes change. Line state, PLRU and store
  merges still follow the tag bits as read. A wrong parity with a syndrome
  above 40 counts as a double error.
- evt_ecc pulses for every row read with a corrected error and no double error,
  including the read of a FILL_READ. A FILL_READ raises no class, and a double
  error that it reads stays in the row.
- ECC_INJ bits A and B naming the same bit flip it once. Bit numbers 41 to 63
  flip nothing.
- The data macro address is {set, way}, with the set in bits 7:2.
- Every register that drives a macro pin through logic runs on the ungated
  clock and holds its value with a load enable instead of a clock gate, so the
  layout can clock each macro from the same tree node as its drivers. These are
  the E2 input register, the line register at E5, the four write buffers, the
  previous slot's beat and the fill-row entries. Only the line data registers
  at E4 and E6, which reach no macro, are behind clock gates.
- The write buffer's match with a slot's set and way is computed one cycle
  early, at E5, against the buffer as it will stand at E6, and registered. The
  path from the E6 registers into a macro's write data then holds only the
  byte merge and muxes.

Tracker details
---------------

- The trace queue has four slots, which are the input flops. trace_ready is
  high while at most two records are held. A lane-1 record sent alone takes the
  first free slot, and req_src names the lane on which the record arrived.
- The oldest record issues on lane 0, the next on lane 1, and line and data
  operations on the operation lane. Each bank's request register takes one of
  the three lanes. The lane is picked from the stamp order and the banks of the
  heads alone, so the in-flight search and the mirrors decide only the valid.
  A FILL uses the operation lane, so at most one FILL issues per cycle. A trace
  record pairs with a following line
  event, and two trace records pair when they go to different banks. A line
  event pairs with a following trace record only when it is an eviction and
  the record takes no table entry.
- MALFORMED, STAMP and OVERFLOW give log entries of their own, at most one per
  cycle. A STAMP entry names the first event issued after the skip. OVERFLOW
  issues on the 256th cycle in which the next record needs an entry and the
  table is full.
- After check_en rises, a trace head synchronizes and issues in the same
  cycle. A lone eviction at the line head loads its stamp in one cycle and
  issues in the next, so its trigger comes 9 cycles after its acceptance, one
  more than a trace record's.
- The table is split in two halves, and two allocations in one cycle need a
  free entry in each. Entries of one line are linked, so fills and data
  operations keep allocation order. Every access result returns exactly six
  edges after its issue, and the tracker relies on it to free the entry of a
  HIT-class result.
- A primary miss sends the reported victim in req_way, a secondary miss the
  table's way. A data operation sends the fill's way with every rep\_ field 0. A
  fill without a rider has kind LOAD.
- The write-buffer mirror does not discard on FILL or EVICT, because the bank's
  buffer holds the shadow's way, which the tracker can't know. This can only
  delay a store. The fill-row mirror parks only when an entry is free and the
  set and way are not parked already, and a fill waits until its parked row is
  three slots old.
- Each log source (bank 0 to 3, then the tracker) has a two-entry queue in
  front of the macro, and a queue of source numbers keeps their order. A
  mismatch is dropped when its source's queue or the log is full. evt_log_dropped
  is one bit, so drops beyond one per cycle are counted out one per cycle later.
  Reads of LOG_LO and LOG_HI wait until the queues are empty, and a pop until
  the oldest entry has been written. Other registers do not wait.
- evt_mismatch comes at E9 and counts the tracker's own mismatches too.
- Turning check_en off clears the table, ends a drain or a row-read sequence,
  and drops line heads. The mirrors keep following the banks.

Throughput
==========

- Two records to different banks issue in one cycle. Two records to one bank
  issue lane 0 first and lane 1 in the next cycle. Two accesses per cycle to
  different banks, one per cycle to a single bank.
- A fill costs its bank one slot while at most four misses are outstanding in
  that bank.
- Stores to one beat of different lines: one per two cycles.
- Line records issue at most one every two cycles. The line buffer shows the
  tracker only its oldest entry (lev\_), and the head moves on the cycle after
  iss_lev_take, so the tracker ignores lev\_ in the cycle after a take. Each of
  the four entries is held from acceptance until its bank has taken the line
  data at E4, about six cycles, so four entries keep up with that rate.

Resets
======

rst_n resets the core domain and hresetn the AHB domain. Each is asserted
asynchronously and released through two-flop synchronizers in both clock
domains. Each reset must be held low for at least 16 cycles of core_clk and 4
cycles of hclk (20 ns at 870 MHz and 200 MHz).

- rst_n alone: the shadow is emptied, checking is off, the log is emptied, the
  counters are cleared, trace_ready and line_ready fall at once with rst_n and
  stay low until the internal reset has ended. An AHB access to any register
  while the core domain is in reset gets an ERROR response. The AHB half of the
  bridge is cleared, so no transfer in progress is performed after the reset.
- hresetn alone: the AHB slave and both halves of the bridge are cleared.
  Checking goes on.
- Both: as each alone.

After a core reset, checking is off until software sets CTRL.check_en, and the
emulated cache must be empty at that point (see the integration notes).

Partitions
==========

Every partition output comes from a flop. Every partition input meets a flop or
a macro pin first, except the tracker's rsp0\_ to rsp3\_ and lev\_ inputs, which go
through the result merge and the stamp-order logic into flops in the same
cycle. No path runs through a partition combinationally. All partition ports
are on core_clk.

cmc_bank
--------

===================  =====  ====================================================
port                 dir    use
===================  =====  ====================================================
clk                  in     core clock
rst_n                in     synchronous reset, active low
req_valid            in     an operation in this slot
req_op[2:0]          in     ACCESS, DATA, FILL, FILL_READ, EVICT (op codes above)
req_kind[1:0]        in     LOAD, STORE, DOWNGRADE, INVALIDATE; for a FILL the
                            kind of the access that rides with it
req_src[1:0]         in     log source: lane 0, lane 1, line record, data op
req_stamp[15:0]      in     stamp, returned with the result
req_set[5:0]         in     set (addr[13:8])
req_tag[33:0]        in     tag (addr[47:14])
req_beat[1:0]        in     beat of the access
req_offset[3:0]      in     byte in beat
req_size[1:0]        in     log2 of the size
req_data[63:0]       in     load or store data
req_way[1:0]         in     way of a fill, eviction or data operation, or the
                            reserved way of a secondary miss
req_secondary        in     the access is a secondary miss
req_park             in     park the fill row of a primary miss
req_ride             in     a FILL carries its oldest waiting access
req_rep_hit          in     reported outcome: hit
req_rep_way[1:0]     in     reported hit way
req_rep_victim[1:0]  in     reported victim
req_rep_wb           in     reported writeback
req_rep_state[3:0]   in     reported resulting state
req_inj_way[1:0]     in     ECC injection: way of the next row write
req_inj_a[6:0]       in     bit 6 enables, bits 5:0 give the code word bit
                            (0 to 40) to flip on this FILL's row write
req_inj_b[6:0]       in     a second bit
line_data[511:0]     in     line buffer bus, taken at E4 of a FILL or EVICT
rsp_valid            out    a result (E7)
rsp_class[7:0]       out    classes HIT to FILL, bit k-1 for class k
rsp_ecc              out    class ECC
rsp_stamp[15:0]      out    stamp
rsp_src[1:0]         out    source
rsp_addr[29:0]       out    {tag[23:0], set}, so addr[37:8]
evt_hit              out    shadow hit of a LOAD or STORE ACCESS
evt_miss             out    shadow miss of a LOAD or STORE ACCESS
evt_fill             out    a FILL
evt_evict            out    an EVICT
evt_ecc              out    a corrected tag row
scan_en              in     scan shift enable
scan_in[3:0]         in     scan chain inputs
scan_out[3:0]        out    scan chain outputs
===================  =====  ====================================================

All evt\_ outputs are one-cycle pulses at E7 with the result. rsp_valid is 1 for
every operation that was issued, with rsp_class and rsp_ecc 0 when it matched.
A FILL_READ gives no result. When rsp_ecc is 1, rsp_class is 0. The classes
MALFORMED, STAMP and OVERFLOW are raised only by the tracker, so the bank has
no output for them.

cmc_tracker
-----------

The tracker sends one request to each bank from its request register, with a
valid. The request holds the bank's req_op to req_rep_state fields, and the top
connects it to the bank by wire. The bank's class mask is rebuilt from rsp_class
(HIT to FILL) and rsp_ecc (ECC). The other three classes are the tracker's own.

=========================  =====  =============================================
port                       dir    use
=========================  =====  =============================================
clk, rst_n                 in     core clock, synchronous reset
trace_valid[1:0]           in     record valid per lane
trace_record[383:0]        in     records
trace_ready                out    ready flop (the top gates it with rst_n)
trig_mismatch              out    trigger register
trig_stop                  out    trigger register
trig_summary[7:0]          out    trigger register
iss_valid0 to iss_valid3   out    a request to that bank in this slot
iss_request0[149:0] to     out    that bank's request: req_op in bits
iss_request3[149:0]               149:147 down to req_rep_state in bits 3:0,
                                  in the order of the bank's ports
iss_lev_take               out    the line buffer's head was issued
iss_lev_bank[1:0]          out    bank of that line operation
iss_lev_drop               out    with iss_lev_take: the head is dropped, not
                                  issued (check_en low)
lev_valid                  in     line buffer head present
lev_kind                   in     0 fill, 1 eviction
lev_addr[47:6]             in     line address
lev_way[1:0]               in     way
lev_stamp[15:0]            in     stamp
rsp0_* to rsp3_*           in     bank results (rsp_valid, rsp_class[7:0],
                                  rsp_ecc, rsp_stamp, rsp_src, rsp_addr)
csr_valid                  in     register request (pulse)
csr_write                  in     write
csr_addr[5:0]              in     word address (haddr[7:2])
csr_wdata[31:0]            in     write data
csr_ack                    out    request done (pulse)
csr_error                  out    address not in the tracker
csr_rdata[31:0]            out    read data
evt_access[1:0]            out    records applied this cycle (0 to 2)
evt_mismatch[2:0]          out    mismatches this cycle (0 to 5)
evt_log_dropped            out    a mismatch was not logged
scan_en, scan_in[3:0]      in
scan_out[3:0]              out
=========================  =====  =============================================

iss_lev_take is a flop set in the issue cycle (E1), and the top advances the
line buffer's head on it. A line operation's data is taken from the entry that
was the head when it issued.

cmc_top
-------

The top holds the line buffer (four entries) with its two line bus registers,
the request wires from the tracker to the banks, the AHB-Lite slave and bridge,
the ID and ECC_INJECT registers, the event counters, the reset synchronizers
and distribution flops, the ready gates, and the scan ports. The ECC injection
fields go to every bank from flops and are 0 unless ECC_INJECT is armed. The
next FILL that the tracker sends to any bank applies them and disarms the
register.

The line bus registers hold 512 bits each. One is placed beside banks 0 and 1
and drives their line_data, the other beside banks 2 and 3. Both load on a
clock gate enabled by any bit of the E2 select, so they hold the last line
between operations.

Cell counts
-----------

The first plan put the block at about 112,000 cells: 20,000 for a bank, 22,000
for the tracker and 10,000 for the top. A bank comes to about 29,500 instead,
because each of its 5,093 flops is a cell, its two 512-bit line registers and
the 128-bit merge, compare and forward paths of four beats map into several
thousand muxes and gates, and the 1,404 register bits that drive the macros on
the ungated clock hold their value through a mux each. The four banks alone
therefore exceed the whole estimate, and no in-flight depth from 16 to 48 can
reach it. The planned counts are the measured ones below, and IN_FLIGHT_DEPTH is
16, the allowed depth nearest the estimate.

=========  =========  ==========  ================================================
level      instances  cells       run
=========  =========  ==========  ================================================
bank       4          29,476      make synth-cmc_bank, E2 register in the bank and
                                  macro drivers on the ungated clock
tracker    1          35,829      make synth-cmc_tracker, 16 entries and an ungated
                                  request register per bank
top        1          13,185      make synth-cmc_top, partitions as black boxes
                                  and the scan links between them
block                 166,918     four banks, the tracker and the top
=========  =========  ==========  ================================================

Clocks and modes
================

The figures from here on are planned. The runs table will hold the measured
ones as the runs supply them.

========  =====  ========  ============================================  =====
clock     port   SDC name  func                                          shift
========  =====  ========  ============================================  =====
core      clk    core_clk  1.149 ns (870 MHz), and 1.111 ns (900 MHz)    10 ns
                           after the ECO
AHB-Lite  hclk   ahb_clk   5.0 ns (200 MHz), asynchronous to core_clk    10 ns
========  =====  ========  ============================================  =====

Setup uncertainty is 3% of the period and hold uncertainty is 8 ps. On core_clk
3% is 34.5 ps at 870 MHz and 33.3 ps at 900 MHz. The SDC writes 35 ps at both,
so the base and the ECO are constrained alike. ahb_clk gets 150 ps, and both
clocks get 300 ps in shift.

=====  =======  =========  ==============================================
mode   scan_en  scan_mode  use
=====  =======  =========  ==============================================
func   0        0          normal operation, timed at the func periods
shift  1        1          scan shift on both clocks at 10 ns
=====  =======  =========  ==============================================

In shift the reset synchronizers are bypassed by the pins and the clock gates
are open (see Scan). The two clocks stay asynchronous in both modes, and no scan
chain runs from one to the other.

Clock crossing
--------------

The AHB-Lite slave runs on hclk and every register is in the core domain, so
each register transfer crosses the bridge and comes back. The hclk half loads
the address, direction and write data into holding registers and then flips its
request toggle. The core half takes the toggle through a two-flop synchronizer,
performs the access when it sees the change, loads the read data into its own
holding register and flips the acknowledge toggle. The hclk half takes that
through its own two-flop synchronizer and ends the transfer. Each side holds its
bus from before its toggle flips until the other side answers, so a holding
register never changes while the other clock may sample it. The number of wait
states can vary by an edge of each clock, because a synchronizer may resolve a
cycle late, and the testbench must not count on an exact number.

The receiver takes a holding register into its own flops no earlier than the
edge after its second synchronizer stage has caught the new toggle. That edge
comes at least two periods of the receiving clock after the first stage could
first have caught it. These are the only paths between the clocks, and the
constraints treat them as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - paths
     - exception
     - reason
   * - holding registers and toggles, in both directions
     - datapath-only maximum delay of one core_clk period
     - A bus that settles within one core_clk period of its launch is stable for
       at least one full period of the receiving clock before it is sampled.
       The bound is kept instead of a false path, so a long route can't eat
       that margin.
   * - rst_n and hresetn to the asynchronous pins of the reset synchronizers
     - maximum delay of one core_clk period, no hold check
     - Assertion is asynchronous by design. Release reaches the logic only
       through the synchronizer, whose second stage gives a metastable first
       stage a full period to resolve.
   * - rst_n through the ready gates to trace_ready and line_ready, and
       hresetn through the wait-state gate to ahb_hreadyout
     - maximum delay of one core_clk period, no hold check
     - The gate acts only on assertion, which is asynchronous. A record taken
       at the edge where rst_n falls is discarded by the reset anyway. The rise
       of ready is timed from the ready flop.

The testbench must assert that no holding register changes between its toggle
and the answer, because the crossing check of the sign-off does not judge data
stability.

Clock tree
----------

clk enters at the middle of the south edge. The top's tree runs a trunk along
the south strip to the partitions' clk pins on their south edges and to the
top's own flops, and it reaches the north strip through the channels between
partitions. The trunk is balanced against the insertion delay that each
partition's Liberty view gives at its clk pin, so every flop and SRAM clock pin
sees about the same delay from the clk port. Inside a partition the SRAM clock
pins hang on the register tree rather than on a tree of their own, so they are
balanced with the flops that drive their address and data. Clocking the SRAMs
about 50 ps ahead of their registers would help both the read path and the SRAM
input hold, and we plan to try it in the partitions before the freeze.

hclk enters at the south-west, beside the AHB-Lite slave. It clocks only the
slave, the hclk half of the bridge and two reset synchronizers, so its tree is
small and local.

Reset implementation
====================

Each reset pin is synchronized into both clock domains, so four two-flop
synchronizers sit in the top.

=======  ========  ==============================================================
reset    domain    what the synchronized copy clears
=======  ========  ==============================================================
rst_n    core_clk  tracker and banks (through distribution flops), line buffer,
                   core half of the bridge, registers, counters
rst_n    ahb_clk   hclk half of the bridge. It also gives the ERROR response.
hresetn  ahb_clk   AHB-Lite slave and the hclk half of the bridge
hresetn  core_clk  core half of the bridge
=======  ========  ==============================================================

A synchronizer's flops take the pin on their asynchronous reset, so its output
is asserted at once and released two edges after the pin rises. These eight
flops (DFFASRHQNx1) are the only ones with an asynchronous reset. ASAP7 has no
scan flop with one, so they are not on a scan chain. The core copy of rst_n
goes to a distribution flop near each partition, and a partition sees rst_n as
an ordinary synchronous input one edge later. The hclk copy of rst_n passes one
more flop after its synchronizer. In scan_mode a multiplexer after each
synchronizer passes the pin instead, so a tester controls reset directly.

trace_ready and line_ready are ANDed with the rst_n pin beside their ports.
They fall as soon as rst_n falls, with or without a clock, and stay low until
the internal reset has ended. After rst_n rises the synchronizer takes two edges
(three when its first stage resolves late) and the distribution flop one more,
so ready rises no sooner than the fourth core_clk edge. The testbench must wait
for ready rather than count edges.

ahb_hreadyout is ANDed in the same way with a term that is 0 while the hresetn
pin is high but the slave's own synchronized copy is still in reset. A master
whose reset was released with hresetn may start a transfer in the first cycle
after it rises. Its address phase then waits, for two or three hclk cycles,
until the slave can take it, instead of being lost.

While its hclk copy of rst_n is asserted, the slave answers every register
transfer with ERROR and passes nothing to the bridge. A transfer that is
already waiting on the bridge when the copy asserts ends with ERROR too. The
copy is released at the third hclk edge after rst_n rises (the fourth when
the synchronizer's first stage resolves late), so at least one hclk period
(5 ns) after it, and a request then needs two more core_clk edges to cross
the bridge, so it always finds the core domain out of reset. trace_ready and
line_ready may rise before the copy is released, so a register transfer
whose address phase is taken before the fourth hclk edge after rst_n rises
may get ERROR; one taken at or after that edge is served.

Minimum reset length
--------------------

Each reset must stay low for 16 core_clk and 4 hclk cycles (see Resets). We
count the edges in series from assertion, with no credit for the asynchronous
assertion of the synchronizers, and assume that a pipeline stage may be emptied
by flushing rather than by its own reset.

======================================================================  =====
core_clk step                                                           edges
======================================================================  =====
reset synchronizer, two stages                                          2
distribution flop                                                       1
pipeline E0 to E8 emptied, with no record accepted                      9
bridge request synchronizer and edge detection, clearing the request    3
spare                                                                   1
total                                                                   16
======================================================================  =====

======================================================================  =====
hclk step                                                               edges
======================================================================  =====
reset synchronizer, or the flop behind the hclk copy of rst_n           2
bridge acknowledge synchronizer, clearing the acknowledge               2
total                                                                   4
======================================================================  =====

Because the two halves of the bridge clear on different clocks, the length
must also cover the wait for the other half. The request toggle is cleared at
most two hclk edges (10 ns) after assertion, and the core half has taken it in
three core_clk edges later, by about 13.5 ns. The acknowledge toggle is cleared
within three core_clk edges (3.5 ns), and the hclk half has taken it in three
hclk edges after that, by about 18.5 ns. Both fall inside the 20 ns that 4 hclk
cycles give. At 900 MHz 16 core_clk cycles are 17.8 ns, so hclk sets the length
at both frequencies.

Floorplan
=========

The die is 578.3 by 230.9 um, with the long edges north and south (2.5 to 1).
The partitions form one row between two strips of top logic, with an 8.1 um
west strip between the die's west edge and the tracker.

::

      north strip, 30 um: line pins over bank1 and bank2, line buffer and
                          its two bus registers, lev_ west to the tracker
    W  +---------+---------+---------+---------+---------+ E
    e  | tracker |  bank0  |  bank1  |  bank2  |  bank3  |  row 158.8 um,
    s  |         |         |         |         |         |  channels of
    t  +---------+---------+---------+---------+---------+  5.4 um
    west strip, 8.1 um: trace and trigger stubs, the trace_ready gate
      south strip, 40 um: requests east to each bank,
                          results west, AHB-Lite slave, bridge, registers
                          and counters at the west end, clk at the middle

The outline follows from the partitions. Each partition is sized so that its
standard cells fill its planned share of the rows (54% in a bank, 52% in the
tracker) once the synthesized cell area has grown 1.31 times. The bank's
second pass grew 1.27 times from netlist to final database and the tracker's
first pass 1.35 times, while it missed setup by 118 ps, and the repair after
global routing and the port buffers add about 3%. The macros and their 2 um
halos block rows on top of that (8,759 um2 in a bank). For the bank's
3,724 um2 of synthesized cells this gives 17,784 um2 of core.

The die is 2 x 1.08 + 40.0 + (H + 2.16) + 30.0 um tall for a partition core
of height H, and 8.1 + W(tracker) + 4 x (W(bank) + 5.4) + 1.08 um wide, where
each width is the partition's core area over H plus its 2.16 um of margin.
A ratio of 2.5 puts H at about 157 um, so the partition row is 580 rows
(156.6 um) tall. A bank is then 115.7 by 158.8 um (18,372 um2), with macro
channels of 21.3 um, and the tracker 84.7 by 158.8 um. At 500 rows the 4.2 um
between a bank's tag macro and its data macros overflowed in global routing
(see the partition row record in runs/). The channels between partitions are
5.4 um and carry only wires, since the partitions reach each other through
the strips. The floorplan check in CI holds the die's ratio between 2.4 and
2.6 to 1.

The west strip holds the gate of trace_ready beside its port, fixed there by
the floorplan, and the trace and trigger pins cross it in straight stubs to
the tracker's pins of the same name and layer. With the tracker on the die
edge, its trace_ready pin could be reached only from outside the die. The
gate of line_ready is fixed in the north strip's top row beside its port in
the same way. Global routing of the top's placement runs the few nets between
the north and south strips (scan hops and scan_en) through the channels: over
a partition only M7 is free, and the global router gives it no capacity there
when M7 is the top routing layer (see the top placement record in runs/).

The north strip carries a 512-bit line bus each way from the line buffer and
the 62-bit lev\_ bus west, so at most 574 wires pass beside the line buffer's
cells. M4 (48 nm pitch) and M6 (64 nm) give 36.5 tracks per um, or about 22 at
60% use, so the buses need 26.2 um, and the strip is 30 um to leave room for
the line buffer's own wiring. By the same count the south strip carries about
860 wires east of the tracker, the four banks' requests (604) and their
results and events, and needs about 39 um, so it is 40 um (148 rows) wide
(Design review, row S6).

Banks
-----

In a bank the four data macros stand along the north edge in two facing pairs:
D0 mirrored (MY), a channel, D1, then D2 mirrored, a channel, D3. The macro pins
are on the west edge at R0, so every data pin faces a channel, which holds the
beat merge and compare logic for its pair. D1 and D2 stand back to back with
their halos touching, 4 um apart, since their backs carry no pins. The channels
take the rest of the bank's width, 21.3 um at present, and must be at least
16 um: at 14 um global routing after the clock tree overflowed at their
mouths, where the line_data pins and their hold buffers then met the macro
pins (see the clock tree record in runs/). Over 22 um, a full row with its taps
opens between D1 and D2 instead. The data macros stand 7 um (26 rows) below
the core's north edge, so that a strip of rows runs over them, and the
line_data pins spread along the whole north edge, beats 0 and 1 over its west
half and beats 2 and 3 over its east half. The tag macro (33.25 by 46.8 um)
sits at the south centre with its pins towards the compare logic. Macros are
placed R0 or MY, never R90, on the manufacturing grid, and the data macros on
the 48 nm grid to which the placer moves them.

A bank is 115.7 by 158.8 um. Its utilization target of 54% applies to the
final database.

Pins
----

=========  =====  ==============================================================
level      edge   pins
=========  =====  ==============================================================
cmc_top    west   trace_valid, trace_record, trace_ready, trig\_ (the tracker's
                  own pins at the die edge, trace_ready and its gate in the
                  south strip's west end)
cmc_top    north  line\_ (over bank1 and bank2)
cmc_top    south  clk at the middle, hclk and the AHB-Lite ports at the west end,
                  rst_n, hresetn, scan ports
tracker    west   trace_valid, trace_record, trace_ready, trig\_
tracker    north  lev\_, iss_lev_take, iss_lev_bank
tracker    south  clk, rst_n, iss\_, rsp0\_ to rsp3\_, csr\_, evt\_, scan ports
bank       north  line_data
bank       south  clk, rst_n, req\_, rsp\_, evt\_, scan ports
=========  =====  ==============================================================

Layers and congestion
---------------------

Partitions route on M1 to M6 and the top on M1 to M7. M7 is vertical, so no top
signal can run east to west over a partition, and every east-west bus uses a
strip. Partitions have M1 and M2 rails and M5 and M6 straps, with their supply
pins on the M6 straps. The top has M7 straps over the whole die, joined to the
partitions' M6, and these are the block's supply pins.

The SRAM pins all lie on one edge on M4, at 48 nm pitch on fakeram7_64x256 (523
pins in 25 um) and 288 nm on the others. We judge congestion there by each
net's excess length over its minimum Steiner tree and by a fine-grid map at the
pins, not by global edge overflow alone (Swartz, "Global routing", slides
"Calculating Detour Length" and "Minimizing Vertical Constraints").

Budgets
=======

Top ports
---------

Each delay outside the block is a share of its clock's period. The rest is left
inside, in ps, and the setup uncertainty, the clock insertion delay at the port
flop and the flop's own setup or clock-to-output come out of it.

=============  ========  ======================  ======================
ports          outside   870 MHz outside/inside  900 MHz outside/inside
=============  ========  ======================  ======================
trace inputs   65%       747 / 402               722 / 389
trace_ready    65%       747 / 402               722 / 389
trig\_         50%       575 / 575               556 / 556
line inputs    45%       517 / 632               500 / 611
line_ready     40%       460 / 689               444 / 667
AHB-Lite       50%       2,500 / 2,500           2,500 / 2,500
scan (func)    50%       575 / 575               556 / 556
scan (shift)   50%       5,000 / 5,000           5,000 / 5,000
=============  ========  ======================  ======================

Every input is driven by BUFx4_ASAP7_75t_R and every output loads 5 fF. The
trace inputs leave 389 ps at 900 MHz to their first flop, so those flops sit at
the west edge. trace_ready is the tightest. After 35 ps of uncertainty, 354 ps
must hold the insertion delay to the ready flop, its clock-to-output, the reset
gate and the port buffer. The balanced tree's insertion delay is a large part
of that, so the ready flop may need an early clock tap, which the first clock
tree run will show. The minimum input delay is 0, so an input path must be at
least as long as the insertion delay at its first flop at the fast corner, and
the trace and line inputs will take hold buffers.

Partition ports
---------------

A partition port path runs from a flop in one level to a flop or macro pin in
another within one core_clk cycle (1,114 ps at 870 MHz and 1,076 ps at 900 MHz
after uncertainty). We split the cycle into the driving side, the top's wire and
the receiving side, and the partitions' SDC writes the outer parts as input and
output delays. A port that meets a flop or a macro pin at once keeps only its
buffer and the flop's setup or clock-to-output inside the partition, and the
wire gets the rest. rsp0\_ to rsp3\_ and lev\_ keep logic in front of their flops
inside the tracker, so the wire gets only what that logic leaves, and it is
repeated. The split is revised once from the wire delays of the first placed
top. Distances are planned or estimated.

==========================  ======================  ======================  ========
ports                       from                    to                      distance
==========================  ======================  ======================  ========
iss\_ to req\_              tracker request         bank input register     up to
                            register (E1)           (E2)                    400 um
line_data                   line bus register (E3)  bank line data          up to
                            beside the bank pair    register (E4)           150 um
rsp\_, rsp0\_ to rsp3\_     bank result register    merge into the trigger  400 um
                            (E7)                    register (E8), no flop
lev\_                       line buffer head (E0)   stamp order and         300 um
                                                    in-flight search into
                                                    the issue register
                                                    (E1), no flop
iss_lev_take, iss_lev_bank  tracker flop            line buffer head        300 um
evt\_                       bank and tracker flops  counters at the west    up to
                                                    end                     400 um
csr\_                       bridge, west end        tracker flops           short
==========================  ======================  ======================  ========

Utilization
-----------

Utilization is the standard-cell area (logic, flops, buffers, clock tree and
taps, without fill or decap) over the core area outside the macros and their
halos. It is measured on the final database of each level by the project's own
script. The targets are 54% for a bank and 52% for the tracker. The outline
takes the synthesized cell area times 1.31, because scan, repair, the clock
tree, hold and port buffers add about 31% (see Floorplan). Each of a bank's
816 SRAM inputs needs about 50 ps of hold buffering at the fast corner.

Static IR drop
--------------

The specification's 3% per rail is 18.9 mV at 0.63 V. Because the drops of the
levels add, it is shared as 1.5% (9.45 mV) from the top's M7 pins to the
partitions' M6 pins and 1.5% inside each partition. The macros count at fixed
power, and the standard cells take their activity from the sustained workload.

=========  =================================  ==============
level      macros                             macro power
=========  =================================  ==============
bank       four 256x128 at 3.0 mW, one        14.0 mW
           64x256 at 2.0 mW
tracker    one 256x64 at 1.5 mW               1.5 mW
block      21 macros                          57.5 mW (91 mA)
=========  =================================  ==============

Threshold voltages
------------------

Synthesis maps to LVT and RVT, and SLVT comes only from repair. The
specification's limit is 35% SLVT, and the 870 MHz base keeps under 30% to
leave room for the ECO. The ECO may touch only 3% of a partition's cells (about
600 in a bank and 660 in the tracker). At about six cells a path, that repairs
perhaps a hundred paths. So the base is placed and repaired with a setup
margin of 40 ps (the two periods differ by 38 ps), while its SDC and sign-off
stay at 870 MHz. Before the freeze we count the endpoints with less than 38 ps
of slack at 870 MHz to show that the ECO can cover them.

Latency
-------

A record that meets no contention is accepted at E0 and raises its trigger at
E8 (see Pipeline), 8 cycles against the bound of 9. The spare cycle can't pay
for input flops on both rsp0\_ to rsp3\_ and lev\_, because together they would
put a line record at 10 cycles (Design review, row R3).

Derived limits
--------------

The limits stated under Throughput follow from the bank schedule.

- Stores to one beat of different lines, one per two cycles. Each such store
  reads its beat at E6 and later writes the merged beat, and a single-port macro
  does one or the other in a cycle. The second store can't skip its read
  because it is on another line, so it waits a slot, and the first store's beat
  is written straight from its merge in that slot. This puts the macro read,
  the merge and the macro write in one cycle.
- A fill costs three slots once a bank has more than four misses outstanding. A
  miss that finds the fill-row buffer full parks nothing, so its fill first
  reads the row (FILL_READ) into the fill scratch row at E4. The FILL that
  writes it at its own E3 can come two slots later at the earliest, and the
  slot between stays free.
- The line rate is set by the four line buffer entries, held from arrival until
  their bank's E4, and by the head handshake on iss_lev_take.

Scan
====

Scan is inserted by the project's own script on the database, because
scan_replace fails on ASAP7. The script swaps every DFFHQN for SDFH and stitches
the chains by location. The eight reset synchronizer flops have no scan
equivalent and stay off the chains.

=========  ======  ==========================================================
level      chains  content
=========  ======  ==========================================================
bank       4       scan_in[3:0] to scan_out[3:0]
tracker    4       scan_in[3:0] to scan_out[3:0]
cmc_top    8       seven of balanced length joining the 20 partition chains
                   and the top's core_clk flops, and one of the hclk flops
                   alone
=========  ======  ==========================================================

The top's RTL joins the partition chains (cmc_scan_links). Each partition chain
ends in a lockup latch (DLLx1, open while clk is low), so a chain does not depend
on the skew between two partitions' trees. The chains run west to east, and the
split below gives the shortest longest chain for the present flop counts (the
tracker's chains are 1,746 flops and a bank's 1,273). After synthesis the script
stitches only the top's own flops, from the last latch of each core chain to its
scan_out, so that every chain ends on one of the top's flops.

=====  ==============================
chain  partition chains
=====  ==============================
0      tracker 0 and 1
1      tracker 2 and 3, bank0 0
2      bank0 1 to 3
3      bank1 0 to 2
4      bank1 3, bank2 0 and 1
5      bank2 2 and 3, bank3 0
6      bank3 1 to 3
7      none (hclk flops)
=====  ==============================

The hclk flops have a chain of their own, so shift never crosses between the
clocks. No chain may end on the first stage of a synchronizer. In scan_mode the reset pins bypass the
synchronizers and the clock gates are open. A shift simulation through every
chain is part of the project's own checks.

ECO to 900 MHz
==============

Once the 870 MHz base signs off at every level, its netlist, macros, pins,
floorplan and clock tree are frozen. The base's RTL and scripts stay as they are,
so that make still rebuilds its databases. The ECO is a script on the routed
databases, and any RTL or test change would be a patch that make applies to a
copy (none is planned).

A round may resize cells, swap their threshold voltage and add buffers, then
legalize the new and resized cells and reroute the nets it touched. All rounds
together touch at most 3% of any partition's cells, counted against the base.
The top's own logic is held to the same share. SLVT stays within the
specification's 35%.

Each level has a second sign-off configuration for the ECO. It keeps the
specification's limits with the period at 1.111 ns (35 ps of setup uncertainty
as before) and adds a [frozen] table whose start is the base's routed database. The table keeps the
ports, logic, clock tree, pins, pin order and outline, so that only sizes and
buffers may differ. The runs table records each round's slack and the cells it
touched.
