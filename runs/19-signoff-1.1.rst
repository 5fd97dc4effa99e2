19 Whole sign-off on the 1.1 layout
===================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clone of commit b313c30 on a
copy of the build that made the committed views (flow at eight threads,
stages up to date, so make went straight to the sign-off command), at four
cores (``-j 4``), then the project's own checks. The make call took 5,441 s
(1 h 31 min) on this machine, shared with two CI runs for about 67 minutes of it. The
sign-off command was signoff 1.6d. This is the record run of release 1.1,
not its release run, which must start from a clean checkout.

Verdict and every check's line::

    PASS  lock         3 of 3 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      8 of 8 items passed, 5 s
    PASS  size         2 of 2 items passed, 55 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  structure    7 of 7 items passed, 83 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 276 s
    PASS  placement    4 of 4 items passed, 304 s
    PASS  bench        15 of 15 items passed, 338 s
    PASS  lvs          7 of 7 items passed, 612 s
    PASS  coverage     3 of 3 items passed, 628 s
    PASS  rtl          7 of 7 items passed, 1032 s
    PASS  grid         7 of 7 items passed, 1062 s
    PASS  crossings    9 of 9 items passed, 1239 s
    PASS  electrical   13 of 13 items passed, 2407 s
    PASS  parasitics   3 of 3 items passed, 2408 s
    PASS  slack        36 of 36 items passed, 2411 s
    PASS  corners      11 of 11 items passed, 2411 s
    PASS  gatesim      22 of 22 items passed, 3528 s
    PASS  macros       11 of 11 items passed, 3849 s
    PASS  exceptions   3 of 3 items passed, 3864 s
    PASS  constrained  19 of 19 items passed, 3865 s
    PASS  clocks       16 of 16 items passed, 3865 s
    PASS  sdc          23 of 23 items passed, 3866 s
    PASS  power        4 of 4 items passed, 4169 s
    PASS  ir           2 of 2 items passed, 4587 s
    PASS  routing      6 of 6 items passed, 4722 s
    PASS  drc          3 of 3 items passed, 5182 s
    PASS  mutants      2 of 2 items passed, 5353 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       2 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fgm_packer: 29 passed; not applicable: frozen, antenna, levels, faults, record
    PASS: utilization
    PASS: RVT and LVT cells only
    PASS: every cell classified, RVT and LVT only
    PASS: clock tree clk at ss
    PASS: clock tree clk at ff
    PASS: views agree
    PASS: 99,508 standard cells, 14,874 added, every one classified

The notes that matter for the hand-off: the equivalence check rested 4 of
60,082 compare points (``u_ingress.drop_words``) on 20,000 random cycles
rather than a proof; the DRC deck ran on 150 of the die's 750 windows, and
141,983 markers in 15 rules that stock blocks also break were not judged;
power and IR drop rest on the SRAMs' typical-only views. The four surviving
mutants are those of 1.0 (design review C3, C4, C6 and C7).

The project's own checks passed, 8 of 8: all 17 scan chains shift; no
control output unknown after reset on the RTL and on the final netlist;
utilization 58.3%; 0 SLVT instances; 3,718 LVT cells (4.6% of the area);
clock insertion 337.4 ps and skew 45.2 ps at SS, 209.8 and 31.5 ps at FF
(``make check-clock-tree`` on the same layout after the run gave 255.3 and
34.6 ps at TT); the hand-off views agree with the layout; every added cell
classified (14,874).

.. list-table::
   :header-rows: 1

   * - figure
     - run 11 (1.0)
     - run 19
   * - setup at SS, func / shift
     - +21.8 / +520.2 ps
     - +27.4 / +493.9 ps
   * - setup at TT / FF, func
     - +155.0 / +207.3 ps
     - +138.7 / +206.6 ps
   * - hold at FF / TT / SS
     - +8.0 / +16.4 / +24.1 ps
     - +4.2 / +9.0 / +14.6 ps
   * - mean clock arrival / skew (sign-off)
     - 290.2 / 49.8 ps
     - 308.8 / 38.7 ps
   * - port-register skew (sign-off)
     - 24.8 ps
     - 22.8 ps
   * - power of the workload at TT
     - 302.0 mW
     - 301.0 mW
   * - of it macros / sequential / combinational / clock
     - 225.6 mW / not recorded
     - 225.6 / 33.5 / 27.5 / 14.3 mW
   * - static IR drop VDD / VSS
     - 1.09% / 1.11%
     - 1.09% / 1.11%
   * - placed standard cells, cell area
     - 108,455, 15,789.4 um2
     - 99,508, 15,173.9 um2
   * - signal wire
     - 1,543,880 um
     - 1,570,840 um
   * - mutants caught, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20

The hold margin at FF fell from 8.0 to 4.2 ps, because hold is now repaired
to 5 ps on the flow's own extraction and the ECO stage takes out the buffers
beyond it; the worst hold path is a client port. The wire grew by 1.7%, most
of it the longer scan connections of run 15. ``runs/signoff.csv`` holds the
figures of this run.
