============================================================
Seventh pass: the top touched up with only its changed nets
============================================================

This record follows runs/sixth_routed_pass.rst, in the same build folder,
so only the stages whose inputs changed ran again. Every flow run is at
four threads; the sign-offs ran with -j 4 (the top at 870 MHz) or -j 6. The flow of these runs is that of this record's commit; the
stages were started through make or by the command lines that make
prints for them (``make -n``), so that the partitions' stages, whose
stamps went stale when flow/repair.tcl, flow/finish.tcl and eco/ changed,
did not run again unless named below.

What changed
============

* **flow/routed_incremental.tcl** ends an edit round on a routed database
  with only the changed nets routed again: the nets of new cells, of cells
  that moved or changed width, and any signal net without a wire (the
  incremental global route takes the wires of the nets it routes again,
  so a threshold-voltage swap's nets count too), plus nets that the caller
  names. Should the detailed router stop on a pin without access point
  (DRT-1231, met in the fourth pass), the wires of every net on that cell
  and its neighbours within 2 um are destroyed too and routing starts
  again, at most four times. No run of this pass met it.
* **flow/touchup.tcl**, a stage of the top only, between its repair and
  its finish: nets with a load over 85% of the slew limit get a 16-drive
  buffer as driver and their long guides moved to M6 and M7, own sizing
  (eco/sizing.tcl) and swaps for setup with 5 ps kept, delay cells for
  hold with 5 ps kept, then the incremental route. The top's finish and
  its 900 MHz rounds start from it (FROM_finish_cmc_top, ECO_BASE_DB).
* **Guides moved up** (promote_long_guides): a run of a net's guide on M2
  to M5 longer than 20 um goes to M6 if horizontal and to M7 if vertical,
  with guides on every layer between at both end cells of the routing
  grid.
* **900 MHz rounds** at the top route only the changed nets
  (ECO_ROUTE_cmc_top := incremental); the partitions' rounds route every
  net again, as before, after a trial on the tracker (below). The swaps
  after routing in round 2 keep 5 ps. The top's revision goes on from
  round 1 alone (ECO_ROUNDS_cmc_top).

The top's slew: three attempts
==============================

The five repeater inputs over the slew limit in signoff-7 of the top sit
at the far end of nets that cross from one strip to the other through a
channel between partitions. The channels carry only wires (no rows), so
no repeater can stand in them. The global route put the 164 um vertical
run on M3 (36 ohm/um in the platform's table, 12.5 on M7): net8845 has
167.2 um on M3 and 82.2 um on M4, and its load wire15618/A reads 0.465 ns
at SS and 0.455 ns at FF, so the wire sets it.

=====================================  ==========================================
attempt                                result
=====================================  ==========================================
repeaters at most 100 or 120 um        the crossing is one 164 um run between
apart and BUFx16f on every buffer      the strips; 0.355 ns (signoff-5), 0.465
driving more than 80 um (repair-5      ns (signoff-7)
to repair-7, sixth pass)
touchup-1: the 18 nets over 272 ps     stopped by hand after five iterations of
given a rule of double width and       the detailed router at 702 rectangle-only
spacing (create_ndr, assign_ndr)       violations on M5 and 132 on M4: ASAP7's
                                       width tables allow 0.018 and then 0.09 um
                                       on M3 and 0.024 and then 0.12 um on M4
                                       and M5, nothing in between
guide-1 (experiment on repair-7's      0 violations after 7 iterations of the
database): the guides of the five      router; the runs went to M7 (164 um) and
nets moved up, their drivers as        M6; at SS the five loads read 0.142,
they were                              0.261, 0.265, 0.320 and 0.129 ns
touchup-3: 16-drive drivers and        no top pin over the limit; one
guides moved up on the 18 nets         partition input, u_tracker/rsp2_valid,
                                       reads 0.326 ns in the flow
=====================================  ==========================================

The top's touch-up
==================

==========================================  ===================  ===================
figure (flow, extracted, WC / BC)           touchup-2            touchup-3
==========================================  ===================  ===================
before (repair-7)                           -39.6 / -16.1 ps     -39.6 / -16.1 ps
drivers resized to 16 drive                 5                    5
nets with guides moved to M6 and M7         none                 18
sizing (kept where WNS and TNS improve)     4 cells              4 cells
hold delay cells (5 ps kept)                336                  336
estimated before routing                    +0.2 / +5.0 ps       +0.2 / +5.0 ps
nets routed again                           592                  605
detailed route                              0 violations,        0 violations
                                            5 iterations
after routing                               +7.5 / +1.1 ps       +7.6 / +1.1 ps
slew over the limit                         6 pins, up to        1 partition input,
                                            0.367 ns             0.326 ns
endpoints under 38 ps                       39                   39
run time                                    2,495 s              2,616 s
==========================================  ===================  ===================

Guide-1 ran from a scratch script outside the repository that moved the
guides as promote_long_guides now does; touchup-3 is its committed form.
Touchup-1 is the run with wide wires above; touchup-2 had no rule and no
moved guides. The sizing took the bank-to-tracker path from -39.6 to +0.2
ps on the estimate, mostly by wire16270 (BUFx2 to BUFx10) at the end of a
19.6 fF wire. Routing only the 605 changed nets kept the estimate (+7.6
ps, where routing every net again in repair-7 had turned -17.8 ps into
-80.0 ps). The worst hold moved from -16.1 to +1.1 ps at BC.

The 900 MHz rounds with only the changed nets routed
====================================================

The rounds were started on this pass's bases through the command lines
of make (``make -n``), without the partitions' base stages, whose stamps
went stale when flow/repair.tcl and flow/finish.tcl changed (their
content for the partitions is the same; the bank's repair stage ran
again through make, 2,992 s and 2,858 s for its two sessions, and wrote a
database with the same SHA-256 as before).

The top (eco-1 of the top, round 1 on touchup-3): at 1.111 ns the top
reads -26.1 ps at WC on 9 endpoints before the round, the base's +7.6 ps
less the 38 ps of the shorter period. The swaps found 10 cells to make
faster and none on the worst path, and after the 15 nets of those cells
were routed again the round read -28.5 ps (worst hold +0.9 ps at BC),
2,489 s. Round 2 did not run on the top: each of its rounds takes about
45 minutes of detailed routing at four threads, since the router's first
iteration goes over the whole die however few nets changed, and the
sign-off had to start within the session. The top's revision goes on from
round 1 (ECO_ROUNDS_cmc_top := 1).

The tracker, with only the changed nets routed (eco-5 and eco-6 of the
tracker): round 1 (189 swaps) routed the 461 nets of the swapped cells
again, since the incremental global route takes the wires of the nets it
routes, and read -25.1 ps against -22.7 ps when those nets kept their
wires (eco-3). Round 2 read +2.1 ps on the unchanged wires and -41.9 ps
after the 517 changed nets were routed (its worst stage clone15055, a
BUFx10 that repair_timing's cloning added, at 145.0 ps), and -29.8 ps
after 208 swaps; routing every net again had given -24.3 and then -22.3
ps (eco-4). These rounds were set aside: the build folder holds eco-3 and
eco-4 again, their sign-off (signoff-2 of cmc_tracker_900) stands, and the
partitions' rounds route every net again (ECO_ROUTE_cmc_bank and
ECO_ROUTE_cmc_tracker := full). The bank's rounds did not run in this
pass, so both partitions' 900 MHz databases come from the scripts of
runs/sixth_routed_pass.rst, and their stamps are stale against this
commit's eco/ scripts.

The top's sign-off
==================

The finish of touchup-3 (finish-10: 25,377 cells without taps, fill and
decap, 4,807 um2, 12.7% of the free core area, 697,340 um of signal wire)
was signed off in full with ``--record`` (signoff-8 of the top), after the
top's slack and electrical rows were taken out of signoff/pending on the
flow's figures. It gives **SIGNOFF PASS** (29 checks pass; frozen,
antenna, rebuilt, faults and record do not apply).

===========================  ========================  ========================
figure                       signoff-7 (sixth pass)    signoff-8 (this pass)
===========================  ========================  ========================
setup at SS                  -39.6 ps (1 endpoint)     +4.0 ps
setup at TT / FF             not read                  +96.8 / +143.0 ps
hold at FF                   -16.1 ps (5 endpoints)    +1.1 ps
hold at TT / SS              -1.9 ps / not read        +8.8 / +7.5 ps
slew                         6 pins, up to 0.465 ns    passes
clock slew at TT             26.6 ps                   26.5 ps
port skew at SS              37.1 ps                   39.2 ps
static drop                  1.17%                     1.17%
power (TT, workload)         167.7 mW                  167.7 mW
DRC, LVS, routing            pass                      pass (0 DRC markers)
===========================  ========================  ========================

The worst setup path at SS now ends at the tracker's trace_valid[1] input
from the top's input port (a port budget path), and the worst hold path at
FF is still a line-buffer path, entry_data[114] into line_bus_low[149]
(+1.1 ps, the delay cells' 5 ps kept on the estimate). The
bank-to-tracker path that failed in signoff-7 (u_bank3/rsp_class[0] into
u_tracker/rsp3_class[0]) has its BUFx2 stage (wire16270) at BUFx10 and its
two first repeaters back at BUFx12f.

The project's own checks
========================

On the final databases of finish-8 (bank), finish-5 (tracker) and finish-10
(top):

===========================  ================================================
check                        result
===========================  ================================================
check-figures-cmc_top        passes: SLVT 2.2% (564 of 25,377), channels
                             5.27 to 5.51 um, the partitions' port registers
                             within 38.8 ps of the top's at WC, drop 15.97 mV
                             with the worst partition's (limit 18.90 mV)
check-xsim-cmc_top           passes: 0 of 7 control outputs unknown
check-scan-cmc_top           passes
check-flat                   fails: setup -56.1 ps at WC (u_bank3/rsp_class[1]
                             through the top into u_tracker/trig_stop), slew
                             on 3 pins inside the tracker up to 397.0 ps;
                             hold passes (+0.74 ps at BC, the tracker's
                             csr_rdata[3] into response_rdata[3])
check-fault-own              first run failed in its own test: the scan fault
                             case (tests/cases/scan_skipped_flop.py) looked
                             for the flop whose SI is scan_in[1], and the
                             bank's final netlist has a hold delay cell
                             (hold6877) between them. The case now follows
                             buffers and delay cells from the port; run
                             again, all ten cases pass (each check failed
                             on its bad input)
===========================  ================================================

The partitions' own checks did not run again: their final databases are
those of the sixth pass, whose checks are in runs/sixth_routed_pass.rst.

The 900 MHz top's sign-off
==========================

The top's 900 MHz database (round 1 on touchup-3, then fill, GDS and the
finish) was signed off in full with ``--record`` on the partitions' 900 MHz
views of the sixth pass (signoff-1 of cmc_top_900). It gives **SIGNOFF
OPEN** on slack and levels, both on their pending rows; 28 checks pass,
frozen among them (10 cells touched, 0.04%).

===========================  ==================================================
figure                       signoff-1 of cmc_top_900
===========================  ==================================================
setup at SS                  -40.7 ps on 14 of 11,796 endpoints (187.6 ps in
                             all), trace_record[362] into
                             u_tracker/trace_record[362]
setup at TT / FF             +79.1 / +126.3 ps
hold at FF / TT              +0.9 / +8.6 ps
clock slew at TT             26.5 ps
port skew at SS              39.9 ps
static drop                  1.19%
power (TT, workload)         171.2 mW
levels                       the bank's 900 MHz report says FAIL (signoff-3 of
                             cmc_bank_900 ran before its pending row was
                             written), the tracker's OPEN (signoff-2)
