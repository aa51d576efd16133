===============================================================================
Fourteenth pass: heavy partition inputs at the top, and the top's 900 MHz round
===============================================================================

The build folder of the thirteenth pass was still on the machine, so this
pass went on from it. It mended the two misses that the thirteenth pass
left at the top: flat timing into the tracker, and the slew that the top's
900 MHz round 2 broke. Every flow run is at four threads. Each stage that
make found up to date had the content of its inputs unchanged.

The bank's 870 MHz sign-off with the mended bench
=================================================

``make signoff-run-cmc_bank RECORD=1 THREADS=4`` (``signoff run
signoff/cmc_bank.toml -j 4 --record``, commit a6204bc, 16:11 to 17:21 UTC)
gives SIGNOFF PASS, 28 checks passed, on finish-9 with the bench of commit
122874f (signoff-14 of cmc_bank):

==================  ==============================  ==============================
figure              this pass (signoff-14)          twelfth pass (signoff-13)
==================  ==============================  ==============================
setup at SS         +48.0 ps                        +48.0 ps
hold at FF          +5.8 ps                         +5.8 ps
port skew at SS     21.2 ps (57.45 allowed)         21.2 ps
static drop         0.62% (VDD), 0.58% (VSS)        0.62%
power (workload)    36.3 mW                         36.2 mW
mutants             93.3%, 95% in control
==================  ==============================  ==============================

Its ``--record`` renewed the bank's rows of runs/signoff.csv; only the
bench's mixed window (9,277.6 to 13,417.6 ns, was 9,262.6 to 13,422.2) and
the power moved. The surviving mutants are the ones that the verification
notes list (bank 2, 14 and 97).

Flat timing into the tracker
============================

In the thirteenth pass flat timing (checks/flat.tcl) missed setup by
13.95 ps at WC, from u_bank3/rsp_addr[18] into the tracker, where the top's
wire reached the tracker's pin rsp3_addr[18] with 358.8 ps of slew and the
hold delay cell behind the pin saw 501.3 ps. Six pins inside the tracker
were over their slew limit.

A first touch-up (touchup-5) treated every net with more than 200 ps at a
partition input pin as a slow net: a 16-drive driver and its long guides
moved to M6 and M7 before it is routed again. 43 pins read more than 200 ps
before it, and it moved the guides of 44 nets and routed 59 nets with no
violation (+28.9 / +3.1 ps, the figures of touchup-4). It did not help:
rsp3_addr[18] still read 358.6 ps, and flat timing on its finish
(finish-12), run by hand with the script of ``make check-flat``, read
-13.87 ps and 5 pins over the limit. The wire runs through the crowded
south strip below the tracker's pins, and the router kept its middle part
on M2 to M4.

The cause lies behind the pin. The tracker's own timing (its 6_final with
its SPEF) shows the net from rsp3_addr[18] to the hold delay cell 12 um away
with 29.1 fF of wire; the tracker's view gives the pin 29.8 fF; and the
tracker's constraints time every input as driven by a BUFx4 at the pin
(set_driving_cell), under which the delay cell sees 214 ps. At the top a
long wire stands between the driver and that load. The five flat slew pins
all sat behind tracker inputs of 26 to 30 fF (rsp3_addr[18], [20], [27],
[7] and rsp2_stamp[14]), whose top pins read 189 to 359 ps. 25 of the
tracker's inputs carry more than 10 fF in its view and 16 more than 15 fF;
no bank input carries more than 15 fF.

The touch-up (flow/touchup.tcl, commit 79d6c49) now puts a BUFx16f 1 um out
from the partition's edge ahead of each input pin whose view gives it more
than 15 fF, and reports each partition input pin's slew before and after.
The partition-pin promotion of touchup-5 was taken out. touchup-6:

===========================================  ======================  ======================
figure                                       touchup-4 (thirteenth)  touchup-6
===========================================  ======================  ======================
setup / hold (extracted)                     +28.9 / +3.1 ps         +29.6 / +2.8 ps
clock buffers ahead of partition clk pins    1 (tracker)             1 (tracker)
buffers ahead of partition input pins                                16 (tracker)
drivers resized to 16 drive (slow nets)      5                       5
hold delay cells                             4                       4
nets routed again                            37                      66
detailed route violations                    0                       0
endpoints under 38 ps of setup slack         2                       2
partition input pins over 200 ps, after      28 (touchup-5)          31, worst
                                                                     u_bank3/line_data[501]
                                                                     at 271.2 ps
run time                                     3,213 s                 1,977 s
===========================================  ======================  ======================

finish-13 wrote the top's GDS (25,722 cells, utilization 12.7%):

.. image:: cmc_top_final_fourteenth.png

Flat timing on finish-13 with the partitions' final netlists, by hand with
the script of ``make check-flat`` before the sign-offs started:

==============================  ============================  ============================
figure (checks/flat.tcl)        thirteenth pass               finish-13
==============================  ============================  ============================
setup at WC                     -13.95 ps, 2 endpoints        +2.61 ps (trace_valid[1]
                                                              into u_tracker/u_queue)
pins over their slew limit      6 at WC, up to 501.3 ps       0
hold at BC                      +2.27 ps                      +2.27 ps
==============================  ============================  ============================

The top at 900 MHz
==================

