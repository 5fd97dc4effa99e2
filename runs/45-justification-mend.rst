45 Justification mend: first layout, and the sweep of the map rules
===================================================================

Cause
-----

The justification engine sampled a tributary's fill once a multiframe, at its
evaluation word, against 16 bytes. The phase of that word to the client's
8-byte words drifts freely, so the sample reads up to a word low or high, and
a 32-byte FIFO with 16-byte runs has 9 bytes of room for the balance between
the client's bytes and the bytes read. With exactly paced clients the old
design dropped words of tributary 3 (16 bytes, client at 4,095 bytes per 256
multiframes) and underflowed slots of tributary 35 (47 bytes, 11,779). The
reference model showed the same, because it kept the same rule.

Separately, a core reset rewrote the APB response on every edge of the link
reset, so the response could change while the APB side was taking it.

Fix
---

The engine also keeps, per tributary, whether the fill left by its latest data
slot reaches 11 bytes; the map rules place that slot half a client word (3 to
5 bytes of the client) before the evaluation word, so one of the two bounds is
within 4 bytes of the balance, and the decision takes the larger against 15
bytes. The checker also holds each tributary's reads within -5 and +12.5
bytes of its allocation from the evaluation word, falling by at most 16.5. The
link reset loads the error response only with a toggle of the acknowledge
(commits 4738872 to 2cf7362).

Sweep of the rules
------------------

``python3 -m scripts.justify_sweep`` drove one bank of the reference model
with 3,000 random single-tributary maps that keep the placement rules, 2 to 64
bytes, clients at random rates inside the range (a third near each end):

.. list-table::
   :header-rows: 1

   * - client
     - multiframes, settled from
     - maps with a drop or underflow after settling
     - last underflow
   * - exactly paced
     - 400, 8
     - 0
     - multiframe 7
   * - words up to 0.1 word time early or late
     - 400, 30
     - 47, one underflow each, most of them tributaries of 2 to 4 bytes with clients just above ``N - 1``
     - multiframe 185
   * - the same
     - 800, 400
     - 0
     - multiframe 185
   * - up to 0.125 word time
     - 400, 30
     - 67
     - multiframe 357

A separate exploration with a per-tributary copy of the rule, not kept,
chose the threshold of 15 over 14, 16 and 17 and the rule bounds; its
figures are not quoted here.

Layout
------

``make gds views`` on commit 6c5fe47 (the RTL, constraints and flow of
2cf7362) from an empty build folder, eight threads, 03:45 to 03:57 for the
flow. Synthesis gave 83,450 cells and 19,137 registers (79,826 cells on the
2.0 RTL). The ECO stage found no memory clock later than the registers, took
out 1,202 hold buffers with its guard of 4 ps, and ended at +5.0 ps of hold at
FF in both modes against its margin of 7 (+7.9 and +9.2 ps before). The
finishing stage read::

    worst slack max 22.8
    worst slack min 3.5

with the worst hold path from ``client_tag[10]`` to
``u_ingress.beat_tag[10]``.

``make signoff SIGNOFF_FLAGS=--record`` started on this build at 04:08 and
was stopped at 04:31, when the next layout was built. The 1.25 GHz run had
then passed design, size, structure, bench, equiv, coverage, crossings,
placement, grid and rtl, and failed rebuilt (1 of 8 items), since the
committed views were the 2.0 layout's; lock was N/A because that worktree
had no lock to compare with.

Decision
--------

The ECO stage's guard on removing hold buffers goes from 4 to 8 ps (run 46).
Not checked here: the client timing of more than one tributary at a time in
the sweep (the model's tests cover 36 tributaries at the allowance), and
line stalls.
