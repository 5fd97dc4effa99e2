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
entry's three or six registers with room to spare) the 1.1 RTL gave 289
gates over 1,728 bits, for the map's slice data and the decision words only,
and synthesis reported 4,744 register bits as kept with their multiplexers
(its log line is quoted in the tools notes, Synthesis).

Naming the read pointers alone gave no gate at all, with the same 4,744 kept
bits. The bank synthesized alone gated both pointer files, so the
cause lay in the design around it. The word-level dumps of synthesis showed a
keep mark on exactly the 1,083 registers whose values reach the enable pin of
one of the instantiated gates, and a kept register keeps its enable
multiplexer. The pointer files reach the bank's write gate through the fill
check of ``write_accept``. The mark follows the datapath reset, which
``u_regs.enable`` drives: it went away in trial edits that made ``enable``
load every cycle or reset to 1, and when the write to CTRL compared six
address bits or fewer. The reading taken here, not proved, is that
synthesis's own runs on random inputs never make the APB write that lowers
the datapath reset, so every gate enable of the form ``... | dp_reset``
looks constant to it. Settings of reset
inputs, power-up values, keep rules, effort and an activity file with a CTRL
write left the 4,744 bits kept.

Fix
---

The write gate of each bank opens on ``write_valid | dp_reset`` in place of
``write_accept | dp_reset``, and the write address and data registers behind
it load on ``write_accept``. The two differ only in a cycle that overflows,
in which the registers now keep their value through a multiplexer, and the
memory's write enable stays low as before. The pointer files themselves are
unchanged. Synthesis puts no second gate behind an instantiated one, and
writes hints for the equivalence checker, whose job lets a library gate
stand for the enable of the registers behind it.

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
   * - estimated slack at synthesis
     - 3 ps
     - 1 ps

Synthesis reported 56 bits kept, and its latest estimated path now runs from
the datapath reset register to a read-pointer entry (log lines in the tools
notes, Synthesis).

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
