Thunderbird-FGM slot packer specification
==========================================

The Thunderbird-FGM slot packer takes up to 512 client tributaries, each below
1 Gb/s, from a 512-bit client bus and packs them byte by byte into the 512-bit
line bus of the 400G uplink framer. The line carries multiframes of 256 words
of 64 bytes, grouped into 64 cells of four words. A slot map, read once per line
word, names the tributary and byte count that each of the 16 FIFO banks sends
in that word, and sets every switch of a 128-lane byte-wide Benes network that
puts those bytes in their line positions. The block is one flat level,
``fgm_packer``, built on ASAP7 with RVT and LVT cells only. One layout serves
two speed grades, with the core clock at 1.15 GHz (870 ps) or 1.25 GHz
(800 ps).

Ports, registers and the outcome of requests that meet on one resource are in
the interface description (see *Thunderbird-FGM interface*). This document
gives the function, the sizes and the implementation plan.

Sizes
-----

``NUM_BANKS`` is the size parameter. It is set once, in ``fgm_packer``, to 16,
and every other size follows from it.

.. list-table::
   :header-rows: 1

   * - quantity
     - value at 16 banks
     - derivation
   * - tributaries
     - 512
     - fixed by the product
   * - tributaries per bank
     - 32
     - 512 / 16
   * - FIFO per tributary
     - 32 bytes, 4 SRAM words of 8 bytes
     - 128 words / 32 tributaries
   * - bank SRAM
     - 16 x fakeregfile_128x64 (1R1W)
     - one per bank
   * - network lanes
     - 128
     - 8 byte lanes per bank
   * - network stages
     - 13
     - 2 log2(128) - 1
   * - switches
     - 832
     - 13 x 64
   * - map entry
     - 1,024 bits
     - 16 x 12 bank bits + 832 settings
   * - map SRAM
     - 8 x fakeram7_256x256 (1RW)
     - two copies of four 256-bit slices

Tributary ``t`` lives in bank ``t mod 16`` at index ``t div 16``. Its FIFO is
SRAM words ``4*index`` to ``4*index+3``. Byte ``k`` of its stream is stored in
byte lane ``k mod 8`` of FIFO word ``(k div 8) mod 4``, with byte lane ``j`` at
bits ``8j+7:8j`` of the SRAM word.

At 8 banks each bank would have to serve 64 tributaries from 256 reads per
multiframe. Each tributary needs at least two preload reads per multiframe
under the run-length limit below, so 128 of the 256 reads would be preloads
and the line could carry only about half its payload. The design is therefore
built and signed off at 16 banks.

Line format
-----------

A multiframe is 256 line words, numbered 0 to 255 in the order of transfer.
Enabling the packer starts the line at word 0 of multiframe 0. A cell is four
consecutive words, so word ``w`` lies in cell ``w div 4``. Line byte ``n`` is
``line_data[8n+7:8n]``.

Bytes 0 to 7 of the first word of every cell (``w mod 4 = 0``) are the cell
overhead, written by the output stage over whatever the network delivers
there.

.. list-table:: Cell overhead
   :header-rows: 1

   * - byte
     - contents
   * - 0
     - bits 5:0 cell number ``c = w div 4``; bit 6 multiframe start (``c = 0``);
       bit 7 map copy used for this word (0 copy A, 1 copy B)
   * - 1
     - justification bits of banks 0 to 7 (bit ``b`` for bank ``b``) for
       index ``c mod 32``
   * - 2
     - justification bits of banks 8 to 15 (bit ``b - 8``) for index
       ``c mod 32``
   * - 3
     - multiframe number, modulo 256
   * - 4 to 6
     - 0x00
   * - 7
     - check byte, the XOR of bytes 0 to 6

A justification bit of 1 means that the justification byte of tributary
``16 * index + bank`` carries data in the next multiframe, and 0 means that it
carries stuff. Each index is therefore signalled in cells ``c`` and ``c + 32``
of the multiframe before the one in which it applies. After a core reset, or
while the packer is disabled, every decision is stuff, so the first multiframe
after enabling uses stuff for every justification byte.

