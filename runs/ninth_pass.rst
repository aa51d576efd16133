======================================================================
Ninth pass: sizing on the tracker's routed database, the top's round 2
======================================================================

This record follows runs/eighth_pass.rst, in the same build folder, so
only the stages whose inputs changed ran again. Every flow run is at four
threads and every sign-off at -j 4. The tracker's and the top's 900 MHz
stages were started by the command lines that make prints for them
(``make -n``), so that the tracker's base repair stage, whose stamp is
stale against flow/repair.tcl (its content for the partitions acts as
before), did not run again; the bank's ran through make. The top's touch-up
database that its round 1 starts from has a stamp stale against
flow/routed_incremental.tcl (the eighth pass's change to how the router's
output is read); the clean run below rebuilt that stage with the committed
script and wrote the same database byte for byte.

Beside these runs, the clean run of the eighth pass went on in its own
checkout, brought to commit b100ead (below, "The clean run").

What changed
============

* **Round 2 without the long-wire rule** (eco/round2.tcl). The base's
  placement at the top buffers every wire over 150 um, since the
  partitions' pins carry no slew limit while nothing is routed
  (flow/common.tcl). In a round every wire is routed and read from its
  extracted parasitics, so round 2's repair_design now judges slew and
  capacitance alone (``-slew_margin 10 -cap_margin 10``, the partitions'
  arguments as before). The eighth pass's top round 2 had put a BUFx2 on
  17 long scan wires and read -135.5 ps once they were routed.
* **Hold margin of the top's round 2: 0 ps** (eco/round2.tcl). The
  partitions keep 5 ps for flat timing; at the top a margin of 5 ps had
  added 109 delay cells on 105 endpoints that its sign-off passes (round 1
  left +1.1 ps at BC).
* **The top goes on to round 2 again** (make/eco.mk: the top's rounds are
  1 2).
* **Round 3 for the tracker** (eco/round3.tcl, make/eco.mk: the tracker's
  rounds are 1 2 3, the bank's and the top's 1 2). Sizing on the routed
  database of round 2, first with the top's context on the tracker's
  inputs and then with the tracker's own timing, and swaps with its own
  timing; the changed nets routed; swaps after routing, with the context
  and then with the own timing.
* **The swaps after routing are one procedure** (swaps_after_routing in
  eco/common.tcl), called by rounds 2 and 3; round 2 calls it as before
  (the context alone), so its moves are the same.

Why the tracker needed its own timing
=====================================

After the eighth pass the tracker's worst paths were the queue lanes into
u_issue.g_mirror[3].u_mirror.park_row_* (-4.7 ps at WC, 24 endpoints). A
scratch session on a copy of its final 900 MHz database (a script outside
the repository that sources eco/sizing.tcl) listed every cell on the 248
paths under 5 ps: 23,495 SLVT cells of a ceiling of 25,297, and five cells
of the worst path (place7522 BUFx2 L, _48635_ NAND2x1 R, _48638_ AOI21x1
R, _48643_ OR2x2 L, _48644_ XOR2x2 R) with a faster twin and 210 to 301
ps of hold slack through them, which no round had swapped. With the
context on, the worst slack is -44.3 ps on the paths from rsp1_class[6]
into trig_stop, and a size or swap is kept where that worst holds and the
total improves, so the moves of rounds 1 and 2 went where the context's
totals were. In the same session, swaps with the tracker's own timing took
it to -4.2 ps, and sizing with the context then the own timing, and swaps
again, to -0.6 ps, with the context's worst at -42.3 ps (from -44.3) and
hold at BC unchanged (+2.6 ps), 63 cells more. That is round 3.

The tracker
===========

=======  =============================================  =========  ==========  =========
run      round                                          WNS at WC  hold at BC  touched
=======  =============================================  =========  ==========  =========
eco-11   3 on eco-10: 20 cells sized and 70 swapped     -0.1 ps    +2.6 ps     889
         (+0.6 ps before routing), 561 changed nets
         routed (4,597 s in all)
eco-11   then 61 swaps on the routed database, with     +1.0 ps    +2.6 ps     950
         the context and then with the own timing                              (2.11%)
=======  =============================================  =========  ==========  =========

