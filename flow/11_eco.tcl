# =============================================================================
#  11_eco.tcl : repair on the routed design, from extracted parasitics
# =============================================================================

source [file join [file dirname [info script]] corners.tcl]

open_routed_stage 10_detail_route
pad_tie_cells

set report [file join $results_dir 11_eco.rpt]
file delete $report

proc note {text} {
  set channel [open $::eco_report a]
  puts $channel $text
  close $channel
  puts "eco: $text"
}
set eco_report $report

# Slew and capacitance misses, with the scan enable and scan mode free as
# sign-off reads them
proc count_limit_misses {} {
  unset_case_analysis [get_ports [list $::scan_enable_port $::scan_mode_port]]
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set_case_analysis 0 [get_ports [list $::scan_enable_port $::scan_mode_port]]
  return [regexp -all {VIOLATED} $text]
}

proc report_state {label} {
  note "\n$label"
  report_scene_slack $::eco_report
  note "slew and capacitance misses (scan enable free): [count_limit_misses]"
}

extract_corners [file join $results_dir 11_eco_before]
report_state "Routed, before the repair"

# -----------------------------------------------------------------------------
#  Timing repair in rounds
# -----------------------------------------------------------------------------

# Each round repairs, routes, extracts and is undone if it lost more than it
# won. The slow rules serve every round; sign-off's extraction read long
# nets up to 10% heavier than the flow's, hence the setup margin.
#
# The scan enable is left free, so that its buffer tree, constant in the
# functional mode, gets its slews repaired too (sign-off reads slews in both
# modes), and the repair aims at tighter slew and read-pin load limits than
# the SDC's, for the same reason as the setup margin. Both hold for this
# session only; the counts after it are against these tighter limits, and
# the finish stage reports against the SDC's.
unset_case_analysis [get_ports $scan_enable_port]
set_max_transition $eco_slew_limit [current_design]
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] \
  -filter "direction == output"]
if {[llength $sram_outputs] == 0} {
  error "no SRAM output pin found for the read-pin load limit"
}
set_max_capacitance $eco_read_pin_load $sram_outputs
hook_repair_routed $eco_setup_margin $hold_margin [format $rc_rules_file max]

extract_corners [file join $results_dir 11_eco_after]
report_state "After the timing repair (slew at most $eco_slew_limit ns, SRAM read pins at most [expr {1000 * $eco_read_pin_load}] fF)"

# -----------------------------------------------------------------------------
#  Checks
# -----------------------------------------------------------------------------

set antennas [check_antennas -report_file [file join $results_dir 11_eco_antenna.rpt]]
set check_file [file join $results_dir 11_eco_check.rpt]
set violations [count_rule_violations $check_file]
note "router violations   $violations"
note "antenna violations  $antennas"
save_stage 11_eco
if {$violations > 0 || $antennas > 0} {
  error "the repair leaves $violations rule violations and $antennas antenna violations"
}
