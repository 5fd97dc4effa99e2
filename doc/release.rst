Releases
========

Release 2.0
-----------

Release 2.0 of ``fgm_packer`` adds the 1.25 GHz grade. One layout is closed
at 800 ps and signed off twice: under ``signoff/fgm_packer.toml`` at 870 ps,
the 1.15 GHz grade with the limits of release 1.2, and under
``signoff/fgm_packer_1g25.toml`` at 800 ps. The function, the outline, the
pins and their layers, the macros, the modes, the clock uncertainty and the
electrical limits are those of release 1.2, so the block replaces a 1.2
block in the chip without a change to the floorplan or the neighbours. The port budgets
outside the block stay as specified in absolute terms, and the block's own
share of each port path is 70 ps shorter at 800 ps. Releases 1.0
(931d711), 1.1 (78d48ba) and 1.2 (d449250) stay buildable from their
commits (run 40).

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - why
     - run
   * - both modes' constraints read the core period from ``CORE_PERIOD``
       (870 or 800 ps), which the make file sets to 800 and writes into
       every stage's stamp; a second sign-off configuration with the
       grade's locked limits
     - one layout for both grades, with the port budgets kept absolute
     - 33
   * - ``make path-classes``: setup endpoints at SS by class, with where
       the worst path of each class spends its time
     - the trial at 800 ps had to be read class by class
     - 33
   * - the map's window access registers the selected macro's 256-bit
       slice word (``port_word``) and selects, merges and writes back a
       cycle later (``ACCESS_MERGE``)
     - the global route stopped at -48.9 ps on map macro outputs into
       ``access_rdata``, an 8-to-1 macro select and an 8-to-1 word select
       behind 240 ps of macro output delay
     - 34
   * - the output register takes ``line_ready`` through enable
       multiplexers instead of clock gates
     - ``line_ready`` into an ICGx8DC enable had 128.6 ps of setup and a
       clock 70 ps early; the register must load on the transfer's edge, so
       the enable cannot be registered a cycle ahead
     - 35
   * - synthesis leaves the map's slice data and the output register out of
       the clock gating
     - the slice-data gates were open in every workload cycle (0.99 mW in
       run 27); by run 27's per-register figures they would pay only with
       the line stalled in about half of the cycles
     - 35
   * - the ECO and finishing stages extract the layout as the sign-off
       does, time hold at FF in func and in shift, repair setup before they
       take out hold buffers, and keep 7 ps of hold in both modes
     - the flow read hold 2.9 ps better than the sign-off (1.2: +3.6
       against +0.7 ps), 2.3 ps of it from the router's extraction
     - 36
   * - a hold buffer's loads go back to it where its driver's setup would
       fall under the margin
     - one removal had taken a bank path to +12.5 ps
     - 37
   * - the ECO stage moves the buffer of a memory whose clock arrives after
       every register to a tree net within 40 um, and routes and extracts
       again before its repair
     - a map memory's buffer hung from a leaf 116 um away, and the own
       check read 60.7 ps of skew at SS
     - 38
   * - hand-off views for both grades, a view check of both, and
       ``make check-abstract``, which compares the abstract with release
       1.2's pin by pin
     - the grades share the netlist, parasitics, abstract and GDS, and
       differ in timing models and constraints
     - 37

Path classes
~~~~~~~~~~~~

