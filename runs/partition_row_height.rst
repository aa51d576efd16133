=========================
Partition row height
=========================

The plan made the partition row 136 um tall, the least that a bank's 84 um data
macros and 46.8 um tag macro allow, and sized the die at 475 by 192 um from
20,000 cells a bank and 22,000 for the tracker. With the real netlists (about
27,500 cells a bank and 45,000 for the tracker) the floorplan script made the
partitions wider instead, and two problems followed at 500 rows (135 um of
core):

- The bank's global route overflowed in the 4.2 um between the tag macro and
  the data macros, at both upper corners of the tag macro, where the logic of
  the middle gap and of the channels reaches the compare logic below::

      violation type: Horizontal congestion
          comment: capacity:26 usage:28 overflow:2
          bbox = (48.4500, 50.1600) - (49.0200, 50.7300) on Layer -

  368 of overflow on 167 gcell edges, with 10 rip-up rounds.
- The die came out 670.8 by 203.3 um, 3.3 to 1 against the specification's
  2.5 to 1.

We placed the bank again at 600 and at 560 rows. The width follows from the
utilization band, but never falls below what the four data macros and the
18 um gap between beats 1 and 2 need (113 to 115 um), so at 600 rows the bank
is macro-bound and falls under its band. 560 rows is the tallest row that keeps
the band, and flow/common.tcl now sets it for both partitions.

==================================  ==============  ==============  ==============
figure (cmc_bank)                   500 rows        600 rows        560 rows
==================================  ==============  ==============  ==============
outline (um)                        131.3 x 137.2   115.1 x 164.2   117.2 x 153.4
gap between tag and data macros     4.2             31.2            20.4
(um)
utilization at placement (%)        46.2            42.2            46.3
band at placement (%)               43.5 to 50.0    43.5 to 50.0    43.5 to 50.0
worst slack (ps)                    40.9            48.8            44.1
global-route overflow               368             0               0
==================================  ==============  ==============  ==============

The 500 and 600 row runs used one netlist (3,563 um²), the 560 row run the next
one (3,572 um²). The top's outline at 560 rows is in the top's placement record.
The specification's floorplan section still gives 136 um.
