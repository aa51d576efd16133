=======================================================================
Eleventh pass: functional repairs, and every level laid out again
=======================================================================

This pass changed the RTL (four functional repairs, commit 38a0c08) and
began the layout of every level again from an empty build folder. The
machine's build folders were empty at the start of the session, so no
stage of an earlier pass was at hand. Every flow run is at four threads.
Of the repaired RTL only the tracker reached sign-off in this pass (870 MHz).

The RTL round
=============

Each repair has a testbench case that fails on the RTL before it (commit
fb5c8e5) and passes after it (commit b1c45a0 holds the cases; runs named as
in doc/verification.rst).

===================================  ====================================  ===========================================
repair                               cause                                 case and its result before the repair
===================================  ====================================  ===========================================
first stamp after check_en from the  the checker took the stamp of         enable: fill 30 and 1 cycles ahead of the
trace head; a fill waits for the     whichever head came first, and the    first LOAD gave FILL, then HIT and STAMP
first LOAD                           fill of a missed LOAD comes before    after 256 cycles, with trig_stop high
                                     its record (rtl/cmc_tracker_order.sv)
a lone eviction as the first record  a line head passed through the        enable: trigger 10 cycles after acceptance,
issues one cycle after loading its   taken register, two cycles before it  limit 9 (now 9; a trace record 8)
stamp                                could issue
a LOAD that misses behind a waiting  every LOAD miss was predicted         review: STATE raised on a report of
STORE of its line is predicted       {1, 0, EXCLUSIVE}                     {1, 1, EXCLUSIVE}, none on {1, 0,
{1, 1, EXCLUSIVE}; the PENDING                                             EXCLUSIVE}, STORE then LOAD and LOAD,
way's dirty bit records the STORE                                          STORE, LOAD
(rtl/cmc_bank_lookup.sv)
ahb_hreadyout is 1 whenever hresetn  the port passed the slave's flop,     ahb: 0 at 1 ps after hresetn fell in the
is low (rtl/cmc_top.sv)              which resets synchronously            data phase of a read of ID; 0 at time zero
                                                                           in every run
===================================  ====================================  ===========================================

The testbench and the reference model follow the repaired rules; the enable
barrier that held every record until the first was taken is gone, so random
enables now let a fill arrive ahead of its LOAD. ``make sim`` passes all ten
runs on the repaired RTL. ``make signoff`` now runs the sign-off with
``--release``, so a level that is SIGNOFF OPEN fails it.

The in-flight table keeps its 16 entries: a 17th waiting missed access
still waits 256 cycles and issues without an entry, logged as OVERFLOW, and
its data is not applied. The README lists this as a missed target.

Synthesis of the repaired RTL: bank 29,515 cells (28,972 before), tracker
35,938 (35,829), top 13,229 (13,185).

The release run
===============

``make signoff THREADS=4 -j3 RECORD=1`` started at 19:23 UTC in a clean
checkout of commit 38a0c08 with an empty build folder; the checkout was
brought to b1c45a0 (testbench and documents only) at 20:25.

At 20:53 the kernel ended the tracker's detailed routing for want of
memory (``Out of memory: Killed process 25737 (openroad.bin)``, 13.4 GB).
Three detailed routers (the bank's repair, the tracker's and the top's
routing) ran beside the project's CI, whose Verilator builds reach 8.6 GB.
The CI run was stopped, the tracker's chain was started again at 21:05 by
``make abstract-cmc_tracker`` (with the other routers marked to be ended
first, through their OOM score), and the rest of the make ran on. Its
stages repeat at a fixed thread count, so the restart changes nothing but
the time.

=============  ==========  ===================================  ==============================
level          stage       this pass                            tenth pass (the RTL before)
=============  ==========  ===================================  ==============================
cmc_bank       place       +50.4 ps, no overflow, 46.9%         +43.6 ps, no overflow
cmc_bank       cts         +41.8 / -6.5 ps                      +36.3 / +2.2 ps
cmc_bank       grt         -73.0 / -68.5 ps after repair        -65.2 / -55.9 ps
cmc_bank       route       0 violations (2,436 s)               0 violations
cmc_tracker    place       +1.6 ps, overflow 26 on 15 edges     -18.9 ps, overflow 32
cmc_tracker    cts         +11.4 / -1.8 ps                      +7.7 / -1.0 ps
cmc_tracker    grt         +6.0 / -16.3 ps, overflow 70         -21.8 / -11.9 ps, overflow 69
cmc_tracker    route       0 violations (5,777 s, restarted)    0 violations
cmc_top        place       +41.9 ps, overflow 1,112 edges       +48.5 ps, no overflow
cmc_top        cts         +20.9 / -3.5 ps                      +10.2 / +0.6 ps
cmc_top        grt         -29.3 / -33.2 ps, no overflow        -44.6 / -52.7 ps
cmc_top        route       0 violations (3,608 s)               0 violations
=============  ==========  ===================================  ==============================

The top's placement-stage estimate reports 1,112 overflowed edges, each a
capacity-0 vertical edge with one net on it, on four nets (clk and three
long nets over the partitions); the global routing stage of the top then
has none.

The tracker's repair and finish
-------------------------------

