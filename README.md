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

![cmc_top after routing: tracker at the west end behind the 8.1 um west strip, banks 0 to 3 eastward, top logic in the north and south strips](runs/cmc_top_final.png)

**Status: 870 MHz signed off at every level, also by a clean `make signoff`
whose 870 MHz part ran to its end in the ninth pass; at 900 MHz the bank
signs off, the tracker is open on one input path (-3.2 ps) and the top on
levels alone; flat timing is open.** The 870 MHz figures below come from the
seventh pass (runs/seventh_pass.rst) and the sixth
(runs/sixth_routed_pass.rst), and the clean run gave them again
(runs/ninth_pass.rst); the 900 MHz ones come from the ninth pass
(runs/ninth_pass.rst, this record's commit) and the eighth
(runs/eighth_pass.rst), in a build folder where only the stages whose
inputs changed ran again.

- **Bank: SIGNOFF PASS** (signoff-11, sixth pass): setup +21.5 ps, hold
  +4.6 ps, port skew 42.8 ps at SS.
- **Tracker: SIGNOFF PASS** (signoff-7, sixth pass): setup +9.0 ps, hold
  +4.7 ps.
- **Top: SIGNOFF PASS** (signoff-8, seventh pass, with `--record`): setup
  +4.0 ps at SS, hold +1.1 ps at FF and +8.8 ps at TT, clock slew 26.5 ps
  at TT, port skew 39.2 ps, static drop 1.17%, 167.7 mW. A touch-up stage
  after the repair (flow/touchup.tcl) sized four cells on the one failing
  path, added 336 hold delay cells, gave the 18 nets that cross from strip
  to strip through the channels 16-drive drivers and moved their long
  guides from M3 and M4 to M7 and M6, and routed only the 605 changed nets again: the
  flow's -39.6 / -16.1 ps became +7.6 / +1.1 ps, and the five repeater
  inputs over the slew limit (up to 0.465 ns) came under it.
- **Clean run** (runs/ninth_pass.rst): `make -j2 THREADS=4 signoff` begun
  in a second checkout with an empty build folder (commit 497fe52, carried
  on to b100ead, 8bb4993 and d4850e0, whose changes reach no 870 MHz stage)
  gave SIGNOFF PASS at the bank, the tracker and the top with the figures
  above, the top's databases and GDS the same byte for byte as this build
  folder's, and `make check-own` failing on the same items (flat timing,
  the bank's SRAM clocks, the tracker's utilization). It was stopped by hand
  as its 900 MHz rounds began, so the 900 MHz revision has not been built
  from a clean checkout.
- **Flat timing** (checks/flat.tcl on the final netlists): -56.1 ps setup at
  WC from bank 3 through the top into the tracker (-98.9 ps before), hold
  passes (+0.74 ps at BC), and 3 pins inside the tracker over the slew
  limit (up to 397 ps). The partitions' views give scalar setup and hold
  values at zero input slew and no input slew limit, so the top's sign-off
  does not see what its wires do inside a partition; the fix at the cause
  (a slew limit and the derates in the views) changes the views that the
  top is laid out on, and has not been made.
- **900 MHz** (ninth pass): the rounds keep the extracted parasitics true
  through each round, route only the changed nets, and time the tracker's
  inputs as the top sees them (eighth pass); the tracker now has a round 3
  that sizes on its routed database with its own timing, and the top a
  round 2 without the base's long-wire rule.
  - Bank: **SIGNOFF PASS** (signoff-6 of cmc_bank_900, on its rounds run
    again): setup +5.9 ps at SS, hold +7.0 ps at FF, 63 cells touched
    (0.19%).
  - Tracker: SIGNOFF OPEN on setup alone (signoff-5 of cmc_tracker_900):
    -3.2 ps at SS on 8 of 14,070 endpoints (was -4.7 ps on 24), input paths
    from lev_addr into the iss_request registers; hold +7.4 ps at FF; 950
    cells touched (2.11%). The rounds read those paths 5.2 ps easier than
    the sign-off, since the register that the port budgets count from is
    chosen anew in each session. A scratch round 3 that times the ports
    from the sign-off's reference read +1.7 ps at SS in a full sign-off run
    in a scratch copy, every check passing but the record comparison; it is
    not committed, and is the next attempt (runs/ninth_pass.rst).
  - Top: SIGNOFF OPEN on levels alone (signoff-4 of cmc_top_900): round 2
    now runs, without the base's long-wire rule (one cell sized, one slew
    buffer, 10 nets routed); setup +1.1 ps at SS (was -14.9 ps), hold
    +0.9 ps at FF, 171.2 mW, static drop 1.19%, 12 cells touched (0.05%);
    it stays open while the tracker's revision is.
  - Flat timing at 900 MHz (`make check-own-900` on the revision's final
    netlists): -51.6 ps setup at WC (u_tracker/iss_request3[105] into
    u_bank3/e2_tag[18]; -77.9 ps in the eighth pass), hold +0.90 ps at BC,
    and the same 3 slew pins inside the tracker.
