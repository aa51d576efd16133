=============================
cmc_top: first placements
=============================

The top was placed with the partitions as blocks, from the abstracts written
after their placement (LEF and a Liberty view per corner). Its own netlist has
13,961 cells and 3,817 flops: the line buffer, the four crossbar registers, the
AHB-Lite slave and bridge, registers, counters and the reset logic.

The first run missed by 1.45 ns on one path only::

    Startpoint: hresetn (input port)
    Endpoint: ahb_hreadyout (output port clocked by ahb_clk)
                                -1454.7   slack (VIOLATED)

That path is the wait-state gate added to the AHB-Lite slave, which holds a
transfer that starts in the first hclk cycle after hresetn rises until the
slave's own synchronizer has released (the testbench's resets run had found
such a read answered OKAY without data). The SDC bounded it by one core_clk
period, but the port's output delay is half of the 5 ns hclk period, which left
a negative budget. The bound is now one hclk period, with the reason written
beside it.

The second run, with that bound, at the slow corner with ideal clocks, 5%
derates, 35 ps of uncertainty and repair with a 40 ps setup margin::

    worst slack 43.4 ps
    total negative slack 0.0 ps
    endpoints under 38 ps of slack 0

The worst path is rst_n through the ready gate to trace_ready (48.2 ps), then
scan_out[0] from the register read data (51.3 ps). The placement-time global
route estimate still reports overflow on 1,005 edges, in the north strip over
the line buffer and at the mouths of the channels between partitions. That is
the first thing to look at before routing, with the congestion map and the
excess length of the line bus nets over their Steiner minimum.

================================  ===========  ===========
figure                            place-1      place-2
================================  ===========  ===========
worst slack (ps)                  -1,454.7     43.4
total negative slack (ps)         -1,454.7     0.0
cells (without taps)              16,597       16,578
static drop VDD / VSS (%)         0.35 / 0.35  0.26 / 0.27
global-route overflow (edges)     1,242        1,005
================================  ===========  ===========

Not run yet: clock tree, hold, routing, flat timing across the partitions.

.. image:: cmc_top_place.png
