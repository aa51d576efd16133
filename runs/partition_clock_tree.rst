=========================================
Partitions: first clock trees and routing
=========================================

The clock tree stage (flow/cts.tcl) builds a BUFx12 LVT tree with the SRAM
clock pins off it, hangs the SRAMs back on the register tree, restitches the
scan chains, moves late clock gates up the tree, then repairs setup with the
40 ps margin of placement and hold with a 6 ps margin, both corners loaded.
These runs were made on cmc_bank from one placed database (placement +41.4 ps,
no global-route overflow) and on cmc_tracker.

cmc_bank
========

================================================  ======  ======  ======  ======  ======
run                                               cts-1   cts-2   cts-3   cts-4   cts-5
================================================  ======  ======  ======  ======  ======
SRAM clock                                        leaf    leaf    early   early   early
hold cells allowed                                BUF     +HB     BUF     BUF     BUF
chains restitched by clock leaf                   no      no      no      yes     yes
late clock gates moved up                         no      no      no      no      yes
shift-path hold endpoints before repair           1,311   1,311   1,187   167     191
hold buffers                                      6,818   195     5,380   3,820   3,373
worst setup after repair (ps)                     failed  30.9    9.5     2.0     40.4
worst hold after repair (ps)                      failed  -49.6   3.1     5.5     1.6
utilization after the tree (%)                    failed  51.6    52.8    51.5    51.1
================================================  ======  ======  ======  ======  ======

What each run showed:

- cts-1. The tree builder gave the SRAMs a tree of their own, so they were
  taken off and hung back on buffers beside the leaf nearest each clk pin.
  Hold repair then needed 6,818 buffers, 214 of which found no legal site
  within 27 um (DPL-0036), all at the mouths of the data macro channels on the
  bank's north edge, where the line_data pins are.
- cts-2. With the HB delay cells allowed for hold, repair stopped after 195
  buffers with the warning RSZ-0064 and left -49.6 ps on an input port path.
  The HB cells were not tried again.
- cts-3. Each SRAM is now fed from the input of the buffer above its nearest
  leaf, so it is clocked about one buffer (35 ps at the slow corner) ahead of
  its registers. SRAM input hold endpoints fell from about 600 to a handful.
  Legalization may move a cell 80 um, which placed every hold buffer.
  Global routing of this database ended with 12,225 overflowed gcell edges,
  mostly over the data macros and in their channels, where 2,640 of the hold
  buffers stood.
- cts-4. The chains had been stitched by location before the tree, so
  neighbouring flops hung on different leaves: 975 leaf changes in a chain of
  1,230. Restitched leaf by leaf (flow/cts_scan_order.tcl), a chain changes
  leaf 134 to 163 times, and the shift-path hold endpoints fell from 1,187 to
  167. Most of the remaining buffers were chains of four or five on each
  line_data input.
- cts-5. The line data registers behind their clock gate were 46 ps after the
  mean register arrival at the fast corner (48.5 ps at the slow one), and the
  input budgets count from that mean with a minimum delay of 0. Gates whose
  registers come more than 25 ps late now move onto the input of the buffer
  that drives them (flow/cts_gate_skew.tcl)::

      mean register clock arrival 344.8 ps at the slow corner
      u_e4_line_clock_gate.u_icg   registers  512 offset  +25.6 ps, 1 moves, now   -2.7 ps

cts-6 repeated cts-5 on the bank with 20 um beat macro channels (place-7,
+45.5 ps, 40.1% utilization at placement): setup +40.1 ps, hold +4.2 ps,
3,727 hold buffers, 44.6% utilization after the tree. The wider channels were
made because global routing of cts-5 overflowed 235 gcell edges at the mouths
of the 14 um channels, where each channel's 256 line_data pins and their hold
buffers meet the macro pins. A trial global route of cts-6 overflowed none.

cmc_tracker
===========

The first tree on the tracker left -220.4 ps before repair and -46.7 ps after
it, with 1,200 endpoints under 38 ps. 524 of the failing endpoints were one
path shape::

      524 trace_valid[] -> u_queue.g_slot[].record[]$_DFF_P_/D

trace_valid selected which lane's record each queue slot loaded, so it fanned
out to 768 mux selects behind a 65% input budget. The queue now keeps both
lanes' records in every slot with a lane flag (commit "Trace queue: each slot
keeps both lanes' records"), and trace_valid steers four flops. The tracker
placed at -12.6 ps with that netlist, the worst paths from lev_way[0] into the
in-flight table (26 cells).

After the tree (cts-2, 2,928 hold buffers, 14.0% SLVT) the tracker read
-60.0 ps, with 678 endpoints under 38 ps. The failing paths start at the lev\_
inputs (line buffer head) and run 27 cells into the in-flight table and the
fill-row mirrors, and their capture flops sit 55 ps ahead of the mean clock
arrival::

    86 lev_stamp[] -> u_issue.g_mirror[].u_mirror.park_row_set[][]$_DFFE_PP_/D
    64 lev_addr[] -> iss_op_data[]$_DFF_P_/D
    40 lev_way[] -> u_issue.drain_line[]$_DFFE_PP_/D

Global routing (grt-1) left no overflow, but with its parasitics the tracker
read -119.5 ps and repair took it only to -115.9 ps. The fix belongs in the
RTL (the lev\_ head must reach the table through fewer levels, or be
registered) and has not been made.

Routing
=======

================================  ==================  ==================
figure                            cmc_bank            cmc_tracker
================================  ==================  ==================
global route overflow             0                   0
worst setup, global-route RC      -146.2 ps           -115.9 ps
worst hold, global-route RC       -31.2 ps            +4.5 ps
detailed route, first iteration   10,931 violations   26,930 violations
detailed route, latest iteration  86 (fourteenth)     26,930 (first)
================================  ==================  ==================

The bank's first global route with repair on its parasitics had to be
stopped: incremental routing of the repaired nets disabled the spacing rules
of the clock nets for congestion and had not ended after 30 minutes. The
global routing stage now routes once and repairs nothing, so the bank's
-146.2 ps is the slack of the clock tree stage's repair (+40.1 ps with
placement parasitics) read with global-route parasitics. The tracker's
global route ran with the earlier form of the stage, incremental repair
included (commit f6eb154).

Detailed routing ran at four threads on both partitions and had not finished
when this record was written. The bank's violations after each iteration
fell from 10,931 to 86 in thirteen iterations and stayed there in the
fourteenth (about 75 minutes)::

    10931 2901 2503 1147 736 551 442 413 323 264 157 96 86 86

The tracker's first iteration alone took about 55 minutes and left 26,930.
Neither partition has a routed database, a GDS, extracted timing or a
sign-off run yet, so the finish stage, the views for the top and the
project's own checks have not run on this design.
