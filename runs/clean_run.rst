==================================================================
A clean ``make signoff``, and port registers' clocks after routing
==================================================================

This record follows runs/clock_tree_repair.rst. The build folder of this
machine was empty at the start of the session, so every stage ran again
from committed files. Every run here is at four threads.

The clean run of commit c8d254f
===============================

``make -j3 THREADS=4 signoff`` started at 23:10 UTC on an empty build
folder, with the checkout at commit c8d254f unchanged while it ran. Make
ran the bank's, the tracker's and the top's stages side by side, the top's
layout on the partitions' clock-tree views as soon as they were written, and
each partition's sign-off as soon as its final views were written.

Every figure that an earlier record gives for these stages came out the
same, so the stages repeat exactly at four threads from the committed files:

===========  ==========  ==============================  ===========  ======================
level        stage       result                          run time     earlier run, same
===========  ==========  ==============================  ===========  ======================
cmc_bank     synthesis   28,972 cells                    29 s         fifth pass
cmc_bank     place       +43.6 ps, no overflow           172 s        place-11
cmc_bank     cts         +36.3 / +2.2 ps                 1,761 s      cts-12
cmc_bank     grt         -65.2 / -55.9 ps after repair   335 s        grt-9
cmc_bank     route       0 violations                    3,032 s      route-6
cmc_bank     repair      +38.1 / -0.4 ps (extracted),    3,430 s and  repair-6
                         2 clock nets mended, 214 swaps  3,090 s
                         after routing, 0 violations
cmc_bank     finish      52.3%, 32,921 cells, 335,086    39 s         finish-6
                         um of signal wire
cmc_tracker  place       -18.9 ps, overflow 32           554 s        place-8
cmc_tracker  cts         +7.7 / -1.0 ps                  2,611 s      cts-4
cmc_tracker  grt         -21.8 / -11.9 ps, overflow 69   2,783 s      grt-4
cmc_tracker  route       0 violations                    4,620 s      route-4
cmc_tracker  repair      +9.3 / -2.2 ps (extracted),     4,844 s      repair-3 and repair-4
                         857 swaps after routing, 305
                         endpoints under 38 ps
cmc_tracker  finish      54.0%, 44,947 cells             50 s         finish-4
cmc_top      place       +48.5 ps, no overflow           121 s        place-12
cmc_top      cts         +10.2 / +0.6 ps                 138 s        cts-7
cmc_top      grt         -44.6 / -52.7 ps after repair   738 s        grt-7
cmc_top      route       0 violations                    3,873 s      route-7
===========  ==========  ==============================  ===========  ======================

The bank's sign-off in this run (signoff-8 of the bank, make's ``signoff
run signoff/cmc_bank.toml -j 4``) gives SIGNOFF OPEN: 28 checks pass and
clocks stays open on its pending port-skew row alone (u_data.macros[2].valid
67.3 ps from the mean at SS and 59.5 ps at TT, 57.45 ps allowed; 55.7 ps at
FF passes), setup +22.8 ps and hold +7.2 ps, static drop 0.51%, 36.4 mW,
mutants 93.3% (95.0% in control), as signoff-7.

The tracker's sign-off in this run (signoff-6 of the tracker) gives
SIGNOFF PASS: 29 checks pass, setup +9.0 ps and hold +4.7 ps, port skew
18.6 ps at SS, clock slew 27.5 ps at TT, static drop 0.38%, 14.9 mW,
mutants 90.0% (90.0% in control), lines 99.7% and branches 99.2%, as
signoff-5.

The top's repair on the partitions' final models (repair-5 of the top,
3,837 s) gave the figures of repair-4: -7.1 / -39.1 ps before, every net
routed again to 0 violations, 83 swaps after routing, +17.8 / -1.7 ps
(extracted), 15 endpoints under 38 ps. Its finish (finish-7) and the first
part of its sign-off (signoff-6 of the top) repeat signoff-5 of the top:
hold -1.7 ps at FF on 3 of 11,712 endpoints (u_line_buffer.entry_addr[48]
into the SI pin of entry_data[1041]), slew 0.3552 ns at SS on wire14406/A,
clock slew 107.94 ps at TT on 11 of 4,205 clock pins
(u_line_buffer.entry_data[1670]), each on its pending row; lock,
placement, size, structure, design, grid, equiv, LVS, crossings,
parasitics, corners, macros, power, rtl, constrained, exceptions, sdc,
coverage, routing, ir, bench and gatesim pass. DRC
(0 violations), mutants (86.7%, 85.0% in control) and goals pass too. Levels
stays open on its row (the bank's report of this run says OPEN), and record
fails: runs/signoff.csv holds the top's figures of an earlier run, whose
bench figures differ from this run's (bench_cycles 12,389 against 11,494
recorded) and which lacks bench_dual_bank_rate_table_full; ``make signoff``
runs the command without ``--record``, and no run of the top with it was
made this session. Verdict: SIGNOFF FAIL, on record alone, with slack,
clocks, electrical and levels open on their pending rows; setup +14.2 ps,
static drop 1.17%, 167 mW.

