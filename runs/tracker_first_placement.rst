================================
cmc_tracker: first placements
================================

The tracker was placed from two netlists of its RTL. The first had 68,060 cells
(8,073 um²), the second, from the current RTL, has 47,171 cells (6,155 um²)
and 8,379 flops. The plan assumed 22,000 cells. The floorplan script sized the
outline from each netlist's area as for the bank, so the tracker is 129.3 by
137.2 um in the second run and holds 46.9% at placement, inside its band of
41.9 to 48.1%.

Neither run comes near the placement target of -57 ps. Timing at the slow
corner, ideal clocks, after repair with a 40 ps setup margin::

    worst slack -651.8 ps
    total negative slack -603805.2 ps
    endpoints under 38 ps of slack 5863

The paths are too deep for one cycle, and placement can't recover that. These
were the worst of each kind in the second run:

===============================  ========  =======  =====  ===================================================
from                             slack     arrival  cells  worst endpoint
                                 (ps)      (ps)
===============================  ========  =======  =====  ===================================================
lev_addr (input delay 402 ps)    -651.8    1,737    51     u_issue.g_mirror[2].u_mirror.park_age[1][0]
lev_addr                         -650.5    1,740    52     u_queue.count[2], trace_ready
u_issue.u_inflight.entry_        -349.2    1,434    49     u_issue.g_mirror[2].u_mirror.park_age[1][0]
draining[3]
trace_valid[0] (input delay      -41.0     1,126    7      u_queue.g_slot[1].record[159]
747 ps)
rsp0_valid (input delay 919 ps)  +146.0    926      7      trig_mismatch
===============================  ========  =======  =====  ===================================================

In the first netlist the worst paths were the same kind but shallower: lev_addr
into u_issue.u_inflight.entry_tail (24 cells, -180.7 ps) and
u_queue.read_pointer into next_stamp (36 to 40 cells, -166 ps). The line event
on lev_ now reaches the fill-row mirrors, the queue count and trace_ready
within the cycle, through the in-flight search. Those paths need a register or
a shallower decision in the RTL.

Between the two runs the floorplan changed in two places. The log macro moved
from the south-east corner to the south edge over the result pins, mirrored so
that its pins face east, because the placer had put the log write queue next to
the merge, 100 um west of the macro. The lev_ pins moved from the north-east
corner to the middle of the east half of the north edge, over the in-flight
table (its flops' centre was at x = 91 um of 166).

=========================================  ===============  ===============
figure                                     first netlist    current RTL
=========================================  ===============  ===============
cells (without taps)                       75,788           53,903
cell area, taps included (um²)             9,769            7,692
utilization at placement (%)               45.3             46.9
worst slack (ps)                           -180.7           -651.8
total negative slack (ns)                  -129.7           -603.8
SLVT share (%)                             4.1              5.4
static drop, VDD / VSS (%)                 not run          0.37 / 0.40
scan chains (flops)                        4 x 2,000        4 x 2,095
placement run time (s)                     667              608
=========================================  ===============  ===============

Still open: the tracker misses its placement target by about 600 ps, and the
views written from this database carry those paths into the top. Not run yet:
clock tree, hold and routing.

.. image:: cmc_tracker_place.png
