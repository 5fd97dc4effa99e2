Releases
========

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
