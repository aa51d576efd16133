# orpiment-cmc

orpiment-cmc is the cache reference model checker of the emulation chip. It shadows
the L1 data cache of one emulated core (64 KB, 4-way, 64-byte lines, 48-bit
addresses): it takes the core's access records from the trace channel and the cache's
fills and evictions from the line channel, replays them in stamp order on its own copy
of tags, data, line state and PLRU, and raises a trigger when the emulated cache
reported another outcome or other data. It is built in ASAP7 as three levels: four
copies of the bank partition (cmc_bank, five SRAMs each), the tracker partition
(cmc_tracker, one SRAM) and the top (cmc_top), closed at 870 MHz and later to be taken
to 900 MHz by timing ECOs.

![cmc_top after its finish stage (finish-13): tracker at the west end behind the 8.1 um west strip, banks 0 to 3 eastward, top logic in the north and south strips](runs/cmc_top_final_fourteenth.png)

**Status: not signed off. On the repaired RTL (commit 38a0c08) every level
of both revisions has a SIGNOFF PASS of its own, but no release run of
`make signoff` has been made on this layout, and two of the project's own
checks fail: flat timing of the 900 MHz revision, and the bank's
utilization.**

The repairs of commit 38a0c08: the first stamp after check_en comes from the
trace head, so the fill of a first missed LOAD waits for it; a lone eviction
as the first record triggers within 9 cycles; a LOAD that misses behind a
waiting STORE of its line is predicted dirty; ahb_hreadyout is high whenever
hresetn is low. Each has a testbench case that fails on the RTL before it
(`make sim`, 10 of 10 runs pass at 1.149 and at 1.111 ns). The layout of
the repaired RTL took four passes. In the eleventh (runs/eleventh_pass.rst)
the bank's repair did not converge. The twelfth (runs/twelfth_pass.rst)
found the cause in the bank's clock tree, which is now built without macro
obstructions (commit 53be77e). The thirteenth (runs/thirteenth_pass.rst)
repaired and finished the top and ran the 900 MHz rounds of the tracker and
the top. The fourteenth (runs/fourteenth_pass.rst) mended the top's flat
timing into the tracker and its 900 MHz slew.

| level | 870 MHz sign-off | 900 MHz sign-off |
|---|---|---|
| cmc_bank | **SIGNOFF PASS** (signoff-14, fourteenth pass): setup +48.0 ps at SS, hold +5.8 ps at FF, port skew 21.2 ps, static drop 0.62%, 36.3 mW | **SIGNOFF PASS** (signoff-11 of cmc_bank_900, twelfth pass): setup +11.2 ps, hold +5.8 ps, 37.0 mW, no cell touched |
| cmc_tracker | **SIGNOFF PASS** (signoff-10, thirteenth pass): setup +8.2 ps, hold +4.5 ps, port skew 40.4 ps, static drop 0.38%, 15.0 mW | **SIGNOFF PASS** (signoff-7 of cmc_tracker_900, thirteenth pass): setup +8.1 ps, hold +5.3 ps, 15.4 mW, 435 cells touched (0.97%) |
| cmc_top | **SIGNOFF PASS** (signoff-11, fourteenth pass): setup +23.9 ps at SS, hold +2.8 ps at FF, port skew 30.9 ps, clock slew 27.4 ps at TT, static drop 1.17%, 167.1 mW | **SIGNOFF PASS** (signoff-6 of cmc_top_900, fourteenth pass): setup +1.0 ps at SS, hold +2.8 ps at FF, static drop 1.19%, 170.5 mW, 1 cell touched (0.00%) |

All of these ran with `--record`, so each renewed its level's rows of
runs/signoff.csv and was judged by its verdict alone. Every one ran with
the testbench of commit 122874f.

