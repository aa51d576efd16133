===========================================================
SRAM pin edges: detour and track usage after global routing
===========================================================

Each of the bank's five SRAMs has all of its pins on one M4 edge. The four data
macros face the two 22 um channels (data 0 east and data 1 west, data 2 east and
data 3 west), with pins at 288 nm pitch. The tag macro's 521 pins face west at
48 nm in four groups, so every M4 track in a group ends on a pin. The
specification's section Layers and congestion says that we judge congestion at
these edges by each net's excess length over its minimum Steiner tree and by a
fine grid at the pins, and not by global edge overflow alone.
checks/pin_congestion.tcl makes both measurements on a global-routed database.

The database measured is the bank's global route (5_grt.odb, sha256
7d8f4d42...fb7d3bf), built with the flow at commit 7f883b3 from the RTL before
the current round. The global router reported no overflow on it::

    M3              370254        180684           48.80%             0 /  0 /  0
    Total          1721979        518816           30.13%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 357403 um

The check was run as::

    env LEVEL=cmc_bank BUILD=<folder> THREADS=2 FLOW_HOME=/opt/orfs/flow \
      DATABASE=<bank>/5_grt.odb openroad -exit -no_init -threads 2 checks/pin_congestion.tcl

and took 15 s. It writes reports/pin_congestion.txt and a heat map of the
busiest edge under BUILD.

How it measures
===============

Every signal net with a pin on a fakeram_256x128, fakeram7_64x256 or
fakeram_256x64 and at least one other pin is measured (1,492 in the bank, with
92 single-pin nets and the 5 SRAM clock nets left out). A guide box covers whole
gcells (0.57 um here), so we take the wire between the centres of its end
gcells, one gcell shorter than the box. The router's own report_wire_length
counts the whole box (35,405 um against our 28,467 um on these nets). The tree
length is FLUTE's, which the check compares with the exact half perimeter on
every net of two or three pins. We give the excess over two trees. The tree over
the pin centres is the specification's measure. The tree over the centres of the
pins' gcells takes out the rounding of pins to gcells, so it is the router's own
detour, and it explains why 781 nets come out shorter than their tree over pin
centres.

The map covers a band 10 um wide outside each pin edge, in tiles of one gcell.
We use the gcell rather than the 1 um square because a guide places a wire no
closer than its gcell. Per tile and layer (M2 to M6), the free track length
comes from the database's track grid, less the macros' obstructions (M1 to M4)
and the supply wires. A track counts as blocked where a wire on it would come
closer to a strap than the spacing rule allows. The usage is the guide length
in the tile.

Results
=======

==============================  ==================  ==================
excess length (1,492 nets)      over pin centres    over gcell centres
==============================  ==================  ==================
total                           684.8 um (2.5%)     774.1 um (2.8%)
median                          -0.02 um (-0.2%)    0
90th percentile                 0.55 um (6.9%)      0.57 um
net2015, the worst              25.77 um (54.6%)    25.65 um
==============================  ==================  ==================

::

    master               nets  median um  median %    90th um    90th %   worst um  grid 50th  grid 90th
    fakeram_256x128      1064      -0.00      -0.0       0.59       8.5      25.77       0.00       0.57
    fakeram7_64x256       428      -0.08      -0.3       0.43       2.7       2.63       0.00       0.57

    net                                                      pins    tree um  routed um  excess um excess %    grid um
    net2015                                                     2      47.19      72.96      25.77     54.6      25.65
    u_data.macros\[1\].address\[6\]                             2      48.72      70.11      21.39     43.9      21.66

=========================  =====  ========  =========  ======  =======
pin edge                   edge   over 80%  over 100%  mean %  worst %
=========================  =====  ========  =========  ======  =======
data macro 0               east   1.6%      0.2%       28.5    125.0
data macro 1               west   0.6%      0.1%       33.0    83.3
data macro 2               east   0.6%      0.0%       34.6    100.0
data macro 3               west   0.9%      0.0%       26.2    87.5
tag macro                  west   0.4%      0.0%       23.7    84.6
all, 61,831 tile layers           0.9%      0.1%       29.7    125.0
=========================  =====  ========  =========  ======  =======

