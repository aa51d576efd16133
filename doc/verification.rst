============
Verification
============

The checker is verified at the ports of cmc_top by one self-checking
testbench (tb/cmc_tb.sv) in Verilator. It was written from the specification
and the interface document alone, without reading the RTL. The bench plays
the emulated cache on the trace and line channels, plays software on the
AHB-Lite port, and compares everything the DUT shows at its ports with a
reference model. It does not look inside the DUT, override parameters, use
DPI or write files.

Bench structure
===============

The bench has three parts that meet only through records.

==========================  ====================================================
part                        job
==========================  ====================================================
emulated cache              model/cmc_cache_pkg.sv. A 64 KB, 4-way cache that
                            follows the specification's rules and produces legal
                            traffic: stamps from one counter over both channels,
                            misses that reserve a way, evictions of valid victims
                            followed by fills, secondary misses, at most
                            IN_FLIGHT_DEPTH (16) missed accesses outstanding,
                            never a PENDING victim,
                            DOWNGRADE and INVALIDATE snoops. Its memory behind
                            the cache gives the fill data and the load data.
fault injector              Part of the same class. It corrupts chosen fields of
                            chosen records so that each mismatch class can be
                            provoked alone, and records the class it intends.
reference model             model/cmc_model_pkg.sv. A transaction-level model of
                            the checker. It takes the records in stamp order and
                            keeps its own shadow (tags, line state, PLRU, data,
                            in-flight table, tag row errors). For each event it
                            gives the mismatch classes, the log entry, the
                            trigger summary and the counter updates.
==========================  ====================================================

The emulated cache and the reference model share only the PLRU and byte
helpers of the model package. On every checkpoint the bench checks that the
model finds exactly the mismatches that the injector intended, so the two
models check each other before the DUT is judged.

The drivers (in the bench top) present records with random gaps, pairs on
both lanes, lane 1 alone and long holds on either channel, so records often
arrive out of stamp order across the channels. Lanes whose valid bit is 0
carry random bits, and so does the line bus between records. The AHB-Lite
master makes single transfers, and a few directed sequences make pipelined
ones.

What is compared
================

Triggers
  Every trig_mismatch pulse must be the union of the summaries of one to five
  consecutive expected mismatches, in the order in which they issue (stamp
  order, data operations right after their fill). No mismatch may show
  earlier than 8 cycles after its record was accepted. The pairing is solved
  as a small search over all pulses of a checkpoint, so a missing, extra or
  early pulse, or a wrong summary, fails. trig_summary must be 0 without
  trig_mismatch.
trig_stop
  It may rise only with a trig_mismatch pulse, may fall only during a STATUS
  write or a core reset, and must equal the model's stop bit at checkpoints.
Log
  Every entry is read (LOG_LO, LOG_HI, then LOG_POP) and compared bit for bit
  with the model's entry. Entries may leave stamp order only within a window
  of six, because mismatches of one cycle are logged bank 0 to 3, then the
  tracker's own. LOG_COUNT, STATUS.log_full and STATUS.log_empty are
  compared at every checkpoint.
Counters
  All eight counters are compared exactly at checkpoints, and the high words
  at the end of most runs.
STAMP register
  The synchronized bit, and the next stamp expected.

A checkpoint waits until both channels are empty and the pipeline has
drained (48 cycles, 400 or more where a 256-cycle wait is pending), then runs
these comparisons.

Runs
====

Each run is chosen by +test=NAME with a fixed +seed. ``make sim`` runs them
all and ``make sim-NAME`` one of them (tb/sim.mk, build in
/var/cache/orpiment-cmc/build/tb).

===========  ===================================================================
run          covers
===========  ===================================================================
workload     Sustained traffic in phases that measure the stated rates and the
             trigger latency, then mixed traffic that gives the activity for
             power (see Workload).
traffic      Normal traffic on both lanes and both channels, without faults:
             spread over all banks, one busy bank with six misses outstanding
             (fill-row buffer full, FILL_READ path), one hot set in each bank,
             and skewed channels with long holds. The stamp starts near
             0xFF00, so it wraps.
