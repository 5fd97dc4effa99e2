05 Decision looked up one cycle early
=====================================

The bank now registers the stuff flag and the need with the bank field. On
the edge where the next decisions replace the current ones (word 255 in the
pointer stage), it reads the next decisions. The bench passed all ten runs on
this RTL (commit 2290ffd).

.. list-table::
   :header-rows: 1

   * - figure
     - run 04
     - run 05
   * - cells after synthesis
     - 86,254
     - 86,254
   * - setup WNS at placement
     - -51.3 ps
     - +17.9 ps
   * - setup TNS at placement
     - -85.4 ps
     - 0
   * - utilization after repair
     - 57.3%
     - 57.3%
   * - global route overflow
     - 0
     - 0

The worst paths now start in the map register and end at the bank field
register (+17.9 ps) and run through the justification lookup (+21.2 ps).
Placement timing does not yet include the clock tree; run 06 carries a
comparable placement through routing.
