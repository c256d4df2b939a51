# =============================================================================
#  settings.tcl : layout settings by flow stage
# =============================================================================

# -----------------------------------------------------------------------------
#  Paths and run
# -----------------------------------------------------------------------------

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow_dir       [file normalize [file dirname [info script]]]
set project_dir    [file normalize [file join $flow_dir ..]]

set netlist_file   [setting_from_env LAYOUT_NETLIST [file join $project_dir build synth fsync.v]]
set sdc_file       [setting_from_env LAYOUT_SDC     [file join $project_dir constraints fsync_func.sdc]]
set results_dir    [setting_from_env LAYOUT_DIR     [file join $project_dir build phys]]
set views_dir      [setting_from_env LAYOUT_VIEWS   [file join $results_dir views]]
set pin_order_file [file join $flow_dir pin_order.cfg]
set top_module     fsync

# Pinned so that runs repeat exactly
set thread_count   8

# -----------------------------------------------------------------------------
#  Kit views
# -----------------------------------------------------------------------------

set platform_dir   [file join $::env(FLOW_HOME) platforms sky130hd]
set cell_lib_dir   [file join $::env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd lib]
set sram_master    sky130_sram_2kbyte_1rw1r_32x512_8

set tech_lef       [file join $platform_dir lef sky130_fd_sc_hd.tlef]
set cell_lef       [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]
set sram_lef       [file join $views_dir $sram_master.lef]

# Slow corner for timing, typical for power; the SRAM has a typical view only
set sram_lib       [file join $views_dir ${sram_master}_TT_1p8V_25C.lib]
set slow_libs      [list [file join $cell_lib_dir sky130_fd_sc_hd__ss_100C_1v60.lib] $sram_lib]
set typical_libs   [list [file join $cell_lib_dir sky130_fd_sc_hd__tt_025C_1v80.lib] $sram_lib]
set fast_libs      [list [file join $cell_lib_dir sky130_fd_sc_hd__ff_n40C_1v95.lib] $sram_lib]

# Corners from the clock tree on: Liberty and wire RC rules of each. The wire
# values come from the kit's extraction rules, which sign-off extracts with.
set corner_views   {slow slow_libs fast fast_libs}
set corner_rules   {slow max fast min}
set rc_rules_file  [file join $::env(PDK_ROOT) sky130A libs.tech openlane rules.openrcx.sky130A.%s.calibre]

# Cells barred from synthesis and layout alike (the Makefile exports the list)
set dont_use_cells [setting_from_env DONT_USE_CELLS {
  sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal* sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkinv_1 sky130_fd_sc_hd__clkinvlp_2 sky130_fd_sc_hd__a2bb2o*
  sky130_fd_sc_hd__o2bb2a* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*
  sky130_fd_sc_hd__lpflow_*}]

set site_name      unithd
set tap_master     sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master     sky130_fd_sc_hd__conb_1

# -----------------------------------------------------------------------------
#  Floorplan
# -----------------------------------------------------------------------------

# Die to core margins in microns (66 sites, 4 rows). Macros sit flush with the
# core's west and east edges, so that no short row forms beside them; the
# margin outside carries the wires of their side pins.
set core_margin_x  30.36
set core_margin_y  10.88

# Macro columns, west to east. The pitch is a whole number of met4 pitches
# (854 x 0.92 um), so every column sees the same track offsets, and leaves
# gaps of 102.58 um.
set column_count   4
set column_pitch   785.68

# Channels south to north, macro edge to macro edge (core edge at the ends).
# Each height is rounded up so that the macro row above lands on the grid
# below. The Trondheim-FSYNC specification, section 11.2, derives them.
set channel_names   {south central north score top}
set channel_heights {50.0  300.0   66.0  90.0  10.0}