classes      Random traffic with faults that raise HIT (both ways round), WAY,
             VICTIM, WRITEBACK, STATE, LOAD_DATA (on a hit, riding with a fill
             and as a data operation), EVICT (data, tag and way) and FILL. The
             run fails if any fault was injected fewer than two times.
records      Every MALFORMED condition four times among normal traffic, then
             malformed records and skipped stamps at random, then a skipped
             stamp while both channels show a record and a skipped stamp while
             the line channel stays empty (the 256-cycle rule).
ecc          ECC_INJ: single errors in a tag bit, a check bit, the overall
             parity bit and from bit B alone, in the filled way and in another
             way, each corrected and counted on every read with no trigger;
             bits A and B the same (one flip) and bit numbers above 40 (no
             flip); double errors in check bits and in tag bits of another way,
             each raising ECC. Then one missed load more than the in-flight
             table holds (17 against 16 entries), which must raise OVERFLOW
             after the wait.
log          LOG_POP during mismatch writes, the log filled with 300 mismatches
             (256 logged, the rest LOG_DROPPED), STATUS.log_full, stop held
             until STATUS.stop is written with 1, stop_en off, log_en off.
enable       Checking off after power-on (faulty traffic is taken and dropped,
             nothing counts), the enable sequence, rst_n alone in mid-traffic
             with a warm emulated cache and no trigger afterwards (R8), enable
             again once the emulated cache is empty, and check_en cleared
             during operation. After an enable with the cache empty, the fill
             of the first LOAD miss arrives 30, 1 and 0 cycles before its
             record with no mismatch. A lone eviction as the first record
             triggers within 9 cycles of its acceptance and a trace record
             within 8, and a fill alone for 256 cycles gives STAMP.
resets       Each reset alone and both together, at the minimum length, from a
             random start state with traffic flowing, placed at every core
             cycle of an AHB register transfer, with an access in the first
             cycle after each reset ends (R6, R7).
ahb          ID, register fields, writes to read-only registers, ERROR for
             wrong sizes and unmapped addresses with no effect, zero-wait OKAY
             for IDLE and BUSY, SEQ, a transfer with ahb_hsel low, another
             slave holding ahb_hready low, two pipelined reads, counter reads
             against updates, ERROR for every register during a core reset,
             and hresetn asserted between hclk edges in the data phase of a
             read of ID. In every run ahb_hreadyout must be 1 at time zero and
             whenever hresetn is low.
review       Directed cases for R1, R5, R12, the ordering cases (a) to (e),
             two records of one bank in one transfer and records of one set in
             consecutive cycles, the write buffer rules, the
             counterexamples of the protocol models, and LOAD misses behind a
             waiting STORE miss of their line (STORE then LOAD, and LOAD,
             STORE, LOAD, back to back and as a pair), reported dirty and
             reported clean.
===========  ===================================================================

Resets
------

The minimum reset length is 20 ns, which is 16 core cycles at 870 MHz and
4 hclk cycles. The resets run first measures how long a register read takes
in core cycles, then places the reset at every core cycle of a transfer
(with a random fraction of a cycle added) for each of hresetn alone, rst_n
alone and both. Before each reset it leaves 30 to 90 records of random
traffic in flight, with faults except in the hresetn sweep, where the log
must stay still.

- rst_n alone or with hresetn: the transfer in progress is a write of CTRL.
  trace_ready and line_ready must be 0 from 1 ps after rst_n falls until the
  internal reset ends, and no handshake may complete meanwhile. After the
  reset, CTRL must read 0 twice, some 40 cycles apart, so the interrupted
  write is never performed afterwards. LOG_COUNT, STATUS, the STAMP
  synchronized bit, trig_stop and the counters must be clear. Trigger pulses
  up to the reset must match a prefix of the expected mismatches, and none
  may come afterwards.
