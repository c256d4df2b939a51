# =============================================================================
#  feco_stage.tcl : steps shared by the functional ECO's routed stages
# =============================================================================

# The repair's limits, below the SDC's, as the kit-update ECO aims at them:
# slew at eco_slew_limit, and the SRAM read pins at eco_read_pin_load
proc set_repair_limits {} {
  set_max_transition $::eco_slew_limit [current_design]
  set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master"] \
    -filter "direction == output"]
  set_max_capacitance $::eco_read_pin_load $sram_outputs
}

# Fillers back, the rule and antenna checks, the stage NAME written to
# ECO_DIR, extracted with the kit update's rules into PREFIX.CORNER.spef and
# reported into REPORT; fails on any router or antenna violation
proc close_feco_stage {name prefix report label} {
  filler_placement $::filler_cells
  global_connect
  check_placement -verbose

  set antennas [check_antennas -report_file [file join $::eco_dir ${prefix}_antenna.rpt]]
  set violations [count_rule_violations [file join $::eco_dir ${prefix}_check.rpt]]

  set stage [file join $::eco_dir $name]
  write_db $stage.odb
  write_def $stage.def
  write_verilog $stage.v

  extract_corners [file join $::eco_dir ${prefix}_after]
  report_misses $report $label
  set channel [open $report a]
  puts $channel "\nrouter violations   $violations"
  puts $channel "antenna violations  $antennas"
  close $channel
  if {$violations > 0 || $antennas > 0} {
    error "stage $name leaves $violations rule violations and $antennas antenna violations"
  }
}