# Macro rows south to north: orientation, then one instance a column
# ("-" is a free slot). The free slot stands in row C, column 2, where it
# joins the central channel to the north channel; in row D the global route
# after its repair overflowed by 203 to 8,332 tracks over seven draws of the
# placer, in row C by 112 to 538 over five (runs/r09_floorplan.rst).
set macro_rows {
  D MX {u_window/u_bank2/u_macro u_window/u_bank3/u_macro u_confirm/u_bank0/u_macro u_confirm/u_bank2/u_macro}
  C R0 {u_window/u_bank0/u_macro u_window/u_bank1/u_macro - u_confirm/u_bank1/u_macro}
  B MX {u_score/u_bank4/u_macro u_score/u_bank5/u_macro u_score/u_bank6/u_macro u_score/u_bank7/u_macro}
  A R0 {u_score/u_bank0/u_macro u_score/u_bank1/u_macro u_score/u_bank2/u_macro u_score/u_bank3/u_macro}
}

# Each macro's top edge sits 0.8 um above a multiple of 6.9 um, the global
# route's cell size (15 met2 tracks), so that the cells along the pin edge
# lose little capacity to the macro.
set macro_grid_pitch   6.9
set macro_grid_offset  0.8

# Target of the specification: cells and taps over the core outside the
# macros and their halos
set utilization_target     0.56
set utilization_tolerance  0.02

# The clock trees and timing repair add cells after placement. The routed
# design is held under a ceiling that leaves room for the kit update's
# resizes to legalize in place.
set utilization_routed_limit 0.68

# Keep-out around every macro, x then y. In x it leaves 36.34 um of rows
# (79 sites) in the middle of each column gap for the repairs' buffers on
# the nets that cross the gap.
set macro_halo     {33.12 10.0}

# Least row piece that gets a tap
set row_min_width  14.0

# Signal pins: layer by edge
set pin_layers     {south met2 north met2 west met3 east met3}

# -----------------------------------------------------------------------------
#  Power grid
# -----------------------------------------------------------------------------

set power_net      VPWR
set ground_net     VGND
set rail_width     0.48

# met4 straps in the channels and column gaps, met5 straps across the die and
# the macros. The gaps' met4 straps join the grids above and below a macro
# row by wire, not through the macros' rings.
set strap_macro_halo 2.0
set strap4_width   1.6
set strap4_pitch   27.14
set strap4_offset  13.57
set strap5_width   3.2
set strap5_pitch   27.2
set strap5_offset  13.6

# Block pins at the strap ends on the die edges
set supply_pin_layers {met4 met5}
set supply_pin_length 3.2

# Static drop estimate: typical corner, the specification's power per macro
set supply_volts    1.8
set macro_power_mw  6.0
set grid_activity   0.1
set grid_feed_layer met5

# -----------------------------------------------------------------------------
#  Taps
# -----------------------------------------------------------------------------

# Checkerboard step; every cell then lies within tap_reach of a tap on both
# of its wells
set tap_distance   14.0
set tap_reach      15.0

# -----------------------------------------------------------------------------
#  Scan
# -----------------------------------------------------------------------------

set scan_enable_port  scan_en
set scan_mode_port    scan_mode
set scan_in_port      scan_in
set scan_out_port     scan_out

# Chains by clock port, scan pins in this order
set scan_chains {
  clk  {0 1 2 3 4 5 6}
  hclk {7}
}

# Synchronizer first stages by name, besides those found by their data
set sync_first_stage_names {*first_stage*}

set scan_output_gate    sky130_fd_sc_hd__and2_2
set scan_leaf_buffer    sky130_fd_sc_hd__buf_4
set scan_trunk_buffer   sky130_fd_sc_hd__buf_8
set scan_enable_fanout  24

# -----------------------------------------------------------------------------
#  Placement
# -----------------------------------------------------------------------------

set signal_layers     met1-met4
set clock_layers      met3-met4

# Capacity derating of the trial global route
set route_layer_adjustment 0.2

# Bin density of the first global placement, and the most that any channel
# may hold after it
set place_density          0.60
set channel_density_limit  0.60

# Draw of the placer. After the repair on the global routes the overflow
# left at the north channel's mouth of gap 1 varies with the draw: 112,
# 214, 297, 457 and 538 tracks for draws 5, 3, 26, 2 and 1. The draw must be
# chosen again for a new netlist.
set place_seed             5

# conb_1 beside some cells breaks npc.2: one free site each side
set tie_padding_sites 1

# -----------------------------------------------------------------------------
#  Clock tree
# -----------------------------------------------------------------------------

set clock_port         clk