- hresetn alone: the transfer in progress is a LOG_POP. Checking goes on,
  and its triggers and log entries are compared as usual. LOG_COUNT must
  drop by one, with the oldest entry changed, or not at all, with the oldest
  entry unchanged, and must not change again later.
- An AHB access is made in the first hclk cycle after hresetn rises. It
  must get ERROR, or OKAY with the right data. Records stay presented on both
  channels through every reset, so the first core cycle after rst_n rises
  offers a transfer on each channel.

Review findings
---------------

==========  ========================================================================
finding     test
==========  ========================================================================
R1          review: store to Y beat 0, then loads of beat 0 in the same bank, the
            miss of X into Y's way, Y's eviction and X's fill in consecutive slots,
            then loads of every beat of X. In banks 0 and 3. The miss must come
            between the store and the eviction, and the two loads turn the PLRU
            back to Y's way, so this is the shortest legal form of the finding.
R2          workload fill phase, FIGURE fill_bank_cycles.
R3          workload latency phase, FIGURE trigger_latency_cycles, for lanes 0
            and 1 and for line records.
R5          review: load X, store X, load Y, store Y to one beat of one bank, 160
            records, which must run at one per cycle; also the workload
            single-bank phase.
R6          resets: each reset in each cycle of a CTRL write or LOG_POP.
R7          resets, and every core reset of the enable and ahb runs.
R8          enable: rst_n alone in mid-traffic with a warm emulated cache.
R12         review: five misses in one bank before the first fill, and two misses
            in one set filled in the reverse order.
==========  ========================================================================

Ordering cases
--------------

(a) An eviction of X arrives on the line channel while the older load hit
    of X is held back on the trace channel for 60 cycles. In the reverse
    case the eviction arrives 60 cycles late and a newer access to X arrives
    early, and must be a miss.
(b) A load hit of W on lane 1 of a same-bank pair, then the fill of Z into
    the same set. As written in the review the fill goes into W's own way,
    but W's way cannot be PENDING while W hits, so no legal cache sends that.
    The bench runs the legal form (the fill into the way reserved by Z's
    miss), and also the stated form as a fault, where only FILL may be
    raised and the lane 1 load must still hit.
(c) A store miss, a secondary store and a secondary load of the same line,
    then loads after the fill that must see the merged bytes. A load miss
    and a secondary load miss with wrong data must each raise LOAD_DATA,
    the first in the fill's entry and the second as a data operation.

(d) A fill of X in set S issues one, two and three slots after a miss of Y
    in S has read the row and before it parks it, and in the FILL_READ form
    with another fill of the set two slots before the FILL_READ and two after
    its FILL. Loads of X, Y and the other ways then hit, and a miss of the
    line that X replaced misses. The tracker leaves the slot between a
    FILL_READ and its FILL free, so no fill falls between them.
(e) Outcomes reported against the prediction: a hit reported as a miss into
    its own way and then filled (three and ten slots later), five hits
    reported as misses in one bank with no fills and then misses of that
    bank, five misses reported as hits with later misses and fills, and
    stores reported with another way or outcome followed by traffic on the
    same beat. Each fault raises its class, and no later access is
    predicted wrongly.

Coverage and mutant cases
-------------------------

The ecc, log, records, enable, resets and review runs end with directed
cases written for line and branch coverage and for mutants that survived:
single errors at each of the 41 code-word bits in every way of every bank,
every set of every bank filled with one-bit tags and read back, LOG_LO reads
behind a burst of 120 mismatches, two mismatches in one cycle at each slot
of the log's order queue, in-flight entries killed by HIT results at every
table index, a list of a missed load and a secondary store headed by each
entry of the low half while a HIT result frees an entry of another line (the
store must still drain after the fill), stores as the second record of a
pair in each bank, a buffered beat against two loads of its macro in every
beat of every bank, five misses in full sets filled newest first, skipped
stamps before a fill and before an eviction, resets in scan_mode, and
checking turned on with a fill as the first record.