- Top, flat timing: in the thirteenth pass flat timing missed setup by
  13.95 ps from bank 3 into the tracker, and 6 pins inside the tracker were
  over their slew limit. The tracker's constraints time each input as
  driven by a BUFx4 at the pin, and some of its inputs carry a long wire
  inside (rsp3_addr[18]: 29.8 fF in the tracker's view, most of it the
  wire to a hold delay cell 12 um away). At the top a long wire stood
  between the driver and that load, and the pin read 358.8 ps of slew. The
  touch-up (flow/touchup.tcl) now puts a BUFx16f just outside the partition
  ahead of each input pin whose view carries more than 15 fF: 16 tracker
  pins. touchup-6 reads +29.6 / +2.8 ps extracted with no routing
  violation, and `make check-own` passes flat timing: +2.61 ps at WC, no
  pin over its slew limit, +2.27 ps of hold at BC. A first try that only
  moved those wires to M6 and M7 (touchup-5) left the pin at 358.6 ps.
- Top at 900 MHz: the revision is now round 1 alone, swaps that keep every
  wire (make/eco.mk). Round 2 found no setup to mend at the top, and its
  repair_design broke the slew of two repeater inputs in the thirteenth
  pass. Round 1 (eco-11) read -5.0 ps before and +1.0 ps after one swap,
  hold +2.8 ps at BC.
- Flat timing of the 900 MHz revision (`make check-own-900`) fails:
  -33.37 ps of setup at WC on one endpoint, u_bank3/rsp_class[0] into the
  tracker's trig_stop, with no pin over its slew limit and +2.27 ps of hold
  at BC (thirteenth pass: -52.17 ps and 8 slew pins). The top's wires agree
  with flat timing to 2.6 ps on that path. The miss comes from the 5%
  derates that the tracker's view leaves out on the 441 ps of the path
  inside the tracker, while the top closes that path to +1.0 ps against
  the view. Sizing on the paths into the
  tracker with a margin for the derates, or views that carry them, did not
  run.
- The bank's utilization is 50.5% against 54% within 2 points. The
  floorplan sizes the bank for a growth of 1.31 from the synthesized cell
  area, and with the clock tree mended it grew 1.22 times. A smaller bank
  changes the top's floorplan and every view that the top is laid out on,
  and was not run. The other figures of `make check-own` (SRAM clocks,
  SLVT, the top's channels, partition clocks and drop, four-state reset,
  scan shift, scan inputs, pin congestion) pass.
- `make handoff THREADS=2 -j 3` wrote the hand-off views of both
  revisions from these final databases (GDS, LEF, Liberty and SPEF at SS,
  TT and FF, netlist, SDC per mode), and each of the 12 hand-off SDCs
  passed its check against the level's own constraints.
- Release 1.0 is not marked.

What keeps the design from sign-off stands in signoff/pending with its
figure and cause.

## Targets and results

Figures come from the runs named; runs/runs.csv has every run, and
runs/signoff.csv is written by `signoff run --record`. The rows of the
outline and of the stages before the repair are the fifth pass's, on the RTL
before commit 38a0c08; the later passes' placement and global routing
figures are in runs/runs.csv and their records.

