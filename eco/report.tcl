# =============================================================================
#  report.tcl : extracted timing and limits of the ECO database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# A fresh session, so that the SDC's limits hold again. The parasitics are
# written as the final stage of the frozen flow names them, for the views.
set results_dir $eco_dir
open_routed_stage $final_name
write_eco_reports report $final_name "ECO database, kit-update parasitics"
