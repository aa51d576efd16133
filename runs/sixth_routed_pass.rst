====================================================================
Sixth pass: the top's clock leaves split, and flat timing read again
====================================================================

This record follows runs/clean_run.rst. The build folder of the clean run
of c8d254f was still on this machine, so only the stages whose inputs had
changed ran again. Every run is at four threads. The runs used these
commits:

=========================================  ==========================
runs                                       commit of the flow
=========================================  ==========================
partitions' repair, finish, views and      1b49de8 (its repair stage
sign-offs; the top's cts, grt and route,   acts on the partitions as
and its repair-6                           at acd646e)
bank's 900 MHz rounds and sign-off         33a6ff4 (round 2 before
                                           b2accaa)
tracker's 900 MHz rounds and sign-off      b2accaa
top's repair-7, finish-9 and signoff-7     acd646e
flat timing, hand-off                      4697406 and later
=========================================  ==========================

Partitions
==========

The repair stage of commit 2d83383 (port registers' clock pins moved
before the repair of hold) ran through make on the bank's and the
tracker's routed databases of the clean run. It is the first run of the
stage's two sessions end to end: the bank's first session mended and
routed two clock nets, and the second moved 19 port registers' clock pins
and repaired. The bank came out as attempt 4 of runs/clean_run.rst
(repair-8: +38.1 / +1.9 ps extracted, 195 swaps after routing, no endpoint
under 38 ps). The tracker's repaired database came out with the same
content as repair-5, so its finish did not run again.

Both sign-offs ran with ``--record`` and give SIGNOFF PASS. The file
runs/signoff.csv kept the same content for both, so their figures repeat
those of signoff-10 (bank) and signoff-6 (tracker).

=========================  =================  ==================
figure                     bank (signoff-11)  tracker (signoff-7)
=========================  =================  ==================
setup at SS                +21.5 ps           +9.0 ps
hold at FF                 +4.6 ps            +4.7 ps
port skew at SS            42.8 ps            19.8 ps
clock slew at TT           32.9 ps            27.5 ps
static drop                0.52%              0.38%
power                      36.5 mW            14.9 mW
=========================  =================  ==================

The own checks on these final databases (make check-figures, check-xsim,
check-scan, check-scan-in and check-congestion for both partitions) pass,
except the figures check, which fails as before: the bank's SRAM clocks of
beat macros 2 and 3 (+66.7 and -96.5 ps from the registers' mean at WC,
-62.1 ps for macro 3 at BC, window 57.5 ps) and the tracker's utilization
(54.0%, 6,459 um2 over 11,958 um2, against 52% within 2 points).

The top's clock leaves
======================

The clean run's routed top had 11 register clock pins at up to 107.9 ps
of slew at TT (60 ps allowed), on three leaves of the line buffer's gated
entry clocks whose registers stood 87 to 148 um apart. The tree builder
was asked for clusters of at most 25 um and 10 sinks, and kept the count
but not the diameter: on the clean run's 5_cts of the top, 84 of the 387
leaves reach over 40 um, all along the line buffer's strip, whose
registers stand in a band about 4 um tall.

flow/cts_trunk.tcl now splits every leaf wider than 50 um after the
builder. Each leaf is cut at its widest gaps into runs no wider than 50
um. The first run keeps the leaf's buffer, moved to its centre, and every
other run gets a copy of that buffer at its own centre, fed from the same
net, so no register gains a stage and the trunk's balance (which follows
in the same script) sees the new wires. On the top this split 45 leaves
with 47 buffers.

==========  ===========================  ============================
stage       clean run (cts-8, grt-8)     this pass (cts-9, grt-9)
==========  ===========================  ============================
cts         +10.2 / +0.6 ps              +2.9 / +1.0 ps, 21,636 cells
grt         -44.6 / -52.7 ps             -56.4 / -32.1 ps, no overflow
route       0 violations                 0 violations, 3,068 s
==========  ===========================  ============================

runs/scripts/clock_slew_tt.tcl on the routed top (route-9) and on its
repaired database (repair-7) finds no register clock pin over 55 ps at
TT. The pins over 60 ps are inputs of clock buffers (up to 132.5 ps at
the trunk's riser repeater wire9800/A, and 129.6 ps at the input of a
line-buffer leaf buffer 97 um from its driver); the sign-off's clock slew
check counts register clock pins. The repair stage's mend of clock nets,
which now also takes any leaf whose register pins exceed 60 ps at SS at
the top, found no such net.

The top's repair
================

The routed top starts its repair 23 ps worse in setup than the clean
run's did (-30.5 against -7.1 ps, hold -37.8 against -39.1 ps), and the
repair then lost much more than before when every net was routed again.

