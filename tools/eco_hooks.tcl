# =============================================================================
#  eco_hooks.tcl : laypnr's own commands and options, for eco/
# =============================================================================
#
# As tools/layout_hooks.tcl for flow/, kept apart so that the frozen flow's
# inputs stay unchanged. tools.mk names this file in ECO_HOOKS and
# eco/common.tcl sources it. Settings stay in eco/common.tcl.

# Small edits of a routed design (laypnr: follow_edits). The first call opens
# a session of edits; the second places the changed cells, routes the changed
# nets in detail and extracts them, and global_route -end_incremental closes
# the session. Returns a dict of overflow, edges, violations and slack.
proc hook_begin_edits {} {
  follow_edits
}

proc hook_route_edits {rules_file} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $rules_file]]
  global_route -end_incremental
  return $result
}

# Percent of area that 1 % of the period is worth to the repairs (laypnr:
# set_opt_config -area_per_period, default 1.2)
proc hook_area_price {percent} {
  set_opt_config -area_per_period $percent
}
