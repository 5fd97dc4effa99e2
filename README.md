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
grey (`make doc-units-picture`, the release 2.0 layout of runs 38 and 42). Client words enter on the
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

The main table holds the specification's targets as measured on the release
2.0 build, for both grades where they differ: the 1.15 GHz grade at 870 ps
under `signoff/fgm_packer.toml` and the 1.25 GHz grade at 800 ps under
`signoff/fgm_packer_1g25.toml`, on one layout. Measured figures name the run
that made them; the runs are described in [runs/](runs/index.rst). Run 42 is
`make signoff SIGNOFF_FLAGS=--record` on a fresh clone of commit 14d0905 with
an empty build folder (the flow at eight threads, then the sign-off command
under both configurations and the project's own checks); the 1.15 GHz
sign-off ran a second time alone on the same build after the kernel had
killed it for memory. Timing is at SS with 5% derates and the specified
uncertainty unless a row says otherwise. The figures of releases 1.1 and 1.2
are in the [release notes](doc/release.rst).

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 870 ps or 800 ps, WNS >= 0 | +94.9 ps (func), +495.4 ps (shift) at 870 ps; +24.9 ps at 800 ps (func, `line_ready` into the output register), +425.4 ps (shift) | 42 |
| hold at FF | WNS >= 0 | +6.5 ps in func and shift, both grades | 42 |
| clock insertion delay | <= 380 ps | 355.8 ps latest sink at SS, 267.1 at TT, 223.2 at FF (`make check-clock-tree`); 312.8 ps mean by sign-off | 42 |
| clock skew | <= 60 ps | 56.0 ps at SS, 45.4 at TT, 44.9 at FF (`make check-clock-tree`); 55.5 ps by sign-off | 42 |
| port budgets, uncertainty, derates | as specified, the budgets outside the block the same in both grades | sdc, constrained, exceptions and clocks pass under both; port-register skew 14.4 ps | 42 |
| slew, capacitance, fanout | kit limits | electrical passes | 42 |
| throughput | 1,000 line words per 1,000 cycles | 1,000 (`FIGURE line_words_per_kcycle`, workload run) | 42 |
| map read to line output | <= 10 cycles | 9 by design; the switch runs check 9 transfers to the new map | bench |
| outline | rectangle 1.2:1, long side east-west, fixed at RTL freeze | die 297.2 x 248.4 um (73,828 um2), core 295.1 x 246.2 um, the abstract equal to release 1.2's | 42 |
| utilization | 56% at the start | 58.2% routed | 42 |
| pin edges | client west, line east, APB/scan/clocks south | `check_floorplan.py` passes | CI |
| routing layers | signals M1-M7, M8/M9 power only | routing passes, 0 router violations, 0 open nets | 42 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass; the DRC deck ran on 150 of 750 windows (146,505 markers of the stock classes, not judged), and four further draws passed | 42, 43 |
| static IR drop | <= 3% per rail | 1.09% VDD, 1.11% VSS at 1.15 GHz; 1.15% VDD, 1.18% VSS at 1.25 GHz | 42 |
| power | | 296.5 mW, 71.1 mW of it in standard cells and the tree, at 1.15 GHz; 313.8 mW, 77.3 mW of it in standard cells and the tree, at 1.25 GHz (workload, TT; an estimate, since the SRAM views are typical only) | 42 |
| SLVT instances | 0 | 0 in synthesis, final netlist, DEF and GDS | 42 |
| size | about 85,000 placed cells, 24 macros | 79,826 synthesized standard cells; 94,890 placed with tree, hold, repair and port buffers | 42 |
| scan | 17 chains, at most 1,200 flops | 17 chains, 18,609 flops, 1,269 clock gates on `scan_en`, shift simulation passes | 42 |
| coverage, mutants, gate-level simulation | as the sign-off command requires | all pass (lines 98.3%, branches 97.8%; mutants 28 of 30 and 18 of 20) | 42 |

Release 2.0 set its own targets on the same limits, outline, pins and port
budgets; the [release notes](doc/release.rst) compare 1.2 and 2.0 at both
clocks.

| release 2.0 target | measured | run |
|---|---|---|
| SIGNOFF PASS in both configurations on one layout built by make from a clean checkout | SIGNOFF PASS at 800 ps (29 checks) and SIGNOFF PASS (29 checks, run again alone on the same build after the kernel had killed the first run for memory) at 870 ps | 42 |
| setup at SS >= +16 ps in func at 800 ps | +24.9 ps | 42 |
| hold at FF >= +6 ps by the sign-off in both modes and configurations | +6.5 ps | 42 |
| insertion <= 380 ps and skew <= 60 ps at every corner (own check) | met at SS, TT and FF (56.0 ps at SS; 60.7 ps in run 37, before the ECO stage's memory clock move) | 38, 42 |
| standard-cell and tree power <= 72.5 mW at 1.15 GHz, <= 78.8 mW at 1.25 GHz | 71.1 mW and 77.3 mW (macros apart) | 42 |
| static IR drop <= 2.7% per rail | 1.18% at most | 42 |
| placed standard cells <= 96,000 | 94,890 (88,712 in 1.2) | 42 |
| the same die, pins and pin layers as release 1.2 | `make check-abstract` passes, and the abstract equals 1.2's byte for byte | 42 |
| `make signoff` from a clean checkout of the release commit, release runs of both configurations, four DRC draws | make signoff and four DRC draws done (runs 42, 43); the release run at 800 ps gave SIGNOFF PASS with 31 checks (run 44); the release run at 870 ps not run yet | 42, 43, 44 |

## Closed and open

**Release 2.0 is built and signed off from a clean checkout, and one of its
two release runs is still to run.** The flow closes one layout at 800 ps (runs 33 to
38). Two RTL changes took the map's read-back word and the output register's
`line_ready` enable off their critical paths, synthesis leaves the map's
slice data and the output register out of the clock gating, the ECO and
finishing stages extract the layout as the sign-off does and hold both modes
to 7 ps at FF, and the ECO stage moves a memory clock that routing left later
than every register. The hand-off views now carry the sign-off's parasitics
(run 41). Releases 1.0 to 1.2 handed the router's extraction, with 7% more
capacitance; on this layout it put the timing models up to 16.7 ps off at
their ports. `make
signoff` on a fresh clone of commit 14d0905 with an empty build folder gave
SIGNOFF PASS under the 1.25 GHz configuration with 29 checks passed, and the
project's own checks 9 of 9; the 1.15 GHz sign-off in the same call was
killed by the kernel for memory while a CI run shared the machine, and run
again alone on the same build it gave SIGNOFF PASS with 29 checks passed (run 42). Four more DRC
draws passed (run 43), and the release run of the 1.25 GHz configuration
gave SIGNOFF PASS with 31 checks passed (run 44). Every target of release 2.0
is met. Open for 2.0: the release run of the 1.15 GHz configuration; hold at FF keeps the
grade's +6 ps by 0.5 ps, and the ECO stage picks the port budgets' reference
pins before its memory clock move, so its hold repair did not see the client
ports fall to +6.4 ps (run 38); the client ports carry 1,856 hold buffers,
3.1 each. The pending list is empty.

**Release 1.2, commit d449250, is the last release** ([release
notes](doc/release.rst)). It runs at 870 ps with +20.2 ps of setup at SS and
+0.7 ps of hold at FF, and 70.8 mW of standard-cell and tree power. Releases
1.0 (931d711), 1.1 (78d48ba) and 1.2 stay buildable from their commits:
fresh clones rebuilt every hand-off view but the GDS to the checksums in the
release notes, and each rebuilt GDS differs from the released one only in
its dates (run 40).

Open across releases: four mutants survive because no port can see their
effect; the DRC deck samples 150 of 750 windows in a run; the equivalence
check rests 4 of 60,850 compare points on random cycles; the SRAM power and
timing rest on typical-only views, so power and IR drop are estimates; no
flat chip-level timing with the block has been run. Reasons are in the
[design review](doc/design_review.rst), the [release notes](doc/release.rst)
and the [integration notes](doc/integration.rst).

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
b55f9fa ran `.ci/run` with an empty home folder and `FLOW_THREADS=4` in
40 min 19 s on this machine, with 22 steps passed and none failed; the
commits after it change documents and records only.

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
