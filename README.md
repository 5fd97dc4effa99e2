# Thunderbird-FGM slot packer

`fgm_packer` packs up to 512 sub-1G client tributaries byte by byte into the
512-bit line bus of a 400G uplink framer. Client words are steered into 16
FIFO banks, a double-buffered slot map names for every line word the
tributary and byte count of each bank, and a 128-lane byte-wide Benes network
puts the bytes in their line positions. The block is one flat level on ASAP7
with RVT and LVT cells only, clocked at 1.15 GHz (870 ps), with 24 SRAM
macros. The design is described in the
[specification](doc/specification.rst) and its ports and registers in the
[interface description](doc/interface.rst).

![standard cells of the routed block by unit](doc/units.png)

The standard cells of the routed block coloured by unit, with the SRAMs in
grey (`make doc-units-picture`, run 19 layout). Client words enter on the
west edge into the ingress registers (orange) and are written into the bank
SRAMs in the four western columns, whose pointer files, read windows and
alignment (light blue) fill the space around them. The map SRAMs stand in a
north row (copy A) and a south row (copy B), and the band between them holds
the map's registers and copy select (pink) and the Benes network (dark
blue). The output stage (red) lines the east edge under the line pins, next
to the east end of the justification logic (green). The APB slave and
registers are yellow and the clock tree buffers black.
`scripts/cell_units.py` assigns registers to units by name and every other
cell to the unit whose registers or SRAMs its fan-out reaches first.

## Targets

