=======================================================================
Tenth pass: the rounds timed from the sign-off's reference, release run
=======================================================================

This pass made one change to the flow and ran ``make signoff`` in the
clean checkout (below, "The release run"), where every stage that the
change reaches ran again. The main build folder's 900 MHz stages were
not run again; the figures below come from the clean checkout's build
folder. Every flow run is at four threads and every sign-off at -j 4.

What changed
============

* **The rounds time the ports from the sign-off's reference register**
  (eco/common.tcl). The SDC counts each core clock port budget from the
  register nearest the mean clock arrival (at_mean_arrival, from the
  sign-off's sdc.tcl, which the SDC sources). The sign-off chooses that
  register in a session of one corner with the extracted parasitics read;
  a round's session holds both corners and chose before its parasitics
  were read. On the tracker that made every input read 5.2 ps easier in
  the rounds than at sign-off (runs/ninth_pass.rst). Each round now
  measures the clock arrivals with its parasitics read, takes the register
  nearest the WC mean, and adds the difference between its arrival and
  that of the register the session chose to every core clock input budget
  of the level's SDC (and takes it from the output budgets, were it
  negative). On the base's routed databases the offsets are:

  ===========  ==============================================  ==============================================  ======
  level        register the round's session chose (WC)         register a session of WC alone takes (WC)       offset
  ===========  ==============================================  ==============================================  ======
  cmc_bank     u_line_state.set_state[241] (313.0 ps)          e4_line[380] (329.0 ps)                          16.0 ps
  cmc_tracker  u_issue.u_inflight.entry_line[106] (275.2 ps)   u_issue.g_mirror[3].u_mirror.buffer_set[1][5]    7.1 ps
                                                               (282.3 ps)
  cmc_top      u_line_buffer.entry_data[338] (623.3 ps)        line_bus_low[348] (634.3 ps)                     11.0 ps
  ===========  ==============================================  ==============================================  ======

  The offset goes into every round at every level, not round 3 alone, so
  that each round's moves are chosen on the timing that the sign-off
  reads. The top's 11.0 ps is the difference that the ninth pass saw
  between its round 2 (+11.2 ps) and its sign-off (+1.1 ps).
* **make signoff starts the 900 MHz rounds beside the base's sign-off
  runs** (Makefile). The rounds had waited for the three base sign-offs
  and the base's own checks, some two hours; now both revisions' runs go
  through one make with -j, and the own checks of both follow.

The release run
===============

The clean checkout of the ninth pass (a second checkout whose build folder
was empty when its first ``make signoff`` began, on commit 497fe52, and
which make has carried forward since, running again every stage whose
inputs changed) was brought to commit 3b42313, and ``make signoff
THREADS=4 -j3`` was started in it at 07:07 UTC. Every stage of the 870 MHz
revision was up to date (32 stages, their stamps current against the
committed files), so make ran the three base sign-offs again and began the
900 MHz rounds beside them, all of which ran again since eco/common.tcl had
changed.
During the run the checkout was brought forward to 363adc4 (10:18, with
9ea50b1 before it) and to 6602ac2 (11:39), commits that change
signoff/pending alone, so that each sign-off read the pending list that
stood when it began.

A change in the rounds moves the 900 MHz figures of the tracker and the
top, and the sign-off's record check compares each run's main figures with
runs/signoff.csv within 2%. A run without ``--record`` on those two levels
would have failed that check on the committed figures of the ninth pass.
So once the bank's 900 MHz sign-off had passed against the committed file
and the tracker's round 2 had ended (09:40), that make was stopped as it
began the tracker's round 3 (its stage had written nothing, and began
again), and the rest of ``make signoff`` went on as its three steps:
``make signoff-run-cmc_top_900 THREADS=4 -j3 RECORD=1``, then ``make
check-own THREADS=4`` (started beside it at 10:18, since the base's
databases were final) and ``make check-own-900 THREADS=4``. The bank's 900
MHz sign-off therefore ran twice, once against the file and once with
``--record``; both gave SIGNOFF PASS with the same figures, and the file
did not change.

The 870 MHz revision
--------------------