The killed-entry and list cases are sized from IN_FLIGHT_DEPTH and place
their entries by the table's allocation order, which the specification does
not state: a record alone or on lane 0 takes the lowest free entry of the
low half, and lane 1 of a pair the lowest of the high half. With 16 entries,
a round of four pairs of hits reported as misses takes entries 0 to 3 and 8
to 11, eight held misses then take those, and a second round takes 4 to 7
and 12 to 15. Another order would move the indices reached, not what is
checked.

Two mutants of this pass survive and are not seen at the ports, by the
specification's rules. Tracker mutant 9 clocks the payload gate of in-flight
entry 0 on the falling edge: the entry then loads the same data half a cycle
early, and nothing reads a free entry in that half cycle, so only a timing
check could see it. Bank mutant 2 loses the update of the fill-row buffer's
scratch entry, which a FILL_READ loads and its own FILL frees at the same
edge as that update; the entry outlives its sequence only if checking stops
between the two, which the integration notes do not allow to resume without
a core reset. A hand-made copy of tracker mutant 9 passed all ten runs, and
bank mutant 2 was reasoned through but not simulated. The other survivors of
the partitions' mutant runs have no test yet: tracker 25 needs 65,535
dropped log entries, bank 14 and 97 change results that the tracker never
takes, and tracker 6, 100 and 109 are not analysed.

Protocol model counterexamples
------------------------------

Each counterexample of the protocol models is replayed at the ports in the
review run. The bench cannot place operations in exact bank slots, because
the tracker schedules them, so each case sends its records back to back
(pairs, no gaps, line records already buffered) and checks the data that
follows.

==================  ===================================================================
counterexample      case
==================  ===================================================================
stamp_wait          Two load misses whose records are held for 150 cycles while both
memory_stops        fills arrive on the line channel. No STAMP may be raised, and the
                    loads after the fills must hit with the right data.
fill_before_park    A fill sent right after its miss into an empty way, then a store
                    miss and its fill the same way, then loads of both lines.
stale_parked_row    Miss A, a record of another bank, miss B in the same set, fill A,
                    another record, fill B, then loads of A and B.
late_fill_discard   Store to A's beat, INVALIDATE A, fill B, store miss of A into the
                    freed way, two loads of B's beat, fill A with the store riding,
                    then loads of A.
mirror_way          Stores of line B buffered in way 1, B evicted by C, a store to B
                    that misses into way 0 and evicts A, a store to the same beat of
                    another line, then B's eviction, which must carry B's data.
forward_at_e6       Load miss and secondary load, fill, then a store and a load of
                    the same beat in one transfer.
store_rate          40 stores to one beat of two lines in turn, in one bank, which
                    must take at most 79 cycles from the first issue to the last.
==================  ===================================================================

Workload
========

The workload fills sets 0 to 7 of every bank (ways 0 to 3, tags 1 to 4),
then runs these phases. Each rate is measured from the ports. The first and
the last record of a phase carry a wrong reported state, so their trigger
pulses, 8 cycles after each issue, bracket the issue span exactly and no
other pulse may appear in the phase.

==========================  ===================================================
FIGURE                      phase and measure
==========================  ===================================================
dual_bank_rate              300 pairs of hits (loads and stores, random sizes),
                            lane 0 and lane 1 always on different banks, banks
                            rotating. 600 records over the bracketed span.
dual_bank_rate_table_full   100 pairs of hits as above, sent after 16 load
                            misses (four in each bank) whose fills come only
                            after the last pair, so every in-flight entry is
                            held. 200 records over the bracketed span.
single_bank_rate            100 rounds of load X, store X, load Y, store Y to
                            one beat of bank 0, in pairs. 400 records over the
                            bracketed span.
fill_bank_cycles            Bank 1 only: loads that hit, and 96 misses into
                            empty ways with at most four outstanding, each fill
                            sent at least 8 records after its miss. (span -
                            accesses - evictions) / fills.
