=================
Integration guide
=================

orpiment-cmc is the cache reference model checker for one emulated core. It
shadows the core's L1 data cache from the trace and line channels of the
emulation fabric, and it raises a trigger when the emulated cache reports an
outcome or data that its own copy does not predict. The emulation chip carries
eight of them, one for each emulated core. Each is handed over as one hard
block, cmc_top, in ASAP7. The block ships in two revisions: the base at
870 MHz (1.149 ns) and the 900 MHz revision (1.111 ns), which is made from the
base by timing ECO rounds on its routed database.

Inside, cmc_top places five hardened partitions as blocks: cmc_bank four times
(u_bank0 to u_bank3) and cmc_tracker once (u_tracker). The chip needs only the
views of cmc_top. The partitions' views are handed over too, for flat timing
and for an integrator who hardens the partitions on their own.

Figures in this guide come from the third routed pass (see the run record
"Third routed pass: RTL round, new outline and repairs") unless marked
otherwise, and each names the run that made it. The block is not signed off
yet, and the open items are listed under Caveats.

Deliverables
============

``make handoff`` writes one folder for each revision and level from the final
databases. The 900 MHz revision is built with a 1,111 ps core period into its
own folders below the base's (build/900/LEVEL), and its top reads the partitions' views of the
same revision. The routed databases and the ECO scripts are handed over with
the views.

::

    build/handoff/
        870/README                 revision, period and how each view was written
        870/cmc_top/               the views below, for cmc_top
        870/cmc_bank/              the same for cmc_bank
        870/cmc_tracker/           the same for cmc_tracker
        900/...                    the same for the 900 MHz revision
        logs/REVISION/LEVEL/       a log for every view written by a session

.. list-table:: Files of each level's folder
   :header-rows: 1
   :widths: 25 75

   * - file
     - content
   * - LEVEL.gds
     - Layout. The top's GDS has the partitions' layouts merged. The kit ships
       no layout for its fakeram SRAMs, so their cells are empty.
   * - LEVEL.lef
     - Abstract with outline, pins and obstructions. The partitions' abstracts
       come from the flow's abstract stage, the top's from the hand-off
       script, which blocks the layers that the level occupies (M1 to M7 at
       the top).
   * - LEVEL.v
     - Routed netlist with scan, without physical-only cells.
   * - LEVEL_SS.lib, LEVEL_TT.lib, LEVEL_FF.lib
     - Timing model at SS (0.63 V, 100 C), TT and FF (0.77 V, 25 C), written
       one corner a session. The top's model reads the partitions' models of
       the same revision and corner.
   * - LEVEL_SS.spef, LEVEL_TT.spef, LEVEL_FF.spef
     - Extracted parasitics. The kit's extraction rules hold one process
       corner, so the three files are one extraction.
   * - LEVEL.func.sdc, LEVEL.shift.sdc
     - Standalone constraints of each mode. They are written with OpenSTA from
       the project's SDC on the final netlist and read no other script. Each
       is kept only when it times exactly as the project's SDC (same clocks,
       constrained endpoints and worst slack at each corner). Port delays are
       referenced to the register nearest the mean clock arrival, so they
       describe the block alone and not the chip's budgets.

``make handoff`` ran on the final databases of the seventh pass
(runs/seventh_pass.rst) for both revisions, and each hand-off SDC passed its
check. The partitions' LEF and Liberty quoted below are the views that the
flow wrote beside their final databases in the third pass.

Pins and outline
================

cmc_top
-------

The block is a rectangle of 578.016 by 230.850 um (2.50 to 1, 133,435 um2,
signoff-3 of the top) with its long edges north and south. The partitions
stand in one row, 158.76 um tall, between a south strip of 148 rows (40 um)
and a north strip of 111 rows (30 um). An 8.1 um west strip lies between the
die's west edge and the tracker, and 5.4 um channels separate the partitions.
The derivation is in the specification, section Floorplan.

=========  ================  ==================
instance   origin (um)       size (um)
=========  ================  ==================
u_tracker  8.064, 41.088     84.348 x 158.760
u_bank0    97.920, 41.040    115.722 x 158.760
u_bank1    219.024, 41.040   115.722 x 158.760
u_bank2    340.128, 41.040   115.722 x 158.760
u_bank3    461.232, 41.040   115.722 x 158.760
=========  ================  ==================

