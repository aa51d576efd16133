=======================================
First routed pass: partitions and top
=======================================

This record follows the partitions from the global routes of the clock tree
record (see the partition clock tree record) to detailed routing, fill, GDS,
views and the first full sign-off run, and the top from its placements to its
first routing. Every figure names its run in runs/runs.csv. Thread counts are
given because detailed routing repeats exactly only at a fixed count.

Tracker
=======

Global route (grt-2)
--------------------

The tracker's first detailed route (route-1, with 15% of every layer held back
in global routing) ended iteration 0 with 26,930 violations, 87% of them on M2
and M3::

    Viol/Layer     M1     M2     V2     M3     V3     M4    V4    M5  V5  M6
    Short           0   3095    186   1917     50    320     7    36   0   0
    eolKeepOut      0   6429      0   2242      0    982     0    48   0   0

Global routing had used 50% of M2 and 61% of M3 against 27, 22 and 5% of M4 to
M6. grt-2 holds back 45% of M2 and 35% of M3 (flow/grt.tcl). Demand moved up
the stack, with no overflow:

=========  ===================  ===================
layer      demand, grt-1        demand, grt-2
=========  ===================  ===================
M2         237,145              169,305
M3         398,573              324,962
M4         135,231              191,871
M5         110,482              184,130
M6          15,963               28,531
=========  ===================  ===================

With global-route parasitics grt-2 read -118.4 ps setup and -8.4 ps hold
(285 s, 8 threads).

Detailed route (route-2)
------------------------

Violations after each iteration, at 8 threads, 5,790 s and a peak of 22 GB::

    17,305  3,066  2,099  149  10  2  2  0

Fill, GDS and views (finish-1)
------------------------------

::

    cells 57254 (without taps, fill and decap)
    utilization 50.9 %
    fill cells 34361, decap cells 40645
    signal wire length 514511.6 um
    signal vias 648725, supply vias 36784
    GDS 80.3 MB, 2432321 via shapes in the level's own wiring

The views were written from the final database and its SPEF, one corner a
session. Their clock tree path (clk to the registers) is 361.5 / 392.4 ps at
the slow corner and 162.9 / 169.0 ps at the fast one (rise / fall).

.. image:: cmc_tracker_final.png

Own checks on the final database
--------------------------------

