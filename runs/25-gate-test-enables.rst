25 Test enables of the inferred gates
=====================================

Synthesis ties the test enable of every gate that it infers low. In shift
mode the 6,144 registers behind the 1,281 inferred gates would then get a
clock edge only when their functional enable happened to be high, and the
chains through them would not shift.

Fix
---

The floorplan stage joins the test enable (``SE``) of every clock gate that
is not on ``scan_en`` to ``scan_en``, as the RTL does for its own gates, and
removes a tie cell that is left without loads
(``reports/floorplan/gate_test_enables.rpt`` lists the gates). Placement
buffers the ``scan_en`` net as before, and the clock tree stage stitches the
chains again in the tree's order.

.. code-block:: text

   floorplan.log  clock gate test enables joined to scan_en: 1281
   place.log      scan_en tree: 541 buffers, 19758 SE pins, largest fanout 67
   cts.log        scan restitch: 18353 flops, changes of clock net 10652 -> 2162, scan input wire 33348 -> 56025 um, 2 scan buffers removed

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (run 19)
     - this layout
   * - ``SE`` pins on ``scan_en`` (flops and gates)
     - 18,477
     - 19,758
   * - ``scan_en`` tree buffers
     - 522
     - 541
   * - chains, longest
     - 17, 1,142 flops
     - 17, 1,142 flops
   * - links that change clock net, by location and along the tree
     - 6,961 and 954
     - 10,652 and 2,162
   * - hold buffers on scan paths
     - 12
     - 25

Each pointer-file entry now has a clock net of its own, so more links of a
chain cross from one clock net to another, and the scan input wire grows by
a fifth. ``make scan-shift`` shifted a pattern through every chain of the
final netlist with the kit's cell models (``SCAN PASS: 17 chains``, 0 wrong
bits in each chain).
