=========================================
Second routed pass: bank closure and top
=========================================

This record follows the bank from a new floorplan through clock tree, routing,
fill, GDS, views and its first complete sign-off run, and the top laid out
again on those views. The tracker was not run again: its layout, views and
sign-off figures are those of the first routed pass (route-2, finish-1), made
with the flow before the changes below. Every figure names its run in
runs/runs.csv.

Why the bank's workload failed on its final netlist
===================================================

The first pass's sign-off ran the bench on the bank's final netlist and every
test failed (300 trigger pulses of class ECC in the workload); the same tests
passed on the synthesized netlist. In synthesis the five SRAMs are clocked by
clk. The clock-tree stage (flow/cts.tcl) takes their clk pins off the tree and
hangs each SRAM, after the tree is built, on a buffer fed from near the leaf
nearest its pin. In the bank that leaf was on the branches of the line data
clock gates (u_e4_line_clock_gate and u_data.u_line_clock_gate), as the final
netlist showed::

    clkbuf_sram_0 A= clknet_0_e4_line_clk  (driver clkbuf_0_e4_line_clk, A = e4_line_clk)
    clkbuf_sram_4 A= clknet_2_0_0_u_data.line_clk

so the SRAMs were written and read only in cycles in which those gates were
open. The same fault explains the first pass's equiv and rtl rows (the five
SRAM clk pins differed from the synthesized netlist). The tracker's one SRAM
had been hung on the free tree (clk_regs), which is why its netlist passed.

The stage now takes only nets whose path to the root runs through buffers, and
stops with an error if it finds none. With that, the bank's gate simulation,
power, static drop, equivalence and rtl checks pass (signoff-1 below).

Bank floorplan: a north strip (place-9)
=======================================

