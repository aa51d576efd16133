=============
Design review
=============

The plan of orpiment-cmc was reviewed before any design work, from the
requirements and the plan alone, by working concrete cases through it (R1 to
R12). A second review of the revised plan found S1 to S3 and S9 to S10, and S4 to S6
came up while the specification was written. T1 to T5 come from the review of
the RTL round after the first routed passes (line bus register, per-bank
requests, macro input registers, in-flight depth). Each row gives the failing case, its
severity, the fix or the reason for none, and the testbench run or flow run
that covers it. Sections named in the fix column are those of the
specification, and a testbench run is named by its +test argument.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Set 5 way 2 holds dirty line Y. A store to Y beat 0, the eviction of Y
       and the fill of X into way 2 issue in consecutive slots. The store's
       merged beat is still buffered, so a later load of X beat 0 gets Y's
       bytes, or the buffer overwrites X.
     - serious
     - A FILL or EVICT of a set and way discards a buffered beat of that set
       and way, in the bank and in the tracker's mirror (Write buffers).
     - +test=review, case R1 (that sequence, then loads of X)
   * - R2
     - A fill wrote its tag row at E6 with its beats, so the write met the E3
       read of the access three slots later. Each fill cost two slots, or 0.8
       accesses per cycle at one fill per eight accesses.
     - serious
     - A fill writes its parked row at its own E3 and its beats at its own E6.
       The next slot reads the new row from the macro, with no tag bypass
       (Fill-row buffer).
     - +test=workload, fill phase (bench_fill_bank_cycles)
   * - R3
     - With a flop on every partition input, a trace record took 9 cycles to
       its trigger and a line record 10, against the bound of 9.
     - serious
     - rsp0\_ to rsp3\_ go through the merge straight into the trigger
       register, and lev\_ straight into the E1 search. Both records take 8
       cycles (Latency).
     - +test=workload, latency phase (bench_trigger_latency_cycles, trace and
       line records), and placed timing of the rsp\_ and lev\_ wires
   * - R4
     - An entry of a two-entry line buffer lived about eight cycles, so the
       line channel carried one event in four cycles. A copy loop at two
       accesses per cycle needs about 0.375.
     - moderate
     - Four entries and one broadcast bus that the tracker schedules, with the
       line rate stated (Throughput).
     - +test=workload, line phase
   * - R5
     - Load X, store X, load Y, store Y in beat 0 of one bank took three macro
       cycles for two accesses.
     - moderate
     - A STORE to the set, tag and beat that the previous slot read takes that
       read and skips its own. Stores to one beat of different lines stay at
       one per two cycles, as stated (Write buffers).
     - +test=review, case R5 (that sequence at one record per cycle)
   * - R6
     - After one AHB write, rst_n alone cleared the core half of the bridge
       while the hclk half kept its request toggle, so the write was performed
       again after release.
     - serious
     - Each reset is synchronized into both domains and clears both halves.
       The ERROR response is decided from the hclk copy of rst_n (Reset
       implementation).
     - +test=resets (each reset alone and both, at the minimum length, swept
       over a register transfer)
   * - R7
     - The synchronizer and distribution flops delayed the clear of the ready
       flops by two edges, so up to four records were taken with rst_n low.
     - serious
     - trace_ready and line_ready are gated by the rst_n pin beside their
       ports.
     - +test=resets (rst_n between edges in mid-traffic). Every run checks
       ready at each edge while rst_n is low.
   * - R8
     - After rst_n alone, the first load of a line that the emulated cache
       still held was predicted a miss and raised a false stop.
     - serious
     - After a core reset checking stays off until software enables it, and
       the integration notes require an empty emulated cache at that point.
     - +test=enable (rst_n alone against a warm emulated cache, then the
       enable sequence)
   * - R9
     - The 3% cap allows about 600 cells in a bank, so ten points of SLVT room
       can't be used. A base repaired only to 1,149 ps has its near-critical
       endpoints within the 38 ps that 900 MHz takes away.
     - serious
     - The base is placed and repaired with a 40 ps setup margin while signed
       off at 870 MHz, keeps SLVT under 30%, and counts its endpoints under
       38 ps before the freeze (Threshold voltages).
     - freeze run record with that count
   * - R10
     - The outline was set for 54% at first placement, but the clock tree,
       repair and SRAM hold buffers (about 50 ps on each of a bank's 816 SRAM
       inputs) add 8 to 24%.
     - serious
     - The first outline takes the placed cell area times about 1.2 and is
       re-sized once from the first routed run (Utilization).
     - utilization of each level's final database, by the project's script
   * - R11
     - The 512-bit line bus and the 62-bit lev\_ need about 26 um of a 25 um
       north strip.
     - moderate
     - A 30 um north strip and a 136 um partition row (Floorplan).
     - global route overflow and congestion map of the north strip
   * - R12
     - Five misses to sets 0 to 4 of one bank before the first fill left the
       fifth fill without a parked row.
     - moderate
     - A fill whose miss found the fill-row buffer full reads its row first
       and costs its bank three slots. The limit is stated (Fill-row buffer).
     - +test=workload, fill phase at four outstanding misses, and
       +test=review, case R12 at five
   * - S1
     - X is missed and waits for its fill. The fill of X (stamp 40) is late on
       the line channel, and a load of X (41) arrives first on the trace
       channel. The checker still finds X outstanding, calls the load a
       secondary miss and raises a false HIT mismatch.
     - serious
     - Events are applied in exactly stamp order over both channels. An idle
       channel never blocks, because the next stamp is always at the head of
       one channel (Ordering).
     - +test=review, evictions early and late against accesses to their line, and
       +test=traffic, skewed channels
   * - S2
     - A miss of line A in set 7 (stamp 80) reserves way 3, whose old line Y is
       then evicted (81). The plan ordered only events on one line, so the
       eviction of Y could be applied first, find way 3 not PENDING and raise a
       false EVICT.
     - serious
     - Strict stamp order, as for S1 (Ordering).
     - +test=review, lane 1 hit then fill in the same set
   * - S3
     - A STORE that misses waits for its fill. The fill carries the line from
       memory, and the plan neither merged the store's bytes into it nor
       checked missed loads, so a later load or the eviction of that line
       raised a false mismatch.
     - serious
     - Fill data is the line before its missed accesses. Missed accesses stay
       in the in-flight table. The oldest rides with the fill and the rest
       issue as data operations (Missed access data).
     - +test=review, store and load misses
   * - S4
     - The emulated cache has 33 missed accesses waiting for fills, one more
       than the in-flight table holds. The 33rd waits at the head of the trace
       channel, but every fill that would free an entry is newer in stamp
       order, so back-pressure alone stalls the trace channel for good.
     - serious
     - After 256 cycles the access issues without an entry and logs OVERFLOW,
       and its data is not applied (In-flight table). The integration notes
       make the table depth part of the emulated cache's contract.
     - +test=records, in-flight table overflow
   * - S5
     - Miss B in set 5 reserves way 2, then miss A in set 5 parks its fill row
       with way 2's old code word. The fill of way 2 writes the row, and the
       fill of A then writes its parked row and puts back way 2's old tag.
     - serious
     - Every row write to a set updates the parked rows of that set (Fill-row
       buffer).
     - +test=review, case R12 (two misses to one set, fills in the opposite
       order, then loads of both lines)
   * - S6
     - Counted like the north strip, the south strip carries about 740 wires
       beside the tracker (three 150-bit lanes, command and ECC injection bits
       eastward, four 61-bit result buses and event pulses westward). At 22
       tracks per um that needs about 34 um against the 25 um planned, and the
       tracker's south edge takes about 790 pins.
     - moderate
     - The south strip is 34 um (126 rows). The placement estimate's
       overflow came from six nets: four scan and scan_en wires straight
       across a bank, where the global router gives M7 no capacity when it is
       the top layer, and trace_ready, whose tracker pin on the die edge
       could be reached only from outside the die. An 8.1 um west strip now
       holds the trace_ready gate beside its port, and the global routing
       stage's 50 rip-up rounds take the crossing nets through the channels.
     - top global route of this pass (grt stage, no overflow) and the top
       placement record
   * - S7
     - The protocol models found eight cases that the bank schedule and the
       ordering rules left open: a missed LOAD's record arriving after its
       fill, the memory stopping under back-pressure, a fill before its miss
       has parked the row, a stale parked row, a buffered beat draining over a
       filled beat, the mirror's same-line exception in another way, forwarding
       at E6, and the store rate.
     - serious
     - Rules from the protocol models, Bank details and Tracker details in the
       specification, and the integration notes for the two contract cases.
     - the eight counterexample cases in tests/cases, run by +test=review
   * - S8
     - A master whose reset is released with hresetn reads ID in the first hclk
       cycle after it rises. The slave's synchronizer has not released, so the
       address phase is lost and the read completes OKAY with no data.
     - serious
     - ahb_hreadyout is held low while the slave's synchronizer releases, so
       the address phase waits (Reset implementation).
     - +test=resets, hresetn alone, a read in the first cycle after it
   * - S9
     - A miss of Y reads the row of set S at its E3 while the fill of an
       earlier miss X to the same set writes it one or two slots later, before
       Y parks. A row parked as Y read it would put back the old tag of X's
       way when Y's fill writes it, so X would miss and the evicted line hit.
     - serious
     - Already settled by the protocol models: a miss parks the row as it
       stands at its own E5, including a row write at its E4 or E5, every row
       write to a set updates the parked rows of that set, and a FILL whose
       row is parked issues at least three slots after its miss (Rules from
       the protocol models). The tracker issues nothing in the slot between
       a FILL_READ and its FILL, so no fill can fall between them.
     - +test=review, case (d), fills one, two and three slots after the
       miss and the FILL_READ form
   * - S10
     - A faulty cache reports a miss on a line that the shadow holds, or a hit
       on one that it misses. If the bank parked rows and filled its write
       buffers from its own prediction, the tracker's mirror, which follows
       the reported outcome, would diverge: a fill would write a row that was
       never parked, and rows parked for fills that never come would fill the
       buffer for good.
     - serious
     - Already handled: a park is keyed by the set and the reported victim and
       happens whenever the request asks for it, whatever the shadow sees,
       and the mirror counts every STORE as filling its buffer (Write
       buffers, Bank details). A park whose fill never comes stays until a
       fill of that set and way, so a bank with such parks takes the
       three-slot FILL_READ form for later misses (19 cycles for four misses
       and fills in the bench, against 13).
     - +test=review, case (e), outcomes reported both ways in one bank and
       stores reported with another way
   * - T1
     - ECC_INJECT is armed and one slot sends a FILL to bank 2 and an ACCESS
       to bank 3. With requests steered in the tracker (iss_req0 to iss_req3),
       the registers lose the iss_cmd and lane op bits from which they pick the
       one FILL. Rewired to the per-bank requests, req_inj\_ of crossbar 3
       still depends on the op bits of banks 0 to 2 through the west end and
       back, so the far crossbar is not a plain capture. The reset check's port list still names
       iss_cmd0 to iss_cmd3 and fails on the new netlist.
     - moderate
     - A FILL goes only on the operation lane, so at most one per slot
       (asserted). The registers send their armed fields as flops to every
       bank, which captures them with its request in its E2 register. The bank already uses
       them only in a FILL's row write. The registers disarm on any per-bank
       valid with op FILL, and a register write in the same slot still wins.
       The per-bank valid is reset and replaces iss_cmd in the check's list.
     - +test=ecc (armed bit clear after the fill, flips seen once), the
       four-state reset check, flat timing
   * - T2
     - A FILL to set 5 of bank 3. The tag macro's ce, we and addr come straight
       from req_valid, req_op and req_set, and its write data from req_inj\_,
       all driven by the top's crossbar register on the top's clock tree. The
       bank's tree can't give the tag macro that register's node, and the
       second routed pass put the port registers in u_bank2 and u_bank3 78.2
       and 88.3 ps before the top's port registers at WC.
     - moderate
     - The E2 capture register moves into the bank as its input register, on
       the tag macro's node, once the crossbar is a plain capture. The top
       keeps wires and repeaters only, and every bank input still meets a flop
       or macro pin first.
     - bank sign-off slack at the tag macro pins, flat timing
   * - T3
     - A STORE to beat 2 of line A in set 5, then a LOAD of beat 0. At the
       store's E7 its merged beat is written straight into macro 2 from the E6
       flops (forward compare of set and way, 128-bit forward mux, beat select,
       byte merge, pending and write-data muxes) and from the macros' own
       rd_out. These flops are on the free tree already, so running every
       driver ungated changes nothing on this path, and clocking the macro at
       the drivers' node removes the late SRAM clock that cts-10 chose (460.4
       ps against a driver mean of 439.9 ps at SS). The worst setup path
       (-98.5 ps from e6_addr[1] to the beat-2 macro's wd_in[28]) gets worse.
     - serious
     - The forward match is computed at E5 against the buffer's next set, way
       and valid and registered at E6, so only muxes and the merge remain in
       front of wd_in. The SRAM clock stays late for setup and hold at wd_in
       is repaired with delay cells.
     - bank sign-off slack (setup/func/SS at wd_in), +test=review case R5
   * - T4
     - Stores to beat 1 of lines A and B of one set, two slots apart (the
       stated one per two cycles). With a register stage in front of every
       macro input, A reads at its E7 and its merged beat passes the new
       stage at E8 and writes the macro at E9, the edge at which B reads. B
       waits one more slot, one store per three cycles. The result moves to
       E8 and the trigger to E9, and results come seven edges after issue,
       where the tracker frees HIT-class entries at six.
     - serious
     - The stage is not used. T2 and T3 settle the macro inputs without a
       cycle.
     - +test=review case R5, +test=workload single-bank and latency phases
   * - T5
     - 171,113 cells at synthesis, of which the four banks are 110,952
       (27,738 each), the tracker 46,102 and the top 14,059. A 16-entry table
       changes only the tracker, by about 8,000 cells by the earlier estimate,
       so about 163,000. No depth from 16 to 48 reaches 112,000, since the banks
       alone come within 1,048 cells of it. The emulated cache model keeps up
       to 32 missed accesses waiting (its default, and a literal 32 after the
       overflow case), so random traffic against 16 entries runs into the
       256-cycle wait and OVERFLOW.
     - moderate
     - None through the table. The depth is 16, the nearest the estimate, and
       the specification's cell counts per level are corrected from synthesis.
       The model's waiting limit follows IN_FLIGHT_DEPTH, the table depth and
       the integration notes' contract say 16, and the killed-entry case is
       rewritten for entries 0 to 15.
     - synthesis cell counts in the specification, every bench run at 16
       entries, and the workload's table-full phase

The plan's SRAM pin pitch was corrected as well. Only fakeram7_64x256 has a
48 nm pin pitch, and the other macros have 288 nm.

Open
====

Every testbench run named above passes on the RTL (ten runs of the top-level
bench). The flow runs for R9, R10 and R11 need routed databases at every level;
the first routed pass is recorded in runs/, and R10's re-size has not been
made yet.

Writing the directed cases for coverage and mutants found these, which are not
settled yet:

- The pending drop count saturates at 65,535, so LOG_DROPPED can undercount,
  and the specification does not say so.
- For a reported miss whose row has a double error, the RTL keeps the table
  entry and the reference model drops it. No test reaches the difference.
- A missed access that finds the in-flight table full waits for 256 cycles
  and then issues without an entry, logged as OVERFLOW, and its data is not
  applied, because the fill that would free an entry is newer. The
  requirements ask for back-pressure alone at any depth from 16 to 48.
- A park for a hit reported as a miss stays until a fill of that set and way
  comes, so it holds mirror capacity (see S10).
