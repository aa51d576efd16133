=====================================================================
Eighth pass: 900 MHz rounds on extracted parasitics that stay true
=====================================================================

This record follows runs/seventh_pass.rst, in the same build folder, so
only the stages whose inputs changed ran again. Every flow run is at four
threads and every sign-off at -j 4. The partitions' 900 MHz stages were
started by the command lines that make prints for them (``make -n``), so
that the tracker's base repair stage, whose stamp is stale against
flow/repair.tcl (its content for the partitions acts as before), did not
run again; the bank's ran through make.

Beside these runs, a clean run of commit 497fe52 (the seventh pass's last
commit) started at 18:56 UTC in a second checkout with an empty build
folder of its own: ``make -j2 THREADS=4 signoff``. Its state at the end of
this session is under "The clean run" below.

What changed
============

* **Round 1 routes nothing** (eco/round1.tcl). A threshold-voltage swap
  keeps the cell's footprint, pins and place, so every wire stays valid.
  The router's incremental mode now ends before the swaps: left running,
  it took the wires of each swapped cell's nets, which the old round then
  left unrouted until round 2 routed every net (the partitions), or routed
  again (the tracker's trial of the seventh pass: 461 nets, -2.4 ps).
* **Every level routes only its changed nets** (make/eco.mk,
  ECO_ROUTE_LEVEL := incremental). Routing every net again had taken back
  what the rounds won: the bank's round 2 read +6.2 ps before and +0.9 ps
  after, the tracker's +2.8 and -24.3 ps (runs/sixth_routed_pass.rst).
* **The router's DRT-1231 is read from its output**
  (flow/routed_incremental.tcl). The error that the round caught held only
  the message's ID, so the retry around the named pin never ran: the bank's
  round 2 stopped on u_data.buffer_data[442]'s SE pin (an untouched flop).
  The router's output is now kept with tee, and the pin's cell is found with
  the brackets' backslashes taken out. On the next run the retry routed the
  138 nets around that cell again with the 6 changed ones, and the round
  ended with 0 violations.
* **Extracted parasitics stay true through the round** (eco/common.tcl,
  eco/round2.tcl). A command of the resizer drops the parasitics of every
  net on a cell that it changes, and with no estimate set up those nets are
  timed with no wire. A scratch session on the tracker's 900 MHz database
  shows it: repair_timing resized four cells and took the worst setup slack
  at WC from -27.2 to +0.2 ps, and 32 drivers were then partly without
  parasitics; with estimate_parasitics -placement run before the SPEF was
  read the figures were the same. This is why round 2 read +2.8 ps before
  routing and -24.3 ps after in the sixth pass, and +1.1 and -27.2 ps in
  this pass's first tracker attempt (below): the gain was never there, and
  the sizing loop, which then saw no failing path, did nothing. Round 2 now
  reads the extracted file again after repair_design, and repair_timing
  does not size any more (its pin swaps also leave a net whose pins no
  longer match the file); our own loop sizes by swapMaster, which keeps the
  nets' parasitics.
* **Swaps keep hold** (eco/sizing.tcl). A cell with less than 10 ps of hold
  slack through it keeps its threshold voltage; the hold slacks of a pass
  are read before its first swap, and every arrival is computed afresh
  after each pass. Hold queries between swaps left the timer's incremental
  state wrong: a worst setup slack of -1,248 ps that no path had, -69.2 ps
  once the arrivals were computed again (a scratch session repeating the
  tracker's round 1). Round 1 now uses these swaps too.
* **The top's timing context on the tracker's inputs** (eco/common.tcl).
  The top's 900 MHz sign-off read the tracker's trace inputs 39 to 58 ps
  lower than the tracker's own timing of the same database (trace_record[362]
  -40.7 ps at the top, +16.5 ps in the tracker), and rsp3_class[1] 63 ps
  lower. The top's budgets count from a register clocked at 678.8 ps at
  SS (the reference of trace_record[362] in that run), while the top's
  trunk reaches the tracker's clk pin at 336.4 ps and the tracker's
  registers lie some 260 to 290 ps inside it (263.9 ps to the trace
  registers in the tracker's own timing at WC, 286.1 ps to its port
  registers in checks/figures.tcl), so they are clocked earlier than the
  budgets assume; the top's port and hold buffers add to that. Inside the tracker those inputs run
  through two hold delay cells (about 230 ps at SS) that the tracker's own
  hold at BC needs only in part (+45.6 ps of hold slack on trace_record[352]).
  The tracker's rounds therefore raise the budgets of trace_valid*,
  trace_record* and rsp*_class* by 65 ps while they pick setup moves, and
  set them back before any figure is reported or the database written.

The bank
========

=======  ========================================  =========  ==========  ========
run      round                                     WNS at WC  hold at BC  touched
=======  ========================================  =========  ==========  ========
eco-7    1: 60 swaps, nothing routed               +5.7 ps    +1.9 ps     60
eco-8    2: 3 hold cells; 144 nets routed (6       +6.4 ps    +3.3 ps     63
         changed, 138 around the DRT-1231 pin)                            (0.19%)
=======  ========================================  =========  ==========  ========

Round 2 took 1,511 s. Its sign-off (signoff-5 of cmc_bank_900, full, with
``--record``, after its pending row was taken out on the flow's figures)
gives **SIGNOFF PASS**: 29 checks pass, setup +5.9 ps at SS (req_tag[18]
into e2_tag[18], -3.2 ps in signoff-4), hold +7.0 ps at FF, 0.19% of the
cells touched, 37.2 mW.

Both bank rounds ran before the last change to eco/sizing.tcl (the hold
slacks read once a pass and the arrivals computed afresh). Round 2 made no
swap and no size change, so that change reaches none of its figures; for
round 1's 60 swaps it was not run again. Their stamps are stale against
this commit.

The tracker
===========

Two attempts ran on the tracker's repaired database (repair-6), both with
the top's context on its inputs and only the changed nets routed.

The first (eco-7 and eco-8) still let repair_timing size in round 2 and
swapped without the hold guard. Round 1 made 383 swaps (-24.8 ps at WC;
the seventh pass's 189 swaps without the context gave -22.7 ps). In round
2, repair_timing resized 25 cells and swapped the pins of 26 and read the
worst slack with the context at +0.2 ps from -59 ps, so the sizing loop
found no failing path; the swaps took the worst hold at BC to -24.2 ps, and
hold repair and delay cells brought it to -4.4 ps before routing. After
the 469 changed nets were routed the round read -27.2 ps at WC (hold +5.2
ps at BC), 620 cells touched in all. This attempt showed the dropped
parasitics (above) and was set aside; its finish and views were written
over by the second.

The second (eco-9 and eco-10) is this commit's rounds:

=======  =============================================  =========  ==========  =========
run      round                                          WNS at WC  hold at BC  touched
=======  =============================================  =========  ==========  =========
eco-9    1: 380 swaps (3 kept for hold), nothing        -24.8 ps   -2.2 ps     380
         routed
eco-10   2: 138 cells sized by the loop, 2 load         -10.0 ps   +5.0 ps     764
         splits and 1 repeater, swaps, 16 hold cells;
         1,739 changed nets routed (5,383 s)
eco-10   then 40 swaps on the routed database           -4.7 ps    +2.6 ps     803
                                                                               (1.79%)
=======  =============================================  =========  ==========  =========

With the context the worst slack was -45.6 ps when the sizing began and
-28.3 ps before hold repair (753 cells touched). Routing the changed nets
read the context's worst at -56.2 ps and the level's own at -10.0 ps; the
swaps that follow routing took them to -44.3 and -4.7 ps. The worst paths
are still the queue lanes into u_issue.g_mirror[3].u_mirror.park_row_*
(u_queue.g_slot[1].lane into park_row_way[3][0]), as in the seventh pass.

The top
=======

The top's rounds read the partitions' 900 MHz views of this pass: the
bank's of eco-8 and the tracker's of eco-10.

=======  ==============================================  =========  ==========  =========
run      round                                           WNS at WC  hold at BC  touched
=======  ==============================================  =========  ==========  =========
eco-2    1 on touchup-3: 10 swaps, none routed (86 s)    -14.9 ps   +1.1 ps     10
                                                                                (0.04%)
eco-3    2 on eco-2 (set aside): 3 cells sized, 17       -107.4 ps  -1.3 ps     157
         long-wire buffers and 109 hold cells by
         repair, 274 changed nets routed (2,257 s)
=======  ==============================================  =========  ==========  =========

With the tracker's new views, round 1 reads -14.9 ps at WC on one endpoint,
u_bank3/rsp_class[1] into u_tracker/rsp3_class[1], where the seventh pass's
round 1 read -28.5 ps on the trace inputs. The trace inputs now read +22 ps
at WC.

Round 2 sized the three repeaters of that path (two BUFx16f to BUFx12f,
which lightens the stage before each, and the BUFx5 to BUFx12f) and read
+0.7 ps before routing. But its repair_design, which times the scan nets
with scan_en free, found 17 wires longer than 150 um and put a BUFx2 on
each, whose new nets it timed with no wire; after routing, one of them
(wire17418, on the path from the lockup latch of bank 2's chain into
line_bus_high[190]'s scan input) took 291.8 ps and the round read -135.5 ps.
Its hold repair also added 109 delay cells (hold -1.3 ps at BC after
routing). The round was set aside, and the top's revision goes on from
round 1 alone (ECO_ROUNDS_cmc_top := 1). The next round 2 at the top wants
repair_design without the long-wire rule, which belongs to the base's
layout, and the three sizes above; it did not run.

The 900 MHz sign-offs
=====================

Each was run in full with ``--record`` on the databases above, after its
pending rows had been set to the flow's figures.

===================  ============================  ============================  ============================
figure               cmc_bank_900 (signoff-5)      cmc_tracker_900 (signoff-4)   cmc_top_900 (signoff-2)
===================  ============================  ============================  ============================
verdict              SIGNOFF PASS                  SIGNOFF OPEN (slack)          SIGNOFF FAIL (power, ir:
                                                                                 not judged; below), open:
                                                                                 slack, levels
setup at SS          +5.9 ps                       -4.7 ps, 24 of 14,070         -14.9 ps, 2 of 11,796
                                                   endpoints (47.1 ps in all)    endpoints (17.6 ps in all)
setup at TT / FF     +96.2 / +117.8 ps             +44.0 / +60.8 ps              +95.8 / +135.3 ps
hold at FF           +7.0 ps                       +7.0 ps                       +1.1 ps (+8.8 ps at TT)
cells touched        63 (0.19%)                    803 (1.79%)                   10 (0.04%)
===================  ============================  ============================  ============================

The tracker's first run of this pass (signoff-3 of cmc_tracker_900) said
SIGNOFF FAIL with the same figures: its pending row's name,
``cmc_tracker_900:slack:setup/*``, is one character longer than the
file's name column and ran into its text, so the command read a row named
``setup/*setup`` that matched no failure, and the failure no row. The row
now has a space after its name, and signoff-4 gives SIGNOFF OPEN.

The top's run (signoff-2 of cmc_top_900) says SIGNOFF FAIL: its power and
ir checks stopped with "there is no file
build/signoff/cmc_tracker_900/report.json", since the tracker's second run
(signoff-4), which empties that folder first, was going beside it; the
seventh pass had already found that a partition's run must not go while
the top's reads it, and this pass did it anyway. Every other check gives
the verdict that its pending rows allow (slack and levels open, 26 pass).
The two checks were then run alone on the same database (signoff-3 of
cmc_top_900: ``signoff run
signoff/cmc_top_900.toml --only power,ir``, out of the build folder, once
the tracker's report was written): both pass, 171.2 mW on the workload
(each bank counted with 37.2 mW and the tracker with 15.34 mW of their own
runs) and a static drop of 1.19% (8.36 mV). A full run of the top that
gives one verdict with them did not run again in this session;
runs/signoff.csv holds the full run's figures, without its power.

The top's worst path is the wire from u_bank3/rsp_class[1] across the die
into u_tracker/rsp3_class[1], with seven repeaters, one of them a BUFx2
(wire16237, 64.8 ps at WC); the set-aside round 2 sized three others of
them. The trace inputs that failed in signoff-1 of cmc_top_900 (-40.7 ps)
now pass.

The finish stage's pictures of the tracker's and the top's 900 MHz
databases (flow/picture.py) are runs/cmc_tracker_900_final.png and
runs/cmc_top_900_final.png.

The project's own checks on the 900 MHz revision
================================================

``make check-own-900`` on the final databases above:

===================  ========================================================
check                result
===================  ========================================================
check-flat           fails: setup -77.9 ps at WC (u_bank3/rsp_class[1] into
                     u_tracker/trig_stop; u_bank2 -53.0 ps), slew on the same
                     3 pins inside the tracker (up to 396.5 ps); hold passes
                     (+0.86 ps at BC)
check-xsim-*         pass at every level
check-scan-*         pass at every level
check-figures-*      the top passes; the bank fails its SRAM clocks (macros
                     2 and 3 at +66.5 and -95.5 ps from the registers' mean
                     at WC), the tracker its utilization (54.1%), as in the
                     base
===================  ========================================================

The cell-touch check (``make check-eco-touch-LEVEL``) passes: the bank 63
of 32,916 (0.19%), the tracker 803 of 44,948 (1.79%), the top 10 of 25,382 (0.04%).

The clean run
=============

``make -j2 THREADS=4 signoff`` of commit 497fe52 started at 18:56 UTC in a
second checkout whose build folder was empty. Make ran the bank's and the
tracker's stages side by side and the top's layout on their clock-tree
views. By the end of this session (times are when each stage's log was
last written):

===========  ====================================  ========  ================================
level        stages written                        at        compared with this build folder
===========  ====================================  ========  ================================
cmc_bank     synthesis to route                    20:03     every database the same, byte
                                                             for byte
cmc_bank     repair, finish, abstract              21:42     the same, byte for byte (6_final
                                                             odb and gds)
cmc_bank     sign-off (signoff/cmc_bank.toml)      23:13     SIGNOFF PASS, setup +21.5 ps at
                                                             SS, hold +4.6 ps at FF: the
                                                             figures of signoff-11
cmc_tracker  synthesis to route                    21:11     synthesis, floorplan and power
                                                             grid the same; placement and
                                                             later differ in 405 of 23 MB
                                                             (placement) and 534 of 72 MB
                                                             (route) bytes, with every line of
                                                             their logs the same but times
cmc_tracker  repair, finish, abstract              23:40     repair's figures the same (+9.3
             (begun again, below)                            / -2.2 ps extracted, 305
                                                             endpoints under 38 ps); the GDS
                                                             the same byte for byte, the
                                                             final database 555 of 85 MB
                                                             bytes apart, its log the same
                                                             but for the run's folder
cmc_top      synthesis to route                    22:30     synthesis, global route and
                                                             route the same, byte for byte
===========  ====================================  ========  ================================

The tracker's repair stage was ended by the kernel at 21:55, out of
memory: it stood at 16.5 GB beside the clean run's own top route (12.4 GB),
this build folder's top round 2 (10.5 GB) and the tracker's 900 MHz
sign-off (about 9 GB over its processes), on a machine of 47 GB (the
kernel's log). Make then stopped after the top's
route, and the run was started again with the same command; it rebuilt
nothing that was written and began the tracker's repair anew, and its
processes were made the first for the kernel to end should memory run out
again. At the end of the session the tracker's sign-off and the top's repair
were running; the top's touch-up and finish, the top's sign-off, the 900
MHz revision and the own checks had not run. Between commit 497fe52 and this
record's commit, the stages written so far have the same inputs (the
changes are in eco/, make/eco.mk, flow/routed_incremental.tcl, which only
the top's touch-up and the 900 MHz rounds read, signoff/pending and the
records), so the run can go on in the next session with that checkout
brought to this record's commit.

Not run, and open
=================

* No clean ``make signoff`` has ended: the clean run of 497fe52 stands as
  above, and release 1.0 is not marked.
* The stamps of the 900 MHz rounds in this build folder are stale against
  this commit: eco/common.tcl's comment on the top's context was corrected
  after the runs (it had given the tracker's clock as about 43 ps early, a
  figure that the runs do not bear out), and the bank's rounds ran before
  the last change to eco/sizing.tcl (hold slacks read once a pass, the
  arrivals computed afresh after each). Its round 2 made no swap and no
  size change; whether its round 1 makes the same 60 swaps with that change
  was not run.
  The tracker's base repair stage is stale against flow/repair.tcl as in the
  seventh pass. The clean run rebuilds all of them.
* Round 2 on the top with the three sizes on the bank-3-to-tracker wire and
  without the long-wire rule did not run; it is the next attempt at the
  top's -14.9 ps.
* The tracker's miss (-4.7 ps) is on paths of some 45 cells in SLVT, where
  the budget's sizing and swaps ran out. Its hold delay cells on the trace
  inputs keep their size: the sizing loop gives a cell only other drives of
  the same function, and HB1 to HB4 count as four functions, so a smaller
  delay cell where hold allows it was not tried.
* Flat timing stays open at both revisions (-56.1 ps at 870 MHz, -77.9 ps at
  900 MHz), on the bank-3-to-tracker path whose slow input edge the views
  do not carry.
* The plan figures stay open (the bank's SRAM clocks, the tracker's
  utilization, 54.1% on the 900 MHz database).