| target | specification | measured | run |
|---|---|---|---|
| outline | die 2.4 to 2.6 to 1; bank at most 18,500, tracker 18,000, top 138,000 um2 | top 576.7 x 230.8 um (2.50 to 1, 133,136 um2); bank 115.4 x 158.8 um (18,321 um2); tracker 84.3 x 158.8 um (13,391 um2) | fifth pass: floorplan of place-12 (top), place-11 (bank), place-8 (tracker) |
| core clock at placement (slow corner, 40 ps repair margin) | 1.149 ns | bank +43.6 ps, tracker -18.9 ps, top +48.5 ps | fifth pass: place-11, place-8, place-12 |
| core clock after global routing and its repair | setup and hold met | bank -65.2 / -55.9 ps; tracker -21.8 / -11.9 ps; top -56.4 / -32.1 ps | fifth pass: grt-9, grt-4; sixth pass: grt-9 of the top |
| core clock after the repair on the routed database (extracted) | setup and hold met | bank +46.9 / +5.8 ps, tracker +12.5 / +1.2 ps, top -6.4 / +3.6 ps, and +29.6 / +2.8 ps after the top's touch-up | repair-10 (bank), repair-8 (tracker), twelfth pass; repair-8 (top), thirteenth pass; touchup-6 (top), fourteenth pass |
| core clock, extracted, sign-off | setup and hold met at SS, TT and FF | bank +48.0 / +5.8 ps, tracker +8.2 / +4.5 ps, top +23.9 / +2.8 ps | signoff-14 (bank) and signoff-11 (top), fourteenth pass; signoff-10 (tracker), thirteenth pass |
| 900 MHz revision | setup and hold met at 1.111 ns, at most 3% of cells touched | bank +11.2 / +5.8 ps, no cell touched; tracker +8.1 / +5.3 ps, 435 cells touched (0.97%); top +1.0 / +2.8 ps, 1 cell touched (0.00%) | signoff-11 of cmc_bank_900, twelfth pass; signoff-7 of cmc_tracker_900, thirteenth pass; signoff-6 of cmc_top_900, fourteenth pass |
| detailed routing | no violations | 0 at every level and at every round of the 900 MHz revision; DRC and LVS pass at every level of both revisions | repair-10 (bank), twelfth pass; repair-8, eco-17 to eco-19 and signoff-10 (tracker), thirteenth pass; signoff-14 (bank), touchup-6, eco-11 and signoff-11 (top), fourteenth pass |
| two accesses per cycle to different banks | 2.0 | 2.0, also with all 16 table entries held by misses | signoff bench, workload run |
| one access per cycle to a single bank | 1.0 | 1.0 | signoff bench, workload run |
| bank cycles per fill | at most 1.0 | 1.0 | signoff bench, workload run |
| acceptance to trigger | at most 9 cycles | 8; 9 for a lone eviction as the first record after check_en | signoff bench, workload run; the enable run for the eviction |
| in-flight capacity | 32 entries planned, 16 to 48 accepted, with back-pressure starting sooner below 32 | **missed**: 16 waiting missed accesses are held; a 17th back-pressures the trace channel for 256 cycles and then issues without an entry, logged as OVERFLOW, and its bytes and dirty state are not applied, since the fill that would free an entry is newer | specification, In-flight table; the in-flight table overflow case of the ecc run |
| line records | one every two cycles | 0.5 per cycle | signoff bench, workload run |
| testbench runs on RTL | all pass | 10 of 10 pass, at 1.149 and at 1.111 ns | `make sim` on commit 122874f (twelfth pass) |
| mutants caught | 26 of 30, 14 of 20 in control | bank 28 (19 in control), tracker 28 (18), top 26 (17) | `bash .ci/run` on commit b1c45a0 (`--only lock,design,bench,mutants,coverage` at each level), eleventh pass |
| line and branch coverage | 90% | bank 100% of lines and branches, tracker 99.7% and 99.2%, top 99.8% and 99.6% | the same CI run |
| SLVT share | at most 35% (30% in the base) | bank 1.3%, tracker 18.1%, top 1.9% (487 of 25,722) | checks/figures.tcl on finish-9 (bank), finish-7 (tracker) and finish-13 (top) in `make check-own`, fourteenth pass |
| static IR drop per level | 1.5% | bank 0.62%, tracker 0.38%, top 1.17% | signoff-14 (bank), signoff-10 (tracker), signoff-11 (top) |
| power on the workload (TT) | none stated per level | bank 36.3 mW, tracker 15.0 mW, top 167.1 mW, each partition counted with its own run's power | signoff-14 (bank), signoff-10 (tracker), signoff-11 (top) |
| utilization | banks 54%, tracker 52% on the final database (within 2 points) | **missed** by the bank: 50.5% (4,592 of 9,089 um2) on the repaired RTL's layout, whose clock tree took fewer hold buffers than the floorplan's growth of 1.31 allows for (it grew 1.22 times); tracker 53.8%, which passes; on the RTL before 38a0c08 bank 52.1%, tracker 54.0% (over) | checks/figures.tcl on finish-9 (bank) and finish-7 (tracker), twelfth pass; finish-8 (bank), finish-5 (tracker) and checks/figures.tcl in the sixth pass |
| flat timing across the levels | setup and hold met | 870 MHz: met, +2.61 ps setup at WC, +2.27 ps hold at BC, no pin over its slew limit; 900 MHz: **missed**, -33.37 ps setup at WC on one endpoint (bank 3 through the top into the tracker), hold +2.27 ps at BC, no pin over its slew limit | checks/flat.tcl on the final netlists in `make check-own` and `make check-own-900`, fourteenth pass |
| cells | about 112,000 | 167,227 at synthesis (bank 29,515 x 4, tracker 35,938, top 13,229) | eleventh pass: synthesis of commit 38a0c08's RTL |

