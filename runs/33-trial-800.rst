33 Release 1.2 at 800 ps
========================

The first build of the 1.25 GHz grade. The RTL, flow and settings are those of
release 1.2 (commit d449250), and only the core period changed. The
constraints now read the period from ``CORE_PERIOD``, and the make call set
it to 800. Scan flops, clock gates, derates, uncertainty and the port budgets
(client inputs 350 ps, ``line_ready`` 435 ps, outputs 390 ps, APB 4.0 ns) are
as in release 1.2. The flow ran at 8 threads from synthesis to the routing
stage's global route. The class tables come from ``make path-classes``, new
with this run (``scripts/path_classes.tcl``). Each endpoint goes into the
first class that fits it, and the table counts the endpoints whose worst
setup path at SS keeps less than 0, 16 and 50 ps.

Result
------

Synthesis gave 78,206 cells against 75,679 at 870 ps and claimed the clock
with 5 ps to spare by its own estimate. Placement, with ideal clocks and before
any timing repair, read -355.2 ps. The stage after it builds the tree and
repairs setup, and it reached +20.7 ps on placement estimates. The global
route then read -48.9 ps after its repair, below the stage's floor of
-43.5 ps, so the detailed route did not start.

.. list-table::
   :header-rows: 1

   * - stage
     - 870 ps (run 28)
     - 800 ps
   * - synthesis, cells
     - 75,679
     - 78,206
   * - placement, ideal clocks, WNS / TNS (ps)
     - -224.1 / -154,267
     - -355.2 / -303,090
   * - tree and repair, WNS (ps)
     - +18.6
     - +20.7
   * - cells resized by that repair, of them to LVT
     - 36,547, 23,230
     - 64,184, 44,873
   * - buffers added by that repair
     - 4,135
     - 5,179
   * - global route after its repair, WNS / TNS (ps)
     - +17.2 / 0
     - -48.9 / -169.8

Placement, ideal clocks, before repair:

.. code-block:: text

   class                                        < 0    < 16    < 50     worst
   clock-gate enables                            46     161     220     -41.9
   memory inputs (g_bank)                        75      87      91    -180.0
   memory inputs (u_map)                          8       8      20     -15.0
   register to register, g_bank                4087    4746    5942    -355.2
   register to register, u_benes                 77     178     485     -48.8
   register to register, u_ingress               25      64     173    -100.8
   register to register, u_justify_ctl            1       1       4      -3.2
   register to register, u_map                  297     358     426    -145.6
   register to register, u_output                37      56      61     -38.5
   register to register, u_regs                 161     177     184     -92.4
   all                                         4814    5836    7606

After the tree and its repair, placement estimates:

.. code-block:: text

   class                                        < 0    < 16    < 50     worst
   clock-gate enables                             0       0      55      24.4
   memory inputs (g_bank)                         0       0      15      26.2
   register to register, g_bank                   0       0     160      25.8
   register to register, u_benes                  0       0      14      36.2
   register to register, u_ingress                0       0       3      40.5
   register to register, u_map                    0       0      22      30.0
   register to register, u_regs                   0       0       2      44.1
   all                                            0       0     271

   clock-gate enables: 24.4 ps
     from line_ready
     to   u_output.g_output[1].u_gate.u_icg/ENA
     launch 0.0, start 758.1, cells 84.7 (3), wires 14.5, setup 113.5, uncertainty 26.0, capture 221.1, crpr 0.0
   memory inputs (g_bank): 26.2 ps
     from g_bank[11].u_bank.g_write_pointer[2].pointer[0]$_SDFFE_PP0P_/QN
     to   g_bank[11].u_bank.u_sram.u_sram/raddr_in[0]
     launch 332.1, start 119.2, cells 523.2 (16), wires 15.4, setup 55.0, uncertainty 26.0, capture 278.1, crpr 19.0
   register to register, g_bank: 25.8 ps
     from u_map.slice_data[0][145]$_DFFE_PP_/QN
     to   g_bank[12].u_bank.field_need[3]$_SDFF_PP0_/D
     launch 318.7, start 122.9, cells 541.6 (13), wires 17.2, setup 35.4, uncertainty 26.0, capture 275.5, crpr 12.1

For a port path the start column holds the reference clock arrival and the
input delay together (321.4 + 435 ps here).

Cause
-----

Every endpoint that failed at the global route belongs to one class that the
placement estimate does not show: the map macros' outputs into the window
access registers. The ten worst paths all start at one map macro and end on
``u_map.access_rdata`` (nine of them) and ``u_map.write_data[107]``:

.. code-block:: text

   Startpoint: u_map.g_slice[0].g_copy[1].u_sram.u_macro
   Endpoint: u_map.access_rdata[4]$_SDFFE_PP0P_
                         371.3  371.3   clock network delay (propagated)
        2   15.6   13.7  239.8  611.1 ^ u_map.g_slice[0].g_copy[1].u_sram.u_macro/rd_out[196] (fakeram7_256x256)
        2   28.2  230.5  104.8  727.8 ^ max_length56794/Y (BUFx2_ASAP7_75t_R)
        1    2.8   59.3  136.5  900.0 ^ _104630_/Y (AO332x1_ASAP7_75t_R)
        ...
                               1117.9   data arrival time
                         304.1 1104.1   clock network delay (propagated)
                                 -48.9   slack (VIOLATED)

The access state machine took a 32-bit word out of one of the eight macros'
256-bit outputs in one cycle (an 8-to-1 macro select, then an 8-to-1 word
select, then the state's own multiplexer), and the read-modify-write merge
took the same macro select for all 256 bits. The macro's own output delay of
240 ps, with its doubled derate, and the wire from the macro leave about
330 ps for both selects at 800 ps.

The APB side waits for the access by its request and acknowledge toggles, and
the interface gives no access length in cycles, so one more core cycle inside
the access changes no rule at the APB ports. The fix, run 34, registers the selected macro's 256-bit slice word on its capture edge
and does the word select, merge and write-back from that register one cycle
later.

Not checked
-----------

The detailed route, hold and power were not run on this build.
