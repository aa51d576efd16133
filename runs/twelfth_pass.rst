=======================================================================
Twelfth pass: the bank's clock tree without macro obstructions
=======================================================================

The eleventh pass laid out the repaired RTL (commit 38a0c08), and its bank
repair did not converge (repair-9, 272 routing violations). This pass found
the cause in the bank's clock tree, changed one option of the tree builder
for the bank (commit 53be77e), and laid out the levels again. The machine's
build folders were empty at the start of the session, so every stage ran
again from synthesis. Every flow run is at four threads.

The bank's clock tree
=====================

Cause
-----

The tree builder treats the placed macros as obstructions: a branch point
that falls on a macro moves to a free site beside it. In the bank, beat
macros 1 and 2 stand back to back with their halos touching, 37.4 um wide and
84 um tall in the middle of the die, and every branch point that fell on
them went to the lower left corner of macro 1. On the eleventh pass's placed
bank (the placement repeats at four threads), four level-5 buffers of the
register tree sat at (37 to 39, 64 to 72) um and drove leaves in the east
channel and the north strip, 50 to 90 um away. Those leaves came last,
among them the e5_line registers in the strip, which take e4_line through
one inverter. The e4_line registers sit beside them on a gated tree of
their own, whose root the builder delays to match the rest, so they arrived
on time: each of the 512 hops had the e5_line register's clock after its
e4_line register's, and the repair's hold buffers for them filled the strip.

Trials
------

Each trial ran the flow's clock tree stage (flow/cts.tcl) on a copy of the
placed database in a scratch folder, stopped after the clock gate rule,
with the tree's buffers legalized (``detailed_placement -max_displacement
{1500 300}``) before the database was written; runs/scripts/clock_arrivals.tcl
listed the arrivals on the stage's estimate (clock wires at M5), and
runs/scripts/clock_arrivals.py summed them up. Register arrivals at SS,
and the skew from each e4_line register to the e5_line register of its bit
(positive: e5_line later):

=====================================  ==========  =========  ========  ===============  ===============
tree                                   mean (SS)   deviation  latest    e4 to e5 at FF   e4 to e5 at SS
=====================================  ==========  =========  ========  ===============  ===============
the flow's (macros as obstructions)    372.2 ps    17.6 ps    420.9 ps  up to +35.2 ps   up to +41.4 ps
strip registers on a buffer of their   399.8 ps    20.0 ps    468.1 ps  up to +45.1 ps   up to +57.4 ps
own before the tree (not legalized)
no obstructions                        322.2 ps    13.2 ps    379.5 ps  up to +3.0 ps    up to -4.9 ps
=====================================  ==========  =========  ========  ===============  ===============

The second trial hung the ungated registers north of the beat macros (465)
on a buffer of their own before the tree was built, so that the builder
would treat it as it treats a clock gate; it delayed the rest of the tree
to match and left the channels late, and was not kept. Without obstructions
the builder puts its branch points on the macros, legalization moves them
to the nearest free rows, and the tree's wires cross the macros on M5 (the
beat macros block M1 to M4 only). The latest registers are then the line
data registers behind their own gate (+15 ps on average).

Change
------

flow/cts.tcl passes ``-no_obstruction_aware`` to the tree builder for the
bank, and legalizes the tree's buffers right after it, before the
arrivals that the scan order, the clock gate rule and the SRAM clocks read.
The tracker's command is unchanged; its clock tree stage was not run again
in this pass's build.

Result at the bank's clock tree and global routing stages (run of this
pass; figures after each stage's repair):

==============================  ======================  ======================
figure                          this pass               eleventh pass
==============================  ======================  ======================
cts: setup / hold               +43.4 / +5.4 ps         +41.8 / -6.5 ps
cts: before repair              +25.1 / -55.6 ps
cts: cells                      31,685                  32,453
cts: hold buffers               1,290
cts: mean register arrival      322.2 ps at SS
grt: setup / hold               +7.7 / -14.0 ps         -73.0 / -68.5 ps
grt: cells                      31,704                  32,480
==============================  ======================  ======================

The levels laid out again
=========================

