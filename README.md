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

**Status: not signed off. The RTL was repaired after the tenth pass (commit
38a0c08). Of the repaired RTL the bank passes its 870 MHz and 900 MHz
sign-offs and the tracker its 870 MHz one (the 870 MHz runs with the bench
before its last change, commit 8b15ca7); the top is routed but not
repaired.**
The repairs: the first stamp after check_en comes from the trace head, so the
fill of a first missed LOAD waits for it; a lone eviction as the first record
triggers within 9 cycles; a LOAD that misses behind a waiting STORE of its line
is predicted dirty; ahb_hreadyout is high whenever hresetn is low. Each has a
testbench case that fails on the RTL before it (`make sim`, 10 of 10 runs
pass). The eleventh pass (runs/eleventh_pass.rst) laid every level out again,
and its bank repair did not converge (272 routing violations). The twelfth
pass (runs/twelfth_pass.rst) found the cause in the bank's clock tree: with
the beat macros as obstructions, the tree builder had parked its branch
buffers at a macro's corner, and the E5 line registers came up to 127 ps
after the E4 registers that drive them. The bank's tree is now built
without obstructions (commit 53be77e). The levels stand as follows:

- Bank: repaired with no routing violations, +46.9 / +5.8 ps extracted,
  528 cells added (1,775 before) (repair-10, finish-9).
  **Its 870 MHz sign-off gives SIGNOFF PASS** (signoff-13 of cmc_bank,
  with `--record`): setup +48.0 ps at SS, hold +5.8 ps at FF, port skew
  21.2 ps, static drop 0.62%, 36.2 mW, mutants 93.3% (95.0% in control).
  The 900 MHz rounds changed nothing (0 cells touched; +11.2 ps at WC in
  the flow). Its first 900 MHz sign-off (signoff-9 of cmc_bank_900) failed
  one bench run, test=enable seed=7, on a testbench fault (below), and the
  coverage, mutant and gate-level checks that rerun it. With the bench
  mended, **its 900 MHz sign-off gives SIGNOFF PASS** (signoff-11 of
  cmc_bank_900, with `--record`, commit 122874f): setup +11.2 ps at SS,
  hold +5.8 ps at FF, 37.0 mW, static drop 0.64%, 0 cells touched.
  The project's own checks on its final database pass but for
  utilization: 50.5% against 54% within 2 points. The floorplan sizes the
  bank for a growth of 1.31 from the synthesized cell area, and with the
  tree mended it grew 1.22 times. The SRAM clocks, which failed before,
  now lie within 31.2 ps of the registers' mean (57.5 ps allowed).
- Tracker: laid out again to its final database with the eleventh pass's
  figures at every stage (repair-8: +12.5 / +1.2 ps extracted, 0
  violations; finish-7: 53.9%); its command did not change, and the stages
  repeat at a fixed thread count. The project's figures check passes on it
  (utilization 53.8%, SRAM clock +22.4 ps from the registers' mean). **Its 870 MHz SIGNOFF PASS is signoff-9 of
  cmc_tracker** (eleventh pass, on the database that these stages give):
  setup +8.2 ps at SS, hold +4.5 ps at FF, 15.0 mW. It was not run again in
  this pass, and neither were its 900 MHz rounds (-0.6 ps at WC after round
  2 in the eleventh pass).
- Top: routed on the bank's new layout views with no violations (route-11,
  -58.2 / -65.5 ps on global-route parasitics). Its repair, touch-up,
  finish and sign-offs wait for the tracker's final views and did not run.
- Testbench fault found at 900 MHz: after a core reset the bench read CTRL
  as soon as trace_ready and line_ready rose, but the slave's hclk copy of
  rst_n passes a two-flop synchronizer and one more flop (specification,
  Reset implementation), so it is released three or four hclk edges after
  rst_n rises, where ready rises on the fourth core_clk edge at the
  soonest; a read in between gets the ERROR response that the
  specification gives while that copy is asserted. With the 1.111 ns
  period the two reads of CTRL that follow a core reset in the enable run
  (seed 7) failed so. This diagnosis comes from reading the RTL and the
  bench; no waveform of the failing run was taken. The specification
  stated no bound after which software may access the registers. It now
  does (a transfer taken at or after the fourth hclk edge after rst_n rises
  is served), and the bench waits four hclk edges after ready before it
  reads a register (commits 8b15ca7 and 122874f); the RTL is unchanged.
  `make sim` passes 10 of 10 runs at 1.149 ns and at 1.111 ns
  (TB_PERIOD_NS=1.111). The bank's 870 MHz sign-off (signoff-13) and the
  tracker's (signoff-9) ran with the bench before this change.