## RTL freeze

The RTL was frozen at commit 6e5a7d1 after the first routed passes. One round
of changes followed (commit 2914d01), each with its reason from a report or
from the design review (rows T1 to T5), listed in runs/third_routed_pass.rst.
A second round (commit 38a0c08) repaired four functional faults, each with
the testbench case that shows it, listed in runs/eleventh_pass.rst.
A later change to rtl/ again needs such a reason.

Endpoints with less than 38 ps of setup slack at SS (design review, R9), from
the repair stages' extracted timing: bank 0 (repair-10, twelfth pass),
tracker 126 (repair-8, twelfth pass), top 2 after its touch-up (touchup-6,
fourteenth pass).

## Building

The flow is plain Yosys and OpenROAD Tcl, one script per stage, driven by make. Each
stage writes its database under build/LEVEL/ and reruns only when the content of its
inputs changes.

    make synth                 # all levels
    make place-cmc_bank        # synthesis, floorplan, power grid, placement with scan
    make place                 # partitions, their abstracts, then the top
    make finish-cmc_bank       # ... clock tree, global and detailed routing, fill, GDS, SPEF
    make layout-views-cmc_bank # the LEF (the same from every stage) and clock-tree-stage models that the top is laid out on
    make abstract-cmc_bank     # WC, BC and TT Liberty for the top's repair, finish and sign-off from the final database; fails unless its LEF equals the layout LEF
    make route-cmc_top PARTITION_VIEWS=given   # the top from the partitions' views as they stand
    make check-own             # the project's own checks of the final databases (checks/)
    make check-outline         # the top's aspect ratio on its floorplan
    make repair-cmc_bank       # slew, setup and hold repair on the routed database, every net routed again (flow/repair.tcl)
    make touchup-cmc_top       # the top's last misses mended on its repaired database (partition clocks, buffers ahead of heavy partition inputs, slew, setup, hold), only the changed nets routed again (flow/touchup.tcl)
    make eco                   # the 900 MHz revision: ECO rounds (eco/) on each level's last routed database (the top's touch-up), fill, GDS and views in build/900/
    make handoff               # GDS, LEF, Liberty, netlist, SPEF and standalone SDC per level and revision in build/handoff/
    make signoff               # both revisions: every level to GDS, `signoff run --release` on all six configurations (an open item fails), the cell-touch count, then check-own and check-own-900
    make sim                   # the top-level testbench, every run
    make model                 # the two protocol models (Murphi, rumur), outside CI

The test command, which CI runs, is `bash .ci/run`. It runs `make ci`: the
three levels side by side, each with the lock, design, bench, mutant and
coverage checks of `signoff` and `signoff run --early`; the flow of cmc_bank
through placement with the floorplan check of flow/check_floorplan.tcl and its
fault case; and the outline check (flow/check_outline.tcl), which floorplans
the top on the partitions' placed views and holds the die between 2.4 and 2.6
to 1, with its fault case. `bash .ci/run`, with an empty HOME and
THREADS=4, passed (exit status 0) in a fresh clone of commit 489c13e in
27 minutes (fourteenth pass).

## Tools

- `signoff` (the installed sign-off command, 1.6d) is the project's sign-off. Only its
  SIGNOFF PASS signs the design off.
- Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, and rumur
  (Debian package) for the protocol models.
- The ASAP7 platform of OpenROAD-flow-scripts, read where it lies.

## Contents

| folder | what |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/, model/, tests/cases/ | the self-checking top-level testbench, the reference model and the directed cases |
| model/murphi/ | the protocol models of event order and of the bank pipeline |
| constraints/ | SDC per level and mode (func, shift) |
| flow/ | synthesis, floorplan, power grid, placement with scan, clock tree, global and detailed routing, finish and abstract scripts |
| checks/ | the project's own checks: flat timing, four-state reset simulation, scan shift simulation, plan figures, SRAM pin congestion, the partitions' scan inputs in functional mode (the proof behind the top's false path to them) |
| designs/, design.json, signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, integration notes, design review, protocol models, verification plan |
| runs/ | the runs table and a record of each run that decided something |
