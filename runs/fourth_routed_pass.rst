==========================================================
Fourth routed pass: repair on the routed database, the top
==========================================================

This pass makes the repair stage after detailed routing work as the closure
plan asked (slew, capacitance, setup and hold on extracted parasitics, with
the changed netlist routed again), runs it on the bank and the tracker of
the third pass, lays the top out again with a new supply grid, clock taps
and wire buffering, and starts the 900 MHz revision. The RTL is that of the
third pass. Every figure names its run in runs/runs.csv.

Repair after routing
====================

The third pass's three ways of routing a repaired netlist again had all
extracted the routed database in the same session before routing, and we
found that extraction drops the router's patches from the database in
memory (the bank's GDS lost five M2 shapes that way). The stage now
extracts in a session of its own (flow/extract.tcl), reads that SPEF for
both corners, starts the router's incremental mode before any edit, and
ends it after legalization, which gives every changed net its guide.

Two ways of routing were tried on the bank's route-5 database:

==========================================  =====================================================
way                                         result
==========================================  =====================================================
only the nets of new, resized and moved     DRT-1231 (a pin without access point) on a flop's SE
cells routed again, the other wires kept    pin in the first iteration; 16,082 violations after
                                            it against 10,481 in the full route; stopped
the same, with the nets of every cell       stopped with DRT-1231 on an untouched register's D
within 1 um of a changed one in its row     pin in the third iteration, 40 minutes in (16,082,
routed again too                            then 1,339 violations)
every signal wire destroyed and routed      0 violations, 11,278, 1,972, then 26 and 5 in the
again along its guide                       first iterations; 3,649 s for the stage at four
                                            threads beside three other runs
==========================================  =====================================================

The stage keeps the last way. Routing every net again moves wires under
unchanged nets too, and the bank's worst path, estimated at +38.8 ps before
routing, came out at -38.2 ps: a NAND2 behind a 38-load net. The stage
therefore ends with threshold-voltage swaps on the routed and extracted
database, which keep every footprint and wire, and writes the database
again (the session never extracted). On the bank 70 swaps took setup from
-38.2 to +40.2 ps with no endpoint under 38 ps.

Hold endpoints that repair_timing leaves (RSZ-0064) now get a delay cell at
the load pin where the setup slack there allows it. On the tracker 281 such
cells took the estimated hold from -16.0 to +8.0 ps; repair_timing had
left trace_record's inputs into a late gated branch short while they had
hundreds of ps of setup slack.

Setup repair sizes cells with repair_timing, with its own swap and
buffering moves off: buffering stopped with RSZ-0074 on the tracker (a
global route that reached 1 of a net's 7 pins), and sizing a locked cell
with ODB-0359, so cells are locked only around legalization.

The bank's run of the stage (repair-2) used an earlier form of the script,
which destroyed the wires of the changed nets and their neighbours before
all the others (ROUTED_EDIT_SCOPE=all in the environment), and its swaps
after routing were made by a separate session with the same steps that
flow/repair.tcl now ends with. The tracker's run (repair-2, the second
attempt, after the first was stopped by the machine's memory limit in its
third detailed-route iteration) used the committed form but for the lock
rule around legalization, which now also holds swapped cells in place.

Partitions
==========

==============================  ======================  ======================
figure                          bank                    tracker
==============================  ======================  ======================
before repair (extracted)       -49.9 / -40.2 ps        -28.3 / -14.9 ps
estimated before routing again  +38.8 / +10.0 ps        +3.4 / +8.0 ps
after routing (extracted)       -38.2 / -4.5 ps         -3.5 / +1.7 ps
after the swaps (extracted)     +40.2 / -4.5 ps         +8.0 / -1.7 ps
cells added / swapped after     1,199 / 70              680 / 844
detailed route violations       0                       0
sign-off setup / hold           +17.9 / -4.5 ps (FF)    passes / passes
utilization                     52.3% (target 54 +- 2)  53.8% (52 +- 2)
SLVT share                      1.2%                    22.4%
==============================  ======================  ======================

Bank sign-off (signoff-3): 25 checks pass, among them setup, power
(36.5 mW), static drop (0.59%), clocks (port skew 49.9 ps, now within the
57.45 ps window), LVS, DRC, routing, equivalence, gate simulation, bench and
mutants. Hold misses by 4.5 ps at FF on 5 endpoints into beat macro 2, and
slew (56 pins at SS) and capacitance (2 pins) fail where routing every net
again lengthened nets whose cells stand where they stood (e5_line[304]'s
output, 47.6 fF). The record check failed on the figures of the third pass
and was renewed with ``--only ... --record``.

Tracker sign-off (signoff-3): setup and hold now pass at every corner, as
do electrical, LVS, clocks and the rest that had run when this record was
written; the run fails only because its two pending rows no longer fail,
and they are removed.

Top
===

The top was laid out again on the third pass's partition views (the bank's
and the tracker's repair runs had not ended), with three changes:

* M7 supply straps every 5.4 um instead of 10.8 um. Sign-off feeds each
  partition's current into the middle of its M6 pins, so the drop was that
  of the M6 pin from the middle to the nearest M7 strap (4.3 um and
  2.04 mA at bank 2 in the third pass's current map).
* Clock gates and directly clocked registers on separate trunk taps. The
  register taps came within 24 ps of each other at SS (cts-6).
* A 150 um wire limit in slew repair at the top, since the partitions'
  views carry no slew limit on their pins and the tracker's requests had
  crossed 450 um unbuffered.

Global routing ended with no overflow and -41.8 ps after repair (-94.9 ps
in the third pass); detailed routing with 0 violations. The repair stage
took the top from -118.1 / -36.4 ps to -90.9 / -7.2 ps, with 1,425 hold
buffers. The worst path is now a half-cycle path from the negative-level
lockup latch after the tracker's chain 3 into u_bank0/scan_in[0] in the
functional mode.

The top's LVS check found 7 shorts into u_bank0 and u_bank1: the top was
routed on the third pass's bank abstract, which blocks M1 to M6 from
1.08 um inside the bank's west edge to 115.235 um, while the abstract of the
repaired bank blocks them from 0.037 to 115.715 um. A top built by
make after the partitions' final views reads the new abstract. The top's
sign-off (signoff-4) had judged these when this record was written: static
drop passes with the M7 straps every 5.4 um (2.01% and 2.07% in the third
pass), port skew passes with the separate taps (177.2 ps in the third pass),
slew fails on 18 pins at SS (401 before), clock slew on 4 pins at TT
(81.5 ps against 60), setup -90.9 ps on 12 endpoints (the lockup-latch
paths) and hold -7.2 ps on 5, and LVS and macros on the abstract above.
Placement, grid, equivalence, crossings, rtl, bench, coverage, power,
parasitics, routing, exceptions, constrained, sdc and gate simulation pass.
DRC, mutants and the rest had not ended; the run's verdict is not in this
record.

Flat timing (checks/flat.tcl, fourth pass): -170.3 ps setup at WC on the
same lockup-latch paths, -92.2 ps from trace_record into the tracker, and
-7.2 ps hold at BC on 30 endpoints (-398.5 and -63.5 ps in the third pass).

900 MHz revision
================

The ECO flow is in eco/ (round 1: threshold-voltage swaps on paths under
5 ps; round 2: slew repair, sizing, hold with delay cells, routing every
net again and swaps after it) with its own sign-off configurations and
limits (``signoff/*_900.toml``), the cell-touch count (checks/eco_touch.py,
with pass, over-the-cap and malformed cases) and make targets. On the bank,
round 1 found no path under 5 ps at 1.111 ns (+6.0 ps), so it touched no
cell. Round 2 was stopped by the machine's memory limit beside three other
detailed routes and was not run again. The bank's 900 MHz sign-off on
round 1 (signoff-1 of cmc_bank_900) passes setup (+0.8 ps), power
(37.2 mW), static drop, frozen (0 cells touched), clocks, DRC, LVS and the
bench, and fails on the base's hold and electrical misses. The tracker's
and the top's rounds were not run.

Clean checkout
==============

``runs/scripts/clean_signoff.sh`` started ``make -j2 signoff`` from a fresh
clone of commit b35aeaf with an empty build folder at four threads. It was
stopped after 1 h 35 min, with the bank in detailed routing and the tracker
in global routing, because the machine ran out of memory beside the
session's own runs. Its bank differed from the session's from synthesis on:
the session's bank netlist was synthesized before the assertion-only change
to cmc_bank_data.sv of the third pass and has 504 more wires, and its global
route read -65.2 ps after repair where the session's read -16.2 ps. ``make
signoff`` from a clean checkout has therefore still not been run to its end.

Not run or not done
===================

* ECO rounds on the tracker and the top, and the tracker's and the top's
  900 MHz sign-off.
* ``make handoff`` as a whole (the SDC targets and the fault cases were run
  on the third pass's databases).
* The top's picture still shows the partitions as blank blocks.
* The top's DRC and mutants inside signoff-4 had not ended at landing.
* Tracker signoff-3 had passed every check it had reached but slack (its
  stale pending rows) when this record was written; DRC, mutants and
  coverage had not ended.
