# =============================================================================
# fsync_eco.toml
# Sign-off configuration of the kit-update ECO level
# =============================================================================

include = ["signoff/fsync_eco.limits.toml", "signoff/fsync_common.toml", "signoff/fsync_version1.toml"]

[files]
synth = "build/synth/fsync.v"
def   = "build/eco/final.def"
gds   = "build/eco/final.gds"

# -----------------------------------------------------------------------------
# Frozen database
# -----------------------------------------------------------------------------

# The ECO may size and add cells and reroute, and keeps the outline, the pins
# and their order. The macros are held by scripts/check_macros.py.
[frozen]
start  = "build/phys/final.def"
keep   = ["logic", "pins", "pin_order", "outline"]
reason = "the kit update is an ECO on the signed-off database of the fsync level"

# Cells added or resized, at most 8 % of the frozen database's 94,861
# standard-cell instances (run 70), counted without fill and tap cells, the
# stricter base
[[goal]]
figure = "eco_changed_cells_pct"
value  = "(cells_added + cells_resized) * 100.0 / 94861"
max    = 8.0

# -----------------------------------------------------------------------------
# Corners: the kit update's extraction rules
# -----------------------------------------------------------------------------

# Written into build/ from the installed kit's rules by
# scripts/kit_update_rules.py: capacitance 10 % higher on met1 to met3 and
# 6 % on met4
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rcx  = "build/eco/rules/rules.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rcx  = "build/eco/rules/rules.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rcx  = "build/eco/rules/rules.min.calibre"
