# =============================================================================
#  congestion.tcl : trial global route of the placed design
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 7_detail_place
read_constraints

# Trial only: the routes are not saved. The stock capacity derating of the
# platform keeps room for the detailed router.
set_global_routing_layer_adjustment $signal_layers $route_layer_adjustment
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $results_dir congestion.rpt]
report_wire_length -global_route -summary
