========================================================================
Thirteenth pass: the top's repair, and the partitions' clocks at the top
========================================================================

The build folder of the twelfth pass was still on the machine, so this pass
went on from it: the top's repair, touch-up and finish on the partitions'
final views, the tracker's 900 MHz rounds, and the sign-offs that had not
run with the mended bench. Every flow run is at four threads. Each stage
that make found up to date had the content of its inputs unchanged.

The tracker's 870 MHz sign-off
==============================

``make signoff-run-cmc_tracker RECORD=1`` (``signoff run
signoff/cmc_tracker.toml -j 4 --record``, commit 3aca6e0, 09:13 to 10:32
UTC) gives SIGNOFF PASS, 28 checks passed, on finish-7 with the bench of
commit 122874f:

==================  ==============================  ==============================
figure              this pass (signoff-10)          eleventh pass (signoff-9)
==================  ==============================  ==============================
setup at SS         +8.2 ps                         +8.2 ps
hold                +4.5 ps                         +4.5 ps
port skew at SS     40.4 ps (57.45 allowed)         40.4 ps
static drop         0.38% (VDD), 0.36% (VSS)        0.38%
power (workload)    15.0 mW                         15.0 mW
mutants             90%, 85% in control
==================  ==============================  ==============================

Its ``--record`` renewed the tracker's rows of runs/signoff.csv. Only the
bench's mixed window (9,277.6 to 13,417.6 ns, was 9,262.6 to 13,422.2) and
the power (14.978 mW, was 14.965) moved.

The top's repair and touch-up
=============================

The repair stage (repair-8, 5,022 s) read the routed top (route-11) with the
partitions' final views: -0.3 ps of setup and -52.9 ps of hold before it,
then 1,554 buffers for slew and long wires and 1,410 hold buffers, every
net routed again with no violation, and -44.1 / +3.6 ps after routing. Its
swaps on the routed database left -6.4 / +3.6 ps, on the trace inputs into
the tracker:

::

  Startpoint: trace_valid[1] (input port clocked by core_clk)
  Endpoint: u_tracker (rising edge-triggered flip-flop clocked by core_clk)
   682.4  682.4   clock network delay (propagated)
   746.8 1429.3 ^ input external delay
    16.5 1448.6 ^ input7594/Y (BUFx6f_ASAP7_75t_SL)
   331.0 1480.0   clock network delay (propagated)
   -35.0 1445.0   clock uncertainty
    -2.1 1442.9   library setup time
          -6.4   slack (VIOLATED)

The path holds one input buffer, so the miss lies in the clocks. The top's
trunk (flow/cts_trunk.tcl) balances each partition's tap on the insertion
delay of the partition's layout view, which is written at its clock tree
stage on estimated wires. The final views give less:

==========  ======================================  ======================================
partition   layout view, clock tree paths at WC     final view, clock tree paths at WC
==========  ======================================  ======================================
tracker     256.7 to 329.6 ps (middle 293.2)        226.9 to 295.3 ps (middle 261.1)
bank        266.8 to 366.7 ps (middle 316.7)        203.5 to 287.1 ps (middle 245.3)
==========  ======================================  ======================================

So the partitions' registers are clocked before the top's, and the trace
inputs, whose budget counts from a register of the top, come late at the
tracker. The banks' inputs kept 88 ps and more of setup. On repair-8 the
tracker's inputs kept 29.8 ps of hold at BC, and its outputs 155.7 ps of
setup at WC, so the tracker's clock could come later.

The touch-up stage (flow/touchup.tcl, commit 0bb1489) now puts a BUFx4
ahead of the clk pin of any partition whose inputs miss setup by more than
5 ps. It adds one at a time, at most three, as long as the partition's
outputs keep 40 ps of setup and its inputs 15 ps of hold at BC. The rest of
the stage then sees the later clock. On repair-8 (from the stage's log):

::

  partition clock u_bank3: setup into 88.4 ps, hold into 97.7 ps at BC, setup out of it 14.8 ps
  partition clock u_tracker: setup into -6.4 ps, hold into 29.8 ps at BC, setup out of it 155.7 ps
  partition clock u_tracker: setup into 27.1 ps, hold into 10.2 ps at BC, setup out of it 118.5 ps
  partition clock buffers: 1

===========================================  ======================  ======================
figure                                       repair-8                touchup-4
===========================================  ======================  ======================
setup / hold (extracted)                     -6.4 / +3.6 ps          +28.9 / +3.1 ps
clock buffers ahead of partition clk pins                            1 (tracker)
drivers resized to 16 drive (slow nets)                              5
hold delay cells                                                     4
nets routed again                            27,588 (every net)      37 (the changed ones)
detailed route violations                    0                       0
endpoints under 38 ps of setup slack         63                      2
partition inputs over 320 ps of slew                                 1 (u_tracker/rsp3_addr[18], 358.8 ps)
run time                                     5,022 s                 3,213 s
===========================================  ======================  ======================

A first touch-up run without the clock step was stopped during its routing
once the cause was found. The second stopped before any edit was routed,
since the database held no net under the name given to insert_buffer; the
stage now takes the new net from the clk pin. finish-11 wrote the top's GDS (25,706 cells,
utilization 12.7%):

