26 Clock tree with 1,405 gates
===============================

The inferred gates sit between the tree and 6,144 registers, so the tree now
ends on 1,405 clock gates and 1,780 free-running registers of both clocks,
against 124 gates and 7,924 registers in 1.1. A gate's registers are clocked
a gate delay after its clock pin, and the tree builder balances such branches
coarsely.

Cause
-----

The first build of the tree on this netlist, with the 1.1 stage unchanged,
gave 57.7 ps of skew at SS on placement estimates (``make check-clock-tree``
logic on ``cts.odb``), against 36.7 ps for the 1.1 layout at the same stage.
Two things made it:

- The memories were clocked 8 ps ahead of the mean of the registers directly
  on the tree. Those now arrive about 10 ps earlier than the registers behind
  gates, so the memories came 274.3 to 315.1 ps against registers at 287.9
  to 332.0 ps.
- A few deep branches behind gates, the write and forward gates of bank 3 and
  bank 11 and single pointer entries, ended 25 to 30 ps after the register
  mean.

Trials that did not help, each on the same placement:

.. list-table::
   :header-rows: 1

   * - trial
     - skew at SS (ps)
     - insertion at SS (ps)
   * - tree as in 1.1
     - 57.7
     - 332.0
   * - inferred gates kept at ICGx1 through the tree step
     - 59.7
     - 363.5
   * - every gate kept as the tree builder sized it through the setup repair
     - 57.7
     - 332.0
   * - every gate off the mean by over 8 ps moved before the repairs
     - 53.5
     - 322.2
   * - the same after the repairs
     - 63.0
     - 329.6

The second and third rows show that the sizes that the builder gives the
gates balance the tree better than one size does, and that the setup repair
does not move the gates' clocks. The last two moved over a hundred gates onto
a few nets each, and the loads that they added shifted the other branches on
those nets.

Fix
---

The memories are clocked against the mean of all registers. After the
repairs, the gate in front of the latest register tries up to six tree nets
within 40 um that its driver clocks earlier, each timed, and keeps the one
that brings its latest register in most without making any of its registers
the earliest of the block; a net takes one moved gate. The stage repeats this
for the next latest register, for up to 24 rounds, and stops where the latest
register has no gate in front of it.

.. code-block:: text

   cts.log  latest gated branches: 11 gates moved in 24 rounds; registers 302.3 to 343.1 ps before, 302.3 to 336.6 ps after

.. list-table::
   :header-rows: 1

   * - figure (own check)
     - 1.1 (run 19)
     - first tree
     - this layout
   * - tree stage, SS, placement estimates: insertion, skew
     - 338.9, 36.7
     - 332.0, 57.7
     - 320.5, 32.9
   * - final, SS: insertion, skew
     - 337.4, 45.2
     - 
     - 331.0, 47.5
   * - final, TT
     - 255.3, 34.6
     - 
     - 252.3, 40.1
   * - final, FF
     - 209.8, 31.5
     - 
     - 207.6, 36.1
   * - setup at the tree stage
     - +28.8
     - +31.7
     - +18.6

The moves come after the setup repair, so the tree stage ends with less
setup slack (+18.6 ps); routing repairs to its 25 ps margin again.

Gate enables
------------

A gate's clock pin comes some 35 ps before its registers', so the enable
paths into the gates have that much less time than a register's data. The
tree stage writes the worst of them to ``reports/cts/gate_enables.rpt``. On
the final layout with its extracted wires at SS:

.. code-block:: text

   u_ingress.g_write[11].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)  952.0  928.0   24.0 (MET)
   u_ingress.g_write[8].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)  977.3  952.2   25.1 (MET)
   u_ingress.g_write[10].u_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)  976.8  951.6   25.2 (MET)
   clockgate$_942/ENA (ICGx2_ASAP7_75t_L) 1050.8 1025.1   25.7 (MET)
   clockgate$_870/ENA (ICGx1_ASAP7_75t_R) 1024.4  998.0   26.4 (MET)

The worst inferred gates serve write-pointer entries (``clockgate$_942``:
bank 9 entry 23, ``clockgate$_870``: bank 11 entry 15), whose enable is the
write side's fill check decoded by the write index.