# Skew bound in ns, the tree's own and a reserve for routing. Sign-off holds
# the registers on port paths within 0.3 ns of the mean. The tree builder
# picks its buffers and inverters from the cells not barred; lists of
# buffers alone made the tree 0.7 to 2.3 ns deeper at the slow corner.
set clock_max_skew     0.25

# Decoder port registers (sign-off's names), on their own early branch
set decoder_registers  {u_capture.dec_valid* u_capture.dec_llr* u_capture.dec_start*
                        u_capture.decoder_fail*}
set decoder_buffer     sky130_fd_sc_hd__clkbuf_16

# Timing repair after the tree moves registers along their late paths, up to
# 480 um from their leaf buffer (29 clock pins over 150 ps at the typical
# corner after routing). A register clock pin farther than this (Manhattan,
# um) from its leaf buffer joins the nearest leaf of the same clock; the
# tree builder's leaf nets are named with this prefix.
set clock_leaf_prefix  clknet_leaf_
set clock_sink_reach   150.0

# Least drive of a leaf buffer that clocks an SRAM
set macro_leaf_buffer  sky130_fd_sc_hd__clkbuf_8

# Most insertion at the branch's registers, slow corner, in ns
set decoder_insertion  2.0

# A decoder register farther than this from the centre of the decoder pins
# (Manhattan, um) is moved there, so that one short branch serves them all.
# At 200 um from the east edge the group spread over 650 um of height, and
# the branch's clock slew reached 218 ps at the typical corner.
set decoder_port_pattern dec_*
set decoder_reach      60.0

# -----------------------------------------------------------------------------
#  Timing repair
# -----------------------------------------------------------------------------

# Margins in ns
set setup_margin       0.0
set hold_margin        0.1

# Setup margin of the repair on the routed design. The flow's extraction
# read the worst path's long nets about 10% lighter than sign-off's, and
# its setup slack 0.32 ns better (-1.55 against -1.87 ns, run 10).
set eco_setup_margin   0.3

# Limits that the repair on the routed design aims at, below the SDC's 0.5 ns
# slew limit and the SRAM read pins' 27.56 fF load limit. Sign-off's
# extraction read the nets that stayed closest to a limit heavier than the
# flow's: slews up to 11 % slower (0.531 against 0.477 ns), and an SRAM read
# net 25 % heavier (29.69 against 23.78 fF), most of it coupling. Aiming at
# 0.45 ns and no load target left 2 slew pins (0.515 ns) and 1 read pin over
# at sign-off; 0.42 ns and 20 fF left none (runs/r10_limits.rst).
set eco_slew_limit     0.42
set eco_read_pin_load  0.020

# -----------------------------------------------------------------------------
#  Routing
# -----------------------------------------------------------------------------

# Clock trunks may take every signal layer once routed. Held to met3 and met4
# they crowd the horizontal met3 tracks where the north channel meets the
# column gaps: on three draws the overflow there fell by 12 to 100 %.
set route_clock_layers met1-met4

# Capacity kept back for the detailed router, by layer. None is needed: from
# a global route with none held back, the detailed router ended with no
# violation in about three minutes, where the stock 0.2 overflows by 12k.
set route_adjustments  {met1 0.0 met2 0.0 met3 0.0 met4 0.0}

# Most global-route overflow, in tracks, that detailed routing may start
# from; the score gap may have none. A larger overflow stops the flow.
set overflow_limit     150

# The gap west of S5, between these two macros, where the pass sums once
# crossed (Trondheim-FSYNC design review, DR-10)
set score_gap_macros   {u_score/u_bank4/u_macro u_score/u_bank5/u_macro}

set antenna_diode      sky130_fd_sc_hd__diode_2
set antenna_margin     30
set antenna_rounds     3

# -----------------------------------------------------------------------------
#  Finish
# -----------------------------------------------------------------------------

# Filler cells, and the layouts that the GDS merge takes
set filler_cells       {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2
                        sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
set final_name         final

set klayout_tech       [file join $platform_dir sky130hd.lyt]
set cell_gds           [file join $platform_dir gds sky130_fd_sc_hd.gds]
set sram_gds           [file join $::env(PDK_ROOT) sky130A libs.ref sky130_sram_macros gds $sram_master.gds]
