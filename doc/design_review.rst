Design review
=============

The plan was reviewed from the requirements and the plan alone, in two rounds,
by working concrete cases through it. Each fault below was shown with a
failing case. The fixes are in the *Thunderbird-FGM slot packer specification*
and the *Thunderbird-FGM interface*. The last column names the bench run
(``+test=NAME``) or flow run that covers the case; a case whose run does not
pass yet is listed in the pending file with the run's result.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A stall re-reads each SRAM at the next word's address, so map entry 17
       is lost and 18 used twice; holding the chip enable low instead gives X
       in the kit's model.
     - serious
     - Chip enable stays high; each SRAM address comes through a mux that
       holds the last address applied on an advancing edge.
     - ``workload`` (random stalls with the full map); placed timing of the
       advance-enable path
   * - R2
     - A run that starts in word 0 of a new map has no preload, so a
       tributary present in both maps loses bytes to the map-rule alarm.
     - serious
     - Boundary rule: word 0 of a new map is idle, a preload, or continues the
       window; the compiler checks the new map against the active one.
     - compiler tests; ``switch``
   * - R3
     - With stalls inside the switch window the indication is not a fixed
       count of cycles or transfers before the new map's word 0.
     - serious
     - A flag set at the read of word 247 travels with that word; word 0 of
       the new map follows exactly 9 transfers later.
     - ``switch`` (stalls around the boundary)
   * - R4
     - At 8 banks the preload reads leave room for about half the payload.
     - serious
     - Built and signed off at 16 banks.
     - cell count of the first synthesis (runs table)
   * - R5
     - An advance taken from the registered ``line_ready`` alone never fills
       an empty pipeline, and gated clocks keep the synchronous reset out.
     - serious
     - Advance from output-stage occupancy; clock gates open in reset.
     - ``line_hold`` (``line_ready`` low until ``line_valid``); four-state
       simulation after reset (``make reset-state``)
   * - R6
     - A reset of one domain alone leaves the request and acknowledge
       toggles unequal, so an access is repeated or invented.
     - serious
     - Each reset reaches both halves of the crossing; an access in flight
       ends with ``apb_slverr``.
     - ``reset_core``, ``reset_apb`` (each reset in each cycle of an APB
       transfer)
   * - R7
     - An edit after a copy command is overwritten by the copy, and a write
       to slice 3 collides with that slice's switch.
     - serious
     - Map-busy from a command until all slices are done; writes and commands
       then fail; the active test is made in the write cycle.
     - ``switch`` (copy then edit, writes around a switch, readback)
   * - R8
     - The window can load a word that the ingress writes in the same cycle.
     - minor
     - Write forwarding into the window.
     - ``window`` (same-cycle write and read)
   * - R9
     - An empty FIFO after reset lets the read pointer pass the write
       pointer, and the tributary then looks full.
     - minor
     - Underflow sends stuff, keeps the pointer and sets an alarm.
     - ``alarms``, ``window``
   * - R10
     - ``client_ready`` is still high in the cycle a reset starts.
     - minor
     - ``client_ready`` is cleared two cycles before the core reset acts (see
       S5).
     - ``reset_core`` (``rst_n`` with ``client_valid`` high)
   * - R11
     - Sections of 7 and 6 stages split slice 2 across two cycles.
     - minor
     - Sections cut at slice boundaries (0 to 4, 5 to 8, 9 to 12).
     - placed timing of each section; ``workload``
   * - R12
     - Two map copies fill the 64 KiB APB space.
     - minor
     - The lower half is a window on one copy; registers in the upper half.
     - ``registers``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With ``line_ready`` registered, the output register changes on an
       edge at which the framer did not take the word, so a word is lost or
       sent twice.
     - serious
     - ``line_ready`` drives the output register's enable in its own cycle
       (409 ps of budget); the pipeline advance is registered from the
       occupancy of the output and skid registers.
     - ``workload`` (``line_ready`` changing every cycle); placed timing of
       ``line_ready``
   * - S2
     - After an underflow the window register still holds a word that was
       read before the ingress wrote it, and a later slot sends it as data.
     - serious
     - Every slot that consumes no data reloads the window from word
       ``rp div 8``, with forwarding.
     - ``window`` (empty tributary with a preload and data slots while the
       client writes)
   * - S3
     - A switch command that reaches the core after word 247 of the
       multiframe before its target switches the map without
       ``line_map_switch``, or switches only some slices.
     - serious
     - The switch is decided once, at the read of word 247, for all slices; a
       command too late for its target ends with ``apb_slverr``.
     - ``switch`` (late command)
   * - S4
     - After a core reset copy A is active, possibly half-written, and
       nothing lets software select the complete copy before packing starts.
     - serious
     - While the packer is disabled, a switch command exchanges the copies at
       once; software selects a complete map before enabling.
     - ``switch``, ``registers`` (switch while disabled); ``reset_core``
   * - S5
     - An asynchronous reset edge reaches some synchronous-reset flops before
       a clock edge and others after it, so a map write can go to a wrong
       address, and the neighbour can disagree on ``client_ready``.
     - serious
     - Both edges of each internal reset are synchronized; ``client_ready``
       falls and map writes are blocked two cycles before the rest of the
       core is reset.
     - ``reset_core`` (map readback after a reset in mid-write)
   * - S6
     - An APB read of the active copy has no free port; waiting for the
       line's own read hangs the bus while the framer holds ``line_ready``
       low.
     - serious
     - The read is captured from the line's read of that entry, and ends with
       ``apb_slverr`` after 1,024 core cycles.
     - ``line_hold`` (active read with ``line_ready`` low)

