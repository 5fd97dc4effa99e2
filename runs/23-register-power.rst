23 Where the register and tree power goes
==========================================

Release 1.1 misses the standard-cell and tree power target of the workload at
TT, 75.4 mW against 72.5 mW. This run takes that figure apart by register
group before any change. ``make register-power`` (``scripts/register_power.py``)
reads the 1.1 layout's netlist, its cells by unit (``make cell-units``) and
the sign-off power check's instance power and pin activity of the workload
run (run 21's build, ``power/instances.tsv`` and ``activity/activity.tcl``).
Each register is traced back from its clock pin to the clock port or to one of
the 124 instantiated clock gates. Its load share is the share of cycles in
which its output toggles, which is the share in which it takes a new value.

Power by unit
-------------

.. list-table::
   :header-rows: 1

   * - unit
     - free-running registers
     - registers behind a gate
     - gates
     - sequential mW
     - combinational mW
     - clock mW
   * - ingress
     - 44
     - 1,696
     - 17
     - 3.09
     - 5.96
     - 0.10
   * - bank
     - 4,768
     - 5,056
     - 80
     - 15.58
     - 7.74
     - 0.60
   * - justification
     - 1,040
     - 409
     - 1
     - 1.99
     - 0.31
     - 0.02
   * - map
     - 1,661
     - 0
     - 0
     - 4.20
     - 3.32
     - 0.00
   * - network
     - 0
     - 2,240
     - 17
     - 5.75
     - 8.76
     - 0.15
   * - output
     - 7
     - 1,028
     - 9
     - 2.48
     - 1.40
     - 0.09
   * - control
     - 404
     - 0
     - 0
     - 0.46
     - 0.01
     - 0.00
   * - clock tree
     - 
     - 
     - 
     - 
     - 
     - 13.37
   * - total
     - 7,924
     - 10,429
     - 124
     - 33.55
     - 27.51
     - 14.33

The clock column of a unit is its clock gates. The three totals add up to
the sign-off figure of 75.4 mW.

Groups that load nothing most of the time
-----------------------------------------

.. code-block:: text

   group                                            bits state         enable  load   open    mW  share
   g_bank[*].u_bank.g_read_pointer[*].pointer[*]    3072 free-running     yes  0.7% 100.0%  3.95  11.8%
   u_map.slice_data[*][*]                           1024 free-running     yes 43.4% 100.0%  3.22   9.6%
   g_bank[*].u_bank.g_write_pointer[*].pointer[*]   1536 free-running     yes  0.8% 100.0%  1.98   5.9%
   g_bank[*].u_bank.next_decision[*]                 512 free-running     yes  0.2% 100.0%  0.66   2.0%
   g_bank[*].u_bank.current_decision[*]              512 free-running     yes  0.2% 100.0%  0.66   2.0%
   u_map.write_data[*]                               256 free-running     yes  0.0% 100.0%  0.36   1.1%

The share is of the sequential power. The bank pointer files are 4,608 of the
7,924 free-running registers and 17.7% of the sequential power, and take a new
value in under 1% of the cycles. Their clock pins are also 25% of the tree's
register sinks. The decision registers and the map's write data load even
less often. The map's slice data loads in 43% of the cycles.

Estimate of gating
------------------

The report estimates what a clock gate in front of each group would save. A
gated register keeps its clock-pin power only in the cycles in which its gate
opens (the load share, a lower bound). The tree loses the register clock pins
and drives one gate clock pin instead (ICGx1, 2.19 fF against 0.46 fF for a
register), and the tree's wire and buffer power, 0.511 uW for each of its
18,377 sinks, shrinks with the sinks. Each new gate costs 1.30 uW, the least
internal power of the layout's gates.

.. code-block:: text

   group                                            bits  gates  registers mW  tree mW  gates mW  saving mW
   g_bank[*].u_bank.g_read_pointer[*].pointer[*]    3072    512          3.89     1.50     -0.66       4.73
   u_map.slice_data[*][*]                           1024    171          1.21     0.50     -0.22       1.49
   g_bank[*].u_bank.g_write_pointer[*].pointer[*]   1536    512          1.95     0.30     -0.66       1.59
   g_bank[*].u_bank.next_decision[*]                 512    512          0.66    -0.49     -0.66      -0.50
   g_bank[*].u_bank.current_decision[*]              512     86          0.66     0.25     -0.11       0.80
   u_map.write_data[*]                               256     43          0.36     0.12     -0.06       0.42

The pointer files are the first cause: a gate on each entry would save about
6.3 mW, twice what the target needs. The decision bits are written one at a
time at a run-time index, so a gate for each bit costs more than it saves and
they are left as they are. The current decisions, the slice data and the
write data are worth gating too, about 2.7 mW together.

The estimate was not checked against a layout in this run. The gate cost is
taken from gates that open in about half of the cycles, so it is high for a
gate that opens in under 1%, and the tree part assumes that the tree's wire
and buffer power follows its sink count.
