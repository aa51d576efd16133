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

**Status: not signed off.** Every level is routed, filled and streamed to GDS in
this pass (the first routed pass record in runs/). The tracker routed clean and
its full sign-off run is OPEN on two checks only: setup at the slow corner
(-77.3 ps, the lev\_ input paths into the in-flight table and mirrors, which call
for an RTL change before RTL freeze) with hold misses of up to 9.7 ps, and 110
input ports without a buffer. The bank stopped at its limit of 24 detailed-route
iterations with 173 violations, after its outline was narrowed to 117.1 um to
meet its utilization band; the top stopped at 10 iterations with 24 shorts
between west-edge pins and a VSS via stack. The top's clock tree was balanced to
the bank's clock-tree view, because the bank's route had not ended when the top
had to start. The full sign-off runs of the bank and the top were started at the
end of this session; their outcome is in signoff/pending where it was read
before landing. The bench passes all ten runs, coverage is above 99% of lines at
every level, and the mutant bars are met at every level. The design is 171,113
cells at synthesis, well above the specification's estimate of about 112,000:
the four banks alone come to 111,000, because ASAP7 maps the 4,900 flops and the
512-bit line paths of each bank into more cells than the estimate assumed.
IN_FLIGHT_DEPTH stays at 32, since 16 would save only about 8,000 cells and the
testbench's emulated cache has not yet been run against a 16-entry table.

## Targets and results

Figures come from the runs named; runs/runs.csv has every run, and
runs/signoff.csv is written by `signoff run --record`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at placement (slow corner, 5% OCV, 35 ps uncertainty, 40 ps repair margin) | 1.149 ns, WNS no worse than -57 ps | bank +42.8 ps, tracker -12.6 ps, top +49.9 ps | place-8 (bank), place-6 (tracker), place-7 (top) |
| core clock after the clock tree, both corners | setup and hold met | bank +40.1 / +3.3 ps; tracker -60.0 / +5.8 ps; top -36.0 / -102.3 ps | cts-7, cts-2 (tracker), cts-2 (top) |
| core clock after global routing (global-route parasitics) | setup and hold met | bank -17.4 / -39.7 ps; tracker -118.4 / -8.4 ps; top -125.7 / -222.0 ps | grt-5, grt-2 (tracker), grt-2 (top) |
| core clock, extracted, sign-off | setup and hold met at SS, TT and FF | tracker -77.3 ps setup (SS), -9.7 ps hold (SS) | signoff-1 (tracker) |
| detailed routing | no violations | tracker 0; bank 173 after 24 iterations; top 24 after 10 | route-2 (tracker), route-3 (bank), route-2 (top) |
| global-route overflow | none | bank 0, tracker 0, top 0 | grt-5, grt-2, grt-2 |
| two accesses per cycle to different banks | 2.0 | 2.0 | signoff bench, workload run |
| one access per cycle to a single bank | 1.0 | 1.0 | signoff bench, workload run |
| bank cycles per fill | at most 1.0 | 1.0 | signoff bench, workload run |
| acceptance to trigger | at most 9 cycles | 8 | signoff bench, workload run |
| line records | one every two cycles | 0.5 per cycle | signoff bench, workload run |
| testbench runs on RTL | all pass | 10 of 10 pass | `make sim` on commit 6e5a7d1 |
| mutants caught | 26 of 30, 14 of 20 in control | bank 28 (18), tracker 27 (19), top 27 (17) | `signoff run --only design,bench,mutants` at each level; tracker again in signoff-1 |
| line and branch coverage | 90% | bank 100 / 100%, tracker 99.7 / 99.2%, top 99.8 / 99.6% | `signoff run --only design,coverage` at each level |
| SLVT share | at most 35% (30% in the base) | bank 1.2%, tracker 13.0% | finish-1 |
| static IR drop per level | 1.5% | tracker 0.80% on the final database (checks/figures.tcl); bank 0.56%, top 0.29% placement estimates | finish-1 (tracker), place-8 (bank), place-7 (top) |
| utilization | banks 54%, tracker 52% on the final database | bank 50.9%, tracker 50.8% | finish-1 |
| cells | about 112,000 | 171,113 at synthesis (bank 27,738 x 4, tracker 46,102, top 14,059) | synthesis of the committed RTL |

## Building

The flow is plain Yosys and OpenROAD Tcl, one script per stage, driven by make. Each
stage writes its database under build/LEVEL/ and reruns only when the content of its
inputs changes.

    make synth                 # all levels
    make place-cmc_bank        # synthesis, floorplan, power grid, placement with scan
    make place                 # partitions, their abstracts, then the top
    make finish-cmc_bank       # ... clock tree, global and detailed routing, fill, GDS, SPEF
    make abstract-cmc_bank     # LEF and WC, BC and TT Liberty for the top from the final database
    make route-cmc_top PARTITION_VIEWS=given   # the top from the partitions' views as they stand
    make check-own             # the project's own checks of the final databases (checks/)
    make sim                   # the top-level testbench, every run
    make model                 # the two protocol models (Murphi, rumur), outside CI

The test command, which CI runs, is `bash .ci/run`. It runs `make ci`: the lock,
design and bench checks of `signoff` at every level, the flow of cmc_bank through
placement, synthesis of the other levels, `signoff run --early` at every level, and
the floorplan check of flow/check_floorplan.tcl. With the coverage check and the
longer bench it takes more than the 20 minutes aimed at (87 minutes at three
threads in a fresh clone at commit 5ec784c): the lock, design, bench,
coverage and mutant checks of cmc_bank alone took 21 minutes at three jobs on
commit d82b402. CI has not been run in a fresh clone since commit 5ec784c.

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