All partitions are placed R0. The pins below are those of the final database
(finish-4 of the top). Positions are along the edge, from the south-west
corner.

.. list-table:: cmc_top pins
   :header-rows: 1
   :widths: 38 10 12 40

   * - ports
     - edge
     - layers
     - position (um)
   * - trace_valid[1:0], trace_record[383:0] (386 pins)
     - west
     - M4, M6
     - 43.4 to 190.2, each level with the tracker pin of the same name
   * - trace_ready
     - west
     - M4
     - 190.6
   * - trig_mismatch, trig_stop, trig_summary[7:0]
     - west
     - M4
     - 192.1 to 197.5
   * - line_valid, line_kind, line_addr[47:6], line_way[1:0],
       line_stamp[15:0], line_data[511:0], line_ready (575 pins)
     - north
     - M5, M3
     - 221.2 to 453.6, over bank1 and bank2
   * - hclk, hresetn, AHB-Lite ports (88 pins)
     - south
     - M5, M3
     - 2.5 to 89.9, under the tracker
   * - rst_n
     - south
     - M5
     - 123.5
   * - clk, scan_en, scan_mode, scan_in[7:0], scan_out[7:0]
     - south
     - M5
     - 279.5 to 298.5, clk at 290.1
   * - VDD, VSS
     - whole die
     - M7
     - vertical straps (see Power and static drop)

The trace pins line up with the tracker's pins across the west strip. The
fabric drives the trace records with no retiming flop, so the block's west
edge must face it directly. The block routes on M1 to M7, so the chip may
route over it only on M8 and above.

Partitions
----------

A partition routes on M1 to M6 and has its supply pins on M6 straps (15 for
each net). Pin sides follow one rule list per level, and the floorplan places
each group by query.

.. list-table:: Partition pins (final databases, finish-3 of the bank and finish-2 of the tracker)
   :header-rows: 1
   :widths: 18 10 12 60

   * - level
     - edge
     - layers
     - pins, from west to east or south to north (um)
   * - cmc_bank, 115.722 x 158.760 um
     - north
     - M5, M3
     - line_data[511:0] at 2.2 to 113.6, beats 0 and 1 over the west half
   * -
     - south
     - M5, M3
     - req\_ (167) at 2.2 to 40.1, then clk, rst_n and scan (11) at 46.4 to
       69.4 under the tag macro, then rsp\_ and evt\_ (63) at 75.8 to 113.3
   * - cmc_tracker, 84.348 x 158.760 um
     - west
     - M4, M6
     - trace\_ (387) at 2.3 to 149.5, trig\_ (10, M4) at 151.0 to 156.4
   * -
     - north
     - M5, M3
     - lev\_ (62) and iss_lev\_ (4) at 42.4 to 62.6
   * -
     - south
     - M5, M3
     - csr\_ and evt\_ (80) at 2.1 to 9.0, clk, rst_n and scan at 9.0 to 9.9,
       rsp0\_ to rsp3\_ (232) at 10.0 to 30.0, iss\_ requests (604) at 30.1
       to 82.2

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 24 20 22

   * - clock
     - port
     - SDC name
     - func period
     - shift period
     - setup / hold uncertainty
   * - core
     - clk
     - core_clk
     - 1.149 ns (870 MHz), 1.111 ns (900 MHz)
     - 10 ns
     - 35 / 8 ps (300 ps setup in shift)
   * - AHB-Lite
     - hclk
     - ahb_clk
     - 5.0 ns, asynchronous to core_clk
     - 10 ns
     - 150 / 8 ps (300 ps setup in shift)

The SDC writes 35 ps of setup uncertainty on core_clk in both revisions, which
is the specification's 3% of 1.149 ns rounded up and more than its 33.3 ps at
1.111 ns. The on-chip variation derate is 0.95 early and 1.05 late on cells
and nets.

