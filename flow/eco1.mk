# Functional ECO 1 on the released routed top
#
# The patch runs on the released 6_final.odb with the released and the new synthesized
# netlist, and writes the patched, routed database as 5_route.odb of its own build
# folder. The top's ECO stage (check, repair what fails, check again) and final stage
# then run there unchanged, with the settings in flow/sbr_top_eco1.

ECO1_BUILD ?= $(BUILD_ROOT)/sbr_top_eco1
E1 := $(ECO1_BUILD)
ECO1_RELEASE := $(BUILD_ROOT)/sbr_top
ECO1_START ?= $(ECO1_RELEASE)/6_final.odb
ECO1_OLD_NETLIST := $(ECO1_RELEASE)/1_synth.v
ECO1_NEW_NETLIST := $(E1)/1_synth.v
ECO1_THREADS ?= $(THREADS)
# Extra global-routing iterations against overflow
ECO1_GRT_ITERATIONS ?= 50
# Detailed-routing iterations of the patch, the router's own default
ECO1_DRT_ITERATIONS ?= 64

# The top's own settings, read from its configuration
eco1_top_setting = $(shell sed -n 's/^export $(1) = //p' $(FLOW_DIR)/sbr_top/config.mk)
ECO1_FLOW_MACROS := $(call eco1_top_setting,FLOW_MACROS)
ECO1_FLOW_BLOCKS := $(call eco1_top_setting,FLOW_BLOCKS)
ECO1_SDC_FUNC := constraints/sbr_top.func.sdc
ECO1_SDC_SHIFT := constraints/sbr_top.shift.sdc
ECO1_BLOCK_VIEWS := $(foreach name,$(ECO1_FLOW_BLOCKS),$(BUILD_ROOT)/$(name)/views/$(name).lef \
  $(foreach corner,$(CORNERS),$(BUILD_ROOT)/$(name)/views/$(name)_$(corner).lib))
ECO1_FILES := $(FLOW_DIR)/sbr_top_eco1/setup.tcl $(FLOW_DIR)/sbr_top/setup.tcl $(FLOW_DIR)/sbr_top/config.mk
ECO1_ENV := FLOW_BLOCK=sbr_top_eco1 BUILD_DIR=$(E1) THREADS=$(ECO1_THREADS) OMP_NUM_THREADS=$(ECO1_THREADS) \
  CORNERS="$(CORNERS)" FLOW_MACROS="$(ECO1_FLOW_MACROS)" FLOW_BLOCKS="$(ECO1_FLOW_BLOCKS)" \
  SDC_FUNC=$(ECO1_SDC_FUNC) SDC_SHIFT=$(ECO1_SDC_SHIFT) PYTHON=$(PYTHON) \
  MACRO_HALO=$(call eco1_top_setting,MACRO_HALO) PLACE_PADDING=$(call eco1_top_setting,PLACE_PADDING)
ECO1_OPENROAD := $(ECO1_ENV) nice -n 10 $(OPENROAD) -no_init -no_splash -threads $(ECO1_THREADS) -exit
ECO1_LOG = $(E1)/logs/$(1).log
ECO1_SETTINGS := ECO1_THREADS CORNERS ECO1_FLOW_MACROS ECO1_FLOW_BLOCKS ECO1_GRT_ITERATIONS ECO1_DRT_ITERATIONS

.PHONY: eco1 eco1-patch eco1-repair eco1-final
eco1: $(E1)/6_final.odb $(E1)/6_final.gds $(E1)/reports/eco1.txt
eco1-patch: $(E1)/5_route.odb
eco1-repair: $(E1)/5_3_eco.odb
eco1-final: $(E1)/6_final.odb

# patch: the changed cones, placed and routed
# The new netlist comes from eco1-synth, which is run first.
$(E1)/stamps/patch.sha: FORCE | eco1-synth
	@$(STAMP) $@ $(ECO1_START) $(ECO1_OLD_NETLIST) $(ECO1_NEW_NETLIST) $(LIBRARY) $(FLOW_DIR)/lib/functional_eco.tcl scripts/eco_cones.py \
	  $(ECO1_FILES) -- $(call settings,$(ECO1_SETTINGS))

$(E1)/5_route.odb: $(E1)/stamps/patch.sha
	@mkdir -p $(E1)/logs
	@echo "== eco1 patch"
	$(TIMED) ECO_GRT_ITERATIONS=$(ECO1_GRT_ITERATIONS) ECO_DRT_ITERATIONS=$(ECO1_DRT_ITERATIONS) ECO_START=$(ECO1_START) ECO_OLD_NETLIST=$(ECO1_OLD_NETLIST) ECO_NEW_NETLIST=$(ECO1_NEW_NETLIST) \
	  $(ECO1_OPENROAD) $(FLOW_DIR)/lib/functional_eco.tcl 2>&1 | tee $(call ECO1_LOG,5_2_patch) | $(PROGRESS)
	@grep -E "^(cells|nets|router)" $(E1)/reports/eco1_patch.txt

