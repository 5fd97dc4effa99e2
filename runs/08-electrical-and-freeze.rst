08 Electrical repair, mutants and RTL freeze
============================================

Three faults of run 07 needed work beyond the configuration.

The mutants check failed before drawing a mutant: on its Yosys reading of the
RTL the workload run lost client words (55,427 errors, 2,418 beats accepted
against 7,509 on the RTL). Unit comparisons of each module's RTL against its
Yosys reading found the map's read-modify-write merge,
``merged_data[32*held_word +: 32] = held_wdata``: its netlist form is a
256-bit select at a negative offset from a 32-bit value, which Verilator
5.046 reads as zero (SELRANGE), so map writes to words 1 to 7 of a slice
stored zero. The merge became a loop over the eight words (commit c9b995e).
The check then caught 24 of 30 and 15 of 20; tests of protocol errors and
overflow in every bank, malformed fields in every bank and full read-back of
written entries raised that to 28 of 30 and 17 of 20 (commit 1edd298).

The ``scan_en`` tree had 19 pins over the slow corner's 0.32 ns slew limit,
because case analysis held the net constant and repair left it alone, and
four inputs had no port buffer. Repair now lifts the case analysis on
``scan_en`` and ``test_mode`` and runs after placement, the tree and routing
(with a round on extracted wires), and every port gets a buffer (commit
06845fe).

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 07)
     - after
   * - worst slew at SS, sign-off
     - 0.3548 ns, 19 pins over
     - 0.2757 ns, none over
   * - ports without a buffer
     - 4
     - 0
   * - setup / hold, sign-off
     - +45.4 / +1.4 ps
     - +35 / +8.6 ps
   * - cells besides taps and macros
     - 105,545
     - 108,310
   * - utilization
     - 58.8%
     - 59.1%

The RTL was then frozen at c9b995e and the outline fixed at the core it had
been computed to (295.056 x 246.24 um); the flow rebuilt the same layout at
that outline, with setup +29.4 ps and hold +9.8 ps after extraction by the
flow's own report. A whole sign-off run on an intermediate layout with the
electrical repair (RTL c9b995e, before the freeze) was stopped after 47
minutes; by then it had passed structure, equiv, crossings, rtl, bench,
coverage, lvs, grid, placement, gatesim (22 of 22), slack (36 of 36), corners
and macros, and electrical failed only because its two pending rows no longer
matched a failure. Its power check still refused the workload's 1.27 ns APB
clock while loading the map, so the power run now loads it at 10 ns.
