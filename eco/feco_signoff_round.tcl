# =============================================================================
#  feco_signoff_round.tcl : last repair round on sign-off's own parasitics
# =============================================================================

# The routed and repaired functional ECO (stage "routed" of ECO_DIR) is read
# with the parasitics that sign-off's parasitics check wrote for it, one
# SPEF a corner (FECO_SIGNOFF_PARASITICS names their folder), and repaired
# once more: the flow's extraction read the long clock nets of release 1.0
# 11 to 22 % lighter than sign-off's, so a repair on its own parasitics
# stops short of what sign-off measures. The changed cells are placed and
# their nets routed as an edit, and the result is the level's final stage.
# Setup and hold alone are repaired: a design repair round here takes the
# whole design, whose long nets its own wire estimate overstates (see the
# route stage).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] feco_stage.tcl]

set results_dir $eco_dir
open_routed_stage routed
pad_tie_cells

set round_report [file join $eco_dir round.rpt]
file delete $round_report

# Sign-off's corner of each of the flow's corners
set signoff_corners {slow ss_100C_1v60 fast ff_n40C_1v95}
set parasitics_dir [setting_from_env FECO_SIGNOFF_PARASITICS ""]
if {$parasitics_dir eq "" || ![file isdirectory $parasitics_dir]} {
  error "FECO_SIGNOFF_PARASITICS names no folder: \"$parasitics_dir\""
}
dict for {corner name} $signoff_corners {
  set spef [file join $parasitics_dir $name.spef]
  if {![file isfile $spef] || [file size $spef] == 0} {
    error "missing or empty sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}
report_misses $round_report "Routed database, sign-off's parasitics"
write_timing_report [file join $eco_dir round_before_timing.rpt]

# Setup margin on sign-off's own parasitics: the ECO's 0.3 ns stood for the
# flow's light extraction, which this round no longer reads. Hold is
# repaired only where it misses: with the ECO's hold margin of 0.1 ns the
# first round padded 1,392 ends that met hold at every corner.
set round_setup_margin 0.05
# The layout tool's own area price, as in the route stage
set round_area_price   1.2

remove_fillers
unset_case_analysis [get_ports $scan_enable_port]
set_repair_limits
hook_area_price $round_area_price
hook_begin_edits
repair_timing -setup -setup_margin $round_setup_margin
repair_timing -hold -hold_margin 0 -hold_missed_only
set edits [hook_route_edits [format $rc_rules_file max]]
set_case_analysis 0 [get_ports $scan_enable_port]
set channel [open $round_report a]
puts $channel "\nRouting of the round's changes: $edits"
close $channel
if {[dict get $edits violations] > 0} {
  detailed_route -droute_time_limit 600
}

close_feco_stage $final_name round $round_report "After the round, the flow's extraction"