With the context the worst slack went from -44.3 to -36.5 ps. Rounds 1 and
2 were not run again: their stamps are current, and their databases are
those of the eighth pass (eco-9 and eco-10).

Its sign-off (signoff-5 of cmc_tracker_900) reads setup -3.2 ps at SS on
8 of 14,070 endpoints (13.0 ps in all), on paths that the round read with
more than 2 ps to spare: lev_addr[27] into iss_request3[58], every cell of
it SLVT already. The park_row paths pass. The two timings differ at the
start of the path, by the input delay's reference register:

==================================  ============================================  ===================
session                             reference register (at_mean_arrival)          its clock at WC/SS
==================================  ============================================  ===================
the round (WC and BC loaded, SDC    u_issue.u_inflight.entry_line[106]            296.2 ps
read before the SPEF)
the sign-off (SS alone, SPEF read   u_issue.g_mirror[2].u_mirror.buffer_tag[2]    301.4 ps
before the SDC)                     [9]
==================================  ============================================  ===================

The SDC counts every core clock port budget from the register nearest the
mean clock arrival, and the sign-off's sdc.tcl chooses it in the session
that reads the SDC: the sign-off's timing runs hold one corner each, with
the extracted parasitics already read, while a round's session holds both
corners and chose before the parasitics were read. Every input of the
tracker therefore read 5.2 ps easier in the rounds than at sign-off. The
eighth pass's figures did not show it, since its worst paths were between
registers. Reading the SDC again after the parasitics in a scratch session
chose a third register (u_issue.u_inflight.entry_offset[19]) and read the
same path at -5.4 ps: with both corners loaded, the choice takes the
register nearest the mean at both, not the sign-off's.

The top
=======

The top's rounds read the partitions' 900 MHz views of this pass: the
bank's of its rounds run again (below) and the tracker's of eco-11.

=======  ==============================================  =========  ==========  =========
run      round                                           WNS at WC  hold at BC  touched
=======  ==============================================  =========  ==========  =========
eco-4    2 on eco-2, the eighth pass's views (a          +13.1 ps   +0.9 ps     14
         judgement run, below): 3 cells sized, 1 slew
         buffer, 10 changed nets routed
eco-5    1 on touchup-3: 10 swaps, none routed (84 s)    -4.1 ps    +1.1 ps     10
eco-6    2 on eco-5: 1 cell sized (place6125 BUFx16f     +11.2 ps   +0.9 ps     12
         to BUFx12f, +0.3 ps before routing), 1 slew                            (0.05%)
         buffer, no hold cell, 10 changed nets routed
         (2,296 s)
=======  ==============================================  =========  ==========  =========

With the tracker's views of eco-11, round 1 reads -4.1 ps where the eighth
pass's read -14.9 ps, on the same path (u_bank3/rsp_class[1] into
u_tracker/rsp3_class[1]). Round 2's repair_design without the long-wire
rule found one slew violation and put one buffer on it; its hold repair at
0 ps found nothing to do. Routing the 10 changed nets took the estimate of
+0.3 ps to +11.2 ps.

eco-4 was started on the eighth pass's views before round 2's script was
finished. The script was edited while the run was going, and OpenROAD,
which reads a script as it runs it, stopped at the end of the edited file
(STA-0341, "incomplete command") after the round's database and report
were written, so the run had no stamp. It showed the same changes reading
+0.7 ps before routing and +13.1 ps after, and decided that the top goes
on to round 2. No script was edited under a running stage after it.

The 900 MHz sign-offs
=====================

Each was run in full with ``--record``, one after another where the top's
reads a partition's report: the tracker's and the bank's side by side,
then the top's once both had ended. The tracker's first run of this pass
was stopped by hand before its end, since its pending row had been taken
out in the belief that the level would pass; the row was written again
with the figure the run had shown, and the run started again (signoff-5).
The bank's rounds ran again through make with this pass's scripts (eco-9
and eco-10, the figures of eco-7 and eco-8), so its sign-off ran again on
the database they wrote.

===================  ============================  ============================  ============================
figure               cmc_bank_900 (signoff-6)      cmc_tracker_900 (signoff-5)   cmc_top_900 (signoff-4)
===================  ============================  ============================  ============================
verdict              SIGNOFF PASS                  SIGNOFF OPEN (slack)          SIGNOFF OPEN (levels)
setup at SS          +5.9 ps                       -3.2 ps, 8 of 14,070          +1.1 ps (line_valid into the
                                                   endpoints (13.0 ps in all)    line buffer's entry 2 clock
                                                                                 gate)
