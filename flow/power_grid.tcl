# =============================================================================
#  power_grid.tcl : static drop of the placed power grid
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 7_detail_place typical_libs
read_constraints
estimate_parasitics -placement

# Uniform activity, and the specification's power for each macro
set_power_activity -global -activity $grid_activity
set_power_activity -input -activity $grid_activity
foreach inst [[block] getInsts] {
  if {[master_of $inst] eq $sram_master} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_power_mw * 1e-3}]
  }
}
set report [file join $results_dir power_grid.rpt]
report_power > $report

# Sources: the net's pins on its top layer, as the sign-off feeds it
foreach net_name [list $power_net $ground_net] {
  set net [[block] findNet $net_name]
  set sources [file join $results_dir power_grid_$net_name.vsrc]
  set file [open $sources w]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $grid_feed_layer} {
          continue
        }
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        set size [microns [expr {min([$box getDX], [$box getDY])}]]
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size \
          [expr {$net_name eq $power_net ? $supply_volts : 0.0}]]
        incr count
      }
    }
  }
  close $file
  puts "power grid: $net_name fed at $count points on $grid_feed_layer"
  analyze_power_grid -net $net_name -vsrc $sources \
    -voltage_file [file join $results_dir power_grid_$net_name.csv]
}
