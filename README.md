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
grey (`make doc-units-picture`, the layout of run 49). Client words enter on the
west edge into the ingress registers (orange) and are written into the bank
SRAMs in the four western columns, whose pointer files, read windows and
alignment (light blue) fill the space around them, with the justification
engine's write stamps and estimate (green) beside them. The map SRAMs stand in a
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
that made them; the runs are described in [runs/](runs/index.rst). Run 49 is
the flow at eight threads on commit 4b9fb24, then `make signoff
SIGNOFF_FLAGS=--record` at commit 172db9d (the sign-off command under both
configurations and the project's own checks); the commits after 4b9fb24
change the bench, the model's tests, views, pictures, documents, records and
the floorplan check's utilization bound only. Timing is at SS with 5% derates and the specified uncertainty
unless a row says otherwise. The figures of releases 1.1 and 1.2 and of the
2.0 candidate are in the [release notes](doc/release.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 870 ps or 800 ps, WNS >= 0 | +95.0 ps (func), +505.6 ps (shift) at 870 ps; +25.0 ps (func), +435.6 ps (shift) at 800 ps | 49 |
| hold at FF | WNS >= 0 | +7.2 ps in func and in shift, both grades | 49 |
| clock insertion delay | <= 380 ps | 355.6 ps latest sink at SS, 265.1 at TT, 218.1 at FF (`make check-clock-tree`); 315.5 ps mean by sign-off | 49 |
| clock skew | <= 60 ps | 52.0 ps at SS, 34.2 at TT, 29.9 at FF (`make check-clock-tree`); 49.8 ps by sign-off | 49 |
| port budgets, uncertainty, derates | as specified, the budgets outside the block the same in both grades | sdc, constrained, exceptions and clocks pass under both; port-register skew 27.7 ps | 49 |
| slew, capacitance, fanout | kit limits | electrical passes | 49 |
| throughput | 1,000 line words per 1,000 cycles | 1,000 (`FIGURE line_words_per_kcycle`, workload run) | 49 |
| client words early or late | one 8-byte word (the fill budget before the justification mend) | **miss**: 0.1 of a word time; a whole word cannot be held by a 32-byte FIFO with 16-byte runs and 8-byte writes, and the specification now states the 0.1 | 45 |
| drops and underflows after start-up | none for clients inside the rate range and the timing allowance | met but for one start-up case: no drop, no underflow after the first data decision and fewer than 40 bytes underflowed from the client's first word on (the specification's start-up bound) in 500 runs at the ends of every placement rule and 1,000 random maps, clients starting up to 4 multiframes late (at most 20 bytes); case C held in the model and in the bench's five `allowance` runs; **miss**: a start-up underflow can leave the balance above the window, and a client near `N` then drops a word (tributary 19, 7 of 600 starts, design review C32); uneven line pacing is not bounded (C31) | 49, bench |
| map switch | hitless at a commanded multiframe boundary | the checker refuses a pair that moves a run across a tributary's evaluation word (case D, both directions), and the bench's `switch_rule` run switches the pairs that the checker accepts without a drop or underflow and sees each refused pair lose a word, in both directions | 47, bench |
| map read to line output | <= 10 cycles | 9 by design; the switch runs check 9 transfers to the new map | bench |
| outline | rectangle 1.2:1, long side east-west, fixed at RTL freeze | die 297.2 x 248.4 um (73,828 um2), core 295.1 x 246.2 um, the abstract equal to release 1.2's | 49 |
| utilization | 56% at the start | 62.6% placed (the floorplan check allows up to 65%, the flow's limit) | 49 |
| pin edges | client west, line east, APB/scan/clocks south | `check_floorplan.py` passes | CI |
| routing layers | signals M1-M7, M8/M9 power only | routing passes, 0 router violations, 0 open nets | 49 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass; the DRC deck ran on 150 of 750 windows (141,670 markers of the stock classes, not judged); no further draws on this layout | 49 |
| static IR drop | <= 3% per rail | 1.11% at 1.15 GHz and 1.21% at 1.25 GHz, the worse rail | 49 |
| power | | 310.6 mW, 84.5 mW of it in standard cells and the tree, at 1.15 GHz; 329.1 mW, 91.9 mW of it in standard cells and the tree, at 1.25 GHz (workload, TT; an estimate, since the SRAM views are typical only) | 49 |
| SLVT instances | 0 | 0 in synthesis, final netlist, DEF and GDS | 49 |
| size | about 85,000 placed cells, 24 macros | 102,070 synthesized standard cells; 119,121 placed with tree, hold, repair and port buffers; the estimate's registers and logic make the difference to run 46's 83,426 and 98,973 | 49 |
| scan | 17 chains, at most 1,700 flops (1,200 before the estimate) | 15 chains of 1,623 flops, one of 1,622 and one of 94, shift simulation passes | 49 |
| coverage, mutants, gate-level simulation | as the sign-off command requires | all pass (mutants 27 of 30 and 16 of 20; four survivors in the estimate have no better test yet) | 49 |

Release 2.0 set its own targets on the same limits, outline, pins and port
budgets. The layout at this commit is measured against them below; the
[release notes](doc/release.rst) compare 1.2 and the 2.0 candidate at both
clocks.

| release 2.0 target | measured | run |
|---|---|---|
| SIGNOFF PASS in both configurations on one layout built by make | SIGNOFF PASS at 870 ps and at 800 ps, 29 checks each | 49 |
| setup at SS >= +16 ps in func at 800 ps | +25.0 ps | 49 |
| hold at FF >= +6 ps by the sign-off in both modes and configurations | +7.2 ps | 49 |
| insertion <= 380 ps and skew <= 60 ps at every corner (own check) | met at SS, TT and FF (52.0 ps of skew at SS) | 49 |
| standard-cell and tree power <= 72.5 mW at 1.15 GHz, <= 78.8 mW at 1.25 GHz | **miss**: 84.5 mW and 91.9 mW (macros apart), the estimate's registers and logic | 49 |
| static IR drop <= 2.7% per rail | 1.21% at most | 49 |
| placed standard cells <= 96,000 | **miss**: 119,121 (98,973 on run 46; the estimate's write stamps, marks and pipelines) | 49 |
| the same die, pins and pin layers as release 1.2 | `make check-abstract` passes; the LEF views are unchanged | 49 |
| release runs of both configurations, DRC seed draws | not run on this layout | |

## Closed and open

**Clients at the timing allowance are held by a balance estimate (run 49).**
Each data slot estimates its tributary's balance at the next evaluation word
from the fill it leaves and the time since the client's latest word, credited
at `N - 0.5` bytes per multiframe with `N` named by the preload, and the
evaluation decides against a threshold by allocation (*Thunderbird-FGM slot
packer specification*, FIFO fill budget and Justification). The budget closes
for allocations of 2 to 64 bytes with at least 0.08 bytes to spare. A
tributary whose client sends each word within 0.1 of a word time, from an
empty FIFO at enabling or later, drops no word, underflows fewer than 40
bytes from the client's first word on and none after its first data
decision. The model's tests run case C and maps at both ends of every
placement rule against that bound, and the bench's five `allowance` runs hold
16 tributaries of case C to it. A preload now carries its tributary's
allocation, so maps written before this change must be compiled again.

Open: a start-up underflow of a slot that is short only by the client's next
word can leave the balance above the window, and a client near `N` then
drops a word (design review C32; 7 of 600 starts of tributary 19, exactly
paced clients too). No placement rule that keeps a full map compilable
excludes it, and the model's test of that map stays in as an expected
failure. A framer that takes line words unevenly is not bounded either
(C31): a stall of 30 cycles lets a 47-byte client produce about 3.9 bytes
that no slot reads, the estimate counts its age in advancing cycles, and no
stall sweep has been run. The estimate costs 18,644 synthesized cells over
run 46, so the 2.0 targets of 96,000 placed cells and 72.5 mW of
standard-cell and tree power are missed. Four mutants in the estimate
survive the bench (a threshold bound, the passed mark never cleared or
cleared by a preload); no test was added for them yet.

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

Open: release 2.0 was not released; the layout at this commit has had no
release run and no DRC seed draws. The pending list is empty.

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
through the sign-off command, the model tests, the seven bench runs that the
sign-off's limit of 12 bench runs leaves out (`make bench-cases`: case D's
switch pairs, a slot on its evaluation word, and five `allowance` runs of
case C), the Vt checks with a planted
SLVT cell, then synthesizes, places, builds the clock tree, routes, runs the
Vt recovery and the ECO stage and finishes the full-size block, proves the
final netlist equal to the RTL, runs the early sign-off checks on the placed
design and the sign-off command's layout checks on the routed one, and the
floorplan and clock tree checks with their planted faults. Routing, the
recovery, the ECO stage and finishing fail on a router violation or negative
slack unless signoff/pending lists it, and the clock tree check fails on a
miss unless signoff/pending lists `check-clock-tree`. A fresh clone of commit
c7f3e1c ran `.ci/run` with an empty home folder, `FLOW_THREADS=4` and a
python3 from pyenv first on the path, in 44 min on this machine, with 23
steps passed and none failed (the model's tests 77 passed and 1 expected
failure, C32; `make bench-cases` 7 passed; the flow finished at +25.4 ps
setup and +7.2 ps hold by its own report); the commits after it change
documents only.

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
