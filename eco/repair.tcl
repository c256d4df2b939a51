# =============================================================================
#  repair.tcl : repair of the frozen database for the kit update
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_routed_stage 12_finish
pad_tie_cells

set report [file join $eco_dir repair.rpt]
file delete $report

# Fillers come out for the repair and go back after it
remove_fillers
extract_corners [file join $eco_dir repair_before]
report_misses $report "Frozen database, kit-update parasitics, fillers removed"

# Clock edits, placed and routed on their own before the repair, which then
# sees the new clock arrivals
hook_begin_edits
set repeater [add_decoder_repeater]
set leaves [strengthen_macro_leaves $eco_macro_leaf_drive]
set direct [feed_ports_direct $eco_direct_ports $eco_direct_reach]
set edits [hook_route_edits [format $rc_rules_file max]]
set channel [open $report a]
puts $channel "\nClock edits"
puts $channel "decoder clock repeater  [get_full_name $repeater]"
puts $channel "SRAM clock leaves upsized to drive $eco_macro_leaf_drive: [llength $leaves]"
foreach line $leaves {
  puts $channel "  $line"
}
puts $channel "port buffers fed from their register directly: [llength $direct]"
foreach line $direct {
  puts $channel "  $line"
}
puts $channel "routing of the edits: $edits"
close $channel
if {[dict get $edits violations] > 0} {
  error "the clock edits leave [dict get $edits violations] router violations"
}
extract_corners [file join $eco_dir repair_edits]
report_misses $report "After the clock edits"

# The same repair as the frozen flow's stage on the routed design, with the
# kit update's rules: scan enable free, the tighter session limits
unset_case_analysis [get_ports $scan_enable_port]
set_max_transition $eco_slew_limit [current_design]
set sram_outputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] \
  -filter "direction == output"]
set_max_capacitance $eco_read_pin_load $sram_outputs
hook_area_price $eco_area_price
hook_repair_routed $eco_setup_margin $hold_margin [format $rc_rules_file max]
set_case_analysis 0 [get_ports $scan_enable_port]

filler_placement $filler_cells
global_connect
check_placement -verbose

set antennas [check_antennas -report_file [file join $eco_dir repair_antenna.rpt]]
set violations [count_rule_violations [file join $eco_dir repair_check.rpt]]

set final [file join $eco_dir $final_name]
write_db $final.odb
write_def $final.def
write_verilog $final.v

set channel [open $report a]
puts $channel "\nrouter violations   $violations"
puts $channel "antenna violations  $antennas"
close $channel
if {$violations > 0 || $antennas > 0} {
  error "the repair leaves $violations rule violations and $antennas antenna violations"
}