Repair-6 ran with the settings of the top trial of runs/clean_run.rst
(hold kept to 20 ps, repeaters at most 100 um apart). It added 4,045
cells, and routed again it read -206.8 / -3.8 ps, and -118.8 ps after 275
swaps. Its worst stage was a BUFx2 that repair_design placed at the south
end of a 166 um crossing through a channel to the north strip
(wire14761), whose load then took 313.8 ps at SS.

Repair-7 returns to 10 ps of hold and 120 um, and at the top turns every
buffer that drives more than 80 um of estimated wire into BUFx16f of its
threshold voltage (1,650 buffers):

==============================  =====================  =====================
figure (flow, extracted)        repair-6               repair-7
==============================  =====================  =====================
before repair                   -30.5 / -37.8 ps       -30.5 / -37.8 ps
estimated after repair          -17.8 / +20.0 ps       -17.8 / +10.0 ps
cells added / resized           4,045 / 315            2,357 / 834
routed again                    -206.8 / -3.8 ps       -80.0 / -16.1 ps
after swaps                     -118.8 / -3.8 ps       -39.6 / -16.1 ps
slew over the limit (SS)        not read               5 pins, up to 0.465 ns
run time                                               4,286 s
==============================  =====================  =====================

The worst setup path of repair-7 runs from u_bank3/rsp_class[0] across the
die into u_tracker/rsp3_class[0] (place6127, a BUFx16f, takes 112.5 ps),
and the worst hold path from the line buffer's entry_data[869] into
line_bus_high[357], whose clock arrives 83 ps later at FF. Both are worse
than the clean run's top (+17.8 / -1.7 ps, repair-5), so the split leaves
cost the top's slack what they gained in clock slew. The next attempt must
keep the split's slew and find the skew that it added between the entry
registers and the bus registers, and the repair after routing must stop
losing 40 to 60 ps of setup when every net is routed again.

The top's sign-off
==================

The top's full sign-off on finish-9 (signoff-7 of the top, with
``--record``) gives SIGNOFF OPEN on slack and electrical, both on their
pending rows. Clock slew, levels and record no longer fail:

===========================  ========================  ========================
figure                       signoff-6 (clean run)     signoff-7 (this pass)
===========================  ========================  ========================
setup at SS                  passes                    -39.6 ps (1 endpoint)
hold at FF                   -1.7 ps (3 endpoints)     -16.1 ps (5 endpoints)
slew                         1 pin, 0.355 ns           6 pins, up to 0.465 ns
clock slew at TT             107.9 ps on 11 pins       26.6 ps, 0 of 4,205 over
port skew at SS              passes                    37.1 ps
levels                       bank OPEN                 passes
static drop                  1.17%                     1.17%
power                        167 mW                    167.7 mW
===========================  ========================  ========================

Lock, size, placement, structure, design, grid, equiv, LVS, parasitics,
corners, crossings, RTL, routing, macros, power, constrained, clocks,
exceptions, SDC, bench, coverage, IR, gatesim, mutants, DRC, levels and
goals pass (27 checks).

Flat timing
===========

checks/flat.tcl read two things differently from the sign-off, and both
are fixed in the check:

* The top's SDC declares the 20 partition scan_in pins false in
  functional mode with ``-to``. In a flat netlist these are hierarchical
  pins, so the timer dropped the exception (STA-1551). The check now sets
  it ``-through`` the same pins, stops unless exactly the 20 pins match,
  and fails if a timed path still crosses them. A new fault case
  (tests/cases/flat_scan_in_pins.sh) renames the tracker's scan_in port
  and sees the check fail on 16 pins.
* The top's port budgets count from the mean clock arrival at the
  registers that the timer sees. The sign-off sees the top's registers
  only, while the flat session saw the partitions' too, whose mean is
  about 21 ps earlier at BC. This read 425 input hold misses into the
  tracker. The check now hides the partitions' registers while the SDC is
  read.
* The check also judges slew now, since only a flat session sees the slew
  that the top's wires bring to the first cells inside a partition.

On the clean run's netlists the check then reads -51.0 ps of setup (from
-235.3) and -1.7 ps of hold (from -16.6), the hold being the top's own
three scan hops. On this pass's final netlists it reads:

=================  ====================================================
check              result
=================  ====================================================
setup at WC        -98.9 ps, 72 endpoints, u_bank3/rsp_class[0] through
                   the top into u_tracker/trig_stop
hold at BC         -16.1 ps, 164 endpoints, the top's line-buffer paths
slew               8 pins, up to 0.465 ns (wire15618/A)
=================  ====================================================