Setup endpoints at SS at 800 ps by class, from ``make path-classes``. Each
column counts the endpoints whose worst path keeps less than 0, 16 and
50 ps. Before: the RTL of release 1.2 placed with the flow's constraints at
800 ps, ideal clocks, before repair (run 33). After: the RTL of release 2.0,
the same stage (placement) and the finished layout on the finishing stage's
extraction (run 38's build).

.. code-block:: text

   before, release 1.2 RTL, placement     < 0    < 16    < 50     worst
   clock-gate enables                      46     161     220     -41.9
   memory inputs (g_bank)                  75      87      91    -180.0
   memory inputs (u_map)                    8       8      20     -15.0
   register to register, g_bank          4087    4746    5942    -355.2
   register to register, u_benes           77     178     485     -48.8
   register to register, u_ingress         25      64     173    -100.8
   register to register, u_justify_ctl      1       1       4      -3.2
   register to register, u_map            297     358     426    -145.6
   register to register, u_output          37      56      61     -38.5
   register to register, u_regs           161     177     184     -92.4
   all                                   4814    5836    7606

   after, release 2.0 RTL, placement      < 0    < 16    < 50     worst
   clock-gate enables                     102     143     336    -111.2
   input ports                            512     512     512    -159.3
   memory inputs (g_bank)                  24      28      32    -322.7
   memory inputs (u_map)                   19      24      70     -41.9
   register to register, g_bank          4306    5140    6644    -292.3
   register to register, u_benes           49     157     486     -35.9
   register to register, u_ingress         11      20      55    -117.1
   register to register, u_justify_ctl      5       7      14     -97.1
   register to register, u_map            135     167     273    -289.8
   register to register, u_output          15      16      16    -158.1
   register to register, u_regs           174     183     202    -107.2
   all                                   5352    6397    8640

   after, release 2.0, finished           < 0    < 16    < 50     worst
   clock-gate enables                       0       0     383      27.6
   input ports                              0       0     509      27.6
   memory inputs (g_bank)                   0       0      31      30.5
   memory inputs (u_map)                    0       0      21      36.6
   output ports                             0       0      14      29.3
   register to register, g_bank             0       0    2575      27.9
   register to register, u_benes            0       0      31      37.3
   register to register, u_ingress          0       0      83      27.2
   register to register, u_justify_ctl      0       0       2      35.1
   register to register, u_map              0       0     115      30.0
   register to register, u_regs             0       0      28      32.3
   all                                      0       0    3792

At placement the counts are ideal-clock figures before any repair, and the
classes move with the netlist: the 2.0 RTL counts its 512 input ports in a
class of their own, which the run 33 table did not list at that stage. The
class that failed at the global route in run 33, the map macros' outputs
into ``access_rdata``, falls under ``register to register, u_map`` and is
at +30.0 ps in the finished layout. The worst finished path of the input
ports is ``line_ready`` into the output register (+27.6 ps in the flow).
The sign-off's worst setup path at 800 ps is the same, ``line_ready`` into
``u_output.line_data[158]``, at +24.9 ps (run 42).

1.2 against 2.0
~~~~~~~~~~~~~~~

Release 1.2 figures are from runs 27 to 29; release 2.0 figures from the
release build of run 42 unless a row names another source. One layout serves
both clocks, so the figures of the layout itself stand once. Power, IR drop
and leakage are estimates, because the SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2 at 870 ps
     - 2.0 at 870 ps
     - 2.0 at 800 ps
   * - setup at SS, func / shift (sign-off)
     - +20.2 / +520.9 ps
     - +94.9 / +495.4 ps
     - +24.9 / +425.4 ps
   * - hold at FF, func / shift (sign-off)
     - +0.7 / +0.7 ps
     - +6.5 / +6.5 ps
     - +6.5 / +6.5 ps
   * - clock latency mean at SS, skew, port-register skew (sign-off)
     - 292.1, 51.6, 24.0 ps
     - 312.8, 55.5, 14.4 ps
     - 312.8, 55.5, 14.4 ps
   * - clock insertion / skew, own check, SS, TT, FF
     - 331.0 / 47.5, 252.3 / 40.1, 207.6 / 36.1 ps
     - 355.8 / 56.0, 267.1 / 45.4, 223.2 / 44.9 ps
     - the same layout
   * - LVT cells and area, final layout (``make vt-mix``)
     - 4,216, 936.0 um2 (6.4%)
     - 6,224, 1,203.9 um2 (8.0%)
     - the same layout
   * - standard-cell leakage at SS / TT (``make power``, default activity)
     - 266.0 / 22.5 uW
     - 293.3 / 25.2 uW (run 38)
     - the same layout
   * - power of the workload at TT, all / macros / standard cells and tree
     - 296.8 / 225.9 / 70.8 mW
     - 296.5 / 225.5 / 71.1 mW
     - 313.8 / 236.5 / 77.3 mW
   * - standard cells and tree: sequential, combinational, clock gates,
       tree (``make register-power``)
     - 28.1, 26.6, 2.6, 13.6 mW
     - 27.9, 28.4, 1.3, 13.5 mW
     - 30.3, 30.9, 1.4, 14.7 mW
   * - static IR drop, VDD / VSS
     - 1.09% / 1.11%
     - 1.09% / 1.11%
     - 1.15% / 1.18%
   * - synthesized standard cells
     - 75,655
     - 79,826
     - the same netlist
   * - cells added after synthesis
     - 13,812
     - 16,316
     - the same layout
   * - hold buffers (input ports, scan, SRAM inputs, register data)
     - 2,936 (1,735, 25, 1,176, 0)
     - 3,716 (1,856, 45, 1,809, 6)
     - the same layout
   * - repair buffers and inverters, rebuilt logic
     - 3,946, 757
     - 4,999, 1,281
     - the same layout
   * - slew, capacitance, long-wire and wire buffers
     - 3,705
     - 3,914
     - the same layout
   * - clock gates, instantiated and inferred
     - 124, 1,281
     - 116, 1,153
     - the same layout
   * - clock tree buffers (below a gate), memory clock buffers
     - 1,191 (841), 24
     - 1,129 (800), 24
     - the same layout
   * - placed standard cells
     - 88,712
     - 94,890
     - the same layout
   * - routed utilization
     - 57.4%
     - 58.2%
     - the same layout
   * - gate-level simulation check, its time in the sign-off run
     - 5,792 s at four cores (run 28)
     - 1,448 s at ten cores, alone
     - 4,128 s at four cores, beside the other configuration

At 870 ps the 2.0 layout gives the 1.15 GHz product 74.7 ps more
setup and 5.8 ps more hold than release 1.2, for 0.3 mW more
standard-cell and tree power, 27.3 uW more leakage at SS, 6,178 more placed
cells and 2,008 more LVT cells. Both grades' sign-offs read the same hold,
clock and layout figures, since the hold corner and the tree do not depend
on the period.

Targets of the release
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - measured
     - state
   * - SIGNOFF PASS in both configurations on one layout built by make from
       a clean checkout
     - SIGNOFF PASS at 800 ps with 29 checks passed in ``make signoff`` on a
       fresh clone of 14d0905; at 870 ps SIGNOFF PASS with 29 checks passed, run again alone on the same build after the kernel had killed the first run for memory (run 42)
     - met
   * - setup at SS at least +16 ps in func at 800 ps
     - +24.9 ps, ``line_ready`` into the output register (run 42)
     - met
   * - hold at FF at least +6 ps by the sign-off, both modes and both
       configurations
     - +6.5 ps in func and shift under both (run 42)
     - met, with 0.5 ps to spare
   * - clock insertion at most 380 ps and skew at most 60 ps at every corner
       (own check)
     - 355.8 / 56.0 ps at SS, 267.1 / 45.4 ps at TT, 223.2 / 44.9 ps at FF
       (run 42; run 37 missed at SS with 60.7 ps)
     - met
   * - standard-cell and tree power of the workload at TT at most 72.5 mW at
       1.15 GHz and 78.8 mW at 1.25 GHz, macros apart
     - 71.1 mW and 77.3 mW (run 42)
     - met
   * - static IR drop at most 2.7% per rail
     - 1.15% VDD, 1.18% VSS at 1.25 GHz (run 42)
     - met
   * - at most 96,000 placed standard cells
     - 94,890 (run 42)
     - met
   * - the die, pins and pin layers of release 1.2, compared by a check of
       the project's own that was seen to fail on a moved pin
     - ``make check-abstract`` passes; the abstract equals 1.2's byte for
       byte (run 42); it failed on ``client_data[0]`` moved one track
       (run 37)
     - met

Release runs
~~~~~~~~~~~~

Release 2.0 was to be commit 14d0905. The release run of the 1.25 GHz
configuration passed (run 44); that of the 1.15 GHz configuration was not
run, so release 2.0 was not released and release 1.2 is still the last
release. The RTL has since changed (the justification mend and the APB
response at a core reset, runs 45 and 46), so a next release starts from the
later layout, not from 14d0905.

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - 37
     - ``signoff run --record`` under both configurations on the layout
       before the memory clock move
     - SIGNOFF PASS under both, 28 checks passed each; the own clock check
       missed skew at SS (60.7 ps)
   * - 38
     - the memory clock move in the ECO stage; the sign-off's slack and
       clocks checks under both configurations
     - both checks passed under both; skew at SS 56.0 ps
   * - 39
     - ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of cb11f0d
     - stopped in the sign-off when the views changed
   * - 40
     - releases 1.0, 1.1 and 1.2 rebuilt from fresh clones of their commits
     - every hand-off view but the GDS equals its release's checksum
   * - 41
     - the views hand on the sign-off's parasitics
     - the view check passes for both grades
   * - 42
     - ``make signoff SIGNOFF_FLAGS=--record`` on a fresh clone of 14d0905
       with an empty build folder; the 1.15 GHz sign-off again alone after
       the kernel killed it
     - SIGNOFF PASS at 800 ps (29 checks) and SIGNOFF PASS (29 checks) at 870 ps;
       own checks 9 of 9
   * - 43
     - ``signoff run --only drc --seed N`` for seeds 1 to 4 on run 42's
       build, each with its own output folder
     - drc passed in every draw, 146,989 to 150,131 markers of the rules that are not judged
   * - 44
     - ``signoff run signoff/fgm_packer_1g25.toml --release`` on run 42's
       build
     - SIGNOFF PASS, 31 checks passed, both planted faults caught, the
       record check equal to run 42's figures

Run 42's build is byte-identical to the work-tree build of runs 38 and 41
in every database, netlist and view; the GDS was not compared, because no
GDS of that layout had been written before.

Hand-off views
~~~~~~~~~~~~~~

The small views are committed in ``views/`` and held by the sign-off's
``rebuilt`` check. Sizes and SHA-256 of the release build, run 42. The GDS
carries the dates of its merge in its headers, so its checksum changes from
build to build. The three SPEF files are one extraction, with the date line
cleared. The two grades share the GDS, the netlist, the SPEF and the
abstract, and the abstract equals release 1.2's.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256
   * - layout
     - ``final.gds``
     - 235,767,686
     - ``e18877bdfc3f7585ad18a07e03fc4e90cf8cda44ff5a29ed29032e0a49f90312``
   * - netlist, scan included
     - ``views/fgm_packer.v``
     - 13,760,541
     - ``b41fe4359490c7f85dfd9d4fb0715f552e73f5464e4a6758679d413c51cab0f0``
   * - parasitics, SS
     - ``views/fgm_packer_ss.spef``
     - 274,943,714
     - ``b09b22ad641b9a3c88155de7e2cdc733edf05c2fb74bd86a07d3313ad4a30207``
   * - parasitics, TT
     - ``views/fgm_packer_tt.spef``
     - 274,943,714
     - ``b09b22ad641b9a3c88155de7e2cdc733edf05c2fb74bd86a07d3313ad4a30207``
   * - parasitics, FF
     - ``views/fgm_packer_ff.spef``
     - 274,943,714
     - ``b09b22ad641b9a3c88155de7e2cdc733edf05c2fb74bd86a07d3313ad4a30207``
   * - abstract
     - ``views/fgm_packer.lef``
     - 200,326
     - ``181da3712a2c45c065b684dd6cd8a7b4a689df67bda190bc8a3a7e616838370a``
   * - timing model, 1.15 GHz, func, SS
     - ``views/fgm_packer_ss.lib``
     - 3,190,742
     - ``4720171c7587c5f2d540042914aba3284350e47db083288e7c3b2b58b279b244``
   * - timing model, 1.15 GHz, func, TT
     - ``views/fgm_packer_tt.lib``
     - 3,202,859
     - ``be9d7f676f095f26a3b569d0638f1f0c32d63141d5276e923cda7433527d6ac5``
   * - timing model, 1.15 GHz, func, FF
     - ``views/fgm_packer_ff.lib``
     - 3,204,112
     - ``6c13b3ec4d014ec3eb23487a2ac99017943ec66c6081fc82696bf3f41c0d7ffa``
   * - timing model, 1.15 GHz, shift, SS
     - ``views/fgm_packer_shift_ss.lib``
     - 3,187,350
     - ``9e6101db15a7846fc93983adf4fea05cf172d63f286ef0ff0e2d88c578e87832``
   * - timing model, 1.15 GHz, shift, FF
     - ``views/fgm_packer_shift_ff.lib``
     - 3,200,448
     - ``f872f348b615776a3361a66ea6b3abae6979d1c7a87cb496d5b5377b1c381f26``
   * - constraints, 1.15 GHz, func
     - ``views/fgm_packer_func.sdc``
     - 7,966
     - ``21ca90f1dd48729713d892045a30a1d2f45b996c55745364b8918970756c7d39``
   * - constraints, 1.15 GHz, shift
     - ``views/fgm_packer_shift.sdc``
     - 7,264
     - ``1a5458e99d0977a55f3a7e54958a340db9426ca581ed7b7652ebe6f207bfe3d4``
   * - timing model, 1.25 GHz, func, SS
     - ``views/fgm_packer_1g25_ss.lib``
     - 3,190,747
     - ``eed811ee2f597fedab44eb1b020b3e74da0703516c1560ee773eb01da99329e6``
   * - timing model, 1.25 GHz, func, TT
     - ``views/fgm_packer_1g25_tt.lib``
     - 3,202,864
     - ``f59ca23ae5bb9dcbc776ea84e76b54a3b02a65e1d487ece4b83721eb29cc84f4``
   * - timing model, 1.25 GHz, func, FF
     - ``views/fgm_packer_1g25_ff.lib``
     - 3,204,117
     - ``ed7c360909c99acb3d5ad4671622ab5d589265e02e60f8f05fa0f41875aa3134``
   * - timing model, 1.25 GHz, shift, SS
     - ``views/fgm_packer_1g25_shift_ss.lib``
     - 3,187,355
     - ``c3ca9ce477840c04ed65bb793844c9c184a6ae497198913b52cb701df0c5a1e5``
   * - timing model, 1.25 GHz, shift, FF
     - ``views/fgm_packer_1g25_shift_ff.lib``
     - 3,200,453
     - ``cf72f3fa033c2dad309dae466e453a739d4f717bfb3b495c96f5ac30df4d7d79``
   * - constraints, 1.25 GHz, func
     - ``views/fgm_packer_1g25_func.sdc``
     - 7,966
     - ``7d29f94db1f69fd94961eb2d0868999b40de835e76b23d23ab64088ac1c3ca65``
   * - constraints, 1.25 GHz, shift
     - ``views/fgm_packer_1g25_shift.sdc``
     - 7,264
     - ``9bd42129c4a10d1cc9a7ece852116b66b10cc5201ea1145947da67db861c0913``

Listed misses
~~~~~~~~~~~~~

- At most one hold buffer per client port, a release 1.1 target, stays
  missed: 1,856 hold buffers follow the input ports, about 3.1 per client
  port (1,735 in 1.2).
- The four mutants that survive since 1.0 survive unchanged (design review
  C3, C4, C6 and C7).

Known weak spots
~~~~~~~~~~~~~~~~

- Hold at FF is +6.5 ps by the sign-off in both modes and both
  configurations, 0.5 ps over the grade's target, on the client port
  ``client_tag_valid[0]``. Flat chip-level timing of other ASAP7 blocks on
  this machine has read hold inside a block 4 to 6 ps worse than the block
  alone, and no flat chip-level timing with this block's netlist and
  parasitics has been run.
- The memory clock move of the ECO stage cost the client ports 1.1 to
  1.2 ps of hold: the port budgets count from a reference pin near the mean
  register arrival, whose arrival moved with the tree. The ECO stage picks
  its reference pins when it reads the constraints, before the move, so its
  hold repair saw the ports above its 7 ps margin and did not run (run 38).
- The routing stage still repairs on the router's own extraction, and its
  hold repair pads paths that the ECO stage then takes out again (1,222
  hold buffers removed).
- The map's slice-data gates were left out on an estimate from run 27's
  per-register figures; no run with line stalls was measured.
- The DRC deck samples 150 of 750 windows in each run. Run 43 added four
  draws; the command names no window, so how many distinct windows the five
  draws covered is not known.
- The equivalence check rests 4 compare points on random cycles rather than
  a proof.
- SRAM timing, power and IR drop rest on typical-only views and are
  estimates, and no capture mode is constrained.

Release 1.2
-----------

Release 1.2 of ``fgm_packer`` takes the standard-cell and tree power at its
cause, the registers' clock pins. It keeps the outline, the clock, the
constraints and the limits of release 1.1. Synthesis now turns shared enables
into clock gates, and one change to the RTL lets it do so for the bank
pointer files. Releases 1.0 (commit 931d711) and 1.1 (commit 78d48ba) stay
buildable from their commits.

What changed
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - change
     - why
     - run
   * - ``make register-power``: registers by unit, group and gating state,
       their load share and their power on the workload
     - the 1.1 notes named the registers (33.5 mW) and the tree (14.3 mW)
       as two thirds of the figure, but not which registers
     - 23
   * - synthesis infers clock gates (ICGx1, none behind an instantiated
       gate) and writes hints for the equivalence checker
     - the pointer files, 4,608 registers, load a new value in under 1% of
       the cycles but reloaded their own value in every one
     - 23, 24
   * - each bank's write gate opens on ``write_valid``, and its address and
       data registers load on ``write_accept``
     - synthesis kept every register that reaches an instantiated gate's
       enable, the pointer files among them, and so gave them no gate
     - 24
   * - every gate's test enable joined to ``scan_en`` after the floorplan
     - synthesis ties an inferred gate's test enable low
     - 25
   * - memories clocked against the mean of all registers; the gates of the
       latest gated branches moved to earlier tree nets after the repairs
     - with 1,405 gates the tree came to 57.7 ps of skew at SS at the tree
       stage
     - 26
   * - the tree and finishing stages report the clock gate enable paths
     - a gate's clock comes about 35 ps before its registers', so its enable
       has that much less time
     - 26

1.1 against 1.2
~~~~~~~~~~~~~~~

Release 1.1 figures are from runs 19 to 21 and run 23; release 1.2 figures
from the layout of commit e2266d3 (runs 27 and 28) unless a row names
another source. The release build of run 29 gave the same figures. Power and leakage are estimates, because the SRAM views are
typical only.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2
   * - registers free-running, behind a gate (both clocks)
     - 7,924, 10,429
     - 1,780, 16,573
   * - clock gates, instantiated and inferred
     - 124, 0
     - 124, 1,281
   * - synthesized standard cells
     - 85,459
     - 75,655
   * - cells added after synthesis
     - 14,874
     - 13,812
   * - hold buffers (input ports, scan, SRAM inputs)
     - 2,665 (1,596, 12, 1,057)
     - 2,936 (1,735, 25, 1,176)
   * - repair buffers and inverters, rebuilt logic
     - 5,005, 840
     - 3,946, 757
   * - slew, capacitance, long-wire and wire buffers
     - 3,968
     - 3,705
   * - clock tree buffers (below a gate), memory clock buffers
     - 1,118 (713), 24
     - 1,191 (841), 24
   * - placed standard cells
     - 99,508
     - 88,712
   * - LVT cells and area, final layout (``make vt-mix``)
     - 3,718, 704.7 um2 (4.6%)
     - 4,216, 936.0 um2 (6.4%)
   * - standard-cell leakage at SS / TT (``make power``, default activity)
     - 245.7 / 20.2 uW
     - 266.0 / 22.5 uW
   * - power of the workload at TT: sequential, combinational, clock gates,
       tree
     - 33.6, 27.5, 1.0, 13.4 mW
     - 28.1, 26.6, 2.6, 13.6 mW
   * - power of the workload at TT, all / macros / standard cells and tree
     - 301.0 / 225.6 / 75.4 mW
     - 296.8 / 225.9 / 70.8 mW
   * - setup at SS, func / shift (sign-off)
     - +27.4 / +493.9 ps
     - +20.2 / +520.9 ps
   * - hold at FF (sign-off)
     - +4.2 ps
     - +0.7 ps
   * - worst clock gate enable at SS (finishing stage)
     - 
     - +24.0 ps (an ingress gate), +25.7 ps (an inferred gate)
   * - clock insertion / skew, own check, SS, TT, FF
     - 337.4 / 45.2, 255.3 / 34.6, 209.8 / 31.5 ps
     - 331.0 / 47.5, 252.3 / 40.1, 207.6 / 36.1 ps
   * - port-register skew (sign-off)
     - 22.8 ps
     - 24.0 ps
   * - static IR drop, VDD / VSS
     - 1.09% / 1.11%
     - 1.09% / 1.11%
   * - gate-level workload run for the power check (Verilator, one thread)
     - 662 s
     - 1,335 s
   * - gate-level simulation check, 88 runs: their wall times added, and the
       check's time at four cores
     - 3,028 s, 3,691 s (run 20)
     - 6,276 s, 5,792 s (run 28)
   * - bench check on the RTL
     - 741 s (run 20)
     - 515 s (run 28)

Targets of the release
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - measured
     - state
   * - standard-cell and tree power of the workload at TT at most 72.5 mW
     - 70.8 mW (run 27)
     - met
   * - setup at SS at least +20 ps in func
     - +20.2 ps (run 27)
     - met, with 0.2 ps to spare
   * - hold not negative at FF in both modes
     - +0.7 ps (run 27)
     - met
   * - clock insertion at most 380 ps, skew at most 60 ps at every corner
       (own check)
     - 331.0 ps, 47.5 ps at SS
     - met
   * - static IR drop at most 2.7% per rail
     - 1.09% VDD, 1.11% VSS
     - met
   * - cells added after synthesis at most 16,000
     - 13,812
     - met
   * - a whole sign-off with SIGNOFF PASS on the layout that make builds
       from a clean checkout
     - SIGNOFF PASS, 30 checks passed, on a fresh clone of commit d449250
       with an empty build folder (run 29); SIGNOFF PASS with the release
       bars, 31 checks passed (run 30)
     - met

Release runs
~~~~~~~~~~~~

Release 1.2 is commit d449250. It holds the layout of commit e2266d3, and
the commits between them change documents only. Four runs were made:

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - 28
     - ``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit
       e2266d3 in the work tree, which renewed ``runs/signoff.csv``
     - SIGNOFF PASS, 29 checks passed (frozen, antenna, levels, faults and
       record not applicable); own checks 8 of 8
   * - 29
     - ``make signoff`` on a fresh clone of d449250 with an empty build
       folder, 9,955 s
     - SIGNOFF PASS, 30 checks passed, the record check finding every
       figure equal to run 28's; own checks 8 of 8
   * - 30
     - ``signoff run signoff/fgm_packer.toml --release`` on run 29's build,
       8,257 s
     - SIGNOFF PASS, 31 checks passed, both planted faults caught
   * - 31
     - ``signoff run --only drc --seed N`` for seeds 1 to 4 on run 29's
       build, each with its own output folder
     - drc passed in every draw, 151,601 to 154,791 markers of the rules
       that are not judged

Run 29's build is byte-identical to the one that made the committed views
and run 28's layout, except for the dates in the GDS headers (KLayout's
``strmcmp`` finds no difference in the layout). Run 32 rebuilt releases
1.0 and 1.1 from fresh clones of their commits: every hand-off view but the
GDS equals the checksum in that release's section, and the rebuilt 1.1 GDS
has no difference from run 20's by ``strmcmp``.

