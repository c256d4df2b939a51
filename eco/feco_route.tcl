# =============================================================================
#  feco_route.tcl : version 2 edit routed and repaired
# =============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] feco_stage.tcl]

# The kit-updated database is the stage "final" of LAYOUT_DIR
open_routed_stage $final_name
pad_tie_cells

# eco/feco_edit.tcl writes its own report under another variable
set route_report [file join $eco_dir route.rpt]
file delete $route_report

remove_fillers
extract_corners [file join $eco_dir route_before]
report_misses $route_report "Kit-updated database, fillers removed"

# -----------------------------------------------------------------------------
#  Netlist edit, followed by the router
# -----------------------------------------------------------------------------

# Wall time of a further detailed route of the edit, and the repair's area
# price (the layout tool's default)
set feco_route_seconds 1800
set feco_area_price    1.2

hook_begin_edits
set feco_in_session 1
source [file join [file dirname [info script]] feco_edit.tcl]
set edits [hook_route_edits [format $rc_rules_file max]]
set channel [open $route_report a]
puts $channel "\nRouting of the edit: $edits"
close $channel

# The edit's nets meet the register slave's crowded rows and the three new
# write-data nets cross a column gap, where the first route stopped with
# violations left while its count still fell (548 after 9 rounds). The
# detailed router goes on from its own result.
# Where knots stay, the nets of each violation lose their wires and are
# routed again, up to three times.
proc nets_of_violations {check_file} {
  set channel [open $check_file]
  set text [read $channel]
  close $channel
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni $names} {
      lappend names $name
    }
  }
  return $names
}

if {[dict get $edits violations] > 0} {
  detailed_route -droute_time_limit $feco_route_seconds
  set check_file [file join $eco_dir route_edit_check.rpt]
  set left [count_rule_violations $check_file]
  set channel [open $route_report a]
  puts $channel "Violations after the further detailed route: $left"
  for {set round 1} {$left > 0 && $round <= 3} {incr round} {
    set names [nets_of_violations $check_file]
    global_route -start_incremental
    foreach name $names {
      set net [[block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -droute_time_limit 600
    set left [count_rule_violations $check_file]
    puts $channel "Round $round: wires of [llength $names] nets routed again ([join $names { }]), $left violations left"
  }
  close $channel
  if {$left > 0} {
    error "the routed edit keeps $left rule violations"
  }
}
extract_corners [file join $eco_dir route_edit]
report_misses $route_report "After the edit, routed"

# -----------------------------------------------------------------------------
#  Repair
# -----------------------------------------------------------------------------

# As the kit-update ECO's repair, scan enable free and the tighter session
# limits, but at the repair's own area price: the new cells need buffers
# and sizes, and the ECO's bar (1 % changed cells) leaves room for them.
# At the kit-update ECO's price of 20 the first routed edit kept 170 setup
# and 977 slew misses on the new cells' nets.
unset_case_analysis [get_ports $scan_enable_port]
set_repair_limits
hook_area_price $feco_area_price
hook_repair_routed $eco_setup_margin $hold_margin [format $rc_rules_file max]
set_case_analysis 0 [get_ports $scan_enable_port]

# The routed stage; eco/feco_signoff_round.tcl makes the final one from it
close_feco_stage routed route $route_report "After the repair"
