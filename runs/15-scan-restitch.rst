15 Scan chains along the clock tree
===================================

Release 1.0 put 2,619 hold buffers on scan paths (SI pins and the last flop
before a ``scan_out`` port). The chains are stitched by location after global
placement, before the clock tree exists, and in the run 11 layout 6,829 of the
18,336 links joined two flops on different clock leaf nets. Between leaves
that part high in the tree, the timer credits back only the common part of
the two clock paths, so a shift path from one flop's output to the next SI
pin meets hold only with buffers.

Fix
---

The clock tree script stitches the chains again once the tree is built and
the memories hang on it, before any timing repair
(``restitch_scan_chains`` in the scan script). It walks the ``clk`` and
``pclk`` trees from their ports, through buffers and clock gate outputs,
takes the leaves depth first with the nearest branch next, and chains each
leaf's flops nearest first. The sequence is cut into 16 chains on ``clk``
(three of 1,142 flops and thirteen of 1,141) and chain 16 on ``pclk`` (94
flops); the ports stay the same, no chain ends on a synchronizer's first
stage, and each chain keeps one clock, so no lockup latch is needed. The
chains are written to ``reports/cts/scan_chains.rpt``, which the shift
simulation and the chain trace read.

Ordering the leaves along a space-filling curve by location instead gave the
same number of leaf changes (986) but 501 scan hold buffers at the end of the
flow, because neighbours by place can still part high in the tree.

The figures compare the 1.0 flow with and without the restitching (same
placement, four threads):

.. list-table::
   :header-rows: 1

   * - figure
     - stitched by location (1.0)
     - stitched along the tree
   * - links that change clock net
     - 6,829 of 18,336
     - 986
   * - hold buffers on scan paths after the tree stage
     - 1,077
     - 12
   * - hold buffers on scan paths, final
     - 2,619
     - 31
   * - all hold buffers, final
     - 8,379
     - 6,202
   * - SI wire, pin to pin after the tree
     - 40.1 mm
     - 48.9 mm
   * - longest SI link
     - 83.8 um
     - 260.8 um
   * - detailed-route wire, all nets
     - 1,545.6 mm
     - 1,533.4 mm

The SI wire is 22% longer, mostly inside clock-gate branches whose leaves lie
100 to 260 um apart, but the whole routed wire fell with the buffers. The
shift simulation (``make scan-shift``: 17 chains, 18,353 flops, none off a
chain), its planted fault (crossed chains), the floorplan check and the
equivalence proof passed on that build. The sign-off command's slack check
passed on it (setup +37.0 ps, hold +9.4 ps; the worst hold path ran from
``scan_in[16]`` into the first stage of a synchronizer), and its crossings
check was not run there; it ran in run 19.
