04 Placement with enable multiplexers
=====================================

With the pointer files on enables (commit c28737d), placement gave WNS
-51.3 ps and TNS -85.4 ps at SS, utilization 57.3% and no overflow at global
routing. Only four endpoints failed::

    Startpoint: g_bank[0].u_bank.current_decision[10]
    Endpoint: g_bank[0].u_bank.u_sram.u_sram
                                 -51.3   slack (VIOLATED)
    Startpoint: g_bank[8].u_bank.current_decision[31]
    Endpoint: g_bank[8].u_bank.u_sram.u_sram
                                  -6.8   slack (VIOLATED)

The justification decision of the slot's tributary was looked up by the
field index inside the pointer loop, and the need (count less the stuff byte)
was subtracted there before the fill comparison that picks the read address.
Both depend only on the map field and on decisions that change at the end of
a multiframe, so they moved one cycle earlier (run 05).
