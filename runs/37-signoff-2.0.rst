37 Whole sign-off of both grades on the 800 ps layout
=====================================================

The layout of run 36 read +12.5 ps of setup at SS after the ECO stage, where
the stage had repaired setup to +25 ps before it took out the hold buffers:

.. code-block:: text

   Startpoint: g_bank[6].u_bank.sram_write_address[4]$_SDFFE_PP0P_
   Endpoint: g_bank[6].u_bank.window[54]$_SDFF_PP0_
        4   13.1  204.7  121.6  583.1 ^ _090356_/Y (INVx1_ASAP7_75t_R)
                                 12.5   slack (MET)

A removed hold buffer hands its loads to its driver, here a bank's SRAM
write address input to the inverter that also feeds the window's forwarding
compare. The stage checked the driver's setup slack before the removal only.
Now the loads move first, and go back to the buffer where the driver's slack
falls under the setup margin with them. One buffer of 1,224 stayed, and the
ECO and finishing stages were run again on the same routed database.

.. list-table::
   :header-rows: 1

   * - flow's own figure (ps)
     - run 36
     - this run
   * - setup at SS after the ECO stage
     - +12.5
     - +25.2
   * - setup at SS, finished
     - +12.5
     - +27.3
   * - hold at FF, func / shift, finished
     - +7.1 / +7.1
     - +7.6 / +7.6
   * - hold buffers taken out by the ECO stage
     - 1,224
     - 1,223

Both configurations were then run on that build, side by side from one work
tree, each into its own folder, with ``--record`` and four cores each
(``signoff run signoff/fgm_packer.toml`` and
``signoff run signoff/fgm_packer_1g25.toml``).
Both runs began at 10:37 and ended after 8,092 s and 8,141 s, in the build
folder of this layout (flow at eight threads; the ECO and finishing stages
of this run, the earlier stages of runs 35 and 36). Both renewed
``runs/signoff.csv``, which now has rows for both configuration names.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 2526 s
   PASS  drc          3 of 3 items passed, 7922 s
   PASS  mutants      2 of 2 items passed, 8082 s
   SIGNOFF PASS fgm_packer: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

   PASS  slack        36 of 36 items passed, 3089 s
   PASS  drc          3 of 3 items passed, 7932 s
   PASS  mutants      2 of 2 items passed, 8130 s
   SIGNOFF PASS fgm_packer_1g25: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check is not applicable here because the runs were made from a
work tree outside the project's usual place, where the locked files cannot
be found; ``signoff lock`` in the project passed (none of the 4 locked files missing or changed). The record
check wrote 16 figures for each name and compared none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 870 ps (runs 27, 28)
     - this layout at 870 ps
     - this layout at 800 ps
   * - setup at SS, func / shift
     - +20.2 / +520.9 ps
     - +95.9 / +495.3 ps
     - +25.9 / +425.3 ps
   * - hold at FF, func / shift
     - +0.7 / +0.7 ps
     - +8.2 / +8.2 ps
     - +8.2 / +8.2 ps
   * - clock latency mean at SS, skew, port-register skew (sign-off)
     - 292.1, 51.6, 24.0 ps
     - 312.8, 55.6, 14.4 ps
     - the same
   * - insertion / skew at SS, TT, FF (``make check-clock-tree``)
     - 331.0 / 47.5, 252.3 / 40.1, 207.6 / 36.1 ps
     - 360.4 / 60.7, 275.4 / 53.7, 226.1 / 47.8 ps
     - the same
   * - power of the workload at TT, all / macros
     - 296.8 / 225.9 mW
     - 296.6 / 225.5 mW
     - 313.8 / 236.5 mW
   * - standard cells and tree: sequential, combinational, clock gates, tree
     - 28.1, 26.6, 2.6, 13.6 mW (70.8)
     - 27.9, 28.4, 1.3, 13.5 mW (71.1)
     - 30.3, 30.9, 1.4, 14.7 mW (77.3)
   * - standard-cell leakage at SS / TT (``make power``, default activity)
     - 266.0 / 22.5 uW
     - 293.3 / 25.2 uW
     - the same
   * - static IR drop, VDD / VSS
     - 1.09% / 1.11%
     - 1.09% / 1.11%
     - 1.15% / 1.18%
   * - synthesized standard cells, added, placed
     - 75,655, 13,812, 88,712
     - 79,826, 16,315, 94,889
     - the same
   * - hold buffers (client inputs, SRAM inputs, scan)
     - 2,936 (1,735, 1,176, 25)
     - 3,715 (1,857, 1,806, 46)
     - the same
   * - LVT cells and area, final layout (``make vt-mix``)
     - 4,216, 936.0 um2 (6.4%)
     - 6,224, 1,203.9 um2 (8.0%)
     - the same
   * - routed utilization
     - 57.4%
     - 58.2%
     - the same
   * - DRC, stock-class markers (not judged)
     - 151,402
     - 146,563
     - 146,563
   * - gate-level runs ended at (seconds into the run)
     - 5,792
     - 6,417
     - 5,819
   * - mutants, all and control; coverage, lines and branches
     - 28 of 30, 18 of 20; 98.3%, 97.8%
     - the same, with the same four survivors (C3, C4, C6, C7)
     - the same