The bank's 900 MHz rounds
-------------------------

Beside the run, ``make THREADS=4 abstract-900-cmc_bank`` took the clean
run's bank base through the two ECO rounds, the 900 MHz finish and views:
round 1 (eco-3 of the bank) gives the 66 swaps and +9.2 / -2.7 ps of eco-1,
round 2 (eco-4) the 9 hold cells, 0 routing violations and +1.7 / +7.3 ps
of eco-2, 75 cells touched of 32,926 (0.23%, 3% allowed), 3,081 s. The
bank's 900 MHz sign-off on it (signoff-2 of cmc_bank_900, ``signoff run
signoff/cmc_bank_900.toml -j 4`` with an output folder of its own) passes
slack and electrical at 1.111 ns, so the fourth pass's pending rows for
them (hold -4.5 ps, 56 slew pins) failed as rows that no longer fail and
are removed; it misses port skew on the base's register, 70.8 ps at SS,
62.8 ps at TT and 59.3 ps at FF (u_data.macros[2].valid, 55.55 ps allowed
at this period), now a pending row. Its verdict is SIGNOFF FAIL: besides
those rows, record fails, since runs/signoff.csv has no 900 MHz bank figures
of a run with ``--record`` for most of them and a wire length of an earlier
base (345,640 against 335,110 um). Setup +1.7 ps and hold +7.8 ps, DRC 0,
mutants 93.3%, 37.2 mW.

The project's own checks
------------------------

``make check-own`` ran by hand beside the run, on its final databases and
netlists (with a checks folder of its own, build/checks_hand), from 04:44:

