Integration notes
=================

``fgm_packer`` is handed to chip integration as a routed hard block. It is one
flat level on ASAP7 with RVT and LVT cells only, on a die of 297.216 x 248.4 um
that holds 24 SRAM macros, with the APB clock ``pclk`` at 10 ns. One layout
serves two speed grades, with the core clock ``clk`` at 870 ps (1.15 GHz) or
at 800 ps (1.25 GHz). The function is described in the *Thunderbird-FGM slot
packer specification* and the ports and registers in the *Thunderbird-FGM
interface*.

These notes describe the layout that the flow builds at commit 4a37cff
(run 46). The layout is closed at 800 ps, and each grade has its own
sign-off configuration (see Hand-off views). ``make signoff`` on that layout
at commit ed05715, which differs from 4a37cff in views, pictures and
documents only, gave SIGNOFF PASS under both configurations with 29 checks
passed each, and the project's own checks passed, 9 of 9 (run 46). No
release run with the release bars has been made on this layout.
Release 2.0 was not released, because the release run of its 1.15 GHz
configuration was never made, and its candidate layout (commit 14d0905,
runs 38 to 44) is replaced by run 46's. The sign-off's worst slacks
(run 46):

.. list-table::
   :header-rows: 1

   * - check
     - 1.15 GHz (870 ps)
     - 1.25 GHz (800 ps)
     - worst path
   * - setup at SS, ``func``
     - +94.9 ps
     - +24.9 ps
     - ``line_ready`` to ``u_output.line_data[52]``
   * - setup at SS, ``shift``
     - +564.2 ps
     - +494.2 ps
     - ``u_apb.request_write`` to ``u_regs.register_write``, a crossing
       bounded to one core period
   * - hold at FF, ``func``
     - +8.0 ps
     - +8.0 ps
     - ``scan_in[16]`` to the scan input of
       ``u_reset_sync.u_apb_sync.sync_first``
   * - hold at FF, ``shift``
     - +9.2 ps
     - +9.2 ps
     - ``u_map.slice_entry[3][6]`` to the scan input of
       ``u_map.clear_entry[7]``

Release 1.2 (commit d449250) is the last release. It stays buildable from its
commit, as releases 1.0 (931d711) and 1.1 (78d48ba) do. Run 40 rebuilt all
three from fresh clones. Every rebuilt hand-off view but the GDS equals the
checksum in the *Releases* notes, and each rebuilt GDS differs from the
released one only in the dates of its headers. The committed views are those
that ``make views`` wrote on run 46's build, and the sign-off's check of
rebuilt views found them equal under both configurations. Figures in these
notes that name no run are read from them or from the flow's settings. A
figure that names an earlier run was measured on an earlier layout, the 2.0
candidate's or one before it, and was not measured again on run 46's.

Hand-off views
--------------

Every view is built from the finished layout. ``make views`` reads
``build/fgm_packer/final.odb`` and writes into ``build/fgm_packer/views``, and
``make gds`` merges the layout into ``build/fgm_packer/final.gds``. Both need
the flow up to ``make finish``, and ``make signoff`` builds both before it
runs the sign-off command. The build folder can be moved with
``make BUILD=path``. The logs are in ``build/fgm_packer/logs``.

The two grades share the layout, the abstract, the netlist and the
parasitics. Each grade has its own constraints and timing models, written
from the same layout under the grade's period.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk``
     - sign-off configuration
     - constraints
   * - 1.15 GHz
     - 870 ps
     - ``signoff/fgm_packer.toml``
     - ``views/fgm_packer_func.sdc``, ``views/fgm_packer_shift.sdc``
   * - 1.25 GHz
     - 800 ps
     - ``signoff/fgm_packer_1g25.toml``
     - ``views/fgm_packer_1g25_func.sdc``,
       ``views/fgm_packer_1g25_shift.sdc``

.. list-table::
   :header-rows: 1

   * - view
     - file
     - grades
     - target
     - made from
   * - layout
     - ``final.gds``
     - shared
     - ``make gds``
     - the routed DEF and the kit's cell GDS, with the memories as named black
       boxes
   * - abstract
     - ``views/fgm_packer.lef``
     - shared
     - ``make views``
     - the finished database, one session
   * - netlist
     - ``views/fgm_packer.v``
     - shared
     - ``make views``
     - the same session as the abstract
   * - parasitics
     - ``views/fgm_packer_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - shared
     - ``make views``
     - the finishing stage's ``final.spef`` with its date line cleared, one
       identical copy per corner
   * - timing models, ``func``
     - ``views/fgm_packer_ss.lib``, ``_tt.lib``, ``_ff.lib``; for the
       1.25 GHz grade ``views/fgm_packer_1g25_ss.lib``, ``_tt.lib``,
       ``_ff.lib``
     - one set per grade
     - ``make views``
     - the extracted layout under the grade's functional constraints, one
       session per grade and corner
   * - timing models, ``shift``
     - ``views/fgm_packer_shift_ss.lib``, ``_shift_ff.lib``; for the 1.25 GHz
       grade ``views/fgm_packer_1g25_shift_ss.lib``, ``_shift_ff.lib``
     - one set per grade
     - ``make views``
     - the extracted layout under the grade's shift constraints, one session
       per grade and corner
   * - constraints
     - as in the table above
     - one pair per grade
     - ``make views``
     - each mode's constraints at the grade's period, with the port delays
       referred to register clock pins, behind a header of measured clock
       arrivals

Paths are relative to ``build/fgm_packer``. ``make views-commit`` copies the
LEF, the ten Liberty files and the four SDC files into the repository's
``views`` folder. It refuses a file that lacks the first line
``generated by make views`` or holds a date, an absolute path or the tool's
name, and a rebuild from the same database gives the same files. ``make
check-views`` loads the committed views in fresh timing sessions and compares
them with the extracted layout, as described under View check.

Layout
~~~~~~