The first pass's 173 route violations sat where channel 1's line_data pins came
in. Cell area in 2 x 2.16 um bins over channel 1 (x from 17 um) showed its top
20 um at 90 to 110% after the clock tree (grt-5's database), against about 60%
at placement: 2,523 of the 2,933 hold buffers stood in the channels and 1,780
of them were on line_data to e4_line.

Two changes:

- The beat macros stand 26 rows (7.02 um) below the top core edge, so a strip
  of rows runs the full width above them, and the line_data pins spread along
  the west and east halves of the north edge instead of 24 um over each
  channel (flow/floorplan_cmc_bank.tcl). Placement: 47.6%, +42.3 ps.
- Hold repair may use the HB delay cells, which the platform's *xp* pattern in
  the cells not used bars (flow/corners.tcl). In a trial on place-8's database
  (outside the flow) the line_data hold buffers fell from 1,780 to 601 and
  all hold buffers from 2,933 to 1,324.

SRAM clocks (cts-8 to cts-10)
=============================

The registers that drive the beat macros' inputs sit behind clock gates and on
the free tree. In cts-8 each SRAM hung on the nearest free leaf's parent; hold
at wd_in was left at -19.4 ps after repair, with the SRAM clocked about 80 ps
after its e5 drivers at the fast corner. cts-9 aimed the SRAM clock at the
drivers' mean arrival by an estimate; the buffer, placed at the clk pin with a
long input wire, came out 86 ps slow at the fast corner and hold ended at
-37.9 ps. cts-10, the flow as committed, tries each free-tree net near the
SRAM with the buffer between its driver and the pin and keeps the one nearest
the drivers' mean at the slow corner, counting lateness at the fast corner
twice::

    SRAM u_data.macros\[0\]...: drivers at 439.9 / 226.7 ps (slow / fast), clk at 460.4 / 245.4 ps from clknet_leaf_18_clk_regs (10 candidates)
    SRAM u_tag.u_macro: drivers at 383.1 / 196.4 ps (slow / fast), clk at 369.0 / 192.0 ps from clknet_3_6_0_clk_regs (46 candidates)

After repair: setup +34.1 ps, hold -34.0 ps (u_data.buffer_data[183] to the
beat-1 macro's wd_in[55]), 2,942 hold buffers, 53.0% utilization. The drivers
of one macro spread over about 140 ps at the slow corner (e5_line[80] at 341 ps,
e6_addr at 389 ps, a mean of 440 ps), so no single SRAM clock suits them all.

Global and detailed route (grt-7, route-4)
==========================================

Global routing had no overflow and used 30.1% of the resources::

    M2   39.3%   M3   49.4%   M4   19.4%   M5   20.5%   M6   23.0%

Detailed routing at 10 threads, 1,341 s, peak 13.9 GB; violations after each
iteration::

    7,118  999  691  18  1  1  0

Fill, GDS and views (finish-2)::

    cells 31329 (without taps, fill and decap)
    utilization 53.0 %
    fill cells 18565, decap cells 20745
    signal wire length 299744.5 um
    GDS 43.0 MB

.. image:: cmc_bank_final.png

Bank sign-off (signoff-1, with --record)
========================================

``signoff run signoff/cmc_bank.toml -j 6 --record``, 1,574 s. Its last line
read FAIL only because ten pending rows from the first pass had nothing left
under them (the checks now pass); those rows are removed. The checks that
still miss, in the command's own words::

    FAIL  electrical   6 of 13 items passed
            fail port_buffers: 60 ports meet logic with no buffer or pad between: req_inj_a[0], ...
            fail slew/func/SS: 56 pins over; worst _28319_/B 0.3893 ns (at most 0.32)
    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.098533 ns (at least 0), e6_addr[1]$_DFF_P_/QN to u_data.macros[2].u_sram.u_macro/wd_in[28]; 165 of 10581 endpoints miss
            fail hold/func/FF: -0.057106 ns (at least 0), u_data.buffer_data[183]$_DFF_P_/QN to u_data.macros[1].u_sram.u_macro/wd_in[55]; 168 of 10581 endpoints miss
    OPEN  clocks       8 of 10 items passed
            fail slew/func/TT: 76.269 ps (at most 60), u_data.previous_beat[13]$_DFF_P_/CLK; 17 of 4922 pins over

Passed, among others: routing, drc (0 violations), lvs, gatesim (20 of 21
items, the 21st being the stale row), power (31.78 mW at TT on the workload),
ir (0.50% on VDD, 0.48% on VSS), equiv, rtl, structure, crossings, macros,
placement, grid, bench, coverage, mutants. Port skew at SS is 39.7 ps against
57.45 ps. Endpoints with less than 38 ps of setup slack at SS: 335 of 10,648
(165 negative); none at TT or FF.

Hold ECO script (not in the chain to finish)
============================================

flow/eco.tcl extracts the routed database, repairs hold with the HB cells on
those parasitics, legalizes, removes the wires of every net of a new or moved
cell and routes them again (make eco-LEVEL). No landed layout has been through
it. On a copy of the tracker's route-2 database it read -93.6 ps setup and
-9.4 ps hold before the ECO and inserted 37 hold buffers (RSZ-0064: not every
hold check could be repaired within the margin); that trial was killed by the
kernel for lack of memory during its detailed route, while two other runs were
going. On a copy of the bank's route-4 database it read -98.5 ps and -57.1 ps,
matching sign-off's, inserted 220 hold buffers (worst hold after repair
+2.0 ps on its own estimate) and moved 508 cells, but detailed routing left
the 1,358 nets whose wires it had removed open ('checkConnectivity break'):
a database read from disk holds no global route, so global_route
-start_incremental and -end_incremental gave them no guides. A second trial
with a full global route in their place reached 468,096 violations in the
first iteration of detailed routing and was stopped. The script is committed
as it stands after the second trial; it is not yet usable.

Top on the second-pass bank views (place-8 to finish-2)
=======================================================

The top was laid out again with ``PARTITION_VIEWS=given`` on the bank's views
from finish-2 and the tracker's from the first pass (finish-1), with the M5
straps starting 1.5 um in, the ready gates fixed after the taps, and the HB
cells free for hold repair.

=====================  ==========================  ==========================
stage                  first pass                  this pass
=====================  ==========================  ==========================
place                  +49.9 ps (place-7)          +64.6 ps (place-8)
cts setup / hold       -36.0 / -102.3 ps (cts-2)   -43.8 / -59.0 ps (cts-3)
hold buffers           7,521                       2,761
grt setup / hold       -125.7 / -222.0 ps (grt-2)  -118.2 / -192.1 ps (grt-3)
route violations       24 after 10 (route-2)       0 after 7 (route-3)
=====================  ==========================  ==========================

Detailed routing at 8 threads, 1,773 s, peak 14.3 GB; violations after each
iteration::

    7,928  1,054  503  40  17  17  0

The top's register tree
-----------------------

Clock arrivals at the top's registers after the tree (place-7's database and
the first-pass views, outside the flow, tree only) stay spread whatever the
tree builder's options: 5th to 95th percentile at SS, in ps:

