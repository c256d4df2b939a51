# =============================================================================
#  2_pdn.tcl : power grid for cells and macros
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

# Supply pins
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Cell grid
define_pdn_grid -name cell_grid -voltage_domains CORE
add_pdn_stripe -grid cell_grid -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid cell_grid -layer met4 -width $strap4_width \
  -pitch $strap4_pitch -offset $strap4_offset -extend_to_boundary
add_pdn_stripe -grid cell_grid -layer met5 -width $strap5_width \
  -pitch $strap5_pitch -offset $strap5_offset -extend_to_boundary
add_pdn_connect -grid cell_grid -layers {met1 met4}
add_pdn_connect -grid cell_grid -layers {met4 met5}

# Macros: met5 straps meet their met4 ring pins
define_pdn_grid -name macro_grid -voltage_domains CORE -macro \
  -cells $sram_master -halo $strap_macro_halo -grid_over_boundary
add_pdn_connect -grid macro_grid -layers {met4 met5}

pdngen

# Supply pins only where straps meet the die edge: pdngen would make whole
# straps pins, and a feed along the full strap hides the drop.
set die [[block] getDieArea]
foreach net_name [list $power_net $ground_net] {
  set net [[block] findNet $net_name]
  set bterm [[block] findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT
  set ends 0
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getName] ni $supply_pin_layers} {
        continue
      }
      set length [dbu $supply_pin_length]
      set boxes {}
      if {[$shape xMin] <= [$die xMin]} {
        lappend boxes [list [$shape xMin] [$shape yMin] [expr {[$shape xMin] + $length}] [$shape yMax]]
      }
      if {[$shape xMax] >= [$die xMax]} {
        lappend boxes [list [expr {[$shape xMax] - $length}] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      if {[$shape yMin] <= [$die yMin]} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [expr {[$shape yMin] + $length}]]
      }
      if {[$shape yMax] >= [$die yMax]} {
        lappend boxes [list [$shape xMin] [expr {[$shape yMax] - $length}] [$shape xMax] [$shape yMax]]
      }
      foreach box $boxes {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer {*}$box
        $pin setPlacementStatus FIRM
        incr ends
      }
    }
  }
  puts "power grid: $net_name has $ends pins at strap ends"
  if {$ends == 0} {
    error "no strap of $net_name reaches the die edge"
  }
}

save_stage 2_pdn
