# Grille-SBR implementation

BLOCK ?= sbr_link
THREADS ?= 4
# A level can keep a thread count of its own (sbr_link_THREADS=8), since the flow's results
# repeat exactly only at a fixed count.
override THREADS := $(or $($(BLOCK)_THREADS),$(THREADS))
PYTHON ?= python3
PYTHON_EXE ?= $(PYTHON)
YOSYS ?= yosys
OPENROAD ?= openroad

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := flow
export BUILD_ROOT ?= build
export FLOW_BLOCK := $(BLOCK)
export BUILD_DIR := $(BUILD_ROOT)/$(BLOCK)
export THREADS
export CORNERS ?= SS TT FF
export PLACE_CORNERS ?= SS
export OMP_NUM_THREADS := $(THREADS)

include $(FLOW_DIR)/$(BLOCK)/config.mk

# The last ECO round's database, which the final stage reads: a block with the settings
# file eco2.tcl has a second round (flow/eco.mk).
ECO2_SETTINGS := $(notdir $(wildcard $(FLOW_DIR)/$(BLOCK)/eco2.tcl))
ECO_LAST := $(if $(ECO2_SETTINGS),5_4_eco,5_3_eco)
# A block with the settings file fix.tcl routes again, after its last ECO round, the nets
# at and near the router's remaining markers (5_6_fix), and the final stage reads that.
FIX_SETTINGS := $(notdir $(wildcard $(FLOW_DIR)/$(BLOCK)/fix.tcl))
FINAL_INPUT := $(if $(FIX_SETTINGS),5_6_fix,$(ECO_LAST))

# A block's inputs can be redirected from the command line, e.g. sbr_link_SDC_FUNC=FILE.
export SDC_FUNC := $(or $($(BLOCK)_SDC_FUNC),constraints/$(BLOCK).func.sdc)
export SDC_SHIFT := $(or $($(BLOCK)_SDC_SHIFT),constraints/$(BLOCK).shift.sdc)
export SYNTH_FILES := $(or $($(BLOCK)_SYNTH_FILES),$(shell $(PYTHON) scripts/flow_design.py $(DESIGN_JSON) files))
export SYNTH_INCLUDES := $(or $($(BLOCK)_SYNTH_INCLUDES),$(shell $(PYTHON) scripts/flow_design.py $(DESIGN_JSON) inc))

B := $(BUILD_DIR)
STAMP := $(PYTHON) scripts/flow_stamp.py
RUN_OPENROAD := $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
TIMED := TIMEFORMAT='flow: took %0R s'; time
LIBRARY := $(FLOW_DIR)/lib/platform.tcl $(FLOW_DIR)/lib/common.tcl
BLOCK_FILES := $(FLOW_DIR)/$(BLOCK)/config.mk $(FLOW_DIR)/$(BLOCK)/setup.tcl
LOG = $(B)/logs/$(1).log
PROGRESS := { grep --line-buffered -E '^(flow:|\[ERROR|Error|ERROR)' || true; }

# Corners repaired from the clock tree on
export REPAIR_CORNERS ?= SS TT FF

# Settings that each stage's stamp records
SYNTH_SETTINGS := BLOCK THREADS SYNTH_FILES SYNTH_INCLUDES SYNTH_BLACKBOXES SYNTH_MACROS SYNTH_DELAY_PS SYNTH_LOAD_FF
PLACE_SETTINGS := THREADS CORNERS PLACE_CORNERS FLOW_MACROS FLOW_BLOCKS CORE_UTILIZATION PLACE_DENSITY PLACE_PADDING SDC_FUNC
REPAIR_SETTINGS := THREADS REPAIR_CORNERS FLOW_MACROS FLOW_BLOCKS PLACE_PADDING SDC_FUNC HOLD_MARGIN_PS HOLD_BUFFER_PCT
settings = $(foreach name,$(1),$(name)=$($(name)))

# Hardened blocks that this level places
BLOCK_VIEWS := $(foreach name,$(FLOW_BLOCKS),$(BUILD_ROOT)/$(name)/views/$(name).lef \
  $(foreach corner,$(CORNERS),$(BUILD_ROOT)/$(name)/views/$(name)_$(corner).lib))

