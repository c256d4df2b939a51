# =============================================================================
#  8_cts.tcl : clock trees, decoder branch, timing repair
# =============================================================================

source [file join [file dirname [info script]] corners.tcl]

open_corner_stage 7_detail_place
read_constraints
set_corner_rc
pad_tie_cells

set clock_report [file join $results_dir 8_cts_clock.rpt]
set report [open $clock_report w]

# -----------------------------------------------------------------------------
#  Decoder port registers
# -----------------------------------------------------------------------------

set decoder_insts {}
foreach pattern $decoder_registers {
  set found 0
  foreach inst [[block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend decoder_insts $inst
      incr found
    }
  }
  if {$found == 0} {
    error "no decoder register matches $pattern"
  }
}

# Registers beside the decoder pins: the centre of the pins, pulled into
# the core, gathers every register farther from it than the reach
set core [[block] getCoreArea]
set pin_xs {}
set pin_ys {}
foreach bterm [[block] getBTerms] {
  if {[string match $decoder_port_pattern [$bterm getName]]} {
    set box [$bterm getBBox]
    lappend pin_xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
if {![llength $pin_xs]} {
  error "no port matches $decoder_port_pattern"
}
set inset [dbu $decoder_reach]
set centre_x [expr {min(max(round([tcl::mathop::+ {*}$pin_xs] / double([llength $pin_xs])), \
  [$core xMin] + $inset), [$core xMax] - $inset)}]
set centre_y [expr {min(max(round([tcl::mathop::+ {*}$pin_ys] / double([llength $pin_ys])), \
  [$core yMin] + $inset), [$core yMax] - $inset)}]

foreach inst $decoder_insts {
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) > $inset} {
    puts $report [format "moved   %-40s from (%.1f, %.1f) to the decoder pins" \
      [$inst getName] [microns $x] [microns $y]]
    $inst setLocation $centre_x $centre_y
    $inst setPlacementStatus PLACED
  }
}
detailed_placement

# Off the main clock while the trees are built
set decoder_net [odb::dbNet_create [block] decoder_clock]
$decoder_net setSigType CLOCK
foreach inst $decoder_insts {
  set pin [$inst findITerm CLK]
  $pin disconnect
  $pin connect $decoder_net
}

# -----------------------------------------------------------------------------
#  Trees
# -----------------------------------------------------------------------------

estimate_parasitics -placement
hook_clock_tree_synthesis $clock_max_skew

# -----------------------------------------------------------------------------
#  Decoder branch
# -----------------------------------------------------------------------------

# One buffer at the clock pin and one among the registers; the wire between
# them is all the branch adds to the port.
set port_net [[[block] findBTerm $clock_port] getNet]
set pin_box [[[block] findBTerm $clock_port] getBBox]
set buffer_master [[ord::get_db] findMaster $decoder_buffer]
set trunk_net [odb::dbNet_create [block] decoder_clock_trunk]
$trunk_net setSigType CLOCK

set root [odb::dbInst_create [block] $buffer_master decoder_clock_root]
[$root findITerm A] connect $port_net
[$root findITerm X] connect $trunk_net
set root_x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
set root_y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

set leaf [odb::dbInst_create [block] $buffer_master decoder_clock_leaf]
[$leaf findITerm A] connect $trunk_net
[$leaf findITerm X] connect $decoder_net
$leaf setLocation $centre_x $centre_y
$leaf setPlacementStatus PLACED
# -----------------------------------------------------------------------------
#  Macro clock leaves
# -----------------------------------------------------------------------------

