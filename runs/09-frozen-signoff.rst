09 Whole sign-off run on the frozen layout
==========================================

The sign-off command ran whole, both modes and every corner, on the layout
that make built at the frozen outline (RTL c9b995e, flow and bench of commit
1edd298), with four cores. Every check passed except the static IR drop::

    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 5.635 % (at most 3), 39.4 mV at g_bank[11].u_bank.u_sram.u_sram (51.7, 215.664)
            fail drop/VSS: 3.8573 % (at most 3), 27 mV at g_bank[4].u_bank.u_sram.u_sram (39.636, 29.52)

Passed: size, design, structure, equiv, bench, lvs, placement, grid,
coverage, rtl, crossings, parasitics, electrical, slack (36 of 36), corners,
macros, power, gatesim (22 of 22), exceptions, clocks, constrained, sdc,
routing and drc; the remaining checks are in the run's report.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup slack, func
     - +35.1 ps
     - +167.9 ps
     - +228.1 ps
   * - hold slack, func
     - +25.9 ps
     - +16.7 ps
     - +8.6 ps

The project's own checks on the same layout (``make own-checks``): clock
insertion 312.8 ps and skew 42.1 ps at SS (192.9 and 31.1 ps at FF) over
18,259 registers, 124 clock gates and 40 SRAM clock pins; all 17 scan
chains shift (18,353 flops, none off a chain); no control output unknown
after the specified resets, on the RTL and on the final netlist; 0 SLVT
instances; core utilization 59.1%.

The drop peaks at bank SRAMs at the ends of the bank columns, in the western
third of the die. The cause was not analysed further in this session: the
grid's current paths into those macros have not been read from the command's
ir/VDD.current.csv. The grid must be strengthened over the bank columns and
the drop read again before the next route.

The DRC deck ran on 150 of 750 windows; 115,817 markers in 15 rules that
stock blocks also break were not judged, as the command states.
