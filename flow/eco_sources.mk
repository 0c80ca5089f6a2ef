# Functional ECO 1 on the released top: patched sources and their synthesis
#
# The released sources stay as they are. eco/eco1/*.patch are applied in name order to a
# copy of rtl/, tb/, design.json and tests/*.sv in build/eco1/src, whose design.json names
# the copy. The ECO'd top is built in build/sbr_top_eco1 from the released top's database.

ECO1 := sbr_top_eco1
ECO1_SRC := $(BUILD_ROOT)/eco1/src
ECO1_DESIGN := $(ECO1_SRC)/design.json
ECO1_BUILD := $(BUILD_ROOT)/$(ECO1)
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_SOURCES = $(shell find rtl tb -type f) design.json designs/sbr_link.json $(wildcard tests/*.sv)

.PHONY: eco1-src eco1-synth

eco1-src: $(ECO1_DESIGN)

# patched copy, made again when a source or a patch changes
$(BUILD_ROOT)/eco1/stamps/src.sha: FORCE
	@$(STAMP) $@ $(ECO1_SOURCES) $(ECO1_PATCHES) scripts/eco_sources.py

$(ECO1_DESIGN): $(BUILD_ROOT)/eco1/stamps/src.sha
	@echo "== eco1 sources"
	$(PYTHON) scripts/eco_sources.py --out $(ECO1_SRC) $(ECO1_PATCHES)

# Synthesis of the copy with the top's settings and the frozen synthesis script. The
# copy's design.json gives SYNTH_FILES, and the netlist goes to the ECO's own folder.
eco1-synth: eco1-src
	@$(MAKE) --no-print-directory BLOCK=sbr_top BUILD_DIR=$(ECO1_BUILD) DESIGN_JSON=$(ECO1_DESIGN) synth

# The frozen table's exceptions, from the ECO's change report against the released top. The
# list is committed, so that a later build that removes or moves other cells fails.
.PHONY: eco1-frozen
eco1-frozen:
	$(PYTHON) scripts/eco_frozen.py --report $(ECO1_BUILD)/reports/eco1.txt --out signoff/$(ECO1).frozen.toml

# The crossbar fix on top of ECO 1's sources: eco/eco1/*.patch, then eco/xbar/*.patch, in build/xbar/src.
# It is the RTL of a new implementation of the top, since no ECO on the released floorplan carries it
# (runs/34-eco1-route.rst). Only sign-off's functional groups and the crossbar model run on it.
XBAR_SRC := $(BUILD_ROOT)/xbar/src
XBAR_DESIGN := $(XBAR_SRC)/design.json
XBAR_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard eco/xbar/*.patch))

.PHONY: xbar-src
xbar-src: $(XBAR_DESIGN)

$(BUILD_ROOT)/xbar/stamps/src.sha: FORCE
	@$(STAMP) $@ $(ECO1_SOURCES) $(XBAR_PATCHES) scripts/eco_sources.py

$(XBAR_DESIGN): $(BUILD_ROOT)/xbar/stamps/src.sha
	@echo "== xbar sources"
	$(PYTHON) scripts/eco_sources.py --out $(XBAR_SRC) $(XBAR_PATCHES)
