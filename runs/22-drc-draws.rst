22 Further DRC draws on the 1.1 release build
=============================================

The sign-off command's DRC deck runs on 150 of the die's 750 windows, drawn
by a seed. Run 20's default draw passed, with the same
marker count as run 19's. Four further draws ran on the GDS of run 20's build (fresh
clone of commit 78d48ba), each with its own output folder::

    signoff run signoff/fgm_packer.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

Seeds 1 and 2 ran side by side beside run 20's sign-off command, and seeds 3
and 4 side by side after them. Each is a partial run, not a sign-off, and
each ended with ``SIGNOFF PARTIAL fgm_packer (not signed off): 1 passed``
and exit 0. The sign-off command was signoff 1.6d.

.. list-table::
   :header-rows: 1

   * - draw
     - drc
     - violations judged
     - markers in rules that stock blocks break too (not judged)
     - time
   * - default (run 20)
     - PASS, 3 of 3 items
     - 0
     - 141,983
     - within the whole run
   * - seed 1
     - PASS, 3 of 3 items
     - 0
     - 143,718
     - 1,744 s
   * - seed 2
     - PASS, 3 of 3 items
     - 0
     - 143,407
     - 1,826 s
   * - seed 3
     - PASS, 3 of 3 items
     - 0
     - 144,011
     - 1,782 s
   * - seed 4
     - PASS, 3 of 3 items
     - 0
     - 145,511
     - 1,790 s

Each draw's three items read the same: ``0 wires, vias or pins of the
database are missing from the GDS``, ``0 cells differ between the GDS and
the database`` and ``ran 258 rules``, with the markers in the draw's
``drc/violations.txt``. The SRAMs are black boxes taken as their LEF pins
in every draw.

What this does not show: the command names no window in its output, so
how far the five draws overlap, and how many of the 750 windows they cover
together, is not known here: the five draws ran the deck on 750 windows in
all, which may repeat, so between 150 and 750 distinct windows of the die
have been checked. The markers of the 15 rules that the command does not
judge were not read here.
