29 Release build of 1.2 from a clean checkout
=============================================

``make signoff`` ran on a fresh clone of commit d449250 with an empty build
folder: the technology set-up, synthesis and the layout flow to GDS and views
at eight threads (the Makefile's default), then the whole sign-off command
at four cores (``-j 4``), then the project's own checks. No ``--record``
was given, so the record check compared this run's figures with those that
run 28 wrote to ``runs/signoff.csv``. The make call took 9,955 s (2 h 46 min)
on this machine: 1,559 s to the views, 8,276 s in the sign-off command and
the rest in the own checks. The rebuild of release 1.1 (run 32) ran
beside the routing stage and the first minutes of the sign-off command. The
release run (run 30) started 20 minutes into the sign-off command and ran
beside it for the rest of it, as did the DRC draws of run 31, so the load
average of the machine's 15 cores reached about 17.
Commit d449250 differs from the layout of run 28 (commit e2266d3) only in
documents. The sign-off command was signoff 1.6d; the synthesis, layout,
simulation and equivalence tools are the versions listed in
``tools/README.rst``.

The build equals the one that made the committed views and run 28's layout.
The synthesized netlist, ``final.def``, ``final.odb``, ``final.v`` and every
view in ``build/fgm_packer/views`` (the netlist, the three SPEF files, the
LEF, the five Liberty models and the two SDC files) are byte-identical to
that build's, and the eight committed views equal the rebuilt ones (the
``rebuilt`` check also passed). ``final.gds`` differs from run 28's only in
the dates of its library and structure headers: KLayout's ``strmcmp`` found
no difference between the two layouts (exit 0, 27 s). Between this GDS and
the rebuilt release 1.1 GDS of run 32 it reported the differing cells and
exited with 1.

Verdict and every check's line::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 7 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  structure    7 of 7 items passed, 94 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    9 of 9 items passed, 306 s
    PASS  equiv        6 of 6 items passed, 416 s
    PASS  placement    4 of 4 items passed, 420 s
    PASS  lvs          7 of 7 items passed, 929 s
    PASS  bench        15 of 15 items passed, 1987 s
    PASS  rtl          7 of 7 items passed, 2608 s
    PASS  coverage     3 of 3 items passed, 2738 s
    PASS  grid         7 of 7 items passed, 2938 s
    PASS  electrical   13 of 13 items passed, 3371 s
    PASS  parasitics   3 of 3 items passed, 3380 s
    PASS  slack        36 of 36 items passed, 3388 s
    PASS  corners      11 of 11 items passed, 3388 s
    PASS  macros       11 of 11 items passed, 4299 s
    PASS  power        4 of 4 items passed, 5442 s
    PASS  exceptions   3 of 3 items passed, 6113 s
    PASS  clocks       16 of 16 items passed, 6114 s
    PASS  constrained  19 of 19 items passed, 6115 s
    PASS  sdc          23 of 23 items passed, 6116 s
    PASS  gatesim      22 of 22 items passed, 6165 s
    PASS  ir           2 of 2 items passed, 6509 s
    PASS  routing      6 of 6 items passed, 7220 s
    PASS  drc          3 of 3 items passed, 8071 s
    PASS  mutants      2 of 2 items passed, 8274 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       2 faults are planted only at a release; no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fgm_packer: 30 passed; not applicable: frozen, antenna, levels, faults

The figures line of the run::

    figures: bench_workload_start_ns=1.129e+05 bench_workload_end_ns=1.1513e+05
    bench_line_words_per_kcycle=1000 synth_cells=75655 die_area_um2=73828
    core_area_um2=72655 cell_area_um2=14557 wire_length_um=1.5227e+06
    power_mw=296.76 period_ns=0.87 setup_slack_ns=0.020164
    hold_slack_ns=0.000726 timed_endpoints=84125 exceptions=18
    excepted_endpoints=350 max_delays_ns=0.87

They equal run 28's: setup +20.2 ps at SS, hold +0.7 ps at FF, power
296.8 mW, 75,655 synthesized standard cells. The notes are also run 28's:
the equivalence check rested 4 of 60,082 compare points
(``u_ingress.drop_words``) on 20,000 random cycles rather than a proof; the
DRC deck ran on 150 of the die's 750 windows, and 151,402 markers in 14 rules
that stock blocks also break were not judged, the count of run 28's default
draw; power, IR drop and the SRAM paths rest on the SRAMs' typical-only
views. The mutants check caught 28 of 30 and 18 of 20, with the four
survivors of design review C3, C4, C6 and C7.

The bench check's line reads 1,987 s here against 515 s in run 28, and the
gate-level check's 6,165 s against 5,792 s. The machine was shared as
described above, so these times are not the block's own figures. Every
simulation finished within the command's time limits.

The project's own checks passed, 8 of 8 (``own checks: 8 passed, 0
failed``): all 17 scan chains shift (18,353 flops); no control output
unknown after reset on the RTL and on the final netlist; utilization 57.4%;
0 SLVT instances in the synthesized and final netlists, the DEF and the GDS
(4,216 LVT cells in the final netlist); clock insertion and skew 331.0 and
47.5 ps at SS, 252.3 and 40.1 ps at TT, 207.6 and 36.1 ps at FF; the
hand-off views agree with the layout; 88,712 standard cells, 13,812 added,
every one classified.
