48 Balance estimate from the time since the client's latest word (reverted)
==========================================================================

Design
------

Run 47 showed that the engine's two fill samples tell it the balance only to
about 4 bytes, plus the trailing distance and the client's timing, so no
placement rule that keeps a full map compilable holds clients at the timing
allowance. Commits fbb67f6 to 2652d90 gave every bank, per tributary, the word
time of its latest accepted word (8 bits in steps of two words), the bytes its
data slots named since its previous evaluation (the allocation ``N``, 7 bits)
and whether its justification slot of the multiframe had passed. The decision
compared ``256 * fill + (2N - 1) * age`` with 4,128 (16.125 bytes), or 4,384
while a data decision's slot was still ahead, so the estimate lies within
``(0.8 (N - 0.5) + 4.8) / (N - 1) + (N - 0.5) / 256`` bytes of the balance
and the decision acts within a multiframe wherever the justification slot
lies. By the budget that commit 2652d90 derived (``scripts/fill_budget.py``
there) the balance stays between 8.01 and 31.91 bytes for ``N`` = 5 to 64,
against the 7.8 and 32.2 bytes that a run and a write need at the allowance.

Model and bench
---------------

On the reference model of commit 2ca0b6f (threshold 16.125 bytes),
``python3 -m scripts.justify_sweep --edges 100 --spread 0.1 --multiframes 800
--jobs 3 --seed 1``, 1,000 runs at the ends of every placement rule: no run
failed, no slot underflowed after its tributary's first data decision, no word
was dropped, and at most ``N + 9`` bytes underflowed before it; 159 runs, of
clients within a few hundredths of a byte of ``N - 1``, made no data decision
in 800 multiframes. On commit fbb67f6 (threshold 15.875 bytes) 3,000 random
maps with exactly paced clients underflowed last in multiframe 7. The model's
test of case C passed on the estimate and failed on run 46's bank model
(underflows after the first data decision in multiframes 483 and 493).

The project's bench, with a decision check written for the estimate and two
new runs (case C at the allowance from a steady and from an empty start, seed
3, 10 multiframes; the switch pair of case D judged by the map checker's
verdicts), passed all 15 runs on commit 2652d90. Run 46's RTL fails the case C
run: tributary 186 underflowed in multiframe 6 after its first data decision,
and ``UNDERFLOW_BANKS`` read 0x400.

A review of the estimate from the requirements and the specification found
two faults that commit 2652d90 mends (the word time was set at word 255 and
jumped by 254 words after the first multiframe; a 6-bit sum read a 64-byte
allocation as 0) and two that remain for any later attempt: a framer that
runs ``D`` words off an even pace moves the balance by ``N * D / 256`` bytes
and the estimate by as much, so the margins hold only 0.55 words of uneven
pacing at ``N`` = 64; and a client that starts late, or pauses, finds a
stamp that reads too old, so its tributary can decide data on an empty FIFO.
The first of these also applies to run 46's engine, whose budget has no term
for uneven pacing.

Layout
------

``make gds views`` at eight threads in a worktree, from an empty build
folder.

.. list-table::
   :header-rows: 1

   * - commit
     - synthesis
     - result
   * - fbb67f6
     - 106,042 cells, 26,673 registers, 43,081.6 um2
     - clock tree stage stopped: scan chain 0 would hold 1,662 flops, the
       limit was 1,200
   * - fc8d646 (chains up to 1,700)
     - the same
     - route stage stopped at global route: setup -64.1 ps at 800 ps, the
       worst ends on the slot sums and the age; 63.8% of the core placed
   * - 2652d90 (two-stage estimate, chains up to 1,800)
     - 111,558 cells, 27,825 registers, 43,899.9 um2
     - route stage stopped at global route: setup -55.6 ps on bank 11's
       SRAM read address after the congestion reroute (-0.4 ps before it);
       65.1% placed, 67.0% after the repair, where the flow allows 65%

The global router reported 15% of the die asking for more tracks than
detailed routing can fill, up to 139% at (160.7, 136.8) um, the middle of the
network band between the map macro rows. Run 46 placed 58.8% of the core. The
estimate's registers and lookups add about 8% of the core to a fixed outline
whose network band was already the most crowded region, so the bank read
loop lost 55 ps to detours.

Outcome
-------

Commit 29fd851 reverts the RTL, the model, the checker, the scan settings and
the documents to run 46's state, so the tree builds the signed-off layout
again. The estimate needs floorplan work (room for the per-tributary files
next to the bank pointer files, away from the network band) and a longer
scan chain target before it can land. Not run: detailed routing, sign-off and
any stall sweep of the estimate.