* flat timing (checks/flat.tcl) fails as in the fifth pass: -235.26 ps setup
  at WC on 30 endpoints, each partition's worst path ending at a scan
  flop's SI pin in functional mode, and -16.61 ps hold at BC on 428
  endpoints, worst from the top's input trace_record[352] into the
  tracker's u_queue.g_slot[0].record_lane1[160]. The flat session's log
  now shows why the SI paths are timed: the top's SDC makes the 20
  partition scan_in pins false path ends in functional mode with
  ``set_false_path -to``, and in the flat netlist those pins are
  hierarchical, so the timer drops the exception (STA-1551, "is not a
  valid endpoint", once for each of the 20 pins). The exception and its
  proof stand for the top's own sign-off, which times the partitions
  through their Liberty views; checks/flat.tcl does not carry it over.
* plan figures (checks/figures.tcl): the bank fails on its SRAM clocks
  (beat macro 2 at +66.0 ps, macro 3 at -95.3 ps at WC and -61.0 ps at BC,
  57.5 ps allowed), as after repair-6; the tracker fails on utilization,
  54.0% (6,459 um2 of cells over 11,958 um2) against 52% within 2 points,
  not checked on its final database before; the top passes (partition
  port registers within 45.7 ps of the top's, channels 5.3 to 5.5 um,
  static drop of top and partition together 15.95 mV against 18.90 mV).
* four-state reset (all three levels), scan shift (all three) and the
  scan_in proof (bank and tracker, 4 of 4 ports each) pass; the pin
  congestion report of the bank was written.

Memory
------

The partitions' and the top's detailed routes overlapped: at 01:05 the top's
route (13.5 GB), the bank's repair (12.5 GB, first session) and the
tracker's route (11.0 GB) ran at once, and the bank's first session then held
14.9 GB while its second session ran beside the tracker's route (14.9 GB).
Memory available fell to 4.5 GB of 47 GB at 01:36. The top's route was
given an OOM score of 1000 as the one stage off the critical path, so that
the kernel would have stopped it first; no stage of the run was stopped.
Later the runs beside it, which were given the same score, came to 3.0 GB
free at 04:07, and the kernel stopped the top trial (below).

Bank port skew, attempt 4
=========================

Attempt 3 (runs/clock_tree_repair.rst) moved port registers' clock pins
onto nearer leaves with no repair after it, and hold then missed by 38.6 ps
at FF into a moved register's scan neighbour. Attempt 4 moves them in the
repair stage itself, before its repair of setup and hold
(flow/clock_nets.tcl, mend_port_register_clocks, called from
flow/repair.tcl):

* port registers are found as checks/figures.tcl finds them (flops on paths
  from the inputs and to the outputs), each clock with its own mean and
  window, 5% of its period;
* a register whose latest clock arrival at the slow corner, on the extracted
  parasitics of the routed clock nets, is more than 90% of the window from
  its clock's mean has its clock pin moved onto the leaf net within 30 um
  (Manhattan, from the leaf's driver) whose registers arrive nearest the
  mean, among the leaves below the same clock gate or port with the same
  count of inversions, so the register's function stays the same; a leaf
  qualifies only if its registers arrive inside the window and at least
  10 ps nearer the mean;
* the repair of slew, setup and hold follows, and every net is routed again
  (a moved clock pin now makes routed_edit_end route again even with no
  cell moved).

It ran as the repair's second session on the clean run's first-session
database of the bank (the two clock nets mended and routed), in a build
folder of its own (attempt-4 of the bank in runs/runs.csv):

==========================================  ===============================
figure                                      bank, attempt 4 (repair-6 / clean run)
==========================================  ===============================
port register clock pins moved              19 (0)
estimated before routing again              +9.0 / +10.0 ps (+19.8 / +10.0)
after routing (extracted)                   -84.9 / +4.6 ps (-64.9 / +7.2)
after swaps (extracted)                     +38.1 / +1.9 ps, 195 swaps
                                            (+38.1 / -0.4 ps, 214 swaps)
cells added / resized or swapped            1,038 / 374 (1,048 / 374)
detailed route violations                   0
endpoints under 38 ps of setup slack        0
run time of the second session              3,164 s (3,090 s)
==========================================  ===============================

The moved registers are u_data.macros[2].valid, from +75.3 ps (this
session's measure; 67.3 ps at sign-off) onto clknet_leaf_151_clk_regs at
+6.8 ps, and 18 e2_data registers from +54.6 to +55.7 ps onto leaves at +7.2
to +11.7 ps.

Sign-off's timing group on its finished database (``signoff run
signoff/cmc_bank.toml --only timing`` in that folder): port skew 42.8 ps
at SS, 41.2 ps at TT and 40.9 ps at FF (57.45 ps allowed, 0 of 1,828 port
registers over, worst e2_tag[7]), clock slew 32.9 ps at TT; slack passes
at +21.5 ps setup and +4.6 ps hold (FF); electrical passes (0 pins over
slew or capacitance). The clocks group reports FAIL there only on its
pending row, which no longer fails, so this commit removes the row.

The full sign-off on it (signoff-10 of the bank, ``signoff run
signoff/cmc_bank.toml -j 4 --record`` in that folder, with the port-skew
row taken out of signoff/pending) gives SIGNOFF PASS: 27 checks pass, among
them equiv (5,091 of 5,091 registers' next states equal to the synthesized
netlist, so the moved clock pins keep the function), LVS, DRC, ir (0.52% /
0.48%), gatesim, mutants (93.3%, 95.0% in control), bench, coverage and
power (36.5 mW); lock and record were not applicable there, since that
checkout lies outside the project's folder, and levels and faults are not
applicable to a partition. runs/signoff.csv holds its figures. This is a
run of the committed flow's repair stage on the clean run's first-session
database, not a run of ``make signoff``: the stage's own driver session
(below) did not start it.

.. image:: cmc_bank_attempt4.png

After these runs the scan over a clock net's pins became one procedure
shared with the earlier mend (clock_net_pins); a session of the committed
code on the bank's clock-tree database finds the same 25 registers to move
as the code that ran attempt 4 did on that database.

On the tracker's routed database of the clean run, the same mend (a
session of its own on the extraction) finds 3,118 port registers and
moves none, so the tracker's repair does the same work as before with this
change.

The repair's sessions
=====================

The repair stage's first session used to start the second session itself
and hold its design meanwhile (14.9 GB on the bank, above). The stage's
own session now loads no design: it starts the first session, and then the
second one if the first wrote the database with mended clock nets
(flow/repair.tcl). A level with no clock net mended (the tracker, and the
top so far) is repaired by the first session alone, as before.
The trial above ran through the new driver until the OOM
killer stopped its first session; the stage's own session then failed on
the child's signal, as it should.

Top trial
=========

The top's sign-off of the fifth pass (signoff-5 of the top) missed clock
slew at TT on 11 clock pins below the line buffer's clock gates (107.9 ps,
60 ps allowed), hold at FF by 1.7 ps on three scan hops in the line buffer,
and slew on one repeater input (wire14406/A, 0.355 ns at SS, 0.32 ns
allowed).