line_rate                   Bank 2 only: misses that evict valid lines, at most
                            four outstanding, so two line records come with each
                            miss. Line records taken per cycle on the line
                            channel, over all but the first and last eight.
trigger_latency_cycles      Single records after an idle pipeline: lane 0 alone,
                            lane 1 alone, lane 1 of a pair to two banks, a load
                            or store on lane 0, and three evictions with wrong
                            data. The largest acceptance-to-trigger count.
cycles                      Core cycles of the whole run.
mixed_start_ns,             Start and end of 4,000 records of mixed traffic with
mixed_end_ns                no faults, the window for power activity.
==========================  ===================================================

dual_bank_rate, single_bank_rate, fill_bank_cycles and
trigger_latency_cycles are judged against the goals of the top-level limits.
dual_bank_rate_table_full and line_rate have no goal there, so the run itself
fails when the first is below 2.0 or the second below 0.5. The other phases
have no misses, or at most four outstanding in one bank, so the table never
fills in them and its back-pressure does not enter their rates.

Assumptions
===========

Where the specification leaves a choice open, the bench assumes the
following.

- Reserved register bits read as 0, and writes to read-only registers get
  OKAY.
- Store data and load data are little-endian: data byte i is line byte
  addr[5:0] + i.
- The load that rides with a fill is reported in the fill's own entry
  (the fill's stamp, source 2). Further waiting accesses are reported as data
  operations with their own stamps and source 3.
- OVERFLOW is one of the tracker's own mismatches, so it has an entry of
  its own, apart from any classes that the bank finds for the same access.
- A STAMP entry is matched on its class mask and on either the skipped
  stamp or the stamp taken instead. Its source, bank and address are not
  compared.
- A fill into a way that is not PENDING still writes the line. The bench
  never uses that set again, so this choice is not tested.
- A record whose result shows HIT frees its in-flight entry before any later
  access to its line; the emulated cache avoids the line for 48 records.
- After an injected error the bench never uses the set again, so the rules
  for parked rows and later fills of such a set are not exercised. Double
  errors are placed so that the hit way's tag stays readable.
- The specification gives no depth for the log write queue, so the bench
  never sends long bursts of mismatches at two a cycle. Injected faults are
  random at 20% or less, or spaced by three records, apart from a few short
  runs.
- A fill that comes first in stamp order after check_en (possible only when
  the emulated cache was not empty) is predicted as STAMP on its own stamp,
  because the bench then keeps the trace channel empty for 256 cycles. A trace
  record arriving sooner after such a fill is not modelled.
- The fill and the first LOAD taken in the same cycle pass with the earlier
  RTL too, which took the older head. Legal traffic never puts a newer trace
  record beside the fill.
- ahb_hreadyout is sampled without gate delays, so glitches shorter than the
  1 ps sample step are not seen. A LOAD behind a STORE whose entry was freed by
  a HIT result, or behind a STORE that overflowed, is not tested.

Not covered
===========

- ECC errors in ways that are INVALID, rows never written since the reset,
  and any fill into a set after an injected error.
- The FILL_READ path with an injected error (evt_ecc on the FILL_READ).
- A primary miss whose PLRU victim is PENDING (outside the contract of the
  emulated cache).
- A reported hit for an access that finds an in-flight entry of its line,
  and any access to a line after a VICTIM or HIT fault until the line is
  filled again.
- Turning checking back on without a core reset.
- Counter wrap at 48 bits, and a counter read that meets a carry into the
  high word.
- The write queue of the log full while the log itself is not, since the
  number of entries dropped then is not specified.
- Scan: the bench holds scan_en, scan_mode and scan_in at 0.
- The stability of the bridge's holding registers between toggle and answer.
  It is internal to the DUT, so a port-level bench can't see it, and it needs
  an assertion in the RTL.
- The one-channel stamp wait against fill latencies beyond 150 cycles.
- Clock periods other than the one given by +period_ns (hclk is always 5 ns).