``make check-figures-cmc_tracker check-xsim-cmc_tracker check-scan-cmc_tracker``
(2 threads) passed::

    pass utilization: 50.8% (8391 um2 of cells over 16503 um2), target 52% within 2 points
    pass slvt: 7419 of 57254 cells (13.0%), limit 30%
    insertion registers at WC: 9188 pins, 305.7 to 381.2 ps, mean 337.3 ps
    insertion registers at BC: 9188 pins, 179.2 to 235.1 ps, mean 203.3 ps
    pass SRAM clock u_log.u_sram.u_macro/clk at WC: 291.7 ps, -45.5 ps from the registers' mean, window 57.5 ps
    static drop VDD: 5.05 mV (0.80%, the level's share is 1.5%) over 134752 pins
    four-state reset check passed: 0 of 15 control outputs unknown
    pass chain 0: length 2297 in the chain report, first known output at cycle 2297, 56 of 56 bits as expected (inverted)
    scan shift check passed: 0 items

Sign-off (first full run)
-------------------------

``signoff run signoff/cmc_tracker.toml -j 6`` on the final database. Verdict
FAIL. Checks that passed on the layout: equiv, rtl, crossings, placement,
macros, grid, routing, power, ir, drc (39 of 192 windows drawn), lvs (metal
and vias traced to the pins; the kit has no LVS deck), corners, parasitics and
clocks. They failed only because signoff/pending still held rows for them,
which have since been removed. The misses::

    setup/func/SS  -77.3 ps  lev_addr[12] to u_issue.drain_line[11]; 702 of 18,499 endpoints
    hold/func/SS    -9.7 ps  trace_record[14] to u_queue.g_slot[1].record_lane0[14]; 21 endpoints
    hold/func/FF    -9.4 ps  u_inflight.entry_data[1783]/QN to entry_data[1656]/SI; 22 endpoints
    electrical      110 ports meet logic with no buffer between (lev_addr and others)

The setup miss is the lev\_ input path of the clock tree record, now with
extracted parasitics. The port buffers are missing because the placement stage
buffers no ports. gatesim failed from random starts at the first clock edge,
where assertions in the line buffer and the top judged state that no reset had
set yet; they now wait for a reset. structure listed 24 constant outputs of the
common issue format and 29 unstored CSR write bits, which the configuration now
allows with their reasons. Figures of the run: 15.1 mW, cell area 8,318.7 um2,
die 17,996 um2, 37,984 timed endpoints.

Bank
====

Outline (place-8)
-----------------

CI's floorplan check failed on the bank of the clock tree record::

    FAIL utilization: 40.1% against 43.5 to 50.0%
    FAIL inside core u_data.macros\[0\].u_sram.u_macro:

With 20 um channels and 18 um of rows between the backs of beats 1 and 2, the
outline was set by the macros, not by the cell area. The gap between beats 1
and 2 is now closed (their halos touch) and each channel takes 2 um of it, so
the bank is 117.1 by 153.4 um with 22 um channels. place_macro moves a macro
up onto the 48 nm pin grid, which had put the beat macros 24 nm above the core,
so they now start on that grid below the core's north edge.

::

    cells 27344 (without taps)
    utilization 46.5 %
    worst slack 42.8 ps
    floorplan check passed

Clock tree and global route (cts-7, grt-3)
------------------------------------------

After the tree (205 s, 4 threads): +40.1 ps setup, +3.3 ps hold, 50.9%
utilization, 1.2% SLVT, 2,933 hold buffers. Global routing had no overflow and
read -17.4 ps setup and -39.7 ps hold with global-route parasitics (the bank
at 127 um read -146.2 and -31.2)::

    Layer   Resource   Demand   Usage
    M2        299860   120884   40.31%
    M3        369092   190027   51.48%
    M4        298809    63521   21.26%
    M5        397941    95498   24.00%
    M6        355196    76177   21.45%

Detailed route (route-2, stopped)
---------------------------------

Violations after each iteration (4 threads)::

    12,576  3,278  3,152  1,539  1,266  1,164  1,108  1,063  1,061  1,027
       793    646    586    528    377    357    328  1,593

The bank at 127 um had reached 86 in thirteen iterations. The run was stopped
in its eighteenth iteration, at 4 to 5 minutes an iteration, and detailed
routing now stops after 24 iterations.

Global route with the tracker's settings (grt-4, failed)
--------------------------------------------------------

With 45% of M2 and 35% of M3 held back, as in the tracker, global routing
ended with 173 overflowed edges, all within 20 um of channel 1's line_data
pins (x 10 to 30 um, y 130 to 150 um), 106 of them on M5. Trials outside the
flow, at 2 threads and without pin access, gave 68 with 45% and 25%, 11 with
45% and 15%, and 2 with 30% and 25%. The bank keeps 15% on every layer
(grt-5, the same figures as grt-3).

Detailed route (route-3)
------------------------

The same settings at 8 threads gave the same violations as route-2 to the
eighteenth iteration, which shows the run repeating across thread counts, and
the run stopped at its limit of 24 iterations (6,544 s)::

    ... 328  1,593  789  512  409  282  240  240  173

173 violations are left; route_drc.rpt in the build folder gives them.

Fill, GDS and views (finish-1)
------------------------------

::

    cells 31293 (without taps, fill and decap)
    utilization 50.9 %
    fill cells 18276, decap cells 21642
    signal wire length 316107.4 um
    signal vias 363721, supply vias 23279
    GDS 45.3 MB, 1317180 via shapes in the level's own wiring

.. image:: cmc_bank_final.png

Top
===

The floorplan changes of this pass (west strip, fixed ready gates) are in the
top placement record. The partitions' views of this top run are the tracker's
final ones and the bank's written from its clock tree database
(ABSTRACT_FROM=cts, estimated wires), because the bank's detailed route had
not ended when the top had to start. That view's clock tree path is 431.7 /
483.3 ps at the slow corner. The closing notes of the sign-off tool report
that a top balanced to such a view missed hold by 27 ps on the final views,
so the top's sign-off, which reads the bank's final views, may show the same.

A first trial of the top's stages on the same views (cts-1, grt-1, route-1,
stopped) found the stages working; its first detailed-route iteration took
17 minutes at four threads and left 10,001 violations, 5,874 of them on M2.

Placement, clock tree and global route (place-7, cts-2, grt-2)
--------------------------------------------------------------

