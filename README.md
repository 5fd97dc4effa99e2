# Thunderbird-FGM slot packer

`fgm_packer` packs up to 512 sub-1G client tributaries byte by byte into the
512-bit line bus of a 400G uplink framer. Client words are steered into 16
FIFO banks, a double-buffered slot map names for every line word the
tributary and byte count of each bank, and a 128-lane byte-wide Benes network
puts the bytes in their line positions. The block is one flat level on ASAP7
with RVT and LVT cells only, with 24 SRAM macros. One layout serves
two speed grades, 1.15 GHz (870 ps) and 1.25 GHz (800 ps), and is signed off
at both clocks. The design is described in the
[specification](doc/specification.rst) and its ports and registers in the
[interface description](doc/interface.rst).

![standard cells of the routed block by unit](doc/units.png)

The standard cells of the routed block coloured by unit, with the SRAMs in
grey (`make doc-units-picture`, the layout of run 46). Client words enter on the
west edge into the ingress registers (orange) and are written into the bank
SRAMs in the four western columns, whose pointer files, read windows and
alignment (light blue) fill the space around them. The map SRAMs stand in a
north row (copy A) and a south row (copy B), and the band between them holds
the map's registers and copy select (pink) and the Benes network (dark
blue). The output stage (red) lines the east edge under the line pins, next
to the east end of the justification logic (green). The APB slave and
registers are yellow and the clock tree buffers black.
`scripts/cell_units.py` assigns registers to units by name, a clock gate that
synthesis inferred to the unit of its registers, and every other cell to the
unit whose registers or SRAMs its fan-out reaches first.

## Targets

