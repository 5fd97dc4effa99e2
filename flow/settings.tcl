set top $::env(TOP)
set build_dir $::env(BUILD_DIR)
set flow_threads $::env(FLOW_THREADS)
source $::env(KIT_DIR)/kit.tcl

# floorplan
# the outline followed the netlist until RTL freeze, at the starting utilization and a 1.2:1 core
set core_utilization 0.56
set core_aspect 1.2
# frozen at RTL freeze (commit c9b995e): 13,700 um2 of cells after scan insertion and 26,838 um2 of macros at 56%
set frozen_core_size {295.056 246.24}
set core_margin 1.08
set placement_grid_x 0.432
set placement_grid_y 2.16

# macros
set map_master fakeram7_256x256
set bank_master fakeregfile_128x64
set map_pattern {^u_map\.g_slice\[(\d)\]\.g_copy\[(\d)\]\.}
set bank_pattern {^g_bank\[(\d+)\]\.}
set macro_halo 2.0
# on the placement grid an unmirrored macro's M4 pins sit on M5 tracks, and the router's via on each pin then
# breaks the end-of-line rule against the macro's own supply stripes, so those macros move off the tracks
set macro_pin_offset 0.032
set map_channel 18.0
set map_east_margin 10.0
set bank_west_margin 10.0
set bank_channel 16.0
set bank_rows 4

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_corner_keepout 5.0
set client_lanes 8
set line_pin_span {0.0 1.0}

# taps
set tap_distance 25

# power grid
set rail_width 0.018
set strap_m5 {0.12 5.4}
set strap_m6 {0.288 5.4}
set strap_m7 {0.544 10.8}
# M8 and M9 at half the first grid's pitch, because the bank macros' current crossed up to 10 um of M8 to reach M9
set strap_m8 {1.6 10.8}
set strap_m9 {1.6 10.8}
# a bank macro is 8.36 um wide, and an M7 pitch of 4.32 um puts two straps of each net on it
set memory_strap_m5 {0.12 2.7}
set memory_strap_m6 {0.288 5.4}
set memory_strap_m7 {0.544 4.32}
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set scan_chains 17
set scan_chain_limit 1700
set scan_pclk_chain 16
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
}
set sync_first_pattern {sync_first}

# placement
set place_density 0.60
set tie_cell_pattern {^TIE(HI|LO)x\d+_ASAP7_75t_[RL]$}
# every repair keeps this share of each slew limit in hand, in percent, for the wires that routing adds
set slew_margin 10
# the final layout may hold this share of the core, which left room for the tree and the hold buffers in the
# trial route (run 06)
set utilization_limit 0.65

# clock tree
# the tree routes on M4 to M7, so its wires are estimated as M5 rather than by the kit's default, which is near M2
set clock_wire_layer M5
set clock_insertion_limit 380
set clock_skew_limit 60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set clock_root_buffer BUFx24_ASAP7_75t_L
# no BUFx4 in the tree, because BUFx4 leaves that drove clock gates came out 30 to 40 ps late after routing
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 32
set clock_cluster_diameter 50
# no skew on purpose, so that the tree is balanced and the timing repairs keep it, and the memories that are clocked
# ahead of the mean after it is built stay within the skew limit
set clock_tree_skew 0
set clock_memory_buffer BUFx8_ASAP7_75t_L
set memory_clock_ps_per_um 0.3
# the memories hold their inputs for 50 ps at every corner, so they are clocked ahead of the register mean, within
# the spread of the register tree
set memory_clock_lead 8
set memory_clock_tolerance 8
set memory_clock_tries 8
# a memory buffer that the ECO stage moves takes a tree net with a pin this near
set memory_clock_reach 40
# the gates of the latest registers try tree nets within reach, a few each, for some rounds
set gate_clock_reach 40
set gate_clock_tries 6
set gate_clock_rounds 24
set setup_margin 0
set hold_margin 0

# global and detailed routing
# the repair on extracted wires keeps some slack in hand for the sign-off's own extraction and for the ECO stage's
# changes, so that the sign-off's slow corner keeps 20 ps
set routed_setup_margin 25
# hold is repaired on extracted wires only, so it keeps a little in hand for the finishing stage's and the sign-off's
# own extraction
set routed_hold_margin 5
# the ECO stage times hold as the sign-off does, and leaves every end this much at the fast corner in both modes:
# 6 ps for the top's flat timing, which reads hold in ASAP7 blocks 4 to 6 ps worse than alone, and 1 ps for the nets
# that the stage routes again
set eco_hold_margin 7
set hold_shift_sdc constraints/shift.sdc
# a hold buffer that the ECO stage takes out must leave this much more than its hold margin, because the merged net's
# new route and a second removal on the same path took up to 3 ps more than foreseen on run 28's layout, and with
# 4 ps of guard the stage ended at 5.0 ps against its margin of 7 on run 45's
set hold_buffer_pattern {^hold\d+$}
set hold_removal_guard 8
# longer nets get buffers before the detailed route, because a memory output of about 200 um took 330 ps on
# extracted wires where 120 ps had been estimated
set max_wire_length 150
# a global route that misses setup by more than this is not worth a detailed route
set route_setup_floor -43.5

# leakage recovery
# every path that the recovery slows keeps the routing stage's setup margin at the slow corner
set recovery_setup_margin 25
# an LVT cell and its RVT twin differ only in the name's suffix and the implant layer, so they share a footprint
set vt_swap_suffixes {_ASAP7_75t_L _ASAP7_75t_R}

# finishing
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
