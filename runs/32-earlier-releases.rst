32 Releases 1.0 and 1.1 rebuilt from their commits
===================================================

Releases 1.0 (commit 931d711) and 1.1 (commit 78d48ba) must stay buildable
from their commits. Each was cloned afresh and built with ``make gds views``
into an empty build folder, with the flow at eight threads as released,
while the release 1.2 runs 29 to 31 shared the machine. The sign-off
command was not run on either build.

.. list-table::
   :header-rows: 1

   * - release
     - make time
     - synthesized netlist
     - hand-off views against the release notes' SHA-256
     - committed views against the rebuilt ones
     - ``final.gds``
   * - 1.0, commit 931d711
     - 412 s
     - SHA-256 ``6e9ed177…``
     - the netlist, three SPEF files, LEF, three Liberty models and two SDC
       files equal, 10 of 10
     - 6 of 6 equal
     - 235,245,370 bytes, the size in the release notes
   * - 1.1, commit 78d48ba
     - 959 s
     - SHA-256 ``6e9ed177…``
     - the netlist, three SPEF files, LEF, five Liberty models and two SDC
       files equal, 12 of 12
     - 8 of 8 equal
     - 236,456,696 bytes; no difference from run 20's GDS by ``strmcmp``

The two releases share their RTL and synthesis, so both synthesized
netlists are the same file. The GDS of every build carries the dates of the
run in its headers, so its checksum changes from build to build. Run 20's
build folder is still on the machine, and its ``final.gds`` has the SHA-256
in the release notes: KLayout's ``strmcmp`` found no difference between it
and the rebuilt 1.1 GDS (exit 0, 30 s). Run 11's GDS is no longer on the
machine, so only the size of the rebuilt 1.0 GDS was compared. The rebuilt
1.1 GDS against the release 1.2 GDS of run 29 gave ``strmcmp`` exit 1, with
the differing cells listed.