``make`` at four threads in this checkout, from synthesis, level by level
(the bank's chain from the clock tree stage on after the change above).
The tracker's and the bank's placements, and the tracker's stages through
routing, gave the eleventh pass's figures again: its command did not
change, and the stages repeat at a fixed thread count. The top was laid
out on the bank's new layout views.

=============  ==========  ========================================  ==============================
level          stage       this pass                                 eleventh pass
=============  ==========  ========================================  ==============================
cmc_bank       place       +50.4 ps, no overflow, 46.9%              the same
cmc_bank       cts         +43.4 / +5.4 ps, 31,685 cells             +41.8 / -6.5 ps, 32,453 cells
cmc_bank       grt         +7.7 / -14.0 ps after repair              -73.0 / -68.5 ps
cmc_bank       route       0 violations (2,606 s)                    0 violations (2,436 s)
cmc_bank       repair      0 violations, +46.9 / +5.8 ps extracted,  272 violations, +39.7 / -2.5 ps
                           528 cells added                           1,775 cells added
cmc_bank       finish      50.7% (32,232 cells)                      not run
cmc_tracker    place       +1.6 ps, overflow 26 on 15 edges          the same
cmc_tracker    cts         +11.4 / -1.8 ps                           the same
cmc_tracker    grt         +6.0 / -16.3 ps, overflow 70              the same
cmc_tracker    route       0 violations (6,727 s)                    0 violations (5,777 s)
cmc_tracker    repair      0 violations, +12.5 / +1.2 ps, 850 cells  the same (repair-7)
                           added, 388 swaps (repair-8, 7,293 s)
cmc_tracker    finish      53.9% (44,840 cells); checks/figures.tcl  the same (finish-6)
                           passes, utilization 53.8%
cmc_top        place       +41.7 ps, estimate overflows 278 edges    +41.9 ps, 1,112 edges
cmc_top        cts         +6.2 / +3.2 ps, 3,760 hold buffers        +20.9 / -3.5 ps
cmc_top        grt         -58.2 / -65.5 ps after repair, no         -29.3 / -33.2 ps
                           overflow
=============  ==========  ========================================  ==============================

The bank's repair
-----------------

==========================================  ======================  ======================
figure (flow/repair.tcl)                    this pass (repair-10)   eleventh pass (repair-9)
==========================================  ======================  ======================
before repair (extracted)                   -39.0 / -14.0 ps        -81.5 / -53.1 ps
clock nets mended                           0                       1
estimated after repair                      +41.6 / +10.0 ps
cells added (hold buffers)                  528 (455)               1,775 (1,698)
detailed routing of every net               0 violations            272 after 24 iterations
after routing (extracted)                   +21.3 / +5.8 ps
after swaps (extracted)                     +46.9 / +5.8 ps         +39.7 / -2.5 ps
endpoints under 38 ps of setup slack        0
run time                                    2,993 s                 15,744 s
==========================================  ======================  ======================

The bank after its finish stage (runs/cmc_bank_final_twelfth.png, the
finish stage's picture):

.. image:: cmc_bank_final_twelfth.png

Sign-off of the bank
====================

``make signoff-run-cmc_bank RECORD=1`` (``signoff run signoff/cmc_bank.toml
-j 4 --record``, 05:57 to 07:15 UTC) gives SIGNOFF PASS, 28 checks passed;
its ``--record`` renewed the bank's rows of runs/signoff.csv:

==================  ==============================  ==============================
figure              this pass (signoff-13)          tenth pass (signoff-12)
==================  ==============================  ==============================
setup at SS         +48.0 ps                        +21.5 ps
hold at FF          +5.8 ps                         +4.6 ps
port skew at SS     21.2 ps (57.45 allowed)         42.8 ps
clock slew at TT    27.6 ps                         
static drop         0.62% (VDD), 0.58% (VSS)        
power (workload)    36.2 mW                         36.5 mW
mutants             93.3%, 95.0% in control         
die                 18,440.6 um2                    18,320.6 um2
==================  ==============================  ==============================

The project's own checks on the bank's final database (``make
check-figures-cmc_bank check-scan-in-cmc_bank check-congestion-cmc_bank
check-xsim-cmc_bank check-scan-cmc_bank``, THREADS=2): the four-state reset,
the scan shift of all four chains, the scan inputs in functional mode and
the pin congestion pass; the figures fail on utilization alone, 50.5%
(4,592 um2 of cells over 9,089 um2) against 54% within 2 points. The
floorplan sizes the bank from the synthesized cell area times a growth of
1.31 (cell_growth in flow/common.tcl), and with the tree built without
obstructions the bank grew 1.22 times. The SRAM clocks, which failed on the
tenth pass's bank (+66.7 and -96.5 ps from the registers' mean at WC), now
lie at +13.2, +17.3, -31.2, +13.0 and -7.3 ps (beat macros 0 to 3, tag
macro) at WC, inside the 57.5 ps window.

The bank at 900 MHz
===================

``make abstract-900-cmc_bank``: round 1 found nothing to do (WNS +11.2 ps
at WC, hold +5.8 ps at BC, ports timed with an offset of 1.5 ps from the
sign-off's reference register), and round 2 neither; no cell was touched,
so the revision's database is the base's. ``make signoff-run-cmc_bank_900
RECORD=1`` (signoff-9 of cmc_bank_900, 06:09 UTC on) failed the bench on
one run:

::

  FAIL  bench        12 of 13 items passed, 3662 s
        fail run/test=enable,seed=7: BENCH FAIL read of 0x004: ERROR response, after:
        bench: fill 0 cycles ahead of the first load after check_en checked at 13447.9 ns

Both failing reads are the read of CTRL that follows a core reset in
the enable run (after the fill-first case at a lead of 0 and after the lone
eviction case). The bench waited for trace_ready and line_ready and then
read. The slave's hclk copy of rst_n passes a two-flop synchronizer and one
more flop, so it is released at the third or fourth hclk edge after rst_n
rises, while ready rises on the fourth core_clk edge at the soonest; until
the copy is released the slave answers ERROR, as the specification says.
At the 1.111 ns period the random reset phases of seed 7 put both reads
in that window; at 1.149 ns they did not (signoff-13 passed the same run).
This diagnosis comes from the RTL and the bench; no waveform of the failing
run was taken. The specification gave a lower bound for the copy's release
and no upper one, so neither the bench nor software had a rule.

The fix is to the documents and the bench, not the RTL: the specification
(Reset implementation), the interface (AHB-Lite) and the integration notes
(Resets and checking, Software bring-up) now state that a register transfer
taken before the fourth hclk edge after rst_n rises may get ERROR, and the
bench waits four hclk edges after ready before it reads a register. The
first version of the bench change (commit 8b15ca7) put that wait inside the
bench's wait for ready, which the scan_mode reset case also uses to count
the edges from rst_n to ready: ``make sim`` then failed the resets run
("scan_mode: ready rose 16 edges after rst_n, as late as through the
synchronizers"), the other nine passed. The wait is now a task of its own,
called after the wait for ready at the power-on reset, the core resets and
the scan_mode reset cases. A second run of signoff-9's configuration had
started on commit 8b15ca7 and was stopped when this showed.

``make sim`` on commit 122874f passes 10 of 10 runs at 1.149 ns and at
1.111 ns (``TB_PERIOD_NS=1.111``), the enable run with seed 7 included.
The same ``make sim TB_PERIOD_NS=1.111`` in a clone at commit 53be77e (the
bench before the change) fails the enable run with the sign-off's two
errors ("read of 0x004: ERROR response") and passes the other nine.
A third run of the configuration (``make signoff-run-cmc_bank_900
THREADS=8 RECORD=1``, signoff-11 of cmc_bank_900, 07:47 to 08:25 UTC on
that commit) gives SIGNOFF PASS, 29 checks passed, the bench's 13 runs
among them; its ``--record`` renewed the revision's rows of
runs/signoff.csv, and the cell-touch check passes (0 of 32,237):

==================  ==============================  ==============================
figure              this pass (signoff-11)          tenth pass (signoff-8)
==================  ==============================  ==============================
setup at SS         +11.2 ps                        +5.9 ps
hold at FF          +5.8 ps                         +7.0 ps
power (workload)    37.0 mW
static drop         0.64% (VDD), 0.60% (VSS)
mutants             93.3%, 95.0% in control
cells touched       0 (0.00%)                       63 (0.19%)
==================  ==============================  ==============================

What did not run
================

- The tracker's 870 MHz sign-off did not run again: its stages through the
  repair gave the eleventh pass's figures (repair-8 equals repair-7), and
  signoff-9 of cmc_tracker (eleventh pass, SIGNOFF PASS) ran on that
  database with the bench before commit 8b15ca7. Its 900 MHz rounds did not
  run in this pass.
- The bank's 870 MHz sign-off (signoff-13) ran with the bench before commit
  8b15ca7; the bench change moves the first register read after a core
  reset by four hclk cycles, and the sign-off was not run again.
- The top's repair, touch-up and finish, its sign-offs at both revisions,
  flat timing (checks/flat.tcl), the top's own checks and the hand-off views
  did not run: the top's repair reads both partitions' final views, and the
  tracker's were written too late in the session.
- The bank's floorplan was not resized for the growth it now has; its
  utilization misses (above).
- ``bash .ci/run`` did not run in this session.
