12 Release run
==============

``signoff run signoff/fgm_packer.toml --release -j 4`` ran on the build of
run 11 (fresh clone of commit 931d711, runs/signoff.csv as run 11 recorded
it), right after that run. It took 5,966 s (1 h 39 min) at four cores. The
tool versions are those of run 11: signoff 1.6d, KLayout 0.30.8, and the
synthesis, layout, simulation and equivalence tools listed in
``tools/README.rst``.

The release bars allow no open item, and the two faults marked for the
release were planted in copies of the project: the Vt check exited with 1
and printed ``1 x INVx1_ASAP7_75t_SL`` on the synthesized netlist with a
planted SLVT inverter, and the floorplan check exited with 1 and printed
``pin client_data[0] is on the east edge, expected west`` on the placed DEF
with that pin moved. The record check compared 18 figures with run 11's and
found all within its bars.

Every check's line::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 4 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  structure    7 of 7 items passed, 96 s
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 251 s
    PASS  bench        15 of 15 items passed, 396 s
    PASS  lvs          7 of 7 items passed, 653 s
    PASS  coverage     3 of 3 items passed, 693 s
    PASS  rtl          7 of 7 items passed, 1839 s
    PASS  placement    4 of 4 items passed, 2047 s
    PASS  grid         7 of 7 items passed, 2222 s
    PASS  electrical   13 of 13 items passed, 2630 s
    PASS  parasitics   3 of 3 items passed, 2634 s
    PASS  slack        36 of 36 items passed, 2640 s
    PASS  corners      11 of 11 items passed, 2640 s
    PASS  crossings    9 of 9 items passed, 2751 s
    PASS  power        4 of 4 items passed, 3190 s
    PASS  gatesim      22 of 22 items passed, 3979 s
    PASS  macros       11 of 11 items passed, 4389 s
    PASS  exceptions   3 of 3 items passed, 4769 s
    PASS  clocks       16 of 16 items passed, 4770 s
    PASS  constrained  19 of 19 items passed, 4770 s
    PASS  sdc          23 of 23 items passed, 4771 s
    PASS  ir           2 of 2 items passed, 4935 s
    PASS  routing      6 of 6 items passed, 5393 s
    PASS  drc          3 of 3 items passed, 5789 s
    PASS  mutants      2 of 2 items passed, 5948 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 10 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fgm_packer: 31 passed; not applicable: frozen, antenna, levels

The figures equal run 11's: setup +21.8 ps at SS, hold +8.0 ps at FF, IR
drop 1.11% (worst rail), power 302.0 mW, port-register skew 24.8 ps, clock
skew 49.8 ps, mutants 28 of 30 and 18 of 20, 108,455 placed cells.

Not run here: the project's own checks, which run 11 ran on the same build,
and the scan and clock tree checks' planted faults, which only
``make own-checks-planted`` plants.
