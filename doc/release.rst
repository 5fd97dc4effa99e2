Release 1.0
===========

Release 1.0 of ``fgm_packer`` is the routed, signed-off block built from
commit 931d711. It contains the RTL frozen at c9b995e, the testbench, the
constraints for the ``func`` and ``shift`` modes, the layout flow from
synthesis to GDS with the power grid of commit e875df4 and the ECO stage,
the sign-off configuration and the hand-off views. Everything is rebuilt by
``make signoff`` from a clone of that commit and the installed tools.

Release runs
------------

Two runs were made on one build, from a fresh clone of 931d711 with an empty
build folder:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - 11
     - ``make signoff SIGNOFF_FLAGS=--record``: flow, whole sign-off, own
       checks
     - SIGNOFF PASS, 29 checks passed; own checks 7 of 7
   * - 12
     - ``signoff run signoff/fgm_packer.toml --release`` on the build of run
       11
     - SIGNOFF PASS, 31 checks passed, both planted faults caught

Every check's line, the wall times, the thread counts and the tool versions
are in the two run records.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release
     - run
   * - setup, SS, func / shift
     - >= 0
     - +21.8 ps / +520.2 ps
     - 11
   * - hold, FF
     - >= 0
     - +8.0 ps
     - 11
   * - clock insertion / skew at SS (own check)
     - 380 ps / 60 ps
     - 320.9 ps / 49.3 ps
     - 11
   * - port-register skew (sign-off)
     - the command's bar
     - 24.8 ps
     - 11
   * - static IR drop, VDD / VSS
     - 3%
     - 1.09% / 1.11%
     - 11
   * - power, workload at TT
     - 
     - 302.0 mW (estimate: typical-only SRAM views)
     - 11
   * - throughput
     - 1,000 words per 1,000 cycles
     - 1,000
     - 11
   * - SLVT instances
     - 0
     - 0
     - 11
   * - die
     - 73,830 um2, 1.2:1
     - 297.216 x 248.4 um (73,828 um2)
     - 11
   * - cells
     - about 85,000
     - 85,459 synthesized, 108,455 placed, 24 macros
     - 11
   * - mutants caught, all / control
     - the command's bar
     - 28 of 30 / 18 of 20
     - 11

Hand-off views
--------------

The small views are committed in ``views/`` and the sign-off's ``rebuilt``
check found them equal to the release build. The large ones are built by
``make gds views`` into ``build/fgm_packer``; sizes and SHA-256 of the
release build:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256
   * - layout
     - ``final.gds``
     - 235,245,370
     - ``499f5d86aa2efac958f663e4da2c77a95b3ac993ffb45c88b6fc550f9b699dab``
   * - netlist, scan included
     - ``views/fgm_packer.v``
     - 14,965,966
     - ``f0044938cf631278c98a2fd1299dc28c317155994a9f6be9ed748ba2138416e2``
   * - parasitics, SS
     - ``views/fgm_packer_ss.spef``
     - 245,397,395
     - ``57dcf9cbd34b118fbb07e5409997e89ba586b7b3eac2cfd0b747105c95e6f40c``
   * - parasitics, TT
     - ``views/fgm_packer_tt.spef``
     - 245,397,496
     - ``da149f342a319cc4c8c2861f53bc9188afde4a877d1debdc7790e375f01dea8c``
   * - parasitics, FF
     - ``views/fgm_packer_ff.spef``
     - 245,397,493
     - ``b7164eb8b76c15696524187024a3b017be96cf79c70ade1cddcfca474bd8f8ba``
   * - abstract
     - ``views/fgm_packer.lef``
     - 200,326
     - ``181da3712a2c45c065b684dd6cd8a7b4a689df67bda190bc8a3a7e616838370a``
   * - timing model, SS
     - ``views/fgm_packer_ss.lib``
     - 2,986,214
     - ``7069634b9b8afb6ebdb529b901899d71eed86f666431f42884bf4b845a3f5352``
   * - timing model, TT
     - ``views/fgm_packer_tt.lib``
     - 3,044,341
     - ``a4bc7bfa7fd8ee13b87986517c6691f445663b92a0a6178523ff7592403d98bb``
   * - timing model, FF
     - ``views/fgm_packer_ff.lib``
     - 3,051,913
     - ``97406773ea6d5e800fbba156417e54ee2f80ff3a0bea3c0e86453c72ee96c91b``
   * - constraints, func
     - ``views/fgm_packer_func.sdc``
     - 6,130
     - ``c2e1b0ab1e2b31ba6318f320277d21ee8fcd179c71e5a46ded44ecb2e9d75637``
   * - constraints, shift
     - ``views/fgm_packer_shift.sdc``
     - 5,683
     - ``878688d43753bd7bc9b66344e5540bec3002a0bbebd3551016a24d04bd516a32``

The *Integration notes* describe each view and how to read it.

Listed misses
-------------

The pending list is empty. The sign-off command's mutants check passes with
four survivors, which no test can catch because no port sees their effect
(design review, closure findings C3, C4, C6 and C7):

- the bank 2 SRAM's write clock inverted (write forwarding hides it),
- the valid bit of bank 14's field register stuck (a repeated word 0 field
  right after the datapath reset),
- the map's write data taken one idle cycle early (the same value),
- the block on map writes at a core reset removed (the reset lands first).

Known weak spots
----------------

- Setup margin is 21.8 ps at SS, on the enable of a bank's write clock gate,
  whose clock arrives about 114 ps before the launching flops'.
- Hold margin is 8.0 ps at FF; the flow repairs hold to 0 ps.
- SRAM timing, power and IR drop rest on typical-only views and are
  estimates; the IR analysis takes each macro's Liberty power plus the
  specified 6 mW or 3 mW.
- The DRC deck ran on 150 of 750 windows.
- The Liberty models cover the functional mode only, and the handed SDC
  needs the sign-off command's helper for ``at_mean_arrival``.
- No capture mode is constrained, and the test-mode bypass of the reset
  synchronizers is timed in no mode.
- 8,379 hold buffers, of which 2,326 at SRAM inputs, follow from the SRAMs'
  flat 50 ps hold time.

A later release
---------------

A later release would take SRAM views at every corner and redo power, IR drop
and timing on them; constrain a scan capture mode; add a timing model for the
``shift`` mode; replace the sign-off helper in the handed SDC by plain
reference pins; and add planted faults for the scan and clock tree checks to
the release run, which today plants only the Vt and pin-side faults.
