==========================================================
Fifth pass: the clock tree mended after routing, sign-off
==========================================================

This record follows runs/fifth_routed_pass.rst. The layouts up to detailed
routing are that pass's (same inputs by content); this session changed the
repair stage after routing and ran the partitions' repair, finish and
abstract again, then the top's repair and finish on those final models, and
sign-off. Every run here is at four threads.

The bank's clock tree after routing
===================================

The fifth pass's bank missed sign-off's electrical group on slew at the
inputs of 8 leaf buffers of the register tree (0.344 ns at FF, 0.32 ns
allowed) and its clocks group on port skew (98.7 ps at SS, 57.45 ps
allowed, at u_data.macros[3].forward). Read on the bank's final database:

* clkbuf_5_30_0_clk_regs, a level-5 buffer of the register tree, stands at
  (38.88, 64.26) um, at the lower left corner of beat macro 1, beside its
  siblings clkbuf_5_29_0 and clkbuf_5_31_0 and their parent clkbuf_3_7_0.
  Its nine leaf buffers sit in the channel between beat macros 2 and 3, at
  x 83.9 to 94.6 um and y 124.2 to 148.2 um, 60 to 85 um away. The tree
  builder moves a buffer whose place falls inside a macro to the nearest
  free site, and the beat macros cover x 1.1 to 114.3 um from y 66.6 to
  150.6 um except for the channels.
* The net after it carries its dummy load (clkload23, beside the driver)
  and the nine leaf inputs over that distance: 343.6 ps of slew at
  clkbuf_leaf_161_clk_regs/A on the final extraction, and the registers
  below those leaves late (u_data.macros[3].forward at 419.6 ps against a
  mean of 373.0 ps at WC on the placement estimate, 459.7 ps in a session
  on the extraction).
* repair_design does not touch clock nets, so no repair stage mended it.

Attempt 1 (repair-5 of the bank): flow/clock_nets.tcl, called by the
repair stage after routing before anything else, takes each clock net
driven by a buffer or inverter whose sinks have more slew on the extracted
parasitics than the limit less the repair's 25% margin (240 ps), and moves
its driver, with its dummy loads, to the centre of its sinks (a buffer fed
from the tree; any other driver would get a new buffer there instead). On
the bank it moved two: clkbuf_5_30_0_clk_regs to (90.03, 135.39) um, and
clkbuf_3_4__f_u_data.line_clk (241.0 ps) from (78.52, 123.39) to (27.00,
110.85) um. In a session on the final database with the placement
estimate, the move took u_data.macros[3].forward from 419.6 to 393.3 ps
(mean 373.5 ps). On the tracker no net qualified and its repair did not
change.

==========================================  ===============================
figure (repair-5 of the bank)               bank
==========================================  ===============================
before repair (extracted)                   -83.4 / -61.7 ps
estimated before routing again              +18.6 / +10.0 ps
after routing (extracted)                   -69.8 / -13.1 ps
after 226 swaps (extracted)                 +38.3 / -13.1 ps
cells added / resized or swapped            1,144 / 538
detailed route violations                   0
endpoints under 38 ps of setup slack        0
run time                                    3,331 s at four threads
==========================================  ===============================

Sign-off's timing group on its final database (signoff-5 of the bank,
``--only timing``): electrical passes, and the pending row for the clock
leaves' slew no longer fails; port skew fell from 98.7 to 73.5 ps at SS
(1 of 1,828 port registers over: u_data.macros[2].valid at 0.4037 ns
against 0.3302 ns); setup +21.3 ps; hold misses by 13.1 ps at FF (9
endpoints, u_data.buffer_data[371] into beat macro 2's wd_in[115], the
macro's clock 50 ps after the register's) and by 0.2 ps at TT. The hold
repair had worked on the moved clock nets' estimated wires, and the long
wire that a moved buffer's input then has came out slower when routed.

Attempt 2 (repair-6 of the bank): the mended clock nets are routed and
extracted in a session of their own, and the repair then runs on that
database in another.