.DEFAULT_GOAL := final
.PHONY: FORCE synth floorplan gpl place cts grt route final gds views handoff signoff ci ci-flow ci-check clean-block
FORCE:

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
gpl: $(B)/3_1_gpl.odb
place: $(B)/3_place.odb
cts: $(B)/4_cts.odb
grt: $(B)/5_1_grt.odb
route: $(B)/5_route.odb
final: $(B)/6_final.odb $(B)/6_final.gds
gds: $(B)/6_final.gds
views: $(B)/views/$(BLOCK).lef $(foreach corner,$(CORNERS),$(B)/views/$(BLOCK)_$(corner).lib)

# synthesis
$(B)/stamps/synth.sha: FORCE
	@$(STAMP) $@ $(SYNTH_FILES) $(FLOW_DIR)/lib/synth.tcl $(FLOW_DIR)/lib/platform.tcl \
	  -- $(call settings,$(SYNTH_SETTINGS))

$(B)/1_synth.v: $(B)/stamps/synth.sha
	@mkdir -p $(B)/logs
	@echo "== synth $(BLOCK)"
	$(TIMED) $(YOSYS) -c $(FLOW_DIR)/lib/synth.tcl 2>&1 | tee $(call LOG,1_synth) | $(PROGRESS)
	@grep -A3 "Chip area\|Number of cells" $(B)/reports/synth_stat.txt | head -20

# floorplan
$(B)/stamps/floorplan.sha: $(B)/1_synth.v $(BLOCK_VIEWS) FORCE
	@$(STAMP) $@ $< $(BLOCK_VIEWS) $(LIBRARY) $(FLOW_DIR)/lib/floorplan.tcl $(FLOW_DIR)/lib/scan.tcl \
	  $(BLOCK_FILES) $(FLOW_DIR)/$(BLOCK)/floorplan.tcl $(FLOW_DIR)/$(BLOCK)/pins.tcl \
	  -- $(call settings,$(PLACE_SETTINGS) $(FLOORPLAN_SETTINGS))

$(B)/2_floorplan.odb: $(B)/stamps/floorplan.sha
	@mkdir -p $(B)/logs
	@echo "== floorplan $(BLOCK)"
	$(TIMED) $(RUN_OPENROAD) $(FLOW_DIR)/lib/floorplan.tcl 2>&1 | tee $(call LOG,2_floorplan) | $(PROGRESS)

# global placement, with the scan chains stitched where a script for them exists
STITCH_FILES = $(wildcard $(FLOW_DIR)/$(BLOCK)/stitch.tcl $(FLOW_DIR)/lib/stitch.tcl)
$(B)/stamps/gpl.sha: $(B)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(BLOCK_VIEWS) $(LIBRARY) $(FLOW_DIR)/lib/gpl.tcl $(BLOCK_FILES) \
	  $(FLOW_DIR)/$(BLOCK)/pins.tcl $(STITCH_FILES) -- $(call settings,$(PLACE_SETTINGS))

$(B)/3_1_gpl.odb: $(B)/stamps/gpl.sha
	@mkdir -p $(B)/logs
	@echo "== global placement $(BLOCK)"
	$(TIMED) $(RUN_OPENROAD) $(FLOW_DIR)/lib/gpl.tcl 2>&1 | tee $(call LOG,3_1_gpl) | $(PROGRESS)
	@cat $(B)/reports/3_1_gpl_slack.txt

# detailed placement with repair
$(B)/stamps/place.sha: $(B)/3_1_gpl.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(BLOCK_VIEWS) $(LIBRARY) $(FLOW_DIR)/lib/place.tcl $(BLOCK_FILES) \
	  -- $(call settings,$(PLACE_SETTINGS))

$(B)/3_place.odb: $(B)/stamps/place.sha
	@mkdir -p $(B)/logs
	@echo "== placement $(BLOCK)"
	$(TIMED) $(RUN_OPENROAD) $(FLOW_DIR)/lib/place.tcl 2>&1 | tee $(call LOG,3_place) | $(PROGRESS)
	@cat $(B)/reports/3_place_slack.txt

