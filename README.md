# Thunderbird-FGM slot packer

`fgm_packer` packs up to 512 sub-1G client tributaries byte by byte into the
512-bit line bus of a 400G uplink framer. Client words are steered into 16
FIFO banks, a double-buffered slot map names for every line word the
tributary and byte count of each bank, and a 128-lane byte-wide Benes network
puts the bytes in their line positions. The block is one flat level on ASAP7
with RVT and LVT cells only, with 24 SRAM macros. Release 1.2 runs at
1.15 GHz (870 ps). The work towards release 2.0 closes one layout at 1.25 GHz
(800 ps), which is signed off at both clocks. The design is described in the
[specification](doc/specification.rst) and its ports and registers in the
[interface description](doc/interface.rst).

![standard cells of the routed block by unit](doc/units.png)

The standard cells of the routed block coloured by unit, with the SRAMs in
grey (`make doc-units-picture`, run 37 layout, the release 2.0 candidate). Client words enter on the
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

The main table holds the specification's targets as measured on release 1.2,
the last release; the release 2.0 candidate's figures follow it. Measured
figures name the run that made them; the runs are described in
[runs/](runs/index.rst). Run 28 is `make signoff SIGNOFF_FLAGS=--record` on
the layout of commit e2266d3 (the flow at eight threads, then the sign-off
command and the project's own checks), and run 27 ran the slack, clock,
electrical, power and IR drop checks on the same layout. Runs 29 and 30 are
the release build of 1.2 from a fresh clone of commit d449250 and its
release run, which gave the same figures. Timing is at SS with 5% derates and the specified uncertainty unless
a row says otherwise. The release 1.1 figures are in the
[release notes](doc/release.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 870 ps, WNS >= 0 | +20.2 ps (func, at a clock gate enable), +520.9 ps (shift) | 27, 28 |
| hold at FF | WNS >= 0 | +0.7 ps | 27, 28 |
| clock insertion delay | <= 380 ps | 331.0 ps latest sink at SS, 252.3 at TT, 207.6 at FF (`make check-clock-tree`); 292.1 ps mean by sign-off | 27, 28 |
| clock skew | <= 60 ps | 47.5 ps at SS, 40.1 at TT, 36.1 at FF (`make check-clock-tree`); 51.6 ps by sign-off | 27, 28 |
| port budgets, uncertainty, derates | as specified | sdc, constrained, exceptions and clocks pass; port-register skew 24.0 ps | 27, 28 |
| slew, capacitance, fanout | kit limits | electrical passes | 27, 28 |
| throughput | 1,000 line words per 1,000 cycles | 1,000 (`FIGURE line_words_per_kcycle`, workload run) | 28 |
| map read to line output | <= 10 cycles | 9 by design; the switch runs check 9 transfers to the new map | bench |
| outline | rectangle 1.2:1, long side east-west, fixed at RTL freeze | die 297.2 x 248.4 um (73,828 um2), core 295.1 x 246.2 um | 28 |
| utilization | 56% at the start | 55% at the floorplan, 56.0% placed, 57.4% routed | 28 |
| pin edges | client west, line east, APB/scan/clocks south | `check_floorplan.py` passes | CI |
| routing layers | signals M1-M7, M8/M9 power only | routing passes, 0 router violations, 0 open nets | 28 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass; the DRC deck ran on 150 of 750 windows (151,402 markers of the stock classes, not judged), and four further draws passed | 28, 31 |
| static IR drop | <= 3% per rail | 1.09% VDD, 1.11% VSS | 27, 28 |
| power | | 296.8 mW, 70.8 mW of it in standard cells and the tree (workload, TT; an estimate, since the SRAM views are typical only) | 27, 28 |
| SLVT instances | 0 | 0 in synthesis, final netlist, DEF and GDS | 28 |
| size | about 85,000 placed cells, 24 macros | 75,655 synthesized standard cells; 88,712 placed with tree, hold, repair and port buffers | 28 |
| scan | 17 chains, at most 1,200 flops | 17 chains, 18,353 flops, 1,405 clock gates on `scan_en`, shift simulation passes | 28 |
| coverage, mutants, gate-level simulation | as the sign-off command requires | all pass (lines 98.3%, branches 97.8%; mutants 28 of 30 and 18 of 20; gate-level runs 6,276 s in all, twice 1.1's) | 28 |

Release 1.2 set its own targets on the same limits and outline; the
[release notes](doc/release.rst) compare 1.1 and 1.2.

| release 1.2 target | measured | run |
|---|---|---|
| standard-cell and tree power of the workload at TT <= 72.5 mW (1.1: 75.4) | 70.8 mW | 27, 28 |
| setup at SS >= +20 ps in func | +20.2 ps | 27, 28 |
| hold at FF not negative in both modes | +0.7 ps | 27, 28 |
| insertion <= 380 ps and skew <= 60 ps at every corner (own check) | met at SS, TT and FF | 28 |
| static IR drop <= 2.7% per rail | 1.09% VDD, 1.11% VSS | 27, 28 |
| cells added after synthesis <= 16,000 (1.1: 14,874) | 13,812 | 28 |
| a whole sign-off with SIGNOFF PASS on the layout that make builds from a clean checkout | SIGNOFF PASS on a fresh clone of d449250 with an empty build folder (run 29), and with the release bars (run 30) | 29, 30 |

Release 2.0 adds the 1.25 GHz grade: one layout, closed at 800 ps, signed off
under `signoff/fgm_packer.toml` (870 ps) and `signoff/fgm_packer_1g25.toml`
(800 ps). Run 37 is `signoff run --record` under both configurations on the
layout of the flow at commit f375716 at eight threads, whose stages up to the
Vt recovery ran in runs 35 and 36 from the same inputs. Run 38 moved one
memory clock in the ECO stage of that layout and ran the sign-off's timing
and clock checks again; the other figures below are run 37's. A rebuild from
a clean checkout has not been run yet. The
[integration notes](doc/integration.rst) describe the two grades' views.

| release 2.0 target | measured | run |
|---|---|---|
| SIGNOFF PASS in both configurations on one layout | SIGNOFF PASS at 870 ps and at 800 ps, 28 checks passed each, on the layout before the memory clock move; slack and clocks pass on run 38's | 37, 38 |
| setup at SS >= +16 ps in func at 800 ps | +24.9 ps; +94.9 ps at 870 ps | 38 |
| hold at FF >= +6 ps by the sign-off in both modes and configurations | +6.5 ps in func and shift, both configurations (+8.2 ps before the memory clock move) | 38 |
| insertion <= 380 ps and skew <= 60 ps at every corner (own check) | met: SS 355.8 / 56.0 ps, TT 267.1 / 45.4 ps, FF 223.2 / 44.9 ps (run 37 missed at SS with 60.7 ps) | 38 |
| standard-cell and tree power <= 72.5 mW at 1.15 GHz, <= 78.8 mW at 1.25 GHz | 71.1 mW and 77.3 mW (macros 225.5 and 236.5 mW apart) | 37 |
| static IR drop <= 2.7% per rail | 1.15% VDD, 1.18% VSS at 800 ps | 37 |
| placed standard cells <= 96,000 | 94,890 (88,712 in 1.2) | 38 |
| the same die, pins and pin layers as release 1.2 | `make check-abstract` passes, and the abstract equals 1.2's byte for byte | 37 |
| `make signoff` from a clean checkout of the release commit, release runs of both configurations, four DRC draws | not run yet | |

## Closed and open

**Release 2.0 is in work.** The flow now closes the layout at 800 ps
(runs 33 to 37). Two RTL changes took the map's read-back word and the output
register's `line_ready` enable off their critical paths, synthesis leaves the
map's slice data and the output register out of the clock gating, and the
ECO and finishing stages extract the layout as the sign-off does and hold
both modes to 7 ps at FF. Both configurations gave SIGNOFF PASS on one layout
(run 37). The ECO stage now moves a memory clock that routing left later
than every register, which took the own check's skew at SS from 60.7 to
56.0 ps and the sign-off's hold from +8.2 to +6.5 ps (run 38); the pending
list is empty again. Open for 2.0: the release build from a clean checkout,
the release runs and the DRC draws have not been run; the client ports carry
1,857 hold buffers, 3.1 each.

**Release 1.2, commit d449250, is the last release** ([release
notes](doc/release.rst)). It takes the power target that 1.1 missed.
Synthesis infers 1,281 clock gates in front of the bank pointer files, the
map's slice data and the current decisions, after one RTL change at each
bank's write gate. `make signoff` on a fresh clone of that commit with an
empty build folder gave SIGNOFF PASS with 30 checks passed and the project's
own checks 8 of 8 (run 29), on a build byte-identical to the run 28 layout
of commit e2266d3 apart from the dates in the GDS headers. The release run
on that build gave SIGNOFF PASS with 31 checks passed (run 30), and four
further DRC draws passed (run 31). All release 1.2 targets are met: 70.8 mW
of standard-cell and tree power against 72.5 mW. Releases 1.0 (931d711) and
1.1 (78d48ba) stay buildable from their commits: fresh clones rebuilt every
hand-off view but the GDS to the checksums in the release notes, and the
rebuilt 1.1 GDS has no difference from the released one (run 32). The
pending list was empty at release 1.2.

Open: the hold margin at FF is 0.7 ps and the setup margin at SS 20.2 ps, at
a clock gate enable, both met but thin, and no flat chip-level timing with
the block has been run; the map's slice-data gates open in
every cycle and cost about 1 mW (run 27); the tree builder sizes many gates
to LVT and up to ICGx8DC; gate-level simulation takes twice as long as in
1.1. The client ports keep about 2.9 hold buffers each against the 1.1
target of one. Four mutants survive because no port can see their effect;
the DRC deck samples 150 of 750 windows in a run; the equivalence check
rests 4 of 60,082 compare points on random cycles; the SRAM power and
timing rest on typical-only views, so power and IR drop are estimates.
Reasons are in the [design review](doc/design_review.rst), the
[release notes](doc/release.rst) and the
[integration notes](doc/integration.rst).

## Building, testing and signing off

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It checks the locked limits and runs the bench, coverage and the mutants check
through the sign-off command, the model tests and the Vt checks with a planted
SLVT cell, then synthesizes, places, builds the clock tree, routes, runs the
Vt recovery and the ECO stage and finishes the full-size block, proves the
final netlist equal to the RTL, runs the early sign-off checks on the placed
design and the sign-off command's layout checks on the routed one, and the
floorplan and clock tree checks with their planted faults. Routing, the
recovery, the ECO stage and finishing fail on a router violation or negative
slack unless signoff/pending lists it, and the clock tree check fails on a
miss unless signoff/pending lists `check-clock-tree`. A fresh clone of commit
8ea05e4 ran `.ci/run` with an empty home folder and `FLOW_THREADS=4` in
51 min 0 s on this machine, with 22 steps passed and none failed (the
clock tree step on its pending row); the commits after it change documents
only.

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
