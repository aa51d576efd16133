=========================
cmc_top: first placements
=========================

The top places the tracker against the die's west edge and the four banks east
of it in one row, 5.4 um apart, between a 34 um south strip and a 30 um north
strip. Its own netlist has 13,961 cells (2,025 um², 3,817 flops). The
partitions are read as the abstracts and slow-corner models written from their
placed databases, so the top's timing leaves out paths inside them and its
clocks are ideal.

Timing at the slow corner with the partitions' models, after repair with a
40 ps setup margin::

    worst slack 46.3 ps
    total negative slack 0.0 ps
    endpoints under 38 ps of slack 0

The worst path is rst_n to trace_ready (8 cells, 356 ps against a bound of
402 ps), then rst_n to line_ready.

What changed between runs
-------------------------

- rst_n first entered at the middle of the south edge, 400 um from
  trace_ready on the west edge, and that path had 13.6 ps. The pin now enters
  30 um east of the tracker, between trace_ready and line_ready (46.3 ps).
- The first stitching joined only the top's own flops. The chains now run
  through all 20 partition chains, each followed by a DLLx1 lockup latch on the
  partition's clock net, and balance seven core chains at 4,496 to 4,930 flops.
  The AHB-clock flops (8) form chain 7. A chain that ended on a lockup latch
  launched scan_out at the falling edge and missed the functional output
  budget::

      -444.3 scan_lockup_u_tracker_3/Q -> scan_out[1]

  so every chain now starts with its partition chains and ends on at least 8
  of the top's own flops.
- With a partition halo of exactly half the channel (2.7 um, ten rows), the M5
  straps stopped on the first rail of the north strip, which lost its vias.
  The drop estimate on VSS read 2.71%, and 4.89% once the M6 straps were made
  twice as dense, all on that first row. A halo of 2.835 um keeps the halo's
  edge off the rows, and the drop fell to 0.34%.
- One run read -1,468.6 ps from hresetn to ahb_hreadyout, where a
  set_max_delay of one core period met the port's output delay of 2,500 ps.
  The constraints changed before the next run and the path has not shown since.

=========================================  ==============  ==============
figure                                     first run       this run
=========================================  ==============  ==============
partition row (rows)                       500             560
die (um)                                   713.2 x 194.4   603.2 x 219.5
aspect ratio                               3.7 : 1         2.75 : 1
worst slack (ps)                           13.6            46.3
cells at placement (without taps)          16,900          16,292
utilization of the strips (%)              7.7             7.6
static drop, VDD / VSS (%)                 0.92 / 0.45     0.36 / 0.34
partition chains on the top's chains       0               20
global-route overflow                      not run         575
=========================================  ==============  ==============

The global-route overflow is one track on each of 568 gcell edges over the
partitions. Above a partition only M7 is free, and the M7 supply straps fill
most of a gcell column, so two or three nets that cross a partition north to
south overflow each column that they share with a strap. Detailed routing has
not been run on it.

The drop estimate counts only the top's own cells (6 mW). The partitions' own
current also passes the M7 straps and their vias, and the views carry no power,
so that share is not in this figure. The strips are 7.6% full. They are sized
for the wires that run east and west in them, so the top has no utilization
target, only a ceiling of 70% in the floorplan check.

Later placements
----------------

Two more placements were made with the views of the placed partitions
(place-3 and place-4 in the runs table). place-3 read the 117.2 um banks and
gave +14.1 ps and 844 overflowed gcell edges. Every one of them is a vertical
edge with no capacity and one net on it (``capacity:0 usage:1 overflow:1``),
in columns over the partitions and along the die's west edge beside the
tracker, where trace_ready runs from the tracker's west-edge pin down to its
gate in the south strip. A trial with 10.8 um channels between the partitions
gave 1,113, so the channels are not the cause. place-4 read the 127.1 um banks
with 20 um macro channels (die 648.5 by 219.5 um) and gave +43.2 ps and 1,113
overflowed edges of the same kind.

Flat timing of the placed netlists (checks/flat.tcl, placement parasitics)
found a path that the top's own run cannot see::

    -393.2 ps  u_bank3 rsp_valid -> u_tracker -> trig_stop

About 850 ps of it is the 90 fF top net from bank 3 to the tracker and the
tracker's input buffer. The tracker's view gives rsp3_valid a scalar setup of
454 ps, which ignores the slow slew at the pin, so the top's repair left the
net unbuffered.

A clock tree was tried on place-4 and stopped: with views written from
placed partitions, which have no clock tree, the top read -3.3 ns of setup at
the partitions' scan inputs and -2.8 ns of hold at their result inputs. The
top's tree needs the views of the finished partitions.

West strip and ready gates (place-5, place-6)
---------------------------------------------

These two placements read the bank view written from the re-floorplanned
bank's placement (117.1 um wide) and the tracker's placed view, so their
timing is an estimate in the same way as above.

The overflow of place-4 came from six nets. Four were long-wire buffers of
scan hops and scan_en, placed at the south and north strips straight across
a bank, with 269 overflowed edges each; the other two were tracker_trace_ready
and trace_ready (37 edges). The tracker stood on the die's west edge, so its
trace_ready pin could be reached only from outside the die, while the reset
gate of trace_ready sat in the south strip. An 8.1 um west strip now lies
between the die edge and the tracker (flow/floorplan_cmc_top.tcl), and the
ready gates of trace_ready and line_ready are fixed beside their ports.

Global routing outside the flow, at one thread::

    place-4  M2-M7, 10 rounds   M7 resource   778,802, demand    209, overflow 3,976
    place-5  M2-M7, 50 rounds   M7 resource   809,461, demand     77, overflow 0
    place-5  M2-M8, 10 rounds   M7 resource 1,554,860, demand 16,102, overflow 0

With M7 as the top routing layer the global router gives M7 no capacity over
the partitions, although their abstracts block M1 to M6 only; with M8 allowed
it does. The plan's top routes M1 to M7, so M8 stays out, and the crossing
nets have to use the channels.

=========================================  ==============  ==============
figure                                     place-5         place-6
=========================================  ==============  ==============
west strip and fixed ready gates           strip only      both
worst slack (ps)                           8.9             55.2
worst path                                 rst_n to        rst_n to
                                           trace_ready     line_ready
overflowed edges, 10 rounds (place stage)  807             269
overflowed edges, 50 rounds (outside)      0 (place-5)     not run
=========================================  ==============  ==============

In place-5 the trace_ready gate was still in the south strip, 96 ps of wire
from its port. The 269 edges of place-6 are one scan_en branch across bank 1; the
global routing stage runs 50 rounds, which cleared all 807 of place-5.

Not run yet at the top: clock tree, hold and routing.

.. image:: cmc_top_place.png