==========================================  ===============================
figure (repair-6 of the bank)               bank
==========================================  ===============================
before (extracted, as routed)               -83.4 / -61.7 ps
the mended clock nets routed again          2 nets moved, 32,811 nets
                                            routed, 0 violations, 3,169 s
before repair (extracted, that database)    -62.2 / -37.3 ps
estimated before routing again              +19.8 / +10.0 ps
after routing (extracted)                   -64.9 / +7.2 ps
after 214 swaps (extracted)                 +38.1 / -0.4 ps
cells added / resized or swapped            1,048 / 374
detailed route violations                   0
endpoints under 38 ps of setup slack        0
==========================================  ===============================

The finish stage (finish-6 of the bank) gives 52.3% utilization, 32,921
cells without taps, fill and decap and 335,086 um of signal wire; the final
abstract's LEF equals the clock-tree-stage LEF. Sign-off's timing group on
it (signoff-6 of the bank, ``--only timing``) passes slack at every corner
and mode (setup +22.8 ps, hold +7.2 ps; the flow's -0.4 ps is its own
two-corner reading after the swaps), electrical, parasitics, corners,
exceptions, constrained and sdc. Port skew still misses: 67.3 ps at SS and
59.5 ps at TT (57.45 allowed), 1 of 1,828 port registers,
u_data.macros[2].valid at 0.3956 ns against 0.3283 ns. Its leaf
(clkbuf_leaf_143_clk_regs, 11 registers at the bank's north edge, y 147 to
151 um) hangs on a repeater (wire3879, at (78.5, 109.4) um, 13 leaves)
that clkbuf_5_31_0_clk_regs drives from the same macro corner, about
85 um away. Its sinks are within the slew limit less the margin, so the
mend did not move it, and moving either driver to its sinks would not
shorten the path, which runs from the macro corner to the north edge
either way.

The plan figures (checks/figures.tcl) on this final database: utilization
52.1% and SLVT 1.5% pass; the SRAM clocks of beat macros 2 and 3 stand at
+66.0 and -95.3 ps from the registers' mean at WC (-61.0 ps for macro 3 at
BC), against 57.5 ps, as before the mend (+64.8 and -97.4 ps).

Attempt 3 (bank, in a build folder of its own): port registers whose clock
arrival at SS is more than 90% of sign-off's 5% of the period from their
mean move their clock pin onto a leaf net of the same branch within 20 um
whose registers arrive nearer the mean (flow/clock_nets.tcl in that
folder; not in this commit). It ran on the database of repair-6 as a
script of its own: the clock pins moved, every net routed again to 0
violations, then extracted, with no repair after. 19 port registers moved,
among them u_data.macros[2].valid from +71.2 ps to a leaf whose registers
stand at +21.0 ps from the mean (clknet_leaf_152_clk_regs); the others
were e2_data and e2_tag registers at +55 to +56 ps (this session's own
mean, the figures check's way of finding port registers).

After routing (extracted, in that session): setup +32.2 ps, hold -38.6 ps.
Sign-off's timing group on it (``--only timing``, in that folder): hold
misses at every corner, -38.6 ps at FF on 5 endpoints, from the moved
u_data.macros[2].valid into the SI pin of u_data.macros[2].set[4], the
next flop on its scan chain, which stayed on the late leaf. Port skew passes there (the clocks group's
items all pass; it reports FAIL only because the pending row for port skew
no longer fails), and setup stands at +21.3 ps.
Moving a port register's clock pin thus needs the hold repair after it,
and its scan neighbours (or the whole leaf) moved with it; that is where a
next attempt would start. The flow keeps attempt 2.

Tracker
=======

The tracker's repair ran again with the script of the bank's repair-6
(repair-4 of the tracker): no clock net of its tree qualified, and it wrote
the same database as repair-3 (the finish and abstract stages found their
inputs unchanged by content): +9.3 / -2.2 ps extracted in the flow, 857
swaps after routing, 305 endpoints under 38 ps of setup slack.

The tracker's full sign-off on it (signoff-5 of the tracker, ``signoff run
signoff/cmc_tracker.toml --record``) gives SIGNOFF PASS: 28 checks passed,
none open, with frozen, antenna, rebuilt, levels, faults and record not
applicable. Setup +9.0 ps and hold +4.7 ps over SS, TT and FF; power
14.9 mW; the bench's figures as in the specification (two accesses per
cycle to different banks 2.0, one bank 1.0, fill 1 cycle, trigger 8
cycles).