# clock trees, then setup and hold repair in the functional mode and hold repair in shift
$(B)/stamps/cts.sha: $(B)/3_place.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SDC_SHIFT) $(BLOCK_VIEWS) $(LIBRARY) $(FLOW_DIR)/lib/cts.tcl \
	  $(FLOW_DIR)/lib/clock.tcl $(FLOW_DIR)/lib/shift.tcl $(BLOCK_FILES) $(FLOW_DIR)/$(BLOCK)/clock.tcl \
	  -- $(call settings,$(REPAIR_SETTINGS))

$(B)/4_cts.odb: $(B)/stamps/cts.sha
	@mkdir -p $(B)/logs
	@echo "== clock trees $(BLOCK)"
	$(TIMED) $(RUN_OPENROAD) $(FLOW_DIR)/lib/cts.tcl 2>&1 | tee $(call LOG,4_cts) | $(PROGRESS)
	$(TIMED) $(RUN_OPENROAD) $(FLOW_DIR)/lib/shift.tcl 2>&1 | tee $(call LOG,4_cts_shift) | $(PROGRESS)
	@cat $(B)/reports/4_cts_slack.txt $(B)/reports/4_cts_hold.txt $(B)/reports/4_cts_shift_hold.txt \
	  $(B)/reports/4_cts_clocks.txt

# global routing with repair
$(B)/stamps/grt.sha: $(B)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(BLOCK_VIEWS) $(LIBRARY) $(FLOW_DIR)/lib/grt.tcl $(BLOCK_FILES) \
	  $(FLOW_DIR)/$(BLOCK)/route.tcl -- $(call settings,$(REPAIR_SETTINGS))

$(B)/5_1_grt.odb: $(B)/stamps/grt.sha
	@mkdir -p $(B)/logs
	@echo "== global routing $(BLOCK)"
	$(TIMED) $(RUN_OPENROAD) $(FLOW_DIR)/lib/grt.tcl 2>&1 | tee $(call LOG,5_1_grt) | $(PROGRESS)
	@cat $(B)/reports/5_1_grt_slack.txt $(B)/reports/5_1_grt_hold.txt

# detailed routing and fill
$(B)/stamps/route.sha: $(B)/5_1_grt.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(BLOCK_VIEWS) $(LIBRARY) $(FLOW_DIR)/lib/route.tcl $(BLOCK_FILES) \
	  -- $(call settings,THREADS FLOW_MACROS FLOW_BLOCKS SDC_FUNC)

$(B)/5_route.odb: $(B)/stamps/route.sha
	@mkdir -p $(B)/logs
	@echo "== detailed routing $(BLOCK)"
	$(TIMED) $(RUN_OPENROAD) $(FLOW_DIR)/lib/route.tcl 2>&1 | tee $(call LOG,5_route) | $(PROGRESS)
	@cat $(B)/reports/5_route_drc.txt

# Routing repair after the last ECO round
$(B)/stamps/fix.sha: $(B)/$(ECO_LAST).odb FORCE
	@$(STAMP) $@ $< $(LIBRARY) $(FLOW_DIR)/lib/route_fix.tcl $(FLOW_DIR)/lib/eco_hold.tcl $(BLOCK_FILES) \
	  $(FLOW_DIR)/$(BLOCK)/fix.tcl -- $(call settings,THREADS)

$(B)/5_6_fix.odb: $(B)/stamps/fix.sha
	@mkdir -p $(B)/logs
	@echo "== routing repair $(BLOCK) after $(ECO_LAST)"
	$(TIMED) FIX_INPUT=$(ECO_LAST) $(RUN_OPENROAD) $(FLOW_DIR)/lib/route_fix.tcl 2>&1 | tee $(call LOG,5_6_fix) \
	  | $(PROGRESS)
	@grep -E "^(markers|nets|router)" $(B)/reports/5_6_fix.txt

# Final database, netlist and parasitics. The database and DEF are written before
# extraction, which drops the router's patches.
$(B)/stamps/final.sha: $(B)/$(FINAL_INPUT).odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(BLOCK_VIEWS) $(LIBRARY) $(FLOW_DIR)/lib/final.tcl $(BLOCK_FILES) \
	  -- $(call settings,THREADS CORNERS FLOW_MACROS FLOW_BLOCKS SDC_FUNC)