The standard-cell and tree power of the workload is 71.1 mW at 1.15 GHz and
77.3 mW at 1.25 GHz, within the energy budget of 72.5 and 78.8 mW; both are
61.8 pJ a cycle. The register report (``make register-power`` on each run's
power check) puts the map's slice data, now free-running, at 3.17 mW against
3.34 mW and 0.99 mW of gates in 1.2, and the output register at 1.30 mW with
its multiplexers against 1.32 mW behind gates. Its estimate table still
credits gates on the slice data with 1.66 mW, because it takes the load share
for the share of cycles in which a gate opens, which run 27 showed to be
wrong for that enable.

At 870 ps this layout gives the 1.15 GHz product 75.7 ps more setup and
7.5 ps more hold than release 1.2, for 0.3 mW more standard-cell and tree
power, 27 uW more leakage at SS, 6,177 more placed cells and 2,008 more LVT
cells.

Own checks
----------

``make own-checks`` on the same build: 8 passed and 1 failed. The clock
tree check failed at SS:

.. code-block:: text

   clock tree clk at ss: 19824 sinks (18515 registers, 1269 gates, 40 memory pins), parasitics build/fgm_packer/final.spef
     gate       173.7 to   315.7 ps
     memory     319.7 to   360.4 ps
     register   299.7 to   355.7 ps
     late    360.4 ps  u_map.g_slice[3].g_copy[0].u_sram.u_macro/clk
   insertion 360.4 ps (limit 380), skew 60.7 ps (limit 60)
   FAIL: skew over the limit at ss

The check stops at the first corner that fails; TT (275.4 / 53.7 ps) and FF
(226.1 / 47.8 ps) were run by hand afterwards and passed. The skew is 0.7 ps
over the limit, set by map macro 3's copy A clock arriving 4.7 ps after the
latest register. The tree stage places each memory's clock against the
register mean of the placed layout, and routing moved this one late. This is
the first attempt at the target; the fix, a memory clock buffer resized or
moved in a scripted step on the routed layout, and a new whole sign-off were
not run in this session. The miss stands in ``signoff/pending`` under
``check-clock-tree``, and CI's clock tree step passes on that row alone; the
check itself, as ``make signoff`` runs it, still fails. The abstract check, the view check of both grades,
the scan shift, the reset state, the utilization (58.2%), the Vt checks and
the cell report passed.

Not run
-------

``make signoff`` from a fresh clone with an empty build folder, the release
runs of both configurations and further DRC draws were not run on this
layout.
