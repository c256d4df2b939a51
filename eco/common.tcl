# =============================================================================
#  common.tcl : kit-update ECO, views and reports
# =============================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]

# The frozen database stays in LAYOUT_DIR; the ECO writes to ECO_DIR
set eco_dir [file normalize [setting_from_env ECO_DIR [file join $project_dir build eco]]]
file mkdir $eco_dir

# Extraction rules of the kit update (scripts/kit_update_rules.py). The
# placement RC of set_corner_rc is read from the same tables.
set rc_rules_file [file join $eco_dir rules rules.%s.calibre]
foreach rules [dict values $corner_rules] {
  if {![file exists [format $rc_rules_file $rules]]} {
    error "missing kit-update rules [format $rc_rules_file $rules]"
  }
}

# Endpoints that miss setup or hold, and pins over a slew or load limit,
# with the scan enable and scan mode free as sign-off reads the limits
proc count_misses {} {
  set counts {}
  foreach side {max min} name {setup hold} {
    with_output_to_variable text {
      report_checks -path_delay $side -slack_max 0 -group_path_count 1000000 \
        -endpoint_path_count 1 -format end
    }
    dict set counts $name [regexp -all {VIOLATED} $text]
  }
  set ports [get_ports [list $::scan_enable_port $::scan_mode_port]]
  unset_case_analysis $ports
  with_output_to_variable text {report_check_types -max_slew -violators}
  dict set counts slew [regexp -all {VIOLATED} $text]
  with_output_to_variable text {report_check_types -max_capacitance -violators}
  dict set counts load [regexp -all {VIOLATED} $text]
  set_case_analysis 0 $ports
  return $counts
}

proc report_misses {file_name label} {
  set channel [open $file_name a]
  puts $channel "\n$label"
  close $channel
  report_scene_slack $file_name
  set channel [open $file_name a]
  dict for {name count} [count_misses] {
    puts $channel [format "%-26s %6d" "$name misses" $count]
  }
  close $channel
}

# Extraction with the kit update's rules into SPEF_NAME.CORNER.spef, then
# NAME.rpt and NAME_timing.rpt
proc write_eco_reports {name spef_name label} {
  set report [file join $::eco_dir $name.rpt]
  file delete $report
  extract_corners [file join $::eco_dir $spef_name]
  report_misses $report $label
  write_timing_report [file join $::eco_dir ${name}_timing.rpt]
}
