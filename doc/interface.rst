Thunderbird-FGM interface
=========================

This is what is seen at the ports and in the registers of ``fgm_packer``. It is
written to verify from. The function behind it is in the *Thunderbird-FGM slot
packer specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - 
     - south
     - core clock, 870 ps
   * - ``rst_n``
     - in
     - 1
     - 
     - south
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - south
     - APB clock, 10 ns
   * - ``presetn``
     - in
     - 1
     - 
     - south
     - APB reset, active low
   * - ``client_valid``
     - in
     - 1
     - clk
     - west
     - a beat is offered
   * - ``client_ready``
     - out
     - 1
     - clk
     - west
     - the packer accepts a beat
   * - ``client_data``
     - in
     - 512
     - clk
     - west
     - eight 8-byte lane words; lane ``i`` is bits ``64i+63:64i`` and its
       byte ``j`` (the ``j``-th in stream order) is bits ``64i+8j+7:64i+8j``
   * - ``client_tag``
     - in
     - 72
     - clk
     - west
     - tributary number of lane ``i`` at bits ``9i+8:9i``
   * - ``client_tag_valid``
     - in
     - 8
     - clk
     - west
     - lane ``i`` carries a word
   * - ``line_valid``
     - out
     - 1
     - clk
     - east
     - a line word is offered
   * - ``line_ready``
     - in
     - 1
     - clk
     - east
     - the framer takes the word
   * - ``line_data``
     - out
     - 512
     - clk
     - east
     - line word; byte ``n`` at bits ``8n+7:8n``
   * - ``line_mf_start``
     - out
     - 1
     - clk
     - east
     - the word is word 0 of a multiframe
   * - ``line_map_switch``
     - out
     - 1
     - clk
     - east
     - the first word of the next map follows 9 transfers after this one
   * - ``apb_addr``
     - in
     - 16
     - pclk
     - south
     - byte address
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - south
     - APB controls
   * - ``apb_wdata``
     - in
     - 32
     - pclk
     - south
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - pclk
     - south
     - read data, valid with ``apb_ready``
   * - ``apb_ready``
     - out
     - 1
     - pclk
     - south
     - ends the access phase
   * - ``apb_slverr``
     - out
     - 1
     - pclk
     - south
     - the access failed, valid with ``apb_ready``
   * - ``apb_irq``
     - out
     - 1
     - pclk
     - south
     - an enabled alarm is set (level)
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
     - south
     - scan shift enable and test mode, low in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17 each
     - 
     - south
     - scan chains

Client and line ports follow the valid/ready rule: a transfer happens on an
edge at which both ``valid`` and ``ready`` are high. ``line_valid``,
``line_data``, ``line_mf_start`` and ``line_map_switch`` hold their values
while ``line_valid`` is high and ``line_ready`` is low. A core reset or the
clearing of ``CTRL.ENABLE`` lowers ``line_valid`` and discards an offered
word. Every client input and every line output meets a flop with no logic
between. ``line_ready`` drives the enable of the output register directly,
inside its input budget of 435 ps.

APB follows AMBA 3 APB: a setup phase with ``apb_sel`` high and
``apb_enable`` low, then an access phase that lasts until ``apb_ready`` is
high. ``apb_addr[1:0]`` is ignored and every access is 32 bits.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - contents
   * - 0x0000 to 0x7FFC
     - map window
     - RW
     - one 32-bit word of the map, see below
   * - 0x8000
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE``; bit 1 ``READ_ACTIVE`` (window reads return the active
       copy when 1, the standby copy when 0)
   * - 0x8004
     - ``STATUS``
     - RO
     - bit 0 ``ACTIVE_COPY`` (0 A, 1 B, as read by slice 0); bit 1
       ``MAP_BUSY``; bit 2 ``SWITCH_PENDING``, 1 from the acceptance of a
       switch command until slice 0 reads word 0 of multiframe ``T`` (a switch
       while disabled never sets it); bits 15:8 multiframe number and bits
       23:16 word number of the last slice 0 read, both 0 while the packer is
       disabled (enabling starts the line at word 0 of multiframe 0)
   * - 0x8008
     - ``COMMAND``
     - WO
     - bits 1:0 operation (0 none, 1 clear standby, 2 copy active to standby,
       3 switch); bits 15:8 target multiframe of a switch; reads return 0
   * - 0x800C
     - ``SWITCH_TARGET``
     - RO
     - bits 7:0 target of the pending or last switch
   * - 0x8010
     - ``ALARM``
     - RO
     - bit 0 any overflow, bit 1 any protocol error, bit 2 any map-rule
       alarm, bit 3 any underflow (OR of the bank registers below)
   * - 0x8014
     - ``IRQ_ENABLE``
     - RW
     - bits 3:0 enable ``apb_irq`` for the ``ALARM`` bits
   * - 0x8018
     - ``DROP_COUNT``
     - RO, write clears
     - words dropped for a full FIFO or a protocol error, saturating at
       2^32 - 1
   * - 0x801C
     - ``LINE_WORDS``
     - RO, write clears
     - line transfers, wrapping
   * - 0x8020
     - ``OVERFLOW_BANKS``
     - RW1C
     - bit ``b``: a word for bank ``b`` was dropped for a full FIFO
   * - 0x8024
     - ``PROTOCOL_BANKS``
     - RW1C
     - bit ``b``: a beat had two or more words for bank ``b``
   * - 0x8028
     - ``MAP_RULE_BANKS``
     - RW1C
     - bit ``b``: bank ``b`` found its window on another tributary, or a
       malformed field
   * - 0x802C
     - ``UNDERFLOW_BANKS``
     - RW1C
     - bit ``b``: a data slot of bank ``b`` found too few bytes
   * - 0x8040 + 4b
     - ``OVERFLOW_FIRST[b]``
     - RO
     - bits 8:0 the tributary of the first word dropped for a full FIFO in
       bank ``b`` while its ``OVERFLOW_BANKS`` bit was clear or being cleared;
       tributary ``b`` after a core reset
   * - any other address from 0x8000
     - 
     - 
     - ``apb_slverr``; reads return 0

