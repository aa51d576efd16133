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

STATUS_DETAIL

## Targets and results

Figures come from the runs named; runs/runs.csv has every run, and
runs/signoff.csv is written by `signoff run --record`.

| target | specification | measured | run |
|---|---|---|---|
| core clock at placement (slow corner, 5% OCV, 35 ps uncertainty, 40 ps repair margin) | 1.149 ns, WNS no worse than -57 ps | bank +42.3 ps, tracker -12.6 ps, top +64.6 ps | place-9 (bank), place-6 (tracker), place-8 (top) |
| core clock after the clock tree, both corners | setup and hold met | bank +34.1 / -34.0 ps; tracker -60.0 / +5.8 ps; top -43.8 / -59.0 ps | cts-10, cts-2 (tracker), cts-3 (top) |
| core clock after global routing (global-route parasitics) | setup and hold met | bank -36.5 / -62.8 ps; tracker -118.4 / -8.4 ps; top -118.2 / -192.1 ps | grt-7, grt-2 (tracker), grt-3 (top) |
| core clock, extracted, sign-off | setup and hold met at SS, TT and FF | bank -98.5 ps setup (SS), -57.1 ps hold (FF); tracker -77.3 / -9.7 ps (SS); top -144.0 ps setup (SS), -86.7 ps hold (SS) | signoff-1 (bank, tracker), signoff-2 (top) |
| detailed routing | no violations | bank 0, tracker 0, top 0 | route-4 (bank), route-2 (tracker), route-4 (top) |
| global-route overflow | none | bank 0, tracker 0, top 0 | grt-7, grt-2, grt-4 |
| two accesses per cycle to different banks | 2.0 | 2.0 | signoff bench, workload run |
| one access per cycle to a single bank | 1.0 | 1.0 | signoff bench, workload run |
| bank cycles per fill | at most 1.0 | 1.0 | signoff bench, workload run |
| acceptance to trigger | at most 9 cycles | 8 | signoff bench, workload run |
| line records | one every two cycles | 0.5 per cycle | signoff bench, workload run |
| testbench runs on RTL | all pass | 10 of 10 pass | `make sim` on commit 6e5a7d1 |
| mutants caught | 26 of 30, 14 of 20 in control | bank 28 (18), tracker 27 (19), top 27 (17) | `signoff run --only design,bench,mutants` at each level; tracker again in signoff-1 |
| line and branch coverage | 90% | bank 100 / 100%, tracker 99.7 / 99.2%, top 99.8 / 99.6% | `signoff run --only design,coverage` at each level |
| SLVT share | at most 35% (30% in the base) | bank 0.9%, tracker 13.0%, top 1.1% | finish-2 (bank), finish-1 (tracker), finish-3 (top) |
| static IR drop per level | 1.5% | bank 0.50%, tracker 0.80%, top 1.83% | signoff-1 (bank), `--only power,ir,levels` on finish-3 (top); checks/figures.tcl on finish-1 (tracker) |
| utilization | banks 54%, tracker 52% on the final database (within 2 points) | bank 52.8%, tracker 50.8% (checks/figures.tcl); both outlines kept | finish-2 (bank), finish-1 (tracker) |
| cells | about 112,000 | 171,113 at synthesis (bank 27,738 x 4, tracker 46,102, top 14,059) | synthesis of the committed RTL |

## RTL freeze

The RTL is frozen at commit 6e5a7d1, the last commit that changed rtl/. A later
change to rtl/ needs a reason from a report, a review or a failing test, and
the run that makes it names that reason in runs/.

The routed runs call for no RTL change so far. The tracker's worst setup path
(-77.3 ps at SS, lev_addr[12] to u_issue.drain_line[11], signoff-1 of the
tracker) has its capture register clocked 70 ps before the reference register
of the input budget (0.2920 ns against 0.3618 ns in the command's own report),
so most of the miss lies in the tracker's clock tree; with that skew removed
the path would still miss by about 7 ps. If the tracker's next clock tree does not close it, the change
that the first pass foresaw (the lev_ paths into the in-flight table) is made
under the rule above. Flat timing's -157.1 ps into the tracker from lev_stamp
came with the top's registers spread by about 160 ps.

Endpoints with less than 38 ps of setup slack at SS (design review, R9), the
count for this freeze record: tracker 863 of 18,992 (702 negative, signoff-1
of the tracker), bank 335 of 10,648 (165 negative, signoff-1 of the bank), top 1,450 of
11,226 (749 negative, signoff-2 of the top). None at TT or FF at any level.

The outlines stand as they are (design review, R10): on the final databases
the bank's utilization is 52.8% against 54% and the tracker's 50.8% against
52%, both inside the plan's two-point band (checks/figures.tcl on finish-2 and
finish-1).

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
to 1, with its fault case. CI last passed at the landing of commit 7f883b3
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