.. image:: cmc_top_final_thirteenth.png

The tracker at 900 MHz
======================

``make abstract-900-cmc_tracker``. Rounds 1 and 2 gave the eleventh pass's
figures again (eco-17 and eco-18: -16.3 and -0.6 ps at WC). In the tenth
pass round 3 sized the tracker's worst paths to +0.1 ps before routing, and
routing its changed nets took 4.7 ps back (signoff-6 of cmc_tracker_900
read -4.2 ps). Round 3 (eco/round3.tcl, commit 709f0b3) now sizes and swaps
with 6 ps of setup uncertainty over the SDC's and takes the margin off
before it routes:

::

  round 3 before: WC {-0.7 -0.7 9.2} BC {58.8 0.0 5.2}, budget 1059 cells
  setup before routing, with the margin of 6.0 ps: WC {0.1 0.0 9.2} BC {52.8 0.0 5.2}
  setup before routing: WC {6.1 0.0 9.2} BC {58.8 0.0 5.2}, cells touched in all rounds 435
  with the context: WC {-3.6 -5.9 9.2} BC {58.8 0.0 5.2}
  after WC: WNS 8.2 ps, TNS 0.0 ps, worst hold 9.2 ps
  cells touched in this round 154, in all rounds 435 of 44841 (0.97%)

Routing the 750 changed nets this time gained 2.1 ps. The tracker's slack
row left signoff/pending before its 900 MHz sign-off began.

The top at 900 MHz
==================

``make finish-900-cmc_top`` on touchup-4 with the partitions' 900 MHz
views. Round 1 (eco-9) found nothing to do: +6.8 ps at WC and +3.1 ps of
hold at BC, ports timed with an offset of 5.2 ps from the sign-off's
reference register. Round 2 (eco-10) added two buffers for slew and two
hold buffers and resized two cells, and routed its 12 changed nets with no
violation: +6.8 ps at WC, hold +0.3 ps at BC, 6 cells touched (0.02%).

The project's own checks
========================

``make check-own THREADS=2`` and ``make check-own-900 THREADS=2`` on the
final databases of both revisions. The four-state reset, the scan shift of
every chain, the scan inputs in functional mode and the pin congestion pass
at every level. The figures pass at the tracker and the top, where the
tracker's port registers now sit +51.6 ps from the top's at WC (window
57.5 ps) and +17.9 ps at BC. At the bank the figures fail on utilization
alone, as in the twelfth pass (50.5% against 54% within 2 points).

Flat timing fails at both revisions, on one path:

::

  Startpoint: u_bank3/rsp_addr[18]$_DFF_P_
  Endpoint: u_tracker/stage_entry[116]$_DFF_P_
   100.09  838.74 v place6313/Y (BUFx3_ASAP7_75t_L)
    84.83  923.58 v place6312/Y (BUFx16f_ASAP7_75t_L)
   113.24 1036.81 v place6311/Y (BUFx3_ASAP7_75t_L)
    51.60 1088.41 v wire8476/Y (BUFx16f_ASAP7_75t_R)
    89.76 1178.17 v wire8475/Y (BUFx16f_ASAP7_75t_R)
   445.51 1623.68 v u_tracker/hold13162/Y (HB4xp67_ASAP7_75t_R)
    65.31 1689.00 v u_tracker/input10616/Y (BUFx2_ASAP7_75t_L)
           -13.95   slack (VIOLATED)

==============================  ============================  ============================
figure (checks/flat.tcl)        870 MHz                       900 MHz
==============================  ============================  ============================
setup at WC                     -13.95 ps, 2 endpoints        -52.17 ps, 3 endpoints
hold at BC                      +2.27 ps                      +0.32 ps
pins over their slew limit      6 at WC, up to 501.3 ps       8 at WC, up to 525.9 ps
==============================  ============================  ============================

