# =============================================================================
#  feco_edit.tcl : version 2 cones edited into the kit-updated database
# =============================================================================

source [file join [file dirname [info script]] feco_common.tcl]

# Alone, the stage reads the kit-updated database. eco/feco_route.tcl sources
# it in its own session, with the database open and the fillers out, so
# that the router follows the edits.
set feco_in_session [info exists feco_in_session]
if {!$feco_in_session} {
  read_views
  read_db $feco_base
}
pad_tie_cells
set plan [read_json $feco_plan]
set block [block]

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

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

proc is_kept_out {master} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# -----------------------------------------------------------------------------
#  Plan against the database
# -----------------------------------------------------------------------------

foreach change [dict get $plan reconnections] {
  set inst [$block findInst [dict get $change instance]]
  if {$inst eq "NULL"} {
    error "reconnection: no instance [dict get $change instance]"
  }
  set iterm [$inst findITerm [dict get $change pin]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne [dict get $change from]} {
    error "reconnection: [dict get $change instance]/[dict get $change pin] is not on [dict get $change from]"
  }
}
set removed [concat [dict get $plan remove cells] [dict get $plan remove diodes]]
foreach name $removed {
  if {[$block findInst $name] eq "NULL"} {
    error "removal: no instance $name"
  }
}
set new_records [concat [dict get $plan cells] [dict get $plan registers]]
foreach record $new_records {
  if {[$block findInst [dict get $record name]] ne "NULL"} {
    error "new instance [dict get $record name] is already in the database"
  }
  if {[is_kept_out [dict get $record master]]} {
    error "new instance [dict get $record name] is a barred [dict get $record master]"
  }
}

# Places of the standard cells before the edit, for the count of moved cells
set skipped_masters [concat $filler_cells [list $tap_master]]
set before [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [master_of $inst] ni $skipped_masters} {
    dict set before [$inst getName] [$inst getLocation]
  }
}
set base_cells [dict size $before]

# Fillers come out for the legalization and go back after it
if {!$feco_in_session} {
  remove_fillers
}

# -----------------------------------------------------------------------------
#  Netlist edit
# -----------------------------------------------------------------------------

foreach name [dict get $plan nets] {
  if {[$block findNet $name] ne "NULL"} {
    error "new net $name is already in the database"
  }
  odb::dbNet_create $block $name
}

# Register clocks are joined after placement, to the nearest leaf
set new_insts {}
foreach record $new_records {
  set master [[ord::get_db] findMaster [dict get $record master]]
  if {$master eq "NULL"} {
    error "no master [dict get $record master]"
  }
  set inst [odb::dbInst_create $block $master [dict get $record name]]
  dict for {pin net_name} [dict get $record connections] {
    if {[dict exists $record clock_nets] && $pin eq "CLK"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[dict get $record name]: [dict get $record master] has no pin $pin"
    }
    $iterm connect [find_net $net_name]
  }
  lappend new_insts $inst
}

foreach change [dict get $plan reconnections] {
  set iterm [[$block findInst [dict get $change instance]] findITerm [dict get $change pin]]
  $iterm disconnect
  $iterm connect [find_net [dict get $change to]]
}

# Dead cells go only when every load of their outputs goes with them
set removing [dict create]
foreach name $removed {
  dict set removing $name 1
}
foreach name $removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      error "removal: $name drives a port"
    }
    foreach load [$net getITerms] {
      if {![dict exists $removing [[$load getInst] getName]]} {
        error "removal: $name still drives [[$load getInst] getName]/[[$load getMTerm] getName]"
      }
    }
  }
}
foreach name $removed {
  odb::dbInst_destroy [$block findInst $name]
}
set nets_removed 0
foreach name [dict get $plan remove nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
global_connect

# -----------------------------------------------------------------------------
#  Placement of the new cells
# -----------------------------------------------------------------------------

# Each new cell goes to the place of least wire: in x and in y, the median
# of the bounding boxes' edges of the nets that it connects, with the cell
# itself left out; new cells placed earlier count too. Nets of more than 32
# pins count only for a cell that has no other placed net by the last round,
# since a reset or enable tree would pull it away from its logic: counted
# from the first round, the reset tree drew the count's registers, which
# connect only to new cells, into the register slave's crowded rows, and
# their logic followed them. (The centroid of the pins,
# used first, drew the read multiplexer halfway to the output ports 1.2 mm
# away and spread the count's incrementer over 600 um, whose x1 gates then
# drove 0.1 pF each.)
proc net_box {net inst} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [centre_of $other] x y
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] [llength $xs]]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# Leaf drivers of each new register's clock
set leaf_drivers [dict create]
foreach record [dict get $plan registers] {
  set drivers {}
  foreach name [dict get $record clock_nets] {
    set driver [driver_of [find_net $name]]
    if {$driver ne "NULL"} {
      lappend drivers [concat [list $name] [centre_of [$driver getInst]]]
    }
  }
  if {[llength $drivers] == 0} {
    error "[dict get $record name]: no clock leaf of [dict get $record clock]"
  }
  dict set leaf_drivers [dict get $record name] $drivers
}

