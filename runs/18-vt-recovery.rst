18 Threshold voltage recovery
=============================

Synthesis maps 8.1% of its cells to LVT. The repairs after the clock tree
swap cells to LVT for setup and leave them there when later changes give the
path slack again: the 1.0 layout ended with 17,913 LVT cells, 13.3% of the
standard-cell area. At SS an LVT cell leaks several times what its RVT twin
does, and no later step took the swaps back.

Fix
---

A recovery stage runs between routing and the ECO stage
(``flow/recover.tcl``, ``make recover``). It reads the routed database and
the routing stage's parasitics in a session of the slow corner alone, because
a session with both corners loaded put the port budgets' reference 8.6 ps
early at SS on the 1.0 layout (307.2 against 315.8 ps), so port paths showed
slack that the sign-off's one-corner sessions do not give. It swaps each LVT
cell to its RVT twin, from the most slack down, and keeps a swap only where
every path through the cell keeps the routing stage's 25 ps margin. Clock
tree cells and registers keep their threshold voltage, because a register's
twin loads the tree differently and moves the arrivals that every path counts
from; a swap that still leaves the worst path under the margin through a
changed load is taken back. The twins share footprint and pins, so no wire
changes, and the routing stage's extraction still holds for the ECO stage.
``reports/recover/changes.rpt`` lists every swap.

Downsizing was tried as well, with the timer's own power recovery at the same
margin before the swaps, on the 1.0 layout: it resized 4,985 cells and
rerouted 36,243 nets, and setup fell from 17.7 to 10.7 ps once the new wires
were extracted, so the stage swaps threshold voltage only.

The first figures are ``make vt-mix`` on the 1.0 flow's build and on the
build of this release's flow (run 19's layout, eight threads); leakage is
``make power`` on the timer's default activity, which compares layouts but is
not the workload's power.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1 flow
   * - LVT after synthesis
     - 6,940 cells, 644.7 um2
     - 6,940 cells, 644.7 um2
   * - LVT after the clock tree
     - 15,560 cells, 1,803.2 um2
     - 11,958 cells, 1,479.6 um2
   * - LVT in the final layout
     - 17,913 cells, 2,093.9 um2 (13.3%)
     - 3,718 cells, 704.7 um2 (4.6%)
   * - RVT in the final layout
     - 90,542 cells, 13,695.4 um2
     - 95,790 cells, 14,469.2 um2
   * - standard-cell leakage, SS
     - 363.2 uW
     - 245.7 uW
   * - standard-cell leakage, TT
     - 32.4 uW
     - 20.2 uW

The recovery stage on this build::

                                         before      after
    setup slack ss (ps)                    25.9       25.0
    hold slack ss (ps)                     32.3       32.2
    cell leakage ss (uW)                  324.7      247.8
    candidates 11400
    swapped 9523

At TT, which the sign-off's power check uses, standard-cell leakage is under 0.01%
of the block's power in the same report, so the recovery moves the workload's power by little; its gain
is at SS and at high temperature.