- Release 1.0 is not marked.

The figures below that name the tenth pass are of the layout of the RTL
before commit 38a0c08. They were made by the release run of `make signoff`
in a clean checkout (runs/tenth_pass.rst), with the top's touch-up described
from the seventh pass (runs/seventh_pass.rst). They stand until the repaired
RTL is laid out, and they are not a sign-off of the committed RTL.

- **Bank: SIGNOFF PASS** (tenth pass: signoff-12, release run; signoff-11's figures):
  setup +21.5 ps, hold +4.6 ps, port skew 42.8 ps at SS, 36.5 mW.
- **Tracker: SIGNOFF PASS** (tenth pass: signoff-8, release run; signoff-7's figures):
  setup +9.0 ps, hold +4.7 ps, 14.9 mW.
- **Top: SIGNOFF PASS** (tenth pass: signoff-9, release run; signoff-8's figures):
  setup +4.0 ps at SS, hold +1.1 ps at FF and +8.8 ps at TT, clock slew
  26.5 ps at TT, port skew 39.2 ps, static drop 1.17%, 167.7 mW. A touch-up
  stage after the repair (flow/touchup.tcl) sized four cells on the one
  failing path, added 336 hold delay cells, gave the 18 nets that cross
  from strip to strip through the channels 16-drive drivers and moved their
  long guides from M3 and M4 to M7 and M6, and routed only the 605 changed
  nets again: the flow's -39.6 / -16.1 ps became +7.6 / +1.1 ps, and the
  five repeater inputs over the slew limit (up to 0.465 ns) came under it.
- **Release run** (runs/tenth_pass.rst): every 870 MHz stage was up to date
  against the committed files; make ran the three base sign-offs, each of
  which passed the record check against runs/signoff.csv, and the 900 MHz
  rounds beside them. Since this pass's change moves the tracker's and the
  top's 900 MHz figures, the 900 MHz sign-offs went on with `RECORD=1` once
  the bank's had passed against the file. `make check-own` fails on the
  items of signoff/pending (flat timing, the bank's SRAM clocks, the
  tracker's utilization). The top's 900 MHz sign-off started after the
  tracker's and had not ended when this was written, so the release run is
  not complete, and release 1.0 is not marked.
- **Flat timing** (checks/flat.tcl on the final netlists, the release run's
  `make check-own`): -56.1 ps setup at
  WC from bank 3 through the top into the tracker (-98.9 ps before), hold
  passes (+0.74 ps at BC), and 3 pins inside the tracker over the slew
  limit (up to 397 ps). The partitions' views give scalar setup and hold
  values at zero input slew and no input slew limit, so the top's sign-off
  does not see what its wires do inside a partition; the fix at the cause
  (a slew limit and the derates in the views) changes the views that the
  top is laid out on, and has not been made.
- **900 MHz** (release run, tenth pass): the rounds keep the extracted
  parasitics true through each round, route only the changed nets, time the
  tracker's inputs as the top sees them, and now time every level's ports
  from the register that the sign-off counts the port budgets from (offsets
  of 16.0, 7.1 and 11.0 ps at the bank, the tracker and the top); the
  tracker has a round 3 that sizes on its routed database.
  - Bank: **SIGNOFF PASS** (signoff-7 of cmc_bank_900 against the file,
    signoff-8 with `--record`): setup +5.9 ps at SS, hold +7.0 ps at FF,
    63 cells touched (0.19%); its rounds wrote the ninth pass's databases
    again, byte for byte.
  - Tracker: SIGNOFF FAIL on slack alone (signoff-6 of cmc_tracker_900, with
    `--record`; it began at 11:26 UTC, 13 minutes before the level's slack
    row went back into signoff/pending): setup -4.2 ps at SS on 15 of
    14,070 endpoints (27.1 ps in all), the same as the flow's, hold +7.1 ps
    at FF, 15.3 mW, 1,023 cells touched (2.28%).
    Round 3 sized its worst paths (the queue lanes into the park_row
    registers) to +0.1 ps before routing, and routing the changed nets took
    4.7 ps of it back (-4.2 ps after the swaps on the routed database).
  - Top: rounds 1 and 2 on the tracker's new views. Round 1 read -13.3 ps
    with the 11.0 ps offset on its inputs (the ninth pass's round 1 read
    -4.1 ps); round 2 sized four buffers and an AND3 and read +4.1 ps after
    routing its 20 changed nets, hold +0.9 ps, 16 cells touched (0.06%).
    Its sign-off on this revision did not run to its end; the ninth pass's (signoff-4,
    on the revision before) read setup +1.1 ps at SS, hold +0.9 ps at FF,
    171.2 mW and static drop 1.19%, open on levels alone.
  - Flat timing at 900 MHz: checks/flat.tcl in the release run's `make
    check-own-900` reads -51.5 ps setup at WC (u_tracker/iss_request3[105]
    into u_bank3/e2_tag[18]; -51.6 ps in the ninth pass), hold +0.90 ps at
    BC, and the same 3 slew pins inside the tracker.
- `make handoff` built the hand-off views of both revisions (GDS, LEF,
  Liberty and SPEF at SS, TT and FF, netlist, SDC per mode), the 870 MHz
  ones from the seventh pass's final databases and the 900 MHz ones in the
  ninth, and each hand-off SDC passed its check. The 900 MHz views were
  not written again from the release run's databases, whose tracker and
  top differ from the ninth pass's; `make handoff-900` did not run in this
  pass.
- The project's own checks (`make check-own` in the release run) pass on
  the top's final database (figures, four-state reset, scan shift) and on
  the partitions' but for the bank's SRAM clocks and the tracker's
  utilization (54.0%, 52 +- 2); flat timing fails as above. On the 900 MHz revision (`make
  check-own-900` in the release run) they give the same: flat timing, the
  bank's SRAM clocks (+66.5 and -95.5 ps at WC) and the tracker's
  utilization (54.1%) fail; the four-state reset, the scan shift and the
  top's figures pass. The
  fault cases of the own checks (`make check-fault-own`, seventh pass)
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
| core clock, extracted, sign-off | setup and hold met at SS, TT and FF | repaired RTL: bank +48.0 / +5.8 ps, tracker +8.2 / +4.5 ps, top not run; RTL before 38a0c08: bank +21.5 / +4.6 ps, tracker +9.0 / +4.7 ps, top +4.0 / +1.1 ps | signoff-13 (bank), twelfth pass; signoff-9 (tracker), eleventh pass; release run, tenth pass: signoff-12 (bank), signoff-8 (tracker), signoff-9 (top) |
| 900 MHz revision | setup and hold met at 1.111 ns, at most 3% of cells touched | repaired RTL: bank SIGNOFF PASS, setup +11.2 ps at SS, hold +5.8 ps at FF, no cell touched; the tracker's and the top's not run; RTL before 38a0c08: bank: SIGNOFF PASS, setup +5.9 ps at SS, hold +7.0 ps at FF, 63 cells touched (0.19%); tracker: setup -4.2 ps at SS (15 endpoints, the queue lanes into the park_row registers), hold +7.1 ps at FF, SIGNOFF FAIL on slack alone, 1,023 cells touched (2.28%); top: rounds 1 and 2 at +4.1 ps and +0.9 ps in the flow, 16 cells touched (0.06%), its sign-off on this revision not run to its end (the ninth pass's revision: +1.1 / +0.9 ps, 171.2 mW, drop 1.19%) | eco-13 and eco-14 (bank) and signoff-11 of cmc_bank_900, twelfth pass; release run, tenth pass: eco-11 and eco-12 (bank), eco-12 to eco-14 (tracker), eco-7 and eco-8 (top); signoff-7 and signoff-8 of cmc_bank_900, signoff-6 of cmc_tracker_900; signoff-4 of cmc_top_900, ninth pass |
| detailed routing | no violations | repaired RTL: 0 after the bank's and the tracker's repair stages, which route every net again, and 0 at the top's route stage (its repair not run); DRC and LVS pass at the bank and the tracker. RTL before 38a0c08: 0 at every level, DRC and LVS pass at every level | repair-10 and signoff-13 (bank), twelfth pass; repair-7 and signoff-9 (tracker), eleventh pass; route-11 (top), twelfth pass; repair-8 (bank), repair-6 (tracker), touchup-3 (top), signoff-11, signoff-7 and signoff-8 |
| two accesses per cycle to different banks | 2.0 | 2.0, also with all 16 table entries held by misses | signoff bench, workload run |
| one access per cycle to a single bank | 1.0 | 1.0 | signoff bench, workload run |
| bank cycles per fill | at most 1.0 | 1.0 | signoff bench, workload run |
| acceptance to trigger | at most 9 cycles | 8; 9 for a lone eviction as the first record after check_en | signoff bench, workload run; the enable run for the eviction |
| in-flight capacity | 32 entries planned, 16 to 48 accepted, with back-pressure starting sooner below 32 | **missed**: 16 waiting missed accesses are held; a 17th back-pressures the trace channel for 256 cycles and then issues without an entry, logged as OVERFLOW, and its bytes and dirty state are not applied, since the fill that would free an entry is newer | specification, In-flight table; the in-flight table overflow case of the ecc run |
| line records | one every two cycles | 0.5 per cycle | signoff bench, workload run |
| testbench runs on RTL | all pass | 10 of 10 pass | `make sim` on commit b1c45a0 (eleventh pass) |
| mutants caught | 26 of 30, 14 of 20 in control | bank 28 (19 in control), tracker 28 (18), top 26 (17) | `bash .ci/run` on commit b1c45a0 (`--only lock,design,bench,mutants,coverage` at each level), eleventh pass |
| line and branch coverage | 90% | bank 100% of lines and branches, tracker 99.7% and 99.2%, top 99.8% and 99.6% | the same CI run |
| SLVT share | at most 35% (30% in the base) | bank 1.5%, tracker 22.2%, top 2.2% (564 of 25,377) | repair-6 (bank), repair-4 (tracker); checks/figures.tcl on finish-10 of the top, seventh pass |
| static IR drop per level | 1.5% | bank 0.95% (VDD) and 0.90% (VSS), tracker passes; top 1.17%, passes | checks/figures.tcl on finish-6 (bank), signoff-7 (bank, passes), signoff-5 (tracker), signoff-8 (top) |
| power on the workload (TT) | none stated per level | bank 36.5 mW, tracker 14.9 mW, top 167.7 mW, each partition counted with its own run's power | signoff-11 (bank), signoff-7 (tracker), signoff-8 (top) |
| utilization | banks 54%, tracker 52% on the final database (within 2 points) | **missed** by the bank: 50.5% (4,592 of 9,089 um2) on the repaired RTL's layout, whose clock tree took fewer hold buffers than the floorplan's growth of 1.31 allows for (it grew 1.22 times); tracker 53.8%, which passes; on the RTL before 38a0c08 bank 52.1%, tracker 54.0% (over) | checks/figures.tcl on finish-9 (bank) and finish-7 (tracker), twelfth pass; finish-8 (bank), finish-5 (tracker) and checks/figures.tcl in the sixth pass |
| flat timing across the levels | setup and hold met | 870 MHz: -56.1 ps setup at WC (bank 3 through the top into the tracker), hold met (+0.74 ps at BC), 3 pins inside the tracker over their slew limit; 900 MHz: -51.5 ps (the tracker's iss_request3 into bank 3), hold +0.90 ps, the same 3 pins | checks/flat.tcl on the final netlists: 870 MHz in the seventh pass and in the release run's `make check-own` (tenth pass); 900 MHz in the release run's `make check-own-900` (tenth pass) |
| cells | about 112,000 | 167,227 at synthesis (bank 29,515 x 4, tracker 35,938, top 13,229) | eleventh pass: synthesis of commit 38a0c08's RTL |

## RTL freeze

The RTL was frozen at commit 6e5a7d1 after the first routed passes. One round
of changes followed (commit 2914d01), each with its reason from a report or
from the design review (rows T1 to T5), listed in runs/third_routed_pass.rst.
A second round (commit 38a0c08) repaired four functional faults, each with
the testbench case that shows it, listed in runs/eleventh_pass.rst.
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
    make signoff               # both revisions: every level to GDS, `signoff run --release` on all six configurations (an open item fails), the cell-touch count, then check-own and check-own-900
    make sim                   # the top-level testbench, every run
    make model                 # the two protocol models (Murphi, rumur), outside CI

The test command, which CI runs, is `bash .ci/run`. It runs `make ci`: the
three levels side by side, each with the lock, design, bench, mutant and
coverage checks of `signoff` and `signoff run --early`; the flow of cmc_bank
through placement with the floorplan check of flow/check_floorplan.tcl and its
fault case; and the outline check (flow/check_outline.tcl), which floorplans
the top on the partitions' placed views and holds the die between 2.4 and 2.6
to 1, with its fault case. `bash .ci/run`, with an empty HOME and THREADS=2, ran in a fresh clone of
commit 9ea50b1 in about 34 minutes beside the release run (tenth pass):
every part printed its result and no step failed, but the run's exit status
was not kept; it passed in a fresh clone of e1fa24a in the ninth pass.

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
