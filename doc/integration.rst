=================
Integration notes
=================

orpiment-cmc is the cache reference model checker for one emulated core. It
shadows the core's L1 data cache from the trace and line channels of the
emulation fabric, and it raises a trigger when the emulated cache reports an
outcome or data that its own copy does not predict. The emulation chip carries
eight of them, one for each emulated core. Each is handed over as one hard
block, cmc_top, in ASAP7, closed at 870 MHz (1.149 ns) and then at 900 MHz
(1.111 ns) by timing ECOs on the routed database.

Inside, cmc_top places five hardened partitions as blocks: cmc_bank four times
(u_bank0 to u_bank3) and cmc_tracker once (u_tracker). The chip needs only the
views of cmc_top. The partitions' netlists and parasitics are handed over too,
for flat timing.

Ports
=====

The ports are listed one by one in the Interface document, section Ports, and
their budgets are derived in the specification, section Budgets.

================  =====  ========  ================================================
interface         edge   clock     ports
================  =====  ========  ================================================
trace             west   core_clk  trace_valid[1:0], trace_record[383:0],
                                   trace_ready
triggers          west   core_clk  trig_mismatch, trig_stop, trig_summary[7:0]
line              north  core_clk  line_valid, line_kind, line_addr[47:6],
                                   line_way[1:0], line_stamp[15:0],
                                   line_data[511:0], line_ready
AHB-Lite          south  ahb_clk   ahb_hsel to ahb_hresp, at the west end
clocks, resets    south            clk (middle), hclk (west end), rst_n, hresetn
scan              south  shift     scan_en, scan_mode, scan_in[7:0],
                                   scan_out[7:0]
================  =====  ========  ================================================

The block's budgets assume that every input is driven by BUFx4_ASAP7_75t_R and
every output loads 5 fF. The fabric drives the trace records across the die
with no retiming flop and has 65% of the period from its flops to the trace
ports, so the trace pins of the block must face it directly. rst_n reaches
trace_ready and line_ready through one gate. That path has no timing
requirement, and the chip's constraints should carry the same false path.

Clocks and resets
=================

clk runs at 870 MHz in the base revision and at 900 MHz after the ECO. hclk
runs at 200 MHz and is asynchronous to clk. In scan shift both run at 100 MHz.

rst_n resets the core domain and hresetn the AHB-Lite domain. Both are active
low, asserted asynchronously and released through synchronizers inside the
block. Each must stay low for at least the minimum length given in the
specification, section Resets, whichever reset it is and whether or not the
other is asserted too. Either may be asserted alone. An hresetn alone leaves
checking running. While rst_n is low, trace_ready and line_ready are 0 and
every register transfer gets an ERROR response.

After rst_n the shadow cache is empty and checking is off. The shadow can only
follow an emulated cache that is empty too, so one of the following must hold:

- rst_n is asserted together with the emulated core's reset, or
- software enables checking only after the emulated cache was invalidated.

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
- When checking is turned on, the first record after it must reach the checker
  alone. A newer line record at the head of the line channel in the same cycle
  as an older trace record would otherwise set the wrong first stamp.

Software bring-up
=================

The registers are described in the Interface document, section Registers.

1. Read ID and check that it is 0x434D4301.
2. Set CTRL.log_en and CTRL.stop_en.
3. Make sure that the emulated cache is empty, as described under Clocks and
   resets.
4. Set CTRL.check_en. The checker takes the stamp of the first record that
   arrives, and STAMP shows when it has done so.

When trig_stop rises, software reads LOG_COUNT and then LOG_LO and LOG_HI for
each entry, writing LOG_POP after each. Writing STATUS with bit 0 set releases
trig_stop. A counter is read low word first, because the low word read takes
the snapshot that the high word read returns.

Hand-off views
==============

Every view is built by the project's Makefile for both revisions, the 870 MHz
base and the 900 MHz ECO. The routed databases and the ECO scripts are handed
over with them.

========  ====================================================================
view      content
========  ====================================================================
GDS       cmc_top with the partitions' layouts merged
LEF       cmc_top abstract: outline, pins, obstructions on M1 to M7
Liberty   cmc_top timing model, one file for each corner of the kit
netlist   Verilog of cmc_top and of each partition, with scan
SPEF      extracted parasitics of cmc_top and of each partition
SDC       constraints of cmc_top for the func and shift modes
========  ====================================================================

Physical
========

The block is a rectangle of about 475 by 192 um with its long edges north and
south, and its pins are on the edges given in the table above. It routes on M1
to M7, so the chip may route over it only on M8 and above.

The supply pins are VDD and VSS on the M7 straps, which run north to south over
the whole block. The chip's grid connects to them from M8. The block's own
static drop, from its M7 pins down to every cell and macro, is held within 3%
per rail, so the chip's grid above the M7 pins needs a budget of its own.

Scan
====

The block has eight scan chains from scan_in[7:0] to scan_out[7:0]. Shift runs
with scan_en and scan_mode at 1 and both clocks at 100 MHz. One chain holds only
the hclk flops, so it shifts on hclk. In scan_mode the reset pins act directly,
without their synchronizers, and the clock gates are open. In functional
operation scan_en and scan_mode must be tied to 0.
