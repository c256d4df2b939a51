# =============================================================================
#  report.tcl : extracted timing and limits of the ECO database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# A fresh session, so that the SDC's limits hold again
set results_dir $eco_dir
open_routed_stage final_eco
write_eco_reports report "ECO database, kit-update parasitics"