Hand-off views
~~~~~~~~~~~~~~

The small views are committed in ``views/`` and held by the sign-off's
``rebuilt`` check. Sizes and SHA-256 of the release build, run 29. Every
file but the GDS equals the build of run 28 byte for byte; the GDS differs
only in the dates of its headers.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256
   * - layout
     - ``final.gds``
     - 230,197,510
     - ``ee5829641c338883103c2d7eb3a0dd8ff708b42cf0b43b96b8b7d266aea840e4``
   * - netlist, scan included
     - ``views/fgm_packer.v``
     - 13,135,270
     - ``4b834e1edfdab299d501450debcab276af456c5fd162e6640ae89fa4731fc414``
   * - parasitics, SS
     - ``views/fgm_packer_ss.spef``
     - 232,337,741
     - ``3b8bf09dd6b4472be23aca6494dcd0ebc99bafca8892f556f6549e8b86274d25``
   * - parasitics, TT
     - ``views/fgm_packer_tt.spef``
     - 232,337,873
     - ``45864222e6c63b68241fcdf0d053f1c936f5bdfc98c63adeccd554e966adc8c5``
   * - parasitics, FF
     - ``views/fgm_packer_ff.spef``
     - 232,338,208
     - ``d2119c43e3aa77162f068397eba2106106e764ecbea60993c92411450265e164``
   * - abstract
     - ``views/fgm_packer.lef``
     - 200,326
     - ``181da3712a2c45c065b684dd6cd8a7b4a689df67bda190bc8a3a7e616838370a``
   * - timing model, func, SS
     - ``views/fgm_packer_ss.lib``
     - 3,093,315
     - ``d5e46fabc3ffc620abac0795265d16320268695f7b8f402409faa7d813bed86d``
   * - timing model, func, TT
     - ``views/fgm_packer_tt.lib``
     - 3,136,866
     - ``e717a509f31885612ef3955a62daa08c4c438f109522aee9e7d5805d356382f5``
   * - timing model, func, FF
     - ``views/fgm_packer_ff.lib``
     - 3,129,005
     - ``a67154257f5335f4d8d53190ff8054431501c406aac76ac0f0f72473b2803d57``
   * - timing model, shift, SS
     - ``views/fgm_packer_shift_ss.lib``
     - 3,089,706
     - ``90a123e086821519530eac83836f25cf95eae78da8c86e5b368484564fc9d7f9``
   * - timing model, shift, FF
     - ``views/fgm_packer_shift_ff.lib``
     - 3,125,249
     - ``a4b1ae770cb123e0fc314b8365a91dd7f281152a0cc350008c91e63fc8a537c0``
   * - constraints, func
     - ``views/fgm_packer_func.sdc``
     - 7,859
     - ``cb4957ad21f47cc733237f623e0674cf850b67d9f72fdc994e5331f96b534499``
   * - constraints, shift
     - ``views/fgm_packer_shift.sdc``
     - 7,136
     - ``49640b76060b80a760c892b646399b6209757c1725a4298f87c39f1c839b4a20``

