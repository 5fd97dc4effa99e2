39 Release build of commit cb11f0d, stopped
===========================================

``make signoff SIGNOFF_FLAGS=--record`` was started at 15:46 on a fresh clone
of commit cb11f0d (run 38's flow) with an empty build folder and an empty home
folder, the flow at eight threads and the sign-off command at four cores
for each configuration. Its flow reproduced run 38's build: the synthesized
netlist, the placed, tree, routed, recovered, ECO and final databases, the
final DEF and the final netlist were byte-identical to run 38's, and the
final SPEF differed from run 38's only in its ``*DATE`` line.

The run was stopped at 16:18, after about 14 minutes in the sign-off command
(whose ``lvs`` check had passed, 7 of 7 items), when the views were found to
hand on the router's extraction (run 41). A build of a commit whose views
change can no longer be the release build, so no figure of this run is
used elsewhere, and ``runs/signoff.csv`` was not written. DRC draws that
had started on its build were stopped too.
