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
folder; not in this commit).

This experiment had not run to its end when this record was written.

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
