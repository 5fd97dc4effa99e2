35 Output register and slice data on enable multiplexers
========================================================

Two groups of registers lost their clock gates in this run, one for timing and
one for power. Both had gates that stay open in every cycle of the workload.

Cause
-----

After the tree, the worst clock gate enable of run 34's predecessor build was
``line_ready`` into an output register gate (+17.2 ps on placement
estimates at 800 ps):

.. code-block:: text

   clock-gate enables: 17.2 ps
     from line_ready
     to   u_output.g_output[0].u_gate.u_icg/ENA
     launch 0.0, start 765.7, cells 54.4 (2), wires 24.8, setup 128.6, uncertainty 26.0, capture 216.7, crpr 0.0

The gate's clock pin sees the edge about 70 ps before its registers do, and
the tree builder had sized the gate to ICGx8DC, whose setup is 128.6 ps. The
output register must take the word on the edge of the transfer, so the enable
cannot be registered a cycle early. The output register now takes
``line_ready`` through enable multiplexers on its 514 flops (``line_data``,
``line_mf_start``, ``line_map_switch``), and synthesis is told not to turn
that enable back into gates. The skid register keeps its gate, whose enable
is registered.

The map's slice data loads on every advancing edge, so its 171 inferred gates
were open in 100% of the workload's cycles and added 0.99 mW (run 27). They
would pay only while the line stalls. Run 27's register report on the
workload gives about 1.3 to 1.4 uW at 1.15 GHz for a free-running register
that holds its value (``next_decision``, 512 bits, 0.67 mW; ``write_data``,
256 bits, 0.36 mW), so the 1,024 slice data registers without gates cost
about 1.4 mW in a stalled cycle, against 0.99 mW for their open gates in a
cycle that moves. With the closed gates still taking their own clock, the
gates break even only when the line stalls in more than about half of the
cycles (0.53 if a closed gate costs 0.4 of an open one, 0.74 if it costs as
much). The framer takes a word in about 70% of the cycles on average, and the
workload that sets the power target has no stalls, so the gates were left
out. This weighing is an estimate from run 27's figures; no run with line
stalls was measured.

Result
------

Both changes went in together (the slice data change alone was built up to
the detailed route and stopped there, because the output change followed).
The locked testbench passed all 11 runs, and under the 1.25 GHz
configuration the sign-off command's bench (15 of 15 items, 0.80 ns),
coverage and mutants checks passed, with the same four survivors as release
1.2 (design review C3, C4, C6 and C7). The later stages of this build ran with
release 1.2's ECO and finishing scripts.

.. list-table::
   :header-rows: 1

   * - figure
     - run 34
     - this run
   * - synthesis, cells
     - 78,795
     - 79,850
   * - inferred clock gates
     - 
     - 1,153
   * - tree and repair, WNS (ps)
     - +19.6
     - +23.9
   * - global route after repair, WNS (ps)
     - +15.5
     - -5.3 (one map macro address input)
   * - routed and repaired, WNS / hold (ps)
     - +26.3 / +10.1
     - +25.2 / +9.9
   * - finished, flow's own WNS / hold (ps)
     - 
     - +18.9 / +5.7
   * - sign-off slack check, 1.25 GHz configuration: setup SS / hold FF, func (ps)
     - 
     - +26.5 / +4.8
   * - placed standard cells, added after synthesis
     - 
     - 94,428, 15,854
   * - hold buffers (of them at client inputs, at SRAM inputs)
     - 
     - 3,251 (1,634, 1,583)

The sign-off's worst setup path is now ``line_ready`` into the output
register's multiplexers (+26.5 ps), and no clock gate enable is among the
worst. Its worst hold is ``client_data[89]`` at +4.8 ps, where the flow's own
timing read +8.3 ps on the same path; run 36 takes up that gap.
