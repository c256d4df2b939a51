# =============================================================================
#  layout_hooks.tcl : laypnr's own commands and options, for flow/
# =============================================================================
#
# The stage scripts of flow/ are written in OpenROAD's commands. Where a stage
# needs a command or an option that laypnr has and OpenROAD has not, it calls
# one of the procedures below; tools.mk names this file in LAYOUT_HOOKS and
# flow/common.tcl sources it. Settings stay in flow/settings.tcl.

# Global placement from the placer's draw (laypnr: -random_seed)
proc hook_global_placement {seed args} {
  global_placement {*}$args -random_seed $seed
}

# Clock trees within a skew bound in ns (laypnr: -max_skew). Without the
# bound laypnr's tree builder spends skew on timing.
proc hook_clock_tree_synthesis {max_skew args} {
  clock_tree_synthesis {*}$args -max_skew $max_skew
}

# Repair of the routed design in rounds (laypnr: repair_routed_timing). Each
# round repairs setup, hold, slew and capacitance on extracted parasitics,
# routes the changed nets in detail, extracts again, and is undone if it
# brought router or antenna violations or lost more than it won. Every
# round extracts with one rules file. laypnr's -more_rounds adds rounds that
# aim at slew and load limits alone (up to 14 for each); its default three
# rounds ended with pins still over their limits (runs/r10_limits.rst).
proc hook_repair_routed {setup_margin hold_margin rules_file} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules_file] -more_rounds
}
