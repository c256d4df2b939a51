# =============================================================================
# synth.tcl
# gatesyn script for fsync on sky130hd
# =============================================================================
#
# gatesyn tools/synth.tcl OUTPUT_FOLDER SRAM_LIBERTY SRAM_LEF RTL_FILE...
# DONT_USE_CELLS in the environment lists the barred cells (Makefile).

lassign $argv folder sram_liberty sram_lef
set sources [lrange $argv 3 end]
set cells [file join $env(PDK_ROOT) sky130A libs.ref sky130_fd_sc_hd]

set_thread_count 4

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The slow corner comes first and sets the units; the SRAM view comes last
read_liberty [file join $cells lib sky130_fd_sc_hd__ss_100C_1v60.lib]
read_liberty $sram_liberty

# Without the technology LEF the wire estimate falls back to the Liberty's
# wire load model, which overstates a block of this size.
read_lef -tech [file join $cells techlef sky130_fd_sc_hd__nom.tlef]
read_lef [file join $cells lef sky130_fd_sc_hd.lef]
read_lef $sram_lef

set_dont_use $env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Design rules
# -----------------------------------------------------------------------------

# Sign-off pairs registers by name with the RTL, so every register keeps its
# name and stored polarity, constant and equal ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules stay as groups of cells for the size report, with logic optimized
# across their borders; the netlist is written flat.
set_keep_hierarchy -all -across

# The reset synchronizers keep their borders, so that each scan bypass stays
# one multiplexer that case analysis on scan_mode cuts. Merged into the logic
# behind it, the bypass took a consensus term that left hresetn on a timed
# path to ahb_hreadyout in the functional mode.
set_keep_hierarchy fsync_reset_sync

read_rtl -top fsync {*}$sources

# -----------------------------------------------------------------------------
# Constraints and build
# -----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/fsync_func.sdc

# The inner stages guide eqcheck (tools/equiv.sh) and leave the netlist as it
# is. Old stages go first, so that none of another run stays behind.
set stages [file join $folder stages]
file delete -force $stages
synthesize -stages $stages

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

file mkdir $folder
report_results                   > [file join $folder results.rpt]
report_cell_usage                > [file join $folder cells.rpt]
report_estimate -path_count 4    > [file join $folder estimate.rpt]
report_checks -path_count 20     > [file join $folder checks.rpt]
write_register_record -flat        [file join $folder registers.tsv]
write_netlist -flat -paths         [file join $folder fsync.v]
