34 Map read-back register
=========================

Run 33 stopped at the global route on ten map macro outputs into the window
access registers (-48.9 ps). The access state machine now registers the
selected macro's 256-bit slice word on the capture edge in ``port_word`` and
takes the word select, the read-modify-write merge and the write enable from
that register in a new state, ``ACCESS_MERGE``, one core cycle later. A write
keeps its macro held through the extra cycle, and a read lets it go on the
capture edge as before. The interface gives no access length in core cycles,
and the APB side waits for the acknowledge toggle, so no port rule changed.

The locked testbench passed all 11 runs at 0.87 ns (``make bench``), and the
sign-off command's function checks under the 1.25 GHz configuration passed
the bench (15 of 15 items, with the clock at 0.80 ns) and coverage (3 of 3).
The flow ran at 8 threads and 800 ps as in run 33.

.. list-table::
   :header-rows: 1

   * - figure
     - run 33
     - this run
   * - synthesis, cells / registers
     - 78,206 / 18,353
     - 78,795 / 18,609
   * - tree and repair, WNS (ps)
     - +20.7
     - +19.6
   * - global route after repair, WNS / TNS (ps)
     - -48.9 / -169.8
     - +15.5 / 0
   * - routed and repaired on extracted wires, WNS / hold (ps)
     - not routed
     - +26.3 / +10.1

The 256 new registers take their clock through inferred gates, open only in
the capture state. The memory output class no longer shows among the worst
paths at the global route. After the tree the worst class is again a clock
gate enable (+19.6 ps, a read pointer gate of bank 3).

The recovery, ECO and finishing stages of this build ran with an unfinished
edit of the ECO script in the working tree, so their figures are not
reported; the next runs repeat those stages from a clean copy.