===========================  ==================================================

The sign-off reads the worst setup 12 ps lower than the round's flow
figure (-28.5 ps at WC), on a path from an input port, whose budget the
sign-off counts from its own port limits.

The bank's 900 MHz database was signed off again, unchanged, with its
pending row in place (signoff-4 of cmc_bank_900, ``--record``): SIGNOFF
OPEN on slack alone, setup -3.2 ps at SS on req_tag[18] into e2_tag[18],
hold +5.6 ps, port skew 41.4 ps, 66 cells touched (0.20%); runs/signoff.csv
kept the same figures. Signoff-3, which the top's run read, had said FAIL,
since it ran before that row was written.

Hand-off
========

``make handoff`` rebuilt the files of both revisions whose sources had
changed (the top's of both revisions, and the partitions' 900 MHz ones
that the sixth pass had not built) and checked each hand-off SDC that it
wrote (8 checks, all passing). ``make check-fault-handoff`` passes: the
check rejects an SDC with a source line and an exception without its
reason.

Not run, and open
=================

* No clean ``make signoff`` of this commit has run. At four threads the
  base alone took about seven hours to its sign-offs in the clean run
  (runs/clean_run.rst), and the 900 MHz revision comes on top of that, so
  a clean run of both revisions does not fit one session.
* The partitions' base stages did not run again, but for the bank's
  repair (the same database as before). Their stamps are stale against
  flow/repair.tcl and flow/finish.tcl, whose content for the partitions
  acts as before; a clean run builds them anew.
* The partitions' 900 MHz databases are those of the sixth pass (their
  stamps are stale against this commit's eco/ scripts). The bank's -3.2 ps
  and the tracker's -22.3 ps stay in signoff/pending; a round 2 on the
  bank with the 5 ps kept by the swaps after routing did not run.
* Round 2 did not run on the top's 900 MHz revision.
* Flat timing (-56.1 ps) stays open: the views' input slew limit and
  derates were not added.
* The partitions' own checks did not run on new databases (there were
  none); the plan-figures row (bank SRAM clocks, tracker utilization)
  stands as in the sixth pass.
* flow/routed_incremental.tcl repeats routed_edit_end's legalization block
  (the duplicates tool lists it): routed_edit.tcl is an input of every
  repair stage, and was left unchanged.
