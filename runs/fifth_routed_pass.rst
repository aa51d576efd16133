=========================================================================
Fifth routed pass: partitions from the committed RTL, top on layout views
=========================================================================

This pass lays every level out again from committed files. The fourth
pass's bank had been synthesized before the assertion-only change to
cmc_bank_data.sv and its netlist differs from the one that the committed
RTL gives (the committed RTL, synthesized twice here, gives the same
netlist both times, with 504 fewer wires). The stages that the stopped
clean run of the fourth pass (commit b35aeaf, four threads) had finished
have the same inputs by content as this commit's (bank: synthesis to global
route; tracker: synthesis to clock tree), and they were taken over as they
stood. Every other stage here ran at four threads. Every figure names its
run in runs/runs.csv.

What changed
============

* **One LEF for the top from every stage.** write_abstract_lef draws each
  layer's obstruction around the shapes, so it moved by up to 1.04 um
  between the bank's third and fourth layouts, and the top's LVS read that
  as 7 shorts into u_bank0 and u_bank1 (signoff-4 of the top). The abstract
  now keeps the pins and obstructs the whole outline on M1 to M6
  (flow/abstract.tcl), and the final abstract stage fails unless its LEF
  equals the one that the top was laid out on; the 900 MHz views are held
  to the base's LEF the same way.
* **The top laid out on layout views.** The top's floorplan to route read
  each partition's LEF and its clock-tree-stage models with estimated wires
  (PARTITION/layout); its repair, finish and sign-off read the models of
  the finished layout. The top's layout thus runs beside the partitions'
  routing and repair.
* **The lockup-latch paths.** The fourth pass's worst top path (-90.9 ps)
  was the half-cycle path from the negative-level lockup latch after the
  tracker's chain 3 into u_bank0/scan_in[0], timed in functional mode.
  Functional mode now has a false path to the 20 partition scan_in pins,
  and checks/scan_in_func.tcl is its proof on each partition's database:
  every scan_in reaches, through buffers alone, only SI pins of scan flops
  whose SE comes from scan_en, and the flop's next-state function in its
  Liberty ignores SI with SE at 0 and takes it with SE at 1 (the SI setup
  check stays in the timing with SE held by case analysis, since its
  condition is not applied, so timing alone cannot show this). Its fault
  case wires scan_in[0] to a flop's D pin as well, and the check must fail
  on that pin. On the bank's and the tracker's clock-tree databases the
  check passes (4 of 4 scan_in ports each) and fails with scan_en taken as 1
  in functional mode; the fault case passed on the bank's.
* **Repair after routing** keeps 25% of each slew and capacitance limit
  instead of 10% (the fourth pass's bank came out at 48.1 and 47.6 fF
  against 46.08 on two QN pins after routing again, with 56 pins over
  320 ps behind them), and the top's repeaters there are at most 120 um
  apart.
* **Top leaf clusters** at most 25 um across and 10 sinks: a BUFx12 leaf
  of the line buffer's entry 2 with 9 loads had reached 81.5 ps at TT on
  the routed top (60 ps allowed).

Runs
====