==========================================  ====================  ====================
figure (flow)                               this pass (repair-7)  tenth pass
==========================================  ====================  ====================
before repair (extracted)                   -4.3 / -8.7 ps
estimated after repair                      +21.2 / +1.8 ps
after routing every net again (extracted)   -32.2 / +1.2 ps
after 388 swaps (extracted)                 +12.5 / +1.2 ps       +9.3 / -2.2 ps
cells added / resized or swapped            850 / 1,891
detailed route violations                   0 (12,262, 2,202,     0
                                            1,781 ... 46, 5)
endpoints under 38 ps of setup slack        126                   305
utilization at finish                       53.9% (44,840 cells)  54.0% (44,947)
==========================================  ====================  ====================

The tracker's 900 MHz round 1 began on this database at 00:20 UTC, and its
870 MHz sign-off at 00:21 (with ``--record``; the command refuses
``--release`` beside ``--record``, which the Makefile now heeds).

The bank's repair does not converge
-----------------------------------

The bank's repair stage (flow/repair.tcl) read -81.5 ps setup and -53.1 ps
hold on the extracted routed database, repaired slew on 78 nets, swapped 344
cells and inserted 1,698 hold buffers (+1.5% area) for 1,181 endpoints under
10 ps, and then routed every net again. That routing stands at 2,168, 2,145
and 2,135 violations in its 6th to 8th iterations (15,506 in the first),
where the fifth pass's repair, with 1,144 cells added, reached 0 by its
sixth.

The hold endpoints are the E5 line registers. At the clock-tree stage the
512 e4_line registers behind their clock gate arrive at 415 to 432 ps at the
slow corner, and the e5_line registers on the ungated register tree at 421
to 504 ps; those on leaves 130 to 168 of that tree sit at 480 to 500 ps.
The worst hold path runs from e4_line[429] (clock at 189.3 ps at the fast
corner) through an inverter into e5_line[429] (clock at 316.6 ps): 127 ps of
skew on a path of one cell.

So the hold cells come from the tree: the register tree's leaves arrive at
370 to 520 ps at the slow corner on the clock-tree stage's estimate, most at
380 to 420 ps, and the 38 leaves along the north edge (y 140 to 155 um) at
480 to 520 ps. 274 e5_line registers arrive after 460 ps, and most of them
lie 30 to 60 um from a leaf that arrives before 445 ps (19 within 10 um, 81
within 30 um), so moving their clock pins to a nearer leaf, as the repair
stage does for port registers, would reach only a few of them.

One attempt at the cause was tried on a copy of the bank's placed database
and stopped: the clock gate rule of flow/cts_gate_skew.tcl (a gate whose
registers are more than 25 ps late moves onto the input of the buffer that
drives it) applied to every clock buffer, top-down. Each move loaded the
net above, and the offsets grew with every move (+420 to +1,072 ps on the
line data leaves) before the run was stopped. The change was not kept.

The top's placement is in runs/cmc_top_place_eleventh.png (the
placement stage's picture of this run).

What did not run
================

The tracker's 870 MHz sign-off (signoff-9 of cmc_tracker, ``signoff run
signoff/cmc_tracker.toml -j 4 --record``, 00:21 to 01:33 UTC) gives SIGNOFF
PASS, 28 checks passed:

==================  ==============================  ==============================
figure              this pass (signoff-9)           tenth pass (signoff-8)
==================  ==============================  ==============================
setup at SS         +8.2 ps                         +9.0 ps
hold at FF          +4.5 ps                         +4.7 ps
port skew           40.4 ps                         18.6 ps (signoff-6)
static drop         0.38%                           0.38% (signoff-6)
power (workload)    15.0 mW                         14.9 mW
mutants             93.3%, 90.0% in control         90.0%, 90.0% (signoff-6)
die                 13,442.5 um2                    13,391.1 um2
==================  ==============================  ==============================

Its ``--record`` renewed the tracker's rows of runs/signoff.csv. The die
grew with the synthesized area, as the floorplan derives it.

The bank's repair (repair-9) ended at 01:52 with 272 routing violations
after its 24th and last iteration (717 in the 18th, 324 in the 21st), and
+39.7 / -2.5 ps extracted after 166 swaps (1,775 cells added; 15,744 s with
the session that routed one mended clock net first). Its database is not
fit for sign-off, and nothing was built on it: the make of the release
run, which had gone on to the own checks of databases that did not exist,
was stopped at 01:54. The tracker's 900 MHz rounds, on its
repair-7 database:

============  ==============================================  =========  ==========  ==========  =========
run           round                                           WNS at WC  TNS at WC   hold at BC  touched
============  ==============================================  =========  ==========  ==========  =========
eco-15        1: 216 swaps, none routed (offset 4.0 ps)       -16.3 ps   -219.5 ps   +1.2 ps     216
eco-16        2: 2 cells added, 55 sized, 645 changed nets    -0.6 ps    -0.6 ps     +5.2 ps     272
              routed                                                                             (0.61%)
============  ==============================================  =========  ==========  ==========  =========

The tenth pass's round 2 had ended at -7.0 ps with 850 cells touched.
Round 3 was running at 01:36. No other sign-off, the own checks (``make check-own``,
``make check-own-900``) and ``make handoff`` did not run. The figures of runs/signoff.csv and of
signoff/pending are still those of the tenth pass, on the RTL before commit
38a0c08.

``bash .ci/run`` (THREADS=2, empty HOME) passed in a fresh clone of commit
b1c45a0 from 21:45 to 22:33 UTC beside the release run (exit status 0).
A first CI run on 38a0c08, before the testbench followed the repaired rules,
failed the bench at every level, as expected, and a second was stopped to
free memory (above).