$(B)/6_final.odb $(B)/6_final.def $(B)/6_final.v $(B)/6_final.spef &: $(B)/stamps/final.sha
	@mkdir -p $(B)/logs
	@echo "== final $(BLOCK)"
	$(TIMED) FINAL_INPUT=$(FINAL_INPUT) $(RUN_OPENROAD) $(FLOW_DIR)/lib/final.tcl 2>&1 | tee $(call LOG,6_final) \
	  | $(PROGRESS)
	@cat $(B)/reports/6_final_slack.txt $(B)/reports/6_final_hold.txt $(B)/reports/6_final_clocks.txt

# GDS from the DEF and the cells' layouts, with the kit's layer map. A memory without
# a layout stays an empty cell.
BLOCK_GDS := $(foreach name,$(FLOW_BLOCKS),$(BUILD_ROOT)/$(name)/6_final.gds)
$(B)/stamps/gds.sha: $(B)/6_final.def $(BLOCK_GDS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) $(BLOCK_VIEWS) $(FLOW_DIR)/lib/gds.py $(FLOW_DIR)/lib/platform.tcl \
	  -- $(call settings,FLOW_MACROS)

$(B)/6_final.gds: $(B)/stamps/gds.sha
	@echo "== gds $(BLOCK)"
	$(PYTHON_EXE) $(FLOW_DIR)/lib/gds.py --block $(BLOCK) --build $(B) --blocks $(FLOW_BLOCKS) \
	  --macros $(FLOW_MACROS) --build-root $(BUILD_ROOT) 2>&1 | tee $(call LOG,6_gds)

# Views of a hardened block, one corner a session
ABSTRACT_STAGE ?= 6_final
$(B)/stamps/views.sha: $(B)/$(ABSTRACT_STAGE).odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(LIBRARY) $(FLOW_DIR)/lib/views.tcl $(BLOCK_FILES) \
	  -- $(call settings,ABSTRACT_STAGE CORNERS THREADS)

$(B)/views/$(BLOCK).lef: $(B)/stamps/views.sha
	@mkdir -p $(B)/views $(B)/logs
	VIEW=lef ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(RUN_OPENROAD) $(FLOW_DIR)/lib/views.tcl 2>&1 \
	  | tee $(call LOG,views_lef) | $(PROGRESS)

$(B)/views/$(BLOCK)_%.lib: $(B)/stamps/views.sha
	@mkdir -p $(B)/views $(B)/logs
	VIEW=$* ABSTRACT_STAGE=$(ABSTRACT_STAGE) $(RUN_OPENROAD) $(FLOW_DIR)/lib/views.tcl 2>&1 \
	  | tee $(call LOG,views_$*) | $(PROGRESS)

# The partition's views and layout come from its own make run. For a top placed on the
# placed partition, give ABSTRACT_STAGE=3_place BLOCK_TARGETS=views.
BLOCK_TARGETS ?= views gds
define block_views
$(filter $(BUILD_ROOT)/$(1)/%,$(BLOCK_VIEWS)) $(BUILD_ROOT)/$(1)/6_final.gds &: FORCE
	$$(MAKE) --no-print-directory BLOCK=$(1) $(BLOCK_TARGETS)
endef
$(foreach name,$(FLOW_BLOCKS),$(eval $(call block_views,$(name))))

# Hand-off views and reports of each level
include $(FLOW_DIR)/handoff.mk

# Sign-off: every level rebuilt from its sources to GDS, then the sign-off command and
# the project's checks. Every step runs, and the target fails if any of them failed. The
# partition's sign-off run goes alongside the top's build, on SIGNOFF_SIDE_JOBS cores.
SIGNOFF_LEVELS := sbr_link sbr_top
SIGNOFF_CLEAN ?= 1
SIGNOFF_SIDE_JOBS ?= 3
SIGNOFF_OUT := $(BUILD_ROOT)/signoff
SIGNOFF_FAILED := $(SIGNOFF_OUT)/failed.txt
CHECK_SCRIPTS = $(sort $(wildcard scripts/check_*.py))
.PHONY: signoff-steps signoff-build-sbr_link signoff-build-sbr_top signoff-run-sbr_link signoff-run-sbr_top \
  signoff-scripts signoff-handoff