clk enters at the middle of the south edge. The top builds its own trunk in
the south strip: one spine of buffers to a tap beside each partition's clk
pin, and a second spine, behind a delay chain, to taps over the top's register
clusters, which reach the north strip through the channels. The tree builder
works only below the taps, and each tap is then balanced with buffers, where a
partition's tap counts its clk pin plus the middle of its view's min and max
clock tree path. hclk enters at the south-west and drives a small local tree
for the AHB-Lite slave, the hclk half of the bridge and its synchronizers.

In the third pass the balanced taps lay between 740.2 and 761.1 ps at SS on
placement parasitics (cts-5 of the top). The partitions' taps read 748.3 ps
(u_tracker), 761.0, 744.9, 759.0 and 753.7 ps (u_bank0 to u_bank3), each
counting its view's insertion. The current flow gives clock gates and directly
clocked registers separate taps. It has not been run yet.

.. list-table:: Clock insertion delay, rising edge (ps)
   :header-rows: 1
   :widths: 40 12 12 12 24

   * - point
     - SS
     - TT
     - FF
     - run
   * - cmc_bank clk pin, min / max clock tree path of its view
     - 197.2 / 368.6
     - 153.8 / 299.6
     - 128.7 / 262.0
     - views of the bank's finish-3 database
   * - cmc_bank, mean arrival at its port registers
     - 328.6
     - 247.3
     - 203.5
     - signoff-2 of the bank
   * - cmc_tracker clk pin, min / max clock tree path of its view
     - 226.5 / 270.8
     - 171.6 / 212.4
     - 140.3 / 178.9
     - views of the tracker's finish-2 database
   * - cmc_tracker, mean arrival at its port registers
     - 281.1
     - 207.3
     - 167.0
     - signoff-2 of the tracker
   * - cmc_top clk port, mean arrival at the port registers
     - 743.9
     - 579.7
     - 485.0
     - signoff-3 of the top
   * - cmc_top hclk port, mean arrival at the port registers
     - 82.9
     - 60.8
     - 48.7
     - signoff-3 of the top
   * - cmc_top clk and hclk ports, min / max clock tree path of the top's
       own view
     - not measured
     - not measured
     - not measured
     - the top's Liberty view has not been written

The port registers do not all sit at the mean. At SS the one farthest from it
lies 64.6 ps away in the bank (signoff-2), 18.2 ps in the tracker (signoff-2)
and 177.2 ps in the top, where lev_addr[17] is clocked at 566.8 ps against the
mean of 743.9 ps (signoff-3). The specification allows 57.45 ps, so the bank
and the top miss (see Caveats).

Resets and checking
===================

rst_n resets the core domain and hresetn the AHB-Lite domain. Both are active
low, asserted asynchronously and released through synchronizers inside the
block. Each must stay low for at least the minimum length given in the
specification, section Resets, whichever reset it is and whether or not the
other is asserted too. Either may be asserted alone. An hresetn alone leaves
checking running. While rst_n is low, trace_ready and line_ready are 0 and
every register transfer gets an ERROR response, and so may a transfer whose
address phase comes before the fourth hclk edge after rst_n rises, even with
trace_ready and line_ready already high.

rst_n reaches trace_ready and line_ready through one gate beside each port,
and hresetn reaches ahb_hreadyout through one gate. The block's SDC bounds
these paths and the paths to the synchronizers' clear pins to one core_clk
period (one hclk period for ahb_hreadyout) with no hold check, and the chip's
constraints should do the same.

After rst_n the shadow cache is empty and checking is off. The shadow can only
follow an emulated cache that is empty too, so one of the following must hold:

- rst_n is asserted together with the emulated core's reset, or
- software enables checking only after the emulated cache was invalidated.

Port budgets
============

Every budget is the delay outside the block as a share of its clock's period,
with a minimum of 0, counted from the mean clock arrival at the block's
registers. Every input is driven by BUFx4_ASAP7_75t_R and every output loads
5 fF. The budgets are the same share in both revisions. They are derived, in
ps for each revision, in the specification, section Budgets.

The tables give the worst setup slack at SS and the worst hold slack over the
three corners, both in the func mode, from the per-endpoint slack tables of
each level's sign-off run. A group meets its budget when both are at least 0.
For an input the path ends at its first flop or, where the port feeds a
partition, at that partition's pin as its Liberty view times it. For an
output it is the slack at the port. In the
shift mode every group's setup slack is above 1.5 ns and hold is as in func.

