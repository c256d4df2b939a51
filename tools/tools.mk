# =============================================================================
# tools.mk
# Tool names and command lines for the Makefile
# =============================================================================

# Tools
SYNTHESIS_TOOL   := gatesyn
LAYOUT_TOOL      := laypnr
SIMULATOR        := poppy
EQUIVALENCE_TOOL := eqcheck

# Synthesis: tools/synth.tcl OUTPUT_FOLDER SRAM_LIBERTY SRAM_LEF RTL_FILE...
SYNTHESIZE = $(SYNTHESIS_TOOL) tools/synth.tcl

# Layout: one session for each stage script of flow/
LAYOUT_THREADS ?= 4
LAYOUT_RUN      = $(LAYOUT_TOOL) -no_init -no_splash -threads $(LAYOUT_THREADS) -exit

# The stages' calls of the layout tool's own commands and options
export LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)

# The kit-update ECO's calls of the same, apart from the frozen flow's inputs
export ECO_HOOKS := $(abspath tools/eco_hooks.tcl)

# Bench: compiles and runs in one step, four-state; exits 1 on $$error.
# The kit's models give the clock gate cell its function; -v keeps them from
# becoming tops.
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIMULATE     = $(SIMULATOR) sim --threads 1 -nospecify -DFUNCTIONAL -DUNIT_DELAY= \
               -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v
