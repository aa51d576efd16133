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

**Status: not signed off.** The fifth routed pass (runs/fifth_routed_pass.rst)
lays every level out again from this commit's files. The fourth pass's bank
had been synthesized before an assertion-only change to the bank's RTL and
its netlist differs from the one the committed RTL gives, so its figures
below (marked fourth pass) do not rebuild from this commit. In the fifth
pass the bank was repaired on its routed database to +39.2 ps setup and
+4.0 ps hold (extracted, in the flow) with 0 routing violations and no
endpoint under 38 ps, and sign-off's timing group on it passes setup
(+20.4 ps) and hold (+4.0 ps). The tracker was repaired to +9.3 / -2.2 ps
with 0 routing violations, and sign-off's timing group on it passes every
check (+9.0 / +4.7 ps). The top's repair, finish and sign-off on these final
models had not run when this was written. The top is now laid out on the
partitions' clock-tree views and one LEF that every stage writes alike (the
fourth pass's 7 LVS shorts came from two differing abstracts), and repaired
and signed off on their final models; the half-cycle lockup-latch paths into
the partitions' scan_in pins are a functional-mode false path with its proof
(checks/scan_in_func.tcl). What keeps each level from SIGNOFF PASS stands in
signoff/pending with its figure and cause; those rows still give the fourth
pass's sign-off figures, the last full sign-off that ran.

What still misses:

- Bank (fifth pass): slew over 0.32 ns on the inputs of 8 leaf buffers of
  the register clock tree (9 at FF, worst 0.344 ns), which no repair stage
  touches since they are clock nets, and port skew 98.7 ps (57.45 allowed)
  at a register on one of those leaves; its full sign-off had not ended at
  landing. The SRAM clocks of beat macros 2 and 3 stand +64.8 and -97.4 ps
  from their registers' mean at WC, against the plan's 57.5 ps.
- Tracker (fifth pass): only sign-off's timing group ran (it passes); the
  full sign-off did not run.
- Top (fifth pass): routed with 0 violations on the layout views; its repair
  on the partitions' final models, finish and sign-off did not run. The
  fourth pass's top missed setup on the lockup-latch paths (now excepted
  with the proof above), hold by 7.2 ps, slew on 18 pins and clock slew on 4.
- Flat timing: -170.3 ps setup on the lockup-latch paths and -92.2 ps into
  the tracker's trace queue, -7.2 ps hold (fourth pass; not run in the fifth).
- 900 MHz: only the fourth pass's bank ran a round; the tracker's and the
  top's rounds did not run.
