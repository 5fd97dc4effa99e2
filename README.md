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
grey (`make doc-units-picture`, run 11 layout). Client words enter on the
west edge into the ingress registers (orange), which write the bank SRAMs in
the four western columns. The banks' pointer files, read windows and
alignment (light blue) fill the space around those columns, and the pointer
files of banks 4, 6, 8 and 14 lie in the channel between map slices 0 and 1.
The map SRAMs stand in a north row (copy A) and a south row (copy B), and the
band between them holds the Benes network (dark blue) in alternate stripes
with the map's copy select and registers (pink). The output stage (red)
lines the east edge under the line pins. The justification logic (green)
lies partly among the banks and partly at the east end of the band, next to
the output stage, which writes its decisions into the cell overhead. The APB
slave and registers (yellow) sit at the west end of the band, and the clock
tree buffers are black. `scripts/cell_units.py` assigns registers to units
by name and every other cell to the unit whose registers or SRAMs its
fan-out reaches first.

## Targets

Measured figures name the run that made them; the runs are described in
[runs/](runs/index.rst). Run 11 is `make signoff` on a fresh clone of commit
931d711: the whole flow from an empty build folder, the sign-off command and
the project's own checks. Timing is at SS with 5% derates and the specified
uncertainty unless a row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 870 ps, WNS >= 0 | +21.8 ps (func), +520.2 ps (shift) | 11 |
| hold at FF | WNS >= 0 | +8.0 ps (func and shift) | 11 |
| clock insertion delay | <= 380 ps | 320.9 ps latest sink at SS (`make check-clock-tree`); 290.2 ps mean by sign-off | 11 |
| clock skew | <= 60 ps | 49.3 ps at SS (`make check-clock-tree`); 49.8 ps by sign-off | 11 |
| port budgets, uncertainty, derates | as specified | sdc, constrained, exceptions and clocks pass; port-register skew 24.8 ps | 11 |
| slew, capacitance, fanout | kit limits | electrical passes | 11 |
| throughput | 1,000 line words per 1,000 cycles | 1,000 (`FIGURE line_words_per_kcycle`, workload run) | 11 |
| map read to line output | <= 10 cycles | 9 by design; the switch runs check 9 transfers to the new map | bench |
| outline | rectangle 1.2:1, long side east-west, fixed at RTL freeze | die 297.2 x 248.4 um (73,828 um2), core 295.1 x 246.2 um | 11 |
| utilization | 56% at the start | 56% at the floorplan, 59.1% routed | 11 |
| pin edges | client west, line east, APB/scan/clocks south | `check_floorplan.py` passes | 11 |
| routing layers | signals M1-M7, M8/M9 power only | routing passes, 0 router violations | 11 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass | 11 |
| static IR drop | <= 3% per rail | 1.09% VDD, 1.11% VSS | 11 |
| power | | 302.0 mW (workload, TT; an estimate, since the SRAM views are typical only) | 11 |
| SLVT instances | 0 | 0 in synthesis, final netlist, DEF and GDS | 11 |
| size | about 85,000 placed cells, 24 macros | 85,459 synthesized cells; 108,455 placed with tree, hold, repair and port buffers | 11 |
| scan | 17 chains, at most 1,200 flops | 17 chains, 18,353 flops, shift simulation passes | 11 |
| coverage, mutants, gate-level simulation | as the sign-off command requires | all pass (mutants 28 of 30 and 18 of 20) | 11 |

## Closed and open

**Release 1.0 is commit 931d711** ([release notes](doc/release.rst)): the
release run (run 12, `--release` on the build of run 11) gave SIGNOFF PASS
with 31 checks passed and both of its planted faults caught.

**The block is signed off at commit 931d711:** run 11 gave SIGNOFF PASS
(29 checks passed; frozen, antenna, levels, faults and record not
applicable) and the project's own checks passed, 7 of 7. The pending list
([signoff/pending](signoff/pending)) is empty.

Open, with reasons in the [design review](doc/design_review.rst) and the
[integration notes](doc/integration.rst): four mutants survive because no
port can see their effect; the sign-off DRC deck samples 150 of 750 windows;
the SRAM power and timing rest on typical-only views, so power and IR drop
are estimates; the Liberty models cover the functional mode only.

## Building, testing and signing off

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It checks the locked limits and runs the bench, coverage and the mutants check
through the sign-off command, the model tests and the Vt checks with a planted
SLVT cell, then synthesizes, places, builds the clock tree, routes, runs the
ECO stage and finishes the full-size block, proves the final netlist equal to
the RTL, runs the early sign-off checks on the placed design and the sign-off
command's layout checks on the routed one, and the floorplan and clock tree
checks with their planted faults. Routing, the ECO stage and finishing fail on
a router violation or negative slack unless signoff/pending lists it. A fresh
clone of commit d11ecd9 ran `.ci/run` with an empty home folder in 26 min
48 s on this machine, with 21 steps passed and none failed.

`make signoff` rebuilds every stage to GDS and the hand-off views, runs the
whole sign-off command and then the project's own checks (`make
own-checks`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv and
`SIGNOFF_FLAGS=--release` applies the release bars. It is not part of CI.

| command | what it does |
|---|---|
| `make bench` | the top-level testbench (tb/fgm_tb.sv), every run |
| `make model-test` | the reference model's tests (model/tests) |
| `make cases` | regenerates tests/cases from the map compiler |
| `make synth floorplan place cts route eco finish` | the layout flow, stage by stage, into build/fgm_packer |
| `make gds views` | the merged GDS and the hand-off views |
| `make views-commit` | copies the small views into views/ |
| `make cell-units`, `make doc-units-picture` | the standard cells by unit (build/fgm_packer/reports/units), and the picture above |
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
