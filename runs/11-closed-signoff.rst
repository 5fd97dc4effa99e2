11 Whole sign-off on the closed layout
======================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
931d711 with an empty build folder: the technology set-up, synthesis and the
layout flow to GDS and views at eight threads, then the whole sign-off command
at four cores (``-j 4``), then the project's own checks. The make call took
5,983 s (1 h 40 min) on this machine, shared with a CI run for part of the
time. The sign-off command was signoff 1.6d and KLayout 0.30.8 merged the GDS; the synthesis, layout, simulation and
equivalence tools are the versions listed in ``tools/README.rst``. The
layout's DEF, the GDS and the six committed views are byte-identical to the
build in the working folder that made the committed views.

Verdict and every check's line::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 3 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  design       14 of 14 items passed, 57 s
    PASS  structure    7 of 7 items passed, 89 s
    N/A   antenna      the kit has no antenna rules
    PASS  crossings    9 of 9 items passed, 303 s
    PASS  equiv        6 of 6 items passed, 307 s
    PASS  placement    4 of 4 items passed, 332 s
    PASS  bench        15 of 15 items passed, 396 s
    PASS  coverage     3 of 3 items passed, 499 s
    PASS  lvs          7 of 7 items passed, 684 s
    PASS  rtl          7 of 7 items passed, 921 s
    PASS  grid         7 of 7 items passed, 2369 s
    PASS  electrical   13 of 13 items passed, 2642 s
    PASS  parasitics   3 of 3 items passed, 2645 s
    PASS  slack        36 of 36 items passed, 2650 s
    PASS  corners      11 of 11 items passed, 2650 s
    PASS  power        4 of 4 items passed, 3102 s
    PASS  gatesim      22 of 22 items passed, 3350 s
    PASS  exceptions   3 of 3 items passed, 4547 s
    PASS  constrained  19 of 19 items passed, 4548 s
    PASS  clocks       16 of 16 items passed, 4548 s
    PASS  sdc          23 of 23 items passed, 4549 s
    PASS  ir           2 of 2 items passed, 4756 s
    PASS  macros       11 of 11 items passed, 4896 s
    PASS  routing      6 of 6 items passed, 5233 s
    PASS  drc          3 of 3 items passed, 5353 s
            note: the deck ran on 150 of the die's 750 windows; --seed draws others
            note: 134688 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5586 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       2 faults are planted only at a release; no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fgm_packer: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed, 7 of 7: clock insertion 320.9 ps and skew
