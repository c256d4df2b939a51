# =============================================================================
#  7_detail_place.tcl : electrical repair, legal placement, placed timing
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 6_scan_stitch
read_constraints
pad_tie_cells

# Port buffers and electrical repair on the stitched netlist. The
# functional constraints hold scan_en and scan_mode by case analysis, and
# both commands pass over nets so held: the scan enable tree and the scan
# outputs are repaired with the case analysis taken off.
unset_case_analysis [get_ports {scan_en scan_mode}]
buffer_ports
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en scan_mode}]

detailed_placement
optimize_mirroring
check_placement -verbose

# Placed timing, ideal clocks
estimate_parasitics -placement
set report [file join $results_dir 7_detail_place_timing.rpt]
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 \
  -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end >> $report
report_design_area >> $report

save_stage 7_detail_place

# Netlist for the scan shift simulation
write_verilog [file join $results_dir 7_detail_place.v]
