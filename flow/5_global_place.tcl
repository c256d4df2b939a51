# =============================================================================
#  5_global_place.tcl : timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_scan_swap
read_constraints
pad_tie_cells

# Timing weights the nets but leaves the netlist alone: repair here would
# size the die to a netlist that later steps rebuild anyway.
global_placement -timing_driven -keep_resize_below_overflow 0 \
  -density $place_density -random_seed $place_seed

save_stage 5_global_place