.. list-table:: cmc_top (signoff-3 of the top)
   :header-rows: 1
   :widths: 34 22 12 12 20

   * - ports
     - budget
     - setup (ps)
     - hold (ps)
     - met
   * - trace_valid, trace_record
     - input 65% of core_clk
     - -56.1
     - +33.3
     - no (setup at SS)
   * - trace_ready
     - output 65%
     - +137.6
     - +2.9
     - yes
   * - trig\_
     - output 50%
     - +267.2
     - +19.2
     - yes
   * - line_valid to line_data
     - input 45%
     - +19.8
     - -32.8 (FF)
     - no (hold at TT and FF)
   * - line_ready
     - output 40%
     - +173.8
     - +96.3
     - yes
   * - AHB-Lite inputs
     - input 50% of ahb_clk
     - +1,926.7
     - +3.6
     - yes
   * - AHB-Lite outputs
     - output 50% of ahb_clk
     - +2,053.9
     - +52.8
     - yes
   * - scan_in[6:0], scan_in[7]
     - input 50% of core_clk, of ahb_clk for [7], 50% of 10 ns in shift
     - -2.7
     - +63.8
     - no (scan_in[0] at SS)
   * - scan_out[6:0], scan_out[7]
     - output 50%, as scan_in
     - +112.8
     - +24.9
     - yes
   * - rst_n, hresetn
     - no budget, one core_clk period to the synchronizers
     - +1,059.2
     - not checked
     - yes

The failing trace path runs from trace_valid[0] into the tracker's pin of the
same name. The failing line inputs are 896 of the 995 hold endpoints that fail
at FF, from line_data and line_addr into the line buffer's entries.

.. list-table:: cmc_bank (signoff-2 of the bank)
   :header-rows: 1
   :widths: 34 22 12 12 20

   * - ports
     - budget
     - setup (ps)
     - hold (ps)
     - met
   * - req\_
     - input 55%
     - +97.0
     - -20.5 (FF)
     - no (hold at TT and FF)
   * - rst_n
     - input 20%
     - +222.0
     - +5.6
     - yes
   * - line_data
     - input 35%
     - +376.9
     - +10.8
     - yes
   * - rsp\_, evt\_
     - output 80%
     - +67.2
     - +29.3
     - yes
   * - scan_in
     - input 40%
     - +343.1
     - +15.0
     - yes
   * - scan_out
     - output 40%
     - +413.9
     - +46.2
     - yes

The bank's run read a configuration whose line_data limit predated the 35% of
its SDC, and its sdc check failed there. A run of the sdc check alone with the
corrected configuration passed.

.. list-table:: cmc_tracker (signoff-2 of the tracker)
   :header-rows: 1
   :widths: 34 22 12 12 20

   * - ports
     - budget
     - setup (ps)
     - hold (ps)
     - met
   * - trace_valid, trace_record
     - input 67%
     - +14.2
     - -8.3 (SS)
     - no (hold at every corner)
   * - trace_ready
     - output 70%
     - +88.4
     - +88.5
     - yes
   * - trig\_
     - output 52%
     - +211.8
     - +48.1
     - yes
   * - iss\_
     - output 80%
     - +8.5
     - +42.7
     - yes
   * - lev\_
     - input 35%
     - +6.1
     - +10.2
     - yes
   * - rsp0\_ to rsp3\_
     - input 45%
     - -2.1
     - +0.5
     - no (setup at SS)
   * - csr\_ inputs, rst_n
     - input 25%
     - +118.3
     - +32.4
     - yes
   * - csr\_ outputs, evt\_
     - output 60%
     - +184.6
     - +62.5
     - yes
   * - scan_in
     - input 40%
     - +345.7
     - +21.3
     - yes
   * - scan_out
     - output 40%
     - +430.5
     - +70.0
     - yes

The tracker's trace budgets are the top's plus 2% for the port buffer, and 5%
more on trace_ready for the reset gate beside its port. The partition budgets
split one core_clk cycle between the driving partition, the top's wire and the
receiving partition (specification, section Partition ports).

Power and static drop
=====================