The worst tiles, and a tile where a guide runs with no free track::

    macro                                    layer tile at um         from edge um tracks   free   used   used % router c/u
    u_data.macros\[0\].u_sram.u_macro        M5    22.80 96.33           5.00     12    4.0    5.0    125.0      12/12
    u_data.macros\[0\].u_sram.u_macro        M6    22.80 98.61           5.00      9    0.0    1.0 no track        9/9

.. image:: cmc_bank_pin_congestion.png

The picture shows data macro 0's east edge, with panels M2 to M6 from left, the
pin edge at each panel's left and north up. White is unused, red full and dark
red over capacity. Grey rows have no free track.

What the figures say
====================

The pin edges themselves are not crowded. In the first two gcell columns
(1.1 um) M3 is almost unused (0.1% or less on average), which fits the
two-gcell macro extension that the global route stage sets, and M2 carries
0.5 to 11%. M4, the pin layer, averages 14 to 18% there at the data macros and
23 to 25% at the tag macro, and its worst tile anywhere in the bands is 75.1%,
so no M4 tile is over 80%. The dense tag pins are reached without crowding at
this grid.

The demand sits 1 to 5 um out. There M3 averages 60 to 65% along the data
macros, and many of its tiles stand at 81.2%, which is 13 of 16 tracks, the most
that the router uses with 15% held back. M5 averages 50 to 60% at the data
macros. The only tiles over 100% are where supply straps take tracks, both in
the channel between data macros 0 and 1. At x 22.80 um, 5 um east of data macro
0, a VSS and VDD strap pair on M5 leaves 4 of 12 tracks, and five guides pass
through some of its gcells between y 96 and 131 um (13 tiles at 125%). On M6, 29
tile layers carry a guide in a gcell row where a strap pair leaves no track at
all (the listed ones at y 98.61 um). The router stored the full track count for
these gcells (12 on M5, 9 on M6), so its overflow report does not show them, and
detailed routing will have to move those wires. Its stored usage also runs
higher than ours (up to 16 of 16 on M3), which fits the tracks held back being
counted as used. We have not confirmed that in the router's source.

Detour is small on most nets. The median excess is zero over gcell centres
(-0.02 um over pin centres) and the 90th percentile is one gcell. The 20 worst
nets have two pins and 16.6 to 25.8 um of excess (23 to 68%), and every one is
an address or write-data input of data macro 0 or 1. Their guides show C-shaped
detours. The address bits from buffers in the east channel (x 85 to 90 um) run
up into the north strip (y 151 to 152 um) and back down 11 um. The write data of
data macro 0 (wd_in[7], wd_in[8]) leave the pin edge on M4 for 12 um east, run
down on M5 at x 29 to 30 um, and come back 12 um on M4 to their buffers below.
These detours and the strap tiles point to one place, the channel between data
macros 0 and 1, rather than to the pin edges.

What was not checked
====================

- Vias and pin access are not counted in the map. A wire that ends in a gcell
  is taken to the gcell's centre, so the stub to a pin within its gcell is
  left out of both the length and the usage.
- The tracker was not measured, since no global-routed tracker database of this
  round was at hand. The top has no SRAM, and the check fails on it by design.
- The length of detailed wires (used when a net has them) was not exercised,
  and the map reads guides only, so it cannot run on a database without them.
- The specification gives no limit for the excess or the tile usage, so the
  check reports figures and fails only when it cannot measure.
- Pin positions are the SRAM abstract's (fakeram LEF), so the figures are
  estimates for a real macro's pin edge.
- The map was not compared with the detailed route of the same database.

tests/cases/pin_congestion_no_guides.tcl runs the check on the placed database
and on this global route with its guides removed. The check failed on both, as
it must (4 s)::

    FAIL (not run): the database has no gcell grid, so it was not globally routed
    FAIL (not run): 1492 of 1492 SRAM nets have no global-route guides and no wires (first: u_data.macros\[0\].u_sram.read_data\[0\])
