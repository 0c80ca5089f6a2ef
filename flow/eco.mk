# ECO stage between detailed routing and the final stage

.PHONY: eco
eco: $(B)/5_3_eco.odb

$(B)/stamps/eco.sha: $(B)/5_route.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SDC_SHIFT) $(BLOCK_VIEWS) $(LIBRARY) $(FLOW_DIR)/lib/eco.tcl \
	  $(BLOCK_FILES) $(FLOW_DIR)/$(BLOCK)/eco.tcl \
	  -- $(call settings,THREADS CORNERS FLOW_MACROS FLOW_BLOCKS SDC_FUNC SDC_SHIFT)

# One session of the ECO: a check of one mode on a stage's database, or the repair
eco_session = $(TIMED) ECO_STEP=$(1) ECO_STAGE=$(2) ECO_MODE=$(3) $(RUN_OPENROAD) $(FLOW_DIR)/lib/eco.tcl 2>&1 \
  | tee $(call LOG,5_3_eco_$(1)$(if $(2),_$(2)_$(3))) | $(PROGRESS)

ECO_REPORTS = $(addprefix $(B)/reports/5_3_eco_,before_func.txt before_shift.txt changes.txt after_func.txt after_shift.txt)

# Check both modes, repair what fails and check the result again. With nothing to
# repair, 5_3_eco.odb is a copy of 5_route.odb and the second check is left out.
$(B)/5_3_eco.odb: $(B)/stamps/eco.sha
	@mkdir -p $(B)/logs
	@rm -f $(ECO_REPORTS)
	@echo "== eco $(BLOCK)"
	$(call eco_session,check,5_route,func)
	$(call eco_session,check,5_route,shift)
	$(call eco_session,repair)
	@if grep -qx "changed 1" $(B)/reports/5_3_eco_changes.txt; then \
	  set -e; $(call eco_session,check,5_3_eco,func); $(call eco_session,check,5_3_eco,shift); \
	fi
	@for report in $(ECO_REPORTS); do if [ -f $$report ]; then cat $$report; echo; fi; done \
	  > $(B)/reports/5_3_eco.txt
	@grep -E "^(failing|changed|cells|nets|router)" $(B)/reports/5_3_eco_changes.txt
