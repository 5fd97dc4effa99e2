27 Power and cells with inferred gates
======================================

The layout of runs 24 to 26 went through the 1.1 flow's later stages
unchanged: hold repaired on extracted wires, the Vt recovery (8,641 swaps, none
taken back; 1.1: 9,523) and the ECO stage's removal of unneeded hold buffers
(1,374 removed). Its workload power at TT comes from ``signoff run --only
power,ir,slack,clocks,electrical`` with its own output folder (all five
passed), and the breakdown from ``make register-power`` on that run, as run
23 did for 1.1.

Power of the workload at TT
---------------------------

.. list-table::
   :header-rows: 1

   * - group (mW)
     - 1.1 (run 21 build)
     - this layout
   * - sequential
     - 33.55
     - 28.14
   * - combinational
     - 27.51
     - 26.56
   * - clock gates
     - 0.96
     - 2.57
   * - clock tree buffers
     - 13.37
     - 13.57
   * - standard cells and tree
     - 75.39
     - 70.83
   * - macros
     - 225.6
     - 225.9
   * - all (sign-off figure)
     - 301.0
     - 296.8

Leakage is under 0.1% of these figures at TT. ``make power`` at the timer's
default activity gives 265.95 uW of standard-cell leakage at SS and 22.49 uW
at TT, against 245.7 and 20.2 uW in 1.1, because the tree builder sized many
gates to LVT (below).

Against the estimate
--------------------

.. list-table::
   :header-rows: 1

   * - group
     - estimate of run 23 (mW saved)
     - registers (mW)
     - its gates (mW)
     - change (mW)
   * - read pointers
     - 4.73
     - 3.95 to 0.85
     - 0.35
     - -2.75
   * - write pointers
     - 1.59
     - 1.98 to 0.24
     - 0.27
     - -1.47
   * - current decisions
     - 0.80
     - 0.66 to 0.01
     - 0.04
     - -0.61
   * - slice data of the map
     - 1.49
     - 3.22 to 3.34
     - 0.99
     - +1.11
   * - tree buffers
     - in the rows above
     - 
     - 
     - +0.20

The pointer gates open in 1.6% (read) and 1.4% (write) of the cycles and
cost 0.68 and 0.52 uW each, less than the 1.30 uW that the estimate took.
The tree did not shrink with its sinks, as the estimate assumed: it has 1,191
buffers against 1,118, 841 of them below gates against 713, because the
builder balances the branches behind the gates with buffers of their own.
The map's slice data loads a new value in 43% of the cycles, but its enable is
high in every cycle of the workload, so its 171 gates never close and add
0.99 mW. The estimate had taken the load share as the share in which a gate
opens. Leaving the slice data out of the gating is the next step; it was
found after the sign-off run of this layout had started.

.. code-block:: text

   group                                            bits state          enable   load   open     mW  share
   u_map.slice_data[*][*]                           1024 behind a gate     yes  43.4% 100.0%   3.34  11.9%
   g_bank[*].u_bank.g_read_pointer[*].pointer[*]    3072 behind a gate     yes   0.7%   1.6%   0.85   3.0%
   g_bank[*].u_bank.g_write_pointer[*].pointer[*]   1536 behind a gate     yes   0.8%   1.4%   0.24   0.8%
   g_bank[*].u_bank.current_decision[*]              512 behind a gate     yes   0.2%   0.4%   0.01   0.0%

Cells
-----

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - this layout
   * - synthesized standard cells
     - 85,459
     - 75,655
   * - added: hold buffers
     - 2,665
     - 2,936
   * - added: repair buffers and inverters, rebuilt logic
     - 5,005, 840
     - 3,946, 757
   * - added: slew, capacitance, long-wire and wire buffers
     - 3,968
     - 3,705
   * - added: clock tree and memory clock buffers
     - 1,142
     - 1,215
   * - added: port buffers, tie cells
     - 1,230, 24
     - 1,230, 23
   * - added in all
     - 14,874
     - 13,812
   * - placed standard cells
     - 99,508
     - 88,712
   * - LVT cells and area, final layout
     - 3,718, 704.7 um2 (4.6%)
     - 4,216, 936.0 um2 (6.4%)
   * - clock gates by size
     - 124
     - 432 ICGx1, 483 ICGx2, 266 ICGx3, 77 ICGx4, 147 larger

The placed cells come to 88,712 against the plan's estimate of about 85,000.
The tree builder sizes the gates to balance the branches behind them, from
ICGx1 to ICGx8DC, and picks LVT for 1,090 of the 1,405; the Vt recovery
leaves clock cells alone. The hold buffers at the input ports rose from
1,596 to 1,735.