Power is taken on the bench's workload at TT, and static drop with ideal
supplies at each level's own supply pins. The specification's 3% per rail
(18.9 mV at 0.63 V) is shared as 1.5% from the top's M7 pins to the
partitions' M6 pins and 1.5% inside each partition, because the drops of the
levels add.

.. list-table::
   :header-rows: 1
   :widths: 14 18 24 24 20

   * - level
     - power
     - drop on VDD
     - drop on VSS
     - run
   * - cmc_bank
     - 36.5 mW
     - 0.556% (3.89 mV)
     - 0.585% (4.09 mV)
     - signoff-2 of the bank
   * - cmc_tracker
     - 14.7 mW
     - 0.384% (2.69 mV)
     - 0.355% (2.49 mV)
     - signoff-2 of the tracker
   * - cmc_top
     - 166.1 mW for the whole block
     - 2.01% (14.1 mV at u_bank2)
     - 2.07% (14.5 mV at u_bank1)
     - power, ir and levels run of signoff-3 of the top, on finish-4

The top's figure counts each bank at the 36.45 mW and the tracker at the
14.74 mW of their own runs, 160.5 mW together. The top's drop misses its 1.5%.
The partitions pass theirs.

The supply pins are VDD and VSS on M7 straps that run north to south over the
whole block, 0.544 um wide, and the chip's grid joins them from M8. In the
current flow the top places an M7 strap of each net every 5.4 um, joined by
vias to the partitions' M6 pins, over M6 and M5 straps every 5.4 um in the
strips and M1 and M2 rails along the rows. The third pass had an M7 strap of
each net every 10.8 um, 54 pin shapes per net, and its drop figure above comes
from that grid. At 10.8 um the middle of bank 2's M6 pins lay 4.3 um from the
nearest VDD strap. At 5.4 um none lies more than 2.7 um away, which the grid
script estimates at about 0.9%. That figure has not been measured.

Scan
====

Scan is inserted by the project's own script, which swaps every DFFHQN for
SDFH and stitches the chains by location. The eight reset synchronizer flops
have no scan equivalent and stay off the chains.

