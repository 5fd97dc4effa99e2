13 Placement buffers
====================

Release 1.0 added 24,185 cells to the 85,459 of synthesis, 11,044 of them
repair buffers and inverters (``rebuffer*``) of which 10,086 were already in
the placed DEF. This run traces them to their repair and tries the placement
without them. The 1.0 figures are from the run 11 layout, the others from a
build of the 1.0 flow with the placement change alone (one placement script
differs, everything else as at commit 931d711, eight threads).

Cause
-----

The placement log of run 11 shows where the buffers come from. The first
timing-driven iteration of global placement runs an electrical and timing
repair at an overflow of 0.3, and keeps it::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 807.732 um^2 (+5.92%)
    [INFO GPL-0100] Timing-driven iteration at 159, virtual: false.
    [INFO GPL-1013] Total timing-driven delta area: 860.23 (+6.30%)
    worst slack max -116.8

The repair after global placement then inserted only 167 buffers
(``load_slew*``), so the 10,562 ``rebuffer*`` cells of the placed DEF are the
placer's own. Traced back through each other to the net that they buffer,
they sit on 5,234 nets:

.. list-table::
   :header-rows: 1

   * - buffers on one net
     - nets
     - buffers
   * - 1
     - 3,249
     - 3,249
   * - 2 to 3
     - 1,718
     - 3,796
   * - 4 to 10
     - 213
     - 1,024
   * - 11 to 50
     - 51
     - 974
   * - over 50
     - 3
     - 1,519

The three largest are ``scan_en`` (883 buffers, 18,477 loads over 504 um),
``u_regs.datapath_reset`` (527, 5,737 loads over 485 um) and
``u_output.adv_map`` (109, 2,938 loads over 191 um). By the bounding box of
the buffered net, 1,065 buffers are on nets under 25 um, 1,366 on 25 to
50 um, 2,856 on 50 to 100 um, 3,173 on 100 to 200 um and 2,102 on nets of
200 um and more. By unit (``scripts/cell_units.py`` on the run 11 netlist),
the 11,044 repair buffers of the final layout are 3,232 in the map, 3,003 in
the banks, 1,906 in the Benes network, 1,509 in ingress, 815 in
justification, 313 in the APB and registers and 266 in the output stage.

To see which limit asks for buffers, the placement was run with the placer's
repair only estimated, and the electrical limits were read on the legal
placement before any repair (``reports/place/electrical_before_repair.rpt``):
3,844 nets over the slew limit and 43 over the capacitance limit. No fanout
limit is set, and no wire length limit applies at placement. The slew and
capacitance repair on that placement needs 4,133 buffers on 2,770 nets, so
about 6,400 of the 1.0 placement buffers were timing repair done at an
overflow of 0.3, for a spread that placement had not finished.

Fix
---

The timing-driven iterations keep their repair only below an overflow of 0
(``global_placement -keep_resize_below_overflow 0``), so they still weight
nets by slack but leave the netlist alone. The electrical repair then runs
once on the legal placement, and setup is repaired after the clock tree, as
before.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 11)
     - placement repair estimated
   * - placer's repair kept
     - 860.2 um2 (+6.30%)
     - 0
   * - buffers after placement (``rebuffer``, ``load_slew``, ``wire``)
     - 10,729
     - 4,133
   * - ``scan_en`` tree
     - 883 buffers
     - 522 buffers
   * - setup after placement (ideal clocks)
     - -116.8 ps
     - -546.1 ps
   * - setup after the clock tree
     - +7.7 ps
     - +11.5 ps
   * - setup repair after the tree: buffers inserted, removed
     - 958 kept to the end
     - 4,551, 908
   * - setup at the end of the flow
     - +17.7 ps
     - +39.3 ps
   * - cells added after synthesis
     - 24,185
     - 21,040

Setup after placement reads worse because the placement now carries no
timing buffers. The repair after the clock tree makes up for it with fewer
cells and ends with more slack.

Long nets
---------

The nets over 200 um are the test, reset and advance nets that reach every
bank and the network (``scan_en``, ``datapath_reset``, ``adv_*`` and their
synthesized fan-out trees). Their ends are far apart because their loads are
spread over the whole floorplan by function, so neither a macro move nor
placement guidance shortens them. One attempt took the 206 buffers of
synthesis's fan-out trees out at the floorplan, so that the repair could build
trees by place. It saved only 48 placement buffers, and the changed placement
gave a clock tree one level deeper whose skew after routing rose to 63.6 ps,
over the 60 ps limit, so it was dropped.