========================================================================  =====  =====  =====  =====
clock_tree_synthesis options beyond -buf_list and -root_buf                p5     p50    p95    max
========================================================================  =====  =====  =====  =====
-sink_clustering_enable -repair_clock_nets (the flow)                     814    858    943    1016
same, and -distance_between_buffers 60                                    814    847    932    1010
same, and -distance_between_buffers 60 -balance_levels                    814    847    932    1010
same, and -obstruction_aware                                              814    858    943    1016
same, and -distance_between_buffers 50 -sink_clustering_max_diameter 40   804    872    980    997
  -sink_clustering_size 16
-sink_clustering_enable -distance_between_buffers 50                      912    1155   1207   1373
========================================================================  =====  =====  =====  =====

Every register path runs through a common chain of 19 delay buffers (about
470 ps at SS) that balances the top's registers against the partitions' clock
insertion; the spread comes from the branches below it, where buffers on long
wires to the west and north strips (lev_stamp[15] at 1,043 ps, three such
buffers deep) were added after the tree was balanced. An own trunk along the
strips is the next step.

Top sign-off (signoff-1 of the top, with --record)
--------------------------------------------------

``signoff run signoff/cmc_top.toml -j 10 --record``, about 2,000 s. Passed:
lock, size, design, grid, parasitics, corners, power (149 mW at TT on the
workload), exceptions, sdc, coverage, bench, gatesim, mutants, goals. Failed
only on rows from the first pass that no longer fail (placement taps, the two
structure rows, macros): those rows are removed. Missed, with the command's
words::

    OPEN  routing      fail shorts: 21 shorts: VSS to trace_record[3] on M6 at 0.350 39.250 um, ...
    OPEN  lvs          fail shorts: 2 shorts: VDD to trace_record[107] to trace_record[137] to trace_record[151], ...
    OPEN  drc          fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm' at (0.20, 72.31) in cmc_top
    OPEN  slack        fail setup/func/SS: -0.14084 ns, u_line_buffer.e3_select[2]$_SDFF_PN0_/QN to u_bank3/line_data[231]; 755 of 11082 endpoints miss
                       fail hold/func/SS: -0.086867 ns, u_tracker/scan_out[0] to scan_lockup_u_tracker_0/D; 73 of 11020 endpoints miss
                       fail hold/func/FF: -0.067035 ns, u_tracker/evt_access[1] to u_counters.increment[1]$_SDFF_PN0_/D; 714 of 11020 endpoints miss
    FAIL  clocks       fail port_skew/func/SS/core_clk: 0.082253 ns (at most 0.05745), lev_addr[23]$_DFF_P_/CLK at 0.9433, mean 0.8611
    OPEN  ir           fail drop/VDD: 1.829 % (at most 1.5), 12.8 mV at u_bank1 (312.003, 107.264)
    FAIL  electrical   fail slew/func/SS: 241 pins over; worst place11689/Y 0.5137 ns (at most 0.32)
                       fail port_buffers: 456 ports meet logic with no buffer or pad between
    ERROR rtl, equiv   error run: [[inserted]] ports: u_bank*/scan_in* matches no port of the final netlist
    OPEN  crossings    fail qualified/held_write: scan_out[0] takes held_address with no select, enable or clock gate ...

The shorts are M6 pins of trace_record placed across the top's M6 straps,
which run to the die edge; detailed routing does not count a pin lying on a
strap. The floorplan now moves such a pin to M4. The [[inserted]] entry named
partition pins, which the command does not accept; it names ports again, and
equiv and rtl, run again alone on this layout (``--only crossings,equiv,rtl``),
each miss on the 20 partition scan_in pins only, as in the first pass. The
crossing entry for the scan ends now comes before the bridge's and names the
held_address flops that end the AHB chain in this layout; crossings, run
again alone, passes (an entry naming every source made the AHB inputs
asynchronous and left 110 crossings unlisted, and was not kept). Endpoints
with less than 38 ps of setup slack at SS: 1,462 of 11,226 (755 negative);
none at TT or FF.

Flat timing on the final netlists (check-flat)
----------------------------------------------

With the bank and the top of this pass and the tracker of the first::

    FAIL core_clk setup: worst slack -313.36 ps
    FAIL u_bank0 setup: -313.36 ps from u_line_buffer.e3_select[0]$_SDFF_PN0_/QN to u_bank0/e4_line[495]$_DFF_P_/D
    FAIL u_tracker setup: -140.73 ps from u_tracker/iss_cmd3[0]$_SDFF_PN0_/QN to bank_req_tag[7]$_DFF_P_/D
    FAIL core_clk hold: worst slack -83.50 ps
    FAIL u_tracker hold: -69.77 ps from trace_record[14] to u_tracker/u_queue.g_slot[1].record_lane0[14]$_DFF_P_/D