The top's last wire into the tracker's pin rsp3_addr[18] arrives with
358.8 ps of slew (the touch-up lists it as the one partition input over
320 ps), and the HB4 delay cell that the tracker's own hold repair put
behind that pin then takes 445.5 ps. The tracker's view gives its setup
at zero input slew, so neither the top's repair nor its sign-off sees this.
On the tenth pass's layout flat timing read -56.1 ps on another path. A
repeater before the tracker's pin, or an input slew limit in the views,
changes the top's layout and did not run.

Sign-off of the top
===================

``signoff run signoff/cmc_top.toml -j 4 --record`` (the command of ``make
signoff-run-cmc_top RECORD=1`` without its prerequisites, which would have
run the partitions' sign-offs again; 11:52 to 14:03 UTC, commit 0bb1489)
gives SIGNOFF PASS, 29 checks passed, on finish-11:

==================  ==============================  ==============================
figure              this pass (signoff-10)          tenth pass (signoff-9)
==================  ==============================  ==============================
setup at SS         +23.4 ps (trace_valid[1] into   +4.0 ps
                    the tracker)
hold at FF          +3.1 ps                         +1.1 ps
port skew at SS     31.0 ps (57.45 allowed)         39.2 ps
clock slew at TT    27.4 ps                         26.5 ps
static drop         1.19% (VDD), 1.18% (VSS)        1.17%
power (workload)    169.9 mW                        167.7 mW
mutants             86.7%, 85% in control
==================  ==============================  ==============================

Its levels check read the tracker's 870 MHz run and, for the bank, the
bank's 900 MHz run (signoff-11 of cmc_bank_900), whose rounds touched no
cell and whose GDS is the same file; the command takes a run under
build/signoff that says PASS on the same GDS and RTL. Its ``--record`` renewed the top's rows of runs/signoff.csv.

Sign-off of the top at 900 MHz
==============================

Once the tracker's 900 MHz sign-off had passed, the top's 900 MHz levels
row left signoff/pending, and ``signoff run signoff/cmc_top_900.toml -j 8
--record`` ran from 13:29 to 14:31 UTC (commit e4c6708). It gives SIGNOFF
FAIL, 29 checks passed and the electrical check failed on two pins at every
corner and mode. Setup reads +6.8 ps at SS (u_bank3/rsp_class[0] into the
tracker), hold +0.3 ps at FF, static drop 1.19%, 170.5 mW on the workload,
and the cell-touch check passes (6 of 25,711):

::

  FAIL  electrical   7 of 13 items passed, 105 s
        fail slew/func/SS: 2 pins over; worst wire14844/A 0.5259 ns (at most 0.32), wire14846/A 0.4826 ns (at most 0.32)

Both pins are BUFx16f repeaters on wires that the 870 MHz touch-up had
given 16-drive drivers and M6/M7 guides. Round 2 (eco/round2.tcl) runs
repair_design with a 10% slew margin, which put a BUFx2 (wire17770,
wire17771) ahead of each; the round times new nets without wires, and it
routes its changed nets without the touch-up's move to the upper layers,
so each BUFx2 now drives the long wire on the lower layers. The mend (the
touch-up's slow-net rule after the round's routing, or no repair_design in
the top's round 2) changes round 2, whose run takes an hour, and did not
run. The item stands in signoff/pending (cmc_top_900:electrical:slew/*).

Hand-off
========

``make handoff THREADS=2 -j 3`` (14:06 to 14:21 UTC) wrote the views of both
revisions from the final databases above into build/handoff/870 and
build/handoff/900. Each of the 12 hand-off SDCs (three levels, two modes,
two revisions) passed its check against the level's own constraints.

What did not run
================

- No release run of ``make signoff``. Each sign-off above ran on its own
  with ``--record``; the top's two ran the command without make's
  prerequisites, which would have run the partitions' sign-offs again.
- The bank's 870 MHz sign-off was not run again with the mended bench
  (signoff-13 of cmc_bank stands, run with the bench before commit
  8b15ca7). Its 900 MHz sign-off (signoff-11) ran with the mended bench.
- The top's round 2 was not mended and run again, and neither were the
  bank's floorplan (utilization) or the fix of the flat timing miss.
- ``bash .ci/run`` did not run in this session.
