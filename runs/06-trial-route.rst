06 Trial route
==============

The placement of run 04 was taken through the clock tree, routing and
finishing stages to a GDS, on 8 threads.

The first detailed route left 2,891 violations, 2,504 of them on the west pin
edges of the unmirrored bank macros (x = 35.42 and 72.14 um). Those x values
are multiples of 0.048 um, which puts the macros' M4 pins on the M5 tracks;
the router dropped a via on each pin, and its M4 end broke the end-of-line
rule against the macro's own supply stripe 24 nm away. With every unmirrored
macro moved by 0.032 um, as the mirrored ones already stood, the same
database routed with 0 violations. The floorplan now applies that offset.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree
     - 1,044 clock buffers; memories hung on the register tree; 6,440 hold buffers
   * - global route
     - overflow 0, usage 23.2%; setup -63.2 ps and hold -13.2 ps before repair, +18.9 and +8.3 ps after; 3,111 more hold buffers
   * - detailed route
     - 0 violations, wire 1,477,287 um, 1,396,107 vias
   * - after extraction
     - setup WNS +33.4 ps at SS, TNS 0; hold WNS +6.9 ps at FF, TNS 0
   * - clock tree check
     - SS insertion 326.9 ps, skew 47.3 ps; FF 200.3 ps, 32.9 ps

Not checked in this run: shift-mode timing, the sign-off command's checks,
DRC and LVS of the GDS, and port-register skew. The hold repair also spent
buffers on the APB crossing, whose hold checks the constraints did not yet
remove.