Top
===

The top's floorplan to detailed route are the fifth pass's (route-7, on
the partitions' clock-tree views). Its first repair on the partitions'
final models (repair-3) routed every net again to 0 violations and then
stopped at its report: flow/repair.tcl had been edited while it ran, and
the session read the edited file's later lines. It ran again (repair-4)
after the bank's repair-6, on the bank's and the tracker's final models:

==========================================  ===============================
figure (repair-4 of the top)                top
==========================================  ===============================
before repair (extracted)                   -7.1 / -39.1 ps
clock nets mended                           0
estimated before routing again              +13.0 / +10.0 ps
after routing (extracted)                   -44.1 / -1.7 ps
after 83 swaps (extracted)                  +17.8 / -1.7 ps
cells added / resized or swapped            3,202 / 181
detailed route violations                   0
endpoints under 38 ps of setup slack        15
run time                                    3,969 s at four threads
==========================================  ===============================

The finish stage (finish-6 of the top) gives 25,478 cells without taps,
fill and decap, 11.7% utilization of the top's own area and 700,201 um of
signal wire. Its picture draws the partitions' cells from their own
DEFs:

.. image:: cmc_top_final.png

The top's full sign-off (signoff-5 of the top, ``signoff run
signoff/cmc_top.toml --record``), as far as it had come when this was
written:

* pass: lock, size, placement, structure, design, grid, equiv, crossings,
  parasitics, corners, exceptions, constrained, sdc, and LVS and macros,
  whose pending rows (7 shorts and 12 differing obstructions, both from
  two differing bank abstracts in the fourth pass) no longer failed and
  were removed; so those two groups report FAIL in this run on the rows
  alone.
* slack: setup passes at every corner; hold misses by 1.7 ps at FF in
  both modes, 3 of 11,712 endpoints, u_line_buffer.entry_addr[48] into the
  SI pin of u_line_buffer.entry_data[1041] (a scan hop). The repair had
  held 10 ps on the estimate, and routing every net again took it.
* electrical: one pin over the slew limit, wire14406/A at 0.3552 ns at SS
  (0.32 ns), against 18 pins in the fourth pass.
* clocks: port skew passes; clock slew at TT is 107.9 ps on 11 of 4,205
  clock pins below the line buffer's gates (u_line_buffer.entry_data[1670]),
  60 ps allowed (81.5 ps on 4 pins in the fourth pass).

* also passing: power (167 mW, each partition counted with its own run's
  power), ir (static drop 1.16% on VDD and 1.17% on VSS, 1.5% allowed; the
  fourth pass's grid redesign now passes on this layout), routing, bench,
  coverage, gatesim and rtl.
* DRC, mutants, levels and goals had not ended at landing, so the run has
  no verdict in this record.

Pending rows that no longer failed (lvs, macros) were removed, and the
slack, electrical, clocks and levels rows were written again with this
run's figures.

Flat timing
===========

checks/flat.tcl on the final netlists and SPEFs of the three levels
(``make check-flat``, after finish-6 of the top) fails:

* setup at WC: -235.3 ps, 30 failing endpoints. The worst path into each
  partition ends at a scan flop's SI pin in functional mode: from the
  top's scan_in[6] into u_bank3/e2_tag[14] (-235.3 ps), from the lockup
  latches after the tracker's and the banks' chains into u_bank0 to u_bank2
  (-217.9, -185.2 and -181.6 ps), and from scan_in[0] into the tracker's
  u_csr.address[5] (-112.1 ps). These are the paths that the top's SDC
  declares false in functional mode, with checks/scan_in_func.tcl as the
  proof that SI is unused there; the flat session still times them (whether
  it applies the exception to the partitions' hierarchical scan_in pins
  was not examined). The report lists the worst path of each partition
  only, so that all 30 endpoints are SI pins is not shown.
* hold at BC: -16.6 ps, 428 failing endpoints, worst from the top's input
  trace_record[352] into u_tracker/u_queue.g_slot[0].record_lane1[160];
  the banks' worst hold paths pass (+16.6 to +24.8 ps).

The fourth pass's flat figures were -170.3 ps setup and -7.2 ps hold.

900 MHz rounds
==============

The rounds ran on the fifth pass's repaired databases (eco/round1.tcl,
eco/round2.tcl, ``make eco-roundN-LEVEL``), four threads.