The main table holds the specification's targets as measured on the layout
at this commit, for both grades where they differ: the 1.15 GHz grade at
870 ps under `signoff/fgm_packer.toml` and the 1.25 GHz grade at 800 ps under
`signoff/fgm_packer_1g25.toml`, on one layout. Measured figures name the run
that made them; the runs are described in [runs/](runs/index.rst). Run 46 is
the flow at eight threads on commit 4a37cff, in a build folder that held run
45's stages (its changed settings redid every stage from the floorplan, and
the unchanged synthesis was kept), then `make signoff SIGNOFF_FLAGS=--record`
at commit ed05715 (the sign-off command
under both configurations and the project's own checks); the commits after
4a37cff change views, documents, records and the signoff target's exit
status only. Timing is at SS with 5% derates and the specified uncertainty
unless a row says otherwise. The figures of releases 1.1 and 1.2 and of the
2.0 candidate are in the [release notes](doc/release.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 870 ps or 800 ps, WNS >= 0 | +94.9 ps (func), +564.2 ps (shift) at 870 ps; +24.9 ps (func), +494.2 ps (shift) at 800 ps | 46 |
| hold at FF | WNS >= 0 | +8.0 ps in func, +9.2 ps in shift, both grades | 46 |
| clock insertion delay | <= 380 ps | 333.8 ps latest sink at SS, 253.0 at TT, 209.4 at FF (`make check-clock-tree`); 297.7 ps mean by sign-off | 46 |
| clock skew | <= 60 ps | 45.6 ps at SS, 39.4 at TT, 39.0 at FF (`make check-clock-tree`); 47.7 ps by sign-off | 46 |
| port budgets, uncertainty, derates | as specified, the budgets outside the block the same in both grades | sdc, constrained, exceptions and clocks pass under both; port-register skew 17.1 ps | 46 |
| slew, capacitance, fanout | kit limits | electrical passes | 46 |
| throughput | 1,000 line words per 1,000 cycles | 1,000 (`FIGURE line_words_per_kcycle`, workload run) | 46 |
| client words early or late | one 8-byte word (the fill budget before the justification mend) | **miss**: 0.1 of a word time; a whole word cannot be held by a 32-byte FIFO with 16-byte runs and 8-byte writes, and the specification now states the 0.1 | 45 |
| drops and underflows after start-up | none for clients inside the rate range and the timing allowance | **miss** at the allowance: maps at the ends of the placement rules drop or underflow long after start-up (15 of 500 runs, last underflow in multiframe 741; case C underflows in 55 of 80 runs), and the bench's `allowance` run (case C, one tributary per bank, 7 multiframes) sees tributary 186 underflow a slot after its first data decision, a listed miss that fails the run once it is no longer seen; none after multiframe 8 for 3,000 exactly paced single-tributary maps (run 45); the bench's steady run and the model's tests | 47, 45, bench |
| map switch | hitless at a commanded multiframe boundary | the checker refuses a pair that moves a run across a tributary's evaluation word (case D, both directions), and the bench's `switch_rule` run switches the pairs that the checker accepts without a drop or underflow and sees each refused pair lose a word, in both directions | 47, bench |
| map read to line output | <= 10 cycles | 9 by design; the switch runs check 9 transfers to the new map | bench |
| outline | rectangle 1.2:1, long side east-west, fixed at RTL freeze | die 297.2 x 248.4 um (73,828 um2), core 295.1 x 246.2 um, the abstract equal to release 1.2's | 46 |
| utilization | 56% at the start | 58.8% routed | 46 |
| pin edges | client west, line east, APB/scan/clocks south | `check_floorplan.py` passes | CI |
| routing layers | signals M1-M7, M8/M9 power only | routing passes, 0 router violations, 0 open nets | 46 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass; the DRC deck ran on 150 of 750 windows (142,126 markers of the stock classes, not judged); no further draws on this layout | 46 |
| static IR drop | <= 3% per rail | 1.11% at 1.15 GHz and 1.18% at 1.25 GHz, the worse rail | 46 |
| power | | 298.0 mW, 72.2 mW of it in standard cells and the tree, at 1.15 GHz; 315.3 mW, 78.5 mW of it in standard cells and the tree, at 1.25 GHz (workload, TT; an estimate, since the SRAM views are typical only) | 46 |
| SLVT instances | 0 | 0 in synthesis, final netlist, DEF and GDS | 46 |
| size | about 85,000 placed cells, 24 macros | 83,426 synthesized standard cells; 98,973 placed with tree, hold, repair and port buffers | 46 |
| scan | 17 chains, at most 1,200 flops | 16 chains of 1,190 or 1,191 flops and one of 94, shift simulation passes | 46 |
| coverage, mutants, gate-level simulation | as the sign-off command requires | all pass (lines 98.3%, branches 97.9%; mutants 28 of 30 and 18 of 20) | 46 |

Release 2.0 set its own targets on the same limits, outline, pins and port
budgets. The layout at this commit is measured against them below; the
[release notes](doc/release.rst) compare 1.2 and the 2.0 candidate at both
clocks.

| release 2.0 target | measured | run |
|---|---|---|
| SIGNOFF PASS in both configurations on one layout built by make | SIGNOFF PASS at 870 ps and at 800 ps, 29 checks each | 46 |
| setup at SS >= +16 ps in func at 800 ps | +24.9 ps | 46 |
| hold at FF >= +6 ps by the sign-off in both modes and configurations | +8.0 ps | 46 |
| insertion <= 380 ps and skew <= 60 ps at every corner (own check) | met at SS, TT and FF (45.6 ps of skew at SS) | 46 |
| standard-cell and tree power <= 72.5 mW at 1.15 GHz, <= 78.8 mW at 1.25 GHz | 72.2 mW and 78.5 mW (macros apart) | 46 |
| static IR drop <= 2.7% per rail | 1.18% at most | 46 |
| placed standard cells <= 96,000 | **miss**: 98,973 (94,890 on the 2.0 candidate; 3,600 more come with synthesis, the trailing flags and their decode) | 46 |
| the same die, pins and pin layers as release 1.2 | `make check-abstract` passes | 46 |
| release runs of both configurations, DRC seed draws | not run on this layout | |

## Closed and open

**Clients at the timing allowance are not held for every map that the
placement rules allow, and the map switch has a rule across the pair of
maps (runs 47 and 48).** A tributary whose last data slot lies 3 bytes before
its evaluation word (case C) underflows long after start-up with a client
that sends its words within 0.1 of a word time of when they are due. The
engine's estimate lies from 1.8 bytes above to 5.8 bytes below the balance
over the rules, and the budget needs 29.1 bytes of room where the FIFO gives
24.4 (*Thunderbird-FGM slot packer specification*, FIFO fill budget). Run
47's sweep of maps at each end of every rule finds drops or underflows at
every end. By the budget, the rules alone would need runs of at most 14
bytes, which a full map cannot fit. Run 48 built an estimate from the time
since each client's latest word (per-tributary write stamps, slot sums and
passed marks). It closes the budget, and it passed the model's sweep at the
rule ends and every bench run, but synthesis gave 111,558
cells and 27,825 registers and the layout stopped at global route with
-55.6 ps of setup and 67.0% of the core, so it was reverted. The RTL and the
layout are those of run 46. The model's test of case C and the bench's
`allowance` run are expected failures, and no bound on the underflows of a
client at the allowance is stated.

A switch between two maps that each keep the rules could move a run across a
tributary's evaluation word, so the tributary read a whole run more or less
between two evaluations and dropped a word or underflowed (case D). The
checker now requires, for every tributary that both maps carry with the same
allocation, its bytes, one justification slot and the placement rules over
the active map's words from its evaluation word followed by the new map's
words before it; the specification (Map switch) and the integration notes
(Software sequence), which now name every map rule, say so. The model's tests
fail on the old checker and pass. The bench's `switch_rule` run takes the
checker's verdicts on the three maps of case D from a generated file: with
the pair that moves the run marked as accepted, as the old checker had it,
the run fails on the lost word.

**The justification loop and the APB response at a core reset are mended,
and the block is laid out and signed off again (run 46).** The engine's fill
sample at the evaluation word sat at a free phase of the client's 8-byte
words, so clients exactly paced near either end of their range lost words or
sent unmarked stuff. Each bank now also keeps, per tributary, whether the fill
left by its latest data slot reaches 11 bytes, the map rules place that slot
half a client word before the evaluation word, and the decision takes the
larger of the two bounds against 15 bytes; the map compiler, the checker, the
reference model and the specification follow (*Thunderbird-FGM slot packer
specification*, FIFO fill budget and Justification). A client may send its
words 0.1 of a word time early or late, not one word as the fill budget
stated before; that is listed as a miss above. A core reset no longer
rewrites the APB response without a toggle of the acknowledge, and an RTL
assertion holds the response while the acknowledge stands still. The bench's
steady run and the reset sweep of its `reset_core` run fail on the RTL
before these changes and pass after; so do the model's tests of the same
cases and of clients at the allowance. The ECO stage now takes a hold buffer
out only with 8 ps beyond its margin (run 45 ended at +3.5 ps with 4 ps).
Under both configurations `make signoff` gave SIGNOFF PASS with 29 checks,
and the project's own checks passed 9 of 9. No ECO script or metal patch
was made for the 2.0 candidate's layout outside the flow's own ECO stage, so
none is left over; that layout builds from commit 14d0905.

Open: release 2.0 was not released, because its release run at 870 ps was
not run before the mend; the layout at this commit has had no release run
and no DRC seed draws. It misses the 2.0 target of 96,000 placed cells by
2,973. The client ports carry 1,879 hold buffers,
about 3.2 per input port. The fill budget has no term for a framer that pulls
line words unevenly: a stall of 30 cycles lets a 47-byte client produce
about 3.9 bytes that no slot reads, and the interface states no pacing bound
for `line_ready`; no stall sweep has been run. The pending list is empty.

**Release 1.2, commit d449250, is the last release** ([release
notes](doc/release.rst)). It runs at 870 ps with +20.2 ps of setup at SS and
+0.7 ps of hold at FF, and 70.8 mW of standard-cell and tree power. Releases
1.0 (931d711), 1.1 (78d48ba) and 1.2 stay buildable from their commits:
fresh clones rebuilt every hand-off view but the GDS to the checksums in the
release notes, and each rebuilt GDS differs from the released one only in
its dates (run 40).

Open across releases: four mutants survive because no port can see their
effect; the DRC deck samples 150 of 750 windows in a run; the equivalence
check rests 4 of 62,434 compare points on random cycles (run 46); the SRAM power and
timing rest on typical-only views, so power and IR drop are estimates; no
flat chip-level timing with the block has been run. Reasons are in the
[design review](doc/design_review.rst), the [release notes](doc/release.rst)
and the [integration notes](doc/integration.rst).

## Building, testing and signing off

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It checks the locked limits and runs the bench, coverage and the mutants check
through the sign-off command, the model tests, the two bench runs of cases C
and D that the sign-off's limit of 12 bench runs leaves out (`make
bench-cases`, the `allowance` run as a listed miss), the Vt checks with a planted
SLVT cell, then synthesizes, places, builds the clock tree, routes, runs the
Vt recovery and the ECO stage and finishes the full-size block, proves the
final netlist equal to the RTL, runs the early sign-off checks on the placed
design and the sign-off command's layout checks on the routed one, and the
floorplan and clock tree checks with their planted faults. Routing, the
recovery, the ECO stage and finishing fail on a router violation or negative
slack unless signoff/pending lists it, and the clock tree check fails on a
miss unless signoff/pending lists `check-clock-tree`. A fresh clone of commit
a04a010 ran `.ci/run` with an empty home folder, `FLOW_THREADS=4` and a
python3 from pyenv first on the path, in 36 min on this machine, with 23
steps passed and none failed (the model's tests 69 passed and 2 expected
failures; `make bench-cases` 2 passed, the `allowance` run printing its
listed miss); the commits after it change documents only.

`make signoff` rebuilds every stage to GDS and the hand-off views, runs the
whole sign-off command under both configurations side by side and then the
project's own checks (`make own-checks`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv and
`SIGNOFF_FLAGS=--release` applies the release bars. It is not part of CI.

| command | what it does |
|---|---|
| `make bench` | the top-level testbench (tb/fgm_tb.sv), every run |
| `make model-test` | the reference model's tests (model/tests) |
| `make cases` | regenerates tests/cases from the map compiler |
| `make synth floorplan place cts route recover eco finish` | the layout flow, stage by stage, into build/fgm_packer |
| `make gds views` | the merged GDS and the hand-off views |
| `make views-commit` | copies the small views into views/ |
| `make cell-units`, `make doc-units-picture` | the standard cells by unit (build/fgm_packer/reports/units), and the picture above |
| `make vt-mix`, `make power`, `make cell-report` | RVT and LVT mix, power by group at the timer's default activity, added cells by kind |
| `make register-power` | registers by unit, group and gating state, with their load share and power on the workload, from a sign-off power check (`REGISTER_POWER_CHECK`) |
| `make own-checks`, `make own-checks-planted` | the project's own checks, and each on its planted fault |
| `make signoff` | the whole flow and sign-off |

Build outputs go to `build/`, which a developer may point at a cache folder.

## Tools

The project needs the installed sign-off command `signoff` (configured in
[signoff/](signoff/fgm_packer.toml) for each grade), which is the project's sign-off: only
its SIGNOFF PASS signs the block off. Synthesis, layout, simulation and
equivalence tools, their versions and which of them runs each step are listed
in [tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures and
extracts the layout in the ECO and finishing stages, and KLayout draws the
picture by unit and merges the GDS. Python 3 with pytest
runs the model, and make drives everything.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `fgm_packer` is the top |
| sim/ | behavioural models of the two SRAM macros and of the clock-gate cell, for simulation only |
| tb/ | the top-level testbench |
| model/ | reference model and map compiler (Python) |
| tests/cases/ | generated map images and tributary descriptors, and a planted netlist for the Vt check |
| tests/faults/ | planted faults for the project's own checks |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | layout scripts, one per stage, and their settings |
| scripts/ | technology set-up and the project's own checks |
| tools/ | everything that names a particular tool |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, model |
| views/ | the small hand-off views (LEF, Liberty, SDC), as `make views` builds them |
| runs/ | records of the runs that decided something |
