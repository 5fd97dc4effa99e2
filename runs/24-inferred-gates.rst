24 Clock gates inferred at synthesis
====================================

Run 23 names the bank pointer files as the first cause of the register and
tree power: 4,608 registers that reload their own value through an enable
multiplexer in every cycle and load a new value in under 1% of them. Each
entry has an enable of its own, so synthesis can put one gate in front of
the six bits of a read entry and the three bits of a write entry, and keep
the RTL, which the simulator runs fast, as it is.

Cause
-----

With clock gating turned on (ICGx1, the kit's smallest gate, which drives an
entry's three or six registers with room to spare) the 1.1 RTL gave gates
for the map's slice data and the decision words only:

.. code-block:: text

   Note: [SEQ-011] module fgm_packer: 289 clock gates for 1728 bits, of which 0 keep a multiplexer; no gate for 512 bits in small sets and 0 with a late or untimed enable; 4744 register bits are kept

Naming the read pointers alone gave ``no enable can be taken``, with the same
4,744 kept bits. The bank synthesized alone gated both pointer files, so the
cause lay in the design around it. The word-level dumps of synthesis showed a
keep mark on exactly the 1,083 registers whose values reach the enable pin of
one of the instantiated gates, and a kept register keeps its enable
multiplexer. The pointer files reach the bank's write gate through the fill
check of ``write_accept``. The mark comes from the datapath reset, which
synthesis sees stuck high: ``u_regs.enable`` rises only on an APB write to
CTRL, which synthesis's own runs on random inputs do not make, so every gate
enable of the form ``... | dp_reset`` looks constant. Settings of reset
inputs, power-up values, keep rules, effort and an activity file with a CTRL
write left the 4,744 bits kept.

Fix
---

The write gate of each bank opens on ``write_valid | dp_reset`` in place of
``write_accept | dp_reset``, and the write address and data registers behind
it load on ``write_accept``. The two differ only in a cycle that overflows,
in which the registers now keep their value through a multiplexer, and the
memory's write enable stays low as before. The pointer files themselves are
unchanged. Synthesis infers gates with ``-not_behind_gates``, so that no
second gate goes behind an instantiated one, and writes hints for the
equivalence checker, whose job takes ``clock_gates: as_enables``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - this run
   * - synthesized cells, macros included
     - 85,483
     - 75,679
   * - registers
     - 18,353
     - 18,353
   * - clock gates, instantiated and inferred
     - 124, 0
     - 124, 1,281
   * - register bits behind inferred gates
     - 0
     - 6,144
   * - estimated slack (FLOW-040)
     - 3 ps
     - 1 ps

.. code-block:: text

   Note: [SEQ-011] module fgm_packer: 1281 clock gates for 6144 bits, of which 0 keep a multiplexer; no gate for 512 bits in small sets and 0 with a late or untimed enable; 56 register bits are kept
   Note: [FLOW-046] the latest path runs from u_regs.datapath_reset$_SDFF_PP1_/QN to g_bank[13].u_bank.g_read_pointer[0].pointer[0]$_SDFFE_PP0P_/D

The inferred gates serve the read pointers (512 gates of six bits), the write
pointers (512 of three), the map's slice data (171) and the current decisions
(86). The next decisions are written one bit at a time at a run-time index,
so synthesis leaves them with their multiplexers, as run 23's estimate
advised. ``make equiv-synth`` proved the netlist equal to the changed RTL
(EQUIVALENT, mode replace, 5,412 compare points), and ``make bench`` passed
its 11 runs on the changed RTL.

An alternative that also opened the registers behind the write gate under
``scan_en`` matched the 1.1 RTL with ``scan_en`` free. It was not taken,
because the scan flops take their scan input while ``scan_en`` is high and
the sign-off command holds ``scan_en`` low for its comparisons, and the term
would have put ``scan_en`` into the functional logic.
