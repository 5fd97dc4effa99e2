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

The picture is the placed block of run 05 (make picture, scaled to 640 pixels):
bank SRAMs in four columns in the west, map SRAMs in a north row (copy A) and
a south row (copy B), the Benes network in the band between them.

**The block is not signed off.** The sign-off command has not yet been run
whole on a routed database of the current RTL. Open items are listed in
[signoff/pending](signoff/pending).

## Targets

Measured figures name the run that made them; the runs are described in
[runs/](runs/index.rst). Timing is at SS with 5% derates and the specified
uncertainty unless a row says otherwise.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS | 870 ps, WNS >= 0 | +17.9 ps at placement (ideal clocks) | 05, commit 2290ffd |
| setup after routing and extraction | WNS >= 0 | +33.4 ps (trial route of an earlier placement) | 06 |
| hold at FF | WNS >= 0 | +6.9 ps (trial route) | 06 |
| clock insertion delay | <= 380 ps | 326.9 ps at SS (trial route) | 06 |
| clock skew | <= 60 ps | 47.3 ps at SS (trial route) | 06 |
| port budgets, uncertainty, derates | as specified | constraints pass the sign-off command's early checks on the placed DEF | 05 |
| throughput | 1,000 line words per 1,000 cycles | 1,000 (`FIGURE line_words_per_kcycle`, workload run) | bench, commit 808bb24 |
| map read to line output | <= 10 cycles | 9 by design; the switch run checks 9 transfers to the new map | bench |
| outline | rectangle 1.2:1, long side east-west | 296.8 x 248.4 um (1.19:1) | 05 |
| utilization | 56% at the start | 56% at the floorplan, 57.3% after placement | 05 |
| pin edges | client west, line east, APB/scan/clocks south | check_floorplan.py passes | 05 |
| routing layers | signals M1-M7, M8/M9 power only | set in the flow; trial route 0 violations | 06 |
| static IR drop | <= 3% per rail | not measured by the sign-off command yet | |
| SLVT instances | 0 | 0 in the netlist and the placed DEF | 05 |
| size | about 85,000 placed cells, 24 macros | 86,254 cells after synthesis; 96,313 placed cells without taps | 05 |

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean checkout.
It checks the locked limits, runs the bench, the model tests and the Vt
checks, synthesizes, places and routes the full-size block and runs the
early sign-off checks on the placed design. `make signoff` rebuilds every
stage to GDS and runs the whole sign-off command and the project's own checks;
it is not part of CI.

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
