40 Releases 1.0, 1.1 and 1.2 rebuilt from their commits
=========================================================

Releases 1.0 (commit 931d711), 1.1 (commit 78d48ba) and 1.2 (commit
d449250) must stay buildable from their commits. Each was cloned afresh,
checked out at its commit and built with ``make gds views`` into an empty
build folder, with the flow at eight threads as released and an environment
that held only ``HOME`` and ``PATH``. The builds ran one at a time, 1.2
first, while other layout and sign-off runs shared the machine (load average
4 to 6 on its 15 cores). The sign-off command was not run on any of them.

Every build ended with exit 0 and passed the flow's own Vt check on the GDS:

.. code-block:: text

   build/fgm_packer/final.gds: 923595 RVT, 24123 LVT, 0 SLVT, 0 SRAM, 1464503 other    (1.2)
   build/fgm_packer/final.gds: 916984 RVT, 22773 LVT, 0 SLVT, 0 SRAM, 1537411 other    (1.1)
   build/fgm_packer/final.gds: 816999 RVT, 112425 LVT, 0 SLVT, 0 SRAM, 1548848 other   (1.0)

Release 1.2
-----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make time
     - 1,068 s
   * - synthesized netlist
     - SHA-256 ``dd0d7bc5…``, equal to run 29's
   * - hand-off views against the release notes' SHA-256
     - the netlist, three SPEF files, LEF, five Liberty models and two SDC
       files equal, 12 of 12
   * - committed views against the rebuilt ones
     - 8 of 8 equal
   * - ``final.gds``
     - 230,197,510 bytes, the size in the release notes; no difference
       from run 29's GDS by ``strmcmp``

Run 29's build folder is still on the machine, and its ``final.gds`` has
the SHA-256 in the release notes. KLayout's ``strmcmp`` found no difference
between it and the rebuilt GDS (exit 0, 15 s). The two files differ in
1,344 bytes, and a byte comparison placed every one of them in the dates of
the library and structure headers. The routed DEF, the final netlist and
the routed database equal run 29's byte for byte.

Release 1.1
-----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make time
     - 608 s
   * - synthesized netlist
     - SHA-256 ``6e9ed177…``
   * - hand-off views against the release notes' SHA-256
     - the netlist, three SPEF files, LEF, five Liberty models and two SDC
       files equal, 12 of 12
   * - committed views against the rebuilt ones
     - 8 of 8 equal
   * - ``final.gds``
     - 236,456,696 bytes, the size in the release notes; with its dates
       set to run 20's, the SHA-256 in the release notes

Release 1.0
-----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make time
     - 288 s
   * - synthesized netlist
     - SHA-256 ``6e9ed177…``
   * - hand-off views against the release notes' SHA-256
     - the netlist, three SPEF files, LEF, three Liberty models and two SDC
       files equal, 10 of 10
   * - committed views against the rebuilt ones
     - 6 of 6 equal
   * - ``final.gds``
     - 235,245,370 bytes, the size in the release notes; with its dates
       set to run 11's, the SHA-256 in the release notes

GDS of releases 1.0 and 1.1
---------------------------

The build folders of runs 11 and 20, and those of run 32, are no longer on
the machine, so ``strmcmp`` could not be run against the released GDS of
1.0 or 1.1. The GDS merge writes one time, that of the write, into the
library header and every structure header. A short script therefore set every such date
of a rebuilt GDS to one time, second by second across the released make
call, and took the file's SHA-256 at each step. The rebuilt 1.1 GDS gave
the release notes' SHA-256 at 13:56:26, 12 minutes into run 20, and the
rebuilt 1.0 GDS gave it at 02:03:23, 4 minutes into run 11. Both rebuilt
files therefore equal the released ones except for their dates. The script
was first tried on the rebuilt 1.1 GDS against the SHA-256 that run 32 had
kept of its own 1.1 GDS, and matched at that build's time of write.

As in run 32, ``strmcmp`` of the rebuilt 1.1 GDS against run 29's 1.2 GDS
gave exit 1, with 32 ``ERROR`` lines that end in ``Layouts differ``.

Notes
-----

Releases 1.0 and 1.1 share their RTL and synthesis, so both synthesized
netlists are the same file, the one run 32 found. Release 1.2 infers clock
gates in synthesis and has a netlist of its own.

The make times are not comparable with one another or with run 32's (412 s
and 959 s), because the load from other runs changed during the three
builds. The 1.2 build reached the views in 1,068 s against 1,559 s in run
29, which also ran beside other runs.

Not run: the sign-off command on any of the three builds, and ``strmcmp``
of the 1.0 and 1.1 GDS against their released files, which are gone. The
routed DEF and database of 1.0 and 1.1 were not compared with their release
builds for the same reason.
