Integration notes
=================

``fgm_packer`` is handed to chip integration as a routed block with its GDS,
LEF abstract, Liberty views at the slow and fast corners, netlist, SPEF and
SDC. ``make signoff`` builds them into ``build/fgm_packer``. The SRAM macros
have no GDS in the kit and stay black boxes in the block's GDS; the chip's
GDS merge must supply them.

Clocks and ports
----------------

The core clock ``clk`` enters on the south edge and is built to an insertion
delay of at most 380 ps at the slow corner. The framer and the client side
are to be built to the same latency, because every client and line port meets
a flop with no logic between, except ``line_ready``, which drives the output
register's clock-gate enable within its 435 ps input budget. The port budgets
count from the mean clock arrival at the block's registers.

``pclk`` is asynchronous to ``clk``. The APB ports are timed to ``pclk`` with
4.0 ns of input and output delay.

Resets
------

``rst_n`` and ``presetn`` are synchronized inside the block at both edges, so
they may be driven from any domain. Each must be held low for at least 16
``clk`` cycles and 4 ``pclk`` cycles with both clocks running. ``client_ready``
falls two ``clk`` cycles after the synchronized core reset is asserted, before
the rest of the core is reset.

Software sequence
-----------------

After a core reset the packer is disabled and copy A is active, with
contents unknown after power-up. To start:

#. Write ``COMMAND`` with the clear operation and wait for ``MAP_BUSY`` to
   fall. This clears the standby copy (B).
#. Write the map into the window at 0x0000 to 0x7FFC. Writes go to the
   standby copy.
#. Write ``COMMAND`` with the switch operation. While the packer is disabled
   the copies are exchanged at once, so the written map becomes active.
#. Set ``CTRL.ENABLE``.

A new map is loaded the same way while the packer runs, then switched at a
named multiframe at least two ahead of the current one (``STATUS`` bits
15:8). ``line_map_switch`` marks the word 247 of the last multiframe under the
old map, and the first word under the new map follows exactly 9 transfers
later.

Scan
----

In the ``shift`` mode ``scan_en`` and ``test_mode`` are high and both clocks
run at 100 MHz. There are 17 chains: ``scan_in[15:0]`` to ``scan_out[15:0]``
hold the ``clk`` domain and chain 16 the ``pclk`` domain. The ASAP7 scan
flops have only an inverted output, so a chain inverts the pattern at every
flop; the chain order is in the placement report ``scan_chains.rpt``.

Power
-----

The supply pins VDD and VSS are on M9. The block's share of the static IR
drop limit is 3% per rail, with the SRAM powers given in the specification.