Listed misses
~~~~~~~~~~~~~

- The map's slice data (1,024 registers) loads a new value in 43% of the
  cycles, but its enable is high in every cycle of the workload, so its 171
  inferred gates never close and add 0.99 mW (run 27). Run 23's estimate had
  taken the load share as the share of cycles in which a gate opens, and
  counted 1.49 mW saved. The gates were found after run 28 had started,
  and they are in the released layout.
- The tree did not shrink with its sinks: run 23 expected about 2.5 mW less
  tree power, and the tree has 73 buffers more and 0.2 mW more power,
  because the builder balances the branches behind the gates with buffers of
  their own.
- At most one hold buffer per client port, a release 1.1 target, stays
  missed: 1,735 hold buffers follow the input ports (1,596 in 1.1).
- The four mutants that survive in 1.0 survive unchanged (design review C3,
  C4, C6 and C7). One mutant of run 28's draw fell on the changed write
  stage and was caught.

Known weak spots
~~~~~~~~~~~~~~~~

- Hold margin at FF is 0.7 ps by the sign-off, on a client port
  (``client_tag[47]``), against 4.2 ps in 1.1. The flow repaired hold on its
  own extraction to +3.6 ps. Flat chip-level timing of other ASAP7 blocks on this machine has read
  hold inside a block 4 to 6 ps worse than the block alone, so the margin
  may not survive at the top. No flat chip-level timing with this block's
  netlist and parasitics has been run.
