02 First placement
==================

The first placement of the whole netlist on the designed floorplan (outline
294.2 x 246.2 um, 57.4% utilization after repair) gave a setup WNS of -166 ps
and TNS of -56.0 ns at SS. The place stage ran no timing repair. Global
routing had no overflow, and 7.6% of the die was above 100% local fill.

The worst paths::

    Startpoint: g_bank[9].u_bank.field_index[3]
    Endpoint: g_bank[9].u_bank.u_sram.u_sram
                                -166.0   slack (VIOLATED)
    Startpoint: u_map.access_macro[2]
    Endpoint: u_map.access_rdata[5]
                                -160.9   slack (VIOLATED)

The first is the bank's pointer loop: the registered index decodes to 32
entries (an AND2 with fanout 27 took 96 ps and the inverter after it 129 ps),
then the fill check selects the SRAM read address. Other placement seeds gave
-16, -60 and -76 ps on the same floorplan, so the figure was noisy as well as
short. The second path, the map's APB read data, no longer failed in run 04.
