# ECO rounds between detailed routing and the final stage
#
# The first round reads 5_route.odb and writes 5_3_eco.odb with the block's eco.tcl. A block
# with an eco2.tcl has a second round, from 5_3_eco.odb to 5_4_eco.odb with those settings,
# and the final stage then reads 5_4_eco.odb (ECO2_SETTINGS and ECO_LAST in the Makefile).

.PHONY: eco
eco: $(B)/$(ECO_LAST).odb

# One session of a round: a check of one mode on a stage's database, or the repair
eco_session = $(TIMED) ECO_INPUT=$(4) ECO_OUTPUT=$(5) ECO_SETTINGS=$(6) ECO_STEP=$(1) ECO_STAGE=$(2) \
  ECO_MODE=$(3) $(RUN_OPENROAD) $(FLOW_DIR)/lib/eco.tcl 2>&1 \
  | tee $(call LOG,$(5)_$(1)$(if $(2),_$(2)_$(3))) | $(PROGRESS)

# A round from stage $(1) to stage $(2) with the settings file $(3) and the stamp $(4): check both modes,
# repair what fails and check the result again. With nothing to repair, the output is a
# copy of the input and the second check is left out.
define eco_round
$(B)/stamps/$(4).sha: $(B)/$(1).odb FORCE
	@$$(STAMP) $$@ $$< $$(SDC_FUNC) $$(SDC_SHIFT) $$(BLOCK_VIEWS) $$(LIBRARY) $$(FLOW_DIR)/lib/eco.tcl \
	  $$(FLOW_DIR)/lib/eco_sizing.tcl $$(FLOW_DIR)/lib/eco_hold.tcl $$(BLOCK_FILES) $$(FLOW_DIR)/$$(BLOCK)/$(3) \
	  $$(wildcard $$(FLOW_DIR)/$$(BLOCK)/$$(basename $(3))_*.tcl) \
	  -- $$(call settings,THREADS CORNERS FLOW_MACROS FLOW_BLOCKS SDC_FUNC SDC_SHIFT)

$(B)/$(2).odb: $(B)/stamps/$(4).sha
	@mkdir -p $$(B)/logs
	@rm -f $$(addprefix $$(B)/reports/$(2)_,before_func.txt before_shift.txt changes.txt after_func.txt after_shift.txt)
	@echo "== eco $$(BLOCK) $(1) to $(2)"
	$$(call eco_session,check,$(1),func,$(1),$(2),$(3))
	$$(call eco_session,check,$(1),shift,$(1),$(2),$(3))
	$$(call eco_session,repair,,,$(1),$(2),$(3))
	@if grep -qx "changed 1" $$(B)/reports/$(2)_changes.txt; then \
	  set -e; $$(call eco_session,check,$(2),func,$(1),$(2),$(3)); \
	  $$(call eco_session,check,$(2),shift,$(1),$(2),$(3)); \
	fi
	@for report in $$(addprefix $$(B)/reports/$(2)_,before_func.txt before_shift.txt changes.txt after_func.txt \
	  after_shift.txt); do if [ -f $$$$report ]; then cat $$$$report; echo; fi; done > $$(B)/reports/$(2).txt
	@grep -E "^(failing|changed|cells|nets|router)" $$(B)/reports/$(2)_changes.txt
endef

$(eval $(call eco_round,5_route,5_3_eco,eco.tcl,eco))
ifneq ($(ECO2_SETTINGS),)
$(eval $(call eco_round,5_3_eco,5_4_eco,$(ECO2_SETTINGS),eco2))
endif
