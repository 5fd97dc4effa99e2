Reference model and map compiler
================================

The reference model of ``fgm_packer`` is written in Python 3.11 with the
standard library alone. It describes the block one line word at a time, with
``line_ready`` held high, and stands beside the RTL as the executable reading
of the *Thunderbird-FGM slot packer specification*. The map compiler builds
slot maps from tributary rates and checks them, and a generator writes the map
images and tributary files that the testbench loads.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/fgm_model.py``
     - map entry and bank field encoding, Benes network and looping
       algorithm, bank gather rule, FIFO fill, justification engine, cell
       overhead, line model, demapper, paced client source
   * - ``model/compiler.py``
     - run splitting, placement, line positions, routing, map checker
   * - ``model/cases.py``
     - the test cases and the writers of ``tests/cases``
   * - ``model/tests/``
     - pytest tests of the model and the compiler

Line model
----------

``LineModel`` takes a slot map (or a function of the multiframe number that
returns the map copy and map) and advances one line word per call of
``step``, given the client words written in that cycle. It has no pipeline
latency, no stalls and no APB side. Within one word the steps are taken in
this order:

#. The ingress steers each client word to its bank. A bank that receives two
   or more words drops them all (protocol error). A word for a FIFO that
   holds more than 24 bytes is dropped (overflow).
#. At word 0 every bank takes its pending justification decisions. At the
   first word of cell ``c`` below 32, index ``c`` of every bank is evaluated:
   data when the estimate of its latest data slot reached the threshold.
#. Each bank applies its field as the table "Slot actions" of the
   specification's "Gather rule" section gives, with the pointers as they
   were before the word. The SRAM read returns the same cycle's write data
   when the addresses are equal. A preload keeps the allocation that it
   names with the window. A data slot of the window tributary with a count of
   1 to 8 estimates the balance at the tributary's next evaluation word, as
   the specification's "Justification" section gives, and keeps whether it
   reaches the threshold.
#. Accepted client words are written, their write pointers advance, and the
   word time of the word is kept as the tributary's stamp.
#. The lanes pass the network, and the cell overhead replaces bytes 0 to 7 of
   the first word of every cell.

The bank keeps its window register as a separate copy of one SRAM word, as
the hardware does, so a stale window would show up as wrong bytes in the
demapped stream. Justification bits in the overhead of cell ``c`` are the
decisions held for index ``c mod 32``, which in cells 0 to 31 are the ones
evaluated in that same word.

``Demapper`` recovers each tributary's bytes from line words and the map. It
decodes the justification bits from the overhead of the previous multiframe
(all stuff in multiframe 0), drops the stuff byte of a justification slot,
and skips a slot whose bytes are all 0x00 as a stuff slot. Client bytes are
never 0x00, so no data is lost this way. It also checks the cell number,
multiframe number, zero bytes and check byte of every overhead.

Map compiler
------------

The compiler takes the allocated bytes per multiframe ``N`` of each active
tributary. For a client of ``r`` bytes per multiframe, ``allocation`` gives
``N = floor(r) + 1`` and refuses a client within 100 ppm of a whole number of
bytes, since the tributary carries ``N - 1`` or ``N`` bytes.

Each tributary is split into ``ceil(N / 16)`` runs of nearly equal size, and
the run before its evaluation word ends in the justification byte. A run of up to 8 bytes has one
data slot and a longer run has two, placed in the two words after a preload
of the same tributary in the same bank. A justification slot always has at
least two bytes.

Runs are placed word by word. The run before the tributary's evaluation word
(``4 * index``) is aimed to end ``round(1024 / (N - 0.5))`` words before it,
half a client word, moved by ``bank mod 4 - 2`` words so that the banks do not
all aim at the same words, and the other runs are aimed evenly spaced before
it. A caller can name another end word for that run. At every
word the compiler starts the runs of free banks whose target has come, or that
must start to finish the bank's runs by word 255, as long as their smallest
byte counts fit into the next two words. The first data slots are then filled
up to the capacity of the next word (64 bytes, or 56 in the first word of a
cell), because no later run can use it. No run starts at word 254 or 255, so
word 0 of every map is idle or a preload in every bank and any two maps can
follow each other.

The bytes of each word go to shuffled payload positions (bytes 8 to 63 in the
first word of a cell, 0 to 63 otherwise). Every other network input goes to a
remaining output, either at random or, for short images, to its own lane
where that is free, which leaves words without data with all switches
straight. The looping algorithm then sets the switches for the whole
128-lane permutation.