- Setup at SS is +20.2 ps by the sign-off, 0.2 ps above the release target,
  on the enable of an ingress write gate; the flow's finishing stage gives
  +23.8 ps on its own extraction.
- The tree builder sizes the gates to balance their branches and picks LVT
  for 1,090 of the 1,405 gates, up to ICGx8DC in front of six registers;
  the Vt recovery leaves clock cells alone. Standard-cell
  leakage rose 8%.
- Gate-level simulation of the workload takes twice as long as in 1.1
  (1,335 s against 662 s in the power check's run), with 1,281 more clock
  gates in the netlist; which part of the netlist costs the time was not
  measured.
- SRAM timing, power and IR drop rest on typical-only views and are
  estimates, and no capture mode is constrained. These stand as in release
  1.1.
- The DRC deck samples 150 of 750 windows in each run. Run 31 added four
  draws, each clean; the command names no window, so how many distinct
  windows the five draws covered (between 150 and 750) is not known.

Release 1.1
-----------

Release 1.1 of ``fgm_packer`` is the first job on the released block. It
keeps the RTL, the outline, the clock, the constraints and the limits of
release 1.0 and changes the layout flow, so that the block carries fewer
cells and less leakage, and it corrects two defects of the 1.0 hand-off.
Release 1.0 stays buildable from its commit, 931d711.

What changed
~~~~~~~~~~~~

Each change has a run record with its cause, its fix and the figures before
and after it.

.. list-table::
   :header-rows: 1

   * - change
     - why
     - run
   * - placement estimates its timing repair and repairs slew and
       capacitance once on the legal placement
     - the first timing-driven iteration kept about 6,400 buffers of setup
       repair for a spread that placement had not finished
     - 13
   * - constraints read again after the parasitics; hold repaired on
       extracted wires only; the ECO stage takes out hold buffers that the
       final wires do not need
     - the port budgets' reference pins were taken on unannotated arrivals,
       and the hold repairs on estimates padded ports and memories by about
       two buffers more than the final wires needed
     - 14
   * - scan chains stitched again along the clock tree
     - chains stitched by location changed clock leaf at 6,829 links
     - 15
   * - memories clocked 8 ps ahead of the register mean; the tree built
       without skew on purpose, in leaves of up to 32 registers
     - the SRAMs' flat 50 ps hold; fewer tree buffers that switch every cycle
     - 16, 19
   * - one tie cell per macro and constant
     - the repair gave each of 1,048 tied macro pins its own tie cell
     - 17
   * - threshold voltage recovery stage after routing
     - LVT cells left on paths with slack to spare
     - 18
   * - standalone SDC with reference pins; shift-mode Liberty at SS and FF;
       the view check loads the views alone and fails on an outside file
     - the 1.0 SDC sourced the sign-off command's sdc.tcl by an absolute path,
       and the Liberty covered the functional mode only
     - 19
   * - the README's picture coloured by unit
     - the 1.0 picture showed the macros on a grey core
     - 

1.0 against 1.1
~~~~~~~~~~~~~~~

Release 1.0 figures are from runs 11 and 12; release 1.1 figures from run 19
(``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit b313c30)
unless a row names another source. Run 20, the release build from a clean
checkout of commit 78d48ba, built the same layout and gave the same
figures. Power and leakage are estimates, because
the SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - cells added after synthesis
     - 24,185
     - 14,874
   * - hold buffers (input ports, scan, SRAM inputs, others)
     - 8,379 (3,058, 2,619, 2,326, 376)
     - 2,665 (1,596, 12, 1,057, 0)
   * - repair buffers and inverters, of them from placement
     - 11,044, 10,086
     - 5,005, 0
   * - slew, capacitance and wire repair buffers
     - 243
     - 3,607
   * - long-wire buffers, rebuilt logic
     - 332, 840
     - 361, 840
   * - clock tree buffers, memory clock buffers
     - 1,094, 24
     - 1,118, 24
   * - port buffers, tie cells
     - 1,182, 1,047
     - 1,230, 24
   * - placed standard cells
     - 108,455
     - 99,508
   * - LVT cells and area, final layout (``make vt-mix``)
     - 17,913, 2,093.9 um2
     - 3,718, 704.7 um2
   * - standard-cell leakage at SS / TT (``make power``, default activity)
     - 363.2 / 32.4 uW
     - 245.7 / 20.2 uW
   * - power of the workload at TT, all / macros / standard cells and tree
     - 302.0 / 225.6 / 76.4 mW
     - 301.0 / 225.6 / 75.4 mW
   * - setup at SS, func / shift
     - +21.8 / +520.2 ps
     - +27.4 / +493.9 ps
   * - hold at FF
     - +8.0 ps
     - +4.2 ps
   * - clock insertion / skew, own check, SS, TT, FF
     - 320.9 / 49.3 ps at SS
     - 337.4 / 45.2, 255.3 / 34.6, 209.8 / 31.5 ps
   * - port-register skew (sign-off)
     - 24.8 ps
     - 22.8 ps
   * - static IR drop, VDD / VSS
     - 1.09% / 1.11%
     - 1.09% / 1.11%

The 1.0 column of the LVT and leakage rows is ``make vt-mix`` and ``make
power`` on a build of the 1.0 flow, whose layout equals run 11's.

Targets of the release
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - measured
     - state
   * - cells added after synthesis at most 16,000
     - 14,874
     - met
   * - standard-cell and tree power of the workload at TT at most 72.5 mW
     - 75.4 mW
     - open after three attempts (runs 13, 18 and 19)
   * - setup at SS at least +20 ps in func
     - +27.4 ps
     - met
   * - hold not negative at FF in both modes
     - +4.2 ps
     - met
   * - clock insertion at most 380 ps, skew at most 60 ps at every corner
     - 337.4 ps, 45.2 ps at SS
     - met
   * - static IR drop at most 2.7% per rail
     - 1.09% VDD, 1.11% VSS
     - met
   * - at most one hold buffer per client port
     - 1,596 hold buffers after the input ports (3,058 in 1.0)
     - open after three attempts (run 14: constraints after the
       parasitics, hold on extracted wires with removal in the ECO stage,
       ingress registers clocked earlier)
   * - a whole sign-off with SIGNOFF PASS from a clean checkout
     - SIGNOFF PASS, 30 checks passed (run 20); release run SIGNOFF PASS,
       31 checks passed (run 21)
     - met

Release runs
~~~~~~~~~~~~

Release 1.1 is commit 78d48ba. Its runs:

.. list-table::
   :header-rows: 1

   * - run
     - what ran
     - result
   * - 19
     - ``make signoff SIGNOFF_FLAGS=--record`` on the layout of commit
       b313c30, whose flow equals the release commit's; renewed
       ``runs/signoff.csv``
     - SIGNOFF PASS, 29 passed; own checks 8 of 8
   * - 20
     - ``make signoff`` on a fresh clone of commit 78d48ba with an empty
       build folder (flow at eight threads, sign-off at four cores), 6,427 s
     - SIGNOFF PASS, 30 passed, the record check comparing 18 figures with
       run 19's; own checks 8 of 8
   * - 21
     - ``signoff run signoff/fgm_packer.toml --release`` on run 20's build
     - SIGNOFF PASS, 31 passed: both planted faults caught, 18 recorded
       figures equal to run 19's, 5,596 s
   * - 22
     - ``signoff run --only drc --seed N`` on run 20's build, seeds 1 to 4,
       each with its own output folder
     - each draw PASS, 0 violations judged

Run 20's build is byte-identical to the one that made the committed views
and run 19's layout, except for the dates in the GDS headers (KLayout's
``strmcmp`` finds no difference in the layout).

