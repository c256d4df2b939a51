# =============================================================================
# Makefile
# Build, layout and checks of the fsync level
# =============================================================================

SHELL := /bin/bash

include tools/tools.mk

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

TOP          := fsync
DESIGN_JSON  := design.json
SIGNOFF_TOML := signoff/fsync.toml

design_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))$(1)))')
RTL_FILES := $(call design_list,["files"])
SDC_FILES := $(wildcard constraints/*.sdc)

# -----------------------------------------------------------------------------
# Cells barred from synthesis and layout
# -----------------------------------------------------------------------------

# The kit update bans the delay gates, the x1 clock buffers and clock
# inverters, and a2bb2o and o2bb2a at every drive. clkinvlp_2 counts as x1:
# its output resistance (5.4 kohm rise, 7.2 fall) and maximum load (0.15 pF)
# are weaker than those of clkinv_1 (3.8, 5.8 and 0.19). The clock delay
# buffers clkdlybuf4s* are barred too: they are a delay family, and their _1
# drives are x1 clock buffers. The patterns also bar the inverting a2bb2oi
# and o2bb2ai, which costs nothing and keeps the netlist clean under either
# reading of the ban.
BANNED_CELLS := \
  sky130_fd_sc_hd__dlygate* \
  sky130_fd_sc_hd__dlymetal* \
  sky130_fd_sc_hd__clkdlybuf4s* \
  sky130_fd_sc_hd__clkbuf_1 \
  sky130_fd_sc_hd__clkinv_1 \
  sky130_fd_sc_hd__clkinvlp_2 \
  sky130_fd_sc_hd__a2bb2o* \
  sky130_fd_sc_hd__o2bb2a*

# Probe cells carry metal on every layer; lpflow cells serve power domains
KIT_EXCLUDED_CELLS := \
  sky130_fd_sc_hd__probe_p_* \
  sky130_fd_sc_hd__probec_p_* \
  sky130_fd_sc_hd__lpflow_*

export DONT_USE_CELLS := $(BANNED_CELLS) $(KIT_EXCLUDED_CELLS)

# -----------------------------------------------------------------------------
# Folders
# -----------------------------------------------------------------------------

SYNTH_DIR    := build/synth
PHYSICAL_DIR := build/phys
VIEWS_DIR    := $(PHYSICAL_DIR)/views
CI_DIR       := build/ci

SRAM         := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LIBERTY := $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
SRAM_LEF     := $(VIEWS_DIR)/$(SRAM).lef
NETLIST      := $(SYNTH_DIR)/$(TOP).v

export LAYOUT_NETLIST := $(abspath $(NETLIST))
export LAYOUT_DIR     := $(abspath $(PHYSICAL_DIR))
export LAYOUT_VIEWS   := $(abspath $(VIEWS_DIR))
export LAYOUT_SDC     := $(abspath constraints/fsync_func.sdc)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

.PHONY: feco-src feco-synth feco-bench feco-xcheck feco-check-resets feco-signoff-quick feco-plan feco-plan-check feco-edit feco
.PHONY: feco-equiv-edit feco-check-edit feco-equiv feco-check-routed feco-check feco-scan-sim feco-handoff clock-summary
.PHONY: help model views synth floorplan place route gds picture early layout-check bench signoff-quick check-floorplan xcheck scan-sim equiv handoff check-routed signoff-routed signoff ci clean eco check-eco check-eco-faults signoff-eco eco-handoff

help:
	@echo "make model            reference model self-check and the vectors against a fresh run"
	@echo "make views            run-time SRAM Liberty and LEF in $(VIEWS_DIR)"
	@echo "make synth            synthesis of $(TOP) into $(NETLIST)"
	@echo "make floorplan        floorplan, power grid, taps and scan flops"
	@echo "make place            global placement, scan chains, detailed placement"
	@echo "make route            clock trees, global and detailed routing, filler cells"
	@echo "make gds              GDS of the routed design"
	@echo "make handoff          LEF abstract, timing models, netlist, SPEF, SDC and GDS in $(HANDOFF_DIR)"
	@echo "make picture          PNG of the placed design"
	@echo "make early            sign-off constraint check on the placed DEF"
	@echo "make layout-check     sign-off macro and supply checks on the placed DEF"
	@echo "make check-floorplan  floorplan and scan targets on the placed design"
	@echo "make check-routed     floorplan, layer and scan checks on the routed design"
	@echo "make bench            every bench run in the simulator"
	@echo "make xcheck           four-state reset check of the RTL outputs"
	@echo "make scan-sim         scan shift simulation of the placed netlist"
	@echo "make equiv            equivalence of the routed netlist with the RTL"
	@echo "make signoff-quick    sign-off lock, design, bench and coverage (MUTANTS=1 adds mutants)"
	@echo "make signoff-routed   sign-off layout and timing checks on the routed design"
	@echo "make signoff          every level: GDS, hand-off views, own checks and the sign-off runs"
	@echo "                      (SIGNOFF_LEVELS=fsync_eco: release 1.0's two levels alone)"
	@echo "make eco              kit-update ECO on the routed design: rules, measure, repair, GDS"
	@echo "make check-eco        no banned cell and no moved macro in the ECO database"
	@echo "make check-eco-faults each ECO check fails on a bad input"
	@echo "make eco-handoff      hand-off views of the ECO database in $(ECO_DIR)/handoff"
	@echo "make signoff-eco      the whole sign-off run of the ECO level"
	@echo "make feco-src         version 2's RTL and bench: the patches of eco/ on a copy"
	@echo "make feco-bench       every bench run on version 2 (feco-xcheck: its reset check)"
	@echo "make feco-check-resets reset-domain crossings of version 2 against their reasons"
	@echo "make feco-synth       synthesis of version 2"
	@echo "make feco-plan        version 2's changed cones planned on the kit-updated netlist"
	@echo "make feco             functional ECO: edit, routing and repair, report, GDS"
	@echo "make feco-equiv       equivalence of the ECO netlist with version 2's RTL"
	@echo "make eco-signoff-routed  sign-off layout and timing checks on the ECO database"
	@echo "make feco-signoff-routed sign-off layout and timing checks on the functional ECO database"
	@echo "make feco-handoff     hand-off views of the functional ECO database"
	@echo "make clock-summary    insertion delay of each clock at its sinks, three levels, three corners"
	@echo "make ci               the CI sequence, timed step by step"

# -----------------------------------------------------------------------------
# SRAM views
# -----------------------------------------------------------------------------

views: $(SRAM_LIBERTY) $(SRAM_LEF)

$(SRAM_LIBERTY) $(SRAM_LEF) &: scripts/sram_views.py
	python3 scripts/sram_views.py --out $(VIEWS_DIR)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC_FILES) tools/synth.tcl $(SRAM_LIBERTY) $(SRAM_LEF) $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) $(SYNTH_DIR) $(SRAM_LIBERTY) $(SRAM_LEF) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(SYNTH_DIR)/synth.log || true
	@echo "Cells by instance, from $(NETLIST):"
	@awk '/^  sky130_/ { name = $$2; sub(/^\\/, "", name); split(name, part, "."); \
	  unit = (name ~ /\./) ? part[1] : "(top)"; count[unit]++; total++ } \
	  END { for (unit in count) printf "  %-24s %7d\n", unit, count[unit]; printf "  %-24s %7d\n", "total", total }' $@ | sort

# -----------------------------------------------------------------------------
# Layout stages (flow/), each in its own session
# -----------------------------------------------------------------------------

FLOORPLAN_STAGES := 1_floorplan 2_pdn 3_taps 4_scan_swap
PLACE_STAGES     := 5_global_place 6_scan_stitch 7_detail_place
STAGES           := $(FLOORPLAN_STAGES) $(PLACE_STAGES)
FLOW_COMMON      := flow/common.tcl flow/settings.tcl flow/pin_order.cfg $(LAYOUT_SDC) $(LAYOUT_HOOKS)

# The stage before $(1) in the list $(2)
previous = $(if $(filter $(1),$(word 2,$(2))),$(firstword $(2)),$(call previous,$(1),$(wordlist 2,999,$(2))))

define stage_rule
$(PHYSICAL_DIR)/$(1).odb $(PHYSICAL_DIR)/$(1).def &: flow/$(1).tcl $(2) $(FLOW_COMMON)
	mkdir -p $(PHYSICAL_DIR)
	$$(LAYOUT_RUN) -log $(PHYSICAL_DIR)/$(1).log flow/$(1).tcl > /dev/null \
	  || { tail -30 $(PHYSICAL_DIR)/$(1).log; exit 1; }
endef

$(eval $(call stage_rule,$(firstword $(STAGES)),$(NETLIST) $(SRAM_LIBERTY) $(SRAM_LEF)))
$(foreach stage,$(wordlist 2,999,$(STAGES)), \
  $(eval $(call stage_rule,$(stage),$(PHYSICAL_DIR)/$(call previous,$(stage),$(STAGES)).odb)))

floorplan: $(PHYSICAL_DIR)/$(lastword $(FLOORPLAN_STAGES)).odb

place: $(PHYSICAL_DIR)/$(lastword $(PLACE_STAGES)).odb

PLACED_DEF := $(PHYSICAL_DIR)/$(lastword $(PLACE_STAGES)).def

# Clock trees, routing and the final views, from the placed database
ROUTE_STAGES := 8_cts 9_global_route 10_detail_route 11_eco 12_finish
ROUTE_CHAIN  := $(lastword $(PLACE_STAGES)) $(ROUTE_STAGES)

$(foreach stage,$(ROUTE_STAGES), \
  $(eval $(call stage_rule,$(stage),$(PHYSICAL_DIR)/$(call previous,$(stage),$(ROUTE_CHAIN)).odb flow/corners.tcl)))

route: $(PHYSICAL_DIR)/$(lastword $(ROUTE_STAGES)).odb

# KLayout streams the routed DEF and merges the cell layouts
FINAL_GDS := $(PHYSICAL_DIR)/final.gds

$(FINAL_GDS): $(PHYSICAL_DIR)/$(lastword $(ROUTE_STAGES)).odb scripts/merge_gds.py
	python3 scripts/merge_gds.py > $(PHYSICAL_DIR)/merge_gds.log 2>&1 \
	  || { tail -20 $(PHYSICAL_DIR)/merge_gds.log; exit 1; }
	tail -1 $(PHYSICAL_DIR)/merge_gds.log

gds: $(FINAL_GDS)

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

# LEF abstract, netlist and SDC in one session, each corner's timing model
# and SPEF in a session of its own (flow/13_views.tcl)
HANDOFF_DIR     := $(PHYSICAL_DIR)/handoff
HANDOFF_CORNERS := slow fast
FINISHED        := $(PHYSICAL_DIR)/$(lastword $(ROUTE_STAGES)).odb
VIEWS_COMMON    := flow/13_views.tcl flow/corners.tcl $(FLOW_COMMON) $(SDC_FILES)

handoff_run = HANDOFF_VIEW=$(1) $(LAYOUT_RUN) -log $(PHYSICAL_DIR)/13_views_$(1).log flow/13_views.tcl > /dev/null \
  || { tail -30 $(PHYSICAL_DIR)/13_views_$(1).log; exit 1; }

$(HANDOFF_DIR)/$(TOP).lef: $(FINISHED) $(VIEWS_COMMON)
	$(call handoff_run,abstract)

$(HANDOFF_DIR)/$(TOP).%.lib: $(FINISHED) $(VIEWS_COMMON)
	$(call handoff_run,$*)

$(HANDOFF_DIR)/$(TOP).gds: $(FINAL_GDS)
	mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff: $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/$(TOP).%.lib) $(HANDOFF_DIR)/$(TOP).gds
	@ls -l $(HANDOFF_DIR)

# -----------------------------------------------------------------------------
# Kit-update ECO on the frozen database (level fsync_eco)
# -----------------------------------------------------------------------------

# The frozen database is the routed design above; the ECO reads it and writes
# its own database, views and reports to ECO_DIR
ECO_DIR    := build/eco
ECO_FINAL  := $(ECO_DIR)/final
ECO_RULES  := $(ECO_DIR)/rules/rules.max.calibre
ECO_TOML   := signoff/fsync_eco.toml
ECO_COMMON := eco/common.tcl flow/corners.tcl $(FLOW_COMMON) $(ECO_HOOKS) $(ECO_RULES)
KIT_RULES  := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre
eco_run = ECO_DIR=$(abspath $(ECO_DIR)) $(LAYOUT_RUN) -log $(ECO_DIR)/$(1).log eco/$(1).tcl > /dev/null \
  || { tail -30 $(ECO_DIR)/$(1).log; exit 1; }

# Extraction rules with the kit update's capacitance, from the installed kit
$(ECO_RULES): scripts/kit_update_rules.py
	python3 scripts/kit_update_rules.py --kit-rules '$(KIT_RULES)' --out $(ECO_DIR)/rules

# The frozen database timed and checked under the kit update, before any change
$(ECO_DIR)/measure.rpt: $(FINISHED) eco/measure.tcl $(ECO_COMMON)
	$(call eco_run,measure)

$(ECO_FINAL).odb $(ECO_FINAL).def $(ECO_FINAL).v &: $(FINISHED) $(ECO_DIR)/measure.rpt eco/repair.tcl $(ECO_COMMON)
	$(call eco_run,repair)

$(ECO_DIR)/report.rpt: $(ECO_FINAL).odb eco/report.tcl $(ECO_COMMON)
	$(call eco_run,report)

$(ECO_FINAL).gds: $(ECO_FINAL).def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(ECO_FINAL).def --out $@ > $(ECO_DIR)/merge_gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/merge_gds.log; exit 1; }
	tail -1 $(ECO_DIR)/merge_gds.log

eco: $(ECO_FINAL).gds $(ECO_DIR)/report.rpt
	@cat $(ECO_DIR)/measure.rpt $(ECO_DIR)/repair.rpt $(ECO_DIR)/report.rpt

# No banned cell in the ECO netlist, and every macro where the frozen layout
# has it
BANNED_ARGS := $(foreach cell,$(BANNED_CELLS),'$(cell)')

check-eco: $(ECO_FINAL).gds
	python3 scripts/check_banned.py $(ECO_FINAL).v $(BANNED_ARGS)
	python3 scripts/check_macros.py $(PHYSICAL_DIR)/final.def $(ECO_FINAL).def --master $(SRAM)

# Each of the two checks must fail on a bad input: a netlist with banned
# cells, and the frozen layout with one macro mirrored
check-eco-faults: $(FINISHED)
	@if python3 scripts/check_banned.py tests/cases/netlists/banned_cell.v $(BANNED_ARGS); then \
	  echo "check-eco-faults: check_banned.py passed a netlist with banned cells"; exit 1; fi
	sed -E '0,/^( *- [^ ]+ $(SRAM) \+ FIXED \( [0-9-]+ [0-9-]+ \) )N ;/s//\1FN ;/' \
	  $(PHYSICAL_DIR)/final.def > $(ECO_DIR)/mirrored_macro.def
	@if python3 scripts/check_macros.py $(PHYSICAL_DIR)/final.def $(ECO_DIR)/mirrored_macro.def --master $(SRAM); then \
	  echo "check-eco-faults: check_macros.py passed a mirrored macro"; exit 1; fi
	@echo "check-eco-faults: both checks failed on their bad inputs"

# Hand-off views of the ECO database, written by the frozen flow's view
# script from build/eco, where the ECO stages name their results alike
ECO_HANDOFF := $(ECO_DIR)/handoff

eco_handoff_run = LAYOUT_DIR=$(abspath $(ECO_DIR)) HANDOFF_VIEW=$(1) $(LAYOUT_RUN) \
  -log $(ECO_DIR)/13_views_$(1).log flow/13_views.tcl > /dev/null \
  || { tail -30 $(ECO_DIR)/13_views_$(1).log; exit 1; }

$(ECO_HANDOFF)/$(TOP).lef: $(ECO_DIR)/report.rpt $(VIEWS_COMMON)
	$(call eco_handoff_run,abstract)

$(ECO_HANDOFF)/$(TOP).%.lib: $(ECO_DIR)/report.rpt $(VIEWS_COMMON)
	$(call eco_handoff_run,$*)

$(ECO_HANDOFF)/$(TOP).gds: $(ECO_FINAL).gds
	mkdir -p $(ECO_HANDOFF)
	cp $< $@

eco-handoff: $(ECO_HANDOFF)/$(TOP).lef $(HANDOFF_CORNERS:%=$(ECO_HANDOFF)/$(TOP).%.lib) $(ECO_HANDOFF)/$(TOP).gds
	@ls -l $(ECO_HANDOFF)

signoff-eco: eco check-eco
	$(call level_signoff,fsync_eco)

# -----------------------------------------------------------------------------
# Version 2: functional ECO on the kit-updated database (level fsync_feco)
# -----------------------------------------------------------------------------

# Version 2's RTL and bench are version 1's with the patches of eco/ applied
# to a copy, so that version 1 stays buildable as released
FECO_DIR       := build/feco
FECO_SRC       := $(FECO_DIR)/src
FECO_PATCHES   := eco/version2_rtl.patch eco/version2_bench.patch
FECO_JSON      := design_feco.json
FECO_TOML      := signoff/fsync_feco.toml
FECO_RTL       := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FECO_JSON)"))["files"]))')
FECO_SYNTH_DIR := $(FECO_DIR)/synth
FECO_NETLIST   := $(FECO_SYNTH_DIR)/$(TOP).v
FECO_PATCHED   := $(FECO_SRC)/patched.txt
FECO_RULES     := $(FECO_DIR)/rules/rules.max.calibre

$(FECO_PATCHED): $(RTL_FILES) $(wildcard tb/*.sv tb/*.rst tb/models/*.v) $(FECO_PATCHES)
	rm -rf $(FECO_SRC)
	mkdir -p $(FECO_SRC)
	cp -r rtl tb $(FECO_SRC)/
	for patch in $(FECO_PATCHES); do \
	  patch -p1 --batch --forward -d $(FECO_SRC) < $$patch > $(FECO_SRC)/patch.log 2>&1 \
	    || { cat $(FECO_SRC)/patch.log; exit 1; }; \
	done
	sha256sum $(FECO_PATCHES) > $@

feco-src: $(FECO_PATCHED)

$(FECO_NETLIST): $(FECO_PATCHED) $(SDC_FILES) tools/synth.tcl $(SRAM_LIBERTY) $(SRAM_LEF)
	mkdir -p $(FECO_SYNTH_DIR)
	$(SYNTHESIZE) $(FECO_SYNTH_DIR) $(SRAM_LIBERTY) $(SRAM_LEF) $(FECO_RTL) > $(FECO_SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(FECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|FLOW-042' $(FECO_SYNTH_DIR)/synth.log || true

feco-synth: $(FECO_NETLIST)

# The bench and the four-state reset check on version 2
feco-bench: $(FECO_PATCHED)
	$(MAKE) --no-print-directory bench DESIGN_JSON=$(FECO_JSON) BENCH_DIR=$(FECO_DIR)/bench

feco-xcheck: $(FECO_PATCHED)
	XCHECK_BENCH=$(FECO_SRC)/tb/fsync_xcheck_tb.sv tools/xcheck.sh $(CHECKS_DIR)/feco_xcheck $(FECO_RTL)

# Every register that takes data from a register that another reset clears
# at any time, held to its written reason
feco-check-resets: $(FECO_PATCHED)
	python3 scripts/check_resets.py --top $(TOP) --reasons eco/version2_reset_crossings.txt \
	  --work $(FECO_DIR)/resets $(FECO_RTL)

# Mutants of version 2 run in make signoff; in CI they would add about 40
# minutes to a run that aims at 30
FECO_SIGNOFF_QUICK := lock,design,bench,coverage

feco-signoff-quick: $(FECO_PATCHED) $(FECO_RULES)
	signoff run $(FECO_TOML) --only $(FECO_SIGNOFF_QUICK) --out build/signoff/fsync_feco_quick

# Netlist plan: the kit-updated netlist against version 2's synthesis, with
# the changed cones and the nets that they reuse. Its check applies the plan
# to the netlist and compares every endpoint with version 2's.
FECO_PLAN   := $(FECO_DIR)/plan.json
FECO_EDIT   := $(FECO_DIR)/1_edit
FECO_FINAL  := $(FECO_DIR)/final
FECO_ROUTED := $(FECO_DIR)/routed
FECO_PARASITICS  := build/signoff/fsync_feco_parasitics
FECO_SIGNOFF_SPEF := $(FECO_PARASITICS)/parasitics/ss_100C_1v60.spef
FECO_CHAINS := $(PHYSICAL_DIR)/scan_chains.txt
FECO_COMMON := eco/feco_edit.tcl eco/feco_common.tcl eco/feco_stage.tcl $(ECO_COMMON) $(FECO_RULES)

$(FECO_PLAN): $(ECO_FINAL).v $(ECO_FINAL).def $(FECO_NETLIST) scripts/feco_plan.py $(SRAM_LIBERTY)
	mkdir -p $(FECO_DIR)
	python3 scripts/feco_plan.py plan --database $(ECO_FINAL).v --def $(ECO_FINAL).def \
	  --netlist $(FECO_NETLIST) --sram-liberty $(SRAM_LIBERTY) --out $@ > $(FECO_DIR)/plan.log 2>&1 \
	  || { tail -20 $(FECO_DIR)/plan.log; exit 1; }
	grep -E '^feco_plan: [a-z_]+ +[0-9]+$$' $(FECO_DIR)/plan.log

feco-plan: $(FECO_PLAN)

feco-plan-check: $(FECO_PLAN)
	python3 scripts/feco_plan.py check --database $(ECO_FINAL).v --netlist $(FECO_NETLIST) \
	  --sram-liberty $(SRAM_LIBERTY) --plan $(FECO_PLAN) --patched $(FECO_DIR)/plan_patched.v

# Extraction rules of the kit update, as for the kit-update ECO
$(FECO_RULES): scripts/kit_update_rules.py
	python3 scripts/kit_update_rules.py --kit-rules '$(KIT_RULES)' --out $(FECO_DIR)/rules

feco_env = FECO_DIR=$(abspath $(FECO_DIR)) FECO_BASE=$(abspath $(ECO_FINAL).odb) FECO_CHAINS=$(abspath $(FECO_CHAINS))

# The plan edited into the kit-updated database, placed and stitched, alone:
# the equivalence and scan checks of the edit read it
$(FECO_EDIT).odb $(FECO_EDIT).def $(FECO_EDIT).v &: $(FECO_PLAN) $(ECO_FINAL).odb eco/feco_edit.tcl eco/feco_common.tcl $(FLOW_COMMON)
	$(feco_env) $(LAYOUT_RUN) -log $(FECO_DIR)/1_edit.log eco/feco_edit.tcl > /dev/null \
	  || { tail -30 $(FECO_DIR)/1_edit.log; exit 1; }
	sed -n '4,20p' $(FECO_DIR)/1_edit.rpt

feco-edit: $(FECO_EDIT).odb

# The same edit in a session that the router follows, routed and repaired
# under the kit update's rules
$(FECO_ROUTED).odb $(FECO_ROUTED).def $(FECO_ROUTED).v $(FECO_DIR)/scan_chains.txt &: $(FECO_PLAN) $(ECO_FINAL).odb eco/feco_route.tcl $(FECO_COMMON)
	$(feco_env) ECO_DIR=$(abspath $(FECO_DIR)) LAYOUT_DIR=$(abspath $(ECO_DIR)) \
	  $(LAYOUT_RUN) -log $(FECO_DIR)/route.log eco/feco_route.tcl > /dev/null \
	  || { tail -30 $(FECO_DIR)/route.log; exit 1; }
	cat $(FECO_DIR)/route.rpt

# Sign-off's own parasitics of the routed stage, one SPEF a corner, in a
# folder of their own
$(FECO_SIGNOFF_SPEF): $(FECO_ROUTED).def $(FECO_RULES) $(FECO_PATCHED)
	signoff run $(FECO_TOML) --only parasitics -D layout=$(FECO_ROUTED) --out $(FECO_PARASITICS)

# The last repair round reads them: the database of level fsync_feco
$(FECO_FINAL).odb $(FECO_FINAL).def $(FECO_FINAL).v &: $(FECO_ROUTED).odb $(FECO_SIGNOFF_SPEF) eco/feco_signoff_round.tcl eco/feco_stage.tcl $(ECO_COMMON)
	ECO_DIR=$(abspath $(FECO_DIR)) FECO_SIGNOFF_PARASITICS=$(abspath $(FECO_PARASITICS))/parasitics \
	  $(LAYOUT_RUN) -log $(FECO_DIR)/round.log eco/feco_signoff_round.tcl > /dev/null \
	  || { tail -30 $(FECO_DIR)/round.log; exit 1; }
	cat $(FECO_DIR)/round.rpt

$(FECO_DIR)/report.rpt: $(FECO_FINAL).odb eco/report.tcl $(ECO_COMMON) $(FECO_RULES)
	ECO_DIR=$(abspath $(FECO_DIR)) $(LAYOUT_RUN) -log $(FECO_DIR)/report.log eco/report.tcl > /dev/null \
	  || { tail -30 $(FECO_DIR)/report.log; exit 1; }

$(FECO_FINAL).gds: $(FECO_FINAL).def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(FECO_FINAL).def --out $@ > $(FECO_DIR)/merge_gds.log 2>&1 \
	  || { tail -20 $(FECO_DIR)/merge_gds.log; exit 1; }
	tail -1 $(FECO_DIR)/merge_gds.log

feco: $(FECO_FINAL).gds $(FECO_DIR)/report.rpt
	@cat $(FECO_DIR)/1_edit.rpt $(FECO_DIR)/route.rpt $(FECO_DIR)/round.rpt $(FECO_DIR)/report.rpt 2> /dev/null | head -160

# Own checks of level fsync_feco: equivalence of the edit and of the routed
# netlist with version 2's RTL, floorplan and scan checks, banned cells and
# macros, and the scan shift simulation of the routed netlist
feco-equiv-edit: $(FECO_EDIT).v $(FECO_PATCHED)
	tools/equiv.sh $(FECO_DIR)/equiv_edit $(FECO_EDIT).v $(FECO_SYNTH_DIR)/stages $(SRAM_LIBERTY) $(FECO_RTL)

feco-check-edit: $(FECO_EDIT).def
	python3 scripts/check_floorplan.py --def $(FECO_EDIT).def --chains $(FECO_DIR)/scan_chains.txt

feco-equiv: $(FECO_FINAL).v $(FECO_PATCHED)
	tools/equiv.sh $(FECO_DIR)/equiv $(FECO_FINAL).v $(FECO_SYNTH_DIR)/stages $(SRAM_LIBERTY) $(FECO_RTL)

feco-check-routed: $(FECO_FINAL).def
	python3 scripts/check_floorplan.py --def $(FECO_FINAL).def --chains $(FECO_DIR)/scan_chains.txt

feco-check: $(FECO_FINAL).gds
	python3 scripts/check_banned.py $(FECO_FINAL).v $(BANNED_ARGS)
	python3 scripts/check_macros.py $(PHYSICAL_DIR)/final.def $(FECO_FINAL).def --master $(SRAM)

# Hand-off views of level fsync_feco, by the frozen flow's view script
FECO_HANDOFF := $(FECO_DIR)/handoff

feco_handoff_run = LAYOUT_DIR=$(abspath $(FECO_DIR)) HANDOFF_VIEW=$(1) $(LAYOUT_RUN) \
  -log $(FECO_DIR)/13_views_$(1).log flow/13_views.tcl > /dev/null \
  || { tail -30 $(FECO_DIR)/13_views_$(1).log; exit 1; }

$(FECO_HANDOFF)/$(TOP).lef: $(FECO_DIR)/report.rpt $(VIEWS_COMMON)
	$(call feco_handoff_run,abstract)

$(FECO_HANDOFF)/$(TOP).%.lib: $(FECO_DIR)/report.rpt $(VIEWS_COMMON)
	$(call feco_handoff_run,$*)

$(FECO_HANDOFF)/$(TOP).gds: $(FECO_FINAL).gds
	mkdir -p $(FECO_HANDOFF)
	cp $< $@

feco-handoff: $(FECO_HANDOFF)/$(TOP).lef $(HANDOFF_CORNERS:%=$(FECO_HANDOFF)/$(TOP).%.lib) $(FECO_HANDOFF)/$(TOP).gds
	@ls -l $(FECO_HANDOFF)

# Clock summary of each level's final layout: insertion delay at the sinks,
# least, most and skew, by clock, at the slow, typical and fast corners, one
# corner a session (flow/clock_summary.tcl), with each level's extraction
# rules; scripts/clock_table.py puts the reports into one table
CLOCKS_DIR    := build/clocks
CLOCK_CORNERS := slow typical fast
CLOCK_LEVELS  := fsync fsync_eco fsync_feco

clock_run = mkdir -p $(CLOCKS_DIR) && LAYOUT_DIR=$(abspath $(2)) RULES_DIR=$(3) CLOCK_CORNER=$(4) \
  CLOCK_REPORT=$(abspath $(CLOCKS_DIR))/$(1).$(4).rpt $(LAYOUT_RUN) -log $(CLOCKS_DIR)/$(1).$(4).log \
  flow/clock_summary.tcl > /dev/null || { tail -20 $(CLOCKS_DIR)/$(1).$(4).log; exit 1; }

$(CLOCKS_DIR)/fsync.%.rpt: $(FINISHED) flow/clock_summary.tcl $(VIEWS_COMMON)
	$(call clock_run,fsync,$(PHYSICAL_DIR),,$*)

$(CLOCKS_DIR)/fsync_eco.%.rpt: $(ECO_DIR)/report.rpt flow/clock_summary.tcl $(VIEWS_COMMON)
	$(call clock_run,fsync_eco,$(ECO_DIR),$(abspath $(ECO_DIR))/rules,$*)

$(CLOCKS_DIR)/fsync_feco.%.rpt: $(FECO_DIR)/report.rpt flow/clock_summary.tcl $(VIEWS_COMMON)
	$(call clock_run,fsync_feco,$(FECO_DIR),$(abspath $(FECO_DIR))/rules,$*)

CLOCK_REPORTS = $(foreach level,$(1),$(CLOCK_CORNERS:%=$(CLOCKS_DIR)/$(level).%.rpt))

clock-summary: $(call CLOCK_REPORTS,$(CLOCK_LEVELS)) scripts/clock_table.py
	python3 scripts/clock_table.py $(call CLOCK_REPORTS,$(CLOCK_LEVELS)) > $(CLOCKS_DIR)/summary.rpt
	@cat $(CLOCKS_DIR)/summary.rpt

feco-scan-sim: $(FECO_FINAL).v
	tools/scan_sim.sh $(CHECKS_DIR)/feco_scan $(FECO_FINAL).v $(FECO_DIR)/scan_chains.txt

# OpenROAD draws the picture, with no display
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(PLACED_DEF)) openroad -no_init -exit flow/picture.tcl

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

early: $(PLACED_DEF)
	signoff run $(SIGNOFF_TOML) --early $(PLACED_DEF)

# Macros inside the die and on the grid, and every supply pin on a connected net
layout-check: $(PLACED_DEF)
	signoff run $(SIGNOFF_TOML) --only macros,grid -D layout=$(basename $(PLACED_DEF))

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF)

# Floorplan, routing-layer and scan checks on the routed design
check-routed: $(FINISHED)
	python3 scripts/check_floorplan.py --def $(PHYSICAL_DIR)/final.def

CHECKS_DIR := build/checks

xcheck:
	tools/xcheck.sh $(CHECKS_DIR)/xcheck $(RTL_FILES)

scan-sim: $(PLACED_DEF)
	tools/scan_sim.sh $(CHECKS_DIR)/scan $(PHYSICAL_DIR)/7_detail_place.v $(PHYSICAL_DIR)/scan_chains.txt

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The routed netlist, the last of the flow, against the RTL
EQUIV_DIR     := build/equiv
ROUTED_NETLIST := $(PHYSICAL_DIR)/final.v

equiv: $(PHYSICAL_DIR)/$(lastword $(ROUTE_STAGES)).odb $(NETLIST)
	tools/equiv.sh $(EQUIV_DIR) $(ROUTED_NETLIST) $(SYNTH_DIR)/stages $(SRAM_LIBERTY) $(RTL_FILES)

MUTANTS ?= 1
comma := ,
SIGNOFF_QUICK := lock,design,bench,coverage$(if $(filter 1,$(MUTANTS)),$(comma)mutants)

# Reference model self-check, and the committed vectors against a fresh run
model:
	python3 model/fsync_model.py check
	rm -rf build/cases
	python3 model/gen_cases.py --output build/cases > /dev/null
	diff -r -x netlists tests/cases build/cases > /dev/null \
	  || { echo "tests/cases differ from model/gen_cases.py's output"; exit 1; }

signoff-quick:
	signoff run $(SIGNOFF_TOML) --only $(SIGNOFF_QUICK)

# The routed design's layout and timing checks, at each level. A miss that
# signoff/pending lists leaves the run open (exit 0); any other fails it.
SIGNOFF_ROUTED := routing,antenna,placement,macros,grid,parasitics,slack,clocks,electrical

signoff-routed: $(FINAL_GDS)
	signoff run $(SIGNOFF_TOML) --only $(SIGNOFF_ROUTED) --out build/signoff-routed

.PHONY: eco-signoff-routed feco-signoff-routed

# These checks read no GDS: the DEF, the extraction rules, the SRAM's LEF and
# model, and the RTL that the design file names, which for version 2 is the
# patched copy
eco-signoff-routed: $(ECO_FINAL).def $(ECO_RULES) $(SRAM_LEF)
	signoff run $(ECO_TOML) --only $(SIGNOFF_ROUTED) --out build/signoff/fsync_eco_routed

feco-signoff-routed: $(FECO_FINAL).def $(FECO_RULES) $(FECO_PATCHED) $(SRAM_LEF)
	signoff run $(FECO_TOML) --only $(SIGNOFF_ROUTED) --out build/signoff/fsync_feco_routed

# The whole sign-off on the routed design, and the project's own checks
#
# A whole run of the sign-off command does not fit this machine (48 GiB, no
# swap) at any job count (signoff/pending, row signoff-memory). Its rtl check
# alone takes the command's own process to 40 GiB, as it loads each reading
# of the flat RTL as a netlist, and the other checks leave another 16 GiB in
# it. Whole runs at -j 4 and -j 2 were stopped by the out-of-memory killer
# (runs/r13_memory.rst). Each level's checks therefore run in three parts,
# one after the other, each in a session of its own: the rtl check alone,
# the mutants alone, and every other check. SIGNOFF_WHOLE=1 gives whole runs
# instead, on a machine with more memory.
SIGNOFF_WHOLE ?= 0
SIGNOFF_PARTS := rtl mutants rest

SIGNOFF_ONLY_rtl     := rtl
SIGNOFF_ONLY_mutants := mutants
SIGNOFF_ONLY_rest    := lock,design,bench,coverage,gatesim,size,equiv,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,goals,faults,record

# Jobs of each part, from the peaks of runs/r13_memory.rst. The rtl part
# peaks at 40.4 GiB in the command's own process, which the job count does
# not change; at -j 2 its two readings of the RTL run side by side (24 GiB
# together, early in the run). Each mutant proof takes up to 13.6 GiB, so
# the mutants part runs two (27.6 GiB). The rest peaks at 19.9 GiB at -j 4.
# The whole run, with SIGNOFF_WHOLE=1, took 46.5 GiB at -j 4 before it was
# stopped.
SIGNOFF_JOBS         ?= 4
SIGNOFF_JOBS_rtl     := 2
SIGNOFF_JOBS_mutants := 2
SIGNOFF_JOBS_rest    := 4

# Each run is a session of its own (scripts/run_session.py), which samples
# the memory of every process of the run into build/memory and ends
# whatever the run leaves behind, so that no tool of a failed or killed run
# goes on beside the next step.
MEMORY_DIR := build/memory

session_run = mkdir -p $(MEMORY_DIR) && python3 scripts/run_session.py --samples $(MEMORY_DIR)/$(1).jsonl \
  --summary $(MEMORY_DIR)/$(1).txt --label-root build/signoff/$(1) -- signoff run $(2) --out build/signoff/$(1)

whole_run = $(call session_run,$(1),signoff/$(1).toml -j $(SIGNOFF_JOBS) --record)

part_run = $(call session_run,$(1)_$(2),signoff/$(1).toml --only $(SIGNOFF_ONLY_$(2)) -j $(SIGNOFF_JOBS_$(2)) \
  $(if $(filter rest,$(2)),--record))

# A level's sign-off: the whole run, or its parts; fails when any fails
level_signoff = $(if $(filter 1,$(SIGNOFF_WHOLE)),$(call whole_run,$(1)),status=0; \
  $(foreach part,$(SIGNOFF_PARTS),{ $(call part_run,$(1),$(part)); } || status=1;) \
  [ $$status -eq 0 ])

# Each own check runs and reports; a failed one fails the target after the
# sign-off runs, which run whatever they gave
# Three levels: the frozen design, the kit-update ECO on it, and version 2
# as a functional ECO on that
# SIGNOFF_LEVELS chooses the levels after fsync, which the others build on:
# SIGNOFF_LEVELS=fsync_eco gives release 1.0's two levels alone.
SIGNOFF_LEVELS ?= fsync_eco fsync_feco
ifneq ($(filter-out fsync_eco fsync_feco,$(SIGNOFF_LEVELS)),)
$(error SIGNOFF_LEVELS names an unknown level: $(filter-out fsync_eco fsync_feco,$(SIGNOFF_LEVELS)))
endif
ifneq ($(filter fsync_feco,$(SIGNOFF_LEVELS)),)
ifeq ($(filter fsync_eco,$(SIGNOFF_LEVELS)),)
$(error SIGNOFF_LEVELS: fsync_feco is built on fsync_eco, so it needs fsync_eco too)
endif
endif

signoff: $(FINAL_GDS) handoff
	@failed=""; \
	for check in check-routed scan-sim equiv xcheck; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	( $(call level_signoff,fsync) ) || failed="$$failed signoff"; \
	$(if $(filter fsync_eco,$(SIGNOFF_LEVELS)),for check in eco check-eco check-eco-faults eco-handoff; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	( $(call level_signoff,fsync_eco) ) || failed="$$failed signoff-eco";) \
	$(if $(filter fsync_feco,$(SIGNOFF_LEVELS)),for check in feco-src feco-bench feco-xcheck feco-check-resets feco feco-plan-check \
	    feco-equiv feco-check-routed feco-check feco-scan-sim feco-handoff; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	( $(call level_signoff,fsync_feco) ) || failed="$$failed signoff-feco";) \
	$(MAKE) --no-print-directory clock-summary CLOCK_LEVELS="fsync $(SIGNOFF_LEVELS)" || failed="$$failed clock-summary"; \
	echo "make signoff: $$((SECONDS / 60)) minutes after the GDS and hand-off views, memory in $(MEMORY_DIR):"; \
	grep -h -A1 'run_session: signoff' $(MEMORY_DIR)/*.txt 2> /dev/null | grep -v '^--'; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------

BENCH_TOP   := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["bench"]["top"])')
BENCH_FILES := $(call design_list,["bench"]["files"])
SRAM_MODEL  := tb/models/$(SRAM).v
PERIOD_NS   := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')
BENCH_DIR   := build/bench

# Runs go side by side, BENCH_JOBS at a time. Each passes when it exits 0 and
# its last line is BENCH PASS.
BENCH_JOBS ?= 4

bench:
	@mkdir -p $(BENCH_DIR)
	@python3 -c 'import json; [print(run) for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]]' \
	  > $(BENCH_DIR)/runs.txt
	@count=0; \
	while read -r words; do \
	  count=$$((count + 1)); \
	  while [ $$(jobs -r | wc -l) -ge $(BENCH_JOBS) ]; do sleep 0.2; done; \
	  { $(SIMULATE) $(SRAM_MODEL) $(RTL_FILES) $(BENCH_FILES) --top $(BENCH_TOP) $$words +period_ns=$(PERIOD_NS) \
	      > $(BENCH_DIR)/run$$count.log 2> $(BENCH_DIR)/run$$count.err; \
	    echo $$? > $(BENCH_DIR)/run$$count.status; } & \
	done < $(BENCH_DIR)/runs.txt; \
	wait; \
	failed=0; count=0; \
	while read -r words; do \
	  count=$$((count + 1)); log=$(BENCH_DIR)/run$$count.log; status=$$(cat $(BENCH_DIR)/run$$count.status); \
	  if [ "$$status" = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "pass  $$words"; \
	  else \
	    echo "FAIL  $$words  (exit $$status, $$log)"; failed=$$((failed + 1)); \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: $$count runs, $$failed failed"; [ $$count -gt 0 ] && [ $$failed -eq 0 ]

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

# Each step runs to its end. A step whose prerequisite step failed is counted
# as failed without being run, so that a broken netlist costs no layout time.
#
# A failed step is open only when it ran to its end and named each failed
# item (lines 'SCRIPT: failed ITEM' ahead of 'SCRIPT: FAIL, N of M items
# failed', as scripts/check_floorplan.py prints them), and signoff/pending
# lists every one of them under the key STEP-ITEM (check-routed-density).
# Any other failed step fails CI, a crash or a step without that report
# among them. A row STEP-ITEM whose item did not fail fails CI too.
CI_STEPS := model signoff-quick bench xcheck synth floorplan place early layout-check check-floorplan scan-sim \
            route gds check-routed equiv signoff-routed eco check-eco check-eco-faults eco-signoff-routed \
            feco-bench feco-xcheck feco-check-resets feco-signoff-quick feco-synth feco-plan-check feco feco-equiv feco-check-routed \
            feco-check feco-scan-sim feco-signoff-routed
CI_NEEDS := floorplan:synth place:floorplan early:place layout-check:place check-floorplan:place scan-sim:place \
            route:place gds:route check-routed:route equiv:route signoff-routed:gds eco:route check-eco:eco \
            check-eco-faults:route eco-signoff-routed:eco feco-plan-check:eco feco:eco feco-equiv:feco \
            feco-check-routed:feco feco-check:feco feco-scan-sim:feco feco-signoff-routed:feco
PENDING  := signoff/pending

CI_ITEM_FAILED := ^[a-z_]+: failed ([a-z]+)$$
CI_ITEMS_DONE  := ^[a-z_]+: FAIL, [0-9]+ of [0-9]+ items failed$$

ci:
	@mkdir -p $(CI_DIR)
	@for tool in $(SYNTHESIS_TOOL) $(LAYOUT_TOOL) $(SIMULATOR) $(EQUIVALENCE_TOOL) signoff; do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	done
	@[ -f $(PENDING) ] || { echo "ci: $(PENDING) is missing"; exit 1; }
	@for step in $(CI_STEPS); do \
	  if awk -v key="$$step" '$$1 == key { found = 1 } END { exit !found }' $(PENDING); then \
	    echo "ci: $(PENDING) lists the step $$step by its name; a row names one failed item, as $$step-ITEM"; exit 1; \
	  fi; \
	done
	@passed=0; failed=0; open=0; broken=" "; summary=""; \
	for step in $(CI_STEPS); do \
	  need=""; \
	  for pair in $(CI_NEEDS); do [ "$${pair%%:*}" = "$$step" ] && need="$${pair#*:}"; done; \
	  log=$(CI_DIR)/$$step.log; \
	  rm -f $$log; \
	  start=$$SECONDS; \
	  if [ -n "$$need" ] && [[ "$$broken" == *" $$need "* ]]; then \
	    result=skipped; \
	  elif $(MAKE) --no-print-directory $$step > $$log 2>&1; then \
	    result=pass; \
	  else \
	    result=fail; tail -n 25 $$log; \
	  fi; \
	  seconds=$$((SECONDS - start)); \
	  items=" "; \
	  if [ $$result = fail ] && grep -Eq '$(CI_ITEMS_DONE)' $$log; then \
	    items=" $$(sed -nE 's/$(CI_ITEM_FAILED)/\1/p' $$log | sort -u | tr '\n' ' ')"; \
	  fi; \
	  rows=" $$(awk -v step="$$step" 'index($$1, step "-") == 1 && substr($$1, length(step) + 2) ~ /^[a-z]+$$/ \
	    { printf "%s ", substr($$1, length(step) + 2) }' $(PENDING))"; \
	  unlisted=""; stale=""; \
	  for item in $$items; do [[ "$$rows" == *" $$item "* ]] || unlisted="$$unlisted $$item"; done; \
	  for item in $$rows; do [[ "$$items" == *" $$item "* ]] || stale="$$stale $$item"; done; \
	  if [ $$result = skipped ]; then \
	    status="FAIL (not run: $$need failed)"; \
	  elif [ $$result = fail ] && [ "$$items" = " " ]; then \
	    status="FAIL"; \
	  elif [ -n "$$stale" ]; then \
	    status="FAIL ($(PENDING) lists items that did not fail:$$stale)"; \
	  elif [ $$result = pass ]; then \
	    status="pass"; \
	  elif [ -n "$$unlisted" ]; then \
	    status="FAIL (items not in $(PENDING):$$unlisted)"; \
	  else \
	    status="open:$${items% }"; \
	  fi; \
	  case "$$status" in \
	    pass) passed=$$((passed + 1));; \
	    open:*) open=$$((open + 1));; \
	    *) failed=$$((failed + 1));; \
	  esac; \
	  [ $$result = pass ] || broken="$$broken$$step "; \
	  line=$$(printf '%-20s %6d s  %s' $$step $$seconds "$$status"); \
	  echo "ci: $$line"; summary="$$summary$$line\n"; \
	done; \
	echo; echo "Steps and times (logs in $(CI_DIR)):"; printf '%b' "$$summary"; \
	[ $$open -eq 0 ] || echo "$$open open, each failed item listed in $(PENDING) as STEP-ITEM"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

clean:
	rm -rf $(SYNTH_DIR) $(PHYSICAL_DIR) $(CI_DIR) $(BENCH_DIR) $(EQUIV_DIR)
