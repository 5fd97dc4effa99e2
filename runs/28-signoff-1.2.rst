28 Whole sign-off of the release 1.2 candidate
==============================================

``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit e2266d3, the
build folder of the work tree (flow at eight threads, the sign-off command at
four cores, started 23:00 and ended with the own checks 2 h 20 min later),
beside a CI run. It renewed ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      22 of 22 items passed, 5792 s
   PASS  drc          3 of 3 items passed, 7940 s
   PASS  mutants      2 of 2 items passed, 8061 s
   SIGNOFF PASS fgm_packer: 29 passed; not applicable: frozen, antenna, levels, faults, record
   own checks: 8 passed, 0 failed

Frozen, antenna, levels and faults are not applicable as in 1.1; the record
check wrote 16 figures and compared none, since ``--record`` renews them.

Proof and simulation
--------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.1 (run 20)
     - this run
   * - bench, 11 runs on the RTL
     - pass, 741 s
     - pass, 515 s
   * - gate-level simulation, 88 runs on both netlists
     - pass, 3,691 s; the runs' own wall times add up to 3,028 s
     - pass, 5,792 s; 6,276 s
   * - equivalence of the final and the synthesized netlist (``equiv``)
     - pass, 335 s
     - pass, 330 s
   * - equivalence with the RTL (``rtl``)
     - pass, 1,656 s; 4 of 60,082 compare points on random cycles
     - pass, 1,877 s; the same 4 points (``u_ingress.drop_words``)
   * - coverage, lines and branches
     - 98.3%, 97.8%
     - 98.3%, 97.8% (266 of 272 branches)
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20

The bench and both equivalence checks take about as long as in 1.1. The
gate-level runs take twice as long, and every one finished within the sign-off
command's time limits. ``make equiv`` proved the final netlist in 33 s at four
threads. One mutant of the draw moved to the RTL change of run 24 (bit 25 of the write
data loaded under ``write_accept``, caught by the workload run), and the same
four mutants survive as in 1.1 (design review C3, C4, C6 and C7).

Layout checks
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - this run
   * - setup at SS, func / shift
     - +27.4 / +493.9 ps
     - +20.2 / +520.9 ps
   * - hold at FF
     - +4.2 ps
     - +0.7 ps
   * - clock latency mean at SS, skew by the sign-off
     - 308.8 ps, 38.7 ps
     - 292.1 ps, 51.6 ps
   * - port-register skew
     - 22.8 ps
     - 24.0 ps
   * - power of the workload at TT, standard cells and tree
     - 301.0 mW, 75.4 mW
     - 296.8 mW, 70.8 mW
   * - static IR drop, VDD / VSS
     - 1.09% / 1.11%
     - 1.09% / 1.11%
   * - router violations, open nets
     - 0, 0
     - 0, 0 of 92,569
   * - DRC markers of the stock classes, default draw of 150 windows
     - 141,983
     - 151,402
   * - routed utilization (own check)
     - 58.3%
     - 57.4%
   * - wire length
     - 1,570,840 um
     - 1,522,730 um

Setup and hold pass with little to spare. The worst setup path ends at the
enable of an ingress write gate, and the worst hold path runs from the client
port ``client_tag[47]`` to its input register.