.. list-table:: Scan chains (lengths in flops, from each level's placement of the third pass)
   :header-rows: 1
   :widths: 16 10 74

   * - level
     - chains
     - lengths
   * - cmc_bank
     - 4
     - 1,272, 1,273, 1,273 and 1,273 (place-10 of the bank)
   * - cmc_tracker
     - 4
     - 1,745, 1,746, 1,746 and 1,746 (place-7 of the tracker)
   * - cmc_top
     - 8
     - see below (place-10 of the top)

======  ======  ===========================================  ========
chain   length  partition chains, west to east               clock
======  ======  ===========================================  ========
0       4,458   tracker 0 and 1                              clk
1       4,773   tracker 2 and 3, bank0 0                     clk
2       4,457   bank0 1 to 3                                 clk
3       4,457   bank1 0 to 2                                 clk
4       4,457   bank1 3, bank2 0 and 1                       clk
5       4,457   bank2 2 and 3, bank3 0                       clk
6       4,457   bank3 1 to 3                                 clk
7       8       none (the hclk flops)                        hclk
======  ======  ===========================================  ========

A top chain's length counts the flops of its partition chains and the top's
own flops stitched after them, at least eight on each chain, so that every
chain ends on one of the top's flops. The top's RTL joins the partition chains
and puts a lockup latch (DLLx1, open while clk is low) after each of the 20,
so a hop between partitions does not depend on the skew between their trees.
No chain crosses between clk and hclk.

=====  =======  =========  ================================================
mode   scan_en  scan_mode  behaviour
=====  =======  =========  ================================================
func   0        0          normal operation, both tied to 0
shift  1        1          chains shift on both clocks at 10 ns, clock gates
                           open, reset pins bypass the synchronizers
=====  =======  =========  ================================================

In the functional mode the top's SDC has a false path to the 20 partition
scan_in pins: the path from each lockup latch to the next partition's
scan_in is half a cycle, and no functional transfer ends there, since inside
each partition scan_in reaches only SI pins of scan flops whose SE comes from
scan_en, and with scan_en at 0 the flop's next state ignores SI. The
project's check of that (checks/scan_in_func.tcl) reads each partition's
database and the flops' next-state functions in their Liberty; it passed on
both partitions' clock-tree databases of the fifth pass. Shift mode times
these pins in full. Timing the partitions flat does not remove these paths
by itself: OpenSTA keeps the SI setup check with SE held at 0, since it does
not apply the check's condition, so a flat run needs the same exception at
the first scan flops' SI pins. The project's flat check has not yet been run
with it.

In shift the SDC holds rst_n and hresetn at 1, as the tester does, and gives
both clocks 10 ns with 300 ps of setup uncertainty. The scan ports have 50% of
the period at the top, against core_clk for chains 0 to 6 and against ahb_clk
for chain 7, and 40% on each side at the partitions. A shift simulation
through every chain, the lockup latches included, passed at every level on the
final netlists of the third pass. Hold on shift paths misses at the top and in
the tracker (see Caveats).

Emulated cache contract
=======================

The checker predicts correctly only when the emulated cache and the fabric keep
these rules. A break of any of them shows up as a mismatch, not as a hang.

- Stamps come from one 16-bit counter that steps by one for each record sent on
  either channel.
- Each channel delivers its records in stamp order. Of two records sent
  together on the trace channel, lane 0 is the older.
- A miss whose victim is valid is followed by the eviction of that victim,
  carrying its data, and then by the fill. A miss into an invalid way has only
  the fill.
- A fill carries the line as fetched from memory, before the missed accesses
  that wait for it.
- At most 16 missed accesses (IN_FLIGHT_DEPTH, primary and secondary misses
  together) wait for their fills at any time. A 17th stalls the trace channel
  for 256 cycles and is then logged as OVERFLOW.
- The emulated cache never chooses a victim way that is still waiting for its
  fill (PENDING). It holds such an access until the fill.
- Reserved bits and unused codes of the trace record are 0.
- A missed LOAD's record is sent after its fill, so the line channel waits at
  its stamp for as long as the memory takes. That time, from a miss to its
  fill, must stay under 256 core_clk cycles, the checker's wait before it
  declares a stamp lost.
- The emulated memory keeps returning fills while either channel is held by
  back-pressure. If it stops too, the checker and the cache wait on each other.
- When checking is turned on, the first event in stamp order is an access, as
  it is for an empty cache. The checker takes its first stamp from the trace
  channel, and a fill that arrives first, or in the same cycle as the first
  trace record, waits for it.

Software bring-up
=================

The registers are described in the Interface document, section Registers.

1. At least four hclk cycles after rst_n rises, read ID and check that it
   is 0x434D4301.
2. Set CTRL.log_en and CTRL.stop_en.
3. Make sure that the emulated cache is empty, as described under Resets and
   checking.
4. Set CTRL.check_en. The checker takes the stamp of the first trace record
   that arrives, and STAMP shows when it has done so.

When trig_stop rises, software reads LOG_COUNT and then LOG_LO and LOG_HI for
each entry, writing LOG_POP after each. Writing STATUS with bit 0 set releases
trig_stop. A counter is read low word first, because the low word read takes
the snapshot that the high word read returns.

The 900 MHz revision
====================

Once the 870 MHz base signs off, its netlist, macros, pins, outline and clock
tree are frozen, and the 900 MHz revision is made by ECO rounds on the base's
routed databases (``make eco``): the partitions' repaired databases and the
top's touched-up one. Each round times the database on parasitics extracted
in a session of its own, and reads that file again after each command of
the resizer, which drops the parasitics of the nets on every cell it
changes. It edits the database, legalizes only the new and resized cells,
and routes only the changed nets again, the rest of the wiring staying as
it was.

- Round 1 repairs setup by threshold-voltage swaps on the cells of each path
  under 5 ps of slack, and routes nothing: a swap keeps the footprint, pins
  and place. SLVT stays under a quarter of the cells, and a cell with less
  than 10 ps of hold slack through it keeps its threshold voltage.
- Round 2, the partitions' alone, repairs slew and capacitance on the
  extracted wires, then setup by our own
  sizing loop and swaps, then hold with delay cells within what is left of
  the cell budget (5 ps of margin kept at a partition for flat timing, 0 ps
  at the top), routes the changed nets, and makes a last set of swaps on the
  routed database.
- The top's revision is round 1 alone. Round 2 found no setup to mend
  there, and its repair_design, which acts at 10% under the slew limit,
  put a BUFx2 ahead of two repeaters whose wires the 870 MHz touch-up had
  moved to M6 and M7; the round routed the new nets on the lower layers,
  and the top's 900 MHz sign-off failed slew on those repeaters' inputs
  (runs/thirteenth_pass.rst).
- Round 3, the tracker's alone, sizes and swaps on the routed database of
  round 2 with the tracker's own timing as well as the top's context,
  routes the changed nets, and swaps again.
- The tracker's rounds pick their setup moves with its trace and bank-result
  inputs timed 65 ps tighter than its own budgets, since the top's sign-off
  reads those inputs 39 to 63 ps lower than the tracker's own timing (the
  top's trunk clocks the tracker's registers earlier than the register that
  the top's port budgets count from). The figures that a round
  reports, and the views, use the tracker's own constraints.
- Every round times its level's core clock ports from the register that
  the sign-off counts the port budgets from. The SDC takes the register
  nearest the mean clock arrival, and the sign-off chooses it in a session
  of one corner with the extracted parasitics read, where a round's session
  holds two corners; the round measures the difference of the two
  registers' arrivals at WC (16.0 ps at the bank, 7.1 ps at the tracker,
  11.0 ps at the top on the base's databases) and adds it to every input
  budget.

All rounds together may touch at most 3% of a level's cells, counted against
the base as cells added, resized or removed, a cell touched twice counting
once. A round stops with an error when it passes that share, and the
project's own count (the cell-touch check, from the components of the base's
final database and of every round) checks it again. Each level has a 900 MHz
sign-off configuration with a 1.111 ns core_clk, 33.3 ps of setup uncertainty
in its limits, the same port budgets, a goal of at most 3.0% cells touched,
and a frozen table on the base's final database that keeps ports, logic,
pins, pin order, outline and clock tree. The partitions' 900 MHz views are
written from their own rounds, and the top's 900 MHz sign-off reads them.

