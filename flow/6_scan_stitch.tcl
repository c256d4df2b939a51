# =============================================================================
#  6_scan_stitch.tcl : scan chains by location, scan enable tree
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 5_global_place

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__se?df} [master_of $inst]]
}

proc is_clock_gate {inst} {
  return [regexp {^sky130_fd_sc_hd__s?dlclkp_} [master_of $inst]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_of_port {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
#  Clock of each flop
# -----------------------------------------------------------------------------

# Back from the clock pin through buffers, inverters and clock gates to a
# port; the count of inversions gives the capturing edge.
proc clock_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inversions]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[is_clock_gate $inst]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master -> clock kind]} {
      if {[string match *inv* $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

set flops {}
set unclocked {}
set sources [dict create]
foreach inst [[block] getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set source {}
  if {$clock_net ne "NULL"} {
    set key [$clock_net getName]
    if {![dict exists $sources $key]} {
      dict set sources $key [clock_source $clock_net]
    }
    set source [dict get $sources $key]
  }
  if {$source eq {}} {
    lappend unclocked [$inst getName]
    continue
  }
  lassign $source clock inversions
  set falling [expr {($inversions + [regexp {_sdf\w*n_\d+$} [master_of $inst]]) % 2}]
  lassign [centre_of $inst] x y
  lappend flops [list $inst $x $y $clock $falling]
}
if {[llength $unclocked] > 0} {
  error "flops without a clock port: [lrange $unclocked 0 9]"
}

set domain_of [dict create]
foreach flop $flops {
  dict set domain_of [lindex $flop 0] [lindex $flop 3]
}

# First stages of synchronizers: by name, or data from a flop of the other
# clock, or a constant (reset synchronizers). A chain never ends on one, since its output
# then reaches a port through the scan_out gate.
set first_stages [dict create]
foreach flop $flops {
  lassign $flop inst x y clock falling
  foreach pattern $sync_first_stage_names {
    if {[string match $pattern [$inst getName]]} {
      dict set first_stages $inst 1
    }
  }
  set data [$inst findITerm D]
  if {$data eq "NULL"} {
    continue
  }
  set net [$data getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  set source [$driver getInst]
  if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
    dict set first_stages $inst 1
  } elseif {[master_of $source] eq $tie_master} {
    dict set first_stages $inst 1
  }
}

# -----------------------------------------------------------------------------
#  Chain order
# -----------------------------------------------------------------------------

# Splits items {object x y ...} into groups of near-equal size along the
# longer side of their bounding box.
proc split_balanced {items parts} {
  if {$parts <= 1} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $index $items]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round([llength $items] * double($first_parts) / $parts)}]
  return [concat \
    [split_balanced [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_balanced [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Upward and downward columns in turn; an even count of columns brings the
# chain back to the south side, where the scan pins are.
proc serpentine {items} {
  set count [llength $items]
  set columns [expr {max(2, 2 * round(sqrt($count) / 8.0))}]
  set xs [lmap item $items {lindex $item 1}]
  set west [tcl::mathfunc::min {*}$xs]
  set east [tcl::mathfunc::max {*}$xs]
  set width [expr {max(1.0, double($east - $west) / $columns)}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set members {}
    foreach item $items {
      set slot [expr {min($columns - 1, int(([lindex $item 1] - $west) / $width))}]
      if {$slot == $column} {
        lappend members $item
      }
    }
    set direction [expr {$column % 2 == 0 ? "-increasing" : "-decreasing"}]
    set order [concat $order [lsort -real $direction -index 2 $members]]
  }
  return $order
}

set chains {}
foreach {clock indices} $scan_chains {
  set members [lsearch -all -inline -index 3 $flops $clock]
  if {[llength $members] == 0} {
    error "no flop on clock $clock"
  }
  set groups [split_balanced $members [llength $indices]]
  set groups [lsort -command {apply {{a b} {
    set ax [tcl::mathop::+ {*}[lmap item $a {lindex $item 1}]]
    set bx [tcl::mathop::+ {*}[lmap item $b {lindex $item 1}]]
    expr {$ax / [llength $a] < $bx / [llength $b] ? -1 : 1}
  }}} $groups]
  foreach index $indices group $groups {
    set order [serpentine $group]

    # Falling-edge flops first, so that every flop is one shift stage
    set order [concat [lsearch -all -inline -index 4 $order 1] [lsearch -all -inline -index 4 $order 0]]

    set order [lmap item $order {lindex $item 0}]
    for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
      if {![dict exists $first_stages [lindex $order $position]]} {
        break
      }
    }
    if {$position < 0} {
      error "chain $index holds synchronizer first stages only"
    }
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    lappend chains [list $index $clock $order]
  }
}
set chains [lsort -integer -index 0 $chains]

# -----------------------------------------------------------------------------
#  Stitch
# -----------------------------------------------------------------------------

# Removes cells left without loads (the tie and buffer that held scan_out low)
proc prune_from {inst} {
  if {![regexp {^sky130_fd_sc_hd__(buf|inv|conb|clkbuf)} [master_of $inst]]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [loads_of $net]] > 0 || [llength [$net getBTerms]] > 0} {
        return
      }
    } else {
      lappend inputs $net
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      prune_from [$driver getInst]
    }
  }
}

set scan_mode_net [net_of_port $scan_mode_port]
set gate_master [[ord::get_db] findMaster $scan_output_gate]

foreach chain $chains {
  lassign $chain index clock order
  set chain_net [net_of_port "$scan_in_port\[$index\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $chain_net
    set chain_net [output_net [$inst findITerm Q] "[$inst getName]_scan_q"]
  }

  set out_net [net_of_port "$scan_out_port\[$index\]"]
  set driver [driver_of $out_net]
  if {$driver ne "NULL"} {
    set old [$driver getInst]
    $driver disconnect
    prune_from $old
  }
  set gate [odb::dbInst_create [block] $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm X] connect $out_net
  set pin [[[block] findBTerm "$scan_out_port\[$index\]"] getBBox]
  set core [[block] getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
#  Scan enable tree
# -----------------------------------------------------------------------------

# Sinks: every SCE pin, with the loads that the port already has
set enable_net [net_of_port $scan_enable_port]
set sinks {}
foreach iterm [loads_of $enable_net] {
  $iterm disconnect
  lappend sinks [concat [list $iterm] [centre_of [$iterm getInst]]]
}
foreach inst [[block] getInsts] {
  if {[is_scan_flop $inst] || [is_clock_gate $inst]} {
    set enable [$inst findITerm SCE]
    if {$enable ne "NULL" && [$enable getNet] eq "NULL"} {
      lappend sinks [concat [list $enable] [centre_of $inst]]
    }
  }
}
set enable_sinks [llength $sinks]

# Clusters of at most scan_enable_fanout pins, each behind a buffer at its
# centre, then clusters of those buffers, up to the port
set level 0
set buffer_count 0
while {[llength $sinks] > $scan_enable_fanout} {
  set master [[ord::get_db] findMaster [expr {$level == 0 ? $scan_leaf_buffer : $scan_trunk_buffer}]]
  set groups [split_balanced $sinks [expr {int(ceil([llength $sinks] / double($scan_enable_fanout)))}]]
  set next {}
  set group_index 0
  foreach group $groups {
    set name "scan_enable_l${level}_$group_index"
    set net [odb::dbNet_create [block] $name]
    set x 0
    set y 0
    foreach sink $group {
      [lindex $sink 0] connect $net
      set x [expr {$x + [lindex $sink 1]}]
      set y [expr {$y + [lindex $sink 2]}]
    }
    set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
    set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
    set buffer [odb::dbInst_create [block] $master "${name}_buffer"]
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [concat [list [$buffer findITerm A]] [centre_of $buffer]]
    incr group_index
    incr buffer_count
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $enable_net
}
global_connect

# -----------------------------------------------------------------------------
#  Chain file and summary
# -----------------------------------------------------------------------------

set chain_file [open [file join $results_dir scan_chains.txt] w]
puts $chain_file "# Generated by flow/6_scan_stitch.tcl: scan chains in shift order, scan_in first"
puts $chain_file "# chain INDEX CLOCK LENGTH SCAN_IN SCAN_OUT, then one instance a line"
set chained 0
foreach chain $chains {
  lassign $chain index clock order
  set length [llength $order]
  puts $chain_file "chain $index $clock $length $scan_in_port\[$index\] $scan_out_port\[$index\]"
  foreach inst $order {
    puts $chain_file [$inst getName]
  }
  puts [format "scan stitch: chain %d on %-5s %6d flops" $index $clock $length]
  incr chained $length
}
close $chain_file

puts "scan stitch: $chained of [llength $flops] scan flops chained,\
  [dict size $first_stages] synchronizer first stages,\
  $enable_sinks enable pins behind $buffer_count buffers in $level levels"
if {$chained != [llength $flops]} {
  error "[expr {[llength $flops] - $chained}] scan flops are on no chain"
}

save_stage 6_scan_stitch