Measured figures name the run that made them; the runs are described in
[runs/](runs/index.rst). Run 19 is `make signoff SIGNOFF_FLAGS=--record` on
the layout of commit b313c30 (the flow at eight threads, then the sign-off
command and the project's own checks). Run 20 is `make signoff` on a fresh
clone of the release commit 78d48ba with an empty build folder; its layout,
views and figures equal run 19's, and run 21 is the release run on that
build. Timing is at SS with 5% derates and
the specified uncertainty unless a row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 870 ps, WNS >= 0 | +27.4 ps (func), +493.9 ps (shift) | 19, 20 |
| hold at FF | WNS >= 0 | +4.2 ps | 19, 20 |
| clock insertion delay | <= 380 ps | 337.4 ps latest sink at SS, 255.3 at TT, 209.8 at FF (`make check-clock-tree`); 308.8 ps mean by sign-off | 19, 20 |
| clock skew | <= 60 ps | 45.2 ps at SS, 34.6 at TT, 31.5 at FF (`make check-clock-tree`); 38.7 ps by sign-off | 19, 20 |
| port budgets, uncertainty, derates | as specified | sdc, constrained, exceptions and clocks pass; port-register skew 22.8 ps | 19, 20 |
| slew, capacitance, fanout | kit limits | electrical passes | 19, 20 |
| throughput | 1,000 line words per 1,000 cycles | 1,000 (`FIGURE line_words_per_kcycle`, workload run) | 19, 20 |
| map read to line output | <= 10 cycles | 9 by design; the switch runs check 9 transfers to the new map | bench |
| outline | rectangle 1.2:1, long side east-west, fixed at RTL freeze | die 297.2 x 248.4 um (73,828 um2), core 295.1 x 246.2 um | 19, 20 |
| utilization | 56% at the start | 56% at the floorplan, 58.3% routed | 19, 20 |
| pin edges | client west, line east, APB/scan/clocks south | `check_floorplan.py` passes | CI |
| routing layers | signals M1-M7, M8/M9 power only | routing passes, 0 router violations | 19, 20 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass; the DRC deck ran on 150 of 750 windows in each run, and on four further draws of 150 with no violation | 19, 20, 22 |
| static IR drop | <= 3% per rail | 1.09% VDD, 1.11% VSS | 19, 20 |
| power | | 301.0 mW, 75.4 mW of it in standard cells and the tree (workload, TT; an estimate, since the SRAM views are typical only) | 19, 20 |
| SLVT instances | 0 | 0 in synthesis, final netlist, DEF and GDS | 19, 20 |
| size | about 85,000 placed cells, 24 macros | 85,459 synthesized cells; 99,508 placed with tree, hold, repair and port buffers | 19, 20 |
| scan | 17 chains, at most 1,200 flops | 17 chains, 18,353 flops, shift simulation passes | 19, 20 |
| coverage, mutants, gate-level simulation | as the sign-off command requires | all pass (mutants 28 of 30 and 18 of 20) | 19, 20 |

Release 1.1 set its own targets on the same limits and outline; the
[release notes](doc/release.rst) compare 1.0 and 1.1.

| release 1.1 target | measured | run |
|---|---|---|
| cells added after synthesis <= 16,000 (1.0: 24,185) | 14,874 | 19, 20 |
| standard-cell and tree power of the workload at TT <= 72.5 mW (1.0: 76.4) | 75.4 mW, open after three attempts (runs 13, 18 and 19) | 19, 20 |
| setup at SS >= +20 ps in func | +27.4 ps | 19, 20 |
| hold at FF not negative in both modes | +4.2 ps | 19, 20 |
| insertion <= 380 ps and skew <= 60 ps at every corner (own check) | met at SS, TT and FF | 19, 20 |
| static IR drop <= 2.7% per rail | 1.09% VDD, 1.11% VSS | 19, 20 |
| at most one hold buffer per client port | not met: 1,596 hold buffers after the input ports, against 3,058 in 1.0; open after three attempts (run 14: constraints read after the parasitics, hold repaired on extracted wires only with the ECO stage taking out unneeded buffers, the ingress registers clocked earlier) | 14, 19, 20 |

## Closed and open

**Release 1.1 is commit 78d48ba** ([release notes](doc/release.rst)).
`make signoff` on a fresh clone of it with an empty build folder gave
SIGNOFF PASS (run 20: 30 checks passed, the record check among them;
frozen, antenna, levels and faults not applicable) and the project's own
checks passed, 8 of 8. The release run on that build, `signoff run
signoff/fgm_packer.toml --release`, gave SIGNOFF PASS with the release bars (run 21: 31 checks passed, the two planted faults caught and 18 recorded figures matched), and four
further DRC draws found no violation (run 22). The pending list
([signoff/pending](signoff/pending)) is empty. Release 1.0, commit 931d711,
stays buildable from its commit.

Open: two release 1.1 targets are missed after the attempts recorded in
runs 13 to 19: the standard-cell and tree power of the workload is 75.4 mW
against 72.5 mW, because most of it is the registers' clock pins and the
tree, which the removed cells did not carry, and the client ports keep about
2.6 hold buffers each against one, because the fast corner's derates need
more than the skew limit lets the tree give. The hold margin at FF is
4.2 ps. Four mutants survive because no port can see their effect; the DRC
deck samples 150 of 750 windows in a run, and how far the five draws of runs
20 and 22 overlap is not known; the equivalence check rests 4 of 60,082
compare points on random cycles; the SRAM power and timing rest on
typical-only views, so power and IR drop are estimates. Reasons are in the
[design review](doc/design_review.rst) and the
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
slack unless signoff/pending lists it. A fresh clone of commit 8b5624a ran
`.ci/run` with an empty home folder and `FLOW_THREADS=4` in 33 min 41 s on
this machine, beside the release run of run 21, with 22 steps passed and
none failed.

`make signoff` rebuilds every stage to GDS and the hand-off views, runs the
whole sign-off command and then the project's own checks (`make
own-checks`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv and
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
| `make own-checks`, `make own-checks-planted` | the project's own checks, and each on its planted fault |
| `make signoff` | the whole flow and sign-off |

Build outputs go to `build/`, which a developer may point at a cache folder.

## Tools

The project needs the installed sign-off command `signoff` (configured in
[signoff/](signoff/fgm_packer.toml)), which is the project's sign-off: only
its SIGNOFF PASS signs the block off. Synthesis, layout, simulation and
equivalence tools, their versions and which of them runs each step are listed
in [tools/README.rst](tools/README.rst). OpenROAD draws the layout pictures,
KLayout draws the picture by unit and merges the GDS. Python 3 with pytest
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