Hand-off views
~~~~~~~~~~~~~~

The small views are committed in ``views/`` and held by the sign-off's
``rebuilt`` check. Sizes and SHA-256 of the release build, run 20. Every
file but the GDS equals run 19's byte for byte; the GDS differs only in the
dates of its headers.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256
   * - layout
     - ``final.gds``
     - 236,456,696
     - ``fc26abbe3e798531fc3ca76cb7e405269a6c7773341936a2d796989cbe05c803``
   * - netlist, scan included
     - ``views/fgm_packer.v``
     - 14,363,316
     - ``924ae2ee0230ffc539c43fe7656e4cc65185ba90e10dafcb93b260f9e607faf9``
   * - parasitics, SS
     - ``views/fgm_packer_ss.spef``
     - 244,046,841
     - ``5674c05a2ce8b4743504fb369afff2fe708207f6de5114e236dea4f340aa6087``
   * - parasitics, TT
     - ``views/fgm_packer_tt.spef``
     - 244,046,837
     - ``b0d4a13fe46bc45c33fed2d14bafff2b8859b97e491ac09471fc2252ab10a5fe``
   * - parasitics, FF
     - ``views/fgm_packer_ff.spef``
     - 244,046,985
     - ``541d6ab7767e0aef21959b71746bafcde8d89cd66b862d90dd811e7a4483e957``
   * - abstract
     - ``views/fgm_packer.lef``
     - 200,326
     - ``181da3712a2c45c065b684dd6cd8a7b4a689df67bda190bc8a3a7e616838370a``
   * - timing model, func, SS
     - ``views/fgm_packer_ss.lib``
     - 3,122,117
     - ``17386967828ccea7949ffb2bd0133bc6bee455c640cfa74923350ca16e99d4e5``
   * - timing model, func, TT
     - ``views/fgm_packer_tt.lib``
     - 3,157,479
     - ``9f04e14940b1198832711909560afa8abfa30dfbf7772ecfef8233a46b7a3db4``
   * - timing model, func, FF
     - ``views/fgm_packer_ff.lib``
     - 3,159,930
     - ``b7fe6c7c236b592a0d258528db4b6f0d027255d79d7838291b8ea4b4e2634a2a``
   * - timing model, shift, SS
     - ``views/fgm_packer_shift_ss.lib``
     - 3,118,249
     - ``76de1cd48e44f0993cbaacf328cb48b8a8c3f1f81ff3d8367032b754fe5b6403``
   * - timing model, shift, FF
     - ``views/fgm_packer_shift_ff.lib``
     - 3,156,509
     - ``ab033c9440a03370e7072764ba21e419549efe4cd60e4feb092a8bdf67493782``
   * - constraints, func
     - ``views/fgm_packer_func.sdc``
     - 7,939
     - ``fa89e323c4693bdd5fd3adb4fcc5f2706d5610b2e0f5dadcce50e5273a44e7f2``
   * - constraints, shift
     - ``views/fgm_packer_shift.sdc``
     - 7,196
     - ``9b4058c837eeac2084210ca1017902b1e92f7fd0534b368ddbcfbe036d777d4a``

