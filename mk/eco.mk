# Release 2.1: patched sources

ECO_DIR ?= build/eco
ECO_SOURCE := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE_FILES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/cells/*.sv model/*.py tests/*.py tests/cases/* scripts/*.py scripts/*.tcl))

.PHONY: eco-source

# Copy the released sources and apply every patch of eco/ in name order, then write the testbench's cases with the
# patched model, which must give every released case file again bit for bit. The copy is redone only when a patch or
# a released source changes its content.
$(ECO_SOURCE)/applied: $(call content,eco-source,$(ECO_PATCHES) $(ECO_BASE_FILES))
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests scripts $(ECO_SOURCE)/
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

# Release 2.1: layout

ECO_FLOW_DIR := $(ECO_DIR)/flow
RELEASE_FLOW_DIR := $(FLOW_DIR)
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL_FILES))
ECO_LAYOUT := $(ECO_FLOW_DIR)/8_irq_eco

.PHONY: eco-synth eco-layout eco-gds

$(ECO_RTL_FILES): $(ECO_SOURCE)/applied ;

# Synthesise the patched RTL with the release's script and settings, for the equivalence check of the ECO'd netlist.
# The settings are private to the target, so that the release's stages keep their own folder.
$(ECO_FLOW_DIR)/synth.v: private FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_FLOW_DIR)/synth.v: private RTL_FILES := $(ECO_RTL_FILES)
$(ECO_FLOW_DIR)/synth.v: $(call content,eco-synth,$(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl $(MACRO_LIBS) $(MACRO_LEFS))
	mkdir -p $(ECO_FLOW_DIR)
	$(run_synthesis)

# Rewire the spare cells on the released routed database and route the changed nets, with every cell held.
$(ECO_LAYOUT).def: private FLOW_DIR := $(ECO_FLOW_DIR)
$(ECO_LAYOUT).def: ECO_START := $(RELEASE_FLOW_DIR)/7_eco.odb
$(ECO_LAYOUT).def: $(call content,eco-layout,$(RELEASE_FLOW_DIR)/7_eco.def flow/irq_eco.tcl flow/settings.tcl $(STAGE_HOOK_FILES))
	mkdir -p $(ECO_FLOW_DIR)
	rm -rf $(ECO_FLOW_DIR)/macros && cp -r $(RELEASE_FLOW_DIR)/macros $(ECO_FLOW_DIR)/macros
	$(run_irq_eco)
	ANTENNA_DEF=$(ECO_LAYOUT).def ANTENNA_OUT=$(ECO_LAYOUT)_antenna FLOW_DIR=$(ECO_FLOW_DIR) \
	  openroad -threads $(THREADS) -exit -no_init flow/antenna_check.tcl > $(ECO_LAYOUT)_antenna.log 2>&1 \
	  || (tail -20 $(ECO_LAYOUT)_antenna.log; exit 1)
	@grep '^antenna:' $(ECO_LAYOUT)_antenna.log
	@test ! -s $(ECO_LAYOUT)_antenna.txt || { echo "eco-layout: antenna pins over their ratio"; cat $(ECO_LAYOUT)_antenna.txt; exit 1; }

# Merge the cell and SRAM layouts into the ECO'd DEF.
$(ECO_LAYOUT).gds: $(call content,eco-gds,$(ECO_LAYOUT).def flow/gds.py)
	python3 flow/gds.py $(ECO_FLOW_DIR) $(ECO_LAYOUT).def $@ > $(ECO_FLOW_DIR)/gds.log 2>&1 || (tail -20 $(ECO_FLOW_DIR)/gds.log; exit 1)

eco-synth: $(ECO_FLOW_DIR)/synth.v
eco-layout: $(ECO_LAYOUT).def
eco-gds: $(ECO_LAYOUT).gds $(ECO_FLOW_DIR)/synth.v

# Release 2.1: sign-off and own checks

ECO_SIGNOFF_CONFIG ?= signoff/dph_irq_eco.toml
ECO_SIGNOFF_OUT ?= build/signoff/dph_irq_eco
ECO_CHECKS_DIR ?= build/checks_eco
ECO_OWN_CHECKS ?= eco-bench-probes eco-regs-test eco-model-test xcheck scan-sim check-floorplan-layout clock-report idle-power irq-check
ECO_CHECK_SETTINGS = FLOW_DIR=$(ECO_FLOW_DIR) ROUTED_DEF=$(ECO_LAYOUT).def CHECKS_DIR=$(ECO_CHECKS_DIR) \
  SCAN_FLOW_LOG=$(ECO_FLOW_DIR)/irq_eco.log USED_SPARES=$(ECO_FLOW_DIR)/used_spares.txt \
  FLOORPLAN_DEF=$(RELEASE_FLOW_DIR)/1_floorplan.def XCHECK_DESIGN=eco/design.json \
  XCHECK_BENCH=$(ECO_SOURCE)/tb/dph_xcheck_tb.sv

.PHONY: eco-checks eco-signoff-function eco-model-test eco-bench-probes eco-regs-test

# Run the project's own checks on the ECO'd layout and the patched sources, each to its end.
eco-checks:
	@passed=0; failed=0; \
	for step in $(ECO_OWN_CHECKS); do \
	  echo "eco-checks: make $$step"; \
	  if $(MAKE) --no-print-directory $$step $(ECO_CHECK_SETTINGS); then passed=$$((passed + 1)); echo "eco-checks: $$step passed"; \
	  else failed=$$((failed + 1)); echo "eco-checks: $$step FAILED"; fi; \
	done; \
	echo "eco-checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Run the sign-off's function checks on the patched RTL and bench.
eco-signoff-function: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(THREADS) --only $(SIGNOFF_CI_CHECKS) --out $(ECO_SIGNOFF_OUT).function

# Check the patched reference model against its own tests.
eco-model-test: eco-source
	python3 $(ECO_SOURCE)/tests/test_model.py

# Build the patched testbench with its internal checks bound in and run every run of the ECO's design file.
ECO_PROBE_DIR = $(ECO_CHECKS_DIR)/bench_probes
ECO_BENCH_FILES := $(addprefix $(ECO_SOURCE)/,$(BENCH_FILES))
ECO_PROBE_FILES := $(addprefix $(ECO_SOURCE)/,$(PROBE_FILES))

$(ECO_PROBE_DIR)/obj/Vdph_tb: $(ECO_SOURCE)/applied $(CHECKS_MODELS)
	rm -rf $(ECO_PROBE_DIR) && mkdir -p $(ECO_PROBE_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -j $(THREADS) \
	  --top-module dph_tb -I$(ECO_SOURCE)/tb --Mdir $(ECO_PROBE_DIR)/obj $(CHECKS_MODELS) $(CELL_MODELS) $(ECO_RTL_FILES) \
	  $(ECO_BENCH_FILES) $(ECO_SOURCE)/tb/dph_tb_probes.sv > $(ECO_PROBE_DIR)/build.log 2>&1 \
	  || (tail -20 $(ECO_PROBE_DIR)/build.log; exit 1)

eco-bench-probes: $(ECO_PROBE_DIR)/obj/Vdph_tb
	python3 scripts/run_bench.py --design eco/design.json --program $< --out $(ECO_PROBE_DIR)

# Compare the patched register file with its patched ungated reference, and see the bench fail on each bad input.
eco-regs-test: eco-source
	THREADS=$(THREADS) CHECKS_DIR=$(abspath $(ECO_CHECKS_DIR)) SIMULATOR_HOOK=$(abspath $(SIMULATOR_HOOK)) \
	  python3 $(ECO_SOURCE)/tests/test_regs_gates.py

# Draw the cells and wires that the ECO changed on the east end of the die.
ECO_MAP ?= $(ECO_FLOW_DIR)/8_irq_eco_map.png
CELL_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef

.PHONY: eco-map

eco-map:
	python3 scripts/eco_map.py --def $(ECO_LAYOUT).def --log $(ECO_FLOW_DIR)/irq_eco.log \
	  --used-spares $(ECO_FLOW_DIR)/used_spares.txt $(foreach lef,$(CELL_LEF) $(MACRO_LEFS),--lef $(lef)) --out $(ECO_MAP)

# Report the worst setup paths at ss and hold paths at ff through the used spares, in both modes, on extracted
# parasitics.
ECO_PATHS_DIR ?= $(ECO_CHECKS_DIR)/paths

.PHONY: eco-paths

eco-paths:
	mkdir -p $(ECO_PATHS_DIR)
	for pair in ss_100C_1v60:max ff_n40C_1v95:min; do \
	  corner=$${pair%%:*}; rc=$${pair##*:}; \
	  FLOW_DIR=$(ECO_FLOW_DIR) LAYOUT_DEF=$(ECO_LAYOUT).def RC_CORNER=$$rc SPEF=$(ECO_PATHS_DIR)/8_irq_eco.$$rc.spef \
	    openroad -threads $(THREADS) -exit -no_init scripts/extract_parasitics.tcl > $(ECO_PATHS_DIR)/spef.$$rc.log 2>&1 \
	    || { tail -20 $(ECO_PATHS_DIR)/spef.$$rc.log; exit 1; }; \
	  for mode in func shift; do \
	    FLOW_DIR=$(ECO_FLOW_DIR) LAYOUT_DEF=$(ECO_LAYOUT).def SPEF=$(ECO_PATHS_DIR)/8_irq_eco.$$rc.spef PATH_CORNER=$$corner \
	      PATH_SDC=constraints/$$mode.sdc USED_SPARES=$(ECO_FLOW_DIR)/used_spares.txt \
	      openroad -threads $(THREADS) -exit -no_init scripts/irq_paths.tcl > $(ECO_PATHS_DIR)/$$corner.$$mode.txt 2>&1 \
	      || { tail -20 $(ECO_PATHS_DIR)/$$corner.$$mode.txt; exit 1; }; \
	    grep -E '^eco paths:|slack' $(ECO_PATHS_DIR)/$$corner.$$mode.txt; \
	  done; \
	done