===========  ====================================  =======  =============================================
level        run                                   ended    result
===========  ====================================  =======  =============================================
cmc_bank     signoff-12 (signoff/cmc_bank.toml)    07:52    SIGNOFF PASS, 29 checks: setup +21.5 ps at
                                                            SS, hold +4.6 ps at FF, 36.5 mW, port skew
                                                            42.8 ps (signoff-11's figures)
cmc_tracker  signoff-8 (signoff/cmc_tracker.toml)  07:58    SIGNOFF PASS, 29 checks: setup +9.0 ps, hold
                                                            +4.7 ps, 14.9 mW (signoff-7's figures)
cmc_top      signoff-9 (signoff/cmc_top.toml)      09:20    SIGNOFF PASS, 30 checks: setup +4.0 ps at SS,
                                                            hold +1.1 ps at FF, 167.7 mW, static drop
                                                            1.17% (signoff-8's figures)
all          make check-own                        10:39    fails on the items of signoff/pending: flat
                                                            timing (-56.13 ps setup at WC, u_bank3/
                                                            rsp_class[1] into u_tracker/trig_stop; 3 slew
                                                            pins inside the tracker up to 397.0 ps; hold
                                                            +0.74 ps at BC), the bank's SRAM clocks (+66.7
                                                            and -96.5 ps at WC, -62.1 ps at BC), the
                                                            tracker's utilization (54.0%); the four-state
                                                            reset, scan shift, scan_in and the top's
                                                            figures pass
===========  ====================================  =======  =============================================

Each of the three ran without ``--record`` and passed the record check, so
their main figures lie within 2% of the committed runs/signoff.csv; the
figures above are read from their report.json.

The 900 MHz revision
--------------------

The rounds, flow figures on the extracted routed databases (WC and BC in the
flow; the sign-off's SS and FF are the same corners):

============  ======  ===============================================  =========  ==========  ==========  =========
run           level   round                                            WNS at WC  TNS at WC   hold at BC  touched
============  ======  ===============================================  =========  ==========  ==========  =========
eco-11        bank    1 on repair-8: 60 swaps, none routed (offset     +5.7 ps    0           +1.9 ps     60
                      16.0 ps)
eco-12        bank    2 on eco-11: 3 hold cells, 144 changed nets      +6.4 ps    0           +3.3 ps     63
                      routed                                                                              (0.19%)
eco-12        track.  1 on repair-6: 519 swaps, none routed (offset    -24.8 ps   -1177.9 ps  -2.2 ps     519
                      7.1 ps; the ninth pass's round 1 made 380)
eco-13        track.  2 on eco-12: 2 loads split, 276 cells sized,     -7.1 ps    -76.1 ps    +4.7 ps     812
                      14 hold cells, 1,812 changed nets routed
eco-13        track.  then 39 swaps on the routed database, with the   -7.0 ps    -74.5 ps    +2.7 ps     850
                      context
eco-14        track.  3 on eco-13 (offset 7.3 ps): sizing and swaps    -4.6 ps    -32.3 ps    +2.7 ps     997
                      (+0.1 ps before routing), 867 changed nets                                          (2.22%)
                      routed, stopped by DRT-1231 at
                      u_log.g_source[1].g_slot[1].entry[42]/D, 1,022
                      routed again (155 around that cell)
eco-14        track.  then 26 swaps on the routed database, with the   -4.2 ps                            1,023
                      context and then with the own timing                                                (2.28%)
============  ======  ===============================================  =========  ==========  ==========  =========

The bank's rounds wrote the same databases as the ninth pass's, byte for
byte (7_eco_2.odb and the 900 MHz GDS): its inputs had slack to spare, so
the 16.0 ps offset changed no move. The tracker's round 2 ended at -7.0 ps, where the eighth pass's
ended at -4.7 ps (803 cells) timed from the easier reference; why it
ended lower was not traced. Its round 3 then sized the tracker's own
worst paths, the queue lanes into the park_row registers of
u_issue.g_mirror[2], to +0.1 ps before routing, and routing the changed
nets took 4.7 ps of it back: the worst path after routing is
u_queue.g_slot[0].lane into u_issue.g_mirror[2].u_mirror.park_row_way[3][0]
at -4.6 ps, a path of 40 cells with a chain of six repeaters
(place7606 to place7596) across the partition. The scratch round 3 of the
ninth pass, which timed only round 3 from the sign-off's reference, had
lost nothing there (+0.1 to +0.5 ps); this round's routing stopped once
at a pin without an access point and routed 155 nets more around it.

The top's rounds read the partitions' 900 MHz views of this run:

============  ======  ===============================================  =========  ==========  ==========  =========
run           level   round                                            WNS at WC  TNS at WC   hold at BC  touched
============  ======  ===============================================  =========  ==========  ==========  =========
eco-7         top     1 on touchup-3: 10 swaps, none routed (offset    -13.3 ps   -16.1 ps    +1.1 ps     10
                      11.0 ps)
eco-8         top     2 on eco-7: 4 buffers sized (place6123,          +4.1 ps    0           +0.9 ps     16
                      place6124, place6125, input7053) and 1 AND3,                                        (0.06%)
                      1 slew buffer, no hold cell, 20 changed nets
                      routed
============  ======  ===============================================  =========  ==========  ==========  =========

Timed from the sign-off's reference, the top's round 1 reads -13.3 ps
where the ninth pass's read -4.1 ps: the 11.0 ps offset is on the top's
input paths, which the ninth pass's rounds had read as met and its sign-off
as +1.1 ps. Round 2 now sizes them: +1.2 ps before routing and +4.1 ps
once its 20 changed nets were routed.

The 900 MHz sign-offs
---------------------

==================  ==========================================  ==========================================
figure              cmc_bank_900 (signoff-7, then signoff-8     cmc_tracker_900 (signoff-6, with
                    with ``--record``)                          ``--record``)
==================  ==========================================  ==========================================
verdict             SIGNOFF PASS (both runs)                    SIGNOFF FAIL on slack alone
setup at SS         +5.9 ps                                     -4.2 ps, 15 of 14,070 endpoints (27.1 ps
                                                                in all): u_queue.g_slot[0].lane into
                                                                u_issue.g_mirror[2].u_mirror.park_row_way
                                                                [3][0]
setup at TT / FF    +96.2 / +117.8 ps                           +44.1 / +60.4 ps
hold at FF / TT     +7.0 / +16.9 ps                             +7.1 / +12.7 ps
power (workload)    37.2 mW                                     15.3 mW
cells touched       63 of 32,916 (0.19%)                        1,023 of 44,948 (2.28%)
==================  ==========================================  ==========================================

The tracker's sign-off reads the figure of its round 3 (-4.2 ps at WC in
the flow): the rounds and the sign-off now count the port budgets from the
same register, and the worst paths are between registers. Its pending row
had been taken out at 10:18, when round 3 read +0.1 ps before routing, and
was written back at 11:39 once the round had ended at -4.2 ps; the
sign-off had begun at 11:26 and read the list without it, so its verdict is
FAIL where it would otherwise have stood open on that row. The cell-touch
check (``make check-eco-touch-cmc_tracker``) passed: 1,023 of 44,948.

The top's 900 MHz sign-off (signoff/cmc_top_900.toml, with ``--record``)
began at 12:20 on the databases above and had not ended when this record
was written; it is not part of this record, and the top's 900 MHz figures
of runs/signoff.csv are still those of the ninth pass's revision.

``make check-own-900`` on the release run's final databases: flat timing
fails, setup -51.45 ps at WC (u_tracker/iss_request3[105] into
u_bank3/e2_tag[18], 59 endpoints), hold +0.90 ps at BC, the same 3 slew
pins inside the tracker (up to 396.8 ps); the bank's plan figures fail on
the SRAM clocks of beat macros 2 and 3 (+66.5 and -95.5 ps from the
registers' mean at WC, -61.1 ps at BC, against 55.6 ps at 1.111 ns) and
the tracker's on utilization (54.1%); the top's figures, the four-state
reset and the scan shift pass at every level. It ended at 12:43.

CI
==

``bash .ci/run`` with an empty HOME and THREADS=2 ran in a fresh clone of
commit 9ea50b1 from 07:44 to 08:18 UTC, beside the release run. Every part
printed its result (the bank's floorplan check and its fault case, the
outline check at 2.50 to 1 and its fault case, the three levels' ``--only``
and ``--early`` runs, SIGNOFF PARTIAL as those runs give) and no step
failed, but the exit status of the run was not kept. The lock check was not
applicable there, as no lock lies beside the clone.

What stays open
===============

* cmc_tracker_900: setup -4.2 ps at SS (its pending row, six attempts).
  Routing round 3's changed nets takes back what its sizing gains on the
  park_row paths. The next attempt sizes round 3 to a margin (size_paths
  takes one) that covers what routing took here, or sizes once more on the
  routed database after the changed nets are routed; 325 cells of the 3%
  budget are left.
* cmc_top_900: its sign-off on this revision did not run to its end. It
  reads the tracker's report, so it stays open on levels while the
  tracker's revision is (its pending row).
* The release run is not complete: the top's 900 MHz sign-off is missing,
  and the tracker's verdict is FAIL rather than open. Release 1.0 is not
  marked. The hand-off views of the 900 MHz revision are the ninth pass's.
* Flat timing, the bank's SRAM clocks and the tracker's utilization, as
  before (signoff/pending: flat-timing, plan-figures).
* The main build folder's 900 MHz stages are those of the ninth pass; the
  release run's build folder holds this revision.
