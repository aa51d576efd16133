================================
cmc_tracker: first placements
================================

The tracker was placed from four netlists of its RTL while the RTL was being
reworked, from 68,060 cells down to 45,132 cells (6,026 um², 8,420 flops). The
plan assumed 22,000 cells. The floorplan script sizes the outline from each
netlist's area as for the bank, so the tracker is now 126.7 by 137.2 um and
holds 46.4% at placement, inside its band of 41.9 to 48.1%.

Timing at the slow corner, ideal clocks, 5% derates, 35 ps of uncertainty,
after repair with a 40 ps setup margin, on the current netlist::

    worst slack -4.2 ps
    total negative slack -8.0 ps
    endpoints under 38 ps of slack 1272

The worst paths start at lev_addr, which has an input budget of 402 ps, and
run 20 cells through the in-flight search into pending_valid and iss_op_data.
The 1,272 endpoints under 38 ps are more than the 3% ECO budget can repair at
900 MHz, so the tracker's RTL or its lev_ budget still has to give that much.

Deep paths in the RTL
---------------------

The second netlist showed what placement can't recover: lev_addr reached the
fill-row mirrors, the queue count and trace_ready within the cycle, through
the in-flight search, in 51 cells (-651.8 ps), and
u_issue.u_inflight.entry_draining into the mirrors took 49 cells (-349.2 ps).
The RTL was changed after that run, and the third netlist came to -73.5 ps.

Second repair round
-------------------

On the third netlist the first round of repair_timing stopped at -73.5 ps with
2,259 endpoints under 38 ps. A second round on the legal placement, with
cloning and load splitting added to the moves, took the same database to
-6.8 ps and -0.36 ns of total negative slack in 189 s. The placement script
now runs both rounds.

Floorplan changes
-----------------

The log macro moved from the south-east corner to the south edge over the
result pins, mirrored so that its pins face east, because the placer had put
the log write queue next to the merge, 100 um west of the macro. The lev_ pins
moved from the north-east corner to the middle of the east half of the north
edge, over the in-flight table (its flops' centre was at x = 91 um of 166).

=====================================  ==========  ==========  ==========  ==========
figure                                 netlist 1   netlist 2   netlist 3   netlist 4
=====================================  ==========  ==========  ==========  ==========
netlist cells                          68,060      47,171      45,788      45,132
repair rounds                          1           1           1           2
cells at placement (without taps)      75,788      53,903      50,544      49,767
cell area, taps included (um²)         9,769       7,692       7,429       7,437
utilization at placement (%)           45.3        46.9        46.2        46.4
worst slack (ps)                       -180.7      -651.8      -73.5       -4.2
total negative slack (ns)              -129.7      -603.8      -55.5       -0.008
SLVT share (%)                         4.1         5.4         4.9         9.1
static drop, VDD / VSS (%)             not run     0.37/0.40   0.49/0.50   0.52/0.42
global-route overflow                  not run     not run     not run     0
placement run time (s)                 667         608         355         470
=====================================  ==========  ==========  ==========  ==========

Two later netlists placed at +16.6 ps and +37.0 ps with the same flow. At the
560-row partition height (see the partition row record) the current netlist
of 44,903 cells places at +30.2 ps, with 184 endpoints under 38 ps, 9.1% SLVT
and 46.6% utilization.

Not run yet: clock tree, hold and routing.

.. image:: cmc_tracker_place.png
