=============================
cmc_bank: first placement
=============================

The bank's first netlist has 28,031 cells, 4,922 flops and 3,584 um² of cells,
against the 20,000 cells that the plan assumed. The floorplan script sizes the
outline from that area: 1.15 for scan and repair gives the expected placed area,
1.2 more for the clock tree and hold buffers gives the final area, and at 54%
that needs 8,793 um² of rows. With the four data macros along the north edge and
the tag macro at the south centre, the bank comes out 131.3 by 137.2 um, so D1
and D2 stand 34 um apart instead of back to back. That gap holds logic with its
own taps.

Two faults showed in a placement of an earlier netlist of the same RTL, and both
are fixed in the scripts:

- repair_tie_fanout ran only on the RVT tie cell, but synthesis had used the LVT
  one. One TIELOx1 drove 92 tag macro inputs (463 fF), and its buffers failed
  the slew limit::

      _48495_/A    320.00   338.44   -18.44 (VIOLATED)

  The script now runs repair_tie_fanout on every tie cell of the three
  threshold voltages.
- The floorplan check reported 450 supply pins without a supply net, all on
  cells that repair had added. The placement script now runs global_connect
  before it writes the database.

Timing at the slow corner, with ideal clocks, 5% derates and 35 ps of
uncertainty, after repair with a 40 ps setup margin::

    worst slack 42.4 ps
    total negative slack 0.0 ps
    endpoints under 38 ps of slack 0

The worst path runs from the E6 address register through the write buffer
match into rsp_class (22 cells, 1,031 ps). The SRAM read paths have 60 ps or
more.

Power grid
----------

M5 straps at 5.4 um and M6 straps at 10.8 um leave the static drop far under
the 1.5% share. The estimate counts the specification's 3.0 mW for each data
macro and 2.0 mW for the tag macro, cells at the slow corner with the default
activity (22.6 mW in all), and the supply entering on the M6 straps. The worst
point is a row end beside the tag macro. Sign-off measures the drop again on the
routed database with the workload's activity, so this is an estimate.

=========================================  =============  =============
figure                                     first run,     this run
                                           earlier
                                           netlist
=========================================  =============  =============
cells (without taps)                       27,255         27,398
cell area, taps included (um²)             4,161          4,160
utilization at placement (%)               46.4           46.3
worst slack (ps)                           42.7           42.4
SLVT share (%)                             0.2            0.2
supply pins without a net                  450            0
slew violations                            2              0
static drop, VDD / VSS (%)                 not run        0.38 / 0.32
scan chains (flops)                        4 x 1,197      4 x 1,230
=========================================  =============  =============

The utilization band at placement is 43.5 to 50.0% (54% less 8 to 24%), so the
outline holds. The final figure waits for the routed database. Not run yet:
clock tree, hold, routing, and congestion beyond global placement's estimate.

.. image:: cmc_bank_place.png
