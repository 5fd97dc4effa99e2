21 Release run of 1.1
=====================

``signoff run signoff/fgm_packer.toml --release -j 4 --out
build/signoff/fgm_packer.release`` ran on the build of run 20 (fresh clone of
commit 78d48ba, ``runs/signoff.csv`` as run 19 recorded it), right after
that run. It took 5,596 s (1 h 33 min) at four cores, beside a CI run for
its first 34 minutes. The tool versions are those of run 20: signoff 1.6d,
KLayout 0.30.8, and the synthesis, layout, simulation and equivalence tools
listed in ``tools/README.rst``.

The release bars allow no open item, and the pending list is empty. The two
faults marked for the release were planted in copies of the project: the Vt
check exited with 1 and printed ``1 x INVx1_ASAP7_75t_SL`` on the
synthesized netlist with a planted SLVT inverter, and the floorplan check
exited with 1 and printed ``pin client_data[0] is on the east edge, expected
west`` on the placed DEF with that pin moved. The copies lack 72 built files
of over 1 MB, as the command noted; both faults were caught all the same. The record
check compared 18 figures with run 19's and found all equal. The lock check
found none of the 3 locked files missing or changed.

Every check's line::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  design       14 of 14 items passed, 45 s
    PASS  size         2 of 2 items passed, 45 s
    PASS  structure    7 of 7 items passed, 83 s
    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 574 s
    PASS  crossings    9 of 9 items passed, 1062 s
    PASS  equiv        6 of 6 items passed, 1241 s
    PASS  placement    4 of 4 items passed, 1405 s
    PASS  bench        15 of 15 items passed, 1405 s
    PASS  coverage     3 of 3 items passed, 1503 s
    PASS  rtl          7 of 7 items passed, 1694 s
    PASS  grid         7 of 7 items passed, 1766 s
    PASS  power        4 of 4 items passed, 2929 s
    PASS  gatesim      22 of 22 items passed, 2943 s
    PASS  electrical   13 of 13 items passed, 3030 s
    PASS  parasitics   3 of 3 items passed, 3033 s
    PASS  slack        36 of 36 items passed, 3037 s
    PASS  corners      11 of 11 items passed, 3037 s
    PASS  macros       11 of 11 items passed, 3134 s
    PASS  exceptions   3 of 3 items passed, 4814 s
    PASS  clocks       16 of 16 items passed, 4814 s
    PASS  constrained  19 of 19 items passed, 4814 s
    PASS  sdc          23 of 23 items passed, 4815 s
    PASS  ir           2 of 2 items passed, 4953 s
    PASS  routing      6 of 6 items passed, 5264 s
    PASS  drc          3 of 3 items passed, 5400 s
    PASS  mutants      2 of 2 items passed, 5577 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 10 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fgm_packer: 31 passed; not applicable: frozen, antenna, levels

The figures equal runs 19 and 20: setup +27.4 ps at SS, hold +4.2 ps at FF,
power 301.0 mW, 85,459 synthesized standard cells, cell area 15,174 um2,
signal wire 1.5708e+06 um as the figures line prints it, 81,563 timed endpoints. The default DRC draw gave the
same 141,983 markers in the rules that are not judged as runs 19 and 20;
run 22 has the further draws.

Not run here: the project's own checks, which run 20 ran on the same build,
and the scan and clock tree checks' planted faults, which only
``make own-checks-planted`` plants.