setup at TT / FF     +96.2 / +117.8 ps             +45.5 / +60.3 ps              +95.5 / +134.1 ps
hold at FF / TT      +7.0 / +16.9 ps               +7.4 / +12.7 ps               +0.9 / +8.6 ps
power (workload)     37.2 mW                       15.3 mW                       171.2 mW; static drop 1.19%
cells touched        63 (0.19%)                    950 (2.11%)                   12 (0.05%)
===================  ============================  ============================  ============================

The cell-touch check (``make check-eco-touch-LEVEL``) passes at each: the
bank 63 of 32,916, the tracker 950 of 44,948, the top 12 of 25,382.

The top's worst path at sign-off (+1.1 ps) is an input, line_valid into the
clock gate of the line buffer's entry 2, where its round 2 had read +11.2 ps
as the worst of every path. The sign-off counts that input's budget from
line_bus_high[99] (clocked at 679.0 ps at SS). Which register the round
counted from was not looked at in this pass; the tracker's difference came
from that choice, so the same cause is likely, and a fix in the rounds
would reach every level.

The project's own checks on the 900 MHz revision
================================================

``make check-own-900`` on the final databases above:

===================  ========================================================
check                result
===================  ========================================================
check-flat           fails: setup -51.6 ps at WC (u_tracker/iss_request3[105]
                     into u_bank3/e2_tag[18]; u_bank2/rsp_valid into
                     u_tracker/trig_stop -31.1 ps; -77.9 ps in the eighth
                     pass), slew on the same 3 pins inside the tracker (up to
                     396.7 ps); hold +0.90 ps at BC
check-xsim-*         pass at every level
check-scan-*         pass at every level
check-figures-*      the top passes; the bank fails its SRAM clocks (macros
                     2 and 3 at +66.5 and -95.5 ps from the registers' mean
                     at WC), the tracker its utilization (54.1%), as in the
                     base
===================  ========================================================

``make handoff-900`` wrote the 900 MHz hand-off views again from these
databases, and each hand-off SDC passed its check.

The clean run
=============