Listed misses
~~~~~~~~~~~~~

- At most one hold buffer per client port is not met: 1,596 hold buffers
  follow the input ports, about 2.6 for each of the 606 client and
  ``line_ready`` inputs. At the fast corner a port path needs about 28 ps
  more than its input buffer gives, most of it the 5% derates on the
  capture and reference clock paths, and the one step that clocked the
  ingress registers earlier broke the 60 ps skew limit (run 14).
- Standard-cell and tree power of the workload at TT at most 72.5 mW is
  not met: 75.4 mW (run 19) against 76.4 mW in 1.0. Three attempts were
  made: 9,300 fewer cells (76.3 mW with leaves of 24 registers, a
  ``--only power`` run on the same flow), the Vt recovery (leakage at TT is
  20 uW) and leaner clock leaves (tree power 15.2 to 14.3 mW). The registers'
  clock pins and internal power (33.5 mW) and the tree (14.3 mW) are nearly
  two thirds of the figure, and the removed hold and repair buffers carried
  little of the workload's switching.
- The four mutants that survive in 1.0 survive unchanged (design review C3,
  C4, C6 and C7).

Known weak spots
~~~~~~~~~~~~~~~~

- Hold margin at FF is 4.2 ps by the sign-off (runs 19 and 20), on a client
  port; the flow keeps 5 ps in hand on its own extraction. No chip-level
  flat timing with the block's netlist and parasitics has been run.
- Setup margin at SS is 27.4 ps by the sign-off; the recovery and ECO
  stages hold the flow's worst path at 25 ps and 23.4 ps.
- SRAM timing, power and IR drop rest on typical-only views and are
  estimates.
- The DRC deck samples 150 of 750 windows in each run. Run 22 added four
  draws, each clean; the command names no window, so how many distinct
  windows the five draws covered (between 150 and 750) is not known.
- No capture mode is constrained, and the test-mode bypass of the reset
  synchronizers is timed in no mode.
- Layout builds are compared at eight threads, the Makefile's default, since
  the flow repeats itself exactly only at a fixed thread count. An earlier
  weak spot here, that synthesis gave 85,483 cells at four threads and 85,459
  at eight, was wrong: 85,483 counts the 24 macros as well. The synthesized
  netlists of the CI run at four threads and of run 20 print the same counts
  (78,519 RVT, 6,940 LVT and 24 macros), and run 20's is byte-identical to the
  netlist of the build that made the committed views.

Release 1.0
-----------