proc nearest_leaf {drivers x y} {
  set best {}
  foreach driver $drivers {
    lassign $driver name leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 3]} {
      set best [list $name $leaf_x $leaf_y $distance]
    }
  }
  return $best
}

# A register whose target lies farther than the clock tree's sink reach
# from the nearest leaf of its clock is drawn back to 80 % of that reach:
# a long clock wire costs skew and slew that the later repair cannot mend,
# while the data wires can be buffered.
set sink_reach [dbu $clock_sink_reach]

# Rows stop at the macros' halos, so a target may fall where no cell can
# go: each target is taken to the nearest row piece wide enough for it
set row_boxes [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax]
}]

proc nearest_row_place {row_boxes x y width} {
  set best {}
  foreach row $row_boxes {
    lassign $row row_x row_y row_end
    if {$row_end - $row_x < $width} {
      continue
    }
    set place_x [expr {min(max($x, $row_x), $row_end - $width)}]
    set distance [expr {abs($place_x - $x) + abs($row_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 2]} {
      set best [list $place_x $row_y $distance]
    }
  }
  return [lrange $best 0 1]
}

set rounds 8
for {set round 0} {$round < $rounds} {incr round} {
  foreach inst $new_insts {
    set boxes {}
    set wide {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set box [net_box $net $inst]
      if {$box eq {}} {
        continue
      }
      if {[lindex $box 4] > 32} {
        lappend wide $box
      } else {
        lappend boxes $box
      }
    }
    if {[llength $boxes] == 0} {
      if {$round < $rounds - 1 || [$inst getPlacementStatus] ne "NONE"} {
        continue
      }
      set boxes $wide
    }
    if {[llength $boxes] == 0} {
      continue
    }
    set x [median [concat {*}[lmap box $boxes {lrange $box 0 1}]]]
    set y [median [concat {*}[lmap box $boxes {lrange $box 2 3}]]]
    if {[dict exists $leaf_drivers [$inst getName]]} {
      lassign [nearest_leaf [dict get $leaf_drivers [$inst getName]] $x $y] leaf leaf_x leaf_y distance
      if {$distance > $sink_reach} {
        set scale [expr {0.8 * $sink_reach / $distance}]
        set x [expr {$leaf_x + ($x - $leaf_x) * $scale}]
        set y [expr {$leaf_y + ($y - $leaf_y) * $scale}]
      }
    }
    set master [$inst getMaster]
    lassign [nearest_row_place $row_boxes [expr {round($x - [$master getWidth] / 2)}] \
      [expr {round($y - [$master getHeight] / 2)}] [$master getWidth]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
}
# A new logic cell whose output net spans more than drive_span gets a
# buffer of drive_master beside it, which drives the net. The new cells'
# masters are synthesis' smallest, and where a cone's inputs lie at the
# south pins and its register in the north channel, its cells string out
# along the way: in run 96 a nor4bb_1 and an o2111ai_1 drove 0.16 and 0.12
# pF over 500 um hops, 10 and 4 ns of slew, and hclk setup missed by 19 ns,
# ends that the routed repair set apart as too far behind.
set drive_span   [dbu 100.0]
set drive_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set drive_added  {}
foreach inst $new_insts {
  if {[[$inst getMaster] isSequential] || [string match *conb* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set box [net_box $net {}]
    if {$box eq {} || [lindex $box 4] < 2} {
      continue
    }
    lassign $box x_min x_max y_min y_max
    if {($x_max - $x_min) + ($y_max - $y_min) <= $drive_span} {
      continue
    }
    set index [llength $drive_added]
    set driven [odb::dbNet_create $block "feco_drive_net_$index"]
    set buffer [odb::dbInst_create $block $drive_master "feco_drive_$index"]
    $iterm disconnect
    $iterm connect $driven
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend drive_added $buffer
  }
}
set new_insts [concat $new_insts $drive_added]
global_connect

set targets [dict create]
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] connects to nothing placed"
  }
  dict set targets [$inst getName] [$inst getLocation]
}

proc displacement_of {inst targets} {
  lassign [dict get $targets [$inst getName]] target_x target_y
  lassign [$inst getLocation] x y
  return [microns [expr {abs($x - $target_x) + abs($y - $target_y)}]]
}

# First pass: the new cells alone move, every other cell is locked
set locked {}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
set first_pass [lmap inst $new_insts {displacement_of $inst $targets}]

# Second pass, for the new cells that the first took farther than the reach
# from their place: such a cell goes back there and the locked cells within
# the box around it are freed to make room, but for registers, clock
# drivers and cells held as they are. The gaps in the rows near the
# register slave are mostly under 14 sites, narrower than a scan flop, so
# with every cell locked most new cells ended hundreds of microns away and
# their registers as far from any leaf of their clock. A reach of 0 skips
# this pass. The box is 30 by 16.4 um (six rows each way): at 12 by 8.2 um
# the count's registers still lay 550 um apart along the channel, at 30 by
# 16.4 um 230 um apart with 368 cells of the base moved (0.38 %), and at 50
# by 24.6 um 160 um apart with 659 moved, over the goal of 0.5 % (trial edits
# on the kit-updated database of release 1.0).
proc is_held {inst} {
  if {[$inst isDoNotTouch] || [[$inst getMaster] isSequential]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]])} {
      return 1
    }
  }
  return 0
}

