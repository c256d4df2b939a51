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

# The layout tool's own commands for the ECO (tools/, named by ECO_HOOKS)
set eco_hooks [setting_from_env ECO_HOOKS ""]
if {$eco_hooks eq "" || ![file exists $eco_hooks]} {
  error "ECO_HOOKS names no hook file: \"$eco_hooks\""
}
source $eco_hooks

# -----------------------------------------------------------------------------
#  ECO settings
# -----------------------------------------------------------------------------

# Percent of area that 1 % of the period is worth to the ECO's repair. At the
# tool's default price, the first ECO run's repair stopped with free room of
# 54 % of the cells' area, each further step judged to cost more area than it
# gained, and sign-off read 28 endpoints short of setup or recovery by up to
# 0.068 ns (runs/r11_eco.rst). The ECO's bar counts changed cells, not area.
set eco_area_price 20

# Clock leaves that drive an SRAM clock pin take at least this drive. The
# clock tree builder gives some of them buf_2 to buf_6, which the frozen
# flow's rule for clock buffers of the clkbuf family did not catch; one buf_2
# gave an SRAM clock pin 0.35 ns of slew at ss and its register neighbour
# 150.3 ps at tt against a 150 ps limit (run 71).
set eco_macro_leaf_drive 8

# Decoder output ports, and the farthest register (um) whose port buffer is
# hung on its output net directly (feed_ports_direct)
set eco_direct_ports dec_*
set eco_direct_reach 150.0

# -----------------------------------------------------------------------------
#  Clock edits that the timing repair leaves alone
# -----------------------------------------------------------------------------

# A repeater of the branch's own kind half-way between the decoder clock
# branch's root at the clock pin and its leaf among the decoder registers.
# Alone, the root drove 1.3 mm of wire (0.33 pF) and its slew reached
# 0.534 ns at ss against 0.5 ns (run 71). Any point of the box between the
# two is on a shortest path; the box centre halves the wire. Returns the
# new instance, held fixed like the branch's other two cells.
proc add_decoder_repeater {} {
  set block [block]
  set centres {}
  foreach name {decoder_clock_root decoder_clock_leaf} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no $name in the database"
    }
    set box [$inst getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  lassign $centres root_x root_y leaf_x leaf_y
  set x [microns [expr {($root_x + $leaf_x) / 2.0}]]
  set y [microns [expr {($root_y + $leaf_y) / 2.0}]]
  set fixed_cells [get_cells {decoder_clock_root decoder_clock_leaf}]
  unset_dont_touch $fixed_cells
  unset_dont_touch [get_nets decoder_clock_trunk]
  set repeater [insert_buffer -buffer_cell $::decoder_buffer -net decoder_clock_trunk \
    -location [list $x $y] -buffer_name decoder_clock_repeater -net_name decoder_clock_trunk]
  set_dont_touch $fixed_cells
  set_dont_touch $repeater
  set nets [get_nets -of_objects [get_pins -of_objects $repeater]]
  if {[llength $nets] != 2} {
    error "the decoder clock repeater has [llength $nets] nets, not 2"
  }
  foreach net $nets {
    [[block] findNet [get_full_name $net]] setSigType CLOCK
  }
  set_dont_touch $nets
  return $repeater
}

# Clock leaf drivers of the buffer or inverter families that drive an SRAM
# clock pin, below DRIVE, take the same family at DRIVE. Returns one line
# for each: instance, old and new cell.
proc strengthen_macro_leaves {drive} {
  set changed {}
  foreach net [[block] getNets] {
    if {![string match "${::clock_leaf_prefix}*" [$net getName]]} {
      continue
    }
    set drives_macro 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_macro 1
      }
    }
    set output [$net getFirstOutput]
    if {!$drives_macro || $output eq "NULL"} {
      continue
    }
    set driver [$output getInst]
    set master [master_of $driver]
    if {[regexp {^(sky130_fd_sc_hd__(?:clk)?(?:buf|inv))_(\d+)$} $master -> family size] && $size < $drive} {
      set stronger [[ord::get_db] findMaster ${family}_$drive]
      if {$stronger eq "NULL"} {
        error "no cell ${family}_$drive for $master"
      }
      $driver swapMaster $stronger
      lappend changed [format "%-28s %-26s %s" [$driver getName] $master ${family}_$drive]
    }
  }
  return $changed
}

# Output ports of PATTERN whose buffer is fed from a register through a chain
# of buffers that the register's other loads need: the port buffer is hung
# on the register's own output net, and the chain keeps its other loads.
# The frozen flow's hold repair put buffers after a register whose output
# feeds hold-critical logic inside the block besides the port; one such chain
# of three cells cost dec_llr[11] 0.62 ns at ss once the decoder clock
# repeater put the branch 0.2 ns later (run 72). Only buffers are passed, so
# the logic stays; a register more than MAX_DISTANCE um from the port buffer
# keeps its chain.
# Returns one line for each port changed.
proc is_plain_buffer {inst} {
  return [regexp {^sky130_fd_sc_hd__(?:clk)?buf_\d+$} [master_of $inst]]
}

proc feed_ports_direct {pattern max_distance} {
  set changed {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || ![string match $pattern [$bterm getName]]} {
      continue
    }
    set output [[$bterm getNet] getFirstOutput]
    if {$output eq "NULL" || ![is_plain_buffer [$output getInst]]} {
      continue
    }
    set port_buffer [$output getInst]
    set input [$port_buffer findITerm A]
    set net [$input getNet]
    set chain {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![is_plain_buffer $inst] || [$inst isDoNotTouch]} {
        break
      }
      lappend chain [$inst getName]
      set net [[$inst findITerm A] getNet]
    }
    if {[llength $chain] == 0} {
      continue
    }
    set source [$net getFirstOutput]
    if {$source eq "NULL" || ![[[$source getInst] getMaster] isSequential]} {
      continue
    }
    lassign [$source getAvgXY] found sx sy
    lassign [$input getAvgXY] found bx by
    set distance [microns [expr {abs($sx - $bx) + abs($sy - $by)}]]
    if {$distance > $max_distance} {
      continue
    }
    $input disconnect
    $input connect $net
    lappend changed [format "%-14s %-22s from %s (%.0f um), past %s" [$bterm getName] \
      [$port_buffer getName] [$net getName] $distance [join $chain " "]]
  }
  return $changed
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
