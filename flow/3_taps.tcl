# =============================================================================
#  3_taps.tcl : well taps in every row
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 2_pdn

lassign $macro_halo halo_x halo_y
tapcell -tapcell_master $tap_master -distance $tap_distance \
  -halo_width_x $halo_x -halo_width_y $halo_y \
  -row_min_width $row_min_width
global_connect

save_stage 3_taps