# A leaf that drives an SRAM clock pin besides registers takes at least the
# macro leaf buffer: a clkbuf_2 with S3's clock pin and three registers gave
# those registers 209 ps of clock slew at tt after routing (run 55).
set leaf_strengths {}
foreach drive {1 2 4 8 16} {
  dict set leaf_strengths sky130_fd_sc_hd__clkbuf_$drive $drive
}
regexp {_(\d+)$} $macro_leaf_buffer -> macro_leaf_drive
set macro_leaf_master [[ord::get_db] findMaster $macro_leaf_buffer]
foreach net [[block] getNets] {
  if {![string match "${clock_leaf_prefix}*" [$net getName]]} {
    continue
  }
  set drives_macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set drives_macro 1
    }
  }
  set driver [[$net getFirstOutput] getInst]
  set master [master_of $driver]
  if {$drives_macro && [dict exists $leaf_strengths $master] &&
      [dict get $leaf_strengths $master] < $macro_leaf_drive} {
    $driver swapMaster $macro_leaf_master
    puts $report [format "upsized %-24s %s to %s" [$driver getName] $master $macro_leaf_buffer]
  }
}

global_connect
detailed_placement

set_dont_touch [get_cells {decoder_clock_root decoder_clock_leaf}]
set_dont_touch [get_nets {decoder_clock_trunk decoder_clock}]

# -----------------------------------------------------------------------------
#  Constraints behind the tree
# -----------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers from now on
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# -----------------------------------------------------------------------------
#  Insertion
# -----------------------------------------------------------------------------

set decoder_clock_pins [decoder_clock_pins]

report_insertion $report "After the trees"
close $report
report_clock_skew -digits 3 >> $clock_report
foreach clock {clk hclk} {
  report_clock_latency -clock $clock -digits 3 >> $clock_report
}
set report [open $clock_report a]

# The branch must stay under the budget of the decoder outputs at the slow corner
set latest [tcl::mathfunc::max {*}[lmap pin $decoder_clock_pins {get_property $pin arrival_max_rise}]]
puts $report [format "\ndecoder branch: latest late arrival %.3f ns, limit %.1f ns" $latest $decoder_insertion]
close $report
if {$latest > $decoder_insertion} {
  error "decoder registers are clocked at $latest ns, over $decoder_insertion ns"
}

# -----------------------------------------------------------------------------
#  Timing repair
# -----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
#  Clock sinks
# -----------------------------------------------------------------------------

# Timing repair moves registers along their late paths, hundreds of microns
# from the leaf buffer that the tree gave them. Each register clock pin
# farther than the reach from its leaf buffer joins the nearest leaf of the
# same clock; the leaves of a clock lie within the tree's skew bound.
set leaf_drivers {}
foreach net [[block] getNets] {
  if {[regexp "^${clock_leaf_prefix}\\d+_(.+)\$" [$net getName] -> clock]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lassign [$driver getAvgXY] -> x y
      dict lappend leaf_drivers $clock [list $net $x $y]
    }
  }
}
set reach [dbu $clock_sink_reach]
set report [open $clock_report a]
set joined 0
dict for {clock leaves} $leaf_drivers {
  foreach leaf $leaves {
    lassign $leaf net x y
    foreach iterm [$net getITerms] {
      # Register clock pins alone: no tree buffer, clock gate or macro
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK" ||
          [$master isBlock] || [string match *clkp* [$master getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] -> sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance <= $reach} {
        continue
      }
      set best $net
      set best_distance $distance
      foreach other $leaves {
        lassign $other other_net ox oy
        set other_distance [expr {abs($sx - $ox) + abs($sy - $oy)}]
        if {$other_distance < $best_distance} {
          set best $other_net
          set best_distance $other_distance
        }
      }
      if {$best ne $net} {
        puts $report [format "joined  %-40s from %s (%.0f um) to %s (%.0f um)" \
          [[$iterm getInst] getName] [$net getName] [microns $distance] \
          [$best getName] [microns $best_distance]]
        $iterm disconnect
        $iterm connect $best
        incr joined
      }
    }
  }
}
puts $report "clock sinks joined to a nearer leaf: $joined"
close $report

# -----------------------------------------------------------------------------
#  Reports
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $clock_report a]
report_insertion $report "After repair"
close $report

set report [file join $results_dir 8_cts_timing.rpt]
write_timing_report $report
report_design_area >> $report

save_stage 8_cts