set legal_reach        [setting_from_env FECO_LEGAL_REACH 20.0]
set legal_displacement {40 20}
set box_x              [dbu 30.0]
set box_y              [dbu 16.4]
set far {}
if {$legal_reach > 0} {
  foreach inst $new_insts displacement $first_pass {
    if {$displacement > $legal_reach} {
      lappend far $inst
    }
  }
}
set freed 0
if {[llength $far] > 0} {
  set grid [dbu 20.0]
  set cells_by_tile [dict create]
  foreach inst $locked {
    lassign [$inst getLocation] x y
    dict lappend cells_by_tile "[expr {$x / $grid}],[expr {$y / $grid}]" $inst
  }
  foreach inst $far {
    lassign [dict get $targets [$inst getName]] target_x target_y
    $inst setLocation $target_x $target_y
    for {set tile_x [expr {($target_x - $box_x) / $grid}]} {$tile_x <= ($target_x + $box_x) / $grid} {incr tile_x} {
      for {set tile_y [expr {($target_y - $box_y) / $grid}]} {$tile_y <= ($target_y + $box_y) / $grid} {incr tile_y} {
        if {![dict exists $cells_by_tile "$tile_x,$tile_y"]} {
          continue
        }
        foreach other [dict get $cells_by_tile "$tile_x,$tile_y"] {
          lassign [$other getLocation] x y
          if {[$other getPlacementStatus] eq "LOCKED" && abs($x - $target_x) <= $box_x && abs($y - $target_y) <= $box_y
              && ![is_held $other]} {
            $other setPlacementStatus PLACED
            incr freed
          }
        }
      }
    }
  }
  detailed_placement -max_displacement $legal_displacement
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set displacements {}
foreach inst $new_insts {
  lappend displacements [list [displacement_of $inst $targets] [$inst getName]]
}
set displacements [lsort -real -decreasing -index 0 $displacements]

# -----------------------------------------------------------------------------
#  Clocks of the new registers
# -----------------------------------------------------------------------------

set clock_report {}
foreach record [dict get $plan registers] {
  set inst [$block findInst [dict get $record name]]
  lassign [nearest_leaf [dict get $leaf_drivers [dict get $record name]] {*}[centre_of $inst]] leaf leaf_x leaf_y distance
  [$inst findITerm CLK] connect [find_net $leaf]
  lappend clock_report [format "  %-48s %-5s %-28s %7.1f um" [dict get $record name] [dict get $record clock] \
    $leaf [microns $distance]]
}

# -----------------------------------------------------------------------------
#  Scan chains
# -----------------------------------------------------------------------------

proc is_scan_flop {inst} {
  return [regexp {^sky130_fd_sc_hd__se?df} [master_of $inst]]
}

# 0 for a buffer, 1 for an inverter, empty for any other cell
proc repeater_inversion {master} {
  if {[regexp {^sky130_fd_sc_hd__((clk)?(buf|bufbuf)|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$} $master]} {
    return 0
  }
  if {[regexp {^sky130_fd_sc_hd__(clkinv|clkinvlp|inv|bufinv)_\d+$} $master]} {
    return 1
  }
  return ""
}

# Back from a pin through buffers and inverters to the flop or port that
# drives it, and whether the path inverts
proc scan_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inversions % 2}]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[is_scan_flop $inst]} {
      return [list [$inst getName] [expr {$inversions % 2}]]
    }
    set inversion [repeater_inversion $master]
    if {$inversion eq ""} {
      return {}
    }
    incr inversions $inversion
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# Inversions from a flop's clock pin back to its port, plus the flop's own
# falling edge: odd means the flop shifts on the falling edge
proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions [regexp {_sdf\w*n_\d+$} [master_of $inst]]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$inversions % 2}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set stage [$driver getInst]
    set master [master_of $stage]
    if {[regexp {^sky130_fd_sc_hd__s?dlclkp_} $master]} {
      set net [[$stage findITerm CLK] getNet]
    } elseif {[repeater_inversion $master] ne ""} {
      incr inversions [repeater_inversion $master]
      set net [[$stage findITerm A] getNet]
    } else {
      break
    }
  }
  error "clock of [$inst getName] traces to no port"
}

