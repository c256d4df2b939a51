# =============================================================================
# fsync_feco.toml
# Sign-off configuration of the version 2 functional ECO level
# =============================================================================

include = ["signoff/fsync_feco.limits.toml", "signoff/fsync_common.toml"]

# Version 2: the RTL and bench of version 1 with the patches of eco/, applied
# to a copy in build/feco/src by make
design = "design_feco.json"

# The layout's stage, without its suffix: the final stage by default, and
# the routed one for the parasitics that the last repair round reads
# (-D layout=build/feco/routed)
[vars]
layout = "build/feco/final"

[files]
synth = "build/feco/synth/fsync.v"
def   = "$layout.def"
gds   = "$layout.gds"

# -----------------------------------------------------------------------------
# Frozen database
# -----------------------------------------------------------------------------

# The ECO starts from the kit-updated routed database and keeps its ports,
# pins, pin order and outline. The macros are held by scripts/check_macros.py.
[frozen]
start  = "build/eco/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "version 2 is a functional ECO on the routed database of the fsync_eco level, with no new floorplan"

# Cells added, removed or resized, and cells moved, as shares of the 96,860
# standard-cell instances of the kit-updated database (run 75), counted
# without fill and tap cells
[[goal]]
figure = "feco_changed_cells_pct"
value  = "(cells_added + cells_removed + cells_resized) * 100.0 / 96860"
max    = 1.0

[[goal]]
figure = "feco_moved_cells_pct"
value  = "cells_moved * 100.0 / 96860"
max    = 0.5

# -----------------------------------------------------------------------------
# Corners: the kit update's extraction rules
# -----------------------------------------------------------------------------

[[corner]]
name = "ss_100C_1v60"
role = "slow"
rcx  = "build/feco/rules/rules.max.calibre"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rcx  = "build/feco/rules/rules.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rcx  = "build/feco/rules/rules.min.calibre"

# -----------------------------------------------------------------------------
# Crossings of version 2
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "qualified"
from   = ["u_regs.u_unlock_link.cause_held"]
to     = ["u_regs.losses_count*", "u_regs.losses_deferred"]
reason = "the cause of an UNLOCK event is loaded when its request is launched and held until the next launch, and the hclk side reads it only through the register that takes the synchronized arrival"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no writable register has a field in write-data bits 26 to 31, and the slave decodes a transfer from htrans[1] alone, which tells NONSEQ and SEQ from IDLE and BUSY; LOSSES reads bits 13 to 15"
