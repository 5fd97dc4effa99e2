46 Layout and sign-off of the mended RTL
========================================

Cause
-----

On run 45's layout the ECO stage took out 1,202 hold buffers, each with
4 ps of guard beyond its 7 ps margin by its own estimate, and ended at +5.0 ps
of hold at FF in both modes (+7.9 and +9.2 ps before). The routed and
extracted result fell further than the guard foresaw, and the finishing stage
read +3.5 ps on ``client_tag[10]``.

Fix
---

The guard goes to 8 ps (``hold_removal_guard`` in flow/settings.tcl,
commit 4a37cff). ``make gds views`` ran on that commit in a build folder that
held run 45's stages (the changed settings file redid every stage from the
floorplan), the flow at eight threads, 04:32 to 04:45. A first build with the
same setting and a different comment had given the same figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 45 (guard 4 ps)
     - run 46 (guard 8 ps)
   * - hold buffers taken out by the ECO stage
     - 1,202
     - 674
   * - ECO stage, hold at FF func / shift
     - +5.0 / +5.0 ps
     - +7.9 / +9.2 ps
   * - finishing stage, setup at SS / hold at FF
     - +22.8 / +3.5 ps
     - +24.1 / +7.9 ps

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=7`` in a worktree at
commit ed05715 (4a37cff with the committed views and documents), 04:47 to
06:10. Both configurations gave SIGNOFF PASS with 29 checks passed (frozen,
antenna, levels, faults and record not applicable), and the project's own
checks passed 9 of 9. The make call itself exited 2: with no failed sign-off
the target's last step listed no failure marks, and the shell took that for
an error; commit 672ff84 mends the target. ::

    SIGNOFF PASS fgm_packer: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS fgm_packer_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS  slack        36 of 36 items passed, 2238 s
    PASS  mutants      2 of 2 items passed, 3768 s
    PASS  drc          3 of 3 items passed, 3672 s
    insertion 333.8 ps (limit 380), skew 45.6 ps (limit 60)
    own checks: 9 passed, 0 failed

.. list-table:: Sign-off figures (the SS setup and FF hold in func, then shift)
   :header-rows: 1

   * - figure
     - 870 ps
     - 800 ps
   * - setup at SS
     - +94.9 / +564.2 ps
     - +24.9 / +494.2 ps
   * - hold at FF
     - +8.0 / +9.2 ps
     - +8.0 / +9.2 ps
   * - power on the workload at TT, all / macros
     - 298.0 / 225.7 mW
     - 315.3 / 236.8 mW
   * - standard cells and tree
     - 72.2 mW
     - 78.5 mW
   * - static IR drop
     - 1.11%
     - 1.18%
   * - clock latency, skew, port skew
     - 297.7, 47.7, 17.1 ps
     - the same layout
   * - DRC stock-class markers (not judged)
     - 142,126
     - the same GDS

Own clock check: insertion and skew 333.8 and 45.6 ps at SS, 253.0 and 39.4
at TT, 209.4 and 39.0 at FF. Cells: 83,426 synthesized, 16,756 added, 98,973
placed, of them 3,820 hold buffers (1,879 on client and APB inputs, 1,907 on
SRAM inputs, 31 on scan paths, 3 on register data); 7,037 LVT cells with
1,345.9 um2 (8.6% of the standard-cell area); utilization 58.8%. The scan
chains hold 1,190 or 1,191 flops each, with 1,200 allowed.

Against the targets of release 2.0 the layout misses one: 98,973 placed
standard cells against 96,000, 4,083 more than the 2.0 candidate, of which
3,600 came with synthesis (the trailing flags and their decode) and 104 are
hold buffers. Every other 2.0 target is met, with 0.3 mW to spare on either
power target.

Not run: the release runs (``--release``), the DRC seed draws, flat
chip-level timing.
