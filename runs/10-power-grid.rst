10 Power grid over the bank macros
==================================

The static drop of run 09 was read again with ``signoff run --only
power,ir`` on the same layout (commit 3f06d8e, four cores, 40 minutes, of
which 32 went to the power workload). It gave the same figures, 5.635% on VDD
and 3.857% on VSS, and the command's ``ir/VDD`` and ``ir/VSS`` files were read
node by node.

Cause
-----

The drop is local to the bank macros. The average VDD drop was 2.6 mV and the
worst standard cell lost 11.6 mV, while all 16 bank macros lost 13 to 39 mV.
The power run puts 9.3 mW on each bank macro (6.3 mW from the macro's Liberty
and the 3 mW that the specification adds), so a bank macro draws 13.4 mA.

The current of bank 11 was traced from its M4 pins up: all of it entered one
M7 strap of VDD (x = 51.57 um), which carried up to 7.8 mA along the macro,
left it through one M7-M8 via array, and crossed 8 um of M8 eastward (8.0 mA)
and 12 um westward (5.4 mA) to the next M9 straps. The command takes M7, M8 and
M9 at 0.4 ohm per square, so a 1.6 um M8 strap has 0.25 ohm/um, and the M8
leg alone was worth about 16 mV.

Counting the supply shapes over each macro in the routed DEF explains the
difference between the rails. The memory grid's M7 pitch of 5.4 um put three
M7 straps on each 8.36 um bank macro, one of VDD and two of VSS, and the
21.6 um M8 pitch crossed each macro once or twice per net depending on its
row:

.. list-table::
   :header-rows: 1

   * - bank macros
     - M7 straps VDD / VSS
     - M8 straps crossing VDD / VSS
     - worst drop
   * - 3, 7, 11, 15 (north row)
     - 1 / 2
     - 1 / 2
     - VDD 23.6 to 39.4 mV
   * - 0, 1, 4, 5, 12, 13
     - 1 / 2
     - 2 / 1
     - VSS 19.2 to 27.0 mV
   * - others
     - 1 / 2
     - 2 / 2
     - 10.8 to 21.4 mV

Worst nodes before the change (run 09 layout)::

    VDD  g_bank[11] SRAM  M1   51.70 215.66  39.4 mV
    VDD  g_bank[15] SRAM  M1   76.36 215.66  35.8 mV
    VDD  g_bank[3]  SRAM  M1   14.98 215.66  28.8 mV
    VDD  g_bank[7]  SRAM  M1   39.64 215.66  23.6 mV
    VDD  g_bank[10] SRAM  M1   51.70 153.02  21.4 mV
    VSS  g_bank[4]  SRAM  M1   39.64  29.52  27.0 mV
    VSS  g_bank[0]  SRAM  M1   14.98  29.52  26.4 mV
    VSS  g_bank[5]  SRAM  M1   39.64  92.16  25.1 mV
    VSS  g_bank[1]  SRAM  M1   14.98  92.16  24.5 mV
    VSS  g_bank[12] SRAM  M1   76.36  29.52  21.3 mV
    worst standard cell: VDD 11.6 mV, VSS 9.9 mV

Fix
---

Two changes, both in the grid script and its settings (commit e875df4):

- M8 and M9 at 10.8 um instead of 21.6 um (still 1.6 um wide), so that a
  macro's current crosses at most about 5 um of M8 to an M9 strap and every
  M7 strap meets M8 of its net at least twice over a bank macro.
- The memory grid's own M5, M6 and M7 straps are set separately, with an M7
  pitch of 4.32 um, which puts two M7 straps of each net on every bank macro.

M8 and M9 remain power only. The candidate grid was judged first on the
placement and wiring of run 09, with the grid rebuilt in place
(``pdngen -ripup``) and ``signoff run --only ir`` on that DEF: 1.11% on VDD
and 1.11% on VSS (7.8 mV each). A second candidate, M8 at 2.0 um and M9 at a
5.4 um pitch, was stopped before its result, because the first one already
met the bar with margin.

The flow then rebuilt the layout from the floorplan with the new grid, once
at four threads and once at eight; the two final DEFs are byte-identical. The
router's checks, drc, lvs, grid, macros and placement passed on the first
(``signoff run --only drc,lvs,routing,grid,antenna,placement,macros``). Setup
fell from +29.4 to +17.7 ps and hold from +9.8 to +8.0 ps in the flow's own
report after extraction; the worst path is the same bank write clock-gate
enable as before. The extra M7 strap over each bank macro takes M7 tracks
that signal nets had used above the macros.

.. list-table::
   :header-rows: 1

   * - figure
     - run 09 grid
     - new grid, run 09 placement
   * - drop VDD
     - 5.635% (39.4 mV)
     - 1.11% (7.8 mV)
   * - drop VSS
     - 3.857% (27.0 mV)
     - 1.11% (7.8 mV)
   * - worst place, VDD
     - bank 11 SRAM
     - standard cells at the west edge (x = 1.4 um, y = 125 um)
   * - worst place, VSS
     - bank 4 SRAM
     - bank 9 SRAM
   * - supply pin shapes on M9, VDD / VSS
     - 13 / 14
     - 27 / 28

The drop of the rebuilt layout is the whole sign-off run's, in run 11.