=============  ===========  ==================================================
level          stage        result
=============  ===========  ==================================================
cmc_bank       grt          -65.2 / -55.9 ps after repair, no overflow (the
                            clean run's, taken over)
cmc_bank       route        0 violations, 325,876 um of wire, 2,768 s
cmc_tracker    grt          -21.8 / -11.9 ps after repair, overflow 69 on the
                            same edges as in the fourth pass, whose report
                            this one equals line for line
cmc_tracker    route        0 violations; -21.1 / -12.6 ps on global-route
                            parasitics
cmc_top        place        +48.5 ps, static drop 0.37% / 0.34%
cmc_top        cts          +10.2 / +0.6 ps; trunk taps from 193.7 to 686.6 ps
                            before balancing
cmc_top        grt          -44.6 / -52.7 ps after repair, no overflow
cmc_top        route        0 violations, 3,302 s
=============  ===========  ==================================================

Bank repair, first attempt
--------------------------

The first attempt kept 20 ps of hold margin. The bank came to the repair at
-83.4 / -61.7 ps (extracted), 4,778 hold endpoints under 20 ps, and the
hold repair added cells worth 3.9% of the area; legalization then moved
4,579 cells by up to 39.3 um (HPWL +11%), and detailed routing stood at
28,994, 15,583, 13,762, 11,374, 11,003, 10,818 and 10,691 violations in its
first seven iterations, with 376,553 um of wire against 325,876 at the route
stage, where the same database had come to 0. It was stopped in its eighth
iteration after two hours as not converging. The stage went back to 10 ps
(963 endpoints under it), with which legalization moved 1,161 cells by up to
33.4 um (HPWL +3%), as in the fourth pass.

Bank repair, second attempt (repair-4)
--------------------------------------

==========================================  ===============================
figure                                      bank
==========================================  ===============================
before repair (extracted)                   -83.4 / -61.7 ps
estimated before routing again              +18.6 / +10.0 ps
after routing (extracted)                   -70.7 / +4.0 ps
after 226 swaps (extracted)                 +39.2 / +4.0 ps
cells added / resized or swapped            1,144 / 538
detailed route violations                   0 (12,473, 2,004, 1,269, 49 and
                                            12 in the first iterations)
endpoints under 38 ps of setup slack        0
run time                                    3,214 s at four threads
==========================================  ===============================

The finish stage (finish-5) gives 52.4% utilization (54 +- 2 asked),
33,017 cells without taps, fill and decap, and 335,513 um of signal wire.
The final abstract stage wrote the bank's LEF from the finished database and
found it equal to the one written from the clock-tree stage, on which the
top had been laid out.

Sign-off's timing group on it (signoff-4 of the bank, ``--only timing``):
setup +20.4 ps and hold +4.0 ps, the slowest and the worst over SS, TT and
FF, so slack passes (the fourth pass's hold row in signoff/pending no longer
fails and is removed); parasitics, corners, exceptions, constrained and sdc
pass. Two classes miss:

* slew over 0.32 ns on the inputs of 8 leaf buffers of the register clock
  tree (9 at FF; worst 0.3436 ns at clkbuf_leaf_161_clk_regs/A). The net
  from the branch buffer to these leaves is long on the routed database, and
  no repair stage touches clock nets. The fourth pass's 56 data pins over
  slew and 2 over capacitance did not come back with the 25% margin.
* port skew: u_data.macros[3].forward at 0.429 ns against a mean of
  0.330 ns at SS (98.7 ps, 57.45 allowed; 3 of 1,828 port registers over).
  The register hangs on clkbuf_leaf_154_clk_regs, one of the leaf buffers
  of the slew row above (459.7 ps at its CLK pin at WC in a session of the
  flow, against 246.7 ps at beat macro 3's clk pin), so both misses come
  from one branch net of this tree (the clean run's of commit b35aeaf); the
  fourth pass's bank had 49.9 ps.

The full sign-off of the bank was started after the timing group and had not
ended at landing.

The plan figures (checks/figures.tcl) on the bank's final database fail on
the same SRAM clocks as in the fourth pass: beat macro 2 at +64.8 ps and
beat macro 3 at -97.4 ps from the registers' mean at WC (-63.3 ps at BC),
against 57.5 ps; utilization 52.2% and SLVT 1.7% pass.

![cmc_bank after finish, fifth pass](cmc_bank_final.png)

Tracker repair (repair-3)
-------------------------

The tracker's repair ran with the same script as the bank's second attempt
(10 ps of hold): -28.3 / -14.9 ps before (extracted), +4.4 / -1.7 ps
estimated before routing again, 1,107 cells added and 2,508 resized or
swapped, every net routed again to 0 violations (12,521, 2,035, then 67 and
4 in its first iterations), -40.1 / +4.4 ps after routing and +9.3 /
-2.2 ps after 857 swaps (extracted, in the flow), with 305 endpoints under
38 ps of setup slack, 10,479 SLVT cells of 47,145 (22.2%) and 4,921 s at
four threads. The swaps after routing took 6.6 ps from hold at the worst
endpoint; the fourth pass's tracker passed hold at sign-off from -1.7 ps in
the flow.

The finish stage (finish-4 of the tracker) gives 54.0% utilization (52 +- 2
asked, at the edge) and 44,947 cells without taps, fill and decap; its final
LEF equals the clock-tree-stage LEF. Sign-off's timing group on it
(signoff-4 of the tracker, ``--only timing``) passes every check: setup
+9.0 ps and hold +4.7 ps over SS, TT and FF, electrical, clocks,
parasitics, corners, exceptions, constrained and sdc.

![cmc_tracker after finish, fifth pass](cmc_tracker_final.png)

Not run or not done
===================

* The tracker's full sign-off, and the top's repair, finish, picture and
  sign-off on the partitions' final models, did not run in this pass. The top's picture with the partitions' cells drawn from their own
  DEFs was tried on the fourth pass's databases only.
* The full sign-off of the bank had not ended at landing.
* Flat timing, the own checks on final databases, ECO rounds and
  ``make signoff`` from a clean checkout were not run in this pass.
* The scan_in proof ran on the bank's final database (passes, 4 of 4 ports)
  and on the tracker's clock-tree database only.