``final.gds`` is the routed DEF merged with the standard cells' GDS by
KLayout. Its top cell is ``fgm_packer``, with the origin at the lower left
corner of the die and a database unit of 0.00025 um. The two memory masters
are referenced by name and have no layout, and the merge fails on any other
master without one. Merging the memories is described under Memories.
The GDS holds no SLVT instance (``scripts/check_slvt.py``), and the sign-off
command's DRC and LVS gave a pass on it under both configurations (run 46),
with the limit given under Known limits. No further DRC draw has been made
on this GDS.

.. figure:: layout.png

   The routed block without its wires (``make doc-picture``, run 46 layout).
   The bank SRAMs stand in four columns in the west, and the map SRAMs in a
   north row (copy A) and a south row (copy B) with the Benes network in the
   band between them.

Abstract
~~~~~~~~

The LEF macro is ``CLASS BLOCK`` with ``SIZE 297.216 BY 248.4`` and its
origin at 0 0. It has 1,236 signal pins, all on the die edge. The client bus
stands on the west edge in lane order from south to north, with
``client_valid`` and ``client_ready`` in the middle. The line bus stands on
the east edge in byte order from south to north, with the handshake and marker
pins in the middle. The APB, ``scan_en``, ``test_mode``, the scan pairs, the
resets and the clocks stand on the south edge between x = 5.4 and 105.8 um,
with ``clk`` at the end nearest the middle (on M7 at x = 105.7 um). The west
and east pins alternate between M4 and M6 (555 on each), and the south pins
between M5 and M7 (63 on each).

The supply pins are VDD (27 shapes) and VSS (28 shapes) on M9. Each shape is a
north-south strap 1.6 um wide from y = 1.071 to 247.329 um. Each net repeats
at 10.8 um, and VDD and VSS alternate 5.4 um apart. The chip's grid lands on
them from above.

The obstructions close M1 to M7 and the threshold implant layers over the
whole die. On M8 they are the 24 horizontal straps of the block's grid, each
1.6 um wide, and M8 is free between them. M9 has no obstruction, because one
over the supply pins would keep the chip's grid off them.

The abstract is the same file as release 1.2's, byte for byte, and ``make
check-abstract`` compares its die, pins and pin layers with release 1.2's
(run 46). The block of either grade therefore replaces a release 1.2 block
without a change to the chip's floorplan or wiring.

Timing models
~~~~~~~~~~~~~

Each Liberty file is written from the extracted layout at one corner and in
one mode, in a timing session of its own, with the block's clock tree
propagated and the mode's constraints applied without their port drivers (see
Port drivers). The library in each file has the file's name, and its cell is
``fgm_packer``. A chip timer reads the model of the grade, mode and corner
that it times.

.. list-table::
   :header-rows: 1

   * - chip mode
     - models, 1.15 GHz
     - models, 1.25 GHz
     - held in the model
   * - functional
     - ``fgm_packer_ss``, ``fgm_packer_tt``, ``fgm_packer_ff``
     - ``fgm_packer_1g25_ss``, ``fgm_packer_1g25_tt``,
       ``fgm_packer_1g25_ff``
     - ``scan_en`` and ``test_mode`` low
   * - scan shift at 100 MHz
     - ``fgm_packer_shift_ss``, ``fgm_packer_shift_ff``
     - ``fgm_packer_1g25_shift_ss``, ``fgm_packer_1g25_shift_ff``
     - ``scan_en``, ``test_mode``, ``rst_n`` and ``presetn`` high, both clocks
       at 10 ns

The scan capture mode is not modelled, because the block defines no capture
mode (see Known limits). Neither model has arcs on ``scan_en`` or
``test_mode``, since each mode holds them constant, so no path into the
block through these two pins is timed with the models. In the shift models
``rst_n`` and ``presetn`` have no arcs either, and the functional ports keep
arcs, because the shift constraints keep the functional port budgets. The
nominal conditions in the files are SS 0.63 V and 100 C, TT 0.70 V and 25 C,
and FF 0.77 V and 0 C. A chip timer reads them as follows.

* The arcs hold no clock uncertainty. The chip adds its own.
* The setup and hold arcs include the block's derates (5% on cells and nets,
  10% on the memories). The clock-to-output arcs are nominal, and the chip's
  5% cell derate must be applied to them as to any cell.
* Every output has two clock-to-output arcs. The group with
  ``sdf_cond : "1'b1"`` holds the early delays. A timer that takes the larger
  of parallel arcs for late paths and the smaller for early ones, as OpenSTA
  does, gets both.
* ``clk`` and ``pclk`` carry minimum and maximum clock tree path arcs, which
  give the block's insertion delay against the slew at the clock pin.

The models of the two grades differ only in their library names. The ``clk``
minimum period of the functional models is 780.9 ps at SS, 567.5 ps at TT
and 516.5 ps at FF (run 46). Each grade is still written in sessions of its
own, because the model writer takes the period from the constraints. The
figures at the ports are given under Port budgets.

Netlist
~~~~~~~

``fgm_packer.v`` is the final netlist, the same as the finishing stage's
``final.v``. It holds ASAP7 RVT (``_R``) and LVT (``_L``) cells: the scan flops
stitched into their chains, the clock tree with its clock gates, the repair,
hold and port buffers, one tie cell beside each memory's tied pins, the 24
memory instances by master name, and the tap and end cap cells, which have no
pins. Fillers are left out. Of the 1,269 clock gates, 116 are instantiated in
the RTL, with names that end in ``u_icg``, and 1,153 were inferred by
synthesis and are named ``clockgate$_N``. The layout has 98,973 standard
cells besides 1,947 taps, 9,066 end caps and the 24 macros, and synthesis
gave 83,426. The layout steps removed 1,209 of the synthesized cells and
added 16,756, which ``make cell-report`` lists by kind (run 46). After the
leakage recovery (see ECO stage) 7,037 of the standard cells are LVT, with
8.6% of their area (``make vt-mix``, run 46).