49.3 ps at SS (202.8 and 43.2 ps at FF) over 18,259 registers, 124 clock
gates and 40 SRAM clock pins; all 17 scan chains shift; no control output
unknown after reset on the RTL and on the final netlist; 0 SLVT instances;
utilization 59.1%; the hand-off views agree with the layout within 0.42 ps;
every added cell classified. The ECO stage found nothing to repair and made
no change (``reports/eco/changes.rpt``: setup +17.7 ps, hold +8.0 ps on the
routing stage's extraction, no slew or capacitance violation).

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 11
   * - setup, func, SS / TT / FF
     - +35.1 / +167.9 / +228.1 ps
     - +21.8 / +155.0 / +207.3 ps
   * - setup, shift, SS
     - 
     - +520.2 ps
   * - hold, func and shift, FF / TT / SS
     - +8.6 / +16.7 / +25.9 ps
     - +8.0 / +16.4 / +24.1 ps
   * - static IR drop, VDD / VSS
     - 5.64% / 3.86%
     - 1.09% (7.6 mV) / 1.11% (7.8 mV)
   * - mean clock arrival, SS (sign-off)
     - 284.4 ps
     - 290.2 ps
   * - clock skew (sign-off) / port-register skew
     - 46.7 / 21.6 ps
     - 49.8 / 24.8 ps
   * - power, workload at TT
     - 301.7 mW
     - 302.0 mW (225.6 mW in the macros)
   * - placed standard cells / utilization
     - 108,310 / 59.1%
     - 108,455 / 59.1%
   * - signal wire length / vias
     - 1,549,700 um
     - 1,543,878 um / 1,421,963
   * - mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 18 of 20

Each rail carries the block's 431 mA (302 mW at 0.7 V); the largest current
in one grid segment was 3.74 mA on VDD and 3.51 mA on VSS. The worst points
are now bank SRAMs 9, 10, 13 and 14 on VSS and bank SRAMs 2, 14, 12 and 0 on
VDD, all within 0.4 mV of each other, and the worst standard cells lose
7.4 mV (VDD, west edge) and 7.3 mV (VSS).

Worst paths
-----------

From the command's timing reports of both modes (``timing/MODE/CORNER``),
with the clock arrival at the launching and capturing pins, and the data path
split into cell delays, wire delays (input pins) and the macro's clock to
output. Setup at SS:

.. list-table::
   :header-rows: 1

   * - slack
     - startpoint
     - endpoint
     - where the time goes
   * - +21.8 ps
     - ``u_ingress.g_write[6].index[2]``
     - enable of ``g_bank[6].u_bank.u_write_gate``
     - clock 323.9 ps at launch (behind the ingress write gate) and 209.9 ps
       at the bank's gate; cells 618.0, wires 15.6; gate setup 93.6,
       uncertainty 26.0, CRPR 19.1
   * - +51.2 ps
     - ``line_ready``
     - enable of ``u_output.g_output[6].u_gate``
     - input delay 435 ps after the mean arrival; cells 150.1, wires 16.6;
       clock 218.9 ps at the gate; gate setup 97.6, uncertainty 26.0
   * - +57.8 ps
     - ``u_map.held_slice[1]``
     - ``u_map.access_rdata[11]``
     - clock 313.7 / 271.5 ps; cells 732.1 (the read-back mux of the eight
       map macros); setup 30.8, uncertainty 26.0, CRPR 19.0
   * - +57.9 ps
     - ``g_bank[6].u_bank.field_index[3]``
     - read address of the bank 6 SRAM
     - clock 310.6 / 277.1 ps; cells 699.7, wires 9.6; SRAM setup 55.0,
       uncertainty 26.0, CRPR 11.5
   * - +58.7 ps
     - ``g_bank[12].u_bank.g_write_pointer[23].pointer[0]``
     - address of the bank 12 SRAM
     - clock 305.3 / 268.3 ps; cells 709.9, wires 0.8; SRAM setup 55.0,
       uncertainty 26.0, CRPR 17.5

Three of the five end at a clock gate or an SRAM, whose clock pins sit higher
in the tree than the registers, so their clocks arrive 33 to 114 ps before the
launching flops'. The shift mode's worst setup path is +520.2 ps (the APB to
core request crossing, bounded at 870 ps).

Hold at FF (the same five paths in both modes):

.. list-table::
   :header-rows: 1

   * - slack
     - startpoint
     - endpoint
     - where the time goes
   * - +8.0 ps
     - ``u_map.held_slice[0]``
     - ``u_map.hold[3]``
     - clock 168.3 ps at launch, 193.7 ps at capture; cells 29.1, wires 0.4;
       hold 8.1, uncertainty 8.0, CRPR 20.2
   * - +8.9 ps
     - ``u_reset_sync.link_core_synced``
     - ``u_map.multiframe_count[7]``
     - clock 164.2 / 189.8 ps; cells 29.6, wires 0.1; hold 7.7
   * - +9.2 ps
     - ``g_bank[7].u_bank.field_index[0]``
     - ``g_bank[7].u_bank.g_read_pointer[26].pointer[2]``
     - clock 168.7 / 192.0 ps; cells 30.4, wires 0.2; hold 7.0
   * - +9.3 ps
     - ``u_map.held_entry[6]``
     - ``u_map.held_entry[5]``
     - clock 168.3 / 193.8 ps; cells 29.8; hold 7.3
   * - +9.6 ps
     - ``u_map.write_data[86]``
     - ``u_benes.g_register[6].section1_group[63]``
     - clock 172.8 / 206.1 ps; cells 39.4, wires 0.2; hold 5.4

The hold paths are direct flop-to-flop paths whose capturing flop is clocked
23 to 33 ps after the launching one; the repair stops at the 0 ps margin that
the flow sets, so they sit 8 to 10 ps above it.

Added cells
-----------

``make cell-report`` on this layout: 85,459 synthesized standard cells,
1,189 removed by the layout steps and 24,185 added, 108,455 placed.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - repair buffers and inverters (10,086 of them from placement, 887 on the
       ``scan_en`` and ``test_mode`` trees)
     - 11,044
   * - hold buffers
     - 8,379
   * - tie cells
     - 1,047
   * - clock tree buffers (407 from ``clk``, 679 below clock gates, 8 from
       ``pclk``) and 24 memory clock buffers
     - 1,118
   * - logic rebuilt by setup repair
     - 840
   * - port buffers (614 in, 568 out)
     - 1,182
   * - long-wire buffers
     - 332
   * - slew and capacitance buffers
     - 243

Hold buffers by the endpoint they serve: 3,058 after client input ports,
2,619 on scan paths, 2,326 before SRAM inputs (1,361 of them also feed
registers), 375 before other registers, 1 before a clock gate enable. The
SRAM class does not dominate. Its cause was looked for in the SRAM clock
arrivals and not found there: on the run 09 layout at FF the SRAM clock pins
arrived within 8 ps of the registers that feed them (write clock +0.2 ps,
read clock -4.4 ps, map macro clock +7.6 ps), and the buffers come from the
macros' flat 50 ps hold requirement, which is larger than a flop's clock to
output. A trial that gave the bank write clock its own earlier branch saved
389 buffers at 12 ps for 3.4 ps of setup, and broke the 60 ps skew limit at
30 ps, so the tree was left as it is. The client input class follows from the
0 ps minimum input delay from the mean arrival, which the specification sets.

Not checked here: the DRC deck's windows beyond the 150 it drew, and the
release run's planted faults, which run 12 plants.