Closure findings
----------------

Findings from the layout and the sign-off runs after RTL freeze, and from the
mutants check. C17, in release 1.2, and C20 and C21, for the 1.25 GHz grade,
changed the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - finding
     - severity
     - fix or reason for none
     - covered by
   * - C1
     - The static drop reached 5.64% on VDD and 3.86% on VSS at the bank
       SRAMs. Each 8.36 um bank macro had one M7 strap of VDD and two of VSS,
       and the 21.6 um M8 pitch crossed some macros only once per net, so a
       macro's 13.4 mA left through one via array and up to 12 um of M8.
     - serious
     - M8 and M9 at 10.8 um; the memory grid's M7 at 4.32 um, two straps of
       each net on every bank macro.
     - run 10 (1.11% on both rails on the run 09 placement); ``ir`` in run
       11 (1.09% VDD, 1.11% VSS)
   * - C2
     - The worst setup path ends at the enable of a bank's write clock gate.
       The gate sits at the head of its gated branch, so its clock arrives
       about 110 ps before the ingress index flops that launch the path, and
       the gate's 94 ps setup time comes on top.
     - minor
     - None needed while setup is met; the margin is the smallest of the
       block.
     - ``slack`` in run 11 (+21.8 ps at SS)
   * - C3
     - A bank SRAM whose write clock is inverted writes half a cycle early,
       so a read of the word being written at the next rising edge returns
       the new word. The bank's write forwarding replaces the SRAM output in
       exactly those reads with the same full word, and the one read at the
       first edge of a datapath reset is discarded by that reset.
     - none
     - None: no port can see the SRAM's read-during-write behaviour. The
       mutant survives the mutants check.
     - ``workload`` (six forwarded reads in bank 2, identical logs with the
       mutant)
   * - C4
     - A bank field register that ignores the map tag's valid bit acts in
       the first slot after ``ENABLE`` rises, which carries entry 0 of the
       active copy. The bank then executes word 0's field twice, which
       repeats a preload or a map-rule alarm and sends lanes that the output
       stage drops.
     - none
     - None: the valid bit of a bank's field has no effect at a port. The
       mutant (bank 14) survives the mutants check.
     - a scratch run with a preload in word 0 of bank 14 and four enables:
       four extra preloads, otherwise identical logs
   * - C5
     - A core that reloads the APB write data in every cycle stores 0 for a
       map write that it has taken, when an APB reset clears the held request
       in the core cycle between taking it and passing it to the map. This
       needs an APB clock period under two core cycles.
     - minor
     - The core keeps the write data taken with the request. Breaking this
       contradicts "A map write or command that the core has already taken
       completes" (*Thunderbird-FGM slot packer specification*, Clocks,
       resets and modes).
     - ``reset_apb`` (eight map writes with ``presetn`` falling in the setup
       phase, APB clock 1.27 ns)
   * - C6
     - Map write data taken by the map in the idle cycle before
       ``access_start`` instead of at it is the same value, because the
       core's copy does not change while a request is in flight.
     - none
     - None: no port effect. The mutant survives the mutants check.
     - ``registers``, ``switch`` (map writes and read-back)
   * - C7
     - Without the block on map writes that start while the synchronized
       core reset is seen, such a write is still never made, because the
       core reset lands two cycles later and the read-modify-write needs
       four (three before the 1.25 GHz grade).
     - none
     - None: allowed by "A map write in flight when the core reset starts is
       either completed or not made" (*Thunderbird-FGM interface*, Further
       rules). The mutant survives the mutants check.
     - ``reset_core`` (map writes against a core reset in every cycle of the
       crossing)
   * - C8
     - Of the 24,185 cells that the layout added to the synthesized netlist,
       8,379 are hold buffers: 3,058 after the client input ports, 2,619 on
       scan paths, 2,326 before SRAM inputs and 375 before other registers.
       The SRAM clock pins arrive within 8 ps of the registers that feed
       them; the buffers before the SRAMs come from the macros' flat 50 ps
       hold requirement, which exceeds a flop's clock-to-output delay.
     - minor
     - None: an earlier write clock for the bank SRAMs saved 389 buffers for
       3.4 ps of setup and 3.1 ps of hold, and 30 ps earlier broke the 60 ps
       skew limit.
     - ``make cell-report``; run 11
   * - C9
     - The first timing-driven placement iteration kept its repair at an
       overflow of 0.3: 10,562 buffers in the placed layout, about 6,400 of
       them timing repair for a spread that placement had not finished.
     - minor
     - The placer only estimates its repair; the electrical repair runs once
       on the legal placement and setup is repaired after the clock tree.
     - run 13 (4,133 placement buffers; setup +39.3 against +17.7 ps on the
       1.0 flow)
   * - C10
     - The flow's timing sessions read the constraints before the
       parasitics, so the port budgets' reference pin was taken on
       unannotated arrivals, 13.5 ps early at FF on a client port against
       the sign-off's choice. The hold repairs on placement estimates and
       global routes then padded port and memory paths by about two buffers
       more than the extracted wires needed.
     - minor
     - Constraints read again after the parasitics in every stage; hold
       repaired on extracted wires only, with 5 ps in hand; the ECO stage
       takes out hold buffers that the final wires do not need.
     - run 14; ``slack`` in run 19
   * - C11
     - Clocking the ingress registers' gate ahead of the register mean to
       save port hold buffers moved it by a whole tree level (30 ps on the
       extracted layout) and broke the 60 ps skew limit (64.6 ps).
     - minor
     - Not adopted: the gate stays where the tree puts it, and the client
       ports keep about 3.5 hold buffers each against the target of one.
     - run 14; open in the README
   * - C12
     - Scan chains stitched by location changed clock leaf at 6,829 of
       18,336 links, and 2,619 scan paths needed hold buffers.
     - minor
     - Chains stitched again along the clock tree before any repair.
     - run 15 (986 leaf changes, 31 scan hold buffers); ``scan-shift``
   * - C13
     - The SRAMs' flat 50 ps input hold, with their clocks at the register
       mean, asked for 2,326 hold buffers.
     - minor
     - Memories clocked 8 ps ahead of the register mean; 15 ps broke the
       60 ps skew limit (60.9 ps).
     - run 16; ``make check-clock-tree`` in run 19
   * - C14
     - The repair gave each of 1,048 tied macro pins its own tie cell and
       splits shared ones again.
     - none
     - One tie cell per macro and constant, on a don't-touch net.
     - run 17 (24 tie cells)
   * - C15
     - Repairs left LVT cells on paths with slack to spare, and a session
       with both corners loaded read port paths up to 8.6 ps optimistic at
       SS against the sign-off's one-corner sessions.
     - minor
     - A recovery stage on the routed layout, in a session of the slow
       corner alone, swaps LVT cells back to RVT where every path through
       them keeps the routing margin; clock tree cells and registers keep
       their threshold voltage.
     - run 18; ``slack`` and ``power`` in run 19
   * - C16
     - The bank pointer files, 4,608 registers that load a new value in
       under 1% of the cycles, reloaded their own value through an enable
       multiplexer in every cycle and were 25% of the tree's register sinks.
       They and the decision words carried most of the free-running
       registers' power.
     - minor
     - Clock gates for the enable registers, inferred at synthesis, so that
       the RTL keeps its multiplexers and its simulation speed.
     - run 23 (``make register-power``)
   * - C17
     - Synthesis kept every register whose value reaches an instantiated
       gate's enable, and so left the pointer files ungated: the fill check
       of each bank's write gate reads them, and the datapath reset, which
       synthesis sees stuck high, is part of every gate enable.
     - minor
     - The write gate opens on ``write_valid`` and the write registers load
       on ``write_accept``; 6,144 bits go behind 1,281 inferred gates.
     - run 24; ``make equiv-synth``, ``bench``
   * - C18
     - Synthesis ties the test enable of an inferred gate low, so the
       registers behind it would not shift.
     - serious
     - The floorplan stage joins every gate's test enable to ``scan_en``.
     - run 25; ``make scan-shift``
   * - C19
     - With 1,405 gates the tree came to 57.7 ps of skew at SS at the tree
       stage: the memories were clocked against the free-running registers,
       which now arrive early, and a few deep gated branches came late.
     - minor
     - The memories are clocked against the mean of all registers, and the
       gates of the latest branches move to earlier tree nets after the
       repairs.
     - run 26; ``make check-clock-tree``
   * - C20
     - At 800 ps the global route missed setup by 48.9 ps on ten paths from
       one map macro into ``u_map.access_rdata`` and ``u_map.write_data``:
       the window access took the 8-to-1 macro select, the 8-to-1 word
       select and the merge in the cycle after the macro's 240 ps.
     - serious
     - The capture edge loads the macro's slice word into ``port_word``, and
       a new access state takes the word, the merge and the write enable
       from it. The interface gives no access length in cycles.
     - runs 33 and 34; ``registers``, ``switch`` and ``reset_core``
   * - C21
     - At 800 ps the worst clock gate enable was ``line_ready`` into an output
       register gate (+17.2 ps after the tree), with the gate's 128.6 ps
       setup and its clock 70 ps ahead of its registers'.
     - serious
     - The output register loads through enable multiplexers, and synthesis
       keeps them.
     - run 35; ``slack`` at 800 ps
   * - C22
     - The map's slice-data gates stay open in every cycle of the workload
       and add about 1 mW; they would pay only if the line stalled in about
       half the cycles or more.
     - minor
     - Synthesis leaves the slice data out of the gating.
     - run 35 (an estimate from run 27's figures, no stall run)
   * - C23
     - The flow read hold at FF 2.9 ps better than the sign-off on the same
       layout, 2.3 ps of it from the router's extraction (7% more
       capacitance) and 0.8 ps from a reference pin picked with both corners
       loaded, and the routed hold repair ran in func only.
     - serious
     - The ECO and finishing stages extract as the sign-off does, time hold
       in each mode in scenes of their own, and keep 7 ps in both modes.
     - run 36; ``slack`` in both modes
   * - C24
     - On the 800 ps layout the clock of map macro 3's copy A arrives
       360.4 ps at SS, 4.7 ps after the latest register and 60.7 ps after
       the earliest, so the own check reads 0.7 ps of skew over the
       specification's 60 ps. Its memory clock buffer (BUFx8, 64 ps on the
       extracted layout) hangs from a leaf net chosen on placement
       estimates.
     - minor
     - The ECO stage moves the buffer of a memory whose clock arrives after
       every register to a tree net with a pin within 40 um, and routes and
       extracts again before its repair. The skew at SS is 56.0 ps; the
       client ports' hold fell by 1.2 ps with the port budgets' reference.
     - run 38 (``make check-clock-tree``)
   * - C25
     - The hand-off views extracted their SPEF with the router's extractor,
       which gives 7% more capacitance than the sign-off's (320.7 against
       298.9 pF), and the timing models were written from it, so the models
       of both grades timed the ports on other parasitics than the signed-off
       ones, by -16.7 to +15.0 ps at SS. Releases 1.0 to 1.2 handed the same.
     - serious
     - The views hand on the finishing stage's SPEF, extracted as the
       sign-off extracts, and the models are written from it.
     - run 41; ``make check-views``
   * - C26
     - The handed constraints kept the source's note that they need
       ``CORE_PERIOD`` and do not load without it, below the line that
       gives the period as a number.
     - minor
     - The view step drops the note with the variable, and fails if a
       handed file still names ``CORE_PERIOD``.
     - commit a0ce1ca; ``make check-views-planted``
   * - C27
     - The justification engine sampled the fill once a multiframe at a
       phase of the client's word arrivals that drifts freely, so the sample
       could read up to a word low or high. Tributary 3 (16 bytes, client
       at 4,095 per 256 multiframes) dropped words, and tributary 35 (47
       bytes, client at 11,779) underflowed slots, with exactly paced clients.
       The budget of 16 bytes of run swing, 7 of write granularity and one
       word of client timing needs 40 of the 32 bytes.
     - serious
     - A second fill bound from the tributary's latest data slot, placed by
       new map rules half a client word before the evaluation word; the
       decision takes the larger bound, against 15 bytes. The client timing
       allowance is 0.1 of a word time, not a word.
     - ``+test=steady``; model tests ``test_justify``
   * - C28
     - A core reset rewrote the APB response on every edge of the link
       reset, also while the acknowledge stood still, so the APB side could
       take a response that changed under it, against the hold exception
       and the crossing's scheme.
     - serious
     - The link reset loads the error response only together with a toggle
       of the acknowledge; an RTL assertion holds the response while the
       acknowledge stands still.
     - ``+test=reset_core``
   * - C29
     - Tributary 404 (40 bytes) with its last data slot 3.1 bytes of the
       client before the evaluation word keeps every placement rule, and its
       client at 39.0088 bytes per multiframe within 0.1 of a word time
       underflows long after start-up. Over the rules the estimate lies from
       1.8 bytes above to 5.8 bytes below the balance, and the budget needs
       29.1 bytes of room where the FIFO gives 24.4.
     - serious
     - The engine estimates the balance at every data slot from the fill it
       leaves and the time since the client's latest word, with ``N`` named by
       the preload, against thresholds by allocation. The budget closes for
       ``N`` = 2 to 64 with at least 0.08 bytes of margin.
     - model tests of case C and of the rule ends; the bench's ``allowance``
       runs (``make bench-cases``); run 49
   * - C30
     - Two maps that each keep the rules moved tributary 342's run from
       before its evaluation word to after it. Between the two evaluation
       words that span the switch the tributary read nothing one way and two
       runs the other way, so it dropped a word and then underflowed.
     - serious
     - The checker requires each tributary that both maps carry with the
       same allocation to keep its bytes, one justification slot and the
       placement rules over the multiframe that spans the switch.
     - model tests ``test_switch_window``; ``+test=switch_rule``
   * - C31
     - The framer pulls line words on about 70% of cycles with no bound on
       how unevenly. A stall of ``L`` cycles lets a client of ``N`` bytes per
       multiframe produce about ``N * L / 366`` bytes that no slot reads
       (3.9 bytes for ``N`` = 47 and ``L`` = 30), and the fill budget has no
       term for it.
     - serious
     - None yet. The interface states no pacing bound for ``line_ready`` and
       lists uneven pacing as an exception to the bounds for clients at the
       timing allowance. The estimate counts its age in advancing cycles, so
       it gives a stall no credit either.
     - none; no stall sweep has been run
   * - C32
     - Tributary 19 (32 bytes, runs of 8 and 8 at words 92 and 93 and at 231
       and 232) keeps every placement rule. In multiframe 7 the slot at word
       93 finds 7 of its 8 bytes, because the client's next word arrives in
       that cycle, and underflows while the decisions are still stuff, so the
       balance at the next evaluation word is about 20.5 bytes, above the top
       of the window. An exactly paced client at 31.5 bytes per multiframe
       removes only 0.5 byte a multiframe with data decisions, and a write in
       multiframe 9 finds 25 bytes and is dropped (7 of 600 starts).
     - serious
     - None landed. A start-up underflow can leave up to its need above the
       lowest balance that its slot allows, which is more than the window's
       room. A rule on the profile's rise after a slot of about 14 bytes would
       exclude it, but a full map needs runs of 15 bytes; an underflow that
       consumed the bytes held, or skipped the missing ones later, would
       change the gather rule and the pointer loop. Listed as a miss.
     - model test ``test_start_underflow_leaves_balance_inside_window``, an
       expected failure