The payload of a multiframe is 256 x 64 - 64 x 8 = 15,872 bytes. A byte
position that appears once per multiframe carries 8 bits per multiframe; with
the framer taking about 70% of the 1.15 GHz cycles, a multiframe lasts about
318 ns and one byte position carries about 25 Mb/s.

Slot map
--------

A map entry describes one line word. It has 1,024 bits in four 256-bit slices,
and each slice is one fakeram7_256x256 word at the entry's address.

.. list-table:: Map entry
   :header-rows: 1

   * - slice
     - bits
     - contents
   * - 0
     - ``12b+11 : 12b`` for ``b`` = 0 to 15
     - bank field of bank ``b``
   * - 0
     - 255:192
     - settings of network stage 0 (bit ``192 + j`` for switch ``j``)
   * - 1
     - ``64(s-1)+63 : 64(s-1)``
     - settings of stage ``s`` = 1 to 4
   * - 2
     - ``64(s-5)+63 : 64(s-5)``
     - settings of stage ``s`` = 5 to 8
   * - 3
     - ``64(s-9)+63 : 64(s-9)``
     - settings of stage ``s`` = 9 to 12

.. list-table:: Bank field
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - 4:0
     - index
     - tributary index in the bank (tributary ``16 * index + b``)
   * - 8:5
     - count
     - bytes sent in this word, 0 to 8
   * - 9
     - preload
     - load the read window of tributary ``index``
   * - 10
     - justification
     - the slot's last byte is the tributary's justification byte
   * - 11
     - reserved
     - written 0, ignored

A preload names its tributary's allocation ``N`` (see Justification) in the
bits that it does not otherwise use. Bits 11:10 and 8:5 hold ``N - 1``, bit 11
its bit 5, bit 10 its bit 4 and bits 8:5 its bits 3:0, so a preload can name
1 to 64 bytes.

A field with count 0 and preload 0 is idle. A field with count 1 to 8 and
preload 0 is a data slot. The bytes of a data slot leave bank ``b`` on network
inputs ``8b`` to ``8b + count - 1``, in stream order. Every other network input
carries 0x00 in that word.

Benes network
-------------

