=====================================================
Third routed pass: RTL round, new outline and repairs
=====================================================

This record covers the RTL round after the first two routed passes, the new
outline, the repair stages added to the flow, and the partitions and the top
laid out again on them. The machine's build cache was lost before this pass,
so every level was built again from synthesis. Every figure names its run in
runs/runs.csv.

RTL round
=========

Each change answers a report line or a row of the design review (rows T1 to T5,
worked through before the change was written). The bench passed all ten runs
after the round (``make sim`` on the RTL of commit 2914d01).

==========================================  ====================================================  =====================================
change                                      reason                                                cells (synthesis)
==========================================  ====================================================  =====================================
IN_FLIGHT_DEPTH 32 to 16                    design 171,113 cells against about 112,000 (T5);      tracker 46,102 to 35,829 with
                                            the bench's rate and latency figures hold at 16       the changes below
line bus from two bus registers at the      flat timing -313.4 ps from e3_select through the      top 14,059 to 13,185 with the
line buffer's 4:1 mux, loaded at E3         mux into u_bank0/e4_line; top -144.0 ps into          changes below
                                            u_bank3/line_data[231]
requests steered in the tracker before its  flat timing -140.7 ps from u_tracker/iss_cmd3 into    tracker: four 150-bit request
issue register; the bank captures its       the top's bank_req_tag (T1, T2)                       registers in place of three lanes;
request in its own E2 register; crossbar                                                          bank: E2 register moved in
removed from the top
bank registers that reach a macro input on  bank signoff-1: -98.5 ps setup into wd_in[28] and     bank 27,738 to 29,476
the ungated clock; write-buffer forward     -57.1 ps hold into wd_in[55], drivers on gated and
match registered at E5                      free branches 140 ps apart (T3)
rsp_class[7:0] plus rsp_ecc; no constant    12 unconstrained top endpoints (cmc_top:constrained)
partition port
injection fields as armed flops from the    T1: the far bank's injection fields depended on
registers                                   other banks' operations
scan links with their lockup latches in     20 partition scan_in pins differ in equiv and rtl
the top's RTL (cmc_scan_links)              (cmc_top:equiv:macros)
tracker request registers ungated           the tracker's first tree stage of this pass read
                                            -223.1 ps before repair at the request registers'
                                            clock-gate enables (u_issue.g_request[0].u_gate),
                                            which wait for the issue decision
==========================================  ====================================================  =====================================

Two of the bank's registers that drive the macros need no enable at all and
load in every slot: e5_line copies e4_line, which changes only ahead of a FILL
or EVICT, and previous_beat is read only by a STORE that skips its read in the
slot right after an access to the same beat. The latter is an assertion in
cmc_bank_data. Without those two enables the bank is 1,100 cells smaller, which
keeps its die under the ceiling of 18,500 um2.

The extra register stage in front of every macro input that the closure issue
named was not used: it moves the macro access one cycle later and breaks the
store rate and the trigger latency bound (review row T4). The registers that
already drive the macros move to the free clock instead, and the macro is
clocked at their node.

Flow changes
============

- The global-route stage (flow/grt.tcl) now repairs slew, capacitance, setup
  (40 ps margin) and hold on global-route parasitics, with the router in its
  incremental mode, so that only the changed nets are routed again. Tried
  first on the bank's cts-10 database of the second pass (same flow and RTL,
  rebuilt on this machine with the same figures, +34.1/-34.0 ps after the
  tree)::

      after global route: worst setup -36.5 ps, worst hold -62.8 ps
      after repair: worst setup 40.5 ps, worst hold 3.8 ps
      endpoints under 38 ps of slack 0
      cells 31831 (without taps), 502 more; 0 overflow; 390 s at 4 threads

  Detailed routing of that database ended with 0 violations (3,046 s at four
  threads, niced beside other runs).