Map window: the byte address ``{entry[7:0], slice[1:0], word[2:0], 2'b00}``
reaches bits ``32*word+31 : 32*word`` of slice ``slice`` of map entry
``entry``.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - APB map write to the standby copy
     - read-modify-write of the 256-bit slice word through the standby
       macro's port, indivisible; OKAY
   * - APB map write while ``MAP_BUSY`` (clear, copy or switch in progress)
     - ``apb_slverr``, nothing written
   * - APB map write whose slice is found active in its write cycle
     - ``apb_slverr``, nothing written (cannot happen outside ``MAP_BUSY``)
   * - APB read of the standby copy
     - read through the standby port
   * - APB read of the active copy, packer enabled
     - captured when the line's read of that entry is registered, on an
       advancing edge; if that does not happen within 1,024 core cycles of the
       request reaching the core, ``apb_slverr``
   * - APB read of the active copy, packer disabled
     - read through the active port, which is then idle
   * - command while ``MAP_BUSY``
     - ``apb_slverr``, ignored; operation 0 is no command and ends OKAY
   * - switch, ``(T - M) mod 256`` of 0, or of 1 after slice 0 has read word
       247
     - ``apb_slverr``, ignored
   * - copy while disabled
     - ``apb_slverr``, ignored
   * - switch while disabled
     - copies exchanged at once; OKAY
   * - ingress write and gather read of one tributary in one cycle
     - both use the pointers before the edge (the write's full check too);
       the write's bytes count from the next cycle
   * - ingress write and bank read of one SRAM word in one cycle
     - the write data is forwarded into the window
   * - beat with two or more words for one bank
     - all words for that bank dropped, ``PROTOCOL_BANKS`` bit set,
       ``DROP_COUNT`` advanced by each; the beat's other words are kept
   * - word for a full FIFO (more than 24 bytes held)
     - dropped, ``OVERFLOW_BANKS`` bit and ``OVERFLOW_FIRST`` set,
       ``DROP_COUNT`` advanced
   * - data slot with too few bytes
     - stuff sent, read pointer unchanged, ``UNDERFLOW_BANKS`` bit set
   * - data slot whose window holds another tributary
     - stuff sent, read pointer unchanged, ``MAP_RULE_BANKS`` bit set
   * - ``line_ready`` low, at any pipeline position
     - every stage holds, the output and skid registers keep up to two words,
       no word is lost or repeated
   * - core reset alone
     - as in the specification; APB accesses end with ``apb_slverr`` until
       the APB side sees the reset end
   * - APB reset alone
     - slave and crossing idle; the core keeps running; an access that
       starts in the first cycle after ``presetn`` rises waits until the slave
       leaves reset and then completes normally
   * - both resets
     - both of the above

Minimum reset length: 16 ``clk`` cycles and 4 ``pclk`` cycles, for either
reset and for both together.

Further rules
-------------

* A map window read that needs a macro port (the standby copy, or the active
  copy while the packer is disabled) ends with ``apb_slverr`` while
  ``MAP_BUSY`` is set.
* When ``ENABLE`` falls, a pending or started switch completes at once, a
  copy in progress is abandoned after the entries read up to that edge, and a
  clear in progress completes. ``MAP_BUSY`` falls when neither a copy nor a
  clear is left.
* ``SWITCH_TARGET`` holds ``T`` of the last accepted switch command, also of
  one accepted while the packer is disabled.
* Writes to read-only registers are ignored and end OKAY.
* A clearing write to ``DROP_COUNT`` or ``LINE_WORDS`` keeps the increment of
  the cycle in which it acts. Software stalls the line first for an exact
  count.
* A line transfer is counted in ``LINE_WORDS`` even on the edge at which the
  packer is disabled.
* Clearing ``CTRL.ENABLE`` holds the datapath in reset: FIFOs, pointers,
  pipeline and justification decisions are cleared, the map and the
  registers keep their contents.
* The drop of a word taken within one ``clk`` edge of the one at which
  ``ENABLE`` is cleared may be missing from ``DROP_COUNT`` and from the alarm
  registers.
* A client word counts in its FIFO's fill at most 8 ``clk`` cycles after its
  transfer.
* A tributary's client must send each word within 0.1 of a word time of when
  it is due at the client's rate, which must lie inside the rate range of the
  tributary's allocation. From an empty FIFO, at enabling or later, such a
  client loses no word, its tributary's slots underflow in fewer than 40
  bytes in all from the client's first word on, and no slot underflows after
  the tributary's first data decision. An exactly paced client that starts at
  enabling sees no underflow after the first 8 multiframes. An underflow
  beyond these bounds is a fault. Two exceptions are not bounded: a start-up
  underflow can leave the balance above the FIFO's window, so that a client
  near ``N`` later drops a word, and a framer that takes line words unevenly
  moves the balance by the production over its stalls (specification,
  Justification; design review C31 and C32).
* ``client_ready`` falls at the third ``clk`` edge after ``rst_n`` falls (two
  synchronizer stages and its own register), so beats may still be accepted
  at the first three edges; their words are cleared with the FIFOs. The core
  registers are reset at the fifth ``clk`` edge after ``rst_n`` falls and the
  datapath at the sixth, which is the last edge at which a line word can be
  transferred.
* The APB side sees a core reset, and its end, within 5 ``pclk`` cycles. A map
  write in flight when the core reset starts is either completed or not made;
  no other word changes.
