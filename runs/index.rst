Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with the constraints' 26 ps setup uncertainty and 5% derates;
hold is at the fast corner. Placement figures use ideal clocks and the
placer's wire estimate. Figures that rest on the SRAMs' typical-only models
are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router DRC
     - area
   * - `01 first synthesis <01-first-synthesis.rst>`_
     - RTL before its first commit
     - synthesis
     - -3 (estimate)
     - 
     - 
     - 
     - 
     - 38,042 um2, 76,850 cells
   * - `02 first placement <02-first-placement.rst>`_
     - same netlist
     - placement
     - -166
     - -55,990
     - 
     - 0
     - 
     - 57.4%
   * - `03 pointer files <03-pointer-files.rst>`_
     - bench, commit e7ee82d
     - simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - `04 placement with enables <04-placement-enables.rst>`_
     - c28737d
     - placement
     - -51.3
     - -85.4
     - 
     - 0
     - 
     - 57.3%
   * - `05 decision looked up early <05-decision-early.rst>`_
     - 2290ffd
     - placement
     - +17.9
     - 0
     - 
     - 0
     - 
     - 57.3%, 86,254 cells
   * - `06 trial route <06-trial-route.rst>`_
     - placement of 04 with macros moved
     - GDS
     - +33.4
     - 0
     - +6.9
     - 0
     - 0
     - 
   * - `07 first whole sign-off <07-first-signoff.rst>`_
     - layout of a878195
     - sign-off
     - +45.4
     - 0
     - +1.4
     - 0
     - 0
     - 58.7%, 106,106 placed cells
   * - `08 electrical repair and freeze <08-electrical-and-freeze.rst>`_
     - 06845fe, frozen at 10306e4
     - GDS
     - +29.4 (flow), +35 (sign-off)
     - 0
     - +9.8 (flow), +8.6 (sign-off)
     - 0
     - 0
     - 59.1%
   * - `09 sign-off on the frozen layout <09-frozen-signoff.rst>`_
     - layout of 1edd298 at the frozen outline
     - sign-off
     - +35.1
     - 0
     - +8.6
     - 0
     - 0
     - 59.1%
   * - `10 power grid over the bank macros <10-power-grid.rst>`_
     - e875df4 (grid), rebuilt from the floorplan
     - GDS; IR drop judged on the run 09 placement
     - +17.7 (flow)
     - 0
     - +8.0 (flow)
     - 0
     - 0
     - 59.3%
   * - `11 sign-off on the closed layout <11-closed-signoff.rst>`_
     - fresh clone of 931d711, ``make signoff``
     - sign-off: SIGNOFF PASS
     - +21.8
     - 0
     - +8.0
     - 0
     - 0
     - 59.1%
   * - `12 release run <12-release.rst>`_
     - build of run 11, ``--release``
     - release: SIGNOFF PASS
     - +21.8
     - 0
     - +8.0
     - 0
     - 0
     - 59.1%