Earlier rounds routed every net again after round 2 and read, at sign-off,
bank -3.2 ps, tracker -22.3 ps and top -40.7 ps at SS (the sixth and
seventh passes, runs/sixth_routed_pass.rst and runs/seventh_pass.rst). On
the repaired RTL's layout (runs/twelfth_pass.rst, runs/thirteenth_pass.rst
and, for the top, runs/fourteenth_pass.rst) the rounds give these flow figures on the
extracted routed databases (WC and BC in the flow are the sign-off's SS and
FF):

=============  ======================  =========  ==========  ==========  =============
level          round                   WNS at SS  TNS at SS   hold at FF  cells touched
=============  ======================  =========  ==========  ==========  =============
cmc_bank       1 (swaps)               +11.2 ps   0           +5.8 ps     0
cmc_bank       2 (hold)                +11.2 ps   0           +5.8 ps     0
cmc_tracker    1 (swaps)               -16.3 ps   -219.5 ps   +1.2 ps     216
cmc_tracker    2 (sizing, hold)        -0.6 ps    -0.6 ps     +5.2 ps     286
cmc_tracker    3 (sizing with a 6 ps   +8.2 ps    0           +5.3 ps     435 (0.97%)
               margin, then routing)
cmc_top        1 (swaps)               +1.0 ps    0           +2.8 ps     1 (0.00%)
=============  ======================  =========  ==========  ==========  =============

Round 3 sizes and swaps the tracker's paths with 6 ps of setup uncertainty
over the SDC's and takes the margin off before it routes the changed nets,
because in the tenth pass routing them took back 4.7 ps of what the sizing
had gained. The bank's 900 MHz sign-off gives SIGNOFF PASS (signoff-11 of
cmc_bank_900: setup +11.2 ps at SS, hold +5.8 ps at FF), and so does the
tracker's (signoff-7 of cmc_tracker_900: setup +8.1 ps, hold +5.3 ps,
15.4 mW). The top's is given at the end of this section.

Caveats
=======

