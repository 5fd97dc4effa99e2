17 Tie cells at the macro pins
==============================

Release 1.0 placed 1,048 tie cells, each driving one pin. The run 11 DEF
shows whose pins they are: the 64 write mask bits of each of the 16 bank
SRAMs (1,024 pins, tied high because every write covers the whole word), the
read enable of 16 bank SRAMs and the chip enable of the 8 map SRAMs. A tie
cell stood 33 um from its pin on average and 119 um at most. The placement
log gives the repair's reason::

    [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1047, moved 0, removed 0 buffers behind them.

The tied pins of one macro lie within 10 um of each other on its west edge
(``wmask_in[0]`` to ``wmask_in[63]`` span 9.1 um on M4), so one tie cell can
serve them all with a short net. A trial on the placed database of run 13
shared the ties of each macro in groups of 64, 8 and 2 pins and ran the
repair again. It gave every pin its own tie cell back each time (1,008, 896
and 512 cells added), so the repair does not allow sharing at macro pins.

Fix
---

After the repair on the legal placement, the placement script gives each
macro one tie cell for each constant, placed just outside the macro's halo
beside the centroid of its tied pins, and marks that net don't-touch, so that
the later repairs keep it whole. The repairs report the 24 nets that they
leave alone (RSZ-9918). The tie cell has no capacitance, slew or fanout limit
in the library, and the net carries a constant, so no timing changes.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (run 11)
     - shared by macro
   * - tie cells
     - 1,048
     - 24
   * - tied pins per tie cell
     - 1
     - 65 (bank), 1 (map)

The count of 24 holds in every build since (runs 14 to 19).