The checker raises ``MapRuleError`` with every violation found:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - field
     - reserved bit 0 and count at most 8 on every field but a preload,
       justification only on a data slot, and not on a slot of one byte
   * - word
     - byte count within the capacity of the word
   * - line positions
     - every data lane routed to a payload position of its word
   * - gather rule
     - every data slot continues a run that a preload of the same tributary
       opened in that bank with only idle words between, and no run exceeds
       16 bytes; the map is walked twice, once after its own word 255 and
       once after word 255 of a given active map
   * - placement
     - the placement rules of the specification's "FIFO fill budget": the last
       data slot before the evaluation word 3 to 5 bytes of the client before
       it (``N`` of 5 or more), and the allocation less the bytes read within
       -5 and +12.5 bytes from the evaluation word, falling by at most 16.5
   * - word 0
     - idle or a preload in every bank
   * - switch
     - given an active map, each tributary that both maps carry with the same
       allocation keeps its bytes, one justification slot and the placement
       rules over the active map's words from its evaluation word followed by
       the new map's words before it
   * - allocation
     - each tributary has its ``N`` bytes and exactly one justification slot

Map images and tributary files
------------------------------

``python3 -m model.cases`` (run from the repository root) writes every file
of ``tests/cases`` again from fixed seeds, with the same bytes each time. A
map image holds one map window write per line, four hex digits of byte
address and eight of data, for the words that are not zero. It is meant to be
written after a clear command, and its last line is ``FFFFFFFFFFFF``. A
tributary file has one line per tributary 0 to 511, with four hex digits of
``N`` and eight of the nominal client rate in bytes per 256 multiframes, both
zero for an inactive tributary. Both files begin with ``//`` comment lines
that name the generator.

.. list-table:: Test cases (figures printed by ``python3 -m model.cases``)
   :header-rows: 1

   * - case
     - tributaries (``N``)
     - writes
     - built as
   * - ``basic``
     - 0 (8), 1 (16), 17 (24), 33 (40), 100 (30), 255 (12), 300 (3), 511 (64)
     - 558
     - compiled, clients at ``N - 0.5``
   * - ``justify``
     - 5 (20), 22 (20)
     - 115
     - compiled; client 5 at 19.10 and client 22 at 19.90 bytes per
       multiframe, so one mostly stuffs and the other mostly sends data
   * - ``steady_a``, ``steady_b``
     - 3 (16); 35 (47)
     - 42, 112
     - compiled alone; clients at 4,095 and 11,779 bytes per 256 multiframes,
       close to ``N`` and to ``N - 1``
   * - ``switch_a``, ``switch_b``
     - 18 (20), 40 (10), 135 (32), 178 (24), 274 (16), 284 (18)
     - 286, 320
     - compiled with the same tributaries. Map A starts runs of 274 and 284
       with a preload at word 0, map B those of 135 and 178, and the runs of
       18, 40, 274 and 284 end earlier in map B, 3.4 bytes of their clients
       before the evaluation word. Map A keeps 135 and 178 early too, so that
       no run crosses the multiframe boundary between the maps. Each map is
       checked against the other as the active map.
   * - ``maprule``
     - 3 (16), 19 (16), 35 (10)
     - 123
     - compiled, then a data slot of tributary 35 (count 4) is added in word
       194 of bank 3 without a preload, while the window holds tributary 19.
       Its bytes go to line bytes 1, 51, 19 and 4. The generator stops
       unless the checker rejects the map.
   * - ``run``
     - 341 (32), 501 (16), 502 (16), 359 (11)
     - 178
     - slots placed by hand: bank 5 sends 341 in words 51 and 52 and 501 in
       words 54 and 55, after preloads in words 50 and 53, bank 6 sends 502
       in words 52 and 53, and bank 7 sends a lone slot of 3 bytes of 359 in
       word 11, for same-cycle write and read of one FIFO word, stale window
       and underflow
   * - ``full``
     - all 512 (30 each)
     - 8,191
     - compiled, 15,360 of the 15,872 payload bytes, runs of 15 bytes;
       clients at random rates from 29.10 to 29.90 bytes per multiframe
   * - ``allowance``
     - one of 40 bytes in every bank ``b``, at indices 0 to 16 without 5
     - 278
     - slots placed by hand (case C): preload at word ``4 * index - 22``
       with slots of 7 and 7 bytes, at ``4 * index + 51`` with 7 and 6, and
       at ``4 * index + 137`` with 7 and 6, the last with the justification
       bit, so the last data slot lies 3.1 bytes of the client before the
       evaluation word; bytes routed as straight as the network allows;
       clients at 39.008 to 39.020 bytes per multiframe
   * - ``switch_early``, ``switch_late``, ``switch_earlier``
     - 342 (13)
     - 42, 39, 37
     - one run of 7 and 6 bytes after a preload at word 21, 240 or 7
       (case D); ``switch_rule.verdict.hex`` holds the checker's verdict on
       each ordered pair, given the first as the active map