signoff:
	@if [ "$(BUILD_ROOT)" != build ]; then \
	  echo "signoff: the configurations in signoff/ read build/, so BUILD_ROOT must be build"; exit 2; \
	fi
	@if [ "$(SIGNOFF_CLEAN)" = 1 ]; then \
	  rm -rf $(foreach level,$(SIGNOFF_LEVELS),$(BUILD_ROOT)/$(level)); \
	fi
	@rm -rf $(SIGNOFF_OUT) && mkdir -p $(SIGNOFF_OUT) && touch $(SIGNOFF_FAILED)
	@$(MAKE) --no-print-directory -j 2 signoff-steps
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi
	@echo "signoff: every step passed"

signoff-steps: signoff-scripts signoff-handoff

signoff-build-sbr_link:
	@echo "== signoff: build sbr_link"
	@$(MAKE) --no-print-directory -j 1 BLOCK=sbr_link final views || echo build:sbr_link >> $(SIGNOFF_FAILED)

signoff-build-sbr_top: signoff-build-sbr_link
	@echo "== signoff: build sbr_top"
	@$(MAKE) --no-print-directory -j 1 BLOCK=sbr_top final || echo build:sbr_top >> $(SIGNOFF_FAILED)

define signoff_run
@echo "== signoff: signoff run $(1)"
@signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) -j $(2) 2>&1 | tee $(SIGNOFF_OUT)/$(1).log \
  || echo signoff:$(1) >> $(SIGNOFF_FAILED)
endef

signoff-run-sbr_link: signoff-build-sbr_link
	$(call signoff_run,sbr_link,$(SIGNOFF_SIDE_JOBS))

signoff-run-sbr_top: signoff-build-sbr_top signoff-run-sbr_link
	$(call signoff_run,sbr_top,$(THREADS))

# Hand-off of both levels, once the top's sign-off run has freed its cores
signoff-handoff: signoff-run-sbr_top
	@echo "== signoff: hand-off"
	@$(MAKE) --no-print-directory -j 1 handoff || echo handoff >> $(SIGNOFF_FAILED)

signoff-scripts: signoff-run-sbr_link signoff-run-sbr_top
	@failed=""; \
	$(foreach script,$(CHECK_SCRIPTS),$(call run_check,$(script))) \
	for step in $$failed; do echo $$step >> $(SIGNOFF_FAILED); done

# One check script. The floorplan check runs once for each level on its legal placement
# (3_place: a global placement may still overlap the macros' keep-outs, which only
# legalization enforces), the others on their defaults, which name the final databases.
define run_check
if [ $(notdir $(1)) = check_floorplan.py ]; then \
  for level in $(SIGNOFF_LEVELS); do \
    echo "== signoff: $(notdir $(1)) $$level"; \
    $(PYTHON) $(1) --block $$level $(BUILD_ROOT)/$$level/3_place.odb || failed="$$failed $(notdir $(1)):$$level"; \
  done; \
else \
  echo "== signoff: $(notdir $(1))"; \
  $(PYTHON) $(1) || failed="$$failed $(notdir $(1))"; \
fi;
endef

# Continuous integration: the partition through global placement with its checks, and
# the checks of every landing
ci: ci-flow
-include $(FLOW_DIR)/ci.mk

ci-flow:
	$(MAKE) --no-print-directory BLOCK=sbr_link ci-check

ci-check: $(B)/3_1_gpl.odb
	@status=0; \
	for mode in func shift; do \
	  echo "== checks $(BLOCK) ($$mode)"; \
	  sdc=$(SDC_FUNC); [ $$mode = shift ] && sdc=$(SDC_SHIFT); \
	  CHECK_STAGE=3_1_gpl CHECK_SDC=$$sdc CHECK_MODE=$$mode $(RUN_OPENROAD) $(FLOW_DIR)/lib/check.tcl 2>&1 \
	    | tee $(B)/logs/check_$$mode.log | $(PROGRESS) || status=1; \
	done; \
	exit $$status

clean-block:
	rm -rf $(B)

# ECO stage on the routed database
include $(FLOW_DIR)/eco.mk
