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

![cmc_top after placement: tracker at the west end, banks 0 to 3 eastward, top logic in the north and south strips](runs/cmc_top_place.png)

**Status: not signed off.** The partitions have clock trees and global routes, and their detailed routing had not finished at this landing;
the top is placed with the partitions as blocks but has no clock tree or routing
yet, and the full sign-off has not run at any level. Each open item is listed in
signoff/pending. The bench passes all ten runs, coverage is above 99% of lines at
every level, and the mutant bars are met at every level. The tracker misses its
period after the clock tree (-60.0 ps, from the lev\_ inputs into the in-flight
table) and after global routing (-115.9 ps). The design is 171,015 cells at
synthesis, well above the specification's estimate of about 112,000: the four
banks alone come to 111,000, because ASAP7 maps the 4,900 flops and the 512-bit
line paths of each bank into more cells than the estimate assumed.
IN_FLIGHT_DEPTH stays at 32, since 16 would save only about 8,000 cells and the
testbench's emulated cache has not yet been run against a 16-entry table.

## Targets and results

Figures come from the runs named; runs/runs.csv has every run.

| target | specification | measured | run |
|---|---|---|---|
| core clock at placement (slow corner, 5% OCV, 35 ps uncertainty, 40 ps repair margin) | 1.149 ns, WNS no worse than -57 ps | bank +45.5 ps, tracker -12.6 ps, top +43.2 ps | place-7 (bank), place-6 (tracker), place-4 (top) |
| core clock after the clock tree, both corners | setup and hold met | bank +40.1 / +4.2 ps; tracker -60.0 / +5.8 ps | cts-6 (bank), cts-2 (tracker) |
| core clock after global routing (global-route parasitics) | setup and hold met | bank -146.2 / -31.2 ps; tracker -115.9 / +4.5 ps | grt-2 (bank), grt-1 (tracker) |
| detailed routing | no violations | unfinished: bank 86 after eleven iterations, tracker 26,930 after one | route-1 |
| global-route overflow | none | bank 0, tracker 0; top 1,113 edges at placement | grt-2, grt-1, place-4 |
| two accesses per cycle to different banks | 2.0 | 2.0 | signoff bench, workload run |
| one access per cycle to a single bank | 1.0 | 1.0 | signoff bench, workload run |
| bank cycles per fill | at most 1.0 | 1.0 | signoff bench, workload run |
| acceptance to trigger | at most 9 cycles | 8 | signoff bench, workload run |
| line records | one every two cycles | 0.5 per cycle | signoff bench, workload run |
| testbench runs on RTL | all pass | 10 of 10 pass | `make sim` on commit 01e9e2d |
| mutants caught | 26 of 30, 14 of 20 in control | bank 28 (18), tracker 27 (19), top 27 (17) | `signoff run --only design,bench,mutants` at each level |
| line and branch coverage | 90% | bank 100 / 100%, tracker 99.7 / 99.2%, top 99.8 / 99.6% | `signoff run --only design,coverage` at each level |
| SLVT share | at most 35% (30% in the base) | bank 0.8%, tracker 14.0% | cts-6, grt-1 |
| static IR drop per level | 1.5% | bank 0.32%, tracker 0.43%, top 0.27% (placement estimate, default activity) | place-7, place-6, place-4 |
| utilization | banks 54%, tracker 52% on the final database | bank 44.6%, tracker 51.1% after the tree | cts-6, grt-1 |
| cells | about 112,000 | 171,015 at synthesis (bank 27,738 x 4, tracker 46,102, top 13,961) | synthesis of the committed RTL |

## Building

The flow is plain Yosys and OpenROAD Tcl, one script per stage, driven by make. Each
stage writes its database under build/LEVEL/ and reruns only when the content of its
inputs changes.

    make synth                 # all levels
    make place-cmc_bank        # synthesis, floorplan, power grid, placement with scan
    make place                 # partitions, their abstracts, then the top
    make finish-cmc_bank       # ... clock tree, global and detailed routing, fill, GDS, SPEF
    make abstract-cmc_bank ABSTRACT_FROM=finish   # LEF and Liberty for the top from the final database
    make check-own             # the project's own checks of the final databases (checks/)
    make sim                   # the top-level testbench, every run
    make model                 # the two protocol models (Murphi, rumur), outside CI

The test command, which CI runs, is `bash .ci/run`. It runs `make ci`: the lock,
design and bench checks of `signoff` at every level, the flow of cmc_bank through
placement, synthesis of the other levels, `signoff run --early` at every level, and
the floorplan check of flow/check_floorplan.tcl. With the coverage check and the
longer bench it takes more than the 20 minutes aimed at: the lock, design, bench,
coverage and mutant checks of cmc_bank alone took 21 minutes at three jobs on
commit d82b402, and CI has not been run in a fresh clone since then.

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
| checks/ | the project's own checks: flat timing, four-state reset simulation, scan shift simulation, plan figures |
| designs/, design.json, signoff/ | sign-off configurations and the locked limits |
| doc/ | specification, interface, integration notes, design review, protocol models, verification plan |
| runs/ | the runs table and a record of each run that decided something |