Clock slew. A session on the clean run's routed top (6_route.odb, the same
as route-7; its own extraction; standard cells at TT and the partitions'
clock-tree WC models in place of TT ones; runs/scripts/clock_slew_tt.tcl)
lists 91 sinks of clock nets over 55 ps at TT, 12 of them register clock
pins over 60 ps, all on three leaf nets of the line buffer's gated entry
clocks:

=========================================================  ==========  ==============
leaf net (driver BUFx12 at)                                registers   worst at TT
=========================================================  ==========  ==============
clknet_leaf_56 of g_entry[0].entry_clk (184.6, 211.8) um   10 over     96.5 ps at
                                                           148 um      entry_data[1670]
clknet_leaf_55 of g_entry[2].entry_clk (239.8, 210.7) um   10 over     68.5 ps
                                                           139 um
clknet_leaf_48 of g_entry[1].entry_clk (354.9, 212.6) um   10 over     63.9 ps
                                                           87 um
=========================================================  ==========  ==============

The tree stage asks the builder for leaf clusters at most 25 um across and
10 sinks (flow/cts_trunk.tcl), yet these leaves reach registers spread 87 to
148 um along the north strip: each entry's gate clocks registers spread over
the whole line buffer, and the builder's leaves below such a gate do not
keep the diameter. The other 79 sinks listed are leaf buffers' inputs
(up to 131.5 ps, below the gated bus_high_clk and bus_low_clk branches)
and trunk taps, which the clock-pin check of the sign-off does not count
(its 4,205 pins are the registers'; the fifth pass's top sign-off listed
none of them).

The trial (runs/scripts/repair_top_trial.patch, not in the flow) changes the
repair stage at the top only:

* a clock net driven by a buffer or inverter whose register clock pins are
  over 60 ps at SS (the slow corner bounds TT from above) is mended like
  the nets over 240 ps; when its registers spread more than 60 um along the
  longer axis, they are cut at their widest gaps into runs of at most 60 um,
  each behind a new BUFx12 at its centre fed from the net (on the clean
  run's routed top: 8 buffers on the three leaf nets above, runs of 1 to 7
  registers);
* 20 ps of hold margin instead of 10 (the top's own area is 11.7% used, so
  the added cells do not crowd as the bank's did at 20 ps);
* repeaters at most 100 um apart instead of 120 on the top's long nets.

Its first session mended the three nets and was routing every net again
(2,158 violations at 90% of the first iteration, 23 minutes in) when the
kernel's OOM killer stopped it at 04:13: two top repairs (the trial's and
the clean run's, 15.0 and 15.4 GB), a gate-level simulation build of the
bank's sign-off (6.7 GB) and two sign-off sessions had left 3 GB free. The
trial ran with an OOM score of 1000 so that it, and no stage of the clean
run, would be stopped. It has no result, and the top's repair in the flow
is unchanged. A next run needs about two hours alone (both sessions route
every net of the top again, about 50 minutes each).

Not run
=======

* The 900 MHz part of ``make signoff`` (ECO rounds of all
  levels, their sign-off, the cell-touch count and their own checks) did
  not run: the run was stopped at 06:14, in its check-own step after the
  top's sign-off (those checks had run by hand, above), as the session's
  end was near. The exit status of the three sign-offs was 0 (bank, OPEN),
  0 (tracker) and 1 (top, FAIL). The bank's 900 MHz rounds, finish, views and sign-off ran
  by hand beside it (above); the tracker's and the top's did not.
* ``make handoff`` did not run.
* The bank under this commit's flow was signed off in a folder of its own
  (above), not by a clean ``make signoff`` of this commit; the top has not
  been laid out on that bank's views, and checks/figures.tcl (the plan
  figures) was not run on it.
* The project's own checks ran by hand beside the clean run, not as the
  step of ``make signoff`` after the top's sign-off; the fault cases
  (check-fault-own) were not run.
* The top trial has no result (above).
