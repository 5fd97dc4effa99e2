01 First synthesis
==================

The first synthesis of the whole RTL at 16 banks, at SS with RVT and LVT
cells and the 870 ps clock, gave 76,850 cells, 18,108 registers and
38,042 um2, of which the 24 macros are 26,418 um2. The plan estimated 60,000
to 80,000 synthesized cells, so the size parameter stays at 16 banks and the
specification keeps its sizes.

Two results changed the plan:

* About 18,000 registers are in the ``clk`` domain. Fifteen chains of at most
  1,200 flops hold 18,000, so with ``pclk`` on a chain of its own the plan's
  16 chains could not hold the design. The specification now has 17 chains.
* The worst path ran from ``u_ingress.beat_ready`` through a full-adder chain
  to the drop counter, 961 ps against 870. The drop count was pipelined in the
  ingress.
