# =============================================================================
# fsync.toml
# Sign-off configuration of the fsync level
# =============================================================================

include = ["signoff/fsync.limits.toml", "signoff/fsync_common.toml", "signoff/fsync_version1.toml"]

# The layout's stage, without its suffix: the routed design by default, and
# the placed one in CI (-D layout=build/phys/7_detail_place)
[vars]
layout = "build/phys/final"

[files]
synth = "build/synth/fsync.v"
def   = "$layout.def"
gds   = "$layout.gds"
