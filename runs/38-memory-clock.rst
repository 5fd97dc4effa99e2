38 Late memory clock moved on the routed layout
===============================================

On run 37's layout the own clock tree check read 60.7 ps of skew at SS
against the specification's 60 ps. The latest sink was the clock pin of map
macro 3's copy A, 4.7 ps after the latest register. The pin was timed on the
finished layout's extraction at SS without derates:

.. code-block:: text

   clkbuf_memory_2243799  BUFx8_ASAP7_75t_L  in 296.8 out 360.4 stage 63.6 slew_in 115.2
     fanin_net clknet_leaf_103_clk (driver clkbuf_leaf_103_clk BUFx8 at 252.3 129.3)
   clkbuf_leaf_103_clk/Y ... 266.3
   clkbuf_memory_2243799/Y ... 358.1
   u_map.g_slice[3].g_copy[0].u_sram.u_macro/clk 360.4

Cause
-----

The tree stage hangs each memory buffer from the tree net whose arrival on
placement estimates best matches the register mean less the memory lead,
with the distance to the net's driver priced in. For this memory it chose
``clknet_leaf_103_clk``, whose driver and other loads sit 116 um below the
buffer. The routed branch gave the buffer's input a 115 ps slew, against 25
to 66 ps at the other 23 memory buffers, and the placement estimates had put
the four copy A memories of the map 20 ps away from where routing left them.
The three other copy A buffers hang from ``clknet_3_6__f_clk``, which has a
load 13 um from this buffer.

Fix
---

The ECO stage now begins with a step for late memory clocks. On the
sign-off's extraction at SS it walks the tree from the clock port, takes
the register clock pins' spread and mean, and finds each memory clock pin
that arrives later than every register. Such a memory's buffer moves to the
ungated tree net with a pin within 40 um (``memory_clock_reach``) whose
arrival at that pin, plus 0.3 ps/um to the buffer and the quickest memory
buffer stage of the tree, lands nearest the register mean less the 8 ps
lead, and at least 8 ps inside the register spread. The old and the new
parent are routed again, the layout is extracted again, and the repair of
the ECO stage then runs on the moved tree. ``reports/eco/memory_clocks.rpt``
lists the moves:

.. code-block:: text

   register clock pins 18515, 314.7 to 373.5 ps at the slow corner, memory target 328.5 ps
   u_map.g_slice\[3\].g_copy\[0\].u_sram.u_macro at 378.4 ps: buffer clkbuf_memory_2243799 from
     clknet_leaf_103_clk to clknet_3_6__f_clk (pin 13.3 um away), estimate 360.3 ps, routed 364.0 ps

These arrivals carry the constraints' derates; the own check below removes
them. The move was made on run 37's routed database: the ECO and finishing
stages were run again at eight threads from its leakage recovery output,
and the views were written again from the result.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 37
     - this run
   * - insertion / skew at SS (ps, ``make check-clock-tree``)
     - 360.4 / 60.7 (fail)
     - 355.8 / 56.0
   * - insertion / skew at TT (ps)
     - 275.4 / 53.7
     - 267.1 / 45.4
   * - insertion / skew at FF (ps)
     - 226.1 / 47.8
     - 223.2 / 44.9
   * - setup at SS, finished (ps, flow)
     - +27.3
     - +25.2
   * - hold at FF, func / shift, finished (ps, flow)
     - +7.6 / +7.6
     - +6.4 / +6.4
   * - hold buffers taken out by the ECO stage
     - 1,223
     - 1,222
   * - placed standard cells; hold buffers (SRAM inputs)
     - 94,889; 3,715 (1,806)
     - 94,890; 3,716 (1,809)

The clock check at SS now reads the registers from 299.8 to 355.8 ps and
the memories from 319.7 to 346.9 ps, so the registers alone set the skew.

The hold of the client ports fell by 1.1 to 1.2 ps. On ``client_tag_valid[0]``
the port budget's reference, the clock arrival at the pin nearest the
register mean at FF, went from 176.2 to 175.1 ps, while the path and the
capture clock kept their delays (7.6 to 6.4 ps). The ECO stage picks its
reference pins when it reads the constraints, before the move, and read the
ports above its 7 ps hold margin, so its hold repair did not run. The
finishing stage, which reads the constraints on the final layout as the
sign-off does, gave the 6.4 ps.

Sign-off timing
---------------

The sign-off's timing and clock checks were run on this build under both
configurations, side by side, four cores each
(``signoff run signoff/fgm_packer.toml --only slack,clocks`` and the same
for ``signoff/fgm_packer_1g25.toml``, each with its own ``--out``), in
about 2,400 s:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 684 s
   PASS  clocks       16 of 16 items passed, 2352 s
   figures: period_ns=0.87 setup_slack_ns=0.094934 hold_slack_ns=0.006472
   PASS  slack        36 of 36 items passed, 684 s
   PASS  clocks       16 of 16 items passed, 2374 s
   figures: period_ns=0.8 setup_slack_ns=0.024934 hold_slack_ns=0.006472

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - run 37
     - this run
   * - setup at SS, func, 800 / 870 ps
     - +25.9 / +95.9 ps
     - +24.9 / +94.9 ps
   * - setup at SS, shift, 800 / 870 ps
     - +425.3 / +495.3 ps
     - +425.4 / +495.4 ps
   * - hold at FF, func and shift
     - +8.2 ps
     - +6.5 ps
   * - clock latency mean, skew, port-register skew
     - 312.8, 55.6, 14.4 ps
     - 312.8, 55.5, 14.4 ps

Hold keeps the grade's +6 ps target by 0.5 ps. The other checks of the
sign-off were not run in this record; the release build signs the layout
off from a fresh clone.
