20 Release build of 1.1 from a clean checkout
=============================================

``make signoff`` ran on a fresh clone of commit 78d48ba with an empty build
folder: the technology set-up, synthesis and the layout flow to GDS and views
at eight threads (the Makefile's default), then the whole sign-off command
at four cores (``-j 4``), then the project's own checks. No ``--record``
was given, so the record check compared this run's figures with those that
run 19 wrote to ``runs/signoff.csv``. The make call took 6,427 s (1 h 47 min)
on this machine: about 13 minutes to the views, 5,536 s in the sign-off
command and the rest in the own checks. Two DRC draws of run 22 ran beside
the sign-off command for about 60 of those minutes. The sign-off command was
signoff 1.6d; the synthesis, layout, simulation and equivalence tools are
the versions listed in ``tools/README.rst``.

The build equals the one that made the committed views and run 19's layout.
The synthesized netlist, ``final.def``, ``final.odb``, ``final.v`` and every
view in ``build/fgm_packer/views`` (the netlist, the three SPEF files, the
LEF, the five Liberty models and the two SDC files) are byte-identical to
that build's, and the eight committed views equal the rebuilt ones (the
``rebuilt`` check also passed). ``final.gds`` differs from run 19's only in
the dates of its library and structure headers: KLayout's ``strmcmp`` found
no difference between the two layouts (exit 0, 23 s), and on a window cut of
the layout against the whole GDS it reported the missing layers and exited
with 1.

Verdict and every check's line::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 7 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  design       14 of 14 items passed, 75 s
    PASS  structure    7 of 7 items passed, 88 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    9 of 9 items passed, 331 s
    PASS  equiv        6 of 6 items passed, 336 s
    PASS  lvs          7 of 7 items passed, 669 s
    PASS  bench        15 of 15 items passed, 741 s
    PASS  coverage     3 of 3 items passed, 748 s
    PASS  placement    4 of 4 items passed, 1310 s
    PASS  rtl          7 of 7 items passed, 1656 s
    PASS  electrical   13 of 13 items passed, 1977 s
    PASS  parasitics   3 of 3 items passed, 1979 s
    PASS  slack        36 of 36 items passed, 1984 s
    PASS  corners      11 of 11 items passed, 1984 s
    PASS  grid         7 of 7 items passed, 2091 s
    PASS  gatesim      22 of 22 items passed, 3691 s
    PASS  macros       11 of 11 items passed, 3757 s
    PASS  exceptions   3 of 3 items passed, 3877 s
    PASS  constrained  19 of 19 items passed, 3877 s
    PASS  clocks       16 of 16 items passed, 3877 s
    PASS  sdc          23 of 23 items passed, 3879 s
    PASS  power        4 of 4 items passed, 4132 s
    PASS  routing      6 of 6 items passed, 4750 s
    PASS  ir           2 of 2 items passed, 4760 s
    PASS  drc          3 of 3 items passed, 5415 s
    PASS  mutants      2 of 2 items passed, 5536 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       2 faults are planted only at a release; no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fgm_packer: 30 passed; not applicable: frozen, antenna, levels, faults

The figures line of the run::

    figures: bench_workload_start_ns=1.129e+05 bench_workload_end_ns=1.1513e+05
    bench_line_words_per_kcycle=1000 synth_cells=85459 die_area_um2=73828
    core_area_um2=72655 cell_area_um2=15174 wire_length_um=1.5708e+06
    power_mw=301 period_ns=0.87 setup_slack_ns=0.027358 hold_slack_ns=0.004195
    timed_endpoints=81563 exceptions=18 excepted_endpoints=350
    max_delays_ns=0.87

They equal run 19's: setup +27.4 ps at SS, hold +4.2 ps at FF, power
301.0 mW, 85,459 synthesized standard cells. The notes are also run 19's:
the equivalence check rested 4 of 60,082 compare points
(``u_ingress.drop_words``) on 20,000 random cycles rather than a proof; the
DRC deck ran on 150 of the die's 750 windows, and 141,983 markers in 15
rules that stock blocks also break were not judged, the same count as in
run 19, which suggests that the default draw took the same windows; power, IR drop and the
SRAM paths rest on the SRAMs' typical-only views.

The project's own checks passed, 8 of 8 (``own checks: 8 passed, 0
failed``): all 17 scan chains shift (18,353 flops); no control output
unknown after reset on the RTL and on the final netlist; utilization 58.3%;
0 SLVT instances in the synthesized and final netlists, the DEF and the GDS
(3,718 LVT cells in the final netlist); clock insertion and skew 337.4 and
45.2 ps at SS, 255.3 and 34.6 ps at TT, 209.8 and 31.5 ps at FF over
18,259 registers, 124 clock gates and 40 memory clock pins; the hand-off
views agree with the layout; 99,508 standard cells, 14,874 added, every one
classified.
