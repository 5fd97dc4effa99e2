43 Further DRC draws on the 2.0 release build
=============================================

The sign-off command's DRC deck runs on 150 of the die's 750 windows, drawn
by a seed. Run 42's default draw passed under the 1.25 GHz configuration.
Four further draws ran on the GDS of run 42's build (fresh clone of commit
14d0905), each with its own output folder::

    signoff run signoff/fgm_packer.toml --only drc --seed N -j 2 --out build/signoff/drc_seedN

Seeds 1 and 2 ran side by side beside run 42's sign-off, and then seeds 3
and 4. Each is a partial run, not a sign-off, and each ended with
``SIGNOFF PARTIAL fgm_packer (not signed off): 1 passed`` and exit 0. The
sign-off command was signoff 1.6d.

.. list-table::
   :header-rows: 1

   * - draw
     - drc
     - violations judged
     - markers in rules that stock blocks break too (not judged)
     - time
   * - default (run 42, 1.25 GHz configuration)
     - PASS, 3 of 3 items
     - 0
     - 146,505 in 15 rules
     - 5,063 s into the whole run
   * - seed 1
     - PASS, 3 of 3 items
     - 0
     - 146,989 in 15 rules
     - 2,296 s
   * - seed 2
     - PASS, 3 of 3 items
     - 0
     - 148,300 in 15 rules
     - 2,412 s
   * - seed 3
     - PASS, 3 of 3 items
     - 0
     - 148,311 in 15 rules
     - 2,316 s
   * - seed 4
     - PASS, 3 of 3 items
     - 0
     - 150,131 in 14 rules
     - 2,398 s

Each draw's three items read the same: ``0 wires, vias or pins of the
database are missing from the GDS``, ``0 cells differ between the GDS and
the database`` and ``ran 258 rules``, with the markers in the draw's
``drc/violations.txt``. The SRAMs are black boxes taken as their LEF pins
in every draw. The draws ran while the machine was shared, so their times
are not the deck's own.

The command names no window in its output, so how far the five draws
overlap is not known here: between 150 and 750 distinct windows of the die
have been checked. The draws use the configuration of the 1.15 GHz grade;
the deck reads only the GDS and the database, which both grades share.