# A chain list must describe the database: every flop's scan input comes,
# without inversion, from the flop or scan port before it. Checked on the
# chain file before the edit and on the chains after it.
proc verify_chains {chains label} {
  set block [block]
  foreach chain $chains {
    lassign $chain index clock scan_in scan_out order
    set previous $scan_in
    foreach name $order {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "$label: chain $index lists $name, which the database lacks"
      }
      if {[scan_source [$inst findITerm SCD]] ne [list $previous 0]} {
        error "$label: chain $index does not reach $name from $previous in the database"
      }
      set previous $name
    }
  }
}
set chains [read_chains $feco_chains]
verify_chains $chains $feco_chains

# Scan enable nets with their loads and drivers, for the nearest leaf
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [dict exists $new_names [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm SCE] getNet]
  if {$net ne "NULL"} {
    dict incr enable_nets [$net getName]
  }
}

# Added wire and position of the best place for a flop on a chain: between
# two neighbours, never at the tail and never ahead of a falling-edge flop
proc best_insertion {order x y} {
  set block [block]
  set first 1
  while {$first < [llength $order] && [falling_edge [$block findInst [lindex $order [expr {$first - 1}]]]]} {
    incr first
  }
  set best {}
  lassign [centre_of [$block findInst [lindex $order [expr {$first - 1}]]]] ax ay
  for {set position $first} {$position < [llength $order]} {incr position} {
    lassign [centre_of [$block findInst [lindex $order $position]]] bx by
    set added [expr {abs($ax - $x) + abs($ay - $y) + abs($x - $bx) + abs($y - $by) - abs($ax - $bx) - abs($ay - $by)}]
    if {$best eq {} || $added < [lindex $best 1]} {
      set best [list $position $added]
    }
    set ax $bx
    set ay $by
  }
  return $best
}

