# =============================================================================
#  9_global_route.tcl : global routes and overflow check
# =============================================================================

source [file join [file dirname [info script]] corners.tcl]

open_routed_stage 8_cts
pad_tie_cells

# -----------------------------------------------------------------------------
#  Global routes
# -----------------------------------------------------------------------------

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routes are kept with any overflow, so that the report says where; the
# stage stops ahead of detailed routing when the overflow is over its limit.
# Antennas are mended on the detailed routes.
set congestion_file [file join $results_dir 9_global_route_congestion.rpt]
file delete $congestion_file
global_route -allow_congestion -verbose -congestion_report_file $congestion_file

# -----------------------------------------------------------------------------
#  Repair on the global routes
# -----------------------------------------------------------------------------

# Slew, load and timing repair on wires as routed, with incremental routes of
# the nets that change. The scan enable and scan outputs are repaired too,
# with their case analysis taken off before the estimate.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
set electrical_before [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
global_route -start_incremental
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $congestion_file

# The gap west of S5, from the two macros' facing edges
lassign $score_gap_macros west_name east_name
set west_box [[find_instance $west_name] getBBox]
set east_box [[find_instance $east_name] getBBox]
set score_gap [list [microns [$west_box xMax]] [microns [$east_box yMin]] \
  [microns [$east_box xMin]] [microns [$east_box yMax]]]

# Overflow in tracks, in all and in the score gap, from the congested cells
# of the report
set overflow 0
set gap_overflow 0
if {[file exists $congestion_file]} {
  set input [open $congestion_file]
  set text [read $input]
  close $input
  lassign $score_gap gap_x0 gap_y0 gap_x1 gap_y1
  set cells [regexp -all -inline \
    {congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text]
  if {[llength $cells] / 6 != [regexp -all {violation type:} $text]} {
    error "unread entries in $congestion_file"
  }
  foreach {-> tracks x0 y0 x1 y1} $cells {
    incr overflow $tracks
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$x >= $gap_x0 && $x <= $gap_x1 && $y >= $gap_y0 && $y <= $gap_y1} {
      incr gap_overflow $tracks
    }
  }
}

set summary [open [file join $results_dir 9_global_route.rpt] w]
puts $summary "layer adjustments    $route_adjustments"
puts $summary [format "score gap            %.2f %.2f %.2f %.2f um" {*}$score_gap]
puts $summary "overflow             $overflow tracks, $gap_overflow in the score gap"
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -global_routing
puts $summary "slew and load misses $electrical_before before the repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] load after (scan enable free)"
set_case_analysis 0 [get_ports {scan_en scan_mode}]
close $summary
if {$overflow > $overflow_limit || $gap_overflow > 0} {
  error "global route overflows by $overflow tracks ($gap_overflow in the score gap); see $congestion_file"
}

set antennas [check_antennas -report_file [file join $results_dir 9_global_route_antenna.rpt]]
set summary [open [file join $results_dir 9_global_route.rpt] a]
puts $summary "antenna violations   $antennas (global routes, before repair)"
close $summary
report_wire_length -global_route -summary >> [file join $results_dir 9_global_route.rpt]

# -----------------------------------------------------------------------------
#  Timing on global routes
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [file join $results_dir 9_global_route_timing_before.rpt]
file delete $report
report_scene_slack $report

set report [file join $results_dir 9_global_route_timing.rpt]
file delete $report
report_scene_slack $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format end >> $report

save_stage 9_global_route
write_guides [file join $results_dir 9_global_route.guide]