``make equiv`` proves the final netlist equal to the RTL, with ``scan_en``
held low, ``scan_out`` taken off both sides and each clock gate standing for
the enable of the registers behind it. It gave EQUIVALENT on the release 1.2
layout (run 28) and was not part of run 46. The sign-off command's
equivalence checks passed on run 46's layout, 6 of 6 items against the
synthesized netlist and 7 of 7 against the RTL, where 4 of 62,434 compare
points rest on random cycles. The simulation models of the two memories and
of the clock gate cell are in the repository's ``sim`` folder.

Parasitics
~~~~~~~~~~

The SPEF of each corner is the finishing stage's ``final.spef``, copied with
its date line cleared so that a rebuild gives the same file. The finishing
stage extracts the final layout with OpenROAD's extractor, with the kit's
rules and via resistances, which gives the sign-off's parasitics (see ECO
stage). The kit has one set of extraction rules, so the three corner files
have the same content, and both grades read them. They hold 296.9 pF of net
capacitance (run 46). OpenROAD writes no net for an input port without a
load, so ``apb_addr[0]`` and ``apb_addr[1]``, which the block ignores, have
none in the SPEF. The timing models and the arrivals in the handed SDC
headers are written from this SPEF.

The views up to run 38 were written from the router's own extraction, made
afresh in a session of each corner, which gave 7% more capacitance (320.7 pF
in the views of the run 37 layout against 298.9 pF, run 41). On release
1.2's layout it also read hold at FF 2.0 to 8.2 ps better on the 40 worst
hold ends (run 36). Releases 1.0 to 1.2 handed SPEF and timing models from
that extraction, and their views stay as released.

Constraints
~~~~~~~~~~~

Each handed SDC is the project's constraint file for its mode, written by
``make views`` with the port delays referred to register clock pins, and
behind a header. The header gives the first line ``generated by make views``,
the clock insertion of ``clk`` and ``pclk`` at the mode's corners (see Clock
insertion delay) and the reference pins with their offsets from the mean.
Both modes set 26 ps of setup and 8 ps of hold uncertainty on both clocks, 5%
early and late derates on cells and nets and 10% on the memories, a
``BUFx4_ASAP7_75t_R`` driver on every input and 4 fF on every output, and the
handed files set both clocks propagated. They read no other file, and load
with the block's netlist and SPEF and the kit's cell and memory views alone.

The project's constraints read the core period from the environment variable
``CORE_PERIOD`` and do not load without it. Each handed file carries its
grade's period as a number instead, under the comment ``the core period of
this grade stands here as a number, 870 ps`` (800 ps in the 1.25 GHz files),
and does not name the variable. ``make views`` fails if a handed file still
names it. The files of the two grades differ only in that number, which
stands in the comment and sets the period of ``clk`` in the functional mode,
the bound on the reset pins and the bounds on the crossings between ``clk``
and ``pclk``. Their headers are the same.

The port delays count from the mean clock arrival at the block's registers.
Each delay names its clock and a reference pin, and the timer counts a
maximum delay from the pin's late arrival and a minimum delay from its early
arrival, as the sign-off command does:

.. code-block:: tcl

   set clk_reference [get_pins {u_benes.stage0_delay\[2\]\[62\]$_DFF_P_/CLK}]
   set_input_delay -clock clk -reference_pin $clk_reference -max 350 $client_inputs

The reference pin of each clock is the register clock pin whose arrival,
taken midway between its early and late arrival, stays nearest the mean of
all registers over the view sessions of both modes. The same pins serve both
files. A pin was preferred to the mean given as a number for each corner,
because its arrival is computed in the session that reads the file and so
follows that session's corner, parasitics and clock port driver. A number
holds only for the session that measured it. The handed constraints keep the
port drivers, for example, and these move the mean (see Port drivers), which
the reference pin follows and a number would not. The offsets below are the
arrival minus the mean, in ps, from the view sessions (run 46).

.. list-table::
   :header-rows: 1

   * - clock
     - reference pin
     - SS
     - TT
     - FF
   * - ``clk``
     - ``u_benes.stage0_delay[2][62]$_DFF_P_/CLK``
     - +0.12
     - +0.03
     - +0.01
   * - ``pclk``
     - ``u_reset_sync.u_core_apb_sync.sync_second$_DFF_P_/CLK``
     - +0.01
     - -0.09
     - -0.11

Port drivers
~~~~~~~~~~~~

The view sessions leave out every ``set_driving_cell`` of the mode's
constraints before they write the timing models and measure the clock
arrivals, because a timing model writer can count the driver of the clock
port into every arc. The chip's timer applies its own drivers. The handed SDC
files keep the drivers, so that the block's netlist and SPEF are timed as the
sign-off command timed them. The mean register arrival, without and with the
drivers, is given here in ps (``make check-views``, run 46, the same in both
grades):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - without drivers
     - with drivers
     - difference
   * - ``clk``
     - SS
     - 287.87
     - 297.71
     - +9.83
   * - ``clk``
     - TT
     - 219.12
     - 225.47
     - +6.35
   * - ``clk``
     - FF
     - 179.59
     - 184.08
     - +4.49
   * - ``pclk``
     - SS
     - 78.99
     - 110.61
     - +31.62
   * - ``pclk``
     - TT
     - 62.07
     - 80.65
     - +18.58
   * - ``pclk``
     - FF
     - 52.32
     - 63.86
     - +11.53

The functional models of release 1.0 were already written without the
drivers. In a one-off comparison at FF on the run 11 layout, the model
writer that ``make views`` runs gave the same model, byte for byte, with and
without them. OpenROAD's ``write_timing_model`` on the same netlist, SPEF
and constraints did count them: with the drivers, the setup arc of
``client_data[0]`` moved by -1.5 ps, its hold arc by +2.3 ps, the
clock-to-output arc of ``line_data[0]`` by +4.8 ps and that of
``apb_rdata[0]`` by +11.9 ps, the largest change of any arc.

Clock insertion delay
---------------------