- A repair stage (flow/repair.tcl) follows detailed routing on the way to
  finish: slew, capacitance, setup (20 ps margin) and hold on extracted
  parasitics, with every existing cell locked while the new and resized ones
  are legalized, the wires of their nets removed, the router's incremental
  mode giving those nets guides, and detailed routing of what is open. If a
  changed net gets no guide, every net is routed again from a full global
  route, which the report states.
- Placement buffers every port (buffer_ports) while the scan controls are
  free.
- The partitions are sized from the synthesized cell area times 1.31 plus the
  area that the macros' halos block, in a row of 580 rows, and the top's south
  strip is 40 um, for a die of about 2.5 to 1 (specification, Floorplan).
  flow/check_outline.tcl holds the top's ratio between 2.4 and 2.6 in CI.
- The top builds its own clock trunk (flow/cts_trunk.tcl): see below.

Bank (place-10 to finish-3)
===========================

The bank is 115.7 by 158.8 um (18,372 um2, under the ceiling of 18,500 um2),
with macro channels of 21.3 um. Its clock tree now drives the SRAMs from the
same free branches as their drivers: in the tree stage the drivers' mean
arrival was 386.7 ps at SS and 203.6 ps at FF for beat macro 0, against
415.6 and 217.2 ps at its clk pin (the stage chooses the net late at SS and
early at FF, where the SRAM's hold binds). The registers' insertion delay at
SS came down from about 440 ps (cts-10) to about 387 ps.

=========  ==========================================  =============  ============
run        stage                                       setup / hold   utilization
=========  ==========================================  =============  ============
place-10   placement with scan and port buffers        +45.6 ps / -   46.9%
cts-11     tree, SRAM feeds, setup and hold repair     +39.3 / +5.7   50.9%
grt-8      global route, repair of slew and setup      -16.2 / -50.8  51.0%
route-5    detailed route, 0 violations (2,053 s)      -              -
repair-1   extracted, 73 threshold-voltage swaps       +22.0 / -40.2  -
finish-3   fill, GDS, SPEF                             -              51.0%
=========  ==========================================  =============  ============

The global-route stage first repaired hold too. That legalization moved cells
by 13,492 um in all (hold repair inserted 2 buffers and resized 7 cells, and
the legalizer then shifted neighbours in the crowded north strip; a session
that legalized after each repair step in turn showed 438.5 um after slew
repair, 6.0 um after setup repair and 13,445.1 um after hold repair), and the
global route after it overflowed 259 gcell edges at the mouth of the east
macro channel. Before that, with the router in its incremental mode, the
stage had not ended after 30 minutes. The stage now repairs slew and setup,
routes again in full, and leaves hold.

Hold after routing misses by 40.2 ps at FF, from e4_line into e5_line:
e5_line now loads in every slot on the free clock, and e4_line stays behind
its clock gate. At FF the gated branch reaches e4_line[296] at 184.0 ps and
the free branch reaches e5_line[296] at 286.7 ps, 83 ps after the drivers'
mean that the tree stage measured for the beat macros, and one HB4 delay cell
on the path does not cover the difference. Why the free leaves over e5_line
run that late was not found in this pass; a larger hold margin in the tree
stage would buffer these paths before routing, and was not tried.

Utilization came out at 51.0%, against 54% within two points: the bank grew
1.23 times from netlist to final database, not the 1.31 that sized it, since
hold buffering fell from 2,942 to 2,028 buffers and nothing was added after
the tree for hold.

Tracker (place-7 to finish-2)
=============================

The tracker is 84.3 by 158.8 um (13,391 um2) with 16 in-flight entries. Its
placement missed by 18.9 ps against the 40 ps repair margin, on 36-cell paths
from the lane queues into the mirrors' park rows and on the request outputs
(the tracker keeps 20% of the period to its south-edge pins). The request
registers were first behind clock gates enabled by the issue decision; the
first tree stage of this pass read -223.1 ps before repair at those gate
enables, and the registers now load in every slot (RTL round above).

=========  ==========================================  =============  ============
run        stage                                       setup / hold   utilization
=========  ==========================================  =============  ============
place-7    placement with scan and port buffers        -18.9 ps / -   49.5%
cts-3      tree, setup and hold repair                 +7.7 / -1.0    53.0%
grt-3      global route (69 edges over), repair        -21.8 / -11.9  53.1%
route-3    detailed route, 0 violations (2,406 s)      -              -
repair-1   extracted, 908 threshold-voltage swaps      +2.6 / -14.9   -
finish-2   fill, GDS, SPEF                             -              53.1%
=========  ==========================================  =============  ============

The first global route overflowed 96 gcell edges at the south edge under the
log macro, which stands 1.1 um above that edge and blocks M1 to M4: the M3
pins of the result group under it can leave only sideways. With 5% of M4 to
M6 held back instead of 15% it overflowed 73, and the stage now reports
overflow instead of stopping; detailed routing ended with no violation. The
pins under the macro belong on M5, which needs the floorplan stage and the
whole layout again, so it was left for the next pass.

Top (place-10 to finish-4)
==========================

The top is 578.0 by 230.9 um (2.50 to 1, 133,435 um2). It was placed and
routed on the bank's final views and the tracker's views from its tree stage
(cts-3), since the tracker's routed database came an hour after the bank's.
Its sign-off reads the tracker's final views.

The clock trunk (flow/cts_trunk.tcl) put five partition taps and ten register
taps on spines along the south strip, with risers through the four channels,
and balanced them in five rounds::

    round 0: target 752.0 ps, register taps up to 752.0 ps
    round 5: target 761.1 ps, register taps up to 761.1 ps
      clktrunk_tap_p0 partition u_tracker: 748.3 ps
      clktrunk_tap_p3 partition u_bank1: 744.9 ps
      clktrunk_tap_r0 registers south 290: 750.7 ps
      clktrunk_tap_r1 registers south 156: 761.1 ps
      clktrunk_tap_r7 registers south 4: 740.2 ps

Every tap's mean arrival at SS then lay between 740.2 and 761.1 ps, where a
partition tap counts its clk pin plus the middle of its view's clock tree
path arcs. Before round 0 they spread from 194 to 752 ps.

=========  ==========================================  =============  ============
run        stage                                       setup / hold   utilization
=========  ==========================================  =============  ============
place-10   placement with scan and port buffers        +55.5 ps / -   6.9%
cts-5      own trunk, trees below it, repair           -2.1 / 0.0     8.3%
grt-5      global route, repair of slew and setup      -94.9 / -73.3  8.4%
route-5    detailed route, 0 violations (1,912 s)      -              -
repair-1   extracted, 5 threshold-voltage swaps        -2.6 / -63.6   -
finish-4   fill, partitions' GDS merged                -              8.4%
=========  ==========================================  =============  ============

The worst path after global routing ran from bank 3's result register to
u_tracker/rsp3_class[7] (-227.6 ps before repair): the bank keeps 20% of the
period, the tracker's input budget is 45%, so the top has 25% (287 ps) for
about 450 um along the south strip. Extracted, the top's own setup came to
-2.6 ps after repair.

Repair after routing
====================

The issue asked for setup, hold, slew and capacitance to be repaired on the
routed database with the changed nets routed again. Three ways of routing the
changed nets failed, all on the bank:

============================================  =====================================================
way                                           result
============================================  =====================================================
incremental global route of the removed       1,358 nets left open: a routed database read from
nets, second pass                             disk gave the removed nets no guides
full global route, wires kept, second pass    468,096 violations after the first detailed-route
                                              iteration; stopped
incremental global route started before the   1,108,484 violations after the first iteration, on
edits (4,020 nets changed), this pass         the second pass's bank database; stopped
============================================  =====================================================

The repair stage therefore keeps to threshold-voltage swaps, which leave every
wire valid: it times the routed database on extracted parasitics, swaps the
cells of each path under 20 ps of slack to the next faster threshold voltage
for up to four rounds, and applies the swaps to the routed database in a
session of its own. repair_timing's own swap move crashed in one of two runs
(signal 11 in the global router's callback on swapMaster), and a database
written after extraction lost five M2 shapes, which sign-off's lvs check found
in the bank's GDS; both led to the present form. Results: bank -49.9 to
+22.0 ps (73 cells), tracker -28.3 to +2.6 ps (908 cells), top -12.5 to
-2.6 ps (5 cells). Hold, slew and capacitance stay as routing left them.

Sign-off
========

``signoff run signoff/LEVEL.toml --record`` for the bank (signoff-2) and the
tracker (signoff-2); the top (signoff-3) ran every check but mutants, power,
ir and levels first, and power, ir and levels after the tracker's run. The
top's first run failed equiv, rtl and constrained only on pending rows that
no longer fail (the scan links and the narrowed result ports mended them), and
crossings on a scan-end entry that this scan order no longer needs; with the
rows and the entry removed, ``--only equiv,rtl,crossings,constrained`` passed
all four. Its DRC, LVS, routing,
gate simulation, bench, coverage and goals (die area 133,435 um2) pass. The
top's power is 166.1 mW on the workload and its static drop 2.07%, over the
1.5% limit (2.01% on VDD at u_bank2). levels fails, since both partitions'
own reports say FAIL.

The tracker's run (signoff-2) passed 25 checks, among them routing, LVS, DRC,
equivalence, clocks (port skew and clock slew), power (14.7 mW) and static
drop (0.38%); its setup misses by 2.1 ps and hold by 8.3 ps. Its gate
simulation failed on the bank's new skip assertion (cmc_bank_data.sv line
153) from random starting states, where e6_skip holds a random value in the
first slots after reset while no operation is at E6. The assertion now judges
a skip only with a merge or a load check at E6, which is when the beat is
used; the bench passed all ten runs again on it (``make sim``), and the
synthesized logic has no part of it. ``--only gatesim`` on the tracker, run
again after the change, passed (20 of 20). Its electrical check failed only on a
stale pending row for port buffers, which this pass no longer needs.

The bank's run read the configuration before its port budgets were brought in
line with the new SDC (req_* 55%, line_data 35%), and its sdc check failed on
line_data; ``--only sdc`` with the corrected configuration passed (20 of 20).

Flat timing (checks/flat.tcl) on the final netlists and SPEFs::

    FAIL u_bank3 setup: -398.46 ps from u_tracker/iss_request3[18]$_DFF_P_/QN to u_bank3/e2_data[3]$_DFFE_PP_/D
    FAIL u_bank2 setup: -227.68 ps from u_bank2/rsp_class[4]$_SDFF_PP0_/QN to u_tracker/trig_stop$_SDFF_PN0_/D
    worst hold slack -63.50 ps, total negative slack -70819.30 ps, 3118 failing endpoints

On the worst path the top drives about 450 um of south strip with a BUFx2
(place5870) into the HB4 hold delay cell that the bank put at its req pin,
and that cell takes 990.6 ps with the slow edge. The partitions' views give
their input pins no transition limit, so the top's repair does not see it.

The project's own checks on the final netlists: the four-state reset check
and the scan shift through every chain pass at every level (the top's chains
through the RTL's lockup latches included); the tracker's plan figures pass;
the bank's fail on utilization and on the SRAM clocks of beat macros 2 and 3
(+73.0 and -93.9 ps from the registers' mean at WC).

Not done in this pass
=====================

- The top's power grid was not designed from the partitions' currents: the
  drop map of the second pass went with the machine, and the new one comes
  from this pass's top run.
- The clock trunk's taps mix gated branches and direct registers; balancing
  each gate's branch, or a tap of its own for the port registers, is next.
- The tracker's south-edge M3 pins under the log macro, the top's slew limits
  at partition inputs, a larger hold margin in the tree stage, and the bank's
  growth factor (1.23, not 1.31) wait for the next layout.
- The top's mutant check and `make signoff` from a clean checkout were not
  run, and the 900 MHz ECO rounds have not started.
