30 Release run of 1.2
=====================

``signoff run signoff/fgm_packer.toml --release -j 4 --out
build/signoff/fgm_packer.release`` ran on the build of run 29 (fresh clone of
commit d449250, ``runs/signoff.csv`` as run 28 recorded it). It started once
run 29's views were built, 20 minutes into run 29's sign-off command, and ran
beside it and beside the DRC draws of run 31 and the 1.0 rebuild of run 32.
It took 8,257 s (2 h 18 min) at four cores. The tool versions are those of
run 29: signoff 1.6d, KLayout 0.30.8, and the synthesis, layout, simulation
and equivalence tools listed in ``tools/README.rst``.

The release bars allow no open item, and the pending list is empty. The two
faults marked for the release were planted in copies of the project: the Vt
check exited with 1 and printed ``1 x INVx1_ASAP7_75t_SL`` on the
synthesized netlist with a planted SLVT inverter, and the floorplan check
exited with 1 and printed ``pin client_data[0] is on the east edge, expected
west`` on the placed DEF with that pin moved. The copies lack 96 built files
of over 1 MB, as the command noted; both faults were caught all the same.
The record check compared 16 figures with run 28's and found all equal. The
lock check found none of the 3 locked files missing or changed.

Every check's line::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      8 of 8 items passed, 8 s
    PASS  size         2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  structure    7 of 7 items passed, 106 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    9 of 9 items passed, 475 s
    PASS  equiv        6 of 6 items passed, 1164 s
    PASS  grid         7 of 7 items passed, 1286 s
    PASS  lvs          7 of 7 items passed, 2086 s
    PASS  bench        15 of 15 items passed, 2298 s
    PASS  placement    4 of 4 items passed, 2417 s
    PASS  coverage     3 of 3 items passed, 2574 s
    PASS  electrical   13 of 13 items passed, 3161 s
    PASS  parasitics   3 of 3 items passed, 3172 s
    PASS  slack        36 of 36 items passed, 3179 s
    PASS  corners      11 of 11 items passed, 3179 s
    PASS  rtl          7 of 7 items passed, 3224 s
    PASS  macros       11 of 11 items passed, 4093 s
    PASS  power        4 of 4 items passed, 5006 s
    PASS  exceptions   3 of 3 items passed, 5914 s
    PASS  clocks       16 of 16 items passed, 5914 s
    PASS  constrained  19 of 19 items passed, 5915 s
    PASS  sdc          23 of 23 items passed, 5916 s
    PASS  ir           2 of 2 items passed, 6142 s
    PASS  gatesim      22 of 22 items passed, 6467 s
    PASS  routing      6 of 6 items passed, 6997 s
    PASS  drc          3 of 3 items passed, 8039 s
    PASS  mutants      2 of 2 items passed, 8236 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 10 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fgm_packer: 31 passed; not applicable: frozen, antenna, levels

The figures equal runs 28 and 29: setup +20.2 ps at SS, hold +0.7 ps at FF,
power 296.8 mW, 75,655 synthesized standard cells, cell area 14,557 um2,
signal wire 1.5227e+06 um as the figures line prints it, 84,125 timed
endpoints. The goals check read 1,000 line words per 1,000 cycles (at least
1,000) and a die of 73,828 um2 (at most 73,830). The default DRC draw gave
the same 151,402 markers in the rules that are not judged as runs 28 and 29;
run 31 has the further draws. The mutants check left the same four
survivors as run 28 (design review C3, C4, C6 and C7).

Not run here: the project's own checks, which run 29 ran on the same build,
and the scan and clock tree checks' planted faults, which only
``make own-checks-planted`` plants.