The framer and the client side must clock their port registers at the same
arrival as the block's registers, which is the arrival at the block's ``clk``
pin plus the block's mean insertion delay. The port budgets assume this, so
that the 512-bit buses close register to register. The handed SDC header
gives these figures (run 46, in ps, over 19,043 ``clk`` and 94 ``pclk``
registers, those behind clock gates included, memories left out, without the
port drivers). The headers of both grades give the same
figures, and the shift sessions measured the same arrivals at SS and FF.

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` min
     - ``clk`` mean
     - ``clk`` max
     - ``pclk`` min
     - ``pclk`` mean
     - ``pclk`` max
   * - SS
     - 270.5
     - 287.9
     - 318.1
     - 76.8
     - 79.0
     - 80.6
   * - TT
     - 203.5
     - 219.1
     - 242.0
     - 60.0
     - 62.1
     - 63.8
   * - FF
     - 163.4
     - 179.6
     - 200.8
     - 50.3
     - 52.3
     - 54.1

Three measurements of the tree are kept, and they differ by definition:

.. list-table::
   :header-rows: 1

   * - measurement
     - definition
     - ``clk`` at SS
     - source
   * - handed SDC header
     - each register's arrival taken midway between its early and late
       (derated) arrival, over registers only, without the port drivers
     - mean 287.9 ps, max 318.1 ps
     - ``make views``, run 46
   * - the project's clock tree check (``make check-clock-tree``)
     - latest arrival without derates over every clock sink (19,043
       registers, 1,269 clock gates, 40 SRAM clock pins), and skew over the
       registers and SRAM pins
     - insertion 333.8 ps, skew 45.6 ps (TT: 253.0 ps and 39.4 ps, FF:
       209.4 ps and 39.0 ps)
     - run 46
   * - the sign-off command
     - mean clock arrival from the command's own timing session
     - 297.7 ps, skew 47.7 ps
     - run 46

The specification's limits (380 ps of insertion and 60 ps of skew at the slow
corner) are held by the clock tree check, which also applies them at TT and
FF. The clock tree script aims the SRAM clock pins 8 ps ahead of the mean of
all registers, those behind clock gates included, on purpose (see Known
limits), and the check's skew counts them. The ECO stage moves the clock of a
memory that routing left later than every register (see ECO stage). At SS
the SRAM clock pins arrive at 295.6 to 328.4 ps and the registers at 288.2 to
333.8 ps, so the registers alone set the skew (run 46). The mean that the
neighbours are built to is the one in the handed SDC header.

The ``clk`` tree ends on 1,269 clock gates as well as on the free-running
registers and the SRAM clock pins. Besides the 116 gates of the RTL,
synthesis infers 1,153 in front of the bank pointer-file entries, each bank's
current decisions and the map's read-back word. The gates' own clock pins
arrive at 156.6 to 300.0 ps at SS and count for insertion only (run 46).
After its repairs, the clock tree stage moves the gates of the latest gated
branches to earlier tree nets (run 26). Every gate takes ``scan_en`` on its
test enable (``SE``), the inferred ones included (see Scan).

Port budgets
------------

The budgets are those of the *Thunderbird-FGM slot packer specification*
(Timing budgets), as the functional constraints set them. The delays outside
the block are the same in both grades, so the neighbours need no change, and
the block's own share of each port path is 70 ps shorter at 800 ps. Every
delay counts from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - outside the block (max / min)
     - inside the block at SS, 870 ps
     - inside the block at SS, 800 ps
   * - client bus
     - ``client_valid``, ``client_data``, ``client_tag``, ``client_tag_valid``
     - ``clk``
     - input 350 / 0 ps
     - 494 ps to the input register, which is the first flop
     - 424 ps
   * - ``client_ready``
     - ``client_ready``
     - ``clk``
     - output 390 / 0 ps
     - 454 ps from its own flop
     - 384 ps
   * - line bus
     - ``line_valid``, ``line_data``, ``line_mf_start``, ``line_map_switch``
     - ``clk``
     - output 390 / 0 ps
     - 454 ps from the output register
     - 384 ps
   * - ``line_ready``
     - ``line_ready``
     - ``clk``
     - input 435 / 0 ps
     - 409 ps to the output register's enable multiplexers and the advance
       registers
     - 339 ps
   * - APB
     - inputs ``apb_addr``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_wdata``, outputs ``apb_rdata``, ``apb_ready``, ``apb_slverr``,
       ``apb_irq``
     - ``pclk``
     - input and output 4,000 / 0 ps
     - 
     - 
   * - scan, ``func``
     - ``scan_in``, ``scan_out``
     - ``clk`` for chains 0 to 15, ``pclk`` for chain 16
     - input and output 100 / 0 ps
     - 
     - 
   * - scan, ``shift``
     - the same
     - ``clk`` and ``pclk`` at 10 ns
     - input and output 2,000 / 0 ps
     - 
     - 

In the ``shift`` mode the functional ports keep their functional delays. The
reset pins are asynchronous. In the functional mode ``rst_n`` and
``presetn`` are bounded to one core period (870 or 800 ps) without a hold
check, and in both modes the paths between ``clk`` and ``pclk`` are bounded
to one core period in both directions. The sign-off command measured 17.1 ps
of skew between the 1,145 registers on ``clk`` port paths, in both grades
(run 46).

Every data and control port has a port buffer in the layout, except
``scan_en``, which drives a slew repair buffer, ``test_mode``, which drives an
inverter from synthesis, and ``apb_addr[1:0]``, which the block ignores. The
client inputs also carry hold buffers (see Known limits), because the inputs'
minimum delay of 0 ps counts from the mean arrival. On run 46's layout 16
client inputs reach their port buffer through one to three hold buffers.

The functional models give these figures at the client and line ports
(``make check-views``, run 46, in ps). The models of both grades give the
same figures. They are taken with 0 ps port delays from the ideal clock
edge at the block's ``clk`` pin, no driver, a 4 fF load and the 5% cell
derate applied to the clock-to-output arcs. A negative setup time means that
the data may reach the pin after that edge, because the registers see the
edge one insertion delay later.

.. list-table::
   :header-rows: 1

   * - corner
     - setup, 593 client inputs
     - hold, client inputs
     - late clock to output, 515 line outputs
     - early clock to output, line outputs
   * - SS
     - -124.6 to -51.8
     - 160.1 to 210.1
     - 497.1 to 625.5
     - 418.2 to 533.8
   * - TT
     - -110.1 to -67.6
     - 136.6 to 169.4
     - 359.9 to 444.8
     - 306.1 to 385.3
   * - FF
     - -102.3 to -70.6
     - 122.1 to 149.3
     - 282.6 to 343.2
     - 242.3 to 298.6

The shift models give these figures at the 17 ``scan_in`` and 17
``scan_out`` ports, taken in the same way from the edge of each chain's clock
(``clk`` for chains 0 to 15, ``pclk`` for chain 16), on the same views:

.. list-table::
   :header-rows: 1

   * - corner
     - setup
     - hold
     - late clock to output
     - early clock to output
   * - SS
     - -104.3 to 127.0
     - 8.5 to 208.1
     - 372.0 to 858.0
     - 319.8 to 750.2
   * - FF
     - -84.3 to 30.3
     - 32.6 to 136.3
     - 189.0 to 473.5
     - 166.2 to 407.8

View check
----------

``make check-views`` checks the committed LEF, Liberty and SDC files of both
grades with the built netlist and SPEF. Every timing session that it starts
is given the files that it may read: the kit's technology, cell and memory
LEF and Liberty, and the views. Any other file that a view sources, opens or
reads with a tool command, and any command that it runs, is left unread and
fails the check with the view and the file named. The check also fails on a
Liberty ``include_file``, a Verilog ``include``, an SDC line that would read
a file or the environment, and a functional SDC whose ``clk`` period is not
the grade's. For every model of each grade, at its mode and corner, it does
the following.

#. It reads the technology LEF, the abstract and the model, with a wrapper
   that instantiates the block, and times the model's ports with 0 ps
   delays from the ideal clock edge.
#. It reads the netlist, the SPEF and the kit's views, and times the same
   ports on the layout. Every loaded net must have parasitics, the two
   timings must agree within 2 ps at every port, and the insertion that the
   SDC header states must match the layout within 0.1 ps.
#. It reads the netlist, the SPEF, the kit's views and the handed SDC
   unchanged. The SDC must load without an error, each reference pin must
   name exactly one pin, and the pin's arrival must lie within 1 ps of the
   mean register arrival and within 0.05 ps of the offset that the header
   states.

It also checks that the netlist, the LEF and every Liberty file agree on the
pins, and checks the abstract's pin layers and obstructions. On the views of
run 46 the check passed for both grades. The largest port differences were
+0.59 ps at SS, +0.44 ps at TT and +0.37 ps at FF in the functional models,
and +0.52 ps at SS and +0.34 ps at FF in the shift models, the same in both
grades. Every reference pin arrived within 0.12 ps of the mean, at the
offset that its header states. With the net of ``apb_addr[10]`` cut from a
copy of the SS SPEF, the check failed and named the port (run 41, on the
views of the 2.0 candidate, not repeated on run 46's). The arcs
of ``line_ready``, ``client_ready``, the APB, reset and scan ports are not
compared in the functional models, nor the functional ports in the shift
models.

``make check-views-planted`` plants five faults, each in a copy of one
committed view, and the check must fail on each with the fault named:

* the setup arc of ``client_data[0]`` moved 10 ps later,
* ``client_valid`` turned into an output,
* a ``source`` of the sign-off command's ``sdc.tcl`` added to the functional
  SDC, as the release 1.0 files had it,
* a read of ``CORE_PERIOD`` from the environment added to the functional SDC,
  as the source constraints have it,
* the 1.15 GHz period in the 1.25 GHz grade's functional SDC.

The check failed on all five on the views of run 41. The planted faults were
not run again on run 46's views.

Memories
--------

The kit has no layout for its two SRAM macros. They stay black boxes in the
block's GDS, and the chip's merge must supply them.

.. list-table::
   :header-rows: 1

   * - master
     - count
     - instances
     - orientation
   * - ``fakeram7_256x256``
     - 8
     - ``u_map.g_slice[k].g_copy[c].u_sram.u_macro``, slice ``k`` 0 to 3,
       copy ``c`` 0 (north row) and 1 (south row)
     - slices 0 and 2 ``MY``, slices 1 and 3 ``R0``
   * - ``fakeregfile_128x64``
     - 16
     - ``g_bank[b].u_bank.u_sram.u_sram``, bank ``b`` 0 to 15
     - banks 0 to 3 and 8 to 11 ``MY``, the rest ``R0``

The placement of every instance is in
``build/fgm_packer/reports/floorplan/macros.rpt``. To merge them:

#. Read ``final.gds`` and the layouts of both masters into one layout. The
   block refers to the memories by master name, so their cells must be named
   exactly ``fakeram7_256x256`` and ``fakeregfile_128x64``.
#. Make sure that each memory layout has its origin where the kit's LEF for
   that macro has it, because the block placed the LEF footprint.
#. Make sure that the database units agree (0.00025 um in the block), or let
   the merge convert them.
#. Run the chip's DRC and LVS on the merged layout. The block's own DRC and
   LVS ran on a GDS without the memories' contents.

Power
-----

The supplies are VDD and VSS, with their pins on M9 as given under Abstract.
The grid is set by the flow's power grid script and its settings, which read
as follows. Each net's straps repeat at the pitch
given, with the other net's straps half a pitch away.

.. list-table::
   :header-rows: 1

   * - layer
     - core grid
     - memory grid
   * - M1, M2
     - rails on every row, 0.018 um
     - 
   * - M5
     - straps 0.12 um at 5.4 um
     - straps 0.12 um at 2.7 um, on the macros' M4 supply pins
   * - M6
     - straps 0.288 um at 5.4 um
     - straps 0.288 um at 5.4 um
   * - M7
     - straps 0.544 um at 10.8 um
     - straps 0.544 um at 4.32 um, two of each net on every bank SRAM
   * - M8
     - straps 1.6 um at 10.8 um
     - reached from the memory grid's M7
   * - M9
     - straps 1.6 um at 10.8 um, the block's supply pins
     - 

The core grid connects M1 to M2, M2 to M5 and each strap layer to the next.
The memory grid covers each macro and half its 2 um halo. It brings its own
M5 and M7 because the bank SRAMs (8.36 um wide) are narrower than the core's
M7 pitch. Vias between M6 and M7 and between M8 and M9 use a wider cut pitch
than the kit's default (0.078 um and 0.114 um), because the default arrays
break the cut spacing rules. Run 10 gives the reasons for the M8, M9 and
memory M7 pitches.

The static IR drop is at most 3% per rail. The block's figure is measured
with the supply held ideal at its M9 pins, so the chip grid's own drop to
those pins adds to it. The limits add 6 mW for each map SRAM and 3 mW for each
bank SRAM to the power that the macros' own Liberty gives, so the analysis
takes 225.7 mW for the 24 macros at 1.15 GHz and 236.8 mW at 1.25 GHz, on
top of the cells' power from the workload run (run 46).

.. list-table::
   :header-rows: 1

   * - rail
     - grade
     - static IR drop (limit 3%)
     - worst point
     - largest current in one segment
     - run
   * - VDD
     - 1.15 GHz
     - 1.09% (7.61 mV)
     - bank 14 SRAM, (76.36, 153.02) um
     - 3.74 mA
     - 46
   * - VSS
     - 1.15 GHz
     - 1.11% (7.79 mV)
     - bank 10 SRAM, (51.70, 152.64) um
     - 3.51 mA
     - 46
   * - VDD
     - 1.25 GHz
     - 1.15% (8.05 mV)
     - bank 14 SRAM, (76.36, 153.02) um
     - 3.96 mA
     - 46
   * - VSS
     - 1.25 GHz
     - 1.18% (8.24 mV)
     - bank 10 SRAM, (51.70, 152.64) um
     - 3.72 mA
     - 46

The power of the workload at TT is 298.0 mW at 1.15 GHz and 315.3 mW at
1.25 GHz (run 46). The macros take 225.7 and 236.8 mW of it, and the
standard cells and the clock tree 72.2 and 78.5 mW. These figures are
estimates, because the SRAM models are typical only.

Scan
----

Every flop is a scan flop, in 17 chains of at most 1,200 flops. Chains 0 to
15 hold the ``clk`` domain and chain 16 the ``pclk`` domain. Chain ``k`` runs
from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched again along
the clock tree once the tree is built, before any timing repair. The flops of
one clock leaf follow each other, and the leaves are taken in the order of
the tree, so that a shift path seldom joins two leaves whose clocks part high
in the tree. The clock tree stage's report
``build/fgm_packer/reports/cts/scan_chains.rpt`` gives each chain's length,
domain and first and last flop, and the netlist follows it. The placement
stage's report of the same name in ``reports/place`` holds the first
stitching by location, which the final layout no longer has. The run 46
layout has these lengths:

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops each
     - output after ``length`` shifts
   * - 0 to 2
     - ``clk``
     - 1,191
     - the input inverted
   * - 3 to 15
     - ``clk``
     - 1,190
     - the input
   * - 16
     - ``pclk``
     - 94
     - the input

That is 19,137 flops, with none off a chain. The ASAP7 scan flops have only an
inverted output, so a chain whose count of flops and inverters is odd returns
its pattern inverted. Every chain has an even number of inverters, so chains
0 to 2 invert because of their odd length. ``make scan-shift`` traces every
chain through the final netlist, compares it with the clock tree stage's
report and shifts a random pattern through all of them, and it gave a pass
(17 chains) on run 46's layout.

To shift:

#. Hold ``rst_n`` and ``presetn`` high.
#. Set ``test_mode`` high. This bypasses the reset synchronizers, so that the
   reset pins act directly.
#. Set ``scan_en`` high. Every clock gate opens, because ``scan_en`` drives
   its test enable (``SE``).
#. Run ``clk`` and ``pclk`` at 100 MHz for as many cycles as the longest
   chain has flops. The scan shift simulation runs both on the same edges.

The 1,153 clock gates that synthesis inferred take ``scan_en`` on ``SE``
like the 116 gates of the RTL, so the registers behind them shift with the
rest. Synthesis ties their test enable low, and the floorplan stage joins
it to ``scan_en`` (run 25).

The block defines no capture mode of its own (see Known limits). No test
patterns are delivered.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB slave. Both pass through
two-flop synchronizers inside the block, so both edges are synchronous and
either pin may be driven from any domain. Each reset must be held low for at
least 16 ``clk`` cycles and 4 ``pclk`` cycles, with both clocks running,
whether it is applied alone or with the other. ``client_ready`` falls at the
third ``clk`` edge after ``rst_n`` falls. The core registers are reset at the
fifth edge and the datapath (FIFOs, pointers, pipeline, output and skid
registers) at the sixth, because the datapath reset is a register loaded from
the core reset. With ``line_ready`` high, the line can therefore still transfer
a word at the sixth edge. That word is whole and correct, and no counter or
alarm records it. Beats taken at the first three edges are cleared with the
FIFOs. An APB access that the core acknowledged before its reset ends OKAY
with its data if the APB side takes that acknowledge before it sees the core
reset. Every other access in flight, and one that starts while the APB side
sees the core in reset, ends with ``apb_slverr``. What each reset alone does is
given in the *Thunderbird-FGM slot packer specification* (Clocks, resets and
modes) and the *Thunderbird-FGM interface* (Where requests meet).

Software sequence
-----------------

After a core reset the packer is disabled and copy A of the map is active,
with unknown contents after power-up. To start:

#. Write ``COMMAND`` with the clear operation and wait for ``MAP_BUSY`` to
   fall. This clears the standby copy (B).
#. Write the map into the window at 0x0000 to 0x7FFC. Writes go to the
   standby copy.
#. Write ``COMMAND`` with the switch operation. While the packer is disabled
   the copies are exchanged at once, so the written map becomes active.
#. Set ``CTRL.ENABLE``.

A new map is loaded in the same way while the packer runs, and then switched
at a named multiframe at least two ahead of the current one (``STATUS`` bits
15:8). ``line_map_switch`` marks word 247 of the last multiframe under the old
map, and the first word under the new map follows exactly 9 transfers later.
The map itself must keep the rules of the *Thunderbird-FGM slot packer
specification*: the field and word rules (Slot map), among them the
allocation that every preload names, the preload and word 0 rules (Gather
rule), the placement rules (FIFO fill budget), one
justification slot and ``N`` bytes per tributary (Justification), and for a
switch at a named multiframe the rule across the pair of maps (Map switch).
The map compiler's checker applies all of them, given the active map for the
last two.

ECO stage
---------

After routing, a leakage recovery stage (``make recover``) swaps LVT cells
to their RVT twins at the slow corner, wherever every path through the cell
keeps the routing stage's 25 ps setup margin. Clock tree cells, the clock
gates among them, and registers keep their threshold voltage. The twins
share footprint and pins, so no wire changes and the routing stage's
extraction still holds.
``reports/recover/changes.rpt`` lists every swap. On the run 46 layout it
swapped 16,585 of 20,324 candidates, and the standard cells' leakage at SS
fell from 442.9 to 311.6 uW. The stage's own session read the worst setup
slack at SS as +20.8 ps before and +21.0 ps after the swaps.

The ECO stage runs between the recovery and finishing in every build, and
``make eco`` runs it on the recovered database alone. It reads
``build/fgm_packer/recover.odb``, the kit, the functional and shift
constraints, its script and the flow's settings, and runs again when any of
them changes. Like every stage of the flow it times the layout at 800 ps,
and it does so on the sign-off's extraction. The layout is written as DEF and
extracted with OpenROAD, with the kit's rules and via resistances, which
gives the sign-off's parasitics in every net (run 36).
Hold is timed at FF in both modes, and setup and the electrical limits at
SS. Both modes' constraints are read before the slow corner is set up, so
that the port budgets take their reference pins from the fast corner's
arrivals alone, as in the sign-off's sessions of one corner each. Its steps
are these:

#. A memory whose clock pin arrives at SS later than every register has its
   clock buffer moved (run 38). The buffer goes to the ungated tree net with
   a pin within 40 um whose arrival there, with 0.3 ps/um of wire to the
   buffer and the quickest memory buffer stage of the tree, lands nearest
   the register mean less the 8 ps memory lead, and at least 8 ps inside the
   spread of the register clock pins. The old and the new parent net are
   routed again and the layout is extracted again.
#. Setup at SS, hold at FF in both modes, and the slew and capacitance
   violations are recorded.
#. Slew and capacitance are repaired with a 10% margin, and setup with a
   25 ps margin.
#. A hold buffer is taken out where the worst hold slack behind it in either
   mode, less its own delay at the fast corner, keeps the 7 ps hold margin
   and a guard of 8 ps. Its loads move to its driver first, and go back to
   the buffer where the driver's setup slack then falls under the 25 ps
   margin (run 37). Buffers that drive a port or touch a don't-touch net
   stay.
#. Hold is repaired in both modes only where an end falls under 7 ps. The
   margin keeps 6 ps for a chip's flat timing and 1 ps for the nets that are
   routed again (run 36).
#. Every cell that the repair left alone is locked, and the new and resized
   cells are legalized. Every net that touches a changed cell, or whose pins
   changed, loses its wires and is routed again.
#. Antennas are checked, the layout is extracted afresh and the same figures
   are recorded.

It writes ``eco.odb`` and ``eco.spef`` and, in ``reports/eco``, the memory
clock report ``memory_clocks.rpt``, the change list ``changes.rpt``, the
router's ``drc_clocks.rpt`` for the memory clock nets, written only when a
memory clock buffer moves, and ``drc.rpt`` for the repair, ``antenna.rpt``,
``slack.rpt``, ``setup.rpt``, ``hold.rpt`` and ``hold_shift.rpt``, and the
legalization's ``placement.rpt``, which the build of the run 46 layout did
not write. The log is ``logs/eco.log``.
``memory_clocks.rpt`` gives the register clock pins' spread and the memory
target, and each move with its old and new parent net. ``changes.rpt`` has a
table of the figures before and after, and lists the inserted cells with
their locations, the resized cells with their old and new masters, the
removed and moved cells, the rerouted nets and the nets whose wires the
router moved to make way. When every list is empty it says ``no changes``.
Like the routing stage, the target fails on a router violation or a negative
slack that the pending list does not name. ``make finish`` reads
``eco.odb``, extracts the final layout in the same way and reads the
constraints again on it.

On the run 46 layout no memory clock pin arrived later than the registers,
whose clock pins spread from 302.1 to 350.5 ps at SS with the constraints'
derates, against a memory target of 312.4 ps, so the stage moved no memory
clock buffer. It removed 674 hold buffers and kept one for the setup of its
driver. It resized 4 buffers from RVT to LVT, all for the slew repair's 10%
margin, and the setup repair changed nothing. It inserted none, moved none,
routed 1,870 nets again and moved the wires of 499 others. Setup at SS went
from +24.9 to +24.5 ps, and hold at FF stayed at +7.9 ps in the functional
mode and +9.2 ps in the shift mode, in the stage's own sessions. No slew or
capacitance violation was counted before or after. The stage makes no logic change, so a functional
change still needs the RTL and a rebuild.

Known limits
------------

Every case of the design review has a fix and a covering test or run, and
the pending list holds none of them. These limits remain.

.. list-table::
   :header-rows: 1

   * - area
     - limit
   * - sign-off
     - The DRC deck runs on 150 of 750 windows in one run, and markers in
       the rules that stock blocks also break are not judged. On run 46's
       GDS the deck ran once under each configuration (142,126 such markers
       in 15 rules each, no violation). No draw with another seed has been
       made on this GDS. The 2.0 candidate had four further draws (run 43),
       and releases 1.1 and 1.2 had theirs (runs 22 and 31).
   * - memories
     - The SRAM views are typical only. Their timing carries twice the
       derate, and power, IR drop and timing that rest on them are
       estimates. Their flat 50 ps hold time is met in part by clocking the
       SRAMs 8 ps ahead of the mean of all registers and in part by hold
       buffers for the fast corner. 1,907 of the 3,820 hold buffers end at
       SRAM inputs (run 46).
   * - memories
     - The hold buffers are sorted by endpoint class by structure only.
       1,134 of the 1,907 counted at SRAM inputs also feed endpoints of
       later classes, such as register inputs (run 46).
   * - timing models
     - The Liberty models cover the functional and shift modes. No capture
       mode is modelled, and no model has arcs on ``scan_en`` or
       ``test_mode``.
   * - timing models
     - The timing model writer leaves out exceptions with ``-through`` or
       ``-to``, which are the clock-crossing bounds and the hold false
       paths, and warned of it at every corner. Arcs through them may be too
       tight.
   * - timing models
     - ``make check-views`` does not compare the arcs of ``line_ready``,
       ``client_ready``, the APB, reset and scan ports of the functional
       models, or of the functional ports of the shift models, with the
       layout.
   * - constraints
     - The reference pins were chosen and measured at SS, TT and FF with the
       kit's one set of extraction rules. Their offset from the mean at any
       other corner or extraction has not been measured.
   * - constraints
     - The shift SDC states no TT figures, because no shift session runs at
       TT. The shift sessions measured the same arrivals as the functional
       ones at SS and FF.
   * - parasitics
     - The three SPEF files are copies of one extraction with the kit's one
       set of rules, so the parasitics do not change with the corner. Their
       headers name the extraction tool
       (``*VENDOR "The OpenROAD Project"``, ``*PROGRAM "OpenROAD"``,
       ``*VERSION "26Q2"``) and give an empty date.
   * - scan
     - No capture mode is constrained. The functional mode times the capture
       paths with ``test_mode`` low, and the test-mode bypass of the reset
       synchronizers is timed in no mode.
   * - ECO stage
     - The router may move wires of nets that the repair did not touch. The
       stage is therefore not a metal-only or frozen-net ECO. Once the hold
       repair runs, it also pads endpoints that only just meet hold.
   * - ECO stage
     - Nets that the repair changes are estimated inside the session until
       the extraction after routing. The port budgets keep the reference
       pins taken before the memory clock move, so the stage does not see
       what the move does to the ports. On the 2.0 candidate layout
       (run 38) the move took the client ports' hold 1.1 to 1.2 ps lower.
       The stage read them above its 7 ps margin, so its hold repair did not
       run, and the finishing stage, which reads the constraints on the
       final layout, gave +6.4 ps. Run 46 moved no memory clock.
   * - ECO stage
     - The memory clock step moves only the buffer of a memory that arrives
       after every register, and only to an ungated tree net within 40 um. A
       memory that no such net brings inside the register spread is reported
       and left as it is. The step has acted once, on the 2.0 candidate
       layout (run 38), and found nothing to move on run 46's.
   * - ECO stage
     - Slew and capacitance violations are counted by pin, while the
       repair's messages count nets. Moved wires are found by a CRC32 of the
       wire data, and the first line of ``changes.rpt`` holds the build
       path.
   * - ECO stage
     - The list of moved cells has never held an entry, run 46 included.
       The stage repeated itself byte for byte at eight threads on the 2.0
       candidate layout (runs 38 and 42), and the repository holds no
       planted test of it.
   * - timing
     - The hold margin at FF by the sign-off command is +8.0 ps in the
       functional mode, from ``scan_in[16]`` to the first flop of the
       ``pclk`` chain, and +9.2 ps in the shift mode, in both grades
       (run 46). The finishing stage gave +7.9 ps on its own extraction, and
       +11.6 ps at the worst client input, ``client_data[255]`` (run 46). No
       top-level timing with the block's netlist and parasitics has been run
       here, so how that margin reads in a chip's flat timing is not known.
       Flat timing of other ASAP7 blocks on this machine has read hold
       inside a block 4 to 6 ps worse than the block alone, a little less
       than this margin. A chip that times the block flat should keep hold
       margin of its own at the block's inputs.
   * - timing
     - Setup at SS in the functional mode is +24.9 ps at 800 ps and
       +94.9 ps at 870 ps by the sign-off command (run 46), from
       ``line_ready`` into the output register's enable multiplexers. The
       clock gate enables come next. A gate's clock pin was reached some
       35 ps before its registers' (run 26, not measured since), so the
       enable paths into the clock gates have less time than register data.
       On its own extraction at SS and 800 ps the finishing stage reports
       +24.1 ps for the ``line_ready`` path, and for the gates +24.5 ps at
       an ingress write gate (``u_ingress.g_write[4].u_gate.u_icg``) and
       +27.0 ps at an inferred gate (run 46).
   * - ports
     - The client inputs carry about 3.2 hold buffers each, 1,879 on the 593
       inputs (run 46).
   * - clock gates
     - The map's slice data (1,024 registers) has no clock gates, because
       its enable is high in every cycle in which the line takes words.
       Gates would save power only where the line stalls in more than about
       half of the cycles, by an estimate from run 27's figures (run 35). No
       workload with line stalls has been measured.
   * - threshold voltage
     - The cell list that the repairs may use does not bar SLVT cells. They
       are kept out because the technology set-up derives RVT and LVT
       libraries only. ``make vt-mix`` finds only RVT and LVT cells in the
       synthesized netlist, the clock tree stage's DEF and the final DEF,
       and so does the Vt check of the final netlist, DEF and GDS (run 46).
   * - floorplan
     - The floorplan log counts 5,706 end caps where the DEF holds 9,066
       (runs 09, 11 and 19, and the run 28, run 38 and run 46 layouts). The
       cause is not known.
