41 Hand-off parasitics from the sign-off's extraction
=====================================================

Run 36 moved the ECO and finishing stages to OpenROAD's extractor, because
the router's own extraction gave 7% more capacitance than the sign-off's and
read hold 2.0 to 8.2 ps better on the worst ends. The views kept the router's
extraction: ``make views`` extracted each corner's SPEF afresh in a router
session, and the timing models of both grades were written from those files.
The SS SPEF that the views of run 37's layout hand on holds 320.7 pF of
net capacitance (the ``*D_NET`` totals added up), against 298.9 pF in the
finishing stage's ``final.spef`` of run 38's layout, whose extraction equals
the sign-off's.
A chip timer reading the handed views therefore timed the block's ports on
other parasitics than the ones signed off.

Fix
---

``make views`` now copies the finishing stage's SPEF for each corner, with
its date line cleared so that a rebuild gives the same file. The kit has one
set of extraction rules, so the three corner files are the same, as the
sign-off reads one SPEF at every corner. The timing models and the register
arrivals in the handed SDC headers are written from that file. The stamp of
the views now hashes ``final.spef`` too.

The view check then failed on two input ports, ``apb_addr[0]`` and
``apb_addr[1]``, which have no load: OpenROAD writes no net for them, and
the check looked such a driver up among cell pins only and counted its loads
as unknown. The check now looks up input ports as well. Seen to fail: with
the net of ``apb_addr[10]`` (one load) cut from a copy of the SS SPEF, the
check at the 1.15 GHz grade's SS corner printed

.. code-block:: text

   FAIL: 1g15 func ss: apb_addr[10] drives 1 loads but has no parasitics in the SPEF

Results
-------

Built on run 38's layout (its flow outputs kept, views made again at four
threads). The committed models against the new ones, first table entry of
each arc of the 1.15 GHz grade's functional models (new less old, ps):

.. list-table::
   :header-rows: 1

   * - corner
     - hold arcs, 660
     - setup arcs, 662
     - clock to output, 568
   * - SS
     - -5.8 (``client_data[31]``) to +15.0 (``scan_in[9]``)
     - -16.7 (``scan_in[9]``) to +7.4 (``client_data[31]``)
     - -13.9 (``line_data[483]``) to +15.0 (``line_data[506]``)
   * - TT
     - -2.9 to +11.4
     - -13.3 to +3.7
     - -7.5 to +11.6
   * - FF
     - -4.3 (``client_tag[56]``) to +9.8 (``scan_in[9]``)
     - -11.2 to +5.1
     - -4.4 to +9.0

With the old models against the new parasitics, the view check read
``client_data[0]``'s hold 6.2 ps short at SS (193.5 ps in the model,
199.7 ps on the layout). ``make check-views`` on the new views passed for
both grades; the largest difference between a model and the extracted
layout is +0.64 ps at SS (clock to ``line_data[507]``), against +0.54 ps
with the old pair. The handed constraints' headers moved with the
parasitics, for example the mean ``clk`` arrival at SS from 299.8 to
301.2 ps.

The layout, the netlist, the abstract and the GDS do not change, so the
sign-off figures of run 38 stand for them. Releases 1.0 to 1.2 handed
models written from the router's extraction; their views stay as released.

Not run
-------

``make check-views-planted`` on the new views caught all five planted
faults. The sign-off command was not run on these views in this record; its
``rebuilt`` check compares them with the next build.