The flat setup misses are larger than the top's own because the
partitions' views hide what the top's wires do inside a partition. The
views that write_timing_model gives hold scalar setup and hold values
taken at zero input slew, and no slew limit on the inputs. On the clean
run's top, 1,502 partition inputs saw over 100 ps of slew at SS (up to
397 ps at u_tracker/rsp2_stamp[2]). Each partition input then drives a
hold buffer first (the input hold budget counts from 0 ps), and such a
buffer took 220 ps with 159 ps at its input on the bank's path above, and
150 ps on the tracker's. The views also leave out the 5% timing derates
(10.5 ps of hold on one tracker input). The next attempt at the cause is a
slew limit on every partition input in the views, which the top's repair
then meets, and the derates folded into the views. Both change the views
that the top is laid out on, so the top's layout must run again.

900 MHz rounds
==============

The bank's rounds ran on its new base. Round 1 swapped 60 cells (WNS
+0.1 to +6.2 ps at WC, hold -3.3 ps at BC), round 2 added 6 hold cells and
routed every net again (+0.9 / +5.6 ps after routing, 2,786 s), 66 of the
allowed 987 cells touched in all (0.20%). Its sign-off (signoff-3 of the
900 MHz bank) passes port skew (41.4 ps at SS, 55.55 allowed) and every
other check but setup: -3.2 ps at SS on 1 of 10,908 endpoints, the input
req_tag[18] into e2_tag[18]. Its two stale pending rows (port skew,
record) made it FAIL, and are removed.

Round 2 now sizes the cells on failing paths with a loop of our own (a
size is kept only where WNS holds and TNS improves), splits the far loads
of slow high-fanout nets onto buffers, repeats long single-load wires, and
takes sizing and deep swaps in turns (eco/sizing.tcl). A prototype on the
tracker's round-1 database, in memory on the existing parasitics, went
from -24.8 to -7.4 ps with 362 cells touched. In the round itself
repair_timing's sizing alone already gave +2.8 ps on the unchanged wires,
so the new moves did not act. Every net routed again then read -24.3 ps,
and -22.3 ps after swaps (TNS -588.9 ps, hold +4.7 ps at BC, 322 cells
touched in all, 5,039 s). The tracker's rounds lose about 27 ps when every
net is routed again. Routing the changed nets alone failed twice on the
bank in the fourth pass (flow/routed_edit.tcl), which is where the next
attempt must start.

The tracker's 900 MHz sign-off (signoff-2 of cmc_tracker_900) gives SIGNOFF
OPEN on slack alone: setup -22.3 ps at SS on 95 of 14,070 endpoints (620
ps in all), hold +7.8 ps, 322 cells touched (0.72%), every other check
passes.

Hand-off
========

A first ``make handoff-870`` ran into a folder of its own on the clean
run's final databases. The hand-off SDC check rejected the top's
functional SDC: its false path to the partitions' scan_in pins came out of
write_sdc as ``set_false_path\`` with no option on the first line, and
flow/handoff_sdc.tcl took the backslash into the command's name, so it
passed the command through without its reason. flow/handoff_sdc.tcl now
reads the name up to the backslash.

``make -k handoff-870`` then ran on this pass's final databases (bank
finish-8, tracker finish-5, top finish-9) into build/handoff/870: GDS,
LEF, netlist, Liberty and SPEF at SS, TT and FF, and the SDC of both
modes for each level. Each of the six SDCs passed the hand-off check
(the same clocks, constrained endpoints and worst slack as the project's
SDC at every corner, a reason above every exception; the top's functional
SDC has 10 exceptions). ``make check-fault-handoff`` saw the check reject
an SDC without core_clk, one with a source line and an exception without
its reason. The 900 MHz hand-off did not run, since the top's rounds did
not.

Weaknesses found
================

* A ``make finish-cmc_top`` started after flow/repair.tcl changed began
  to rebuild the bank's repair, which the top's finish depends on through
  the bank's views, and stopping it deleted build/cmc_bank/6_repair.odb.
  The bank's final database, views and sign-off were already written from
  the earlier repair. The top's repair then ran with
  ``PARTITION_VIEWS=given``.
* The bank's 900 MHz databases in the build folder were made with round 2
  as it stood before b2accaa, so make would run the bank's round 2 again
  at this commit. Its new moves act only on paths under 5 ps, and the
  bank's worst path stood at +6.2 ps before round 2, so the same result
  is expected; that has not been run.
* Memory: two partition repairs (16.2 GB each) and the top's detailed
  route (13.5 GB) left about 1 GB, and the OOM killer stopped three
  analysis sessions of ours, which ran at the lowest priority.
* The tracker's utilization (54.0%) and the bank's SRAM clocks still
  miss the plan's figures.

Not run
=======

* The top's 900 MHz rounds and sign-off: they need the tracker's 900 MHz
  views, which were written at the end of the session.
* make signoff as one command: its parts ran as make targets and
  ``signoff run --record`` at each level. No clean make signoff of this
  commit has run, and check-own ran in parts (flat, figures, xsim, scan,
  scan_in and congestion on the partitions); the top's figures, xsim and
  scan checks, and the fault cases, did not run.
* The 900 MHz hand-off.