- `make signoff` from a clean checkout has still not run to its end.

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
| core clock after global routing and its repair | setup and hold met | bank -65.2 / -55.9 ps; tracker -21.8 / -11.9 ps; top -44.6 / -52.7 ps | fifth pass: grt-9, grt-4, grt-7 |
| core clock after the repair on the routed database (extracted) | setup and hold met | bank +39.2 / +4.0 ps, tracker +9.3 / -2.2 ps (fifth pass); top -90.9 / -7.2 ps (fourth pass) | repair-4 (bank), repair-3 (tracker), repair-2 (top) |
| core clock, extracted, sign-off | setup and hold met at SS, TT and FF | bank +20.4 / +4.0 ps, tracker +9.0 / +4.7 ps (fifth pass, timing group); top -90.9 ps setup (SS, 12 endpoints, the lockup-latch paths now excepted), -7.2 ps hold (FF) (fourth pass) | signoff-4 of the bank and the tracker (`--only timing`), signoff-4 of the top |
| 900 MHz revision, sign-off | setup and hold met at 1.111 ns, at most 3% of cells touched | bank +0.8 ps setup, -4.5 ps hold, 0 cells touched; tracker and top not run | signoff-1 of cmc_bank_900 (after round 1) |
| detailed routing | no violations | fifth pass: bank 0 after the repair stage's routing, tracker 0 and top 0 at the route stage; fourth pass: the top's LVS found 7 shorts from two differing bank abstracts, which one LEF from every stage now excludes | repair-4 (bank), route-4 (tracker), route-7 (top) |
| two accesses per cycle to different banks | 2.0 | 2.0, also with all 16 table entries held by misses | signoff bench, workload run |
| one access per cycle to a single bank | 1.0 | 1.0 | signoff bench, workload run |
| bank cycles per fill | at most 1.0 | 1.0 | signoff bench, workload run |
| acceptance to trigger | at most 9 cycles | 8 | signoff bench, workload run |
| line records | one every two cycles | 0.5 per cycle | signoff bench, workload run |
| testbench runs on RTL | all pass | 10 of 10 pass | `make sim` on commit 20fa5cc |
| mutants caught | 26 of 30, 14 of 20 in control | bank 28 (19), tracker 27 (17); top not run in this pass | signoff-2 (bank), `--only bench,mutants,coverage` (tracker) |
| line and branch coverage | 90% | bank 394 of 394 lines, 123 of 123 branches; tracker 637 of 639, 258 of 260; top passes | signoff-2 (bank), `--only` runs (tracker), signoff-3 (top) |
| SLVT share | at most 35% (30% in the base) | bank 1.6%, tracker 22.2% (fifth pass), top 1.3% (fourth pass) | repair-4 (bank), repair-3 (tracker), repair-2 (top) |
| static IR drop per level | 1.5% | bank 0.59%, tracker passes; top passes with M7 straps every 5.4 um (2.07% in the third pass at 10.8 um) | signoff-3 (bank, tracker), signoff-4 (top) |
| power on the workload (TT) | none stated per level | bank 36.5 mW (37.2 mW at 900 MHz), tracker 14.7 mW and top 166.1 mW (third pass) | signoff-3 and signoff-1 of cmc_bank_900 (bank), signoff-2 (tracker), the third pass's top power run |
| utilization | banks 54%, tracker 52% on the final database (within 2 points) | bank 52.4%, tracker 54.0% (fifth pass) | finish-5 (bank), finish-4 (tracker) |
| flat timing across the levels | setup and hold met | -170.3 ps setup (WC), -7.2 ps hold (BC) | checks/flat.tcl on the fourth pass |
| cells | about 112,000 | 164,902 at synthesis (bank 28,972 x 4, tracker 35,829, top 13,185) | fifth pass: synthesis of commit 7339b0a's RTL |

## RTL freeze

The RTL was frozen at commit 6e5a7d1 after the first routed passes. One round
of changes followed (commit 2914d01), each with its reason from a report or
from the design review (rows T1 to T5), listed in runs/third_routed_pass.rst.
A later change to rtl/ again needs such a reason.

Endpoints with less than 38 ps of setup slack at SS (design review, R9), from
the repair stage's extracted timing of the fourth pass: bank 0, tracker 311,
top 15 (repair-2 at each level).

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
    make eco                   # the 900 MHz revision: ECO rounds (eco/) on each level's repaired database, fill, GDS and views in build/900/
    make handoff               # GDS, LEF, Liberty, netlist, SPEF and standalone SDC per level and revision in build/handoff/
    make signoff               # both revisions: every level to GDS, `signoff run` on all six configurations, check-own, the cell-touch count (not yet run to its end from a clean checkout)
    make sim                   # the top-level testbench, every run
    make model                 # the two protocol models (Murphi, rumur), outside CI

The test command, which CI runs, is `bash .ci/run`. It runs `make ci`: the
three levels side by side, each with the lock, design, bench, mutant and
coverage checks of `signoff` and `signoff run --early`; the flow of cmc_bank
through placement with the floorplan check of flow/check_floorplan.tcl and its
fault case; and the outline check (flow/check_outline.tcl), which floorplans
the top on the partitions' placed views and holds the die between 2.4 and 2.6
to 1, with its fault case. `make ci` (through `bash .ci/run`, with an empty HOME) passed in a fresh
clone of commit 23760c2 in about 40 minutes at two threads beside two detailed routes; CI last passed
at the landing of the fourth pass (1,687 s).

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