::

    place   worst slack 49.9 ps, 0 endpoints under 38 ps; utilization 7.4%
            (strips); estimate with 10 rip-up rounds: 538 overflowed edges
    cts     before repair -197.5 ps setup, -168.3 ps hold
            after repair  -36.0 ps setup, -102.3 ps hold, 132 endpoints under 38 ps
            446 clock buffers, 7,521 hold buffers
    grt     no overflow; -125.7 ps setup, -222.0 ps hold with global-route parasitics

The tree balanced the top's registers to the partitions' clock pins plus
their views' clock tree paths, but its own registers spread widely: the worst
hold path after repair is a scan shift path in the line buffer launched at
502.3 ps and captured at 663.7 ps at the fast corner::

    u_line_buffer.entry_data[1058]/QN -> 3 hold buffers -> u_line_buffer.e3_select[1]/SI
    clock network delay 502.3 ps (launch), 663.7 ps (capture); slack -102.3 ps

The hold buffers stand mostly in the north strip (5,531 between x = 200 and
500 um, where the line buffer drives the banks' line_data pins), in the west
strip (806, on the trace inputs) and in the south strip (1,167). The spread of the top's own tree and
the hold budget at the banks' line_data pins, which meet SRAM data pins first,
are the next things to settle at the top.

Detailed route (route-2)
------------------------

Ten iterations at 7 threads, 2,026 s::

    9,826  1,433  709  90  74  74  24  24  24  24

The 24 left are M4 shorts between trace_record and trig_summary pins on the
die's west edge and VSS. The pins are 0.4 um long, and the top's first M5
strap stands 0.3 um from the die edge, so the M4 landing of its via stack to
the VSS rail overlaps the pin wherever a pin lies on a VSS rail. The strap's
offset is to move in the next pass.

Fill and GDS (finish-1)
-----------------------

The top's GDS merges the final GDS of both partitions::

    cells 24914 (without taps, fill and decap)
    fill cells 20473, decap cells 116155
    signal wire length 732219.4 um
    signal vias 304972, supply vias 82964
    GDS 174.6 MB, 4341854 via shapes in the level's own wiring

The bank's views were rewritten from its final database after the top's
finish stage, so the top's sign-off times the top with the final views of
both partitions, while its tree was balanced to the bank's clock tree view.

.. image:: cmc_top_final.png

Sign-off of the bank and the top (started at the end of the session)
====================================================================

``signoff run signoff/cmc_bank.toml -j 5`` and ``signoff run
signoff/cmc_top.toml -j 8`` were started on the final databases 20 minutes
before landing and had not ended when this record was written. What they had
printed by then, with the worst item of each failed check::

    cmc_bank  routing   173 violations at channel 1's line_data pins, e.g. Cut_Short/V3 at (29.3, 145.3) um
    cmc_bank  lvs       21 shorts (the routing violations)
    cmc_bank  slack     setup -28.4 ps at SS into u_data.macros[0] wd_in; hold -15.1 ps at TT (scan shift)
    cmc_bank  power/ir  the workload fails on the bank's final netlist (300 trigger pulses)
    cmc_top   routing   24 M4 shorts at the west-edge pins (see above)
    cmc_top   slack     setup -234.3 ps at SS into u_bank3/line_data; hold -169.9 ps in the line buffer
    cmc_top   crossings 581 core_clk to ahb_clk crossings without a [[crossing]] entry
    passed    bank: placement, grid, crossings, parasitics, corners, macros, sdc, constrained;
              top: grid, parasitics, corners, bench, power, sdc, exceptions, gatesim, coverage
    cmc_top   ir        static drop 3.2% (at most 1.5%) at a long-wire buffer in the north strip
    cmc_top   clocks    port register skew 167.5 ps at SS (at most 57.5 ps)

The bank's failing workload on its final netlist is not diagnosed; the
tracker's final netlist passes the same bench. Every failed item is a row of
signoff/pending, and each check that had not ended has a row that says so.

Flat timing
-----------

``make check-flat`` on the final netlists and SPEFs of all levels::

    FAIL core_clk setup: worst slack -336.89 ps
    FAIL u_bank3 setup: -336.89 ps from u_line_buffer.e3_select[3]/QN to u_bank3/e4_line[35]/D
    FAIL u_tracker setup: -157.09 ps from lev_stamp[11]/QN to u_tracker/u_issue.drain_line[11]/D
    FAIL core_clk hold: worst slack -188.93 ps
    FAIL u_bank0 hold: -35.12 ps from u_bank0/u_data.e6_line[133]/QN to scan_lockup_u_bank0_1/D