Tests
-----

``python3 -m pytest model/tests`` runs the tests, which need the ``pytest``
package. They cover the following:

* the looping algorithm routes identity, reversal and 500 random permutations,
  and refuses a list that is not a permutation;
* the full map keeps the gather rule, the word capacity and word 0 idle, its
  image decodes back to the same entries, and the bank model raises no
  map-rule alarm on it;
* a preload's allocation survives encoding, and the compiler names the
  tributary's allocation in it;
* the checker rejects a map for each of eleven faults (among them a preload
  that names another allocation, an allocation above 64 bytes and a last
  data slot 2 words before the evaluation word), a line position in the
  overhead, and a switch that breaks the boundary rule;
* the line model with all 512 tributaries demaps to the client streams over
  12 multiframes, with no overflow and no underflow from multiframe 8 on;
* the small maps, a switch from map A to B and back, and the ``maprule``
  case demap correctly, the last with one map-rule alarm and one stuff slot
  per multiframe;
* a write in the same cycle as a read of the same FIFO word reaches the
  stream through forwarding, and the stream breaks when forwarding is
  removed;
* a client near ``N - 1`` and one near ``N``, also at plus and minus
  100 ppm, are tracked without overflow, with most decisions stuff and data
  respectively, and a stuck engine is seen to overflow;
* a run placed right after its tributary's evaluation word underflows
  periodically after start-up, and the compiler's placement of the same
  tributary does not;
* the ``steady_a`` and ``steady_b`` clients, exactly paced at four phases
  and at the timing allowance with three seeds, lose no word and underflow
  no slot after start-up (multiframe 8, or 30 with the allowance), and a map
  of 36 tributaries of 10 to 40 bytes with clients 3/256 of a byte inside
  either end of their range, at the allowance, is held from multiframe 30;
  clients a whole word time early or late are seen to lose words or
  underflow;
* a client at the timing allowance on the map of case C (tributary 404, last
  data slot 3.1 bytes before its evaluation word), at 39.0088 and
  39.0098 bytes per multiframe, four seeds and 800 multiframes, loses no
  word and underflows no slot after multiframe 30 (this test failed on the
  engine before the balance estimate);
* 12 or more maps at each end of every placement rule (trailing distance of
  3 and 5 bytes, read profile near -5 and +12.5 bytes, fall near 16.5
  bytes), with clients within 0.2% of a byte above ``N - 1`` and below ``N``
  at the allowance, starting up to 4 multiframes after enabling, run for
  800 multiframes within the specification's start-up bound (no drop, no
  underflow after the first data decision, fewer than 40 bytes underflowed
  from the client's first word on), and with every threshold two bytes
  lower the same runs are seen to break it;
* tributary 19 (32 bytes in runs of 8 and 8 bytes at words 92 and 93 and at
  231 and 232) keeps the placement rules, and three starts of its client at
  31.5 and 31.9 bytes per multiframe are expected to keep the start-up bound;
  that test is marked as an expected failure, because a start-up underflow
  there leaves the balance above the window and a word is dropped (design
  review C32);
* a pair of maps that moves tributary 342's run across its evaluation word
  is refused in both directions, loses a word one way and underflows the
  other way in the bank model, and a pair that keeps the run before the
  evaluation word is accepted and switches without a drop or underflow;
* the files in ``tests/cases`` are equal to a fresh generation.

With clients at their nominal rates that start together with the line, the
FIFOs start empty, so underflow alarms are raised in the first multiframes
(up to multiframe 7 in these cases) and none after.

Limits of the model
-------------------

The model has no latency, stalls, skid register, APB, map switch command or
reset, and it writes client words in the cycle they are given. Where the
specification leaves a choice, the model takes these readings: a field with a
count above 8 sends 0x00 on the bank's eight lanes; the fill level for the
ingress full test and for the justification evaluation is taken before the
word's own pointer updates.