# Chains for the new flops of one clock: the assignment of least added wire
# that leaves the clock's chains within one flop of each other, tried in
# full while that is small and greedily otherwise
proc assign_chains {flops chain_indices lengths costs} {
  set count [llength $flops]
  set choices [llength $chain_indices]
  if {$count == 0} {
    return {}
  }
  if {pow($choices, $count) <= 200000} {
    set best {}
    set total [expr {int(pow($choices, $count))}]
    for {set code 0} {$code < $total} {incr code} {
      set final $lengths
      set cost 0.0
      set assignment {}
      set rest $code
      for {set flop 0} {$flop < $count} {incr flop} {
        set choice [expr {$rest % $choices}]
        set rest [expr {$rest / $choices}]
        lset final $choice [expr {[lindex $final $choice] + 1}]
        set cost [expr {$cost + [lindex $costs $flop $choice]}]
        lappend assignment [lindex $chain_indices $choice]
      }
      if {[tcl::mathfunc::max {*}$final] - [tcl::mathfunc::min {*}$final] <= 1 && ($best eq {} || $cost < [lindex $best 0])} {
        set best [list $cost $assignment]
      }
    }
    return [lindex $best 1]
  }
  set assignment {}
  for {set flop 0} {$flop < $count} {incr flop} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set pick -1
    for {set choice 0} {$choice < $choices} {incr choice} {
      if {[lindex $lengths $choice] == $shortest && ($pick < 0 || [lindex $costs $flop $choice] < [lindex $costs $flop $pick])} {
        set pick $choice
      }
    }
    lset lengths $pick [expr {[lindex $lengths $pick] + 1}]
    lappend assignment [lindex $chain_indices $pick]
  }
  return $assignment
}

set chain_of [dict create]
foreach clock [lsort -unique [lmap record [dict get $plan registers] {dict get $record clock}]] {
  set flops {}
  foreach record [dict get $plan registers] {
    if {[dict get $record clock] eq $clock} {
      lappend flops [dict get $record name]
    }
  }
  set chain_indices {}
  set lengths {}
  for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
    if {[lindex $chains $chain_index 1] eq $clock} {
      lappend chain_indices $chain_index
      lappend lengths [llength [lindex $chains $chain_index 4]]
    }
  }
  if {[llength $chain_indices] == 0} {
    error "no chain on clock $clock"
  }
  set costs [lmap name $flops {
    lassign [centre_of [$block findInst $name]] x y
    lmap chain_index $chain_indices {lindex [best_insertion [lindex $chains $chain_index 4] $x $y] 1}
  }]
  foreach name $flops chain_index [assign_chains $flops $chain_indices $lengths $costs] {
    dict set chain_of $name $chain_index
  }
}

set scan_report {}
foreach record [dict get $plan registers] {
  set inst [$block findInst [dict get $record name]]
  lassign [centre_of $inst] x y
  set chain_index [dict get $chain_of [$inst getName]]
  set chain [lindex $chains $chain_index]
  set order [lindex $chain 4]
  lassign [best_insertion $order $x $y] position added
  set next_input [[$block findInst [lindex $order $position]] findITerm SCD]
  [$inst findITerm SCD] connect [$next_input getNet]
  set output [[$inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan_q"]
    [$inst findITerm Q] connect $output
  }
  $next_input disconnect
  $next_input connect $output
  lset chain 4 [linsert $order $position [$inst getName]]
  lset chains $chain_index $chain

  # Scan enable from the nearest leaf of the tree that has room
  set enable ""
  dict for {name loads} $enable_nets {
    set driver [driver_of [find_net $name]]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [centre_of [$driver getInst]] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y) + ($loads >= $scan_enable_fanout ? 1e9 : 0)}]
    if {$enable eq "" || $distance < [lindex $enable 1]} {
      set enable [list $name $distance]
    }
  }
  if {$enable eq ""} {
    error "no scan enable net in the database"
  }
  [$inst findITerm SCE] connect [find_net [lindex $enable 0]]
  dict incr enable_nets [lindex $enable 0]
  lappend scan_report [format "  %-48s chain %d, %4d of %4d, after %s, %.1f um added, SCE on %s" \
    [$inst getName] [lindex $chain 0] $position [llength [lindex $chain 4]] \
    [lindex $order [expr {$position - 1}]] [microns $added] [lindex $enable 0]]
}
global_connect
verify_chains $chains "chains after the edit"
write_chains [file join $feco_dir scan_chains.txt] $chains