The clean run of the eighth pass (``make -j2 THREADS=4 signoff`` in a
second checkout whose build folder was empty when it began, at 18:56 UTC
on the eighth pass's day, on commit 497fe52) went on in this pass: its
checkout was brought to b100ead (the eighth pass's last commit, whose
changes reach only the top's touch-up and the 900 MHz stages among the
stages it had written) and the same command was started again at 01:14
UTC. Make rebuilt nothing that was written, ran the top's touch-up again
(its input flow/routed_incremental.tcl had changed), and went on. During
the run the checkout was brought forward to 8bb4993 and then d4850e0,
whose changes are in eco/, make/eco.mk and tb/sim.mk; no stage of the
870 MHz revision reads them.

===========  ====================================  ==========  =============================================
level        stage or check                        ended       result
===========  ====================================  ==========  =============================================
cmc_bank     sign-off (signoff/cmc_bank.toml)      01:56       SIGNOFF PASS: setup +21.5 ps at SS, hold +4.6
                                                               ps at FF, 36.5 mW (signoff-11's figures)
cmc_tracker  sign-off (signoff/cmc_tracker.toml)   01:58       SIGNOFF PASS: setup +9.0 ps, hold +4.7 ps,
                                                               14.9 mW (signoff-7's figures)
cmc_top      repair, touch-up, finish              02:35       the same as this build folder's, byte for byte
                                                               (6_repair, 6_touchup and 6_final databases,
                                                               the GDS)
cmc_top      sign-off (signoff/cmc_top.toml)       03:49       SIGNOFF PASS: setup +4.0 ps at SS, hold +1.1
                                                               ps at FF, 167.7 mW (signoff-8's figures)
all          make check-own                        04:09       fails as in this build folder: flat timing
                                                               (-56.13 ps setup at WC, u_bank3/rsp_class[1]
                                                               into u_tracker/trig_stop; 3 slew pins inside
                                                               the tracker; hold +0.74 ps), the bank's SRAM
                                                               clocks (+66.7 / -96.5 ps at WC), the tracker's
                                                               utilization (54.0%); xsim, scan, the top's
                                                               figures, congestion and scan_in pass
===========  ====================================  ==========  =============================================

So one ``make signoff`` begun from an empty build folder signs off the 870
MHz revision at every level with the figures of the README, and its own
checks fail on the same three items that signoff/pending lists (flat
timing, plan figures). The run was then stopped by hand at 04:12, as its
900 MHz rounds began (the bank's and the tracker's round 2): with this
build folder's own rounds and sign-offs and the scratch run below, four
routing sessions of 14 to 19 GB each would have gone side by side on a
machine of 47 GB, and the rounds that it would have built are about to
change (below). The 900 MHz revision of the clean run did not run.

The clean run's log showed that the bench's build folder was a fixed path
on this machine (/var/cache/orpiment-cmc/build/tb, in tb/sim.mk), the main
checkout's, so ``make sim`` in any checkout built there. It is now build/tb
in the build folder that make uses. The own checks' log was also full of
make's warnings of recipes defined twice, since check-own gave each
included makefile to make again with -f beside the Makefile that includes
them; it now gives the Makefile alone.

A round 3 with the sign-off's port reference (scratch, not committed)
=====================================================================

To judge the next attempt on the tracker, round 3 ran once more from the
same database (eco-10) in a scratch copy of the checkout, outside the
repository and in a build folder of its own, with eco/common.tcl changed
so that every round times its core clock ports from the register that a
session of WC alone would choose: the round measures the clock arrivals
with the extracted parasitics read (the sign-off's sdc.tcl procedures that
the SDC already sources), takes the register nearest the WC mean, and adds
the difference of its arrival and the chosen register's (7.3 ps on the
tracker, midway between early and late) to every input budget of the SDC
(to the output budgets, were it negative). The figures and the moves of
that round are then those of the sign-off's reference, less the 2.1 ps by
which that register differs from the sign-off's own choice (its extraction
is the sign-off's). The tracker's pending row names this as the next
attempt.

============================================  =========  ==========  ========
scratch round 3, with the offset              WNS at WC  hold at BC  touched
============================================  =========  ==========  ========
before (eco-10 in this timing)                -5.3 ps    +2.6 ps     803
sizing and swaps, before routing              +0.1 ps    +2.6 ps     938
979 changed nets routed (4,494 s in all)      +0.5 ps    +2.5 ps     937
swaps after routing                           +1.7 ps    +2.5 ps     1,043
                                                                     (2.32%)
============================================  =========  ==========  ========

A full run of signoff/cmc_tracker_900.toml in the scratch copy, on that
round's finish (without ``--record``, the tracker's slack row taken out of
the copy's pending list, and no lock beside the copy), passed every check
but record: setup +1.7 ps at SS (the park_row paths; the lev_addr inputs
pass), +45.4 / +60.4 ps at TT / FF, hold +7.2 ps at FF and +12.7 ps at TT,
1,043 cells touched (2.31% by the sign-off's count). Record failed because
eco_touched_pct (2.31%) differs from the committed runs/signoff.csv
(1.79%), which a run with ``--record`` renews. Its verdict is SIGNOFF FAIL
on that check alone; it is not a sign-off of anything this commit builds.

Pictures
========

The finish stage's pictures of the tracker's and the top's 900 MHz
databases (flow/picture.py) are runs/cmc_tracker_900_final.png and
runs/cmc_top_900_final.png, written again from this pass's databases.

What stays open
===============

* cmc_tracker_900: setup -3.2 ps at SS on the lev_addr inputs (its pending
  row, five attempts). The next attempt is the scratch round above made a
  part of the rounds; the record keeps its figures, and its change did not
  land, since the tracker's committed revision (eco-11) and its sign-off
  are what this commit's scripts build. Whether the offset belongs to every
  round (which makes every level's rounds run again) or to round 3 alone is
  for that attempt to decide; the scratch run had it in every round but ran
  round 3 alone.
* cmc_top_900: open on levels while the tracker's revision is open (its
  pending row).
* Flat timing, the bank's SRAM clocks and the tracker's utilization, as
  before (signoff/pending: flat-timing, plan-figures).
* The 900 MHz revision has not been built from a clean checkout; the clean
  run stopped as its rounds began.
