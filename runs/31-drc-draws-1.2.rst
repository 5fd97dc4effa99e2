31 Further DRC draws on the 1.2 release build
=============================================

The sign-off command's DRC deck runs on 150 of the die's 750 windows, drawn
by a seed. Run 29's default draw passed, with the marker count of run 28's.
Four further draws ran on the GDS of run 29's build (fresh clone of commit
d449250), each with its own output folder::

    signoff run signoff/fgm_packer.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN

Seeds 1 and 2 ran side by side beside runs 29 and 30, and seeds 3 and 4 one
after the other beside them. Each is a partial run, not a sign-off, and each
ended with ``SIGNOFF PARTIAL fgm_packer (not signed off): 1 passed`` and
exit 0. The sign-off command was signoff 1.6d.

.. list-table::
   :header-rows: 1

   * - draw
     - drc
     - violations judged
     - markers in rules that stock blocks break too (not judged)
     - time
   * - default (runs 28, 29 and 30)
     - PASS, 3 of 3 items
     - 0
     - 151,402 in 14 rules
     - within the whole run
   * - seed 1
     - PASS, 3 of 3 items
     - 0
     - 152,283 in 15 rules
     - 2,855 s
   * - seed 2
     - PASS, 3 of 3 items
     - 0
     - 151,601 in 14 rules
     - 2,936 s
   * - seed 3
     - PASS, 3 of 3 items
     - 0
     - 152,035 in 15 rules
     - 2,280 s
   * - seed 4
     - PASS, 3 of 3 items
     - 0
     - 154,791 in 15 rules
     - 2,256 s

Each draw's three items read the same: ``0 wires, vias or pins of the
database are missing from the GDS``, ``0 cells differ between the GDS and
the database`` and ``ran 258 rules``, with the markers in the draw's
``drc/violations.txt``. The SRAMs are black boxes taken as their LEF pins
in every draw. The draws ran while the machine was shared, so their times
are not the deck's own.

What this does not show: the command names no window in its output, so how
far the five draws overlap is not known here. The five draws ran the deck on
750 windows in all, which may repeat, so between 150 and 750 distinct
windows of the die have been checked. The markers of the rules that the
command does not judge were not read here.