==========  =====  ==========================================================
level       round  result (flow's figures, WC setup and BC hold)
==========  =====  ==========================================================
cmc_tracker 1      189 threshold-voltage swaps: WNS -28.7 to -22.7 ps, TNS
                   -1,746.7 to -890.4 ps; hold at BC -2.2 to -6.8 ps
cmc_tracker 2      14 cells added and 5 resized, every net routed again to 0
                   violations, then swaps after routing: WNS -22.7 ps, TNS
                   -621.4 ps, hold +4.7 ps at BC; 276 cells touched in all
                   rounds of 44,948 (0.61%, 3% allowed); 4,904 s
cmc_bank    1      66 swaps: WNS +0.9 to +9.2 ps; hold at BC -0.4 to -2.7 ps
cmc_bank    2      9 hold cells added, every net routed again to 0
                   violations: WNS +1.7 ps at WC, hold +7.3 ps at BC; 75
                   cells touched in all rounds of 32,926 (0.23%); 3,497 s
==========  =====  ==========================================================

The tracker's 900 MHz sign-off (signoff-1 of cmc_tracker_900, full run
after building its 900 MHz design description, which the first attempt of
the run lacked) misses setup by 22.7 ps at SS on 101 of 14,070 endpoints;
hold, electrical, clocks, frozen, LVS, DRC, power, ir, bench, coverage and
gatesim pass; rtl, mutants and goals had not ended at landing.

The tracker's rounds leave 22.7 ps of setup at 1.111 ns: its base has 305
endpoints under 38 ps of slack at 870 MHz (repair-4), which the base's
repair could not bring up, and round 2's sizing (setup margin 0) changed
5 cells.

Weaknesses found in these runs
==============================

* The repair stage's first session (clock nets mended and routed) waits
  for the second with its database still loaded: the bank's repair held
  about 14.7 GB in the first and up to 13 GB in the second at once, so two
  partitions' repairs beside a third detailed route come near the
  machine's 47 GB. The first session's work belongs in a child started
  before anything is loaded.
* routed_edit_end routes again only when cells were added, moved or
  resized; a clock pin moved onto another net alone leaves the old wires in
  place. The flow's clock-net mend moves or adds cells, so it is not
  affected; the port-register experiment above was (its first run wrote a
  database with stale wires and was thrown away) and routes every net
  itself.
* OpenROAD reads a stage's script as it runs, so editing a script under a
  running stage changes what that stage does (repair-3 of the top).
* The clock-net mend judges clock nets by the data pins' slew limit less
  25% (240 ps); the top's clock pins are held to 60 ps at TT, which no
  repair stage checks (cmc_top:clocks).

Not run
=======

* The top's 900 MHz rounds (they need the partitions' 900 MHz views), the
  bank's 900 MHz finish, views and sign-off, the top's 900 MHz
  sign-off, ``make handoff`` and ``make signoff`` from a clean checkout did
  not run in this session.
* checks other than flat timing and the bank's plan figures (xsim, scan,
  congestion, scan_in proof, fault cases) were not run on these final
  databases.