- `make handoff` built the hand-off views of both revisions (GDS, LEF,
  Liberty and SPEF at SS, TT and FF, netlist, SDC per mode), the 870 MHz
  ones from the seventh pass's final databases and the 900 MHz ones again
  in the ninth, and each hand-off SDC passed its check.
- The project's own checks pass on the top's final database (figures,
  four-state reset, scan shift) and on the partitions' but for the bank's
  SRAM clocks and the tracker's utilization (54.0%, 52 +- 2); flat timing
  fails as above. On the 900 MHz revision (`make check-own-900`, ninth
  pass) they give the same: flat timing, the bank's SRAM clocks and the
  tracker's utilization (54.1%) fail, everything else passes. The fault cases of the own checks (`make check-fault-own`, seventh pass)
  pass: each check fails on its bad input.

What keeps each level from SIGNOFF PASS stands in signoff/pending with its
figure and cause.

## Targets and results

Figures come from the runs named; runs/runs.csv has every run, and
runs/signoff.csv is written by `signoff run --record`. Runs named "fifth
pass" were made from this commit's files (the RTL of commit 7339b0a).
Figures marked "fourth pass" come from runs on a bank netlist synthesized
before that commit's assertion-only change, which the committed RTL does not
give again, and on the third pass's partition layouts below the repair
stage; they stand until the fifth pass's runs replace them.