Review of the 1.25 GHz grade
----------------------------

The grade's plan and limits were reviewed from the requirements, the plan's
section on the grade and the release 1.2 records before the work started.
Each finding was worked through with a case from the records, and the plan
and the grade's limits were fixed before the layout work.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Port budgets scaled with the period (322, 400 and 359 ps at 800 ps)
       are below the specified 350, 435 and 390 ps, while the neighbours do
       not change. Release 1.0's path from ``line_ready`` to an output gate
       enable reads +16 ps with 400 ps outside and -19 ps with the real
       435 ps, so the grade could pass its sign-off and fail in the chip.
     - serious
     - Every port budget stays absolute in the grade's limits and
       constraints, and the block's own share of each port path is 70 ps
       shorter. The ``line_ready`` enable became a multiplexer select (C21).
     - run 33's port class; ``sdc`` and ``slack`` of the 1.25 GHz
       configuration
   * - S2
     - A hold target of +5 ps repeats what the flow already aimed at: in 1.2
       the flow read +3.6 ps and the sign-off +0.7 ps, the routed repair ran
       in func only, and flat chip-level timing of ASAP7 blocks has read
       hold 4 to 6 ps worse than the block alone.
     - serious
     - Hold at least +6 ps by the sign-off in both modes and both
       configurations; the gap between the flow's extraction and the
       sign-off's is removed at its cause (C23); the placed-cell cap of
       96,000 leaves room for the hold buffers.
     - run 36; ``slack`` in both configurations
   * - S3
     - Two power targets on one layout (80.8 mW at 1.25 GHz and 72.5 mW at
       1.15 GHz) contradict each other, because the workload's power scales
       with the clock: a layout at 80.0 mW passes one and fails the other.
     - serious
     - One energy budget: at most 72.5 mW at 1.15 GHz, which is 78.8 mW at
       1.25 GHz.
     - ``power`` in both configurations
