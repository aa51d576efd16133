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

**Status: not signed off.** The third routed pass (runs/third_routed_pass.rst)
follows an RTL round and a new outline: the line bus and the requests to the
banks now leave registers, the registers that drive a bank's SRAMs run on the
ungated clock, the in-flight table has 16 entries, the partitions' scan chains
are joined in the top's RTL, and the die is 2.5 to 1. Every level was laid out
again from synthesis on this machine. What keeps each level from SIGNOFF PASS
stands in signoff/pending with its figure and cause. The bench passes all ten
runs on the RTL of this pass. The design is 166,918 cells at synthesis against
the specification's first estimate of about 112,000: the four banks alone
come to 117,904 (specification, Cell counts).

All three levels routed with no violations, and at every level placement,
grid, structure, equivalence, LVS, DRC, routing, gate simulation, bench and
coverage pass at sign-off. The partitions' scan chains now join in the RTL, so
the top's equivalence and rtl checks pass, and no partition port is constant
any more, so the top has no unconstrained endpoint. What still misses:

- Bank: hold -40.2 ps at FF on e4_line into e5_line, 30 pins of slew at SS,
  port registers 64.6 ps from the mean against 57.45 (setup passes, +22.0 ps).
- Tracker: setup -2.1 ps on one endpoint and hold -8.3 ps (the first pass read
  -77.3 and -9.7 ps).
- Top: setup -101.4 ps from bank 3's results into the tracker, hold -54.1 ps
  on scan shift paths, slew on 401 pins, static drop 2.07% against 1.5%
  (the grid was not redesigned), and port registers up to 177 ps from
  the mean: the own clock trunk balances each tap's mean, but a tap that holds
  both the line buffer's gated branches and the lev\_ registers averages
  branches 180 ps apart.
- Flat timing: -398.5 ps setup, where the top drives the tracker's requests
  over 450 um with a BUFx2 into a hold delay cell at bank 3's pin, and
  -63.5 ps hold.
- The repair stage after routing repairs setup by threshold-voltage swaps
  only: three ways of rerouting changed nets on a routed database failed in
  detailed routing (runs/third_routed_pass.rst), so hold, slew and
  capacitance are not repaired after global routing.
- The bank's utilization is 50.8% against 54% within two points.
- `make signoff` has not been run from a clean checkout, and the 900 MHz ECO
  rounds have not started.

## Targets and results

Figures come from the runs named; runs/runs.csv has every run, and
runs/signoff.csv is written by `signoff run --record`. All figures below are
from the third routed pass, on the RTL of commit 2914d01 and the flow of the
commits after it.

| target | specification | measured | run |
|---|---|---|---|
| outline | die 2.4 to 2.6 to 1; bank at most 18,500, tracker 18,000, top 138,000 um2 | top 578.0 x 230.9 um (2.50 to 1, 133,435 um2); bank 115.7 x 158.8 um (18,372 um2); tracker 84.3 x 158.8 um (13,391 um2) | floorplan of place-10 (top, bank), place-7 (tracker) |
| core clock at placement (slow corner, 40 ps repair margin) | 1.149 ns | bank +45.6 ps, tracker -18.9 ps, top +55.5 ps | place-10, place-7, place-10 |
| core clock after global routing and its repair | setup and hold met | bank -16.2 / -50.8 ps; tracker -21.8 / -11.9 ps; top -94.9 / -73.3 ps | grt-8, grt-3, grt-5 |
| core clock, extracted, sign-off | setup and hold met at SS, TT and FF | bank +22.0 ps setup, -40.2 ps hold (FF); tracker -2.1 ps setup, -8.3 ps hold (SS); top -101.4 ps setup (SS), -54.1 ps hold (FF) | signoff-2 (bank, tracker), signoff-3 (top) |
| detailed routing | no violations | bank 0, tracker 0, top 0; sign-off's routing check passes at every level | route-5, route-3, route-5 |
| two accesses per cycle to different banks | 2.0 | 2.0, also with all 16 table entries held by misses | signoff bench, workload run |
| one access per cycle to a single bank | 1.0 | 1.0 | signoff bench, workload run |
| bank cycles per fill | at most 1.0 | 1.0 | signoff bench, workload run |
| acceptance to trigger | at most 9 cycles | 8 | signoff bench, workload run |
| line records | one every two cycles | 0.5 per cycle | signoff bench, workload run |
| testbench runs on RTL | all pass | 10 of 10 pass | `make sim` on commit 20fa5cc |
| mutants caught | 26 of 30, 14 of 20 in control | bank 28 (19), tracker 27 (17); top not run in this pass | signoff-2 (bank), `--only bench,mutants,coverage` (tracker) |
| line and branch coverage | 90% | bank 394 of 394 lines, 123 of 123 branches; tracker 637 of 639, 258 of 260; top passes | signoff-2 (bank), `--only` runs (tracker), signoff-3 (top) |
| SLVT share | at most 35% (30% in the base) | bank 1.1%, tracker 19.3%, top 3.3% | finish-3, finish-2, finish-4 |
| static IR drop per level | 1.5% | bank 0.58%, tracker 0.38%, top 2.07% (misses) | signoff-2 (bank, tracker), power, ir and levels of the top on finish-4 |
| power on the workload (TT) | none stated per level | bank 36.5 mW, tracker 14.7 mW, top 166.1 mW | signoff-2 (bank, tracker), the top's power run |
| utilization | banks 54%, tracker 52% on the final database (within 2 points) | bank 50.8% (misses), tracker 53.1% | checks/figures.tcl on finish-3 and finish-2 |
| flat timing across the levels | setup and hold met | -398.5 ps setup (WC), -63.5 ps hold (BC) | checks/flat.tcl on the third pass |
| cells | about 112,000 | 166,918 at synthesis (bank 29,476 x 4, tracker 35,829, top 13,185) | synthesis of commit 2914d01 |

## RTL freeze

The RTL was frozen at commit 6e5a7d1 after the first routed passes. One round
of changes followed (commit 2914d01), each with its reason from a report or
from the design review (rows T1 to T5), listed in runs/third_routed_pass.rst.
A later change to rtl/ again needs such a reason.

Endpoints with less than 38 ps of setup slack at SS (design review, R9), from
the repair stage's extracted timing of this pass: bank 15, tracker 937, top 8
(repair-1 at each level).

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
    make repair-cmc_bank       # setup repair on the routed database by threshold-voltage swaps (flow/repair.tcl), on the way to finish
    make signoff               # every level to GDS, `signoff run` at each level, then check-own (not yet run end to end from a clean checkout)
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
