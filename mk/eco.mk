# Functional ECO: patched sources

ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/cells/*.sv model/*.py tests/*.py tests/cases/*))

.PHONY: eco-source

# Copy the released sources and apply every patch of eco/ in name order, then write the testbench's cases with the
# patched model, which must give every released case file again bit for bit. The copy is redone only when a patch or
# a released source changes its content.
$(ECO_SOURCE)/applied: $(call content,eco-source,$(ECO_PATCHES) $(ECO_BASE_FILES))
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	  echo "eco-source: $$patch"; \
	  patch -p1 --no-backup-if-mismatch --forward -s -d $(ECO_SOURCE) < $$patch || exit 1; \
	done
	python3 $(ECO_SOURCE)/model/make_cases.py --out $(ECO_SOURCE)/tests/cases > $(ECO_SOURCE)/cases.log
	@for case in tests/cases/*.hex; do \
	  cmp -s $$case $(ECO_SOURCE)/$$case || { echo "eco-source: the patched model changed $$case"; exit 1; }; \
	done
	@echo "eco-source: the patched model wrote every released case file again unchanged"
	touch $@

eco-source: $(ECO_SOURCE)/applied

# Functional ECO: layout

ECO_FLOW_DIR := $(ECO_DIR)/flow
RELEASE_FLOW_DIR := $(FLOW_DIR)
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))

.PHONY: eco-synth eco-patch eco-layout eco-gds eco-map

$(ECO_RTL_FILES): $(ECO_SOURCE)/applied ;

# Synthesise the patched RTL with the release's script and settings. The settings are private to the target, so that
# the release's stages, should they be built for it, keep their own folder.
$(ECO_FLOW_DIR)/synth.v: private FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_FLOW_DIR)/synth.v: private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_FLOW_DIR)/synth.v: $(call content,eco-synth,$(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl $(MACRO_LIBS) $(MACRO_LEFS))
	mkdir -p $(ECO_FLOW_DIR)
	$(run_synthesis)

# Write the released layout's netlist.
$(ECO_FLOW_DIR)/released.v: $(call content,eco-released,$(RELEASE_FLOW_DIR)/7_eco.def scripts/write_netlist.tcl)
	mkdir -p $(ECO_FLOW_DIR)
	FLOW_DIR=$(RELEASE_FLOW_DIR) LAYOUT_DEF=$(RELEASE_FLOW_DIR)/7_eco.def NETLIST=$@ openroad -threads $(THREADS) -exit -no_init \
	  scripts/write_netlist.tcl > $(ECO_FLOW_DIR)/released.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/released.log; exit 1)

# List the inputs of registers, macros and outputs whose function changed, and the gates and registers that give
# them their new function, down to released nets of equal function.
$(ECO_FLOW_DIR)/patch.tcl: $(call content,eco-patch,$(ECO_FLOW_DIR)/released.v $(ECO_FLOW_DIR)/synth.v scripts/eco_patch.py)
	python3 scripts/eco_patch.py --released $(ECO_FLOW_DIR)/released.v --patched $(ECO_FLOW_DIR)/synth.v \
	  --liberty $(CELL_LIB_SLOW) $(foreach lib,$(MACRO_LIBS),--macro-liberty $(lib)) --inserted-port 'scan_*_out*' \
	  --prefix eco_dc --out $@ --summary $(ECO_FLOW_DIR)/patch.txt

# Apply the patch to the released routed layout, then repair, route and fill it in rounds.
$(ECO_FLOW_DIR)/9_eco.def: private FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_FLOW_DIR)/9_eco.def: ECO_START := $(RELEASE_FLOW_DIR)/7_eco.odb
$(ECO_FLOW_DIR)/9_eco.def: $(call content,eco-layout,$(RELEASE_FLOW_DIR)/7_eco.def $(ECO_FLOW_DIR)/patch.tcl flow/functional_eco.tcl flow/settings.tcl flow/antenna_check.tcl scripts/extract_parasitics.tcl $(STAGE_HOOK_FILES))
	rm -rf $(ECO_FLOW_DIR)/macros && cp -r $(RELEASE_FLOW_DIR)/macros $(ECO_FLOW_DIR)/macros
	$(run_functional_eco)

# Merge the cell and SRAM layouts into the ECO'd DEF.
$(ECO_FLOW_DIR)/9_eco.gds: $(call content,eco-gds,$(ECO_FLOW_DIR)/9_eco.def flow/gds.py)
	python3 flow/gds.py $(ECO_FLOW_DIR) $(ECO_FLOW_DIR)/9_eco.def $@ > $(ECO_FLOW_DIR)/gds.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/gds.log; exit 1)

# Draw the die with the cells that the ECO added.
ECO_MAP ?= $(ECO_FLOW_DIR)/9_eco_cells.png
eco-map:
	python3 scripts/eco_map.py --def $(ECO_FLOW_DIR)/9_eco.def --released $(ECO_FLOW_DIR)/released_cells.txt \
	  $(foreach lef,$(MACRO_LEFS),--macro-lef $(lef)) --out $(ECO_MAP)

eco-synth: $(ECO_FLOW_DIR)/synth.v
eco-patch: $(ECO_FLOW_DIR)/patch.tcl
eco-layout: $(ECO_FLOW_DIR)/9_eco.def
eco-gds: $(ECO_FLOW_DIR)/9_eco.gds

# Functional ECO: sign-off

ECO_SIGNOFF_CONFIG ?= signoff/dph_dc_exclude.toml
ECO_SIGNOFF_OUT ?= build/signoff/dph_dc_exclude
ECO_CHECKS_DIR ?= build/checks_eco
ECO_OWN_CHECKS ?= scan-sim xcheck clock-report idle-power
ECO_CHECK_SETTINGS = FLOW_DIR=$(ECO_FLOW_DIR) ROUTED_DEF=$(ECO_FLOW_DIR)/9_eco.def CHECKS_DIR=$(ECO_CHECKS_DIR) \
  SCAN_FLOW_LOG=$(ECO_FLOW_DIR)/functional_eco.1.log XCHECK_DESIGN=eco/design.json

.PHONY: eco-checks eco-check-floorplan eco-signoff-function eco-model-test eco-paths

# Run the project's own checks on the ECO'd layout, each to its end.
eco-checks:
	@passed=0; failed=0; \
	for step in $(ECO_OWN_CHECKS) eco-check-floorplan; do \
	  echo "eco-checks: make $$step"; \
	  settings="$(ECO_CHECK_SETTINGS)"; [ $$step = eco-check-floorplan ] && settings=""; \
	  if $(MAKE) --no-print-directory $$step $$settings; then passed=$$((passed + 1)); echo "eco-checks: $$step passed"; \
	  else failed=$$((failed + 1)); echo "eco-checks: $$step FAILED"; fi; \
	done; \
	echo "eco-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Hold the ECO'd layout to the floorplan and scan targets of the released floorplan.
eco-check-floorplan:
	python3 scripts/check_floorplan.py --floorplan $(RELEASE_FLOW_DIR)/1_floorplan.def --placed $(ECO_FLOW_DIR)/9_eco.def

# Run the sign-off's function checks on the patched RTL and bench.
eco-signoff-function: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(ECO_SIGNOFF_OUT).function

# Check the patched reference model against its own tests.
eco-model-test: eco-source
	python3 $(ECO_SOURCE)/tests/test_model.py

# Report the worst setup path at ss and hold path at ff through the cells that the ECO added, on extracted parasitics.
ECO_PATHS_DIR ?= $(ECO_CHECKS_DIR)/paths
eco-paths:
	mkdir -p $(ECO_PATHS_DIR)
	for pair in ss_100C_1v60:max ff_n40C_1v95:min; do \
	  corner=$${pair%%:*}; rc=$${pair##*:}; \
	  FLOW_DIR=$(ECO_FLOW_DIR) LAYOUT_DEF=$(ECO_FLOW_DIR)/9_eco.def RC_CORNER=$$rc SPEF=$(ECO_PATHS_DIR)/9_eco.$$rc.spef \
	    openroad -threads $(THREADS) -exit -no_init scripts/extract_parasitics.tcl > $(ECO_PATHS_DIR)/spef.$$rc.log 2>&1 \
	    || { tail -20 $(ECO_PATHS_DIR)/spef.$$rc.log; exit 1; }; \
	  FLOW_DIR=$(ECO_FLOW_DIR) LAYOUT_DEF=$(ECO_FLOW_DIR)/9_eco.def SPEF=$(ECO_PATHS_DIR)/9_eco.$$rc.spef PATH_CORNER=$$corner \
	    RELEASED_CELLS=$(ECO_FLOW_DIR)/released_cells.txt openroad -threads $(THREADS) -exit -no_init scripts/eco_paths.tcl \
	    > $(ECO_PATHS_DIR)/$$corner.txt 2>&1 || { tail -20 $(ECO_PATHS_DIR)/$$corner.txt; exit 1; }; \
	  grep -E '^eco paths:|slack' $(ECO_PATHS_DIR)/$$corner.txt; \
	done