The SRAMs are the kit's fakeram models, whose Liberty views have one typical
corner. Sign-off marks every path through them as an estimate.
The SDC doubles the derate on these cells (0.90 early and 1.10 late, against
0.95 and 1.05 elsewhere) to cover that. Power and static drop count each SRAM
at the fixed power that the specification gives in its section Static IR drop
(3.0 mW per fakeram_256x128, 2.0 mW per fakeram7_64x256 and 1.5 mW per
fakeram_256x64), so both are estimates. DRC and LVS take the SRAMs as black
boxes with their LEF pins, and the GDS holds no SRAM layout.

These were not run or rest on limited checks:

- No release run of ``make signoff`` has been made on the repaired RTL's
  layout. Each level's sign-off ran on its own with ``--record`` (the
  table at the end of this section). The last release run, in the tenth
  pass (runs/tenth_pass.rst), was of the RTL before commit 38a0c08.
- ``make handoff`` wrote the hand-off views of both revisions from the
  final databases of this layout (runs/fourteenth_pass.rst), and each
  hand-off SDC passed its check.
- The tables of port budgets, clock insertion, power and static drop above
  come from the runs they name (mostly the third pass) and were not
  refreshed. The bank's clock tree is now built without macro obstructions,
  so its clock insertion is lower than they give: the mean arrival at its
  port registers is 273.3 ps at SS in signoff-14 of cmc_bank.
- The top's sign-off times the partitions through their Liberty views, not
  flat. The project's flat timing of the final netlists is a separate check
  (checks/flat.tcl). It passes at 870 MHz and fails at 900 MHz (below).
- One extraction serves every corner, and the power's activity comes from a
  simulation without cell delays, so glitch power is left out.
- The DRC deck runs on a sample of windows. ASAP7 has no LVS deck, so LVS
  traced metal and vias to the cells' pins and extracted no devices.

.. list-table:: Open items (runs/fourteenth_pass.rst)
   :header-rows: 1
   :widths: 20 42 38

   * - item
     - figure
     - cause
   * - flat timing at 900 MHz
     - -33.37 ps setup at WC on one endpoint, u_bank3/rsp_class[0] into
       u_tracker/trig_stop; no pin over its slew limit; hold +2.27 ps at
       BC (checks/flat.tcl in make check-own-900). At 870 MHz it passes:
       +2.61 ps at WC, +2.27 ps at BC
     - the tracker's view leaves out the 5% derates on the 441 ps of the
       path inside the tracker, and the top's 900 MHz revision, a round of
       swaps alone, closes that path to +1.0 ps against the view. The top's
       wires agree with flat timing to 2.6 ps on it
   * - bank utilization (plan figure)
     - 50.5% against 54% within 2 points (checks/figures.tcl on finish-9)
     - the floorplan sizes the bank for a growth of 1.31 from the
       synthesized cell area, and with the clock tree built without macro
       obstructions it grew 1.22 times. A smaller bank changes the top's
       floorplan and every view that the top is laid out on

The repaired RTL's sign-offs, each run on its own with ``--record``:

============  =======================================  =======================================
level         870 MHz                                  900 MHz
============  =======================================  =======================================
cmc_bank      SIGNOFF PASS (signoff-14): setup +48.0   SIGNOFF PASS (signoff-11): setup +11.2
              ps at SS, hold +5.8 ps at FF, port skew  ps, hold +5.8 ps, 37.0 mW, no cell
              21.2 ps, static drop 0.62%, 36.3 mW      touched
cmc_tracker   SIGNOFF PASS (signoff-10): setup +8.2    SIGNOFF PASS (signoff-7): setup +8.1
              ps, hold +4.5 ps, port skew 40.4 ps,     ps, hold +5.3 ps, 15.4 mW, 435 cells
              static drop 0.38%, 15.0 mW               touched (0.97%)
cmc_top       SIGNOFF PASS (signoff-11): setup +23.9   SIGNOFF PASS (signoff-6): setup +1.0
              ps at SS, hold +2.8 ps at FF, port skew  ps, hold +2.8 ps, static drop 1.19%,
              30.9 ps, clock slew 27.4 ps at TT,       170.5 mW, 1 cell touched (0.00%)
              static drop 1.17%, 167.1 mW
============  =======================================  =======================================

Each of these ran with the testbench of commit 122874f, which waits four
hclk edges after a core reset before it reads a register.