The network has 128 lanes and 13 stages of 64 switches. Let ``x[s]`` be the
lane vector that enters stage ``s``, with ``x[0]`` the bank lanes. Stage ``s``
pairs lanes ``2j`` and ``2j+1`` in switch ``j``, and exchanges them where the
switch's setting bit is 1. Between stages the lanes are rewired inside blocks
of ``m`` lanes (local position ``p`` counted from the block's first lane):

* after stages 0 to 5, ``m = 128 >> s``, and local lane ``2j`` goes to local
  ``j`` and local lane ``2j+1`` to local ``m/2 + j`` (an unshuffle);
* after stages 6 to 11, ``m = 128 >> (11 - s)``, and local lane ``j`` goes to
  local ``2j`` and local lane ``m/2 + j`` to local ``2j+1`` (a shuffle).

The outputs of stage 12 are the network outputs. Outputs 0 to 63 are line
bytes 0 to 63, and outputs 64 to 127 are not used. Every permutation of the
128 lanes can be set. The map compiler sets the switches by the looping
algorithm.

Gather rule
-----------

A bank SRAM gives one 8-byte word per cycle, and a slot of up to 8 bytes at
any byte offset can span two words. Each bank therefore holds a read window of
two words of one tributary, the *window tributary*: the word that holds the
read pointer ``rp`` (kept in a 64-bit window register) and the next word, read
in the slot's own cycle.

.. list-table:: Slot actions in bank ``b``
   :header-rows: 1

   * - slot
     - condition
     - SRAM word read
     - result
   * - preload
     - always
     - ``rp div 8`` of ``index``
     - window tributary set to ``index``, window register loaded
   * - data
     - window tributary is ``index``, and the FIFO holds at least ``need``
       bytes
     - ``(rp div 8) + 1``
     - ``count`` bytes sent from the window at offset ``rp mod 8``; ``rp``
       advances by ``need``; the window register takes the new word if the
       pointer crossed into it
   * - data
     - window tributary is not ``index``
     - ``rp div 8`` of the window tributary
     - stuff sent, map-rule alarm, no pointer change
   * - data
     - FIFO holds fewer than ``need`` bytes
     - ``rp div 8``
     - stuff sent, underflow alarm, no pointer change
   * - idle
     - always
     - ``rp div 8`` of the window tributary
     - nothing sent

``need`` is ``count``, less one when the justification bit is set and the
tributary's decision for this multiframe is stuff. A data slot whose ``need``
is 0 (count 1, justification, decision stuff) sends one stuff byte and acts as
a slot that consumes no data. A slot that consumes no data reloads the window
register from word ``rp div 8`` of the window tributary, with forwarding. This keeps
the window register equal to the FIFO's contents after an empty FIFO has been
written. When the ingress writes the word that the bank reads in the same
cycle, the bank forwards the write data, because the SRAM returns the old
contents.

A preload raises no alarm, whatever its bits 11:10 and 8:5 hold. A data slot with a count above 8, or a justification bit
with count 0, raises the map-rule alarm, sends stuff on all eight lanes and
consumes no data. Stuff is 0x00 on every lane of the slot. After a reset the
window holds no tributary, so every data slot raises the map-rule alarm until
the bank's first preload.

The map compiler must keep the rule: the first data slot of a run of one
tributary in one bank follows a preload of that tributary in an earlier word of
that bank, with only idle words of that bank between them. Across a map
switch, word 0 of the new map in every bank is idle, a preload, or a data slot
of the tributary that word 255 of the active map leaves in the window.

FIFO fill budget
~~~~~~~~~~~~~~~~

The ingress writes whole 8-byte words, so a FIFO accepts a word only while it
holds at most 24 bytes. The fill level is ``8 * wp - rp`` modulo 64, with
``wp`` the write pointer in words. Count a tributary's balance as the bytes its
client has produced, at its own rate, less the bytes read. The fill lags the
balance by the part of the client's next word that is not yet written, 0 to 8
bytes. A run of ``R`` bytes therefore finds its bytes whatever that part is
when the balance before it is at least ``R + 7``, and no word is refused while
the balance at the top of the swing is at most 32. For runs of 16 bytes this
leaves a window of 9 bytes, in which the justification engine must hold the
balance although no single fill sample tells it better than to 8 bytes
(see Justification).

The map compiler and its checker keep these placement rules, as rules of the
design, for a tributary of ``N`` allocated bytes, evaluated at word
``4 * index``:

* a run carries at most 16 bytes (two full data slots);
* for ``N`` of 5 or more, the last data slot before the evaluation word lies
  between ``3 * 256 / N`` and ``5 * 256 / N`` words before it, that is 3 to 5
  bytes of the client, about half a client word;
* counted from the evaluation word, ``N * k / 256`` less the bytes read in the
  ``k`` words from it stays between -5 and +12.5 bytes for every ``k``, and
  falls by at most 16.5 bytes from any word to a later one;
* for every ``N``, the last data slot before the evaluation word lies at least
  4 words before it, because the bank's estimate of a slot takes the three
  cycles after the slot's pointer stage;
* ``N`` is at most 64, the most that a preload can name.

The compiler places the run that ends before the evaluation word first, then
the others evenly spaced before it, and staggers the banks by a word so that
the runs of one index do not aim at the same words. It never emits a
justification slot of count 1.

A client word may be sent up to 0.1 of a word time (0.8 bytes of the client)
before or after it is due. The justification engine estimates the balance
itself (see Justification), to within ``e`` bytes on either side:

``e = (0.8 (N - 0.5) + 0.5 (9.6 + d)) / (N - 1) + (N - 0.5) / 256``

Here 0.8 bytes is the timing allowance credited at ``N - 0.5`` bytes per
multiframe to a client just above ``N - 1``, 9.6 bytes is the longest
production between two client words (one early, the next late), over which,
and over the trailing distance ``d`` (at most 5 bytes, or ``N`` where no rule
bounds it), the rate ``N - 0.5`` is off by up to half a byte per multiframe,
and the last term is the age's step of two words. For ``N`` of 3 or less the
estimate is the fill alone, which lies from 0.8 bytes above to ``8.8 + d``
bytes below the balance. The estimate crosses the decision threshold ``T``
within those errors of the balance, a decision moves the balance by up to a
byte a multiframe, and a stuff decision whose slot follows the evaluation
word acts a multiframe late. The balance at the evaluation word therefore
stays between ``T - e - 1`` and ``T + e + 2``, and along the read profile
between ``T - e - 1 - 5`` (less the rate's shortfall over the multiframe, and
above ``-N`` where ``N`` is small) and ``T + e + 2 + min(12.5, N)``.

At the allowance, and counting that the fill is a whole number of bytes, a
run needs a balance of at least 7.8 bytes after it, and a write is taken while
the balance is below 32.2 bytes. With the thresholds of Justification the
balance stays inside these limits for every ``N`` from 2 to 64: the smallest
margin is 0.08 bytes, at ``N = 5`` on the low side, and the high side keeps at
least 0.15 bytes (``N = 13``), by ``scripts/fill_budget.py``. A whole word
early or late cannot be held by any rule: with 16-byte runs and 8-byte writes
the window above has 9 bytes, and such a client needs 16 of them whatever the
justification rule.

Justification
-------------

Each tributary has exactly one justification slot per multiframe. Its engine
decides data for the next multiframe when its estimate of the balance at the
evaluation word reaches the threshold of the tributary's allocation ``N``,
otherwise stuff:

.. list-table:: Decision thresholds
   :header-rows: 1

   * - ``N``
     - threshold
   * - 2 to 3
     - 14 bytes (3,584/256)
   * - 4 to 7
     - 16.625 bytes (4,256/256)
   * - 8 to 11
     - 16.25 bytes (4,160/256)
   * - 12 to 64
     - 16.0625 bytes (4,112/256)

The threshold is a byte higher while a data decision's justification byte is
still to be read: for a slot at or after the evaluation word, when the
decision just taken there is data, and for a slot before it, when the
multiframe's decision is data and the tributary's justification slot is later
in the multiframe (the justification slot itself reads that byte).

The estimate is made at every data slot of the window tributary with a count
of 1 to 8, sent or underflowed, for the tributary's next evaluation word. It is
the fill that the slot leaves (the fill before it, less the bytes it consumed)
plus the client's production since its latest word, in 1/256 byte:
``256 * left + min((2N - 1) * age, 3840)``, with ``age`` the time from the
bank's acceptance of that word to the evaluation word in steps of two words.
The production is credited at ``N - 0.5`` bytes per multiframe and for at
most 15 bytes, which is more than a client inside the allowance produces
between its latest word and the evaluation word, so a client that has not
started or has paused, whose stamp is old, cannot bring the estimate of an
empty FIFO to a threshold. For ``N`` of 3 or less a client word can take
longer than the stamps reach (1,024 words), so the estimate is
``256 * left`` alone. The evaluation at the evaluation word takes the result of
the tributary's latest such slot, which the map keeps at least 4 words ahead.

Each bank keeps, per tributary, the word time of its latest accepted word in
steps of two words (9 bits), whether its justification slot of the multiframe
is still ahead, and the result of its latest data slot. The word time is that
of the word in the pointer stage, counted over four multiframes of advancing
cycles. The allocation comes from the window's preload (see Slot map). The
age is counted from the stamp to the slot modulo 1,024 words and from the
slot to the evaluation word (1 to 256 words), so it never wraps. A reset
clears the stamps, the marks and the results.

A tributary of ``N`` allocated bytes per multiframe carries ``N`` or
``N - 1`` bytes, and tracks any client rate between the two. The map compiler
gives a tributary of nominal rate ``r`` bytes per multiframe
``N = floor(r) + 1`` bytes, and refuses a rate within 100 ppm of a whole
number of bytes, so that a client offset of plus or minus 100 ppm stays
inside the range.

Bank ``b`` evaluates index ``c`` when the first word of cell ``c``
(``c`` = 0 to 31) passes its pointer stage, and keeps the result for the next
multiframe. The fill and the flag are taken as they stand before that edge, as
the gather's own fill check takes the pointers. The decisions take effect
together when word 0 of the next multiframe reaches the pointer stage.

After enabling, every decision is stuff and every FIFO is empty, so the data
slots of a tributary underflow until its client has filled the FIFO past what
they need. For a client that starts with an empty FIFO when the packer is
enabled and sends each word at the first beat after it is due, underflows
stop within the first 8 multiframes. For a client that sends each word
within the allowance, at enabling or at any later time, from an empty FIFO,
no word is dropped, the tributary's slots underflow in fewer than 40 bytes in
all from the client's first word on, and no slot underflows after the
tributary's first data decision. Before its first word every data slot of the
tributary underflows. A client just above ``N - 1`` can take many multiframes
to reach its first data decision, because each stuff decision raises its
balance only by its rate's excess over ``N - 1``, so the bound is given in
bytes rather than multiframes. It follows from the rules: an underflowing slot
finds a balance below its need plus 8.8 bytes, the client's first word brings
at least 7.2 bytes, and until the first data decision the slots ask for at
most 17.5 bytes more than the client produces (the profile's fall and one
stuff byte), so the underflowed bytes stay below 16.8 - 7.2 + 17.5 + 8 = 35.1.
From the first data decision on, the estimate holds the balance inside the
FIFO fill budget. The reference model's sweep of maps at the ends of every
placement rule, with clients starting up to 4 multiframes late, found at most
20 bytes (run 49).

The bound does not hold where a start-up underflow leaves the balance above
the fill budget's window. A slot whose fill is short only by the client's next
word underflows with a balance of up to its need plus 7.8 bytes, and the bytes
it did not read stay in the FIFO. Where the read profile then rises by more
than about 14 bytes before the next run, the balance at the profile's top
exceeds 32.2 bytes, and a data decision removes the excess only at ``N - r``
bytes a multiframe. Tributary 19 (32 bytes in runs of 8 and 8 at words 92 and
93 and at 231 and 232) with an exactly paced client at 31.5 or 31.9 bytes per
multiframe drops a word in 7 of 600 starts in the reference model. No
placement rule that keeps a full map compilable excludes this, and the README
lists it as a miss.

Pipeline
--------

Cycles count from the cycle in which a word's address is applied to map
slice 0 (cycle 0; the macro latches the address on the edge that ends it). A
stall holds every stage.

.. list-table::
   :header-rows: 1

   * - cycle
     - work
   * - 0
     - word counter addresses slice 0 of both copies
   * - 1
     - slice 0 read, copy select, map register beside the slice 0 macros
   * - 2
     - bank fields carried to each bank and registered there; stage 0
       settings delayed
   * - 3
     - pointer lookup, fill check and pointer update; bank SRAM read address;
       slice 1 address
   * - 4
     - bank SRAM read, forwarding, window select, aligned register; slice 2
       address; slice 1 settings register
   * - 5
     - network stages 0 to 4, section register; slice 3 address; slice 2
       settings register
   * - 6
     - network stages 5 to 8, section register; slice 3 settings register
   * - 7
     - network stages 9 to 12, section register
   * - 8
     - overhead insertion, output register

Slices 1, 2 and 3 are addressed 3, 4 and 5 advancing cycles after slice 0, so
each setting reaches its section through one settings register beside the
macros. Only the stage 0 settings travel through flops (cycles 2 to 4).

The latency ``L`` is 9: a word whose slice 0 address is applied in cycle 0 is
on ``line_data`` in cycle 9 when nothing stalls. With stalls, exactly ``L``
advancing cycles separate the two.

Flow control
------------

The framer pulls words with ``line_ready``, on average in about 70% of cycles.
The output stage holds two words, an output register that drives the line
ports and a skid register. ``line_ready`` is used in the cycle it arrives: the
output register takes the next word on every edge at which it is empty or its
word is transferred. All other stages advance together on the registered
advance enable, which is high when at most one of the two output-stage words
will be occupied after the current edge. A word that the pipeline delivers can
therefore always be stored, and the pipeline fills while the framer waits for
``line_valid``. With ``line_ready`` held high the block gives one word per
cycle.

Every SRAM keeps its chip enable (or read enable) high and takes its address
through a multiplexer: the new address on an advancing edge, and otherwise a
register that holds the last address applied on an advancing edge. A stalled
SRAM therefore reads the same word again, and the bank's write forwarding is
applied on every edge.

The ingress never stalls. A word for a full FIFO is dropped and counted. A
beat with two or more words for one bank is a protocol error, and all of those
words are dropped. ``client_ready`` is low while the core is in reset or the
packer is disabled.

Map switch
----------

APB writes go only to the standby copy. The active copy is switched at a
multiframe boundary by a switch command that names the target multiframe
``T``.

* A switch command is accepted when ``(T - M) mod 256`` is 2 or more, or when
  it is 1 and slice 0 has not yet read word ``256 - L`` = 247 of the current
  multiframe ``M``. Otherwise it ends with ``apb_slverr``.
* The switch is decided once, when slice 0 reads word 247 of multiframe
  ``T - 1``. That read sets a flag that travels with word 247 to the output,
  where ``line_map_switch`` is asserted with its transfer. Word 0 of multiframe
  ``T``, the first word under the new map, is transferred exactly ``L`` = 9
  transfers later.
* The same decision makes each slice change copy at its own read of word 0 of
  multiframe ``T``, so every bit of that word comes from the new copy.
* While the packer is disabled, a switch command exchanges the copies at once
  and ``T`` is ignored. Software selects a complete map this way before it
  enables the packer, because after a reset copy A is active and its contents
  are unknown at power-up.

A switch is hitless for every tributary that both maps carry with the same
allocation ``N`` when the pair keeps one more rule. Read as one multiframe,
the active map's words from the tributary's evaluation word to word 255
followed by the new map's words 0 up to the evaluation word must carry its
``N`` bytes with one justification slot and keep the placement rules (see FIFO
fill budget). The tributary therefore reads the same bytes before its
evaluation word in both maps, so its balance does not move by a run at the
switch. The map checker applies the rule given the active map, as it does the
word 0 rule of the gather. A tributary that only one of the maps carries, or
whose allocation changes, is not switched hitlessly.

Map-busy is set from an accepted command until all four slices have finished
with it. Map writes and further commands then end with ``apb_slverr``.

Clear writes zeros to every entry of the standby copy, 256 cycles. Copy
writes each entry of the active copy to the standby copy as slice ``k`` of the
active copy is read for the line, over the next 256 advancing reads of each
slice. Copy is refused with ``apb_slverr`` while the packer is disabled,
because the active copy is then not read.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - core
     - ``clk``
     - 870 ps (1.15 GHz grade) or 800 ps (1.25 GHz grade)
     - everything but the APB slave
   * - APB
     - ``pclk``
     - 10 ns
     - the APB slave and its half of the crossing

The clocks are asynchronous. The only crossings are the APB request and
acknowledge (toggles through two-flop synchronizers, with address, data and
response held stable while a toggle crosses; the core changes the response
only on the edge at which it toggles the acknowledge, at a core reset too),
the alarm interrupt into ``pclk``, and each reset into the other domain.

Every flop has a synchronous reset or none, because the ASAP7 scan flops have
no asynchronous reset. ``rst_n`` and ``presetn`` pass through two-flop
synchronizers, so both edges of each internal reset are synchronous and no
flop sees a reset edge inside its setup window. In the core, the synchronized
reset first clears ``client_ready`` and blocks the start of a map write. The
core registers are reset at the fifth ``clk`` edge after ``rst_n`` falls and
the datapath (FIFOs, pointers, pipeline, output and skid registers) at the
sixth, because the datapath reset is a register loaded from the core reset.
With ``line_ready`` high, a line word can therefore still be transferred at
the sixth edge. It is a whole and correct word, and no counter or alarm
records it. While the core is in reset, every clock gate is open. In
``test_mode`` the synchronizers are bypassed and the reset pins act directly.

.. list-table:: Reset of one domain alone
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n``
     - FIFOs, pointers, pipeline and every core register are cleared: packer
       disabled, copy A active, no switch pending, alarms and counters zero.
       The map contents survive. An APB access that the core acknowledged
       before its reset ends OKAY with its data if the APB side takes that
       acknowledge before it sees the core reset. Every other access in
       flight, and one that starts while the APB side sees the core in reset,
       ends with ``apb_slverr``.
   * - ``presetn``
     - the APB slave and both halves of the crossing return to idle;
       ``apb_ready`` is low while the slave is in reset. The core keeps its
       configuration and keeps packing. A map write or command that the core
       has already taken completes.

A reset must be held low for at least 16 ``clk`` cycles and at least 4
``pclk`` cycles, with both clocks running. This covers the two synchronizer
stages of each domain, the three-cycle lead of ``client_ready`` over the
datapath reset, the crossing in both directions, every pipeline stage and the
clock gates, which are opened by the reset itself.

The block has two modes. In ``func`` both clocks run at their periods. In
``shift`` ``scan_en`` and ``test_mode`` are high and ``clk`` and ``pclk`` run at
100 MHz. Every flop is a scan flop, in 17 chains of at most 1,700 flops: chains 0
to 15 hold the ``clk`` domain and chain 16 the ``pclk`` domain. The first
synthesis gave 18,108 flops, of which about 18,000 are in the ``clk`` domain,
more than 15 chains of 1,200 can hold, so the plan's 16 chains became 17. The
balance estimate's stamps, marks and pipeline (run 49) brought the ``clk``
domain to 25,967 flops, so the chains hold up to 1,700.

Clock gates (``fgm_clock_gate``, the ASAP7 ICG) serve the advance-enable
groups: each bank's pipeline registers and window, the network sections and
the skid register. Each bank's write gate opens on a valid write or the
datapath reset, and its address and data registers load only when the write
is accepted. The output register takes ``line_ready`` through enable
multiplexers instead of gates. A gate needs its enable a gate setup (about
95 ps) before its own clock edge, which comes ahead of its registers' edge,
and ``line_ready`` arrives 435 ps into the cycle. The RTL writes the
pointer-file entries with enable multiplexers, because 1,024 instantiated
gates cut the simulator's speed to a ninth. Synthesis turns these and the
other shared enables into gates of its own: one in front of each read-pointer
entry (6 bits) and each write-pointer entry (3 bits), one for every six bits
of each bank's current decisions, and gates for the map's read-back word,
1,153 in all. The map's slice data keeps its multiplexers, because its enable
is high in every cycle in which the line takes words, so its gates would
never close. The decision bits that are written one at a time keep their
multiplexers too. Every gate takes ``scan_en`` on its test enable, so that
every register shifts.

Timing budgets
--------------

The core clock is 870 ps in the 1.15 GHz grade and 800 ps in the 1.25 GHz
grade, at the slow corner (SS, 0.63 V, 100 C), with 26 ps of setup
uncertainty and 5% early and late derates on cells and nets (10% on the SRAM
macros, whose views are typical only). That leaves about 800 or 730 ps of
logic and wire per cycle. The SRAMs give read data 218 ps after the clock
(typical view) and want their inputs 50 ps before it. The neighbours and
their wiring are the same for both grades, so the port delays outside the
block stay as specified, and the faster grade takes its 70 ps from the
block's share of each port path.

.. list-table::
   :header-rows: 1

   * - path
     - budget at 870 ps
     - budget at 800 ps
     - remark
   * - client inputs to the input register
     - 870 - 350 - 26 = 494 ps
     - 800 - 350 - 26 = 424 ps
     - a flop at the port, no logic
   * - input register to ``client_ready`` output
     - 870 - 390 - 26 = 454 ps
     - 800 - 390 - 26 = 384 ps
     - ``client_ready`` is a flop
   * - ``line_ready`` to the output register's enable multiplexers and the
       advance registers
     - 870 - 435 - 26 = 409 ps
     - 800 - 435 - 26 = 339 ps
     - a buffer tree to the 514 enable multiplexers
   * - output register to line outputs
     - 870 - 390 - 26 = 454 ps
     - 800 - 390 - 26 = 384 ps
     - flops at the port
   * - pointer loop (index register, lookups, fill check, read address, SRAM
       setup)
     - about 800 ps
     - about 730 ps
     - the decision and need are registered with the bank field, one cycle
       ahead
   * - SRAM read, forwarding, window select, aligned register
     - about 580 ps after the SRAM's 218 ps
     - about 510 ps after it
     - 
   * - map SRAM read to the window access registers
     - one cycle for the macro select into ``port_word``, one for the word
       select and merge
     - the same
     - the access state machine waits a cycle for it
   * - network section of four or five stages
     - about 800 ps
     - about 730 ps
     - mostly wire across the band
   * - APB inputs and outputs
     - 4.0 ns at 10 ns
     - 4.0 ns at 10 ns
     - 

The clock tree is built to at most 380 ps of insertion delay and 60 ps of
skew at the slow corner. Both neighbours are built to the same latency, so
port budgets count from the mean clock arrival at the registers. Skew is
measured over the clock pins of every register (through the clock gates) and
of every SRAM; a clock gate's own clock pin counts for insertion delay only.

Floorplan
---------

The outline is a rectangle of 1.2:1 with its long side east-west, sized so
that cells, taps and macros fill 56% of the core after synthesis and scan
insertion. The first full netlist (86,254 cells, 13,581 um2 of cells after
scan insertion, 26,838 um2 of macros) gave a die of 296.8 x 248.4 um with a
1.08 um core margin.

The RTL was frozen at commit c9b995e. Its netlist has 85,483 cells after
synthesis, 13,700 um2 of cells after scan insertion and 26,838 um2 of macros,
which at 56% give a core of 295.056 x 246.24 um (1.198:1) and a die of
297.216 x 248.4 um. The flow's outline is fixed at that core. From the freeze
on, an RTL change needs a reason from a report, a review or a failing test.

Data flows west to east. The client pins stand on the west edge in lane
order, the line pins on the east edge in byte order, and the APB, scan, clock
and reset pins on the south edge under the bank columns. Pins alternate
between M4 and M6 on the east and west edges and between M5 and M7 on the
south edge.

The 16 bank SRAMs stand in four columns of four in the western third. Columns
0 and 1, and 2 and 3, are mirrored pairs whose pin edges face a 16 um channel
that holds the banks' write and read logic. The map SRAMs stand in a north row
(copy A) and a south row (copy B), slice 0 at the west end and slice ``k`` of
copy B straight below slice ``k`` of copy A. Slices 0 and 1, and 2 and 3, are
mirrored pairs facing an 18 um channel that opens into the network band
between the rows. Every macro keeps a 2 um halo. An unmirrored macro stands
0.032 um off the 0.432 um placement grid, because on the grid its M4 pins lie
on M5 tracks and the router's via on each pin breaks the end-of-line rule
against the macro's own supply stripes.

Signals and clocks route on M2 to M7, clocks on M4 to M7. M8 and M9 carry
power only.

Power
-----

The supplies are VDD and VSS. The grid has M1 and M2 rails, straps on M5 and
M6 at 5.4 um, M7 at 10.8 um, and M8 and M9 at 21.6 um, with the block's
supply pins on M9. The SRAMs have their own grid on M5, M6 and M7 that lands
on their M4 supply pins; the bank SRAMs are narrower than the core's M7 pitch,
so that grid brings M5 and M7 at half the core pitch. Vias between M6 and M7
and between M8 and M9 use a wider cut pitch than the kit's default, which
breaks the cut spacing rules.

Static IR drop is at most 3% per rail, with 6 mW for each map SRAM and 3 mW
for each bank SRAM on top of the cells' power from the workload run.
