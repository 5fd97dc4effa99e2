14 Hold at the client ports
===========================

Release 1.0 put 3,058 hold buffers behind the client inputs, five on a
typical port. The port budgets count from the mean register clock arrival,
and the registers that capture the client bus (the 592 ``u_ingress.beat_*``
registers behind the gate ``u_ingress.u_input_gate``) sat at that mean
(306.3 ps against 306.9 ps, late arrival at SS in the run 11 layout). The
figures below come from trial builds of the flow of runs 13 and 17, eight
threads, each judged on the finished layout, because the cause only shows on
extracted wires.

Cause
-----

Three things add up.

* At the fast corner a port path needs about 28 ps more than its input
  buffer gives: the capture register's late arrival against the reference
  pin's early arrival (5% derates on about 170 ps of tree each, 17 ps), the
  8 ps hold uncertainty and the register's hold time.
* The flow's timing sessions read the constraints before the parasitics, so
  the sign-off command's sdc.tcl took its reference pin on unannotated arrivals. On the
  same extracted layout the reference of ``client_tag[34]`` arrived at
  153.2 ps that way and at 166.7 ps with the constraints read after the
  parasitics, as the sign-off reads them: the flow judged port hold 13.5 ps
  too harshly.
* The hold repair ran after the clock tree and again on the global routes,
  on estimates. On the finished 1.0 flow the port paths kept a mean hold
  slack of +27.3 ps (least +16.5 ps) at FF with three or four buffers each,
  about two buffers more than they need.

Fix
---

* Every timing session that reads parasitics reads the constraints again
  after them (routing, ECO and finishing stages), so the reference pins are
  taken as the sign-off takes them.
* Hold is repaired only on extracted wires, in the routing stage, with
  5 ps in hand (``routed_hold_margin``). The clock tree stage repairs setup
  only. The ECO stage then takes out hold buffers whose path keeps that
  margin and 5 ps more without them.

.. list-table::
   :header-rows: 1

   * - build
     - hold buffers, client ports
     - hold buffers, all
     - cells added
     - setup at the end of the flow
   * - 1.0 (run 11)
     - 3,058
     - 8,379
     - 24,185
     - +17.7 ps
   * - hold repaired after the tree and on extracted wires
     - 1,882
     - 3,728
     - 16,871
     - +11.7 ps
   * - hold repaired on extracted wires only
     - 1,842
     - 3,558
     - 16,025
     - +44.8 ps

The two lower rows share placement and tree (runs 13, 15, 16 and 17
included). Moving the hold repair out of the clock tree stage gave back
33 ps of setup, because the repair no longer sizes cells for hold paths that
extraction then shows to be met.

Port registers clocked early
----------------------------

The clock tree script was given a step that hangs the gate of the ingress
registers (and the leaves of the six ``line_ready`` registers) on a tree net
that arrives earlier, to a target a little ahead of the register mean. The
tree nets lie about 45 ps apart, so the gate could only move by a whole
level: with targets of 20, 10 and 0 ps ahead of the mean it landed on the
same net each time, 13.5 ps ahead on placement estimates and 30 ps ahead on
the extracted layout, where the ingress registers became the earliest in the
tree.

.. list-table::
   :header-rows: 1

   * - build
     - ingress registers (late, SS)
     - hold buffers, client ports
     - register skew at SS (own check)
   * - gate moved
     - 284.8 ps, mean 314.3 ps
     - 1,429
     - 64.6 ps
   * - gate left in the tree
     - at the tree's own place
     - 2,076 to 2,123
     - 49.1 to 60.9 ps

The move broke the 60 ps skew limit and brought the ingress registers to
the edge of the sign-off's port-register bar, so it was taken out again.
The target of at most one hold buffer per port is not met: the best layout
that keeps the skew limit has 2,123 hold buffers behind 606 client and
``line_ready`` inputs, 3.5 a port against 5 in 1.0. What limits it is the
fast corner's 28 ps need, which no tree position within the skew limit
removes, and the hold repair's overshoot, which the ECO stage's removal
takes back only in part (run 19).
