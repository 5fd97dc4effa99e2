44 Release run of 2.0 at 1.25 GHz
=================================

``signoff run signoff/fgm_packer_1g25.toml --release -j 14 --out
build/signoff/release_fgm_packer_1g25`` ran on the build of run 42 (fresh
clone of commit 14d0905), from the same clone, moved to commit d02f268, whose
changes after 14d0905 are documents and ``runs/signoff.csv`` as run 42
recorded it. It ran alone on the machine from 19:20 and took 3,100 s. The
sign-off command was signoff 1.6d.

The release bars allow no open item, and the pending list is empty.
The two faults marked for the release were planted in copies of the
project: the Vt check exited with 1 and printed ``1 x INVx1_ASAP7_75t_SL``
with a planted SLVT inverter, and the floorplan check exited with 1 and
printed ``pin client_data[0] is on the east edge, expected west`` with that
pin moved. The copies lack 112 built files of over 1 MB, as the command
noted; both faults were caught all the same. The record check compared 16 figures with the rows of ``fgm_packer_1g25`` that
run 42 wrote and found all equal, for example setup +24.9 ps, hold +6.5 ps
and 313.81 mW. The lock check found none of the 4 locked files missing or
changed.

Every check's line::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 5 s
    PASS  size         2 of 2 items passed, 42 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  structure    7 of 7 items passed, 81 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        15 of 15 items passed, 125 s
    PASS  crossings    9 of 9 items passed, 235 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  mutants      2 of 2 items passed, 508 s
    PASS  grid         7 of 7 items passed, 690 s
    PASS  rtl          7 of 7 items passed, 715 s
    PASS  lvs          7 of 7 items passed, 966 s
    PASS  placement    4 of 4 items passed, 1034 s
    PASS  gatesim      22 of 22 items passed, 1195 s
    PASS  macros       11 of 11 items passed, 1240 s
    PASS  electrical   13 of 13 items passed, 1269 s
    PASS  parasitics   3 of 3 items passed, 1275 s
    PASS  slack        36 of 36 items passed, 1277 s
    PASS  corners      11 of 11 items passed, 1277 s
    PASS  drc          3 of 3 items passed, 1394 s
    PASS  power        4 of 4 items passed, 2572 s
    PASS  exceptions   3 of 3 items passed, 2805 s
    PASS  constrained  19 of 19 items passed, 2806 s
    PASS  clocks       16 of 16 items passed, 2806 s
    PASS  sdc          23 of 23 items passed, 2806 s
    PASS  ir           2 of 2 items passed, 2817 s
    PASS  routing      6 of 6 items passed, 3086 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 8 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fgm_packer_1g25: 31 passed; not applicable: frozen, antenna, levels

The release run of the 1.15 GHz configuration (``signoff/fgm_packer.toml
--release``) on the same build was not run in this record.
