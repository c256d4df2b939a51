# =============================================================================
#  picture.tcl : small PNG of a layout stage
# =============================================================================

# Needs a display-free Qt platform (QT_QPA_PLATFORM=offscreen)

source [file join [file dirname [info script]] settings.tcl]

set def_file   [setting_from_env PICTURE_DEF [file join $results_dir 7_detail_place.def]]
set png_file   [file normalize [setting_from_env PICTURE_PNG [file rootname $def_file].png]]
set resolution [setting_from_env PICTURE_UM_PER_PIXEL 2.5]

foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def $def_file

# Cells and macros; straps, macro pins and names only on request
set options {}
if {[setting_from_env PICTURE_GRID 0] == 0} {
  foreach control {Nets/Power Nets/Ground Layers/met3 Layers/met4} {
    lappend options -display_option [list $control false]
  }
}
foreach control {Misc/Instances/Names Misc/Instances/Pins} {
  lappend options -display_option [list $control false]
}

set area [setting_from_env PICTURE_AREA ""]
if {$area eq ""} {
  save_image -resolution $resolution {*}$options $png_file
} else {
  save_image -resolution $resolution -area $area {*}$options $png_file
}
puts "picture: $png_file"
