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

![placed block](doc/layout.png)

The picture is the routed block (`make doc-picture`, scaled to 640 pixels):
bank SRAMs in four columns in the west, map SRAMs in a north row (copy A) and
a south row (copy B), the Benes network in the band between them.

The RTL is frozen at commit c9b995e: 85,483 synthesized cells, 13,700 um2 of
cells after scan insertion and 26,838 um2 of macros, for a core of
295.1 x 246.2 um at 56% utilization, which the flow now holds fixed. Later RTL
changes need a reason from a report, a review or a failing test.

**The block is not signed off.** The whole sign-off run on the frozen
layout (run 09) passed every check but the static IR drop, which is 5.64% on
VDD and 3.86% on VSS against 3%. That miss is listed in
[signoff/pending](signoff/pending).

## Targets

Measured figures name the run that made them; the runs are described in
[runs/](runs/index.rst). Run 09 is the sign-off command and the project's own
checks on the routed layout at the frozen outline (RTL c9b995e, flow and
bench of commit 1edd298). Timing is at SS with 5% derates and the specified
uncertainty unless a row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 870 ps, WNS >= 0 | +35.1 ps (func) | 09 |
| hold at FF | WNS >= 0 | +8.6 ps | 09 |
| clock insertion delay | <= 380 ps | 312.8 ps worst sink at SS (check_clock_tree.tcl); 284.4 ps mean by sign-off | 09 |
| clock skew | <= 60 ps | 42.1 ps at SS (check_clock_tree.tcl); 46.7 ps by sign-off | 09 |
| port budgets, uncertainty, derates | as specified | sdc, constrained, exceptions and clocks pass; port-register skew 21.6 ps | 09 |
| slew, capacitance, fanout | kit limits | electrical passes | 09 |
| throughput | 1,000 line words per 1,000 cycles | 1,000 (`FIGURE line_words_per_kcycle`, workload run) | 09 |
| map read to line output | <= 10 cycles | 9 by design; the switch runs check 9 transfers to the new map | bench |
| outline | rectangle 1.2:1, long side east-west | die 297.2 x 248.4 um, core 295.1 x 246.2 um (1.198:1), frozen | 09 |
| utilization | 56% at the start | 56% at the floorplan, 59.1% routed | 09 |
| pin edges | client west, line east, APB/scan/clocks south | check_floorplan.py passes | 09 |
| routing layers | signals M1-M7, M8/M9 power only | routing passes, 0 router violations | 09 |
| DRC, LVS | no class beyond a stock block's | drc and lvs pass | 09 |
| static IR drop | <= 3% per rail | **5.64% VDD, 3.86% VSS (missed)** | 09 |
| power | | 301.7 mW (workload, TT, macro powers as specified; an estimate, since the SRAM views are typical only) | 09 |
| SLVT instances | 0 | 0 in synthesis, final netlist, DEF and GDS | 09 |
| size | about 85,000 placed cells, 24 macros | 85,459 synthesized cells; 108,310 placed cells with tree, hold and port buffers | 09 |
| scan | 17 chains, at most 1,200 flops | 17 chains, 18,353 flops, shift simulation passes | 09 |
| coverage, mutants, gate-level simulation | as the sign-off command requires | all pass (mutants 28 of 30 and 17 of 20) | 09 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It checks the locked limits and runs the bench, coverage and the mutants check
through the sign-off command, the model tests and the Vt checks with a planted SLVT
cell, then synthesizes, places, builds the clock tree, routes and finishes
the full-size block, proves the final netlist equal to the RTL, runs the
early sign-off checks on the placed design and the sign-off command's layout
checks on the routed one, and the floorplan and clock tree checks with their
planted faults. Routing and finishing fail on a router violation or negative
slack unless signoff/pending lists it. `make signoff` rebuilds every stage to
GDS, runs the whole sign-off command and then the project's own checks
(`make own-checks`); it is not part of CI. A fresh clone of commit 91c241a ran
`.ci/run` in 21 minutes on this machine, with 20 steps passed and none failed.

| command | what it does |
|---|---|
| `make bench` | the top-level testbench (tb/fgm_tb.sv), every run |
| `make model-test` | the reference model's tests (model/tests) |
| `make cases` | regenerates tests/cases from the map compiler |
| `make synth floorplan place` | the layout flow to placement, into build/fgm_packer |
| `make picture` | pictures of the placed block |
| `make signoff` | the whole flow and sign-off |

Build outputs go to `build/`, which a developer may point at a cache folder.

## Tools

The project needs the installed sign-off command `signoff` (configured in
[signoff/](signoff/fgm_packer.toml)), which is the project's sign-off: only
its SIGNOFF PASS signs the block off. Synthesis, layout, simulation and
equivalence tools, their versions and which of them runs each step are listed
in [tools/README.rst](tools/README.rst). OpenROAD draws the pictures and
KLayout merges the GDS. Python 3 with pytest runs the model, and make drives
everything.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file; `fgm_packer` is the top |
| sim/ | behavioural models of the two SRAM macros and of the clock-gate cell, for simulation only |
| tb/ | the top-level testbench |
| model/ | reference model and map compiler (Python) |
| tests/cases/ | generated map images and tributary descriptors, and a planted netlist for the Vt check |
| constraints/ | SDC for the `func` and `shift` modes |
| flow/ | layout scripts, one per stage, and their settings |
| scripts/ | technology set-up and the project's own checks |
| tools/ | everything that names a particular tool |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, design review, model |
| runs/ | records of the runs that decided something |
