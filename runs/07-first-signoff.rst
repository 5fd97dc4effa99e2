07 First whole sign-off run
===========================

The sign-off command ran whole, both modes and every corner, on the layout
that the flow built at 20:01 from commit a878195 (RTL and scripts) with the
constraints' crossing exceptions then in progress. It took 67 minutes with
four cores. Verdict: SIGNOFF FAIL, 19 checks passed::

    FAIL  structure    5 of 6 items passed
            fail unread_input: 2 unread inputs not listed under [[allow]]: apb_addr[0], apb_addr[1]
    FAIL  crossings    8 of 9 items passed
            fail reset/rst_n: rst_n to u_map.access_done: stage 1 of 2 (u_map.access_done) must feed
            one flip-flop of its own clock and nothing else ... and 593 more
    FAIL  equiv        4 of 6 items passed
            fail outputs: 17 of 568 outputs differ from the synthesised netlist: scan_out[0] ...
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 19 pins over; worst g_bank[13].u_bank.forward_data[39]$_DFF_P_/SE 0.3548 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: apb_sel, line_ready, presetn, rst_n
    FAIL  power        3 of 4 items passed
            fail period/pclk: the workload ... runs pclk at 1.27 ns, and the mode func signs it off at 10 ns
    ERROR ir           0 of 1 items passed
    ERROR mutants      0 of 1 items passed
            error run: with no mutant on, run test=workload,pclk_ns=1.27 of fgm_tb does not pass on the RTL
            as Yosys reads it
    PASS  slack 36 of 36, clocks 16 of 16, gatesim 20 of 20, coverage 3 of 3, drc, lvs, routing, grid,
          placement, macros, sdc, constrained, exceptions, corners, parasitics, bench, design, size, goals

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack (func, SS)
     - +45.4 ps
   * - hold slack (func, FF)
     - +1.4 ps
   * - setup slack (shift, SS)
     - +576.6 ps
   * - clock latency / skew
     - 287.8 ps / 49.4 ps
   * - port-register skew
     - 31.7 ps
   * - clock pin slew
     - 33.6 ps
   * - synthesized cells / placed cells
     - 86,230 / 106,106
   * - utilization
     - 58.7%
   * - wire length
     - 1,512,420 um

Causes and fixes:

* structure: the APB byte offset is ignored by design; listed under
  ``[[allow]]`` with that reason.
* crossings: synthesis built the test-mode reset bypass as an OA222 with a
  consensus term, so ``rst_n`` stayed an input of a moving gate under
  ``test_mode = 0`` and reached 599 registers of ``u_map`` and ``u_regs``. Each
  reset pin now reaches the bypass through one kept NOR2 that the functional
  mode holds at 0 (commit c858fef); the new netlist shows ``rst_n`` only on
  the synchronizers and that gate.
* equiv and rtl: the scan chains exist only in the layout; the configuration
  now lists the scan ports and ``scan_en`` as inserted in layout.
* electrical: the ``scan_en`` tree leaves 19 scan-enable pins above the slow
  corner's slew limit, and four inputs lack a port buffer; both are flow
  fixes.
* power and ir: the workload now runs ``pclk`` at 10 ns and loads its map at
  1.27 ns, and the power window is its steady phase with ``line_ready`` high.
* mutants: see the pending list. The netlist simulations (gatesim, 20 of 20)
  pass, while the Yosys reading of the RTL loses client words in the
  workload run only.
* record: no ``runs/signoff.csv`` yet; it is written by ``--record`` once a run
  is worth recording.

The DRC deck ran on 150 of 750 windows; 115,218 markers in 14 rules that stock
blocks also break were not judged, as the command states.
