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

**Status: not signed off.** The fourth routed pass (runs/fourth_routed_pass.rst)
made the repair stage after detailed routing work: it repairs slew,
capacitance, setup and hold on extracted parasitics, routes every net again
along its guides, and ends with threshold-voltage swaps that mend what the
routing cost. On the third pass's partitions it took the bank from -40.2 to
-4.5 ps of hold with setup passing, and the tracker to passing setup and hold
at sign-off. The top was laid out again with M7 supply straps every 5.4 um,
separate clock taps for gates and registers, and wires buffered every 150 um.
The 900 MHz revision's ECO flow, its sign-off configurations, the cell-touch
count and the hand-off views are in place; of its rounds only the bank's
first ran. What keeps each level from SIGNOFF PASS stands in signoff/pending
with its figure and cause.

What still misses:

- Bank: hold -4.5 ps at FF on 5 endpoints into one beat macro, slew on 56 pins
  and capacitance on 2 pins, where routing every net again lengthened nets
  whose cells did not move; its SRAM clocks against the plan's window.
- Top: 7 LVS shorts into two banks, because this session routed the top on
  the third pass's bank abstract while the bank's new layout reaches nearer
  its edge (a make-ordered build reads the final abstract); setup -90.9 ps
  on a half-cycle path from a scan lockup latch into u_bank0/scan_in[0] in
  the functional mode; hold -7.2 ps.
- Flat timing: -170.3 ps setup on the same lockup-latch paths and -92.2 ps
  into the tracker's trace queue, -7.2 ps hold (the third pass read -398.5
  and -63.5 ps).
- 900 MHz: the tracker's and the top's rounds did not run, and the bank's
  second round was stopped by the machine's memory limit.
- `make signoff` from a clean checkout was started and stopped after 1 h 35
  min for memory, so it has still not run to its end.

## Targets and results

Figures come from the runs named; runs/runs.csv has every run, and
runs/signoff.csv is written by `signoff run --record`. Figures are from the
fourth routed pass on the RTL of commit 2914d01 and the flow of this commit,
except where a row names the third pass. The partitions' layouts below the
repair stage are the third pass's.

| target | specification | measured | run |
|---|---|---|---|
| outline | die 2.4 to 2.6 to 1; bank at most 18,500, tracker 18,000, top 138,000 um2 | top 578.0 x 230.9 um (2.50 to 1, 133,435 um2); bank 115.7 x 158.8 um (18,372 um2); tracker 84.3 x 158.8 um (13,391 um2) | floorplan of place-10 (top, bank), place-7 (tracker) |
| core clock at placement (slow corner, 40 ps repair margin) | 1.149 ns | bank +45.6 ps, tracker -18.9 ps, top +55.5 ps | place-10, place-7, place-10 |
| core clock after global routing and its repair | setup and hold met | bank -16.2 / -50.8 ps; tracker -21.8 / -11.9 ps (third pass); top -41.8 / -60.4 ps | grt-8, grt-3, grt-6 |
| core clock after the repair on the routed database (extracted) | setup and hold met | bank +40.2 / -4.5 ps; tracker +8.0 / -1.7 ps; top -90.9 / -7.2 ps | repair-2 at each level |
| core clock, extracted, sign-off | setup and hold met at SS, TT and FF | bank +17.9 ps setup, -4.5 ps hold (FF, 5 endpoints); tracker setup and hold pass; top -90.9 ps setup (SS, 12 endpoints), -7.2 ps hold (FF) | signoff-3 (bank, tracker), signoff-4 (top, DRC and mutants not ended) |
| 900 MHz revision, sign-off | setup and hold met at 1.111 ns, at most 3% of cells touched | bank +0.8 ps setup, -4.5 ps hold, 0 cells touched; tracker and top not run | signoff-1 of cmc_bank_900 (after round 1) |
| detailed routing | no violations | bank 0, tracker 0, top 0 after the repair stage's routing; sign-off's routing check passes at the bank and tracker; the top's LVS finds 7 shorts (see the status) | repair-2 at each level |
| two accesses per cycle to different banks | 2.0 | 2.0, also with all 16 table entries held by misses | signoff bench, workload run |
| one access per cycle to a single bank | 1.0 | 1.0 | signoff bench, workload run |
| bank cycles per fill | at most 1.0 | 1.0 | signoff bench, workload run |
| acceptance to trigger | at most 9 cycles | 8 | signoff bench, workload run |
| line records | one every two cycles | 0.5 per cycle | signoff bench, workload run |
| testbench runs on RTL | all pass | 10 of 10 pass | `make sim` on commit 20fa5cc |
| mutants caught | 26 of 30, 14 of 20 in control | bank 28 (19), tracker 27 (17); top not run in this pass | signoff-2 (bank), `--only bench,mutants,coverage` (tracker) |
| line and branch coverage | 90% | bank 394 of 394 lines, 123 of 123 branches; tracker 637 of 639, 258 of 260; top passes | signoff-2 (bank), `--only` runs (tracker), signoff-3 (top) |
| SLVT share | at most 35% (30% in the base) | bank 1.2%, tracker 22.4%, top 1.3% | repair-2 at each level |
| static IR drop per level | 1.5% | bank 0.59%, tracker passes; top passes with M7 straps every 5.4 um (2.07% in the third pass at 10.8 um) | signoff-3 (bank, tracker), signoff-4 (top) |
| power on the workload (TT) | none stated per level | bank 36.5 mW (37.2 mW at 900 MHz), tracker 14.7 mW and top 166.1 mW (third pass) | signoff-3 and signoff-1 of cmc_bank_900 (bank), signoff-2 (tracker), the third pass's top power run |
| utilization | banks 54%, tracker 52% on the final database (within 2 points) | bank 52.3%, tracker 53.8% | finish-4 (bank), finish-3 (tracker) |
| flat timing across the levels | setup and hold met | -170.3 ps setup (WC), -7.2 ps hold (BC) | checks/flat.tcl on the fourth pass |
| cells | about 112,000 | 166,918 at synthesis (bank 29,476 x 4, tracker 35,829, top 13,185) | synthesis of commit 2914d01 |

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
    make abstract-cmc_bank     # LEF and WC, BC and TT Liberty for the top from the final database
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
to 1, with its fault case. `make ci` passed in a fresh clone of commit fe239c9 in about
38 minutes at two threads (its build folder outside the clone); CI last passed at the landing of commit 7f883b3
(4,674 s), when the levels still ran one after the other.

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
