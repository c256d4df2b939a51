# =============================================================================
#  measure.tcl : frozen database under the kit update's wire capacitance
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_routed_stage 12_finish
write_eco_reports measure measure "Frozen database, kit-update parasitics"