# repair: the top's ECO stage on the patched database
ECO1_REPAIR_REPORTS = $(addprefix $(E1)/reports/5_3_eco_,before_func.txt before_shift.txt changes.txt \
  after_func.txt after_shift.txt)
eco1_session = $(TIMED) ECO_STEP=$(1) ECO_STAGE=$(2) ECO_MODE=$(3) $(ECO1_OPENROAD) $(FLOW_DIR)/lib/eco.tcl 2>&1 \
  | tee $(call ECO1_LOG,5_3_eco_$(1)$(if $(2),_$(2)_$(3))) | $(PROGRESS)

$(E1)/stamps/eco.sha: $(E1)/5_route.odb FORCE
	@$(STAMP) $@ $< $(ECO1_SDC_FUNC) $(ECO1_SDC_SHIFT) $(ECO1_BLOCK_VIEWS) $(LIBRARY) $(FLOW_DIR)/lib/eco.tcl \
	  $(FLOW_DIR)/sbr_top_eco1/eco.tcl $(ECO1_FILES) -- $(call settings,$(ECO1_SETTINGS))

$(E1)/5_3_eco.odb: $(E1)/stamps/eco.sha
	@rm -f $(ECO1_REPAIR_REPORTS)
	@echo "== eco1 repair"
	$(call eco1_session,check,5_route,func)
	$(call eco1_session,check,5_route,shift)
	$(call eco1_session,repair)
	@if grep -qx "changed 1" $(E1)/reports/5_3_eco_changes.txt; then \
	  set -e; $(call eco1_session,check,5_3_eco,func); $(call eco1_session,check,5_3_eco,shift); \
	fi
	@for report in $(ECO1_REPAIR_REPORTS); do if [ -f $$report ]; then cat $$report; echo; fi; done \
	  > $(E1)/reports/5_3_eco.txt
	@grep -E "^(failing|changed|cells|nets|router)" $(E1)/reports/5_3_eco_changes.txt

# final database, netlist, parasitics and GDS, as the top's final stage writes them
$(E1)/stamps/final.sha: $(E1)/5_3_eco.odb FORCE
	@$(STAMP) $@ $< $(ECO1_SDC_FUNC) $(ECO1_BLOCK_VIEWS) $(LIBRARY) $(FLOW_DIR)/lib/final.tcl $(ECO1_FILES) \
	  -- $(call settings,$(ECO1_SETTINGS))

$(E1)/6_final.odb $(E1)/6_final.def $(E1)/6_final.v $(E1)/6_final.spef &: $(E1)/stamps/final.sha
	@echo "== eco1 final"
	$(TIMED) $(ECO1_OPENROAD) $(FLOW_DIR)/lib/final.tcl 2>&1 | tee $(call ECO1_LOG,6_final) | $(PROGRESS)
	@cat $(E1)/reports/6_final_slack.txt $(E1)/reports/6_final_hold.txt

ECO1_BLOCK_GDS := $(foreach name,$(ECO1_FLOW_BLOCKS),$(BUILD_ROOT)/$(name)/6_final.gds)
# The partition's layout is named in the stamp only, since make's own rule for it would
# build the partition again.
$(E1)/stamps/gds.sha: $(E1)/6_final.def FORCE
	@$(STAMP) $@ $< $(ECO1_BLOCK_GDS) $(ECO1_BLOCK_VIEWS) $(FLOW_DIR)/lib/gds.py $(FLOW_DIR)/lib/platform.tcl \
	  -- $(call settings,ECO1_FLOW_MACROS)

$(E1)/6_final.gds: $(E1)/stamps/gds.sha
	@echo "== eco1 gds"
	nice -n 10 $(PYTHON_EXE) $(FLOW_DIR)/lib/gds.py --block sbr_top --build $(E1) --blocks $(ECO1_FLOW_BLOCKS) \
	  --macros $(ECO1_FLOW_MACROS) --build-root $(BUILD_ROOT) 2>&1 | tee $(call ECO1_LOG,6_gds)

# change report against the released database
$(E1)/reports/eco1.txt: $(E1)/6_final.def $(ECO1_RELEASE)/6_final.def $(E1)/6_final.gds scripts/eco_report.py
	@echo "== eco1 report"
	nice -n 10 $(PYTHON) scripts/eco_report.py --released $(ECO1_RELEASE)/6_final.def --patched $(E1)/6_final.def \
	  --reports $(E1)/reports --out $@