The top's revision is now round 1 alone (make/eco.mk, commit 79d6c49).
Round 2 found no setup to mend in the thirteenth pass, and its
repair_design broke the slew of two repeater inputs. Round 1 (eco-11,
82 s) on touchup-6 read -5.0 ps at WC before it and +1.0 ps after one
threshold-voltage swap, hold +2.8 ps at BC, ports timed with an offset of
5.8 ps; it aims at 5 ps and reached 1.0. The worst path is
u_bank3/rsp_class[0] into the tracker's rsp3_class[0], through one of the
new pin buffers (46.4 ps) and a BUFx2 among the top's repeaters
(wire16096, 54.8 ps), which a round of swaps cannot resize. finish-900 of
the top: 25,722 cells. The row cmc_top_900:electrical:slew/* left
signoff/pending before its sign-off began.

Flat timing on the 900 MHz revision's final netlists, by hand as above:
setup -33.37 ps at WC on u_bank3/rsp_class[0] into u_tracker/trig_stop (was
-52.17 ps), no pin over its slew limit (was 8), hold +2.27 ps at BC. The
path reaches the tracker's pin at 1,288.0 ps in flat timing and at
1,290.6 ps in the top's round, so the top's wires agree. The tracker's
view requires the data at the pin by 1,291.7 ps; in flat timing the path
inside the tracker takes 441.0 ps to trig_stop, with the 5% derates that
write_timing_model leaves out, and requires it by 1,254.7 ps. Closing it at
the top takes sizing on the paths into the tracker with a margin for those
derates, which a round of swaps cannot give, and did not run.

The project's own checks
========================

``make check-own THREADS=2`` on the base's final databases (finish-13 of
the top) and ``make check-own-900 THREADS=2`` on the revision's. The
four-state reset, the scan shift of every chain, the scan inputs in
functional mode and the pin congestion pass at every level. The figures
pass at the tracker and the top (SLVT 1.9% at the top, the tracker's port
registers +51.7 ps from the top's at WC, window 57.5 ps) and fail at the
bank on utilization alone (50.5% against 54% within 2 points), as in the
twelfth and thirteenth passes.

==============================  ============================  ============================
figure (checks/flat.tcl)        870 MHz                       900 MHz
==============================  ============================  ============================
setup at WC                     +2.61 ps (trace_valid[1]      -33.37 ps, 1 endpoint
                                into u_tracker/u_queue)       (u_bank3/rsp_class[0] into
                                                              u_tracker/trig_stop)
pins over their slew limit      0                             0
hold at BC                      +2.27 ps                      +2.27 ps
==============================  ============================  ============================

Sign-off of the top
===================

``signoff run signoff/cmc_top.toml -j 8 --record`` (the command of ``make
signoff-run-cmc_top RECORD=1`` without its prerequisites, which would run
the partitions' sign-offs again; 18:04 to 18:53 UTC, commit 79d6c49) gives
SIGNOFF PASS, 29 checks passed, on finish-13 (signoff-11 of cmc_top):

==================  ==============================  ==============================
figure              this pass (signoff-11)          thirteenth pass (signoff-10)
==================  ==============================  ==============================
setup at SS         +23.9 ps (trace_valid[1] into   +23.4 ps
                    the tracker)
hold at FF          +2.8 ps                         +3.1 ps
port skew at SS     30.9 ps (57.45 allowed)         31.0 ps
clock slew at TT    27.4 ps                         27.4 ps
static drop         1.17% (VDD), 1.16% (VSS)        1.19%
power (workload)    167.1 mW                        169.9 mW
mutants             86.7%, 85% in control           86.7%, 85% in control
==================  ==============================  ==============================

Its levels check read signoff-14 of cmc_bank and signoff-10 of
cmc_tracker. Its ``--record`` renewed the top's rows of runs/signoff.csv.

Hand-off
========

``make handoff THREADS=2 -j 3`` (18:53 to 19:04 UTC) wrote the views of both
revisions from the final databases above into build/handoff/870 and
build/handoff/900. Each of the 12 hand-off SDCs (three levels, two modes,
two revisions) passed its check against the level's own constraints.

Sign-off of the top at 900 MHz
==============================

With the row cmc_top_900:electrical:slew/* out of signoff/pending,
``signoff run signoff/cmc_top_900.toml -j 4 --record`` ran from 18:08 to
19:31 UTC (commit 79d6c49) beside the top's 870 MHz run. It gives SIGNOFF
PASS, 30 checks passed, on eco-11 (signoff-6 of cmc_top_900): setup +1.0 ps
at SS (u_bank3/rsp_class[0] into the tracker's rsp3_class[0]), hold +2.8 ps
at FF, static drop 1.19% (VDD) and 1.18% (VSS), 170.5 mW on the workload,
and 1 cell touched (0.0039%; the project's cell-touch count, ``make
check-eco-touch-cmc_top``, gives 1 of 25,727). The electrical check passes
at every corner and mode. Its levels check read signoff-11 of cmc_bank_900
and signoff-7 of cmc_tracker_900.

With this run each of the six configurations has a SIGNOFF PASS of its own
(build/signoff/NAME.status reads "0 PASS" for every one).

A what-if in flat timing of the 900 MHz revision, with the script of
``make check-flat`` and two cells of the failing path replaced in the
session (wire16096 and place6248 to BUFx16f; parasitics unchanged), read
-17.07 ps: sizing alone on that path, which runs from bank 3 at the east
end to the tracker at the west end, does not close it.

What did not run
================

- No release run of ``make signoff``. Each sign-off above ran on its own
  with ``--record``; the top's two ran the command without make's
  prerequisites, which would have run the partitions' sign-offs again.
- The fix of flat timing at 900 MHz (sizing on the paths into the tracker
  with a margin for the derates that the views leave out, or views that
  carry them), and the bank's floorplan for its utilization.

``bash .ci/run``, with an empty HOME and THREADS=4, passed (exit status 0)
in a fresh clone of commit 489c13e in 27 minutes (19:37 to 20:04 UTC).