| target | specification | measured | run |
|---|---|---|---|
| outline | die 2.4 to 2.6 to 1; bank at most 18,500, tracker 18,000, top 138,000 um2 | top 576.7 x 230.8 um (2.50 to 1, 133,136 um2); bank 115.4 x 158.8 um (18,321 um2); tracker 84.3 x 158.8 um (13,391 um2) | fifth pass: floorplan of place-12 (top), place-11 (bank), place-8 (tracker) |
| core clock at placement (slow corner, 40 ps repair margin) | 1.149 ns | bank +43.6 ps, tracker -18.9 ps, top +48.5 ps | fifth pass: place-11, place-8, place-12 |
| core clock after global routing and its repair | setup and hold met | bank -65.2 / -55.9 ps; tracker -21.8 / -11.9 ps; top -56.4 / -32.1 ps | fifth pass: grt-9, grt-4; sixth pass: grt-9 of the top |
| core clock after the repair on the routed database (extracted) | setup and hold met | bank +38.1 / +1.9 ps, tracker +9.3 / -2.2 ps, top -39.6 / -16.1 ps, and +7.6 / +1.1 ps after the top's touch-up | repair-8 (bank), repair-6 (tracker), repair-7 (top), sixth pass; touchup-3 of the top, seventh pass |
| core clock, extracted, sign-off | setup and hold met at SS, TT and FF | bank +21.5 / +4.6 ps; tracker +9.0 / +4.7 ps; top +4.0 / +1.1 ps | signoff-11 (bank), signoff-7 (tracker), sixth pass; signoff-8 (top), seventh pass; the same figures in the clean run of the ninth pass |
| 900 MHz revision | setup and hold met at 1.111 ns, at most 3% of cells touched | bank: SIGNOFF PASS, setup +5.9 ps at SS, hold +7.0 ps at FF, 63 cells touched (0.19%); tracker: setup -3.2 ps at SS (8 endpoints, lev_addr inputs), hold +7.4 ps at FF, every other check passes, 950 cells touched (2.11%); top: SIGNOFF OPEN on levels alone, setup +1.1 ps at SS, hold +0.9 ps at FF, 171.2 mW, static drop 1.19%, 12 cells touched (0.05%) | eighth pass: eco-9 and eco-10 (tracker rounds 1 and 2); ninth pass: eco-9 and eco-10 (bank), eco-11 (tracker round 3), eco-5 and eco-6 (top); signoff-6 of cmc_bank_900, signoff-5 of cmc_tracker_900, signoff-4 of cmc_top_900 |
| detailed routing | no violations | 0 at every level after the repair stage routed every net again, and at the top after the touch-up routed its changed nets; DRC and LVS pass at every level | repair-8 (bank), repair-6 (tracker), touchup-3 (top); signoff-11, signoff-7 and signoff-8 of bank, tracker and top |
| two accesses per cycle to different banks | 2.0 | 2.0, also with all 16 table entries held by misses | signoff bench, workload run |
| one access per cycle to a single bank | 1.0 | 1.0 | signoff bench, workload run |
| bank cycles per fill | at most 1.0 | 1.0 | signoff bench, workload run |
| acceptance to trigger | at most 9 cycles | 8 | signoff bench, workload run |
| line records | one every two cycles | 0.5 per cycle | signoff bench, workload run |
| testbench runs on RTL | all pass | 10 of 10 pass | `make sim` on commit 20fa5cc |
| mutants caught | 26 of 30, 14 of 20 in control | bank 28 (19), tracker 27 (17); top not run in this pass | signoff-2 (bank), `--only bench,mutants,coverage` (tracker) |
| line and branch coverage | 90% | bank 394 of 394 lines, 123 of 123 branches; tracker 637 of 639, 258 of 260; top passes | signoff-2 (bank), `--only` runs (tracker), signoff-3 (top) |
| SLVT share | at most 35% (30% in the base) | bank 1.5%, tracker 22.2%, top 2.2% (564 of 25,377) | repair-6 (bank), repair-4 (tracker); checks/figures.tcl on finish-10 of the top, seventh pass |
| static IR drop per level | 1.5% | bank 0.95% (VDD) and 0.90% (VSS), tracker passes; top 1.17%, passes | checks/figures.tcl on finish-6 (bank), signoff-7 (bank, passes), signoff-5 (tracker), signoff-8 (top) |
| power on the workload (TT) | none stated per level | bank 36.5 mW, tracker 14.9 mW, top 167.7 mW, each partition counted with its own run's power | signoff-11 (bank), signoff-7 (tracker), signoff-8 (top) |
| utilization | banks 54%, tracker 52% on the final database (within 2 points) | bank 52.1%; tracker 54.0% (6,459 of 11,958 um2), over by checks/figures.tcl | finish-8 (bank), finish-5 (tracker), checks/figures.tcl in the sixth pass |
| flat timing across the levels | setup and hold met | 870 MHz: -56.1 ps setup at WC (bank 3 through the top into the tracker), hold met (+0.74 ps at BC), 3 pins inside the tracker over their slew limit; 900 MHz: -51.6 ps (the tracker's iss_request3 into bank 3), hold +0.90 ps, the same 3 pins | checks/flat.tcl on the final netlists of finish-8 (bank), finish-5 (tracker) and finish-10 (top), seventh pass, and again in the clean run of the ninth pass; `make check-own-900` on the 900 MHz revision, ninth pass |
| cells | about 112,000 | 164,902 at synthesis (bank 28,972 x 4, tracker 35,829, top 13,185) | fifth pass: synthesis of commit 7339b0a's RTL |

## RTL freeze

The RTL was frozen at commit 6e5a7d1 after the first routed passes. One round
of changes followed (commit 2914d01), each with its reason from a report or
from the design review (rows T1 to T5), listed in runs/third_routed_pass.rst.
A later change to rtl/ again needs such a reason.

Endpoints with less than 38 ps of setup slack at SS (design review, R9), from
the repair stage's extracted timing of the sixth pass: bank 0 (repair-8),
tracker 305 (repair-6); top 39 after its touch-up (touchup-3, seventh pass).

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
    make touchup-cmc_top       # the top's last misses mended on its repaired database, only the changed nets routed again (flow/touchup.tcl)
    make eco                   # the 900 MHz revision: ECO rounds (eco/) on each level's last routed database (the top's touch-up), fill, GDS and views in build/900/
    make handoff               # GDS, LEF, Liberty, netlist, SPEF and standalone SDC per level and revision in build/handoff/
    make signoff               # both revisions: every level to GDS, `signoff run` on all six configurations, check-own, the cell-touch count (its 870 MHz part ran to its end from a clean checkout in the ninth pass; its 900 MHz part has not)
    make sim                   # the top-level testbench, every run
    make model                 # the two protocol models (Murphi, rumur), outside CI

The test command, which CI runs, is `bash .ci/run`. It runs `make ci`: the
three levels side by side, each with the lock, design, bench, mutant and
coverage checks of `signoff` and `signoff run --early`; the flow of cmc_bank
through placement with the floorplan check of flow/check_floorplan.tcl and its
fault case; and the outline check (flow/check_outline.tcl), which floorplans
the top on the partitions' placed views and holds the die between 2.4 and 2.6
to 1, with its fault case. `bash .ci/run`, with an empty HOME and THREADS=2, passed in a fresh clone of
commit e1fa24a in about 41 minutes, beside three sign-off runs (ninth pass).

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