The first pass read -336.9 ps and -188.9 ps.

Own checks on the final databases
---------------------------------

``make check-xsim-LEVEL check-scan-LEVEL check-figures-LEVEL`` on finish-2 of
the bank and the top:

- Four-state reset simulation: passed at the bank (0 of 6 control outputs
  unknown) and the top (0 of 7).
- Scan shift simulation: passed at the bank (4 chains, 4,922 stages) and the
  top (8 chains through the partitions and the lockup latches, 32,685
  stages).
- Plan figures: the bank fails 5 items, its beat macros' SRAM clocks arriving
  68 to 90 ps after the mean of all its registers at WC against a window of
  57.5 ps (the clock-tree stage aims each SRAM at the registers that drive
  it); utilization 52.8% and SLVT 0.9% pass. The top fails 2 items, the port
  registers inside u_bank2 and u_bank3 arriving 78.2 and 88.3 ps before the
  top's port registers at WC; SLVT 1.1%, channels of 5.3 to 5.5 um and the
  drop split of 17.6 mV against 18.9 mV pass.

Top laid out again with the west-edge pin fix (place-9 to finish-3)
===================================================================

The same flow with flow/floorplan_cmc_top.tcl moving each west-edge M6 pin
that would lie on or beside an M6 strap row to M4, run in a build folder of
its own (so that signoff-1's layout stayed whole until this one ended) and
then copied into build/cmc_top. Placement, tree and global route read as in
place-8 to grt-3 (+64.6 ps; -43.8 / -59.0 ps; -118.2 / -192.1 ps). Detailed
routing at 8 threads, 1,727 s, peak 14.4 GB::

    7,873  1,042  546  18  4  4  0

Top sign-off (signoff-2 of the top, with --record)
--------------------------------------------------

``signoff run signoff/cmc_top.toml -j 12 --record``, about 1,900 s. Routing,
LVS and DRC now pass; the rows for the west-edge shorts are removed. Crossings
pass. Still missed::

    OPEN  slack        fail setup/func/SS: -0.14404 ns (at least 0), u_line_buffer.e3_select[2]$_SDFF_PN0_/QN to u_bank3/line_data[231]; 749 of 11082 endpoints miss
                       fail hold/func/SS: -0.086658 ns (at least 0), u_tracker/scan_out[0] to scan_lockup_u_tracker_0/D; 73 of 11020 endpoints miss
    OPEN  clocks       fail port_skew/func/SS/core_clk: 0.082227 ns (at most 0.05745), lev_addr[23]$_DFF_P_/CLK at 0.9433, mean 0.861
    OPEN  electrical   fail slew/func/SS: 241 pins over; worst place11689/Y 0.5137 ns (at most 0.32)
    OPEN  equiv, rtl   fail macros: 20 of 3493 macro inputs differ from the synthesised netlist: u_tracker/scan_in[0], ...
    OPEN  constrained  fail endpoints/func: 12 endpoints are unconstrained: u_tracker/rsp0_class[10], ...
    OPEN  levels       fail cmc_bank: no run of its own has judged this GDS

Endpoints with less than 38 ps of setup slack at SS: 1,450 of 11,226 (749
negative); none at TT or FF.

This run overlapped a second full run of the bank's sign-off (which ended
SIGNOFF OPEN, every miss on its pending list), and that run empties the bank's
sign-off folder when it starts. The top's power check then counted the banks
without their power: it read 21.9 mW where signoff-1 of the top read 149 mW,
and static drop 0.52% where signoff-1 read 1.83%. Those two figures of
signoff-2 are not valid; power, ir and levels were run again alone once the
bank's run had ended: ``signoff run signoff/cmc_top.toml --only
power,ir,levels --record -j 12``, which wrote the power figure to
runs/signoff.csv again::

    PASS  power        4 of 4 items passed, 428 s
    FAIL  ir           0 of 2 items passed, 615 s
            fail drop/VDD: 1.829 % (at most 1.5), 12.8 mV at u_bank1 (312.003, 107.264)
            fail drop/VSS: 1.8663 % (at most 1.5), 13.1 mV at u_bank3 (556.947, 106.88)
    OPEN  levels       fail cmc_bank: build/signoff/cmc_bank/report.json says OPEN
    figures: power_mw=148.98

The top's flat timing and plan figures
were run on finish-2 and not again on finish-3, which differs from it only in
the layers of some west-edge pins and the wires to them.
