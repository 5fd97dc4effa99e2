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
   * - `13 placement buffers <13-placement-buffers.rst>`_
     - 1.0 flow with the placer's repair estimated
     - GDS
     - +39.3 (flow)
     - 0
     - +7.8 (flow)
     - 0
     - 0
     - 21,040 cells added
   * - `14 hold at the client ports <14-port-hold.rst>`_
     - trial builds of the 1.1 flow
     - GDS
     - +44.8 (flow, hold on extracted wires only)
     - 0
     - 0.0 (flow, constraints read before the parasitics)
     - 0
     - 0
     - 16,025 cells added
   * - `15 scan chains along the clock tree <15-scan-restitch.rst>`_
     - 1.0 flow with the chains restitched
     - GDS; sign-off slack
     - +37.0 (sign-off)
     - 0
     - +9.4 (sign-off)
     - 0
     - 0
     - 21,652 cells added
   * - `16 hold at the SRAM inputs <16-memory-hold.rst>`_
     - trial builds, memory clock lead 8 and 15 ps
     - GDS
     - +20.0 (flow, lead 8)
     - 0
     - +8.9 (flow, lead 8)
     - 0
     - 0
     - 16,372 cells added
   * - `17 tie cells at the macro pins <17-tie-cells.rst>`_
     - placement of run 13's flow
     - placement
     - 
     - 
     - 
     - 0
     - 
     - 24 tie cells
   * - `18 threshold voltage recovery <18-vt-recovery.rst>`_
     - 1.0 layout with the recovery; run 19 layout
     - sign-off slack and electrical (1.0 layout)
     - +21.9 (sign-off)
     - 0
     - +8.0 (sign-off)
     - 0
     - 0
     - 3,718 LVT cells
   * - `19 whole sign-off on the 1.1 layout <19-signoff-1.1.rst>`_
     - layout of b313c30, ``make signoff SIGNOFF_FLAGS=--record``
     - sign-off: SIGNOFF PASS
     - +27.4
     - 0
     - +4.2
     - 0
     - 0
     - 58.3%, 99,508 placed cells
   * - `20 release build of 1.1 <20-release-build.rst>`_
     - fresh clone of 78d48ba, ``make signoff``
     - sign-off: SIGNOFF PASS
     - +27.4
     - 0
     - +4.2
     - 0
     - 0
     - 58.3%, 99,508 placed cells
   * - `21 release run of 1.1 <21-release.rst>`_
     - build of run 20, ``--release``
     - release: SIGNOFF PASS
     - +27.4
     - 0
     - +4.2
     - 0
     - 0
     - 58.3%
   * - `22 further DRC draws <22-drc-draws.rst>`_
     - build of run 20, ``--only drc --seed`` 1 to 4
     - drc: PASS in each draw
     - 
     - 
     - 
     - 
     - 
     - 
   * - `23 register and tree power <23-register-power.rst>`_
     - run 21's build and its power check
     - report
     - 
     - 
     - 
     - 
     - 
     - 75.4 mW standard cells and tree
   * - `24 inferred clock gates <24-inferred-gates.rst>`_
     - commit d30fe2a, RTL and synthesis
     - synthesis
     - +1 (estimate)
     - 
     - 
     - 
     - 
     - 38,148 um2, 75,679 cells
   * - `25 test enables of the gates <25-gate-test-enables.rst>`_
     - same netlist
     - scan shift on the final netlist
     - 
     - 
     - 
     - 
     - 
     - 
   * - `26 gated clock tree <26-gated-tree.rst>`_
     - same netlist, commit 168a65e
     - clock tree, then finish
     - +18.6 (tree), +23.8 (finish)
     - 0
     - +3.6 (finish)
     - 0
     - 0
     - 
   * - `27 power with inferred gates <27-gated-power.rst>`_
     - layout of commit e2266d3, ``--only power,ir,slack,clocks,electrical``
     - sign-off, five checks
     - +20.2
     - 0
     - +0.7
     - 
     - 
     - 70.8 mW standard cells and tree; 88,712 placed cells
   * - `28 sign-off of the 1.2 candidate <28-signoff-1.2.rst>`_
     - layout of commit e2266d3, ``make signoff SIGNOFF_FLAGS=--record``
     - sign-off: SIGNOFF PASS
     - +20.2
     - 0
     - +0.7
     - 0
     - 0
     - 57.4%, 88,712 placed cells
   * - `29 release build of 1.2 <29-release-build-1.2.rst>`_
     - fresh clone of d449250, ``make signoff``
     - sign-off: SIGNOFF PASS
     - +20.2
     - 0
     - +0.7
     - 0
     - 0
     - 57.4%, 88,712 placed cells
   * - `30 release run of 1.2 <30-release-1.2.rst>`_
     - build of run 29, ``--release``
     - release: SIGNOFF PASS
     - +20.2
     - 0
     - +0.7
     - 0
     - 0
     - 57.4%
   * - `31 further DRC draws on 1.2 <31-drc-draws-1.2.rst>`_
     - build of run 29, ``--only drc --seed`` 1 to 4
     - drc: PASS in each draw
     - 
     - 
     - 
     - 
     - 
     - 
   * - `32 releases 1.0 and 1.1 rebuilt <32-earlier-releases.rst>`_
     - fresh clones of 931d711 and 78d48ba, ``make gds views``
     - views equal to the released ones
     - 
     - 
     - 
     - 
     - 
     - 
   * - `33 release 1.2 at 800 ps <33-trial-800.rst>`_
     - d449250 RTL, flow at 800 ps
     - global route (stopped)
     - -48.9
     - -169.8
     - 
     - 
     - 
     - 78,206 cells synthesized
   * - `34 map read-back register <34-map-read-register.rst>`_
     - map access state machine
     - routing
     - +26.3
     - 0
     - +10.1
     - 
     - 
     - 78,795 cells synthesized
   * - `35 output register and slice data on enable multiplexers <35-enable-multiplexers.rst>`_
     - output register and synthesis gating
     - finished; sign-off slack check
     - +26.5 (sign-off, 800 ps)
     - 0
     - +4.8 (sign-off)
     - 
     - 
     - 94,428 placed cells
   * - `36 hold as the sign-off reads it <36-hold-extraction.rst>`_
     - ECO and finishing stages
     - finished
     - +12.5 (flow, 800 ps)
     - 0
     - +7.1 (flow)
     - 
     - 
     - 
   * - `37 whole sign-off of both grades <37-signoff-2.0.rst>`_
     - ECO stage's setup guard; ``signoff run --record`` under both configurations
     - SIGNOFF PASS at 870 and 800 ps
     - +25.9 (800 ps), +95.9 (870 ps)
     - 0
     - +8.2
     - 
     - 0
     - 58.2%, 94,889 placed cells
   * - `38 late memory clock moved <38-memory-clock.rst>`_
     - ECO stage's step for memory clocks later than every register
     - finished at 800 ps; own clock check passes at SS, TT and FF
     - +25.2 (flow, 800 ps)
     - 0
     - +6.4 (flow)
     - 
     - 0
     - 94,890 placed cells
   * - `39 release build of cb11f0d, stopped <39-release-build-stopped.rst>`_
     - fresh clone of cb11f0d, ``make signoff SIGNOFF_FLAGS=--record``
     - flow byte-identical to run 38's; stopped in the sign-off
     - 
     - 
     - 
     - 
     - 
     - 
   * - `40 releases 1.0 to 1.2 rebuilt <40-earlier-releases-2.0.rst>`_
     - fresh clones of 931d711, 78d48ba and d449250, ``make gds views``
     - every hand-off view but the GDS equals its release's checksum
     - 
     - 
     - 
     - 
     - 
     - 
   * - `41 hand-off parasitics <41-view-parasitics.rst>`_
     - views take the finishing stage's SPEF; view check looks up input ports
     - views of run 38's layout; view check passes for both grades
     - 
     - 
     - 
     - 
     - 
     - 
   * - `42 release build of 2.0 <42-release-build-2.0.rst>`_
     - fresh clone of 14d0905, ``make signoff SIGNOFF_FLAGS=--record``
     - SIGNOFF PASS at 800 ps; 870 ps run again alone
     - +24.9 (800 ps)
     - 0
     - +6.5
     - 
     - 0
     - 58.2%, 94,890 placed cells
   * - `43 DRC draws on the 2.0 release build <43-drc-draws-2.0.rst>`_
     - ``signoff run --only drc --seed N``, seeds 1 to 4
     - drc passes in every draw
     - 
     - 
     - 
     - 
     - 
     - 
   * - `44 release run of 2.0 at 1.25 GHz <44-release-2.0-1g25.rst>`_
     - ``signoff run signoff/fgm_packer_1g25.toml --release`` on run 42's build
     - SIGNOFF PASS, 31 checks, both release faults caught
     - +24.9 (800 ps)
     - 0
     - +6.5
     - 
     - 0
     - 
   * - `45 justification mend, first layout <45-justification-mend.rst>`_
     - commit 6c5fe47, empty build folder; the sweep of the map rules
     - finish; sign-off stopped at 23 min
     - +22.8 (800 ps)
     - 0
     - +3.5
     - 
     - 0
     - 83,450 cells synthesized
   * - `46 layout and sign-off of the mended RTL <46-justification-layout.rst>`_
     - commit 4a37cff; sign-off at ed05715
     - SIGNOFF PASS under both configurations, 29 checks each; own checks 9 of 9
     - +24.9 (800 ps), +94.9 (870 ps)
     - 0
     - +8.0
     - 
     - 0
     - 98,973 placed cells, 58.8%
   * - `47 timing allowance at the rule ends, and the switch rule <47-allowance-and-switch.rst>`_
     - reference model at commit 798fcac
     - model sweep; no layout
     - 
     - 
     - 
     - 
     - 
     - 
   * - `48 balance estimate from the time since the client's latest word <48-balance-estimate.rst>`_
     - commits fbb67f6 to 2652d90, reverted at 29fd851
     - global route; stopped there
     - -55.6 (800 ps, global route)
     - 
     - 
     - 15% of the die over detailed routing's tracks
     - 
     - 111,558 cells synthesized, 67.0%
   * - `49 balance estimate per data slot <49-estimate-per-slot.rst>`_
     - commit 4b9fb24; sign-off at 172db9d
     - SIGNOFF PASS under both configurations, 29 checks each; own checks 9 of 9
     - +25.0 (800 ps), +95.0 (870 ps)
     - 0
     - +7.2
     - 12% of the die over detailed routing's tracks at global route, closed
     - 0
     - 119,121 placed cells, 62.6%