# -----------------------------------------------------------------------------
#  Fillers, checks and results
# -----------------------------------------------------------------------------

if {!$feco_in_session} {
  filler_placement $filler_cells
  global_connect
  check_placement -verbose
}

set moved_distances {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getLocation] ne [dict get $before $name]} {
    lassign [dict get $before $name] old_x old_y
    lassign [$inst getLocation] x y
    lappend moved_distances [microns [expr {abs($x - $old_x) + abs($y - $old_y)}]]
  }
}
set moved [llength $moved_distances]

write_db [file join $feco_dir 1_edit.odb]
write_def [file join $feco_dir 1_edit.def]
write_verilog [file join $feco_dir 1_edit.v]

set sizes [dict get $plan sizes]
set report [open [file join $feco_dir 1_edit.rpt] w]
puts $report "Version 2 netlist edit of $feco_base"
puts $report "plan $feco_plan"
puts $report ""
puts $report [format "%-34s %6d" "standard cells before" $base_cells]
puts $report [format "%-34s %6d" "endpoints changed" [dict get $sizes endpoints_changed]]
puts $report [format "%-34s %6d" "cells added" [llength $new_insts]]
puts $report [format "%-34s %6d" "  of them registers" [llength [dict get $plan registers]]]
puts $report [format "%-34s %6d" "  of them drive buffers" [llength $drive_added]]
puts $report [format "%-34s %6d" "cells removed" [llength [dict get $plan remove cells]]]
puts $report [format "%-34s %6d" "antenna diodes removed" [llength [dict get $plan remove diodes]]]
puts $report [format "%-34s %6d" "cells moved" $moved]
if {$moved > 0} {
  puts $report [format "%-34s %6.1f um mean, %.1f um most" "  by" \
    [expr {[tcl::mathop::+ {*}$moved_distances] / $moved}] [tcl::mathfunc::max {*}$moved_distances]]
}
puts $report [format "%-34s %6d" "pins reconnected" [llength [dict get $plan reconnections]]]
puts $report [format "%-34s %6d" "nets added" [llength [dict get $plan nets]]]
puts $report [format "%-34s %6d" "nets removed" $nets_removed]
puts $report [format "%-34s %6d" "nets reused as cut points" [dict get $sizes cut_points_reused]]
puts $report [format "%-34s %6.3f %%" "changed cells of the base" \
  [expr {100.0 * ([llength $new_insts] + [llength $removed]) / $base_cells}]]
puts $report [format "%-34s %6.3f %%" "moved cells of the base" [expr {100.0 * $moved / $base_cells}]]
set first_sorted [lsort -real -decreasing $first_pass]
puts $report [format "%-34s %6.1f um mean, %.1f um most" "new cells moved, all others locked" \
  [expr {[tcl::mathop::+ {*}$first_pass] / [llength $first_pass]}] [lindex $first_sorted 0]]
puts $report [format "%-34s %6d over %.1f um, %d cells freed" "second pass" [llength $far] $legal_reach $freed]
set values [lmap item $displacements {lindex $item 0}]
puts $report [format "%-34s %6.1f um mean, %.1f um most" "new cells moved in the end" \
  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values 0]]
puts $report "\nNew cells moved farthest by the legalization"
foreach item [lrange $displacements 0 9] {
  puts $report [format "  %-48s %7.1f um" [lindex $item 1] [lindex $item 0]]
}
puts $report "\nClock leaves of the new registers"
puts $report [join $clock_report "\n"]
puts $report "\nNew registers on the scan chains"
puts $report [join $scan_report "\n"]
puts $report "\nChain lengths"
foreach chain $chains {
  puts $report [format "  chain %d on %-5s %6d flops" [lindex $chain 0] [lindex $chain 1] [llength [lindex $chain 4]]]
}
close $report

puts [format "feco edit: %d cells added (%d registers), %d removed, %d moved, %d pins reconnected" \
  [llength $new_insts] [llength [dict get $plan registers]] [llength $removed] $moved \
  [llength [dict get $plan reconnections]]]
