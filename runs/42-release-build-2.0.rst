42 Release build of 2.0 from a clean checkout
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
14d0905 with an empty build folder and an empty home folder: the technology
set-up, synthesis and the layout flow to GDS and views at eight threads,
then the whole sign-off command under both configurations side by side at
four cores each, then the project's own checks. The make call ran from 16:27
to 18:14 (6,411 s); the views were written at 16:46. The sign-off command
was signoff 1.6d, run from the clone, which stands where the locked files
can be found, so its lock check ran.

The build equals the one that run 38 and run 41 made in a work tree: the
synthesized netlist, every stage's database, ``final.def``, ``final.v`` and
every hand-off view (the netlist, the three SPEF files, the LEF, the ten
Liberty models and the four SDC files) are byte-identical to that build's,
and the committed views equal the rebuilt ones (the ``rebuilt`` check
passed). The ECO stage moved the same memory clock buffer as in run 38, and
the finishing stage read +25.2 ps of setup and +6.4 ps of hold, as there.

1.25 GHz configuration
----------------------

``signoff run signoff/fgm_packer_1g25.toml -j 4 --record`` gave SIGNOFF
PASS with 29 checks passed. Its longer checks, its verdict and its figures::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 5 s
    PASS  equiv        6 of 6 items passed, 377 s
    PASS  bench        15 of 15 items passed, 941 s
    PASS  rtl          7 of 7 items passed, 1810 s
    PASS  slack        36 of 36 items passed, 1973 s
    PASS  power        4 of 4 items passed, 3850 s
    PASS  clocks       16 of 16 items passed, 4033 s
    PASS  gatesim      22 of 22 items passed, 4128 s
    PASS  ir           2 of 2 items passed, 4305 s
    PASS  drc          3 of 3 items passed, 5063 s
    PASS  mutants      2 of 2 items passed, 5193 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fgm_packer_1g25: 29 passed; not applicable: frozen, antenna, levels, faults, record

    figures: bench_workload_start_ns=1.0926e+05 bench_workload_end_ns=1.1131e+05
    bench_line_words_per_kcycle=1000 synth_cells=79826 die_area_um2=73828
    core_area_um2=72655 cell_area_um2=15124 wire_length_um=1.5659e+06
    power_mw=313.81 period_ns=0.8 setup_slack_ns=0.024934 hold_slack_ns=0.006472
    timed_endpoints=84877 exceptions=18 excepted_endpoints=350 max_delays_ns=0.8

1.15 GHz configuration
----------------------

The sign-off of ``signoff/fgm_packer.toml`` in the make call passed its
first checks (lock, rebuilt, size, design, structure, crossings, equiv,
placement, lvs, coverage and rtl, the last at 808 s) and was then killed by
the kernel's out-of-memory killer (``Out of memory: Killed process 26393
(python3)``, 10.2 GB resident). A CI run on another clone ran beside both
sign-offs at that time, which the machine's memory does not hold. The make
call therefore ended with ``the sign-off command failed for: fgm_packer``
and exit 2, after the own checks had run.

The configuration's sign-off was then run again alone on the same build,
from the same clone, with ``--record`` and ten cores:

    signoff run signoff/fgm_packer.toml -j 10 --record --out build/signoff/fgm_packer

It ran from 18:21 for 3,513 s, with the machine otherwise taken only by the
last two DRC draws of run 43 for its first minutes, and gave SIGNOFF PASS
with 29 checks passed::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  rtl          7 of 7 items passed, 662 s
    PASS  slack        36 of 36 items passed, 1237 s
    PASS  gatesim      22 of 22 items passed, 1448 s
    PASS  drc          3 of 3 items passed, 1824 s
    PASS  mutants      2 of 2 items passed, 1916 s
    PASS  power        4 of 4 items passed, 2983 s
    PASS  clocks       16 of 16 items passed, 3054 s
    PASS  ir           2 of 2 items passed, 3222 s
    PASS  routing      6 of 6 items passed, 3504 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fgm_packer: 29 passed; not applicable: frozen, antenna, levels, faults, record

    figures: bench_workload_start_ns=1.1758e+05 bench_workload_end_ns=1.1981e+05
    bench_line_words_per_kcycle=1000 synth_cells=79826 die_area_um2=73828
    core_area_um2=72655 cell_area_um2=15124 wire_length_um=1.5659e+06
    power_mw=296.54 period_ns=0.87 setup_slack_ns=0.094934 hold_slack_ns=0.006472
    timed_endpoints=84877 exceptions=18 excepted_endpoints=350 max_delays_ns=0.87

Both configurations wrote their rows to ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 870 ps
     - 800 ps
   * - setup at SS, func / shift
     - +94.9 / +495.4 ps
     - +24.9 / +425.4 ps
   * - hold at FF, func / shift
     - +6.5 / +6.5 ps
     - +6.5 / +6.5 ps
   * - clock latency mean at SS, skew, port-register skew
     - 312.8, 55.5, 14.4 ps
     - 312.8, 55.5, 14.4 ps
   * - power of the workload at TT, all / macros / standard cells and tree
     - 296.5 / 225.5 / 71.1 mW
     - 313.8 / 236.5 / 77.3 mW
   * - standard cells and tree: sequential, combinational, clock gates,
       tree (``make register-power`` on each power check)
     - 27.9, 28.4, 1.3, 13.5 mW
     - 30.3, 30.9, 1.4, 14.7 mW
   * - static IR drop, VDD / VSS
     - 1.09% / 1.11%
     - 1.15% / 1.18%
   * - DRC, stock-class markers (not judged)
     - 146,505
     - 146,505
   * - gate-level simulation check
     - 1,448 s at ten cores, alone
     - 4,128 s at four cores, beside the other configuration

These equal the figures of run 38's sign-off timing and clock checks and,
for power and IR drop, run 37's within 0.1 mW, as the layouts differ by one
memory clock branch.

Own checks
----------

``make own-checks`` in the make call: 9 passed, 0 failed (``own checks: 9
passed, 0 failed``). All 17 scan chains shift; no control output unknown
after reset on the RTL and on the final netlist; utilization 58.2%; RVT and
LVT only in the netlists, the DEF and the GDS (6,224 LVT cells in the final
netlist); clock insertion and skew 355.8 and 56.0 ps at SS, 267.1 and
45.4 ps at TT, 223.2 and 44.9 ps at FF; the hand-off views of both grades
agree with the layout; 94,890 standard cells, 16,316 added, every one
classified (3,716 hold buffers, 1,809 of them at SRAM inputs); the die,
pins and pin layers equal release 1.2's.

Notes
-----

The equivalence checks rest 4 of 60,850 compare points
(``u_ingress.drop_words``) on 20,000 random cycles rather than a proof; the
DRC deck ran on 150 of the die's 750 windows, and 146,505 markers in rules
that stock blocks also break were not judged; power, IR drop and the SRAM
paths rest on the SRAMs' typical-only views. The mutants check caught 28 of
30 and 18 of 20 (93.3% and 90.0%), with the four survivors of design review
C3, C4, C6 and C7. The machine was shared with the CI run and the DRC draws
of run 43, so the check times are not the block's own.
