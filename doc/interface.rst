=========
Interface
=========

This is what is seen at the ports and registers of cmc_top. The rules behind
it are in the orpiment-cmc specification.

Ports
=====

==========================  =====  ======  ======================================
port                        dir    edge    use
==========================  =====  ======  ======================================
clk                         in     south   core clock, core_clk
rst_n                       in     south   core reset, active low, asynchronous
hclk                        in     south   AHB-Lite clock, ahb_clk
hresetn                     in     south   AHB reset, active low, asynchronous
trace_valid[1:0]            in     west    record valid, per lane
trace_record[383:0]         in     west    lane 0 in 191:0, lane 1 in 383:192
trace_ready                 out    west    both lanes are taken when 1
trig_mismatch               out    west    a mismatch in this cycle
trig_stop                   out    west    stop request, held
trig_summary[7:0]           out    west    classes of this cycle's mismatches
line_valid                  in     north   line record valid
line_kind                   in     north   0 fill, 1 eviction
line_addr[47:6]             in     north   line address
line_way[1:0]               in     north   way
line_stamp[15:0]            in     north   event stamp
line_data[511:0]            in     north   line bytes 0 to 63
line_ready                  out    north   the record is taken when 1
ahb_hsel                    in     south   AHB-Lite slave select
ahb_haddr[11:0]             in     south   address
ahb_htrans[1:0]             in     south   transfer type
ahb_hwrite                  in     south   write
ahb_hsize[2:0]              in     south   size, 2 (word) only
ahb_hwdata[31:0]            in     south   write data
ahb_hready                  in     south   previous transfer done
ahb_hreadyout               out    south   this slave's ready
ahb_hrdata[31:0]            out    south   read data
ahb_hresp                   out    south   0 OKAY, 1 ERROR
scan_en                     in     south   scan shift enable, clock gates
                                           open
scan_mode                   in     south   scan mode: reset synchronizers
                                           bypassed
scan_in[7:0]                in     south   scan chain inputs
scan_out[7:0]               out    south   scan chain outputs
==========================  =====  ======  ======================================

Trace and line channels
-----------------------

A trace transfer happens at a rising clk edge where trace_ready is 1. Each lane
whose trace_valid bit is 1 is then taken. Lane 1 may be valid alone. A line
transfer happens at a rising clk edge where line_valid and line_ready are both
1. trace_ready and line_ready are 0 while rst_n is 0, from the moment rst_n
falls, without a clock edge, and until the internal reset has ended.

Records are applied in stamp order, whatever the channel. Two records on one
bank, one set or one line, presented together or on the two channels in any
order of arrival, are applied in stamp order, so the outcome is that of the
emulated cache's own order.

AHB-Lite
--------

The slave takes word transfers (ahb_hsize 2) at word addresses. A transfer
with another size, to an address that is not in the map, or to any register
while the core domain is in reset, gets the two-cycle ERROR response and has no
effect. The slave counts the core domain as in reset until the fourth hclk
edge after rst_n rises (Specification, Reset implementation). IDLE and BUSY transfers get a zero-wait OKAY. Every register is in the
core domain, so each NONSEQ or SEQ transfer takes a few cycles of each clock
with ahb_hreadyout low. Writes to read-only registers are ignored.

Registers
=========

===========  =========  =====  ===================================================
address      name       acc    content
===========  =========  =====  ===================================================
0x000        ID         r      0x434D4301
0x004        CTRL       rw     [0] check_en, [1] stop_en, [2] log_en; reset 0
0x008        STATUS     rw1c   [0] stop (trig_stop), [1] log_full (r),
                               [2] log_empty (r)
0x00C        ECC_INJ    rw     [5:0] bit A, [6] A enable, [13:8] bit B,
                               [14] B enable, [17:16] way, [31] armed; reset 0
0x010        LOG_COUNT  r      [8:0] entries held (0 to 256)
0x014        LOG_LO     r      oldest entry, bits 31:0 (0 when empty)
0x018        LOG_HI     r      oldest entry, bits 63:32 (0 when empty)
0x01C        LOG_POP    w      any write removes the oldest entry; reads 0, and
                               a pop of an empty log does nothing
0x020        STAMP      r      [15:0] next stamp expected, meaningful only
                               while [16] is 1; [16] synchronized (0 while
                               check_en is 0)
0x100+8i     CNTi_LO    r      counter i, bits 31:0; the read captures bits 47:32
0x104+8i     CNTi_HI    r      bits 47:32 as captured by the last CNTi_LO read
===========  =========  =====  ===================================================

Reserved bits read 0.

ECC_INJ: writing it with bit 31 set arms it. The next FILL in any bank flips
bit A and bit B (where enabled, each 0 to 40) of the chosen way's code word in
the row that it writes, and bit 31 falls. The flipped row is read by the next
access to that set.

=====  =============  =============================================
i      counter        counts
=====  =============  =============================================
0      ACCESS         trace records applied (not malformed)
1      HIT            LOAD and STORE accesses that the shadow hits
2      MISS           LOAD and STORE accesses that the shadow misses
3      FILL           fills applied
4      EVICT          evictions applied
5      MISMATCH       mismatches (each logged or dropped entry)
6      ECC_CORRECTED  tag rows read with a corrected single error
7      LOG_DROPPED    mismatches not logged
=====  =============  =============================================

Counters are 48 bits, wrap, and clear on a core reset. A counter read returns
the value at the core clock edge at which the bridge request is taken, and the
high word read afterwards gives the same snapshot, so a read that meets a
counter update sees it wholly or not at all.

Requests that meet
==================

=============================================  ======================================
case                                           outcome
=============================================  ======================================
two records in one transfer on one bank        lane 0 issues first, lane 1 next cycle
two records on one set or line                 applied in stamp order
access and fill or eviction of its line        applied in stamp order
access to a line whose fill is outstanding     secondary miss, data applied after
                                               the fill
STORE then LOAD of one beat                    the LOAD sees the STORE's bytes
two STOREs to one beat, different lines        the second waits a cycle
mismatches in one cycle                        logged bank 0 to 3, then the tracker's
log full                                       entry dropped, LOG_DROPPED counts
AHB read of a counter against an update        the value before or after, whole
LOG_POP while a mismatch is written            both happen, LOG_COUNT is exact
AHB access during core reset                   ERROR, no effect
=============================================  ======================================
