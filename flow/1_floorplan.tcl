# =============================================================================
#  1_floorplan.tcl : die, rows, macros, halos and pins
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_views
if {![file exists $netlist_file]} {
  error "missing netlist $netlist_file"
}
read_verilog $netlist_file
link_design $top_module

set sram [[ord::get_db] findMaster $sram_master]
set macro_width  [microns [$sram getWidth]]
set macro_height [microns [$sram getHeight]]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width  [microns [$site getWidth]]
set row_height  [microns [$site getHeight]]

# -----------------------------------------------------------------------------
#  Outline
# -----------------------------------------------------------------------------

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + ($column_count - 1) * $column_pitch + $macro_width}]
set core_width_sites [expr {ceil(($core_x1 - $core_x0) / $site_width - 1e-6)}]
set core_x1 [expr {$core_x0 + $core_width_sites * $site_width}]

# Macro rows stack from the south, each top edge raised onto the macro grid
set channel_index 0
set y [expr {$core_y0 + [lindex $channel_heights 0]}]
set row_bottoms {}
foreach {row orient names} $macro_rows {
  set top [expr {$y + $macro_height - $macro_grid_offset}]
  set steps [expr {ceil($top / $macro_grid_pitch - 1e-6)}]
  set top [expr {$steps * $macro_grid_pitch + $macro_grid_offset}]
  set bottom [expr {$top - $macro_height}]
  lappend row_bottoms $bottom
  incr channel_index
  set y [expr {$top + [lindex $channel_heights $channel_index]}]
}

set core_height_rows [expr {ceil(($y - $core_y0) / $row_height - 1e-6)}]
set core_y1 [expr {$core_y0 + $core_height_rows * $row_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_x1 $die_y1] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source [file join $platform_dir make_tracks.tcl]

# -----------------------------------------------------------------------------
#  Macros
# -----------------------------------------------------------------------------

set macro_boxes {}
set row_index 0
foreach {row orient names} $macro_rows {
  set bottom [lindex $row_bottoms $row_index]
  set column 0
  foreach name $names {
    if {$name ne "-"} {
      set inst [find_instance $name]
      if {$inst eq "NULL"} {
        error "macro $name is not in the netlist"
      }
      if {[master_of $inst] ne $sram_master} {
        error "macro $name is a [master_of $inst], not a $sram_master"
      }
      set x [expr {$core_x0 + $column * $column_pitch}]
      $inst setOrient $orient
      $inst setLocation [dbu $x] [dbu $bottom]
      $inst setPlacementStatus FIRM
      lappend macro_boxes [list $row $column $name $orient $x $bottom]
    }
    incr column
  }
  incr row_index
}

set placed_macros 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![$inst isPlaced]} {
      error "macro [$inst getName] has no place in the plan"
    }
    incr placed_macros
  }
}
puts "floorplan: $placed_macros macros placed"

lassign $macro_halo halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $row_min_width

# Channel edges, south to north
set channel_bounds {}
set edges [list $core_y0]
foreach bottom $row_bottoms {
  lappend edges $bottom [expr {$bottom + $macro_height}]
}
lappend edges $core_y1
foreach channel $channel_names {lower upper} $edges {
  dict set channel_bounds $channel [list $lower $upper]
}

# -----------------------------------------------------------------------------
#  Pins
# -----------------------------------------------------------------------------

set channel_centres {}
dict for {channel bounds} $channel_bounds {
  dict set channel_centres $channel [expr {([lindex $bounds 0] + [lindex $bounds 1]) / 2.0}]
}

proc anchor_position {anchor} {
  global channel_centres core_x0 column_pitch macro_width
  if {[dict exists $channel_centres $anchor]} {
    return [dict get $channel_centres $anchor]
  }
  if {[regexp {^columns:(\d+)-(\d+)$} $anchor -> first last]} {
    set west [expr {$core_x0 + $first * $column_pitch}]
    set east [expr {$core_x0 + $last * $column_pitch + $macro_width}]
    return [expr {($west + $east) / 2.0}]
  }
  if {[regexp {^gap:(\d+)$} $anchor -> column]} {
    set west [expr {$core_x0 + $column * $column_pitch + $macro_width}]
    return [expr {$west + ($column_pitch - $macro_width) / 2.0}]
  }
  error "unknown pin anchor $anchor"
}

proc expand_buses {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $name -> bus first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend bits "$bus\[$bit\]"
      }
    } else {
      lappend bits $name
    }
  }
  return $bits
}

# First track and step of a layer across the edge
proc track_pattern {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[block] findTrackGrid $layer]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [microns [lindex $lines 0]] [microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]]
}

set placed_pins {}
set order [open $pin_order_file]
while {[gets $order line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set edge [lindex $line 0]
  set anchor [lindex $line 1]
  set pitch [lindex $line 2]
  set pins [expand_buses [lrange $line 3 end]]
  set layer [dict get $pin_layers $edge]
  set axis [expr {$edge in {south north} ? "x" : "y"}]
  lassign [track_pattern $layer $axis] first_track track_step
  set centre [anchor_position $anchor]
  set count [llength $pins]
  set index 0
  foreach pin $pins {
    if {[[block] findBTerm $pin] eq "NULL"} {
      error "pin order names $pin, which is not a port"
    }
    if {[dict exists $placed_pins $pin]} {
      error "pin $pin is listed twice"
    }
    set along [expr {$centre + ($index - ($count - 1) / 2.0) * $pitch}]
    set along [expr {$first_track + round(($along - $first_track) / $track_step) * $track_step}]
    switch $edge {
      south { set location [list $along 0] }
      north { set location [list $along $die_y1] }
      west  { set location [list 0 $along] }
      east  { set location [list $die_x1 $along] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    dict set placed_pins $pin $edge
    incr index
  }
}
close $order

foreach bterm [[block] getBTerms] {
  if {![dict exists $placed_pins [$bterm getName]]} {
    error "port [$bterm getName] is missing from the pin order"
  }
}

# -----------------------------------------------------------------------------
#  Summary
# -----------------------------------------------------------------------------

set summary [open [file join $results_dir floorplan.rpt] w]
puts $summary [format "die     %.2f x %.2f um" $die_x1 $die_y1]
puts $summary [format "core    %.2f %.2f %.2f %.2f um" $core_x0 $core_y0 $core_x1 $core_y1]
foreach channel $channel_names {lower upper} $edges {
  puts $summary [format "channel %-8s %8.2f to %8.2f, %6.2f um" $channel $lower $upper [expr {$upper - $lower}]]
}
foreach box $macro_boxes {
  lassign $box row column name orient x y
  puts $summary [format "macro   %s%d %-28s %s origin %8.2f %8.2f" $row $column $name $orient $x $y]
}
close $summary
puts [read [open [file join $results_dir floorplan.rpt]]]

save_stage 1_floorplan