Release 1.0 of ``fgm_packer`` is the routed, signed-off block built from
commit 931d711. It contains the RTL frozen at c9b995e, the testbench, the
constraints for the ``func`` and ``shift`` modes, the layout flow from
synthesis to GDS with the power grid of commit e875df4 and the ECO stage,
the sign-off configuration and the hand-off views. Everything is rebuilt by
``make signoff`` from a clone of that commit and the installed tools.

Release runs
~~~~~~~~~~~~

Two runs were made on one build, from a fresh clone of 931d711 with an empty
build folder:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - verdict
   * - 11
     - ``make signoff SIGNOFF_FLAGS=--record``: flow, whole sign-off, own
       checks
     - SIGNOFF PASS, 29 checks passed; own checks 7 of 7
   * - 12
     - ``signoff run signoff/fgm_packer.toml --release`` on the build of run
       11
     - SIGNOFF PASS, 31 checks passed, both planted faults caught

Every check's line, the wall times, the thread counts and the tool versions
are in the two run records.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release
     - run
   * - setup, SS, func / shift
     - >= 0
     - +21.8 ps / +520.2 ps
     - 11
   * - hold, FF
     - >= 0
     - +8.0 ps
     - 11
   * - clock insertion / skew at SS (own check)
     - 380 ps / 60 ps
     - 320.9 ps / 49.3 ps
     - 11
   * - port-register skew (sign-off)
     - the command's bar
     - 24.8 ps
     - 11
   * - static IR drop, VDD / VSS
     - 3%
     - 1.09% / 1.11%
     - 11
   * - power, workload at TT
     - 
     - 302.0 mW (estimate: typical-only SRAM views)
     - 11
   * - throughput
     - 1,000 words per 1,000 cycles
     - 1,000
     - 11
   * - SLVT instances
     - 0
     - 0
     - 11
   * - die
     - 73,830 um2, 1.2:1
     - 297.216 x 248.4 um (73,828 um2)
     - 11
   * - cells
     - about 85,000
     - 85,459 synthesized, 108,455 placed, 24 macros
     - 11
   * - mutants caught, all / control
     - the command's bar
     - 28 of 30 / 18 of 20
     - 11

Hand-off views
~~~~~~~~~~~~~~

The small views are committed in ``views/`` and the sign-off's ``rebuilt``
check found them equal to the release build. The large ones are built by
``make gds views`` into ``build/fgm_packer``; sizes and SHA-256 of the
release build:

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
     - SHA-256
   * - layout
     - ``final.gds``
     - 235,245,370
     - ``499f5d86aa2efac958f663e4da2c77a95b3ac993ffb45c88b6fc550f9b699dab``
   * - netlist, scan included
     - ``views/fgm_packer.v``
     - 14,965,966
     - ``f0044938cf631278c98a2fd1299dc28c317155994a9f6be9ed748ba2138416e2``
   * - parasitics, SS
     - ``views/fgm_packer_ss.spef``
     - 245,397,395
     - ``57dcf9cbd34b118fbb07e5409997e89ba586b7b3eac2cfd0b747105c95e6f40c``
   * - parasitics, TT
     - ``views/fgm_packer_tt.spef``
     - 245,397,496
     - ``da149f342a319cc4c8c2861f53bc9188afde4a877d1debdc7790e375f01dea8c``
   * - parasitics, FF
     - ``views/fgm_packer_ff.spef``
     - 245,397,493
     - ``b7164eb8b76c15696524187024a3b017be96cf79c70ade1cddcfca474bd8f8ba``
   * - abstract
     - ``views/fgm_packer.lef``
     - 200,326
     - ``181da3712a2c45c065b684dd6cd8a7b4a689df67bda190bc8a3a7e616838370a``
   * - timing model, SS
     - ``views/fgm_packer_ss.lib``
     - 2,986,214
     - ``7069634b9b8afb6ebdb529b901899d71eed86f666431f42884bf4b845a3f5352``
   * - timing model, TT
     - ``views/fgm_packer_tt.lib``
     - 3,044,341
     - ``a4bc7bfa7fd8ee13b87986517c6691f445663b92a0a6178523ff7592403d98bb``
   * - timing model, FF
     - ``views/fgm_packer_ff.lib``
     - 3,051,913
     - ``97406773ea6d5e800fbba156417e54ee2f80ff3a0bea3c0e86453c72ee96c91b``
   * - constraints, func
     - ``views/fgm_packer_func.sdc``
     - 6,130
     - ``c2e1b0ab1e2b31ba6318f320277d21ee8fcd179c71e5a46ded44ecb2e9d75637``
   * - constraints, shift
     - ``views/fgm_packer_shift.sdc``
     - 5,683
     - ``878688d43753bd7bc9b66344e5540bec3002a0bbebd3551016a24d04bd516a32``

The *Integration notes* describe each view and how to read it.

Listed misses
~~~~~~~~~~~~~

The pending list is empty. The sign-off command's mutants check passes with
four survivors, which no test can catch because no port sees their effect
(design review, closure findings C3, C4, C6 and C7):

- the bank 2 SRAM's write clock inverted (write forwarding hides it),
- the valid bit of bank 14's field register stuck (a repeated word 0 field
  right after the datapath reset),
- the map's write data taken one idle cycle early (the same value),
- the block on map writes at a core reset removed (the reset lands first).

Known weak spots
~~~~~~~~~~~~~~~~

- Setup margin is 21.8 ps at SS, on the enable of a bank's write clock gate,
  whose clock arrives about 114 ps before the launching flops'.
- Hold margin is 8.0 ps at FF; the flow repairs hold to 0 ps.
- SRAM timing, power and IR drop rest on typical-only views and are
  estimates; the IR analysis takes each macro's Liberty power plus the
  specified 6 mW or 3 mW.
- The DRC deck ran on 150 of 750 windows.
- The Liberty models cover the functional mode only, and the handed SDC
  needs the sign-off command's sdc.tcl for ``at_mean_arrival``.
- No capture mode is constrained, and the test-mode bypass of the reset
  synchronizers is timed in no mode.
- 8,379 hold buffers, of which 2,326 at SRAM inputs, follow from the SRAMs'
  flat 50 ps hold time.

A later release
~~~~~~~~~~~~~~~

A later release would take SRAM views at every corner and redo power, IR drop
and timing on them; constrain a scan capture mode; add a timing model for the
``shift`` mode; replace the sign-off command's sdc.tcl in the handed SDC by plain
reference pins; and add planted faults for the scan and clock tree checks to
the release run, which today plants only the Vt and pin-side faults.
