16 Hold at the SRAM inputs
==========================

Release 1.0 put 2,326 hold buffers before SRAM inputs. The memory models
hold every input for 50 ps at every corner, and the clock tree script hung
each memory's clock buffer where the memory's clock arrived within 8 ps of
the register mean, so the registers that feed a memory launched at about the
time the memory samples, and the 50 ps had to come from buffers.

Fix at the cause
----------------

The memories are clocked ahead of the register mean by
``memory_clock_lead``, so that part of the 50 ps comes from the clock. Earlier
memory clocks also give the read paths from the memories more time, and take
the same from the paths into them. The lead is bounded by the skew limit,
because the own clock tree check counts the memory clock pins among the
sinks, and the clock tree is now built without skew on purpose
(``clock_tree_synthesis -max_skew 0``), so that the repairs after it keep it
balanced. Each row is a finished trial build of the flow of runs 13 to 15
and 17, eight threads, with the port gate left in the tree:

.. list-table::
   :header-rows: 1

   * - memory clock lead
     - hold buffers before SRAM inputs
     - memory clocks at SS (own check)
     - skew at SS (own check)
     - setup after routing
   * - 0 (1.0, run 11)
     - 2,326
     - 281.7 to 305.4 ps
     - 49.3 ps
     - +17.7 ps
   * - 8 ps
     - 1,716
     - 267.1 to 309.3 ps
     - 49.1 ps
     - +20.9 ps
   * - 15 ps
     - 1,264
     - 264.8 to 299.6 ps
     - 60.9 ps
     - +36.0 ps

A lead of 15 ps saves another 450 buffers and gives the read paths 15 ps more,
but the earliest memory clock then sets the tree's skew at 60.9 ps, over the
60 ps limit, so the flow takes 8 ps. The remaining SRAM hold buffers follow
from the model's flat 50 ps, which no clock position within the skew limit
covers; the ECO stage takes out those that the final wires do not need
(run 19).
