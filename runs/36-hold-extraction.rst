36 Hold as the sign-off reads it
================================

In release 1.2 the flow read +3.6 ps of hold at FF after the ECO stage, and
the sign-off read +0.7 ps on the same layout, on ``client_tag[47]`` into
``u_ingress.beat_tag[47]``. The routed hold repair ran in func only, so the
shift mode had no margin of its own. The 1.25 GHz grade asks for +6 ps by the
sign-off in both modes.

Cause
-----

The path was timed twice on run 28's layout: in a session set up as the
finishing stage sets it up (3.63 ps), and in one that follows the sign-off's
own timing script with its own parasitics (0.73 ps, as the sign-off read).

.. list-table::
   :header-rows: 1

   * - part of the path (ps)
     - flow
     - sign-off
     - difference
   * - reference pin of the port budget, early arrival
     - 169.13
     - 167.76
     - +1.37
   * - port to D
     - 40.45
     - 39.79
     - +0.66
   * - capture clock
     - 196.85
     - 197.77
     - +0.92
   * - library hold time
     - 1.11
     - 1.06
     - +0.05
   * - slack
     - 3.63
     - 0.73
     - +2.90

Changing one thing at a time splits the 2.90 ps three ways:

- Extraction, 2.3 ps. The router's extractor gave 313.5 pF in all against
  the sign-off's 292.5 pF (7% more; 11% on the median net, 19% on nets under
  0.5 fF, 15% on clock nets). Timed the sign-off's way with the flow's
  parasitics, the path reads 3.30 ps. On the 40 worst hold ends the two
  extractions differ by 2.0 to 8.2 ps, so no single margin covers it. None of
  the router's extraction options that were tried matched the sign-off.
- Both corners in one session, 0.8 ps. A port budget takes its reference pin
  from the register arrivals of every corner loaded when the constraints are
  read, and the sign-off loads one corner a session.
- The sign-off's helper for the port budgets takes another branch in the
  router than in OpenROAD, -0.2 ps.

OpenROAD's extractor, run on the flow's DEF with the kit's rules and via
resistances, gives parasitics equal to the sign-off's in every net.

Fix
---

The ECO and finishing stages write the layout as DEF and extract it with
OpenROAD, as the sign-off does, before the repair and after it. Timing runs
in three scenes: hold at FF in func and in shift, read with both modes'
constraints before the slow scene exists, so that the reference pins come
from the fast corner's arrivals alone, and setup and the electrical limits at
SS. The stage repairs the limits and setup first, then takes out hold buffers
that the routing stage's repair placed beyond their need, where the worst
hold slack behind a buffer in either mode, less its own delay, keeps 7 ps and
a guard of 4 ps, and where the buffer's driver keeps the setup margin. The
hold repair runs in both modes only where an end falls under 7 ps: 6 ps for
the top's flat timing and 1 ps for the nets routed again.

On run 28's layout, at 870 ps, with only the ECO and finishing stages run
again:

.. list-table::
   :header-rows: 1

   * - figure
     - run 28
     - this run
   * - sign-off hold at FF, func / shift (ps)
     - +0.73 / +0.73
     - +7.63 / +7.63 (``g_bank[14]`` write data into its SRAM)
   * - sign-off setup at SS, func (ps)
     - +20.16
     - +24.85
   * - flow's hold at FF, func / shift (ps)
     - +3.6 / not timed
     - +7.7 / +7.7
   * - hold buffers after the stage
     - 2,936 (1,374 removed)
     - 3,260 (1,050 removed, none added)

The sign-off command's slack check passed (36 of 36 items). On the worst end
the flow's figure now equals the sign-off's within 0.07 ps. On the input
ports the flow still reads about 1.4 ps better: the helper for the port
budgets counts the 24 SRAM clock pins among the registers in the router and
not in OpenROAD, and picks another reference pin. The 7 ps margin covers it.

Then on run 35's layout at 800 ps (the same two stages):

.. list-table::
   :header-rows: 1

   * - flow's own figure (ps)
     - before the ECO stage
     - after it
   * - setup at SS
     - +7.7
     - +12.5
   * - hold at FF, func / shift
     - +8.2 / +8.2
     - +6.4 / +6.4

The stage took out 1,224 hold buffers and resized 11 cells; the hold repair
did not run. The finishing stage then read +12.5 ps of setup and +7.1 ps of
hold. The flow's setup at SS is not the sign-off's: the flow's worst path,
``g_bank[6]``'s write address into its window register, read +12.5 ps
in the flow and +74.8 ps in run 35's sign-off slack check of the layout
before this stage. Its launch clock arrives 340.0 ps and its capture clock
289.6 ps in the flow. Where the two part was not found in this session.

Not checked
-----------

The routing stage keeps the router's own extraction for its repair. The
extraction takes about 2 minutes a call and runs three times a build.
